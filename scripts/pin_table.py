#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
NUMBER = r"-?\d+(?:\.\d+)?"

# LEF statements that the abstract may hold, by the block they sit in
TOP_STATEMENTS = [
    re.compile(r"^VERSION \S+ ;$"),
    re.compile(r'^BUSBITCHARS "\S+" ;$'),
    re.compile(r'^DIVIDERCHAR "\S+" ;$'),
]
MACRO_STATEMENTS = [
    re.compile(r"^FOREIGN \S+(?: " + NUMBER + " " + NUMBER + r")? ;$"),
    re.compile(r"^CLASS \w+(?: \w+)? ;$"),
    re.compile(r"^ORIGIN " + NUMBER + " " + NUMBER + " ;$"),
    re.compile(r"^SYMMETRY(?: (?:X|Y|R90))+ ;$"),
    re.compile(r"^SITE \S+ ;$"),
]
PIN_STATEMENTS = [
    re.compile(r"^DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)(?: TRISTATE)? ;$"),
    re.compile(r"^USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;$"),
    re.compile(r"^SHAPE (ABUTMENT|RING|FEEDTHRU) ;$"),
]
LAYER = re.compile(r"^LAYER (\S+) ;$")
RECT = re.compile(r"^RECT (" + NUMBER + ") (" + NUMBER + ") (" + NUMBER + ") (" + NUMBER + ") ;$")
SIZE = re.compile(r"^SIZE (" + NUMBER + ") BY (" + NUMBER + ") ;$")
DATABASE = re.compile(r"^DATABASE MICRONS (\d+) ;$")


class LefError(Exception):
    pass


# LEF READER
# Coordinates are kept in database units, so that pin centres and pitches compare exactly

def read_lef(path):
    units = None
    size = None
    pins = {}
    context = ["top"]
    macro = None
    pin = None
    layer = None
    number = 0
    raw = ""

    def fail(reason):
        raise LefError(f"{path}:{number}: {reason}: {raw.strip()}")

    def dbu(value):
        if units is None:
            fail("coordinate before DATABASE MICRONS")
        return round(float(value) * units)

    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = " ".join(raw.split()).replace(" ;", ";").replace(";", " ;")
            if not line or line.startswith("#"):
                continue
            where = context[-1]
            if where == "top":
                if any(pattern.match(line) for pattern in TOP_STATEMENTS):
                    continue
                if line == "UNITS":
                    context.append("units")
                elif line.startswith("MACRO "):
                    macro = line.split()[1]
                    context.append("macro")
                elif line == "END LIBRARY":
                    context.append("done")
                else:
                    fail("unparsed line")
            elif where == "units":
                match = DATABASE.match(line)
                if match:
                    units = int(match.group(1))
                elif line == "END UNITS":
                    context.pop()
                else:
                    fail("unparsed line in UNITS")
            elif where == "macro":
                match = SIZE.match(line)
                if match:
                    size = (dbu(match.group(1)), dbu(match.group(2)))
                elif any(pattern.match(line) for pattern in MACRO_STATEMENTS):
                    continue
                elif line.startswith("PIN "):
                    name = line.split()[1]
                    if name in pins:
                        fail("pin defined twice")
                    pin = {"name": name, "use": "SIGNAL", "direction": None, "shapes": [], "line": number}
                    pins[name] = pin
                    context.append("pin")
                elif line == "OBS":
                    context.append("obstructions")
                elif line == f"END {macro}":
                    context.pop()
                else:
                    fail("unparsed line in MACRO")
            elif where == "pin":
                if line == "PORT":
                    layer = None
                    context.append("port")
                elif any(pattern.match(line) for pattern in PIN_STATEMENTS):
                    keyword, value = line.split()[:2]
                    pin[keyword.lower()] = value
                elif line == f"END {pin['name']}":
                    context.pop()
                else:
                    fail(f"unparsed line in PIN {pin['name']}")
            elif where == "port":
                match = LAYER.match(line)
                rect = RECT.match(line)
                if match:
                    layer = match.group(1)
                elif rect:
                    if layer is None:
                        fail("RECT before LAYER")
                    pin["shapes"].append((layer, tuple(dbu(value) for value in rect.groups())))
                elif line == "END":
                    context.pop()
                else:
                    fail(f"unparsed line in PORT of {pin['name']}")
            elif where == "obstructions":
                if line == "END":
                    context.pop()
                elif not (LAYER.match(line) or RECT.match(line)):
                    fail("unparsed line in OBS")
            else:
                fail("text after END LIBRARY")
    if context != ["top", "done"]:
        raise LefError(f"{path}: ends inside {context[-1]}, no END LIBRARY")
    if size is None:
        raise LefError(f"{path}: no MACRO SIZE")
    return units, size, pins


# PIN EDGES
# A signal pin must touch exactly one side of the die with every shape and lie inside it. Its position is the
# centre of its shapes along that side, in database units doubled so that a half unit stays exact.

