#!/usr/bin/env python3
import argparse
import math
import os
import sys
from collections import deque

from endpoint_slacks import signoff_sessions

CHECKS = ("setup", "hold")
KINDS = {"port", "macro", "clock_gate", "register", "unloaded", "other"}
CLASSES = ("reached", "steady", "caused", "unexplained")
# Upper edges in ps of the bins in which the moves are counted
MOVE_BINS = (2, 5, 10, 20, 50)

USAGE = """\
Compares the endpoint slacks of a patched database with those of its start, written by
scripts/endpoint_slacks.py into START and PATCHED (MODE/CORNER/*.tsv), for every mode and corner.

The change file is written by the ECO, one name a line; blank lines and lines that begin with '#'
are skipped, and names are as the database has them ('.' between levels of hierarchy; the
backslash before an escaped bracket may stay or go):
    INSTANCE        a cell that the patch added, removed, or gave another master
    INSTANCE/PIN    a pin that the patch connected to another net
    PORT            a top-level port whose net the patch changed

An endpoint is reached when it lies in the fan-out of a named cell's outputs or of a named pin,
through combinational cells and clock buffers; a register, macro or clock gate whose clock pin is
reached has its own endpoints reached, and its outputs are not followed further. Every endpoint
present in both whose setup or hold slack moved by more than the limit is listed with the first
cell or net on its worst path (launch clock, data, capture clock) that the patch changed. The run
fails if an unreached endpoint moved more than the limit without such a cause, if the change file
misses a cell or pin that the netlists show changed, or if a table is missing, short or unreadable.
Each mode and corner also gives the distribution of every endpoint's move and the patched design's
worst slack, and fails if any endpoint's slack there is negative.
"""


class Unreadable(Exception):
    pass


