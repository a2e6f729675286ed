import json
from collections import Counter
from pathlib import Path

from model import arith, release
from model.ops import Const, Divide, Field, Hit, Mac, Param, Sqrt, Value
from model.schedule import KERNEL_GAP

ROM_PATH = Path(__file__).with_name("rom.json")

CONTEXTS = 8
WORDS = 16
REGISTERS = 16
DRAIN_CYCLES = 20
LOAD_CYCLES = 9
# With res_ready high a context's result takes 11 cycles: its four words go to the result output, whose one
# packet buffer is free again when beat 3 of the packet before enters the output register
UNLOAD_CYCLES = 11

LANE_LATENCY = 6
DIVIDER_LATENCY = 16
DIVIDER_SPACING = 15
FIELD_LATENCY = 7
FIELD_SPACING = 3
STORE_LATENCY = 2

FLAG_SATURATION = 1
FLAG_DIVIDER = 2
FLAG_PARITY = 4
FLAG_OUT_OF_GRID = 8
FLAG_CHI2_CUT = 16

PARAM_CODES = {"step": 0, "half": 1, "sixth": 2, "variance": 3, "z": 4, "axis": 5, "other": 6, "reference": 7}
UNIT_WEIGHT = 1 << 20


class RomError(Exception):
    pass


def load_rom(path=ROM_PATH):
    with open(path) as handle:
        return json.load(handle)


# VALUE DOMAINS
class NumericDomain:
    """Bit-exact values, None stands for an undefined bus or register."""

    poison = None

    def __init__(self, config, field_words):
        self.config = config
        self.field_words = field_words

    def mac(self, terms, shift):
        if any(a is None or b is None for a, b, _ in terms):
            return None, False
        return arith.mac(terms, shift)

    def divide(self, a, b, scale):
        if a is None or b is None:
            return None, False
        value, exception, saturated = arith.divide(a, b, scale)
        return value, exception or saturated

    def square_root(self, a, scale):
        if a is None:
            return None, False
        value, exception, saturated = arith.square_root(a, scale)
        return value, exception or saturated

    def field(self, x, y, z):
        if x is None or y is None or z is None:
            return (None, None, None), False, False
        config = self.config
        return arith.interpolate(self.field_words, (x, y, z), tuple(config["origin"]), tuple(config["shifts"]))

    def constant(self, value):
        return value

    def param(self, code, plane):
        entry = self.config["planes"][plane]
        values = (
            entry["step"],
            entry["half"],
            entry["sixth"],
            entry["variance"],
            entry["z"],
            UNIT_WEIGHT if entry["axis"] else 0,
            0 if entry["axis"] else UNIT_WEIGHT,
            self.config["z_reference"],
        )
        return values[code]

    def hit(self, side0, side1):
        if side0 is None or side1 is None:
            return None
        return arith.to_signed((side0 & 0xFF) << 16 | (side1 & 0xFFFF), 24)


class SymbolicDomain:
    """Values as interned expression numbers, for checking where every operand comes from."""

    def __init__(self):
        self.table = {}
        self.poison = self.intern(("poison",))

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def mac(self, terms, shift):
        if any(self.poison in (a, b) for a, b, _ in terms):
            return self.poison, False
        return self.intern(("mac", tuple((a, b, bool(n)) for a, b, n in terms), shift)), False

    def divide(self, a, b, scale):
        if self.poison in (a, b):
            return self.poison, False
        return self.intern(("divide", a, b, scale)), False

    def square_root(self, a, scale):
        if a == self.poison:
            return self.poison, False
        return self.intern(("sqrt", a, scale)), False

    def field(self, x, y, z):
        if self.poison in (x, y, z):
            return (self.poison,) * 3, False, False
        return tuple(self.intern(("field", c, x, y, z)) for c in range(3)), False, False

    def constant(self, value):
        return self.intern(("constant", value))

    def param(self, code, plane):
        return self.intern(("param", code, plane))

    def hit(self, side0, side1):
        if self.poison in (side0, side1):
            return self.poison
        return self.intern(("hit", side0, side1))


