#!/usr/bin/env python3
import argparse
import collections
import sys

from clock_def import read_clock_nets


def measure(def_file, trunk_from, stub_um):
    length = {"trunk": collections.Counter(), "leaf": collections.Counter()}
    nets = collections.Counter()
    long_low = []
    lowest = int(trunk_from[1:])
    for net in read_clock_nets(def_file):
        kind = "leaf" if net.leaf else "trunk"
        nets[kind] += 1
        for layer, step in net.steps:
            length[kind][layer] += step
            if kind == "trunk" and int(layer[1:]) < lowest and step > stub_um:
                long_low.append((net.name, layer, step))
    if not nets["trunk"]:
        sys.exit(f"no clock nets found in {def_file}")
    return length, nets, long_low


def main():
    parser = argparse.ArgumentParser(description="routed clock wire by layer, trunk and leaf nets apart")
    parser.add_argument("def_file")
    parser.add_argument("--trunk-from", default="M5", help="lowest layer allowed for trunk and branch wires")
    parser.add_argument("--stub-um", type=float, default=2.0, help="longest trunk segment allowed below it")
    parser.add_argument("--no-worse-than", metavar="DEF",
                        help="a patch's target: pass with no more such segments than this start DEF has")
    args = parser.parse_args()

    length, nets, long_low = measure(args.def_file, args.trunk_from, args.stub_um)
    if args.no_worse_than:
        _, _, start_low = measure(args.no_worse_than, args.trunk_from, args.stub_um)
        start_names = {(name, layer, round(step, 3)) for name, layer, step in start_low}
        for name, layer, step in long_low:
            if (name, layer, round(step, 3)) not in start_names:
                print(f"not in the start: {name} {layer} {step:.2f} um")
        verdict = "PASS" if len(long_low) <= len(start_low) else "FAIL"
        print(f"{verdict} {len(long_low)} trunk or branch segments below {args.trunk_from} longer than "
              f"{args.stub_um} um, against {len(start_low)} in {args.no_worse_than}")
        sys.exit(0 if verdict == "PASS" else 1)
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