# TABLES
def read_table(path, mode, corner, columns=None):
    """Header fields and rows of a session table; the last line must be '# end' with the row count."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: the last line is cut off")
    lines = text[:-1].split("\n")
    header = {}
    rows = []
    ended = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended is not None:
            raise Unreadable(f"{path}:{number}: line after the end line")
        if line.startswith("# "):
            key = fields[0][2:]
            if len(fields) != 2:
                raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
            if key == "end":
                if not fields[1].isdigit():
                    raise Unreadable(f"{path}:{number}: unparsed end line: {line[:120]}")
                ended = int(fields[1])
            elif rows or (columns and "columns" in header):
                raise Unreadable(f"{path}:{number}: header line among the rows: {line[:120]}")
            else:
                header[key] = fields[1]
        elif columns and "columns" not in header:
            if fields != columns:
                raise Unreadable(f"{path}:{number}: columns {fields}, expected {columns}")
            header["columns"] = line
        else:
            rows.append((number, fields))
    if ended is None:
        raise Unreadable(f"{path}: no end line, the table is cut short")
    if ended != len(rows):
        raise Unreadable(f"{path}: {len(rows)} rows, the end line says {ended}")
    if not rows:
        raise Unreadable(f"{path}: empty table")
    for key, expected in (("mode", mode), ("corner", corner)):
        if header.get(key) != expected:
            raise Unreadable(f"{path}: {key} is {header.get(key)}, expected {expected}")
    for key in ("design", "parasitics"):
        if key not in header:
            raise Unreadable(f"{path}: no '{key}' in the header")
    return header, rows


def slack_value(path, number, text):
    if text in ("inf", "none"):
        return text
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{number}: slack '{text}' is no number, 'inf' or 'none'")
    return value


def check_fields(path, number, fields, count):
    if len(fields) != count or any(field == "" for field in fields[:2]):
        raise Unreadable(f"{path}:{number}: unparsed line: {chr(9).join(fields)[:120]}")


def read_session(folder, mode, corner):
    session = {}
    base = os.path.join(folder, mode, corner)

    path = os.path.join(base, "slack.tsv")
    header, rows = read_table(path, mode, corner, ["endpoint", "kind", "setup_ps", "hold_ps"])
    session["header"] = header
    slacks = {}
    for number, fields in rows:
        check_fields(path, number, fields, 4)
        if fields[1] not in KINDS:
            raise Unreadable(f"{path}:{number}: unknown kind '{fields[1]}'")
        if fields[0] in slacks:
            raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
        slacks[fields[0]] = (fields[1], slack_value(path, number, fields[2]), slack_value(path, number, fields[3]))
    session["slacks"] = slacks

    path = os.path.join(base, "paths.tsv")
    header, rows = read_table(path, mode, corner, ["endpoint", "check", "slack_ps", "launch_clock", "capture_clock",
                                                   "data_pins", "capture_clock_pins"])
    paths = {}
    for number, fields in rows:
        check_fields(path, number, fields, 7)
        if fields[1] not in CHECKS:
            raise Unreadable(f"{path}:{number}: unknown check '{fields[1]}'")
        slack_value(path, number, fields[2])
        paths[(fields[0], fields[1])] = (fields[3], fields[4], fields[5].split(), fields[6].split())
    session["paths"] = paths

    path = os.path.join(base, "clocks.tsv")
    header, rows = read_table(path, mode, corner, ["clock", "mean_ps", "reference", "reference_early_ps",
                                                   "reference_late_ps"])
    clocks = {}
    for number, fields in rows:
        check_fields(path, number, fields, 5)
        clocks[fields[0]] = tuple(fields[2:])
    session["clocks"] = clocks

    path = os.path.join(base, "netlist.tsv")
    header, rows = read_table(path, mode, corner)
    cells = {}
    nets = {}
    for number, fields in rows:
        if fields[0] == "cell" and len(fields) == 5 and fields[1] and fields[2]:
            cells[fields[1]] = (fields[2], fields[3], set(fields[4].split()))
        elif fields[0] == "net" and len(fields) == 5 and fields[1]:
            try:
                wire = float(fields[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: wire capacitance '{fields[2]}' is no number") from None
            nets[fields[1]] = (wire, fields[3].split(), fields[4].split())
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {chr(9).join(fields)[:120]}")
    if not cells or not nets:
        raise Unreadable(f"{path}: no {'cells' if not cells else 'nets'}")
    pin_net = {}
    for name, (_, drivers, loads) in nets.items():
        for pin in drivers + loads:
            pin_net[pin] = name
    session["cells"] = cells
    session["nets"] = nets
    session["pin_net"] = pin_net
    return session


def read_changes(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    names = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise Unreadable(f"{path}:{number}: unparsed line: {text[:120]}")
            names.append(text.replace("\\", ""))
    return names


# WHAT THE PATCH CHANGED
def cell_of(pin):
    return pin.rpartition("/")[0]


def some_pins(pins):
    shown = ", ".join(pins[:3]) + (", ..." if len(pins) > 3 else "")
    return f"{len(pins)} load{'s' if len(pins) > 1 else ''} ({shown})"


def patch_changes(start, patched):
    """Changed cells and nets, each with a description, as the two netlists show them."""
    cells = {}
    for name, (master, *_) in patched["cells"].items():
        if name not in start["cells"]:
            cells[name] = f"new cell {name} ({master})"
        elif start["cells"][name][0] != master:
            cells[name] = f"cell {name} changed from {start['cells'][name][0]} to {master}"
    removed = {name for name in start["cells"] if name not in patched["cells"]}

    nets = {}
    for name, (wire, drivers, loads) in patched["nets"].items():
        if name not in start["nets"]:
            nets[name] = (f"new net {name}", None)
            continue
        old_wire, old_drivers, old_loads = start["nets"][name]
        reasons = []
        gained = sorted(set(loads) - set(old_loads))
        lost = sorted(set(old_loads) - set(loads))
        if set(drivers) != set(old_drivers):
            reasons.append(f"driver {' '.join(old_drivers) or 'none'} -> {' '.join(drivers) or 'none'}")
        if gained:
            reasons.append(f"gained {some_pins(gained)}")
        if lost:
            reasons.append(f"lost {some_pins(lost)}")
        if wire != old_wire:
            reasons.append(f"wire {old_wire:.4f} -> {wire:.4f} fF")
        swapped = sorted(cell_of(pin) for pin in drivers + loads if cell_of(pin) in cells)
        if swapped and not reasons:
            nets[name] = (f"net {name}: pin of {cells[swapped[0]]}", swapped[0])
        elif reasons:
            nets[name] = (f"net {name}: " + "; ".join(reasons), None)

    moved_pins = set()
    for pin, net in patched["pin_net"].items():
        if cell_of(pin) in start["cells"] or "/" not in pin:
            if start["pin_net"].get(pin) != net:
                moved_pins.add(pin)
    for pin, net in start["pin_net"].items():
        if pin not in patched["pin_net"] and cell_of(pin) in patched["cells"]:
            moved_pins.add(pin)
    return cells, removed, nets, moved_pins


def check_change_file(names, start, patched, cells, removed, moved_pins):
    """Problems with the change file: names that exist nowhere, and changes that it leaves out."""
    problems = []
    named_cells = set()
    named_pins = set()
    for name in names:
        if "/" in name:
            if cell_of(name) not in patched["cells"]:
                problems.append(f"{name}: no such cell in the patched design")
            named_pins.add(name)
        elif name in patched["cells"] or name in start["cells"]:
            named_cells.add(name)
        elif name in patched["pin_net"]:
            named_pins.add(name)
        else:
            problems.append(f"{name}: no such cell or port")
    missing = sorted(name for name in set(cells) | removed if name not in named_cells)
    if missing:
        problems.append(f"{len(missing)} added, removed or changed cells not named: {', '.join(missing[:5])}"
                        + (", ..." if len(missing) > 5 else ""))
    missing = sorted(pin for pin in moved_pins if pin not in named_pins and cell_of(pin) not in named_cells)
    if missing:
        problems.append(f"{len(missing)} reconnected pins not named: {', '.join(missing[:5])}"
                        + (", ..." if len(missing) > 5 else ""))
    return problems, named_cells, named_pins


def reached_endpoints(patched, named_cells, named_pins):
    """Endpoints in the fan-out of the named cells and pins, through combinational cells and clock buffers."""
    cells = patched["cells"]
    nets = patched["nets"]
    outputs = {}
    for _, drivers, _ in nets.values():
        for pin in drivers:
            outputs.setdefault(cell_of(pin), []).append(pin)
    endpoints_of = {}
    for endpoint in patched["slacks"]:
        endpoints_of.setdefault(cell_of(endpoint), []).append(endpoint)

    reached = set()
    queue = deque()
    seen = set()

    def drive(cell):
        for pin in outputs.get(cell, []):
            queue.append(pin)

    for name in named_cells:
        if name in cells:
            reached.update(endpoints_of.get(name, []))
            drive(name)
    for pin in named_pins:
        queue.append(pin)

    while queue:
        pin = queue.popleft()
        if pin in seen:
            continue
        seen.add(pin)
        net = patched["pin_net"].get(pin)
        if net is not None and pin in nets[net][1]:
            for load in nets[net][2]:
                queue.append(load)
            continue
        if pin in patched["slacks"]:
            reached.add(pin)
        cell = cell_of(pin)
        if cell not in cells:
            continue
        _, kind, clock_pins = cells[cell]
        on_clock = pin.rpartition("/")[2] in clock_pins
        if kind == "cell" or (kind == "clock_gate" and on_clock):
            drive(cell)
        if kind != "cell" and on_clock:
            reached.update(endpoints_of.get(cell, []))
    return reached


def path_cause(pins, pin_net, cells, nets, weak):
    """The first cell of the path that the patch added or changed, or net that it reconnected or rerouted; with
    weak, the first net whose only change is the master of a cell on it."""
    for pin in pins:
        if not weak and cell_of(pin) in cells:
            return cells[cell_of(pin)]
        text, swapped = nets.get(pin_net.get(pin), (None, None))
        if text and bool(swapped) == weak:
            return text
    return None


def is_clock_pin(pin, cells):
    cell = cells.get(cell_of(pin))
    return cell is not None and pin.rpartition("/")[2] in cell[2]


def reference_cause(clock, start, patched):
    before = start["clocks"].get(clock)
    after = patched["clocks"].get(clock)
    if before is None or after is None or before == after:
        return None
    shifts = []
    for side, old, new in zip(("early", "late"), before[1:], after[1:]):
        try:
            shifts.append(f"{side} {float(new) - float(old):+.2f} ps")
        except ValueError:
            shifts.append(f"{side} {old} -> {new}")
    return f"port budget reference of {clock}: {before[0]} -> {after[0]} ({', '.join(shifts)})"


def find_cause(endpoint, check, start, patched, changed_cells, changed_nets):
    """The first change of the patch on the endpoint's worst path in the patched design, else in the start's."""
    # A load whose master changed moves a net by a fraction of a picosecond, so such a net is named only where
    # neither worst path holds a stronger cause. So is the reference register of a port budget, which moves
    # every path from or to a port of its clock.
    for weak in (False, True):
        for session, label in ((patched, ""), (start, " (on the start's worst path)")):
            path = session["paths"].get((endpoint, check))
            if path is None:
                continue
            launch, capture, data_pins, capture_pins = path
            cause = path_cause(data_pins, session["pin_net"], changed_cells, changed_nets, weak)
            if not cause:
                cause = path_cause(capture_pins, session["pin_net"], changed_cells, changed_nets, weak)
                cause = cause and "capture clock: " + cause
            if not cause and weak and data_pins and "/" not in data_pins[0] \
                    and not any(is_clock_pin(pin, session["cells"]) for pin in data_pins):
                cause = reference_cause(launch, start, patched)
            if not cause and weak and "/" not in endpoint:
                cause = reference_cause(capture, start, patched)
            if cause:
                return cause + label
    return None


# COMPARISON
def change(before, after):
    """Slack change in ps, 0.0 for the same unbounded value, or None where one side is bounded and the other not."""
    if isinstance(before, float) and isinstance(after, float):
        return after - before
    return 0.0 if before == after else None


def show(value):
    return "status" if value is None else f"{value:+.2f}"


def figure(value):
    return f"{value:.3f}" if isinstance(value, float) else value


def compare(mode, corner, start, patched, names, limit):
    print(f"\n== {mode} {corner}")
    for label, session in (("start", start), ("patched", patched)):
        print(f"   {label}: {session['header']['design']}, parasitics {session['header']['parasitics']}")
    if (start["header"]["parasitics"] == "placement") != (patched["header"]["parasitics"] == "placement"):
        print("FAIL  one side has placement parasitics and the other a SPEF")
        return False

    changed_cells, removed, changed_nets, moved_pins = patch_changes(start, patched)
    problems, named_cells, named_pins = check_change_file(names, start, patched, changed_cells, removed, moved_pins)
    for problem in problems:
        print(f"FAIL  change file: {problem}")
    print(f"   patch: {len(changed_cells)} new or changed cells, {len(removed)} removed, {len(changed_nets)} changed "
          f"nets, {len(moved_pins)} reconnected pins; change file names {len(named_cells)} cells and "
          f"{len(named_pins)} pins")
    reached = reached_endpoints(patched, named_cells, named_pins)

    new = sorted(set(patched["slacks"]) - set(start["slacks"]))
    gone = sorted(set(start["slacks"]) - set(patched["slacks"]))
    for label, endpoints, session in (("only in the patched design", new, patched), ("only in the start", gone, start)):
        print(f"   {len(endpoints)} endpoints {label}")
        for endpoint in endpoints:
            kind, setup, hold = session["slacks"][endpoint]
            print(f"      {endpoint}  {kind}  setup {figure(setup)}  hold {figure(hold)}")

    counts = {name: 0 for name in CLASSES}
    largest = {name: 0.0 for name in CLASSES}
    listed = []
    for endpoint in sorted(set(start["slacks"]) & set(patched["slacks"])):
        _, *before = start["slacks"][endpoint]
        _, *after = patched["slacks"][endpoint]
        moves = dict(zip(CHECKS, (change(old, new) for old, new in zip(before, after))))
        beyond = [check for check, move in moves.items() if move is None or abs(move) > limit]
        worst = max(moves.values(), key=lambda move: float("inf") if move is None else abs(move))
        cause = None
        if beyond:
            for check in beyond:
                cause = find_cause(endpoint, check, start, patched, changed_cells, changed_nets)
                if cause:
                    break
        if endpoint in reached:
            kind = "reached"
        elif not beyond:
            kind = "steady"
        else:
            kind = "caused" if cause else "unexplained"
        counts[kind] += 1
        if largest[kind] is not None and (worst is None or abs(worst) > abs(largest[kind])):
            largest[kind] = worst
        if beyond:
            listed.append((kind, endpoint, before, after, moves, cause))

    order = {name: index for index, name in enumerate(("unexplained", "caused", "reached"))}
    listed.sort(key=lambda item: (order[item[0]], -max(float("inf") if move is None else abs(move)
                                                        for move in item[4].values())))
    print(f"   {len(listed)} endpoints moved by more than {limit:g} ps (setup and hold in ps, start -> patched):")
    for kind, endpoint, before, after, moves, cause in listed:
        figures = "  ".join(f"{check} {figure(old)} -> {figure(new)} ({show(moves[check])})"
                            for check, old, new in zip(CHECKS, before, after))
        print(f"   {'FAIL' if kind == 'unexplained' else kind:8s} {endpoint}  {figures}")
        if not cause:
            cause = "none found" if kind == "unexplained" else "in the fan-out of the patch"
        print(f"            cause: {cause}")

    # DISTRIBUTION
    # Every endpoint in both, by the size of its move, and the patched design's worst slack: an endpoint whose
    # slack is negative fails, moved or not
    both = sorted(set(start["slacks"]) & set(patched["slacks"]))
    negative = 0
    for index, check in enumerate(CHECKS):
        bins = [0] * (len(MOVE_BINS) + 1)
        worse = better = unbounded = 0
        for endpoint in both:
            move = change(start["slacks"][endpoint][1 + index], patched["slacks"][endpoint][1 + index])
            if move is None:
                unbounded += 1
                continue
            bins[next((position for position, edge in enumerate(MOVE_BINS) if abs(move) <= edge), len(MOVE_BINS))] += 1
            worse += move < -limit
            better += move > limit
        edges = [0] + list(MOVE_BINS)
        ranges = [f"{low:g}-{high:g} ps {count}" for low, high, count in zip(edges, edges[1:], bins)]
        ranges.append(f"over {MOVE_BINS[-1]:g} ps {bins[-1]}")
        slacks = [values[1 + index] for values in patched["slacks"].values() if isinstance(values[1 + index], float)]
        below = sum(value < 0 for value in slacks)
        negative += below
        print(f"   {check} moves: {', '.join(ranges)}; {worse} worse and {better} better by over {limit:g} ps; "
              f"{unbounded} without a bound on one side; worst patched slack {min(slacks):.3f} ps, "
              f"{below} negative")
        if below:
            for endpoint, values in sorted(patched["slacks"].items()):
                if isinstance(values[1 + index], float) and values[1 + index] < 0:
                    print(f"   FAIL     {endpoint}  {check} {values[1 + index]:.3f} ps")

    labels = {"reached": "reached by the patch", "steady": f"unreached within {limit:g} ps",
              "caused": "unreached beyond it with a cause", "unexplained": "without a cause"}
    summary = ", ".join(f"{labels[name]} {counts[name]} (largest {show(largest[name])} ps)" for name in CLASSES)
    print(f"SUMMARY {mode} {corner}: {len(set(start['slacks']) & set(patched['slacks']))} endpoints in both, "
          f"{len(new)} new, {len(gone)} gone; {summary}")
    return not problems and counts["unexplained"] == 0 and negative == 0


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start", help="tables of the start database (endpoint_slacks.py --out)")
    parser.add_argument("patched", help="tables of the patched database")
    parser.add_argument("--changes", required=True, help="change file written by the ECO")
    parser.add_argument("--limit", type=float, default=2.0, help="ps that an unreached endpoint may move")
    parser.add_argument("--config", default="signoff/tfe.toml")
    parser.add_argument("--mode", action="append", help="one mode only (repeatable); default every mode")
    parser.add_argument("--corner", action="append", help="one corner only (repeatable); default SS and FF")
    args = parser.parse_args()

    sessions = signoff_sessions(args.config, args.mode, args.corner)
    failed = []
    try:
        names = read_changes(args.changes)
    except Unreadable as error:
        print(f"compare_endpoint_slack: FAIL: {error}")
        return 1
    print(f"Change file {args.changes}: {len(names)} names")
    for mode, corner, *_ in sessions:
        try:
            start = read_session(args.start, mode, corner)
            patched = read_session(args.patched, mode, corner)
        except Unreadable as error:
            print(f"\n== {mode} {corner}\nFAIL  {error}")
            failed.append(f"{mode} {corner}")
            continue
        if not compare(mode, corner, start, patched, names, args.limit):
            failed.append(f"{mode} {corner}")
    if failed:
        print(f"\ncompare_endpoint_slack: FAIL in {', '.join(failed)}")
        return 1
    print(f"\ncompare_endpoint_slack: PASS, {len(sessions)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
