#!/usr/bin/env python3
import argparse
import re
import sys

CORNER = re.compile(r"^(SS|FF): (\d+) sinks.*parasitics (\S+)")
GROUP = re.compile(r"^\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$")
FIGURE = re.compile(r"^(PASS|FAIL)\s+(SS|FF) (insertion delay|skew) ([\d.]+) ps")


# Figures of one check_clock_tree.py report: per corner the parasitics, insertion delay, skew and group means
def read_report(path):
    corners = {}
    corner = None
    with open(path) as report:
        for line in report:
            match = CORNER.match(line)
            if match:
                corner = corners.setdefault(match.group(1), {"parasitics": match.group(3), "groups": {}})
                continue
            match = GROUP.match(line)
            if match and corner is not None:
                corner["groups"][match.group(5)] = (int(match.group(1)), float(match.group(3)))
                continue
            match = FIGURE.match(line)
            if match:
                corners[match.group(2)][match.group(3)] = float(match.group(4))
    for name in ("SS", "FF"):
        if name not in corners or "insertion delay" not in corners[name] or "skew" not in corners[name] \
                or not corners[name]["groups"]:
            sys.exit(f"compare_clock_tree: FAIL: {path} has no complete {name} section")
    return corners


def main():
    parser = argparse.ArgumentParser(description="clock tree figures on the tree builder's estimate beside sign-off's")
    parser.add_argument("estimate", help="check_clock_tree.py report of the clock-tree stage")
    parser.add_argument("signoff", help="check_clock_tree.py report on sign-off's parasitics")
    args = parser.parse_args()

    before = read_report(args.estimate)
    after = read_report(args.signoff)
    for corner in ("SS", "FF"):
        print(f"{corner}: {before[corner]['parasitics']} against {after[corner]['parasitics']} (ps)")
        for figure in ("insertion delay", "skew"):
            print(f"  {figure:50s} {before[corner][figure]:7.1f} {after[corner][figure]:7.1f} "
                  f"{after[corner][figure] - before[corner][figure]:+7.1f}")
        groups = sorted(set(before[corner]["groups"]) | set(after[corner]["groups"]),
                        key=lambda name: after[corner]["groups"].get(name, (0, 0.0))[1])
        print("  group mean")
        for name in groups:
            if name not in before[corner]["groups"] or name not in after[corner]["groups"]:
                sys.exit(f"compare_clock_tree: FAIL: group {name} is in one report only")
            first = before[corner]["groups"][name][1]
            second = after[corner]["groups"][name][1]
            print(f"  {name:50s} {first:7.1f} {second:7.1f} {second - first:+7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
