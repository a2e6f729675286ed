import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="access points of the cell classes that a database lacks")
    parser.add_argument("design", help="database to add the points to")
    parser.add_argument("points", help="points of each class, from eco/access_points.tcl")
    parser.add_argument("--out", required=True, help="database with the points")
    parser.add_argument("--table", required=True, help="class table for eco/eco_route.tcl")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.design)
    block = db.getChip().getBlock()
    tech = db.getTech()
    via_above = {}
    for via in tech.getVias():
        via_above.setdefault(via.getBottomLayer().getName(), []).append(via)

    # INDICES
    # A class's points sit at an index of its master's pins that no placed cell uses. A cell without points
    # reads the largest index, which is no index at all.
    next_index = {}
    for inst in block.getInsts():
        index = inst.getPinAccessIdx()
        if index < 0x7FFFFFFF:
            name = inst.getMaster().getName()
            next_index[name] = max(next_index.get(name, 0), index + 1)

    # POINTS
    # The scratch session gives no vias. The kit has one fixed via above each layer, which a point reached
    # from above takes.
    rows = []
    with open(args.points) as stream:
        lines = stream.read().splitlines()
    if not lines:
        sys.exit(f"FAIL: no classes in {args.points}")
    for number, line in enumerate(lines, 1):
        fields = tcl_list(line)
        if len(fields) != 4:
            sys.exit(f"FAIL: {args.points}:{number}: unparsed line")
        master_name, orient, offset, points = fields
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"FAIL: {args.points}:{number}: no master {master_name}")
        index = next_index.get(master_name, 0)
        next_index[master_name] = index + 1
        made = []
        for point in tcl_list(points):
            pin, shape, x, y, layer, reach = tcl_list(point)
            mpin = master.findMTerm(pin).getMPins()[int(shape)]
            access = odb.dbAccessPoint.create(block, mpin, index)
            access.setPoint(odb.Point(int(x), int(y)))
            access.setLayer(tech.findLayer(layer))
            directions = tcl_list(reach)
            for direction in directions:
                access.setAccess(True, direction)
            if "UP" in directions:
                vias = via_above.get(layer, [])
                if len(vias) != 1:
                    sys.exit(f"FAIL: no single fixed via above {layer} for {master_name}/{pin}")
                access.addTechVia(1, vias[0])
            made.append(f"{pin}:{shape}:{access.getId()}")
        rows.append(f"{master_name} {orient} {offset} {index} {' '.join(made)}")

    odb.write_db(db, args.out)
    with open(args.table, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"Classes given points: {len(rows)}")
    return 0


# Tcl lists of names, numbers and braced sublists, as the scratch session writes them
def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                if end >= len(text):
                    sys.exit(f"FAIL: unbalanced braces: {text[:80]}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            items.append(text[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
            position = end
    return items


if __name__ == "__main__":
    sys.exit(main())
