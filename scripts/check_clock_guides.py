#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

# The odb part runs inside OpenROAD's Python and prints one line a clock net. A trunk or branch net drives only
# clock buffers and clock gates.
# NET name kind guide_um box_um low_um longest_low_um pins
SESSION = r"""
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
lowest = int(sys.argv[2])
dbu = block.getDbUnitsPerMicron()
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    points = []
    leaf = False
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            print("NOPIN", net.getName(), iterm.getInst().getName())
            continue
        points.append((x, y))
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and not master.startswith(("BUF", "ICG")):
            leaf = True
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((x, y))
    guide = 0
    low = 0
    longest_low = 0
    for item in net.getGuides():
        box = item.getBox()
        length = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
        guide += length
        if item.getLayer().getRoutingLevel() < lowest:
            low += length
            longest_low = max(longest_low, length)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) if points else 0
    print("NET", net.getName(), "leaf" if leaf else "trunk", guide / dbu, span / dbu, low / dbu,
          longest_low / dbu, len(points))
print("DONE")
"""


def main():
    parser = argparse.ArgumentParser(description="clock nets' global-route guides against their pin boxes and the "
                                     "trunk's lowest layer")
    parser.add_argument("design", help="database with global-route guides")
    parser.add_argument("--factor", type=float, default=1.6,
                        help="guide length allowed as a multiple of the pin box's half perimeter")
    parser.add_argument("--floor-um", type=float, default=40.0,
                        help="guide length beyond the half perimeter that is always allowed")
    parser.add_argument("--local-um", type=float, default=2.0, help="largest pin box left to the detailed router")
    parser.add_argument("--trunk-from", default="M5", help="lowest layer of trunk and branch guides")
    parser.add_argument("--stub-um", type=float, default=2.0, help="longest trunk guide allowed below it")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print(f"check_clock_guides: FAIL: {args.design} not found")
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(SESSION)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, args.design,
                                 args.trunk_from[1:]], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print("check_clock_guides: FAIL: the odb session timed out")
        return 1
    finally:
        os.unlink(script.name)

    nets = []
    done = False
    problems = []
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] in ("OpenROAD", "Features", "This", "[WARNING", "[INFO"):
            continue
        if words[0] == "NET" and len(words) == 8:
            nets.append((words[1], words[2], *map(float, words[3:7]), int(words[7])))
        elif words[0] == "NOPIN":
            problems.append(f"{words[1]}: no pin shape on {words[2]}")
        elif words[0] == "DONE":
            done = True
        else:
            problems.append(f"unparsed line: {line}")
    if result.returncode != 0 or not done:
        print(result.stdout[-2000:], result.stderr[-2000:])
        print(f"check_clock_guides: FAIL: the odb session did not finish (exit {result.returncode})")
        return 1
    if not nets:
        print("check_clock_guides: FAIL: no clock net")
        return 1
    # A net within a gcell or two has no guide segment, and the detailed router joins it there
    unrouted = [net for net in nets if net[2] == 0 and net[6] > 1 and net[3] > args.local_um]
    if unrouted:
        problems.append(f"{len(unrouted)} clock nets without guides, first {unrouted[0][0]}")

    # DETOURS
    detours = [net for net in nets
               if net[2] > args.factor * net[3] and net[2] - net[3] > args.floor_um]
    nets.sort(key=lambda net: net[2] - net[3], reverse=True)
    trunk = [net for net in nets if net[1] == "trunk"]
    print(f"{len(nets)} clock nets ({len(trunk)} trunk and branch), guides {sum(net[2] for net in nets):.0f} um")
    print("longest guides beyond the pin box (guide, box, pins):")
    for net in nets[:8]:
        print(f"  {net[2]:7.1f} {net[3]:7.1f} {net[6]:4d}  {net[1]:5s} {net[0]}")
    for net in detours:
        problems.append(f"detour: {net[0]} has {net[2]:.1f} um of guides for a pin box of {net[3]:.1f} um "
                        f"(limit {args.factor:g} times, at least {args.floor_um:g} um over)")

    # TRUNK LAYERS
    low_total = sum(net[4] for net in trunk)
    print(f"trunk guides below {args.trunk_from}: {low_total:.1f} um of {sum(net[2] for net in trunk):.0f} um")
    for net in trunk:
        if net[5] > args.stub_um:
            problems.append(f"trunk below {args.trunk_from}: {net[0]} has a {net[5]:.1f} um guide there "
                            f"({net[4]:.1f} um in all)")

    for problem in problems:
        print("FAIL ", problem)
    if problems:
        print(f"check_clock_guides: FAIL: {len(problems)} items")
        return 1
    print("check_clock_guides: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
