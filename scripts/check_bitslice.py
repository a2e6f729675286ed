#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys

LANE_FLOP = re.compile(r"gen_lane\\?\[(\d+)\\?\]\.u_lane\.(operand_a_q|operand_b_q|accumulator_q)\\?\[(\d+)\\?\]")
ENTRY_FLOP = re.compile(r"u_register_file\.entries_q\\?\[(\d+)\\?\]")
WIDTHS = {"operand_a_q": 24, "operand_b_q": 24, "accumulator_q": 48}
ENTRIES = 16
ENTRY_BITS = 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("sites")
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, args.design, args.sites,
                   "--tolerance", str(args.tolerance)]
        sys.exit(subprocess.call(command))

    for path in (args.design, args.sites):
        if not os.path.exists(path):
            print(f"check_bitslice: FAIL: {path} not found")
            return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.design)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    with open(args.sites) as handle:
        sites = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}

    failures = []

    # EVERY SLICE FLOP HAS A SITE
    lanes = set()
    expected = set()
    for inst in block.getInsts():
        name = inst.getName()
        lane = LANE_FLOP.search(name)
        if lane:
            lanes.add(int(lane.group(1)))
            expected.add(name)
        elif ENTRY_FLOP.search(name):
            expected.add(name)
    want = len(lanes) * sum(WIDTHS.values()) + ENTRIES * ENTRY_BITS
    if not lanes or len(expected) != want:
        failures.append(f"netlist has {len(expected)} slice flops in {len(lanes)} lanes, expected {want}")
    for name in sorted(expected - set(sites)):
        failures.append(f"{name} has no site")
    for name in sorted(set(sites) - expected):
        failures.append(f"site for {name}, which is not a slice flop of this netlist")

    # DISTANCE FROM SITE
    placed = {}
    worst = (0.0, "")
    for name, row in sites.items():
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            failures.append(f"{name} is missing or unplaced")
            continue
        x, y = (value / dbu for value in inst.getLocation())
        placed[name] = (x, y)
        distance = math.hypot(x - float(row["x"]), y - float(row["y"]))
        worst = max(worst, (distance, name))
        if distance > args.tolerance:
            failures.append(f"{name} is {distance:.2f} um from its site")

    # BIT ORDER ACROSS LANES
    # Each lane's bits must stack in the same order, and bit k of every lane must share one row
    rows = collections.defaultdict(dict)
    for name, row in sites.items():
        if name in placed:
            rows[(row["group"], int(row["bit"]))][(row["group"], int(row["index"]))] = placed[name][1]
    orders = collections.defaultdict(dict)
    for (group, bit), members in rows.items():
        spread = max(members.values()) - min(members.values())
        if group != "entries" and spread > 1e-6:
            failures.append(f"{group} bit {bit} lies on rows {spread:.2f} um apart across lanes")
        if group == "entries" and spread > 2 * args.tolerance + 6 * 0.27:
            failures.append(f"register-file bit {bit} spreads over {spread:.2f} um")
        for (_, index), y in members.items():
            orders[(group, index)][bit] = y
    reference = {}
    for (group, index), bits in sorted(orders.items()):
        order = [bit for bit, _ in sorted(bits.items(), key=lambda item: (item[1], item[0]))]
        if group not in reference:
            reference[group] = (index, order)
        elif order != reference[group][1]:
            failures.append(f"{group} bit order of {index} differs from that of {reference[group][0]}")

    print(f"Slice flops: {len(sites)} sites, {len(lanes)} lanes, worst distance {worst[0]:.3f} um ({worst[1]})")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    if failures or not sites:
        print(f"check_bitslice: FAIL: {len(failures)} problems")
        return 1
    print(f"check_bitslice: PASS: every flop within {args.tolerance} um of its site, bit order equal in every lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
