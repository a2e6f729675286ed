import collections
import re
import sys

# A leaf net reaches an input that is not a clock buffer's or a clock gate's: a register or a macro. Outputs are Y and GCLK.
BRANCH_CELL = re.compile(r"^(BUF|ICG)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)(?:\s+TAPER)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(VIA\d+\S*)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")

ClockNet = collections.namedtuple("ClockNet", "name leaf steps vias")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no {name} section in the DEF")
    return text[start:end]


# ROUTED CLOCK NETS
# Every clock net of a routed DEF with its straight wire steps as (layer, um) and its via count
def read_clock_nets(def_file):
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("FAIL: no UNITS DISTANCE MICRONS in the DEF")
    dbu = int(units.group(1))
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS")))
    nets = []
    for block in section(text, "NETS").split(";\n"):
        if "+ USE CLOCK" not in block:
            continue
        name = block.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        leaf = any(instance != "PIN" and pin not in ("Y", "GCLK") and not BRANCH_CELL.match(masters.get(instance, ""))
                   for instance, pin in pins)
        steps = []
        vias = 0
        for segment in SEGMENT.finditer(block):
            previous = None
            for x, y in POINT.findall(segment.group(2)):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    steps.append((segment.group(1), (abs(x - previous[0]) + abs(y - previous[1])) / dbu))
                previous = (x, y)
            vias += segment.group(3) is not None
        nets.append(ClockNet(name, leaf, steps, vias))
    return nets
