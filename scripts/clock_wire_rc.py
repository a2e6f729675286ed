#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)(?:\s+TAPER)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(VIA\d+\S*)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        sys.exit(f"clock_wire_rc: FAIL: no {name} section")
    return text[start:end]


# ROUTED CLOCK WIRE
# Length by layer and via count of every clock net, and whether it reaches a sink (a leaf) or only buffers
def routed_clock_nets(def_file):
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("clock_wire_rc: FAIL: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS")))
    nets = {}
    for block in section(text, "NETS").split(";\n"):
        if "+ USE CLOCK" not in block:
            continue
        name = block.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        leaf = any(instance != "PIN" and pin not in ("Y", "GCLK") and not masters.get(instance, "").startswith("BUF")
                   for instance, pin in pins)
        length = collections.Counter()
        vias = 0
        for segment in SEGMENT.finditer(block):
            previous = None
            for x, y in POINT.findall(segment.group(2)):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    length[segment.group(1)] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
            vias += segment.group(3) is not None
        if sum(length.values()) > 0:
            nets[name.replace("\\", "")] = (leaf, length, vias)
    return nets


# EXTRACTED R AND C
# Total resistance and total wire capacitance (coupling included) of each net in the SPEF, in ohm and fF
def extracted(spef_file, wanted):
    names = {}
    values = {}
    scale_c = 1.0
    current = None
    section_name = None
    with open(spef_file) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale_c = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*R_UNIT" and words[2].upper() != "OHM":
                sys.exit(f"clock_wire_rc: FAIL: resistance unit {words[2]}")
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and section_name is None:
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                current = name if name in wanted else None
                if current:
                    values[current] = [0.0, 0.0]
                section_name = "net"
            elif current and words[0] in ("*CAP", "*RES", "*CONN"):
                section_name = words[0]
            elif current and words[0] == "*END":
                current = None
            elif current and section_name == "*CAP":
                values[current][1] += float(words[-1]) * scale_c
            elif current and section_name == "*RES":
                values[current][0] += float(words[-1])
    return values


def main():
    parser = argparse.ArgumentParser(description="clock wire resistance and capacitance per um by layer, from a "
                                     "routed DEF and the SPEF extracted from it")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    args = parser.parse_args()

    nets = routed_clock_nets(args.def_file)
    if not nets:
        sys.exit("clock_wire_rc: FAIL: no routed clock net in the DEF")
    values = extracted(args.spef_file, nets)
    missing = [name for name in nets if name not in values]
    if missing:
        sys.exit(f"clock_wire_rc: FAIL: {len(missing)} clock nets not in the SPEF, first {missing[0]}")

    # Per-layer values by least squares over every clock net, with the via count as one more column for R
    names = sorted(nets)
    lengths = numpy.array([[nets[name][1][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[nets[name][2]] for name in names])
    resistance = numpy.array([values[name][0] for name in names])
    capacitance = numpy.array([values[name][1] for name in names])
    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistance, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    used = lengths.sum(axis=0)
    print(f"{len(names)} routed clock nets, {used.sum():.0f} um")
    print("layer  wire um   ohm/um   fF/um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5s} {used[index]:9.0f} {r_fit[index]:8.2f} {c_fit[index]:7.3f}")
    print(f"via  {int(vias.sum()):9d} {r_fit[-1]:8.2f} ohm each")

    # Whole-net values, trunk (buffers only) and leaf nets apart: what the tree builder's single estimate must match
    for kind, leaf in (("trunk", False), ("leaf", True)):
        chosen = [index for index, name in enumerate(names) if nets[name][0] == leaf]
        if not chosen:
            sys.exit(f"clock_wire_rc: FAIL: no {kind} nets")
        total = lengths[chosen].sum()
        print(f"{kind:5s} nets {len(chosen):5d}  {total:9.0f} um  {resistance[chosen].sum() / total:6.2f} ohm/um"
              f"  {capacitance[chosen].sum() / total:6.3f} fF/um")
        by_layer = lengths[chosen].sum(axis=0) / total
        print("      share " + "  ".join(f"{layer} {share:.0%}" for layer, share in zip(LAYERS, by_layer)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
