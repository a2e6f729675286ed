#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_LAYER = "M5"
SUPPLY_LAYERS = {"M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9"}
ORIENTATIONS = {"R0", "MY"}
TARGET_UTILIZATION = 0.54
ASPECT_RATIO = 1.6
MAX_PLACED_UTILIZATION = 0.70
MACRO_HALO = 2.0
CORNER_REACH = 15.0
# Outline frozen at RTL freeze (doc/specification.rst, Floorplan): die and core in um
FROZEN_DIE = (0.0, 0.0, 200.016, 125.820)
FROZEN_CORE = (1.080, 1.080, 198.936, 124.740)
CHAINS = 8
CHAIN_BALANCE = 0.10


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_settings(report, settings):
    def number(key):
        return float(settings[key]) if key in settings else None

    report.item("settings/utilization", number("target_utilization") == TARGET_UTILIZATION,
                f"target_utilization {settings.get('target_utilization')} (plan {TARGET_UTILIZATION})")
    report.item("settings/aspect", number("aspect_ratio") == ASPECT_RATIO,
                f"aspect_ratio {settings.get('aspect_ratio')} (plan {ASPECT_RATIO})")
    report.item("settings/halo", number("macro_halo") == MACRO_HALO,
                f"macro_halo {settings.get('macro_halo')} um (plan {MACRO_HALO})")
    low = settings.get("min_signal_layer")
    high = settings.get("max_signal_layer")
    clock = settings.get("min_clock_layer")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and clock in SIGNAL_LAYERS
    ok = ok and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    ok = ok and SIGNAL_LAYERS.index(clock) >= SIGNAL_LAYERS.index(CLOCK_LAYER)
    report.item("settings/routing_layers", ok,
                f"signals {low}..{high}, clock trunk and branches {clock}..{high} (allowed M1..M7, clocks from {CLOCK_LAYER})")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        report.item(f"settings/{key}", settings.get(key) in SIGNAL_LAYERS, f"{settings.get(key)}")


