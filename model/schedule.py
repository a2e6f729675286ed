import random
from dataclasses import dataclass, field
from math import ceil

from model.ops import Const, Divide, Field, Hit, Mac, Param, Sqrt, Value


# FIXED LATENCIES AND RESOURCES
LANE_LATENCY = 6
DIVIDER_LATENCY = 16
DIVIDER_BUSY = 15
FIELD_LATENCY = 7
FIELD_BUSY = 3
STORE_LATENCY = 2
RF_ENTRIES = 16
RF_READ_PORTS = 8
RF_WRITE_PORTS = 4
STORE_BANKS = 2
STORE_WORDS = 16
MAX_STAGES = 8
CONSTANT_ENTRIES = 16
PLANE_WORDS = 8
ROM_DEPTH = 256
KERNEL_GAP = 1

# A start in a fill or drain iteration still runs the unit, so the starts of one kernel are kept
# this far from its ends to hold the unit's spacing across the change to the next kernel.
DIVIDER_HEAD = 7
DIVIDER_TAIL = DIVIDER_BUSY - KERNEL_GAP - DIVIDER_HEAD
FIELD_HEAD = 1
FIELD_TAIL = FIELD_BUSY - KERNEL_GAP - FIELD_HEAD

PARAM_CODES = {
    "step": 0,
    "half": 1,
    "sixth": 2,
    "variance": 3,
    "z": 4,
    "axis": 5,
    "other": 6,
    "reference": 7,
}

# bus and writer source codes of the bundle
BUS_M = 8
BUS_H = 12
BUS_K = 13
BUS_P = 15
SOURCE_DIVIDER = 8
SOURCE_INTERPOLATOR = 9
SOURCE_M = 10

# store words that the load and unload phases own (bank, word, half)
FIXED_LOCATIONS = {
    (0, 0, 0): "x",
    (0, 0, 1): "y",
    (1, 0, 0): "tx",
    (1, 0, 1): "ty",
    (0, 1, 0): "qop",
    (0, 1, 1): "zero word",
    (0, 14, 0): "result x",
    (0, 14, 1): "result y",
    (1, 14, 0): "result tx",
    (1, 14, 1): "result ty",
    (0, 15, 0): "result qop",
    (0, 15, 1): "result chi-square",
}


class ScheduleError(Exception):
    def __init__(self, message, node=None):
        super().__init__(message)
        self.node = node


# BUNDLE LAYOUT
LANE_FIELDS = (("op", 2), ("last", 1), ("negate", 1), ("a", 4), ("b", 4), ("shift", 6), ("stage", 3))
DIVIDER_FIELDS = (("start", 1), ("sqrt", 1), ("a", 4), ("b", 4), ("scale", 6), ("stage", 3))
INTERPOLATOR_FIELDS = (("start", 1), ("x", 4), ("y", 4), ("z", 4), ("stage", 3))
RF_WRITE_FIELDS = (("enable", 1), ("address", 4), ("source", 4))
STORE_READ_FIELDS = (("enable", 1), ("stage", 3), ("plane_word", 1), ("word", 4))
STORE_WRITE_FIELDS = (
    ("enable_lo", 1),
    ("source_lo", 4),
    ("enable_hi", 1),
    ("source_hi", 4),
    ("stage", 3),
    ("word", 4),
)


def empty_bundle(lanes):
    return {
        "lane": [{name: 0 for name, _ in LANE_FIELDS} for _ in range(lanes)],
        "divider": {name: 0 for name, _ in DIVIDER_FIELDS},
        "interpolator": {name: 0 for name, _ in INTERPOLATOR_FIELDS},
        "read_address": [0] * RF_READ_PORTS,
        "rf_write": [{name: 0 for name, _ in RF_WRITE_FIELDS} for _ in range(RF_WRITE_PORTS)],
        "store_read": [{name: 0 for name, _ in STORE_READ_FIELDS} for _ in range(STORE_BANKS)],
        "store_write": [{name: 0 for name, _ in STORE_WRITE_FIELDS} for _ in range(STORE_BANKS)],
        "k0": 0,
        "k1": 0,
        "param": 0,
    }


def bundle_width(lanes):
    def width(fields):
        return sum(bits for _, bits in fields)

    return (
        lanes * width(LANE_FIELDS)
        + width(DIVIDER_FIELDS)
        + width(INTERPOLATOR_FIELDS)
        + RF_READ_PORTS * 4
        + RF_WRITE_PORTS * width(RF_WRITE_FIELDS)
        + STORE_BANKS * width(STORE_READ_FIELDS)
        + STORE_BANKS * width(STORE_WRITE_FIELDS)
        + 11
    )


def pack_bundle(bundle, lanes):
    """Packed bits of bundle_t, first struct member in the most significant bits."""
    bits = 0

    def push(value, width):
        nonlocal bits
        if not 0 <= value < (1 << width):
            raise ScheduleError(f"field value {value} does not fit {width} bits")
        bits = (bits << width) | value

    def push_struct(record, fields):
        for name, width in fields:
            push(record[name], width)

    for k in reversed(range(lanes)):
        push_struct(bundle["lane"][k], LANE_FIELDS)
    push_struct(bundle["divider"], DIVIDER_FIELDS)
    push_struct(bundle["interpolator"], INTERPOLATOR_FIELDS)
    for p in reversed(range(RF_READ_PORTS)):
        push(bundle["read_address"][p], 4)
    for p in reversed(range(RF_WRITE_PORTS)):
        push_struct(bundle["rf_write"][p], RF_WRITE_FIELDS)
    for b in reversed(range(STORE_BANKS)):
        push_struct(bundle["store_read"][b], STORE_READ_FIELDS)
    for b in reversed(range(STORE_BANKS)):
        push_struct(bundle["store_write"][b], STORE_WRITE_FIELDS)
    push(bundle["k0"], 4)
    push(bundle["k1"], 4)
    push(bundle["param"], 3)
    return bits


