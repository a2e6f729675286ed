#!/usr/bin/env python3
import argparse
import collections
import sys

import numpy

from clock_def import read_clock_nets

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


# ROUTED CLOCK WIRE
# Length by layer and via count of every clock net, and whether it reaches a sink (a leaf) or only buffers and gates
def routed_clock_nets(def_file):
    nets = {}
    for net in read_clock_nets(def_file):
        length = collections.Counter()
        for layer, step in net.steps:
            length[layer] += step
        if sum(length.values()) > 0:
            nets[net.name.replace("\\", "")] = (net.leaf, length, net.vias)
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