def place_pin(pin, size):
    width, height = size
    if not pin["shapes"]:
        return None, f"pin {pin['name']} (line {pin['line']}) has no PORT shape"
    edges = set()
    layers = set()
    lows = []
    highs = []
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            return None, f"pin {pin['name']} has a shape outside the die on {layer}"
        touched = {edge for edge, on in zip(EDGES, (x0 == 0, x1 == width, y0 == 0, y1 == height)) if on}
        if len(touched) != 1:
            where = "no die edge" if not touched else "the die corner " + " and ".join(sorted(touched))
            return None, f"pin {pin['name']} has a shape on {layer} at {where}"
        edges |= touched
        layers.add(layer)
        along = (y0, y1) if touched & {"west", "east"} else (x0, x1)
        lows.append(along[0])
        highs.append(along[1])
    if len(edges) != 1:
        return None, f"pin {pin['name']} lies on the {' and '.join(sorted(edges))} edges"
    edge = edges.pop()
    return {"edge": edge, "layers": tuple(sorted(layers)), "centre": min(lows) + max(highs)}, None


# GROUPS
# The bits of a bus share one row for each edge and layer set. Pins of other names keep a row of their own.

def group_pins(placed):
    groups = defaultdict(list)
    for name, place in placed.items():
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[(base, bit is not None, place["edge"], place["layers"])].append((bit, place["centre"]))
    return groups


def micron(doubled, units):
    return f"{doubled / (2 * units):.3f}"


def row(key, members, units):
    base, is_bus, edge, layers = key
    axis = "y" if edge in ("west", "east") else "x"
    members.sort(key=lambda member: member[1])
    positions = [centre for _, centre in members]
    bits = [bit for bit, _ in members]
    gaps = [after - before for before, after in zip(positions, positions[1:])]
    if is_bus:
        ports = f"``{base}[{max(bits)}:{min(bits)}]``"
        if len(set(bits)) != len(bits) or max(bits) - min(bits) + 1 != len(bits):
            ports = f"``{base}`` bits {', '.join(str(bit) for bit in sorted(bits))}"
        if bits == sorted(bits):
            order = "ascending"
        elif bits == sorted(bits, reverse=True):
            order = "descending"
        else:
            lowest = min(members)
            order = f"mixed, ``[{lowest[0]}]`` at {micron(lowest[1], units)}"
    else:
        ports = f"``{base}``"
        order = ""
    if not gaps:
        pitch = ""
    elif min(gaps) == max(gaps):
        pitch = micron(min(gaps), units)
    else:
        pitch = f"{micron(min(gaps), units)}, gaps to {micron(max(gaps), units)}"
    last = f"{axis} {micron(positions[-1], units)}" if len(members) > 1 else ""
    return [ports, str(len(members)), edge, ", ".join(layers), f"{axis} {micron(positions[0], units)}", last, pitch,
            order]


# TABLE

def render(rows, run, lef_name, size, units, signal_count, supplies):
    width, height = (f"{value / units:.3f}" for value in size)
    lines = [
        f".. Generated by scripts/pin_table.py from {lef_name} of run {run}, the abstract that make views writes.",
        "   Do not edit; make pin-table rewrites it.",
        "",
        f".. list-table:: Signal pins of run {run} ({signal_count} pins, die {width} x {height} um)",
        "   :header-rows: 1",
        "   :widths: 24 7 8 8 11 11 14 17",
        "",
    ]
    header = ["ports", "count", "edge", "layer", "first (um)", "last (um)", "pitch (um)", "bit order"]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        for cell in cells[1:]:
            lines.append(f"     - {cell}" if cell else "     -")
    lines.append("")
    lines.append(f"The supply pins ({', '.join(f'``{name}``' for name in supplies)}) are left out of the table.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of the block's abstract LEF, as reStructuredText")
    parser.add_argument("lef", help="abstract LEF, build/views/tfe.lef after make views")
    parser.add_argument("--run", required=True, help="run that wrote the LEF, named in the table")
    parser.add_argument("--out", default="doc/generated/pins.rst")
    args = parser.parse_args()

    if not os.path.isfile(args.lef):
        print(f"pin_table: FAIL: no LEF {args.lef}")
        return 1
    try:
        units, size, pins = read_lef(args.lef)
    except (LefError, ValueError) as error:
        print(f"pin_table: FAIL: {error}")
        return 1

    problems = []
    placed = {}
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            supplies.append(name)
            if not pin["shapes"]:
                problems.append(f"supply pin {name} (line {pin['line']}) has no PORT shape")
            continue
        place, problem = place_pin(pin, size)
        if problem:
            problems.append(problem)
        else:
            placed[name] = place
    if not placed:
        problems.append("no signal pins")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"pin_table: FAIL: {len(problems)} of {len(pins)} pins rejected, {args.out} not written")
        return 1

    # Edges in the order west, east, south, north, then along each edge
    groups = group_pins(placed)
    keys = sorted(groups, key=lambda key: (EDGES.index(key[2]), min(centre for _, centre in groups[key]), key[0]))
    rows = [row(key, groups[key], units) for key in keys]
    text = render(rows, args.run, os.path.basename(args.lef), size, units, len(placed), sorted(supplies))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    temporary = args.out + ".new"
    with open(temporary, "w") as out:
        out.write(text)
    os.replace(temporary, args.out)
    print(f"pin_table: {len(placed)} signal pins in {len(rows)} rows, {len(supplies)} supply pins, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