# PROGRAM ANALYSIS
def normalize_location(location):
    bank, word, half = location
    if half in ("lo", 0):
        half = 0
    elif half in ("hi", 1):
        half = 1
    else:
        raise ScheduleError(f"store half {half!r} is neither lo nor hi")
    if bank not in (0, 1) or not 0 <= word < STORE_WORDS:
        raise ScheduleError(f"store location {location!r} is outside the store")
    return (bank, word, half)


def constant_table(constants):
    """Constant names in table order, with zero at index 0 so that an idle K field reads zero."""
    if "zero" not in constants or constants["zero"] != 0:
        raise ScheduleError("the constant table needs an entry zero = 0")
    names = ["zero"] + [name for name in constants if name != "zero"]
    if len(names) > CONSTANT_ENTRIES:
        raise ScheduleError(f"{len(names)} constants do not fit the {CONSTANT_ENTRIES}-entry table")
    for name in names:
        value = constants[name]
        if not -(1 << 23) <= value < (1 << 23):
            raise ScheduleError(f"constant {name} = {value} is not a 24-bit value")
    return names


@dataclass
class ValueInfo:
    vid: int
    name: str
    kind: str  # temp or input
    producer: int = -1
    location: tuple = None
    store_out: tuple = None
    consumers: list = field(default_factory=list)
    spans: tuple = (0, 0, 0)


@dataclass
class Node:
    index: int
    kind: str  # mac, divide, sqrt, field
    op: object
    operands: list  # mac: list of (a, b, negate); others: list of operands
    results: list
    shift: int = 0
    scale: int = 0
    height: int = 0
    slack: int = 0
    local_slack: int = 0
    predecessors: set = field(default_factory=set)

    @property
    def terms(self):
        return len(self.operands) if self.kind == "mac" else 0


class KernelGraph:
    """Dependence graph of one context's operations in one kernel."""

    def __init__(self, kernel, store_map, constants, live_out=None):
        self.name = kernel.name
        self.locations = {name: normalize_location(loc) for name, loc in store_map.items()}
        self.constant_names = constant_table(constants)
        self.constant_index = {name: i for i, name in enumerate(self.constant_names)}
        self.values = []
        self.nodes = []
        self.inputs = {}
        current = {}
        written_locations = {}

        def new_value(name, kind, **extra):
            value = ValueInfo(len(self.values), name, kind, **extra)
            self.values.append(value)
            return value.vid

        def operand(item, index):
            if isinstance(item, Value):
                if item.name in current:
                    return ("value", current[item.name])
                if item.name in self.locations:
                    location = self.locations[item.name]
                    writer = written_locations.get(location)
                    if writer is not None and writer != item.name:
                        raise ScheduleError(
                            f"{self.name}: {item.name} is read from the store after {writer} "
                            f"was assigned to the same location"
                        )
                    if item.name not in self.inputs:
                        self.inputs[item.name] = new_value(item.name, "input", location=location)
                    return ("value", self.inputs[item.name])
                raise ScheduleError(f"{self.name}: op {index} reads {item.name} before it is assigned")
            if isinstance(item, Const):
                if item.name not in self.constant_index:
                    raise ScheduleError(f"{self.name}: unknown constant {item.name}")
                return ("const", self.constant_index[item.name])
            if isinstance(item, Param):
                if item.name not in PARAM_CODES:
                    raise ScheduleError(f"{self.name}: unknown plane parameter {item.name}")
                return ("param", PARAM_CODES[item.name])
            if isinstance(item, Hit):
                return ("hit",)
            raise ScheduleError(f"{self.name}: op {index} has an operand of unknown type {item!r}")

        for index, op in enumerate(kernel.ops):
            if isinstance(op, Mac):
                if not op.terms:
                    raise ScheduleError(f"{self.name}: op {index} ({op.dest}) has no terms")
                if not 0 <= op.shift < 64:
                    raise ScheduleError(f"{self.name}: op {index} shift {op.shift} is out of range")
                operands = [(operand(t.a, index), operand(t.b, index), bool(t.negate)) for t in op.terms]
                node = Node(index, "mac", op, operands, [], shift=op.shift)
                dests = [op.dest]
            elif isinstance(op, Divide):
                if not 0 <= op.scale <= 47:
                    raise ScheduleError(f"{self.name}: op {index} scale {op.scale} is out of range")
                node = Node(index, "divide", op, [operand(op.a, index), operand(op.b, index)], [], scale=op.scale)
                dests = [op.dest]
            elif isinstance(op, Sqrt):
                if not 0 <= op.scale <= 47:
                    raise ScheduleError(f"{self.name}: op {index} scale {op.scale} is out of range")
                node = Node(index, "sqrt", op, [operand(op.a, index)], [], scale=op.scale)
                dests = [op.dest]
            elif isinstance(op, Field):
                node = Node(index, "field", op, [operand(op.x, index), operand(op.y, index), operand(op.z, index)], [])
                dests = [op.dest_x, op.dest_y, op.dest_z]
            else:
                raise ScheduleError(f"{self.name}: op {index} has unknown type {type(op).__name__}")
            for dest in dests:
                vid = new_value(dest, "temp", producer=index)
                node.results.append(vid)
            for dest, vid in zip(dests, node.results):
                current[dest] = vid
                if dest in self.locations:
                    written_locations.setdefault(self.locations[dest], dest)
            self.nodes.append(node)

        # store outputs: the last assignment of each stored name that a later kernel reads
        if live_out is None:
            live_out = set(self.locations.values()) | set(FIXED_LOCATIONS)
        self.live_out = set(live_out)
        self.store_out = {}
        for name, vid in current.items():
            if name in self.locations and self.locations[name] in self.live_out:
                location = self.locations[name]
                if location in self.store_out.values():
                    raise ScheduleError(f"{self.name}: two stored values share location {location}")
                self.values[vid].store_out = location
                self.store_out[vid] = location
        input_locations = {self.values[vid].location for vid in self.inputs.values()}
        self.scratch = [
            (bank, word, half)
            for word in range(STORE_WORDS)
            for bank in range(STORE_BANKS)
            for half in range(2)
            if (bank, word, half) not in self.live_out and (bank, word, half) not in input_locations
        ]

        # consumers and ordering
        for node in self.nodes:
            for item in self.flat_operands(node):
                if item[0] == "value":
                    value = self.values[item[1]]
                    if node.index not in value.consumers:
                        value.consumers.append(node.index)
                    if value.kind == "temp":
                        node.predecessors.add(value.producer)
        # reads of an old store value are placed before the node that overwrites its location
        for vid, location in self.store_out.items():
            writer = self.values[vid].producer
            for value in self.values:
                if value.kind == "input" and value.location == location:
                    for reader in value.consumers:
                        if reader != writer:
                            self.nodes[writer].predecessors.add(reader)
        self.compute_heights()

    @staticmethod
    def flat_operands(node):
        if node.kind == "mac":
            return [item for a, b, _ in node.operands for item in (a, b)]
        return list(node.operands)

    def latency(self, node):
        if node.kind == "mac":
            return node.terms - 1 + LANE_LATENCY
        if node.kind == "field":
            return FIELD_LATENCY + 2
        return DIVIDER_LATENCY

    def compute_heights(self):
        successors = {node.index: set() for node in self.nodes}
        for node in self.nodes:
            for p in node.predecessors:
                successors[p].add(node.index)
        for node in reversed(self.nodes):
            below = [self.nodes[s].height for s in successors[node.index]]
            node.height = self.latency(node) + (max(below) if below else 0)
        self.successors = successors

        # unconstrained earliest starts, to spot values that must live long
        start = {}
        for node in self.nodes:
            ready = [start[p] + self.latency(self.nodes[p]) for p in node.predecessors]
            start[node.index] = max(ready, default=0)
        self.asap = start
        # latest start that delays no reader, sinks kept at their earliest start
        latest = {}
        for node in reversed(self.nodes):
            readers = [latest[c] for vid in node.results for c in self.values[vid].consumers]
            if readers:
                latest[node.index] = max(start[node.index], min(readers) - self.latency(node))
            else:
                latest[node.index] = start[node.index]
            node.slack = latest[node.index] - start[node.index]
        for node in self.nodes:
            done = start[node.index] + self.latency(node)
            readers = [start[c] for vid in node.results for c in self.values[vid].consumers]
            node.local_slack = max(0, min(readers) - done) if readers else 0
        for value in self.values:
            if value.kind == "temp" and value.consumers:
                written = start[value.producer] + self.latency(self.nodes[value.producer])
                value.spans = tuple(
                    max(start[c] + delay(self.nodes[c]) for c in value.consumers) - written
                    for delay in (lambda n: 0, lambda n: n.local_slack, lambda n: n.slack)
                )

    # statistics
    def count(self, kind):
        return sum(1 for node in self.nodes if node.kind == kind)

    @property
    def terms(self):
        return sum(node.terms for node in self.nodes)

    def critical_path(self):
        return max((node.height for node in self.nodes), default=0)