# CYCLE MODEL
class RomMachine:
    def __init__(self, rom, domain):
        self.rom = rom
        self.domain = domain
        self.lanes = rom["lanes"]
        self.bundles = rom["bundles"]
        self.kernels = rom["kernels"]
        self.constants = rom["constants"]
        poison = domain.poison
        self.store = [[[poison, poison, poison] for _ in range(CONTEXTS * WORDS)] for _ in range(2)]
        self.rf = [poison] * REGISTERS
        self.cycle = 0
        self.events = {}
        self.store_data = {}
        self.accumulation = [None] * self.lanes
        self.flags = [0] * CONTEXTS
        self.log = []
        self.divider_start = -DIVIDER_SPACING
        self.field_start = -FIELD_SPACING

    def post(self, cycle, unit, value, flags, live, context):
        self.events.setdefault(cycle, []).append((unit, value, flags, live, context))

    def run_kernel(self, name, loaded, repeats, plane, gap=KERNEL_GAP):
        entry = self.kernels[name]
        base, length, stages = entry["base"], entry["length"], entry["stages"]
        slots = max(loaded, stages)
        total = repeats * slots

        def predicate(i, stage):
            j = i - stage
            live = 0 <= j < total and j % slots < loaded
            return live, j % slots

        for _ in range(gap):
            self.step(None, None, plane)
        for i in range(total + stages - 1):
            for offset in range(length):
                self.step(self.bundles[base + offset], lambda stage: predicate(i, stage), plane)

    def step(self, bundle, predicate, plane):
        domain = self.domain
        poison = domain.poison
        t = self.cycle

        # unit results of this cycle
        lane_result = [poison] * self.lanes
        divider_result = poison
        field_result = poison
        for unit, value, flags, live, context in self.events.pop(t, []):
            if unit == "divider":
                divider_result = value
            elif unit == "field":
                field_result = value
            else:
                lane_result[unit] = value
            if live:
                self.flags[context] |= flags
                self.log.append((context, value))
        m_bus = self.store_data.pop(t, [poison] * 5)

        if bundle is None:
            self.cycle += 1
            return

        def source(code):
            if code < self.lanes:
                return lane_result[code]
            if code == 8:
                return divider_result
            if code == 9:
                return field_result
            if 10 <= code <= 13:
                return m_bus[code - 10]
            raise RomError(f"cycle {t}: reserved writer source {code}")

        # register-file writes, visible to this cycle's reads
        addresses = set()
        for port in bundle["rf_write"]:
            if port["enable"]:
                if port["address"] in addresses:
                    raise RomError(f"cycle {t}: two register-file writes to r{port['address']}")
                addresses.add(port["address"])
                self.rf[port["address"]] = source(port["source"])
        r_bus = [self.rf[address] for address in bundle["read_address"]]

        # context store
        plan = []
        for bank in range(2):
            read = bundle["store_read"][bank]
            write = bundle["store_write"][bank]
            read_address = write_address = None
            if read["enable"]:
                live, context = predicate(read["stage"])
                if live:
                    word = plane if read["plane_word"] else read["word"]
                    read_address = context * WORDS + word
            if write["enable_lo"] or write["enable_hi"]:
                live, context = predicate(write["stage"])
                if live:
                    write_address = context * WORDS + write["word"]
            if read_address is not None and read_address == write_address:
                raise RomError(f"cycle {t}: read and write of bank {bank} address {read_address}")
            data = list(self.store[bank][read_address]) if read_address is not None else [poison] * 3
            plan.append((data, write, write_address))
        for bank, (data, write, address) in enumerate(plan):
            if address is not None:
                if write["enable_lo"]:
                    self.store[bank][address][0] = source(write["source_lo"])
                if write["enable_hi"]:
                    self.store[bank][address][1] = source(write["source_hi"])
        bank0, bank1 = plan[0][0], plan[1][0]
        self.store_data[t + STORE_LATENCY] = [bank0[0], bank0[1], bank1[0], bank1[1], domain.hit(bank0[2], bank1[2])]

        # operand buses of the ops issued now
        m_next = self.store_data.get(t + 1, [poison] * 5)
        k0 = domain.constant(self.constants[bundle["k0"]])
        k1 = domain.constant(self.constants[bundle["k1"]])
        p = domain.param(bundle["param"], plane)

        def bus(code):
            if code < 8:
                return r_bus[code]
            if code < 13:
                return m_next[code - 8]
            return (k0, k1, p)[code - 13]

        for k, lane in enumerate(bundle["lane"]):
            if lane["op"] == 0:
                continue
            term = (bus(lane["a"]), bus(lane["b"]), lane["negate"])
            if lane["op"] == 1:
                self.accumulation[k] = [term]
            elif lane["op"] == 2 and self.accumulation[k] is not None:
                self.accumulation[k].append(term)
            else:
                self.accumulation[k] = None
            if lane["last"]:
                live, context = predicate(lane["stage"])
                if self.accumulation[k] is None:
                    value, saturated = poison, False
                else:
                    value, saturated = domain.mac(self.accumulation[k], lane["shift"])
                self.accumulation[k] = None
                self.post(t + LANE_LATENCY, k, value, FLAG_SATURATION if saturated else 0, live, context)

        divider = bundle["divider"]
        if divider["start"]:
            if t - self.divider_start < DIVIDER_SPACING:
                raise RomError(f"cycle {t}: divider started {t - self.divider_start} cycles after the last start")
            self.divider_start = t
            live, context = predicate(divider["stage"])
            if divider["sqrt"]:
                value, flag = domain.square_root(bus(divider["a"]), divider["scale"])
            else:
                value, flag = domain.divide(bus(divider["a"]), bus(divider["b"]), divider["scale"])
            self.post(t + DIVIDER_LATENCY, "divider", value, FLAG_DIVIDER if flag else 0, live, context)

        interpolator = bundle["interpolator"]
        if interpolator["start"]:
            if t - self.field_start < FIELD_SPACING:
                raise RomError(f"cycle {t}: interpolator started {t - self.field_start} cycles after the last start")
            self.field_start = t
            live, context = predicate(interpolator["stage"])
            values, parity, outside = domain.field(
                bus(interpolator["x"]), bus(interpolator["y"]), bus(interpolator["z"])
            )
            flags = (FLAG_PARITY if parity else 0) | (FLAG_OUT_OF_GRID if outside else 0)
            for c in range(3):
                self.post(t + FIELD_LATENCY + c, "field", values[c], flags if c == 0 else 0, live, context)

        self.cycle += 1

    # load and unload phases
    def load(self, context, track):
        base = context * WORDS
        hits = list(track["hits"]) + [0] * (8 - len(track["hits"]))
        for p in range(8):
            self.store[0][base + p][2] = (hits[p] >> 16) & 0xFF
            self.store[1][base + p][2] = hits[p] & 0xFFFF
        self.store[0][base][0:2] = [track["x"], track["y"]]
        self.store[1][base][0:2] = [track["tx"], track["ty"]]
        self.store[0][base + 1][0:2] = [track["qop"], 0]
        self.store[0][base + 8][2] = track["id"] & 0xFFFF
        self.flags[context] = 0
        self.cycle += LOAD_CYCLES

    def unload(self, context):
        base = context * WORDS
        self.cycle += UNLOAD_CYCLES
        return {
            "x": self.store[0][base + 14][0],
            "y": self.store[0][base + 14][1],
            "tx": self.store[1][base + 14][0],
            "ty": self.store[1][base + 14][1],
            "qop": self.store[0][base + 15][0],
            "chi2": self.store[0][base + 15][1],
            "flags": self.flags[context],
            "id": self.store[0][base + 8][2],
        }


