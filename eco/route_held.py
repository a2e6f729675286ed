import argparse
import re
import sys
import time

import odb
from openroad import Design, Tech


MARKERS_LEFT = 3


def log(message):
    print(message, flush=True)


# HELD WIRES
# The router rips up any regular net at a marker and treats FIXED wires and dont_touch nets like the rest, so
# every untouched net becomes a special net whose shapes are special wires, which the router never changes.
def hold(block, patch_nets, def_rects):
    tech = block.getTech()
    held = 0
    held_shapes = []
    shapes_by_net = {}
    shapes = 0
    rects = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in patch_nets:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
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
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                        for box in via.getBoxes():
                            if box.getTechLayer().getType() == "ROUTING":
                                held_shapes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                                    x + box.xMax(), y + box.yMax()))
                    else:
                        odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                          shape.yMax(), "NONE")
                        held_shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                            shape.yMax()))
                    shapes += 1

            # Patches that the router added for minimum area are RECT entries, which the path iterator skips
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            count = 0
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                count += opcode == odb.dbWireDecoder.RECT
            patches = def_rects.get(net.getName(), [])
            if count != len(patches):
                sys.exit(f"FAIL: {net.getName()}: {count} patches in the wire, {len(patches)} in the DEF")
            for layer_name, x_min, y_min, x_max, y_max, _ in patches:
                odb.dbSBox_create(swire, tech.findLayer(layer_name), x_min, y_min, x_max, y_max, "NONE")
                held_shapes.append((tech.findLayer(layer_name), x_min, y_min, x_max, y_max))
            rects += count
            shapes_by_net[net.getName()] = wire_shapes(net, def_rects.get(net.getName(), []))
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    log(f"Held nets: {held}, special shapes: {shapes}, patches: {rects}")
    return held_shapes, shapes_by_net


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
                dx1, dy1, dx2, dy2 = int(dx1), int(dy1), int(dx2), int(dy2)
                rects.setdefault(name, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2, (dx1, dy1, dx2, dy2)))
    return rects


# SPLICE
# The patch nets' wires go from the scratch database into the patched one, opcode by opcode. Layers, vias and
# rules are found by name, and junctions by the ids that the encoder returns.
def splice(source_net, target_net, rects):
    target_block = target_net.getBlock()
    tech = target_block.getTech()

    def layer_of(layer):
        found = tech.findLayer(layer.getName())
        if found is None:
            sys.exit(f"FAIL: no layer {layer.getName()} in the patched database")
        return found

    def rule_of(rule):
        found = target_block.findNonDefaultRule(rule.getName()) or tech.findNonDefaultRule(rule.getName())
        if found is None:
            sys.exit(f"FAIL: no rule {rule.getName()} in the patched database")
        return found

    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = rule_of(decoder.getRule())
            extra = [rule] if rule is not None else []
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type, *extra)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type, *extra)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"FAIL: no via {decoder.getTechVia().getName()} in the patched database")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"FAIL: no block via {decoder.getVia().getName()} in the patched database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                sys.exit(f"FAIL: {source_net.getName()}: more patches in the wire than in the DEF")
            encoder.addRect(*rects.pop(0)[5])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"FAIL: {source_net.getName()}: a rule outside a path")
        else:
            sys.exit(f"FAIL: {source_net.getName()}: unknown wire opcode {opcode}")
    encoder.end()
    if rects:
        sys.exit(f"FAIL: {source_net.getName()}: more patches in the DEF than in the wire")