# STORE LIVENESS ACROSS KERNELS
KERNEL_SUCCESSORS = {
    "SEED": ("STEP",),
    "STEP": ("STEP", "PLANE"),
    "PLANE": ("STEP", "FINAL"),
    "FINAL": ("UNLOAD",),
}
UNLOAD_READS = {(0, 14, 0), (0, 14, 1), (1, 14, 0), (1, 14, 1), (0, 15, 0), (0, 15, 1)}


def store_liveness(kernels, store_map):
    """Store locations that some later kernel, or the unload phase, reads before it writes them."""
    locations = {name: normalize_location(loc) for name, loc in store_map.items()}
    uses = {"UNLOAD": set(UNLOAD_READS)}
    defs = {"UNLOAD": set()}
    for name, kernel in kernels.items():
        assigned = set()
        used = set()
        defined = set()
        for op in kernel.ops:
            if isinstance(op, Mac):
                operands = [item for t in op.terms for item in (t.a, t.b)]
                dests = [op.dest]
            elif isinstance(op, Divide):
                operands, dests = [op.a, op.b], [op.dest]
            elif isinstance(op, Sqrt):
                operands, dests = [op.a], [op.dest]
            else:
                operands, dests = [op.x, op.y, op.z], [op.dest_x, op.dest_y, op.dest_z]
            for item in operands:
                if isinstance(item, Value) and item.name not in assigned and item.name in locations:
                    used.add(locations[item.name])
            for dest in dests:
                assigned.add(dest)
                if dest in locations:
                    defined.add(locations[dest])
        uses[name] = used
        defs[name] = defined
    live_in = {name: set() for name in uses}
    live_out = {name: set() for name in KERNEL_SUCCESSORS}
    changed = True
    while changed:
        changed = False
        for name, successors in KERNEL_SUCCESSORS.items():
            out = set().union(*(live_in[s] for s in successors))
            inside = uses[name] | (out - defs[name])
            if out != live_out[name] or inside != live_in[name]:
                live_out[name], live_in[name] = out, inside
                changed = True
        live_in["UNLOAD"] = uses["UNLOAD"]
    return live_out