def run_batch(rom, config, field_words, tracks):
    """Run one batch through the ROM as the sequencer does; returns per-track results and cycles."""
    if not 1 <= len(tracks) <= CONTEXTS:
        raise RomError(f"a batch holds 1 to {CONTEXTS} tracks, not {len(tracks)}")
    machine = RomMachine(rom, NumericDomain(config, field_words))
    for context, track in enumerate(tracks):
        machine.load(context, track)
    loaded = len(tracks)
    planes = config["planes"]
    machine.run_kernel("SEED", loaded, 1, 0)
    for p, plane in enumerate(planes):
        machine.run_kernel("STEP", loaded, plane["steps"], p)
        machine.run_kernel("PLANE", loaded, 1, p)
    machine.run_kernel("FINAL", loaded, 1, len(planes) - 1)
    machine.cycle += DRAIN_CYCLES
    results = [machine.unload(context) for context in range(loaded)]

    # cut flag, added at the output after the unload
    for result in results:
        if release.chi2_flagged(config, result["chi2"]):
            result["flags"] |= FLAG_CHI2_CUT
    return results, machine.cycle


# REFERENCE EVALUATION OF ONE KERNEL FOR ONE CONTEXT
def evaluate_kernel(domain, kernel, locations, constants, store, context, plane):
    """Program-order semantics of one kernel on the store of one context; returns the result log."""
    base = context * WORDS
    env = {}
    log = []

    def operand(item):
        if isinstance(item, Value):
            if item.name in env:
                return env[item.name]
            bank, word, half = locations[item.name]
            return store[bank][base + word][half]
        if isinstance(item, Const):
            return domain.constant(constants[item.name])
        if isinstance(item, Param):
            return domain.param(PARAM_CODES[item.name], plane)
        if isinstance(item, Hit):
            return domain.hit(store[0][base + plane][2], store[1][base + plane][2])
        raise RomError(f"unknown operand {item!r}")

    for op in kernel.ops:
        if isinstance(op, Mac):
            terms = [(operand(t.a), operand(t.b), bool(t.negate)) for t in op.terms]
            env[op.dest] = domain.mac(terms, op.shift)[0]
            log.append(env[op.dest])
        elif isinstance(op, Divide):
            env[op.dest] = domain.divide(operand(op.a), operand(op.b), op.scale)[0]
            log.append(env[op.dest])
        elif isinstance(op, Sqrt):
            env[op.dest] = domain.square_root(operand(op.a), op.scale)[0]
            log.append(env[op.dest])
        elif isinstance(op, Field):
            values = domain.field(operand(op.x), operand(op.y), operand(op.z))[0]
            for dest, value in zip((op.dest_x, op.dest_y, op.dest_z), values):
                env[dest] = value
                log.append(value)
    for name, value in env.items():
        if name in locations:
            bank, word, half = locations[name]
            store[bank][base + word][half] = value
    return log