# FREE PINS
# Held M2 wires over a patch cell's signal pins gave the router shorts that it could not clear, since only the
# patch's wires may move. A cell at such a marker of an earlier pass moves to the nearest other free sites, with
# one free site each side, where each of its signal pins has three M2 tracks free of held wires and their line
# ends. A cell whose pins had them already moves all the same, because its access points met a held wire.
class Tracks:
    def __init__(self, block, held_shapes):
        tech = block.getTech()
        self.layer = tech.findLayer("M2")
        grid = block.findTrackGrid(self.layer)
        self.track_y = sorted(grid.getGridY())
        self.spacing = self.layer.getSpacing()
        self.pitch = self.track_y[1] - self.track_y[0]
        self.wires = {}
        for layer, x_min, y_min, x_max, y_max in held_shapes:
            if layer.getName() != "M2":
                continue
            for y in self.tracks_between(y_min - self.spacing, y_max + self.spacing):
                self.wires.setdefault(y, []).append((x_min - self.spacing, x_max + self.spacing))

    def tracks_between(self, low, high):
        import bisect
        first = bisect.bisect_left(self.track_y, low)
        last = bisect.bisect_right(self.track_y, high)
        return self.track_y[first:last]

    def free(self, x_min, y_min, x_max, y_max):
        margin = 2 * self.pitch
        return sum(not any(low < x_max + margin and high > x_min - margin for low, high in self.wires.get(y, []))
                   for y in self.tracks_between(y_min, y_max))


