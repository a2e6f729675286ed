#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# A leaf net reaches an input that is not a clock buffer's or a clock gate's: a register or a macro. Outputs are Y and GCLK.
BUFFER = re.compile(r"^(BUF|ICG)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)(?:\s+\S+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        sys.exit(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description="routed clock wire by layer, trunk and leaf nets apart")
    parser.add_argument("def_file")
    parser.add_argument("--trunk-from", default="M5", help="lowest layer allowed for trunk and branch wires")
    parser.add_argument("--stub-um", type=float, default=2.0, help="longest trunk segment allowed below it")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS")))

    length = {"trunk": collections.Counter(), "leaf": collections.Counter()}
    nets = collections.Counter()
    long_low = []
    lowest = int(args.trunk_from[1:])
    for block in section(text, "NETS").split(";\n"):
        if "+ USE CLOCK" not in block:
            continue
        name = block.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        leaf = any(instance != "PIN" and pin not in ("Y", "GCLK") and not BUFFER.match(masters.get(instance, ""))
                   for instance, pin in pins)
        kind = "leaf" if leaf else "trunk"
        nets[kind] += 1
        for segment in SEGMENT.finditer(block):
            layer = segment.group(1)
            previous = None
            for x, y in POINT.findall(segment.group(2)):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    step = (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                    length[kind][layer] += step
                    if kind == "trunk" and int(layer[1:]) < lowest and step > args.stub_um:
                        long_low.append((name, layer, step))
                previous = (x, y)

    if not nets["trunk"]:
        sys.exit("no clock nets found")
    for kind in ("trunk", "leaf"):
        total = sum(length[kind].values())
        shares = ", ".join(f"{layer} {value:.0f} um ({100 * value / total:.1f}%)"
                           for layer, value in sorted(length[kind].items()))
        print(f"{kind}: {nets[kind]} nets, {total:.0f} um: {shares}")
    for name, layer, step in long_low[:20]:
        print(f"trunk segment below {args.trunk_from}: {name} {layer} {step:.2f} um")
    if long_low:
        print(f"FAIL {len(long_low)} trunk or branch segments below {args.trunk_from} longer than {args.stub_um} um")
        sys.exit(1)
    print(f"PASS trunk and branches on {args.trunk_from} and above, apart from pin stubs of {args.stub_um} um or less")


if __name__ == "__main__":
    main()