# MODULO SCHEDULER
@dataclass
class Options:
    registers: int = RF_ENTRIES
    input_order: tuple = ("store", "rf", "reload")
    gap: int = 2
    reload_window: int = 3
    lane_policy: str = "first"
    jitter: float = 0.0
    seed: int = 0
    defer: int = 0  # 1: start a node no earlier than its readers need it, 2: the same along chains
    reach: int = 64  # consumers further than this from the write read the store copy first
    eager: int = 0  # values with at least this many readers get a store copy when written
    long: int = 0  # values whose readers may come this late must get a store copy when written


_MISSING = object()


class ModuloScheduler:
    def __init__(self, graph, lanes, ii, options, boost=None):
        self.graph = graph
        self.lanes = lanes
        self.ii = ii
        self.options = options
        self.limit = MAX_STAGES * ii
        self.journal = []
        self.lane_use = [[None] * lanes for _ in range(ii)]
        self.divider_use = [None] * ii
        self.field_use = [None] * ii
        self.rf_read = [dict() for _ in range(ii)]
        self.rf_write = [dict() for _ in range(ii)]
        self.pressure = [0] * ii
        self.store_read = [[None] * STORE_BANKS for _ in range(ii)]
        self.store_write = [[None] * STORE_BANKS for _ in range(ii)]
        self.konst = [(None, None) for _ in range(ii)]
        self.param = [None] * ii
        self.state = {v.vid: {"w": None, "source": None, "rf": None, "store": None, "store_last": -1, "copies": ()} for v in graph.values}
        self.rfs = {}
        self.counter = {"rf": 0}
        self.location_write = {}
        self.location_old_read = {}
        self.placed = {}
        self.current = None
        self.random = random.Random(options.seed)
        boost = boost or {}
        self.priority = {
            node.index: node.height + boost.get(node.index, 0) + self.random.uniform(0, options.jitter)
            for node in graph.nodes
        }
        self.spill_pool = list(graph.scratch)
        self.spill_taken = {}
        self.spills = {}
        for value in graph.values:
            if value.kind == "input":
                self.spill_taken[value.location] = self.spill_taken.get(value.location, ()) + (value.vid,)

    # journal
    def put(self, container, key, value):
        if isinstance(container, dict):
            old = container.get(key, _MISSING)
        else:
            old = container[key]
        self.journal.append((container, key, old))
        container[key] = value

    def mark(self):
        return len(self.journal)

    def rollback(self, mark):
        while len(self.journal) > mark:
            container, key, old = self.journal.pop()
            if old is _MISSING:
                del container[key]
            else:
                container[key] = old

    # register file
    def new_rf(self, vid, w, source):
        slot = w % self.ii
        if len(self.rf_write[slot]) >= RF_WRITE_PORTS or self.pressure[slot] >= self.options.registers:
            return None
        rfid = self.counter["rf"]
        self.put(self.counter, "rf", rfid + 1)
        self.put(self.rfs, rfid, {"vid": vid, "w": w, "last": w, "source": source, "reads": ()})
        self.put(self.rf_write[slot], rfid, (w, source))
        self.put(self.pressure, slot, self.pressure[slot] + 1)
        return rfid

    def extend_rf(self, rfid, t):
        record = self.rfs[rfid]
        if t < record["w"] or t - record["w"] >= self.ii:
            return False
        for time in range(record["last"] + 1, t + 1):
            slot = time % self.ii
            if self.pressure[slot] >= self.options.registers:
                return False
            self.put(self.pressure, slot, self.pressure[slot] + 1)
        if t > record["last"]:
            self.put(record, "last", t)
        return True

    def read_rf(self, rfid, t):
        slot = t % self.ii
        ports = self.rf_read[slot]
        if rfid not in ports:
            if len(ports) >= RF_READ_PORTS:
                return False
            self.put(ports, rfid, t)
        record = self.rfs[rfid]
        if t not in record["reads"]:
            self.put(record, "reads", record["reads"] + (t,))
        return True

    # context store
    def reserve_store_read(self, t, bank, word):
        if t < 0 or t >= self.limit:
            return False
        slot = t % self.ii
        current = self.store_read[slot][bank]
        if current is not None and current != (t, word):
            return False
        write = self.store_write[slot][bank]
        if write is not None and write[0] == t and (write[1] == word or (word == "plane" and write[1] < PLANE_WORDS)):
            return False
        if current is None:
            self.put(self.store_read[slot], bank, (t, word))
        return True

    def reserve_store_write(self, t, location, source):
        bank, word, half = location
        if t >= self.limit:
            return False
        slot = t % self.ii
        current = self.store_write[slot][bank]
        if current is None:
            halves = [None, None]
        elif current[0] == t and current[1] == word and current[2 + half] is None:
            halves = [current[2], current[3]]
        else:
            return False
        read = self.store_read[slot][bank]
        if read is not None and read[0] == t and (read[1] == word or (read[1] == "plane" and word < PLANE_WORDS)):
            return False
        halves[half] = source
        self.put(self.store_write[slot], bank, (t, word, halves[0], halves[1]))
        return True

    def note_old_read(self, location, t):
        if t > self.location_old_read.get(location, -1):
            self.put(self.location_old_read, location, t)

    # operand delivery
    def ready(self, item):
        if item[0] in ("const", "param"):
            return 0
        if item[0] == "hit":
            return 1
        value = self.graph.values[item[1]]
        if value.kind == "input":
            return 1
        return self.state[item[1]]["w"]

    def deliver(self, item, t):
        kind = item[0]
        slot = t % self.ii
        if kind == "const":
            pair = self.konst[slot]
            if item[1] in pair:
                return ("k", pair.index(item[1]))
            if None in pair:
                which = pair.index(None)
                updated = list(pair)
                updated[which] = item[1]
                self.put(self.konst, slot, tuple(updated))
                return ("k", which)
            return None
        if kind == "param":
            current = self.param[slot]
            if current == item[1]:
                return ("p",)
            if current is None:
                self.put(self.param, slot, item[1])
                return ("p",)
            return None
        if kind == "hit":
            mark = self.mark()
            if self.reserve_store_read(t - 1, 0, "plane") and self.reserve_store_read(t - 1, 1, "plane"):
                return ("h",)
            self.rollback(mark)
            return None
        value = self.graph.values[item[1]]
        if value.kind == "temp":
            return self.deliver_temp(item[1], t)
        return self.deliver_input(item[1], t)

    def deliver_temp(self, vid, t):
        state = self.state[vid]
        w = state["w"]
        if w is None or t < w:
            return None
        waiting = sum(1 for reader in self.graph.values[vid].consumers if reader not in self.placed)
        reach = self.options.reach
        if self.options.long:
            reach = min(reach, self.options.long)
        if t - w > reach:
            order = ("copies", "reload", "store") if waiting > 1 else ("copies", "store", "reload")
        else:
            order = ("rf", "reload", "store") if waiting > 1 else ("rf", "store", "reload")
        return self.deliver_value(vid, t, order)

    def deliver_input(self, vid, t):
        order = self.options.input_order
        if order == "adaptive":
            waiting = sum(1 for reader in self.graph.values[vid].consumers if reader not in self.placed)
            order = ("rf", "reload", "store") if waiting > 1 else ("rf", "store", "reload")
        return self.deliver_value(vid, t, order)

    def deliver_value(self, vid, t, order):
        """Operand at cycle t from a register copy, straight from the store, or reloaded into a register."""
        value = self.graph.values[vid]
        state = self.state[vid]
        if value.kind == "input":
            first, overwrite = 0, self.location_write.get(value.location, self.limit + 1)
        else:
            first, overwrite = state["w"] + 1, self.limit + 1
        for choice in order:
            mark = self.mark()
            if choice in ("rf", "copies"):
                original = (state["rf"],) if state["rf"] is not None and choice == "rf" else ()
                for rfid in original + state["copies"]:
                    if self.extend_rf(rfid, t) and self.read_rf(rfid, t):
                        return ("r", rfid)
                    self.rollback(mark)
                continue
            if not first <= t - 1 < overwrite:
                continue
            location = value.location if value.kind == "input" else self.ensure_store_copy(vid)
            if location is None:
                self.rollback(mark)
                continue
            bank, word, half = location
            if choice == "store":
                if self.reserve_store_read(t - 1, bank, word):
                    self.note_read(vid, location, t - 1)
                    return ("m", bank, half)
            else:
                for r in range(t - STORE_LATENCY, t - STORE_LATENCY - self.options.reload_window - 1, -1):
                    if not first <= r < overwrite:
                        continue
                    inner = self.mark()
                    if self.reserve_store_read(r, bank, word):
                        rfid = self.new_rf(vid, r + STORE_LATENCY, ("m", bank, half))
                        if rfid is not None and self.extend_rf(rfid, t) and self.read_rf(rfid, t):
                            self.note_read(vid, location, r)
                            self.put(state, "copies", state["copies"] + (rfid,))
                            return ("r", rfid)
                    self.rollback(inner)
            self.rollback(mark)
        return None

    def note_read(self, vid, location, t):
        state = self.state[vid]
        if t > state["store_last"]:
            self.put(state, "store_last", t)
        if self.graph.values[vid].kind == "input":
            self.note_old_read(location, t)

    def complete(self, vid):
        return all(reader in self.placed or reader == self.current for reader in self.graph.values[vid].consumers)

    def spill_free(self, location, w, exclude=None):
        for other in self.spill_taken.get(location, ()):
            if other == exclude:
                continue
            state = self.state[other]
            written = -1 if state["w"] is None else state["w"]
            if written >= w or state["store_last"] >= w or not self.complete(other):
                return False
        return True

    def ensure_store_copy(self, vid):
        state = self.state[vid]
        if state["store"] is not None:
            return state["store"]
        w = state["w"]
        load = [0, 0]
        for location, occupants in self.spill_taken.items():
            load[location[0]] += len(occupants)
        preferred = 0 if load[0] <= load[1] else 1
        pool = sorted(self.spill_pool, key=lambda location: location[0] != preferred)
        home = self.graph.locations.get(self.graph.values[vid].name)
        if home in self.graph.live_out:
            pool.insert(0, home)
        for location in pool:
            if not self.spill_free(location, w):
                continue
            mark = self.mark()
            if self.reserve_store_write(w, location, state["source"]):
                self.put(self.spill_taken, location, self.spill_taken.get(location, ()) + (vid,))
                self.put(self.spills, vid, location)
                self.put(state, "store", location)
                return location
            self.rollback(mark)
        return None

    def place_result(self, vid, w, source):
        if w >= self.limit:
            return False
        value = self.graph.values[vid]
        state = self.state[vid]
        self.put(state, "w", w)
        self.put(state, "source", source)
        if value.consumers:
            rfid = self.new_rf(vid, w, source)
            if rfid is None:
                return False
            self.put(state, "rf", rfid)
        if value.store_out is not None:
            location = value.store_out
            if self.location_old_read.get(location, -1) >= w or not self.spill_free(location, w, vid):
                return False
            if not self.reserve_store_write(w, location, source):
                return False
            self.put(self.location_write, location, w)
            self.put(state, "store", location)
        elif self.options.long and value.spans[self.options.defer] > self.options.long:
            if self.ensure_store_copy(vid) is None:
                return False
        elif self.options.eager and len(value.consumers) >= self.options.eager:
            self.ensure_store_copy(vid)
        return True

    # operations
    def lane_order(self, t):
        order = list(range(self.lanes))
        if self.options.lane_policy == "rotate":
            shift = t % self.lanes
            order = order[shift:] + order[:shift]
        elif self.options.lane_policy == "random":
            self.random.shuffle(order)
        return order

    def try_mac(self, node, t, lane):
        previous = t - 1
        record = []
        for k, (a, b, negate) in enumerate(node.operands):
            low = t if k == 0 else max(previous + 1, self.ready(a), self.ready(b))
            high = low if k == 0 else low + self.options.gap
            placed = False
            for time in range(low, high + 1):
                if time - t >= self.ii:
                    break
                mark = self.mark()
                free = all(self.lane_use[s % self.ii][lane] is None for s in range(previous + 1, time + 1))
                if free:
                    for s in range(previous + 1, time + 1):
                        self.put(self.lane_use[s % self.ii], lane, node.index)
                    bus_a = self.deliver(a, time)
                    bus_b = bus_a and self.deliver(b, time)
                    if bus_b:
                        record.append((time, bus_a, bus_b, negate))
                        previous = time
                        placed = True
                        break
                self.rollback(mark)
            if not placed:
                return False
        w = previous + LANE_LATENCY
        if not self.place_result(node.results[0], w, ("lane", lane)):
            return False
        self.put(self.placed, node.index, {"kind": "mac", "lane": lane, "terms": record, "w": w})
        return True

    def try_unit(self, node, t):
        if node.kind == "field":
            use, busy, head, tail = self.field_use, FIELD_BUSY, FIELD_HEAD, FIELD_TAIL
        else:
            use, busy, head, tail = self.divider_use, DIVIDER_BUSY, DIVIDER_HEAD, DIVIDER_TAIL
        if busy > self.ii or not head <= t % self.ii <= self.ii - tail:
            return False
        for s in range(t, t + busy):
            if use[s % self.ii] is not None:
                return False
            self.put(use, s % self.ii, node.index)
        buses = []
        for item in node.operands:
            bus = self.deliver(item, t)
            if bus is None:
                return False
            buses.append(bus)
        if node.kind == "field":
            writes = [t + FIELD_LATENCY + c for c in range(3)]
            source = ("interpolator",)
        else:
            writes = [t + DIVIDER_LATENCY]
            source = ("divider",)
        for vid, w in zip(node.results, writes):
            if not self.place_result(vid, w, source):
                return False
        self.put(self.placed, node.index, {"kind": node.kind, "t": t, "buses": buses, "w": writes})
        return True

    def earliest(self, node):
        if node.kind == "mac":
            start = 0
            for k, (a, b, _) in enumerate(node.operands):
                start = max(start, self.ready(a) - k, self.ready(b) - k)
            return start
        return max([0] + [self.ready(item) for item in node.operands])

    def place(self, node):
        self.current = node.index
        start = self.earliest(node)
        times = list(range(start, start + self.ii + self.options.gap))
        delay = (0, node.local_slack, node.slack)[self.options.defer]
        if delay:
            times = times[delay:] + times[:delay]
        for t in times:
            if node.kind == "mac":
                for lane in self.lane_order(t):
                    mark = self.mark()
                    if self.try_mac(node, t, lane):
                        return True
                    self.rollback(mark)
            else:
                mark = self.mark()
                if self.try_unit(node, t):
                    return True
                self.rollback(mark)
        return False

    def run(self):
        graph = self.graph
        remaining = {node.index for node in graph.nodes}
        while remaining:
            ready = [
                graph.nodes[i] for i in remaining if all(p in self.placed for p in graph.nodes[i].predecessors)
            ]
            node = max(ready, key=lambda n: (self.priority[n.index], -n.index))
            if not self.place(node):
                raise ScheduleError(f"{graph.name}: op {node.index} does not fit at II {self.ii}", node.index)
            remaining.discard(node.index)
        self.drop_unread()
        return self

    def drop_unread(self):
        for vid, location in list(self.spills.items()):
            state = self.state[vid]
            if state["store_last"] >= 0:
                continue
            slot = state["w"] % self.ii
            t, word, lo, hi = self.store_write[slot][location[0]]
            halves = [lo, hi]
            halves[location[2]] = None
            if halves == [None, None]:
                self.store_write[slot][location[0]] = None
            else:
                self.store_write[slot][location[0]] = (t, word, halves[0], halves[1])
            state["store"] = None
            del self.spills[vid]
            self.spill_taken[location] = tuple(v for v in self.spill_taken[location] if v != vid)
        for rfid, record in list(self.rfs.items()):
            if record["reads"]:
                continue
            slot = record["w"] % self.ii
            del self.rf_write[slot][rfid]
            self.pressure[slot] -= 1
            state = self.state[record["vid"]]
            if state["rf"] == rfid:
                state["rf"] = None
            state["copies"] = tuple(copy for copy in state["copies"] if copy != rfid)
            del self.rfs[rfid]


