#!/usr/bin/env python3
import argparse
import collections
import sys

from clock_def import read_clock_nets


def main():
    parser = argparse.ArgumentParser(description="routed clock wire by layer, trunk and leaf nets apart")
    parser.add_argument("def_file")
    parser.add_argument("--trunk-from", default="M5", help="lowest layer allowed for trunk and branch wires")
    parser.add_argument("--stub-um", type=float, default=2.0, help="longest trunk segment allowed below it")
    args = parser.parse_args()

    length = {"trunk": collections.Counter(), "leaf": collections.Counter()}
    nets = collections.Counter()
    long_low = []
    lowest = int(args.trunk_from[1:])
    for net in read_clock_nets(args.def_file):
        kind = "leaf" if net.leaf else "trunk"
        nets[kind] += 1
        for layer, step in net.steps:
            length[kind][layer] += step
            if kind == "trunk" and int(layer[1:]) < lowest and step > args.stub_um:
                long_low.append((net.name, layer, step))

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
