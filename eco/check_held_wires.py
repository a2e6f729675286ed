import argparse
import re
import sys

import odb


# HELD WIRES AGAINST ROUTED ONES
# The patch route holds the clock nets' wires, and the router may leave two faults against held wires that it
# does not report: a routed wire's convex corner that faces a held wire's corner diagonally closer than the
# layer's corner spacing, and a new cell whose own M2 shapes lie under or beside a held M2 wire. Attempt a of
# runs/013_chi2_cut_route.rst, which held every untouched net as special wires, left 96 such corners and 14 such
# cells, which sign-off's routing, drc and lvs checks found. This check counts both on a routed database, with
# the router's minimum-area patches read from its DEF, and fails if any remains.
CORNER_SPACING = {"M2": 20, "M3": 20, "M4": 40, "M5": 40}
# End-to-end spacing of M2 lines, along a wire
M2_END_SPACING = 0.031


# The decoder's RECT entry gives no offsets in Python, so the patches come from the DEF's NETS section, where
# each stands after its path point
def read_rects(def_file):
    rects = {}
    name = None
    in_nets = False
    pattern = re.compile(r"(?:ROUTED|NEW) (\S+)[^(]*\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            for layer, x, y, dx1, dy1, dx2, dy2 in pattern.findall(line):
                x, y = int(x), int(y)
                rects.setdefault(name, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    if not in_nets:
        sys.exit(f"FAIL: {def_file}: no NETS section")
    return rects


# Every shape of a net's wire: segments and via enclosures from the path walk, and the RECT patches, whose count
# is held to the wire's own
def wire_shapes(net, patches):
    shapes = []
    wire = net.getWire()
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "ROUTING":
                        shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                       x + box.xMax(), y + box.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        count += opcode == odb.dbWireDecoder.RECT
    if count != len(patches):
        sys.exit(f"FAIL: {net.getName()}: {count} patches in the wire, {len(patches)} in the DEF")
    return shapes + list(patches)


class Bins:
    def __init__(self, dbu):
        self.bin = dbu
        self.bins = {}

    def keys(self, layer, box, margin):
        return [(layer, i, j) for i in range((box[0] - margin) // self.bin, (box[2] + margin) // self.bin + 1)
                for j in range((box[1] - margin) // self.bin, (box[3] + margin) // self.bin + 1)]

    def add(self, layer, box, entry, margin=0):
        for key in self.keys(layer, box, margin):
            self.bins.setdefault(key, []).append(entry)


# A rectangle's corner is a corner of its net's outline only where no other shape of the net goes on past it
def convex(corner, x_side, y_side, layer, shapes):
    x, y = corner
    for point in ((x + x_side, y - y_side), (x - x_side, y + y_side), (x + x_side, y + y_side)):
        if any(shape[0] == layer and shape[1] < point[0] < shape[3] and shape[2] < point[1] < shape[4]
               for shape in shapes):
            return False
    return True


# Pairs of convex corners, one of a routed net's wire and one of a held net's wire, that face each other
# diagonally closer than the layer's corner spacing; a corner is convex on its net's outline, pins included
def facing_corners(held_bins, held_outlines, name, shapes, outline):
    found = []
    for layer, *box in shapes:
        if layer not in CORNER_SPACING:
            continue
        spacing = CORNER_SPACING[layer]
        seen = set()
        for key in held_bins.keys(layer, box, spacing):
            for entry in held_bins.bins.get(key, []):
                if entry in seen:
                    continue
                seen.add(entry)
                held_name, x_min, y_min, x_max, y_max = entry
                dx = max(x_min - box[2], box[0] - x_max)
                dy = max(y_min - box[3], box[1] - y_max)
                if dx < 0 or dy < 0 or dx * dx + dy * dy >= spacing * spacing:
                    continue
                x_side = 1 if box[2] <= x_min else -1
                y_side = 1 if box[3] <= y_min else -1
                corner = (box[2] if x_side > 0 else box[0], box[3] if y_side > 0 else box[1])
                held_corner = (x_min if x_side > 0 else x_max, y_min if y_side > 0 else y_max)
                if convex(corner, x_side, y_side, layer, outline) \
                        and convex(held_corner, -x_side, -y_side, layer, held_outlines[held_name]):
                    found.append((layer, name, held_name, corner, held_corner))
    return found


# Master boxes where a cell stands (rows are R0 or MX; macros any of the four)
def placed_boxes(inst, boxes):
    master = inst.getMaster()
    x, y = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"FAIL: {inst.getName()}: orientation {orient} not handled")
    width = master.getWidth()
    height = master.getHeight()
    placed = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            continue
        x_min, y_min, x_max, y_max = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MX", "R180"):
            y_min, y_max = height - y_max, height - y_min
        if orient in ("MY", "R180"):
            x_min, x_max = width - x_max, width - x_min
        placed.append((layer.getName(), x + x_min, y + y_min, x + x_max, y + y_max))
    return placed


# The cell's own M2 shapes, in pins and obstructions
def m2_boxes(inst):
    master = inst.getMaster()
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    return [box[1:] for box in placed_boxes(inst, boxes) if box[0] == "M2"]


# The pin shapes of a net on the layers with a corner rule. A wire's end on a pin merges with the pin's shape,
# so a corner of the wire that the pin covers is no corner of the net's outline: run 014's routed patch had a
# held clock via inside an ICG's M2 clock pin, whose corner the check took for a convex one.
def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        boxes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
        shapes += [box for box in placed_boxes(iterm.getInst(), boxes) if box[0] in CORNER_SPACING]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in CORNER_SPACING:
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="corners and cells against held wires on a routed database")
    parser.add_argument("design", help="routed database (.odb)")
    parser.add_argument("def_file", help="DEF of the same database, for the router's patches")
    parser.add_argument("patch_cells", help="cells that the patch added, one a line (lines with / are pins)")
    parser.add_argument("--held", default="clock",
                        help="'clock' for the clock nets, or a file of held net names, one a line")
    parser.add_argument("--report", help="file that takes every corner and cell found")
    parser.add_argument("--names", help="file that takes the held nets that a corner or a cell names, one a line")
    parser.add_argument("--list-only", action="store_true",
                        help="before routing: write the names and pass, so that the route takes those nets in")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.design)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rects = read_rects(args.def_file)
    if args.held == "clock":
        held_names = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    else:
        with open(args.held) as stream:
            held_names = set(stream.read().split())
    with open(args.patch_cells) as stream:
        patch_cells = [line for line in stream.read().split() if "/" not in line]
    missing = [name for name in patch_cells if block.findInst(name) is None]
    if missing or not patch_cells:
        sys.exit(f"FAIL: patch cells not in {args.design}: {' '.join(missing[:10]) or 'none listed'}")

    held_shapes = {}
    held_bins = Bins(dbu)
    m2_bins = Bins(dbu)
    along = round(M2_END_SPACING * dbu) + 1
    m2_spacing = block.getTech().findLayer("M2").getSpacing()
    routed = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if net.getName() not in held_names:
            routed.append(net)
            continue
        shapes = wire_shapes(net, rects.get(net.getName(), []))
        held_shapes[net.getName()] = shapes + pin_shapes(net)
        for layer, *box in shapes:
            if layer in CORNER_SPACING:
                held_bins.add(layer, box, (net.getName(), *box))
            if layer == "M2":
                grown = (box[0] - along, box[1] - m2_spacing, box[2] + along, box[3] + m2_spacing)
                m2_bins.add("M2", grown, (net.getName(), *grown))
    if not held_shapes:
        sys.exit("FAIL: no held net with a wire")

    corners = []
    for net in routed:
        shapes = wire_shapes(net, rects.get(net.getName(), []))
        corners += facing_corners(held_bins, held_shapes, net.getName(), shapes, shapes + pin_shapes(net))
    under = []
    for name in patch_cells:
        inst = block.findInst(name)
        for box in m2_boxes(inst):
            hits = {entry[0] for key in m2_bins.keys("M2", box, 0) for entry in m2_bins.bins.get(key, [])
                    if entry[1] < box[2] and entry[3] > box[0] and entry[2] < box[3] and entry[4] > box[1]}
            under += [(name, held, box) for held in sorted(hits)]

    lines = [f"corner {layer} {name} {held} ({corner[0] / dbu:.3f}, {corner[1] / dbu:.3f}) "
             f"({held_corner[0] / dbu:.3f}, {held_corner[1] / dbu:.3f})"
             for layer, name, held, corner, held_corner in corners]
    lines += [f"under {name} {held} M2 ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) ({box[2] / dbu:.3f}, "
              f"{box[3] / dbu:.3f})" for name, held, box in under]
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("".join(f"{line}\n" for line in lines))
    held_named = sorted({entry[2] for entry in corners} | {entry[1] for entry in under})
    if args.names:
        with open(args.names, "w") as stream:
            stream.write("".join(f"{name}\n" for name in held_named))
    print(f"Held nets: {len(held_shapes)}, routed nets: {len(routed)}, patch cells: {len(patch_cells)}")
    print(f"Corners facing held wires: {len(corners)}, patch cells at held M2 wires: {len(under)}")
    for line in lines[:20]:
        print(f"  {line}")
    if args.list_only:
        print(f"Held nets named: {len(held_named)} ({' '.join(held_named)})")
        return
    if held_named:
        print(f"FAIL: held nets named: {' '.join(held_named)}")
        sys.exit(1)
    print("PASS no routed corner faces a held one, and no patch cell stands at a held M2 wire")


if __name__ == "__main__":
    main()