# REGISTER ALLOCATION
def allocate_registers(rfs, ii, registers=RF_ENTRIES):
    """Colour the modulo lifetimes (write cycle to last read) with register numbers."""
    arcs = {rfid: {(record["w"] + i) % ii for i in range(record["last"] - record["w"] + 1)} for rfid, record in rfs.items()}
    pressure = [0] * ii
    for slots in arcs.values():
        for s in slots:
            pressure[s] += 1
    cuts = sorted(range(ii), key=lambda s: pressure[s])
    for cut in cuts:
        def key(rfid):
            record = rfs[rfid]
            start = (record["w"] - cut) % ii
            crossing = start + record["last"] - record["w"] >= ii
            return (0 if crossing else 1, start, rfid)

        occupancy = [set() for _ in range(registers)]
        assignment = {}
        for rfid in sorted(arcs, key=key):
            for register in range(registers):
                if not occupancy[register] & arcs[rfid]:
                    occupancy[register] |= arcs[rfid]
                    assignment[rfid] = register
                    break
            else:
                break
        else:
            return assignment
    return None


# KERNEL SCHEDULE
@dataclass
class KernelSchedule:
    name: str
    lanes: int
    ii: int
    stages: int
    graph: KernelGraph
    scheduler: ModuloScheduler
    registers: dict
    bundles: list = None
    options: "Options" = None

    def statistics(self):
        graph = self.graph
        ii = self.ii
        scheduler = self.scheduler
        rf_reads = sum(len(ports) for ports in scheduler.rf_read)
        rf_writes = sum(len(ports) for ports in scheduler.rf_write)
        store_reads = sum(1 for slot in scheduler.store_read for entry in slot if entry is not None)
        store_writes = sum(1 for slot in scheduler.store_write for entry in slot if entry is not None)
        spills = len(scheduler.spills)
        return {
            "ii": ii,
            "stages": self.stages,
            "ops": len(graph.nodes),
            "terms": graph.terms,
            "packing": graph.terms / (self.lanes * ii),
            "divider_ops": graph.count("divide") + graph.count("sqrt"),
            "divider": (graph.count("divide") + graph.count("sqrt")) * DIVIDER_BUSY / ii,
            "field_ops": graph.count("field"),
            "interpolator": graph.count("field") * FIELD_BUSY / ii,
            "rf_read": rf_reads / (RF_READ_PORTS * ii),
            "rf_write": rf_writes / (RF_WRITE_PORTS * ii),
            "store_read": store_reads / (STORE_BANKS * ii),
            "store_write": store_writes / (STORE_BANKS * ii),
            "registers": max(scheduler.pressure) if ii else 0,
            "spills": spills,
            "critical_path": graph.critical_path(),
        }