# Every held shape on M2, grown by the layer's spacing across and by its end-to-end spacing (31 nm) along, in
# bins of 1 um
class HeldM2:
    def __init__(self, block, held_shapes):
        self.spacing = block.getTech().findLayer("M2").getSpacing()
        self.bin = block.getDbUnitsPerMicron()
        self.bins = {}
        along = round(0.031 * self.bin) + 1
        for layer, x_min, y_min, x_max, y_max in held_shapes:
            if layer.getName() != "M2":
                continue
            box = (x_min - along, y_min - self.spacing, x_max + along, y_max + self.spacing)
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        return [(i, j) for i in range(box[0] // self.bin, box[2] // self.bin + 1)
                for j in range(box[1] // self.bin, box[3] // self.bin + 1)]

    def hit(self, box):
        return any(other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]
                   for key in self.keys(box) for other in self.bins.get(key, []))


# The cell's own M2 shapes, in pins and obstructions, at a place and orientation
def m2_boxes(master, x, y, orient):
    width = master.getWidth()
    height = master.getHeight()
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    placed = []
    for box in boxes:
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M2":
            continue
        x_min, y_min, x_max, y_max = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MX", "R180"):
            y_min, y_max = height - y_max, height - y_min
        if orient in ("MY", "R180"):
            x_min, x_max = width - x_max, width - x_min
        placed.append((x + x_min, y + y_min, x + x_max, y + y_max))
    return placed


def m2_blocked(inst, held_m2, x, y, orient):
    return any(held_m2.hit(box) for box in m2_boxes(inst.getMaster(), x, y, orient))


def signal_pin_boxes(inst, x, y):
    dx = x - inst.getLocation()[0]
    dy = y - inst.getLocation()[1]
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        boxes.append((iterm.getMTerm().getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    return boxes


def blocked_pins(inst, tracks, x, y):
    return [name for name, *box in signal_pin_boxes(inst, x, y) if tracks.free(*box) < 3]


def marker_cells(block, markers, patch_nets, patch_cells):
    cells = set()
    for rule, names, box in markers:
        for name in names:
            if name not in patch_nets:
                continue
            for iterm in block.findNet(name).getITerms():
                inst = iterm.getInst()
                bounds = inst.getBBox()
                if inst.getName() in patch_cells and bounds.xMin() <= box[2] + 500 and bounds.xMax() >= box[0] - 500 \
                        and bounds.yMin() <= box[3] + 500 and bounds.yMax() >= box[1] - 500:
                    cells.add(inst.getName())
    return cells


def read_markers(report, dbu):
    with open(report) as stream:
        text = stream.read()
    entries = re.findall(r"violation type: [^\n]+\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"FAIL: {report}: markers not parsed")
    markers = []
    for sources, *box, layer in entries:
        names = [source[4:] for source in sources.split() if source.startswith("net:")]
        markers.append((layer, names, [int(round(float(value) * dbu)) for value in box]))
    return markers


def move_cells(block, patch_cells, tracks, held_m2, search):
    rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
    site_width = rows[0].getSite().getWidth()
    occupied = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for row in rows:
            row_y = row.getOrigin()[1]
            if box.yMin() <= row_y < box.yMax():
                occupied.setdefault(row_y, []).append((box.xMin(), box.xMax(), inst.getName()))

    def free_place(inst, radius, allowed=0):
        name = inst.getName()
        x, y = inst.getLocation()
        width = inst.getMaster().getWidth()
        best = None
        for row in rows:
            row_x, row_y = row.getOrigin()
            if abs(row_y - y) > radius:
                continue
            row_end = row_x + row.getSiteCount() * site_width
            for step in range(-radius // site_width, radius // site_width + 1):
                new_x = x + step * site_width
                if new_x - site_width < row_x or new_x + width + site_width > row_end:
                    continue
                if any(low < new_x + width + site_width and high > new_x - site_width and other != name
                       for low, high, other in occupied.get(row_y, [])):
                    continue
                if m2_blocked(inst, held_m2, new_x, row_y, row.getOrient()):
                    continue
                blocked = len(blocked_pins(inst, tracks, new_x, row_y))
                if blocked > allowed:
                    continue
                distance = abs(new_x - x) + abs(row_y - y)
                if distance == 0:
                    continue
                if best is None or (blocked, distance) < best[:2]:
                    best = (blocked, distance, new_x, row_y, row.getOrient())
        return best

    # A cell with no place in the search distance may go twice as far, and then to the place with the fewest
    # pins short of free tracks. A cell whose own M2 shapes lie under held wires must move, to a place where
    # they are clear, up to four times as far.
    moves = []
    for name in sorted(patch_cells):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        blocked = blocked_pins(inst, tracks, x, y)
        under_wires = m2_blocked(inst, held_m2, x, y, inst.getOrient())
        best = free_place(inst, search) or free_place(inst, 2 * search) \
            or free_place(inst, 2 * search, max(len(blocked) - 1, 0))
        if best is None and under_wires:
            pins = len(signal_pin_boxes(inst, x, y))
            best = free_place(inst, 2 * search, pins) or free_place(inst, 4 * search, pins)
        if best is None:
            log(f"No better place for {name} (pins {' '.join(blocked)})")
            continue
        left, distance, new_x, new_y, orient = best
        if left:
            log(f"{name}: {left} pins still short of free tracks")
        occupied[y] = [entry for entry in occupied.get(y, []) if entry[2] != name]
        occupied.setdefault(new_y, []).append((new_x, new_x + inst.getMaster().getWidth(), name))
        inst.setOrient(orient)
        inst.setLocation(new_x, new_y)
        moves.append((name, new_x, new_y, orient, blocked))
        if under_wires:
            reason = "its own M2 shapes under held wires"
        elif blocked:
            reason = f"pins {' '.join(blocked)} short of free tracks"
        else:
            reason = "access points at a held wire"
        log(f"Moved {name} by {distance} to ({new_x} {new_y} {orient}), {reason}")
    return moves


# CORNERS
# The router checks no corner-to-corner spacing against special wires, so a patch wire's convex corner can face
# a held one closer than the rule (the first sign-off of the patch found 96 such pairs). After routing, each
# patch shape whose corner faces a held shape's corner diagonally closer than the layer's corner spacing names
# its net, and the held corner gets an obstruction of that size in its outward quadrant, which the facing
# corner would overlap. Those nets lose their wires and are routed again.
CORNER_SPACING = {"M2": 20, "M3": 20, "M4": 40, "M5": 40}


class HeldShapes:
    def __init__(self, shapes_by_net, dbu):
        self.bin = dbu
        self.bins = {}
        self.nets = {}
        for name, shapes in shapes_by_net.items():
            self.nets[name] = shapes
            for layer, x_min, y_min, x_max, y_max in shapes:
                if layer in CORNER_SPACING:
                    for key in self.keys(layer, (x_min, y_min, x_max, y_max), CORNER_SPACING[layer]):
                        self.bins.setdefault(key, []).append((name, layer, x_min, y_min, x_max, y_max))

    def keys(self, layer, box, margin):
        return [(layer, i, j) for i in range((box[0] - margin) // self.bin, (box[2] + margin) // self.bin + 1)
                for j in range((box[1] - margin) // self.bin, (box[3] + margin) // self.bin + 1)]

    def facing(self, layer, box, own_shapes):
        spacing = CORNER_SPACING[layer]
        found = set()
        for key in self.keys(layer, box, spacing):
            for name, _, x_min, y_min, x_max, y_max in self.bins.get(key, []):
                dx = max(x_min - box[2], box[0] - x_max)
                dy = max(y_min - box[3], box[1] - y_max)
                if dx < 0 or dy < 0 or dx * dx + dy * dy >= spacing * spacing:
                    continue
                x_side = 1 if box[2] <= x_min else -1
                y_side = 1 if box[3] <= y_min else -1
                corner = (box[2] if x_side > 0 else box[0], box[3] if y_side > 0 else box[1])
                held_corner = (x_min if x_side > 0 else x_max, y_min if y_side > 0 else y_max)
                if convex(corner, x_side, y_side, layer, own_shapes) \
                        and convex(held_corner, -x_side, -y_side, layer, self.nets[name]):
                    found.add((x_min, y_min, x_max, y_max))
        return found


# A rectangle's corner is a corner of its net's outline only where no other shape of the net goes on past it
def convex(corner, x_side, y_side, layer, shapes):
    x, y = corner
    for point in ((x + x_side, y - y_side), (x - x_side, y + y_side), (x + x_side, y + y_side)):
        if any(shape[0] == layer and shape[1] < point[0] < shape[3] and shape[2] < point[1] < shape[4]
               for shape in shapes):
            return False
    return True


def wire_shapes(net, patches):
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                   y + box.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    shapes += [patch[:5] for patch in patches]
    return shapes


def corner_keep_outs(block, held, nets, rects, cell_boxes):
    keep_outs = []
    named = set()
    at_cells = []
    for name in sorted(nets):
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        shapes = wire_shapes(net, rects.get(name, []))
        for layer, *box in shapes:
            if layer not in CORNER_SPACING:
                continue
            for x_min, y_min, x_max, y_max in held.facing(layer, box, shapes):
                spacing = CORNER_SPACING[layer]
                x_low = x_max if box[0] >= x_max else x_min - spacing
                y_low = y_max if box[1] >= y_max else y_min - spacing
                keep_out = (layer, x_low, y_low, x_low + spacing, y_low + spacing)
                if layer == "M2" and any(cell[0] - spacing < keep_out[3] and cell[2] + spacing > keep_out[1]
                                         and cell[1] - spacing < keep_out[4] and cell[3] + spacing > keep_out[2]
                                         for cell in cell_boxes):
                    at_cells.append((name, keep_out))
                    continue
                keep_outs.append(keep_out)
                named.add(name)
    return keep_outs, named, at_cells


# Keep-outs at every outer corner of the held shapes in the guides of the nets that are routed again, so that
# their new wires find no other corner to face
def guide_keep_outs(block, held, names, cell_boxes):
    keep_outs = set()
    for name in names:
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            for layer in CORNER_SPACING:
                spacing = CORNER_SPACING[layer]
                for key in held.keys(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), 0):
                    for _, shape_layer, x_min, y_min, x_max, y_max in held.bins.get(key, []):
                        for x_low, y_low in ((x_min - spacing, y_min - spacing), (x_max, y_min - spacing),
                                             (x_min - spacing, y_max), (x_max, y_max)):
                            keep_out = (layer, x_low, y_low, x_low + spacing, y_low + spacing)
                            if layer == "M2" and any(cell[0] - spacing < keep_out[3] and cell[2] + spacing > keep_out[1]
                                                     and cell[1] - spacing < keep_out[4]
                                                     and cell[3] + spacing > keep_out[2] for cell in cell_boxes):
                                continue
                            keep_outs.add(keep_out)
    return sorted(keep_outs)


def main():
    parser = argparse.ArgumentParser(description="routes the patch nets beside held wires and splices them")
    parser.add_argument("def_file", help="DEF of the patched database")
    parser.add_argument("patch_nets", help="nets that the patch made or changed, one a line")
    parser.add_argument("patch_cells", help="cells and pins that the patch added or moved, one a line")
    parser.add_argument("--patched", required=True, help="patched database that takes the wires")
    parser.add_argument("--out", required=True, help="database with the patch nets routed")
    parser.add_argument("--work", required=True, help="folder for the scratch database and the router's reports")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--end-iteration", type=int, default=10)
    parser.add_argument("--search", type=float, default=3.0, help="distance in um that a cell may move")
    parser.add_argument("--adjustment", dest="adjustments", nargs=2, action="append", default=[],
                        metavar=("LAYER", "VALUE"), help="global-route layer adjustment")
    parser.add_argument("--global-only", action="store_true", help="stop after global routing")
    parser.add_argument("--corner-rounds", type=int, default=3, help="rounds that clear corners facing held ones")
    parser.add_argument("--guide-keep-outs", action="store_true",
                        help="keep-outs at every held corner in the guides of the nets routed again")
    parser.add_argument("--move", action="append", default=[], help="markers of an earlier pass whose patch cells move")
    parser.add_argument("--release", action="append", default=[],
                        help="markers of an earlier pass whose untouched nets are routed again")
    parser.add_argument("--no-splice", action="store_true", help="stop after detailed routing")
    args = parser.parse_args()

    with open(args.patch_nets) as stream:
        patch_nets = set(stream.read().split())
    if not patch_nets:
        sys.exit(f"FAIL: no nets in {args.patch_nets}")
    with open(args.patch_cells) as stream:
        patch_cells = {line.split("/")[0] for line in stream.read().split() if "/" not in line}

    # SCRATCH SESSION
    # Read from the DEF, since holding nets on a database read from the .odb stops the router
    # The session's Tech object owns the database, and must live to the end
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/setup.tcl")
    design.evalTclString(f"read_def {args.def_file}")
    design.evalTclString("prepare_design")
    block = tech.getDB().getChip().getBlock()
    missing = [name for name in patch_nets if block.findNet(name) is None]
    missing += [name for name in patch_cells if block.findInst(name) is None]
    if missing:
        sys.exit(f"FAIL: patch nets or cells not in the DEF: {' '.join(sorted(missing)[:10])}")
    dbu = block.getDbUnitsPerMicron()

    # RELEASED NETS
    # An untouched net that a marker of the last pass names, after the cells had moved, is routed again
    released = set()
    for report in args.release:
        for layer, names, box in read_markers(report, dbu):
            if any(name in patch_nets for name in names):
                for name in names:
                    net = block.findNet(name)
                    if name not in patch_nets and net is not None and net.getSigType() not in ("POWER", "GROUND"):
                        released.add(name)
                        log(f"Released {name} for a marker on {layer} at {box}")
    for name in sorted(released):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    routed_nets = patch_nets | released
    held_shapes, shapes_by_net = hold(block, routed_nets, read_rects(args.def_file))

    # A patch cell with M2 shapes of its own (the scan flops' D, SE and SI pins and an obstruction) under a held
    # M2 wire shorts with it, and the router does not mark a short between a held wire and a placed cell, so
    # every such cell moves in every pass
    held_m2 = HeldM2(block, held_shapes)
    under_wires = {name for name in patch_cells
                   if m2_blocked(block.findInst(name), held_m2, *block.findInst(name).getLocation(),
                                 block.findInst(name).getOrient())}
    moving = set(under_wires)
    for report in args.move:
        moving |= marker_cells(block, read_markers(report, dbu), patch_nets, patch_cells)
    moves = move_cells(block, moving, Tracks(block, held_shapes), held_m2, int(args.search * dbu))
    log(f"Patch cells with M2 under held wires: {len(under_wires)}, at markers: {len(moving - under_wires)}, "
        f"moved: {len(moves)}")
    stuck = [name for name in under_wires if m2_blocked(block.findInst(name), held_m2,
                                                         *block.findInst(name).getLocation(),
                                                         block.findInst(name).getOrient())]
    if stuck:
        sys.exit(f"FAIL: no free place for the M2 shapes of {' '.join(sorted(stuck))}")

    # The global router counts no special signal wire, so the held wires on its layers stand in as routing
    # obstructions while it runs, in place of the layer adjustments that otherwise stand in for other nets
    obstructions = []
    for layer, x_min, y_min, x_max, y_max in held_shapes:
        if layer.getRoutingLevel() >= 2:
            obstructions.append(odb.dbObstruction_create(block, layer, x_min, y_min, x_max, y_max))
    log(f"Held wires as obstructions: {len(obstructions)}")

    # GLOBAL ROUTE
    start = time.time()
    design.evalTclString("set_routing_layers -signal $min_signal_layer-$max_signal_layer "
                         "-clock $min_clock_layer-$max_signal_layer")
    for layer, adjustment in args.adjustments:
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"global_route -verbose -congestion_report_file {args.work}/patch_congestion.rpt")
    log(f"Global route: {time.time() - start:.0f} s")
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    if args.global_only:
        return

    # DETAILED ROUTE
    start = time.time()
    design.evalTclString(f"detailed_route -output_drc {args.work}/patch_drc.rpt "
                         f"-droute_end_iter {args.end_iteration} -verbose 1")
    log(f"Detailed route: {time.time() - start:.0f} s")
    # No keep-out goes on M2 over a patch cell, where it could take a pin's access points
    held = HeldShapes(shapes_by_net, dbu)
    layers = block.getTech()
    cell_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in (block.findInst(name).getBBox() for name in patch_cells)]
    for round_number in range(1, args.corner_rounds + 1):
        design.evalTclString(f"write_def {args.work}/scratch_routed.def")
        keep_outs, named, at_cells = corner_keep_outs(block, held, routed_nets,
                                                      read_rects(f"{args.work}/scratch_routed.def"), cell_boxes)
        log(f"Corner round {round_number}: {len(keep_outs)} held corners faced by {len(named)} nets, "
            f"{len(at_cells)} at patch cells")
        if not keep_outs:
            break
        if args.guide_keep_outs:
            keep_outs += guide_keep_outs(block, held, named, cell_boxes)
        for layer, x_min, y_min, x_max, y_max in keep_outs:
            odb.dbObstruction_create(block, layers.findLayer(layer), x_min, y_min, x_max, y_max)
        for name in named:
            odb.dbWire_destroy(block.findNet(name).getWire())
        start = time.time()
        design.evalTclString(f"detailed_route -output_drc {args.work}/patch_drc.rpt "
                             f"-droute_end_iter {args.end_iteration} -verbose 1")
        log(f"Detailed route: {time.time() - start:.0f} s")
    else:
        design.evalTclString(f"write_def {args.work}/scratch_routed.def")
        keep_outs, named, at_cells = corner_keep_outs(block, held, routed_nets,
                                                      read_rects(f"{args.work}/scratch_routed.def"), cell_boxes)
        log(f"Corners left after {args.corner_rounds} rounds: {len(keep_outs)}, on {len(named)} nets")

    # A corner at a patch cell's pin stands in the report as a marker, so that the next pass moves the cell
    with open(f"{args.work}/patch_drc.rpt", "a") as report:
        for name, (layer, x_min, y_min, x_max, y_max) in at_cells:
            report.write(f"violation type: Corner Spacing\n\tsrcs: net:{name}\n\tbbox = ({x_min / dbu:.4f}, "
                         f"{y_min / dbu:.4f}) - ({x_max / dbu:.4f}, {y_max / dbu:.4f}) on Layer {layer}\n")
    markers = read_markers(f"{args.work}/patch_drc.rpt", dbu)
    own = [marker for marker in markers if any(name in routed_nets for name in marker[1])]
    log(f"Markers: {len(markers)}, on routed nets: {len(own)}")
    if args.no_splice:
        sys.exit(MARKERS_LEFT if own else 0)
    rects = read_rects(f"{args.work}/scratch_routed.def")

    # SPLICE INTO THE PATCHED DATABASE
    patched = odb.dbDatabase.create()
    odb.read_db(patched, args.patched)
    patched_block = patched.getChip().getBlock()
    for name, x, y, orient, _ in moves:
        inst = patched_block.findInst(name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
    unrouted = []
    for name in sorted(routed_nets):
        net = block.findNet(name)
        if net.getWire() is None:
            unrouted.append(name)
            continue
        splice(net, patched_block.findNet(name), rects.get(name, []))
    log(f"Nets spliced: {len(routed_nets) - len(unrouted)}, without wire: {len(unrouted)}")
    for name in unrouted:
        log(f"  without wire: {name}")
    odb.write_db(patched, args.out)
    with open(f"{args.work}/rerouted.txt", "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(routed_nets)))
    if own:
        log(f"FAIL: {len(own)} markers on routed nets, see {args.work}/patch_drc.rpt")
        sys.exit(MARKERS_LEFT)


if __name__ == "__main__":
    main()
