#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                masters.append(match.group(1))
    return masters


def database_masters(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max-slvt", type=float, default=25.0)
    args = parser.parse_args()

    if args.design.endswith(".odb") and "odb" not in sys.modules:
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-python", "-no_splash", "-exit", __file__, args.design,
                       "--max-slvt", str(args.max_slvt)]
            sys.exit(subprocess.call(command))

    if not os.path.exists(args.design):
        print(f"check_vt: FAIL: {args.design} not found")
        return 1
    if args.design.endswith(".odb"):
        masters = database_masters(args.design)
    else:
        masters = netlist_masters(args.design)

    # Taps, fill and decap are physical only and not counted
    counts = collections.Counter()
    for master in masters:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL: no ASAP7 standard cells in {args.design}")
        return 1

    for tag in ("L", "R", "SL"):
        print(f"{NAMES[tag]:5s} {counts[tag]:8d} {100.0 * counts[tag] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt:
        print(f"check_vt: FAIL: SLVT is {share:.2f}% of {total} cells, above {args.max_slvt:.1f}%")
        return 1
    print(f"check_vt: PASS: SLVT is {share:.2f}% of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