def minimum_ii(graph, lanes):
    bound = ceil(graph.terms / lanes)
    dividers = graph.count("divide") + graph.count("sqrt")
    bound = max(bound, DIVIDER_BUSY * dividers, FIELD_BUSY * graph.count("field"))
    if dividers:
        bound = max(bound, DIVIDER_BUSY)
    writes = {0: 0, 1: 0}
    for location in graph.store_out.values():
        writes[location[0]] += 1
    bound = max(bound, ceil(writes[0] / 2), ceil(writes[1] / 2), 1)
    return bound


OPTION_SETS = tuple(
    Options(input_order=order, reach=reach, long=long, eager=eager, defer=defer)
    for order in (("store", "rf", "reload"), ("rf", "store", "reload"), "adaptive")
    for reach in (64, 8)
    for long, eager in ((0, 0), (8, 2), (16, 0), (16, 1))
    for defer in (0, 1, 2)
)


def random_options(seed):
    generator = random.Random(seed)
    return Options(
        registers=generator.choice((16, 15, 14, 13)),
        input_order=generator.choice((("store", "rf", "reload"), ("rf", "store", "reload"), "adaptive", "adaptive")),
        gap=generator.choice((1, 2, 3, 4)),
        reload_window=generator.choice((2, 3, 5)),
        lane_policy=generator.choice(("first", "rotate", "random")),
        reach=generator.choice((4, 6, 8, 12, 16, 24, 64)),
        eager=generator.choice((0, 0, 1, 2, 3)),
        long=generator.choice((0, 8, 12, 16, 24, 32)),
        jitter=generator.choice((0, 2, 4, 8)),
        defer=generator.choice((0, 1, 1, 2)),
        seed=seed,
    )