def check_kernel(rom, kernel, locations, constants, loaded, repeats, live_out, plane=0):
    """Run one kernel symbolically on the ROM and compare every store word and unit result."""
    domain = SymbolicDomain()
    machine = RomMachine(rom, domain)
    initial = [
        [[domain.intern(("store", bank, address, half)) for half in range(3)] for address in range(CONTEXTS * WORDS)]
        for bank in range(2)
    ]
    machine.store = [[list(entry) for entry in bank] for bank in initial]
    expected = [[list(entry) for entry in bank] for bank in initial]
    machine.run_kernel(kernel.name, loaded, repeats, plane, gap=0)
    slots = max(loaded, rom["kernels"][kernel.name]["stages"])
    expected_log = Counter()
    for j in range(repeats * slots):
        context = j % slots
        if context < loaded:
            for value in evaluate_kernel(domain, kernel, locations, constants, expected, context, plane):
                expected_log[(context, value)] += 1
    # words that no later kernel reads before writing them may hold anything
    kept = set(live_out)
    problems = []
    for bank in range(2):
        for address in range(CONTEXTS * WORDS):
            for half in range(3):
                if half < 2 and (bank, address % WORDS, half) not in kept:
                    continue
                if machine.store[bank][address][half] != expected[bank][address][half]:
                    problems.append(f"bank {bank} context {address // WORDS} word {address % WORDS} half {half}")
    if Counter(machine.log) != expected_log:
        missing = expected_log - Counter(machine.log)
        problems.append(f"{sum(missing.values())} unit results missing or wrong")
    if problems:
        raise RomError(f"{kernel.name} ({loaded} contexts, {repeats} repeats): " + "; ".join(problems[:6]))
    return machine.cycle