def check_design(report, block, settings):
    import odb

    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    # OUTLINE AND UTILIZATION
    for name, box, frozen in (("die", die, FROZEN_DIE), ("core", core, FROZEN_CORE)):
        report.item(f"outline/frozen_{name}", all(abs(a - b) <= 0.0005 for a, b in zip(box, frozen)),
                    f"{name} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) um, frozen "
                    f"({frozen[0]:.3f} {frozen[1]:.3f}) ({frozen[2]:.3f} {frozen[3]:.3f})")
    aspect = core_width / core_height
    report.item("outline/aspect", abs(aspect - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
                f"core {core_width:.2f} x {core_height:.2f} um, ratio {aspect:.3f}")

    macros = []
    cells = []
    unplaced = []
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if master.isBlock():
            macros.append(inst)
            macro_area += area
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            # Filler and decap take no share of the utilization
            continue
        else:
            cells.append(inst)
            cell_area += area
    report.item("placement/placed", not unplaced,
                f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    utilization = (cell_area + macro_area) / core_area
    report.item("placement/utilization", utilization <= MAX_PLACED_UTILIZATION,
                f"{100 * utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                f"limit {100 * MAX_PLACED_UTILIZATION:.0f}%)")

    # MACROS
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    report.item("macros/count", len(macros) == 10, f"{len(macros)} macros (plan 10)")
    boxes = []
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        x, y = inst.getLocation()
        box = box_um(inst.getBBox(), dbu)
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        ok = orient in ORIENTATIONS and inside and fixed and x % grid == 0 and y % grid == 0
        report.item(f"macros/{name}", ok,
                    f"{inst.getMaster().getName()} {orient} at ({box[0]:.3f}, {box[1]:.3f}), "
                    f"{inst.getPlacementStatus()}, {'inside' if inside else 'outside'} the core")
        bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
        if bank:
            facing = "MY" if int(bank.group(1)) % 2 == 0 else "R0"
            report.item(f"macros/{name}/facing", orient == facing,
                        f"{orient}, pins into the channel need {facing}")
        if re.search(r"u_bank_\d", name) and inst.getMaster().getName().startswith("fakeregfile"):
            report.item(f"macros/{name}/facing", orient == "MY", f"{orient}, pins toward the datapath need MY")
        boxes.append((name, box))
    for i, (name, box) in enumerate(boxes):
        for other, other_box in boxes[i + 1:]:
            if overlaps(box, other_box):
                report.item(f"macros/{name}/overlap", False, f"overlaps {other}")

    # KEEP-OUTS
    halos = [(name, (box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO))
             for name, box in boxes]
    intruders = []
    for inst in cells:
        if not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, halo in halos:
            if overlaps(box, halo):
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    report.item("keepouts/cells", not intruders,
                f"{len(intruders)} cells within {MACRO_HALO} um of a macro" + (f", first {intruders[0]}" if intruders else ""))
    crossing_rows = []
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for name, halo in halos:
            if overlaps(box, halo):
                crossing_rows.append(f"{row.getName()} under {name}")
                break
    report.item("keepouts/rows", not crossing_rows,
                f"{len(crossing_rows)} rows inside a macro halo" + (f", first {crossing_rows[0]}" if crossing_rows else ""))

    # PINS
    offset_x = core[0]
    offset_y = core[1]

    def span(key):
        low, high = (float(value) for value in settings[key].split())
        return low, high

    track_low, track_high = span("track_pins_y")
    result_low, result_high = span("result_pins_y")

    def side(box):
        if abs(box[0] - die[0]) < 1e-3:
            return "west"
        if abs(box[2] - die[2]) < 1e-3:
            return "east"
        if abs(box[1] - die[1]) < 1e-3:
            return "south"
        if abs(box[3] - die[3]) < 1e-3:
            return "north"
        return "inside"

    def middle(box):
        return (box[1] + box[3]) / 2

    rules = [
        ("trk_*", lambda s, b: s == "west" and track_low + offset_y <= middle(b) <= track_high + offset_y,
         f"west edge, y {track_low}..{track_high} of the core"),
        ("res_*", lambda s, b: s == "east" and result_low + offset_y <= middle(b) <= result_high + offset_y,
         f"east edge, y {result_low}..{result_high} of the core"),
        ("axi_*", lambda s, b: s == "south" and b[2] <= (die[0] + die[2]) / 2,
         "south edge, west half"),
        ("clk_*", lambda s, b: s in ("south", "west") and b[0] <= die[0] + CORNER_REACH
         and b[1] <= die[1] + CORNER_REACH, f"within {CORNER_REACH} um of the southwest corner"),
        ("rst_*", lambda s, b: s in ("south", "west") and b[0] <= die[0] + CORNER_REACH
         and b[1] <= die[1] + CORNER_REACH, f"within {CORNER_REACH} um of the southwest corner"),
        ("scan_*", lambda s, b: s in ("south", "west") and b[0] <= die[0] + CORNER_REACH
         and b[1] <= die[1] + CORNER_REACH, f"within {CORNER_REACH} um of the southwest corner"),
    ]
    seen = {pattern: 0 for pattern, _, _ in rules}
    misplaced = {pattern: [] for pattern, _, _ in rules}
    unruled = []
    bad_layers = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "M9":
                        bad_layers.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
            continue
        name = bterm.getName()
        rule = next((r for r in rules if fnmatch.fnmatchcase(name, r[0])), None)
        if rule is None:
            unruled.append(name)
            continue
        seen[rule[0]] += 1
        bpins = bterm.getBPins()
        if not bpins:
            misplaced[rule[0]].append(f"{name} has no pin")
            continue
        for bpin in bpins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    bad_layers.append(f"{name} on {layer}")
                pin_box = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                if not rule[1](side(pin_box), pin_box):
                    misplaced[rule[0]].append(f"{name} at ({pin_box[0]:.2f}, {pin_box[1]:.2f})")
    for pattern, _, where in rules:
        wrong = misplaced[pattern]
        report.item(f"pins/{pattern}", seen[pattern] > 0 and not wrong,
                    f"{seen[pattern]} pins, {where}" + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))
    report.item("pins/other", not unruled, f"{len(unruled)} pins outside the interfaces" +
                (f", first {unruled[0]}" if unruled else ""))
    report.item("pins/layers", not bad_layers,
                "signal pins on M1..M7, supply pins on M9" + (f"; first {bad_layers[0]}" if bad_layers else ""))

    # ROUTING LAYERS
    wrong_wires = []
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            # Via stacks leave short pads on the layers between, which are not straps
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and max(wire.getDX(), wire.getDY()) >= dbu:
                        supply_layers.add(wire.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layer = decoder.getLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    wrong_wires.append(f"{net.getName()} on {layer}")
                    break
            opcode = decoder.next()
    report.item("routing/signal_layers", not wrong_wires,
                "signal wires on M1..M7 only" + (f"; first {wrong_wires[0]}" if wrong_wires else ""))
    report.item("routing/supply_layers", bool(supply_layers) and supply_layers <= SUPPLY_LAYERS
                and {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= supply_layers,
                f"supply straps on {' '.join(sorted(supply_layers)) or 'nothing'} (plan M1 M2 M5 to M9, M4 in macros)")

    # SCAN
    plain = [inst.getName() for inst in cells if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    report.item("scan/flops", bool(scan) and not plain,
                f"{len(scan)} scan flops, {len(plain)} without a scan twin" + (f", first {plain[0]}" if plain else ""))
    open_enable = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
    report.item("scan/enable", not open_enable, f"{len(open_enable)} scan flops with SE open")
    check_chains(report, block, scan)


def check_chains(report, block, scan):
    stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"NOT CHECKED  scan/chains: the {len(scan)} SI pins are open, chains are not stitched yet")
        return

    def next_loads(net, seen):
        loads = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                loads.append(("flop", inst))
            elif master.startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        loads.extend(next_loads(out.getNet(), seen))
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                loads.append(("port", bterm.getName()))
        return loads

    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        end = None
        while net is not None:
            loads = next_loads(net, set())
            if len(loads) != 1:
                break
            kind, target = loads[0]
            if kind == "port":
                end = target
                break
            length += 1
            last = target
            qn = target.findITerm("QN")
            net = qn.getNet() if qn else None
            if length > len(scan):
                break
        ok = end == f"scan_out[{index}]" and length > 0
        if ok and last is not None and re.search(r"sample_q", last.getName()):
            ok = False
        report.item(f"scan/chain{index}", ok,
                    f"{length} flops, ends at {end}" + (f", last {last.getName()}" if last else ""))
        lengths.append(length)
    total = sum(lengths)
    report.item("scan/coverage", total == len(scan), f"{total} of {len(scan)} scan flops in chains")
    core_lengths = lengths[1:]
    if core_lengths and min(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        report.item("scan/balance", spread <= CHAIN_BALANCE,
                    f"clk_core chains {min(core_lengths)}..{max(core_lengths)} flops, spread {100 * spread:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, args.design, "--config", args.config]
        sys.exit(subprocess.call(command))

    for path in (args.design, args.config):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL: {path} not found")
            return 1

    report = Report()
    check_settings(report, read_settings(args.config))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.design)
    block = db.getChip().getBlock()
    check_design(report, block, read_settings(args.config))

    if report.failures:
        print(f"check_floorplan: FAIL: {report.failures} items failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