REPAIR_ROUNDS = 4
REPAIR_BOOST = 8


def attempt(graph, lanes, ii, options):
    """Scheduling attempt with repairs: a node that does not fit is placed earlier next time."""
    boost = {}
    for _ in range(REPAIR_ROUNDS):
        try:
            scheduler = ModuloScheduler(graph, lanes, ii, options, boost).run()
            break
        except ScheduleError as error:
            if error.node is None:
                return None
            boost[error.node] = boost.get(error.node, 0) + REPAIR_BOOST
            for predecessor in graph.nodes[error.node].predecessors:
                boost[predecessor] = boost.get(predecessor, 0) + REPAIR_BOOST // 2
    else:
        return None
    registers = allocate_registers(scheduler.rfs, ii)
    if registers is None:
        return None
    stages = max(action_times(scheduler)) // ii + 1
    if stages > MAX_STAGES:
        return None
    return KernelSchedule(graph.name, lanes, ii, stages, graph, scheduler, registers)


def _stages_of(job):
    graph, lanes, ii, options = job
    result = attempt(graph, lanes, ii, options)
    return None if result is None else result.stages


def _run_jobs(jobs, workers):
    if workers > 1 and len(jobs) > 1:
        import multiprocessing

        with multiprocessing.get_context("fork").Pool(workers) as pool:
            return pool.map(_stages_of, jobs)
    return [_stages_of(job) for job in jobs]


def schedule_kernel(graph, lanes, repeats=1, loaded=8, attempts=48, workers=4, max_ii=ROM_DEPTH):
    """Schedule with the fewest kernel-run cycles, (repeats * n + S - 1) * II, over the IIs searched."""
    floor = minimum_ii(graph, lanes)
    candidates = list(OPTION_SETS) + [random_options(seed) for seed in range(attempts)]

    def search(ii):
        jobs = [(graph, lanes, ii, options) for options in candidates]
        results = _run_jobs(jobs, workers)
        found = [(stages, index) for index, stages in enumerate(results) if stages is not None]
        if not found:
            return None
        stages, index = min(found)
        return ((repeats * max(loaded, stages) + stages - 1) * ii, ii, index)

    # coarse steps up to the first II that schedules, then down one at a time
    ii = floor
    best = None
    while ii <= max_ii:
        best = search(ii)
        if best is not None:
            break
        ii += max(1, (ii - floor) // 4 + 1) if ii - floor < 64 else 8
    if best is None:
        raise ScheduleError(f"{graph.name}: no schedule up to II {max_ii}")
    while ii > floor:
        ii -= 1
        lower = search(ii)
        if lower is None:
            break
        best = min(best, lower)
    _, ii, index = best
    schedule = attempt(graph, lanes, ii, candidates[index])
    schedule.options = candidates[index]
    schedule.bundles = assemble(schedule)
    return schedule


def action_times(scheduler):
    times = [0]
    for entry in scheduler.placed.values():
        if entry["kind"] == "mac":
            times.extend(term[0] for term in entry["terms"])
            times.append(entry["w"])
        else:
            times.append(entry["t"])
            times.extend(entry["w"])
    return times


# ASSEMBLY
class _Bundles:
    def __init__(self, ii, lanes, name):
        self.bundles = [empty_bundle(lanes) for _ in range(ii)]
        self.claims = {}
        self.name = name

    def set(self, slot, path, value):
        key = (slot,) + tuple(path)
        if key in self.claims and self.claims[key] != value:
            raise ScheduleError(f"{self.name}: bundle {slot} field {'.'.join(map(str, path))} is claimed twice")
        self.claims[key] = value
        target = self.bundles[slot]
        for part in path[:-1]:
            target = target[part]
        target[path[-1]] = value


def source_code(source):
    if source[0] == "lane":
        return source[1]
    if source[0] == "divider":
        return SOURCE_DIVIDER
    if source[0] == "interpolator":
        return SOURCE_INTERPOLATOR
    return SOURCE_M + 2 * source[1] + source[2]


def assemble(schedule):
    scheduler = schedule.scheduler
    ii = schedule.ii
    out = _Bundles(ii, schedule.lanes, schedule.name)
    registers = schedule.registers

    # register file ports
    read_port = {}
    for slot in range(ii):
        for port, rfid in enumerate(sorted(scheduler.rf_read[slot])):
            read_port[(slot, rfid)] = port
            out.set(slot, ("read_address", port), registers[rfid])
        addresses = set()
        for port, rfid in enumerate(sorted(scheduler.rf_write[slot])):
            w, source = scheduler.rf_write[slot][rfid]
            if registers[rfid] in addresses:
                raise ScheduleError(f"{schedule.name}: two register-file writes to one address in bundle {slot}")
            addresses.add(registers[rfid])
            out.set(slot, ("rf_write", port, "enable"), 1)
            out.set(slot, ("rf_write", port, "address"), registers[rfid])
            out.set(slot, ("rf_write", port, "source"), source_code(source))

    def bus_code(bus, t):
        if bus[0] == "r":
            return read_port[(t % ii, bus[1])]
        if bus[0] == "m":
            return BUS_M + 2 * bus[1] + bus[2]
        if bus[0] == "h":
            return BUS_H
        if bus[0] == "k":
            return BUS_K + bus[1]
        return BUS_P

    # constants, parameters, store ports
    for slot in range(ii):
        pair = scheduler.konst[slot]
        out.set(slot, ("k0",), pair[0] or 0)
        out.set(slot, ("k1",), pair[1] or 0)
        out.set(slot, ("param",), scheduler.param[slot] or 0)
        for bank in range(STORE_BANKS):
            read = scheduler.store_read[slot][bank]
            if read is not None:
                t, word = read
                out.set(slot, ("store_read", bank, "enable"), 1)
                out.set(slot, ("store_read", bank, "stage"), t // ii)
                out.set(slot, ("store_read", bank, "plane_word"), 1 if word == "plane" else 0)
                out.set(slot, ("store_read", bank, "word"), 0 if word == "plane" else word)
            write = scheduler.store_write[slot][bank]
            if write is not None:
                t, word, lo, hi = write
                out.set(slot, ("store_write", bank, "stage"), t // ii)
                out.set(slot, ("store_write", bank, "word"), word)
                if lo is not None:
                    out.set(slot, ("store_write", bank, "enable_lo"), 1)
                    out.set(slot, ("store_write", bank, "source_lo"), source_code(lo))
                if hi is not None:
                    out.set(slot, ("store_write", bank, "enable_hi"), 1)
                    out.set(slot, ("store_write", bank, "source_hi"), source_code(hi))

    # operations
    for index, entry in sorted(scheduler.placed.items()):
        node = schedule.graph.nodes[index]
        if entry["kind"] == "mac":
            lane = entry["lane"]
            terms = entry["terms"]
            for k, (t, bus_a, bus_b, negate) in enumerate(terms):
                slot = t % ii
                base = ("lane", lane)
                out.set(slot, base + ("op",), 1 if k == 0 else 2)
                out.set(slot, base + ("last",), 1 if k == len(terms) - 1 else 0)
                out.set(slot, base + ("negate",), 1 if negate else 0)
                out.set(slot, base + ("a",), bus_code(bus_a, t))
                out.set(slot, base + ("b",), bus_code(bus_b, t))
                out.set(slot, base + ("shift",), node.shift)
                out.set(slot, base + ("stage",), t // ii)
            for t in range(terms[0][0], terms[-1][0] + 1):
                if t not in [term[0] for term in terms]:
                    out.set(t % ii, ("lane", lane, "op"), 0)
        else:
            t = entry["t"]
            slot = t % ii
            codes = [bus_code(bus, t) for bus in entry["buses"]]
            if node.kind == "field":
                unit = "interpolator"
                out.set(slot, (unit, "x"), codes[0])
                out.set(slot, (unit, "y"), codes[1])
                out.set(slot, (unit, "z"), codes[2])
            else:
                unit = "divider"
                out.set(slot, (unit, "sqrt"), 1 if node.kind == "sqrt" else 0)
                out.set(slot, (unit, "a"), codes[0])
                out.set(slot, (unit, "b"), codes[1] if node.kind == "divide" else 0)
                out.set(slot, (unit, "scale"), node.scale)
            out.set(slot, (unit, "start"), 1)
            out.set(slot, (unit, "stage"), t // ii)
    return out.bundles
