#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import struct
import sys
import tomllib

TOP = "tfe"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_cfg")

# Related clock of every port in the func model, first match wins. Scan chain 0 runs on clk_cfg. The resets
# have a setup arc only, and scan_en is held at 0 in func, so it has none.
PORT_CLOCKS = [
    ("clk_*", None, "clock"),
    ("rst_core_n", "clk_core", "setup"),
    ("rst_cfg_n", "clk_cfg", "setup"),
    ("scan_en", None, "none"),
    ("scan_in[0]", "clk_cfg", "data"),
    ("scan_out[0]", "clk_cfg", "data"),
    ("scan_*", "clk_core", "data"),
    ("trk_*", "clk_core", "data"),
    ("res_*", "clk_core", "data"),
    ("axi_*", "clk_cfg", "data"),
]

# Pin groups by edge, with the flow/config.tcl range that places them (from the core's southwest corner)
PIN_EDGES = [
    ("trk_*", "west", "track_pins_y"),
    ("res_*", "east", "result_pins_y"),
    ("axi_*", "south", "axi_pins_x"),
    ("clk_*", "south", "corner_pins_x"),
    ("rst_*", "south", "corner_pins_x"),
    ("scan_*", "south", "corner_pins_x"),
]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"

# Layers that the GDS must carry, by their names in the platform's layer map
GDS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "DIEAREA"]
LAYER_MAP = "platforms/asap7/KLayout/asap7.lyt"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def matches(port, pattern):
    return port == pattern or fnmatch.fnmatchcase(port, pattern)


def expected_clock(port):
    for pattern, clock, kind in PORT_CLOCKS:
        if matches(port, pattern):
            return clock, kind
    return None, None


def idle_ports(path):
    with open(path, "rb") as config:
        entries = tomllib.load(config).get("allow", [])
    return {name for entry in entries if entry.get("what") in ("constant_output", "unread_input")
            for name in entry.get("names", [])}


# LEF

def lef_view(path):
    pins = {}
    supplies = set()
    shapes = {}
    obstructions = {}
    size = None
    name = None
    layer = None
    in_obstructions = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = None
                shapes[name] = []
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (name or in_obstructions):
                rect = tuple(float(value) for value in words[1:5])
                if name:
                    shapes[name].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif name and words[0] == "DIRECTION":
                pins[name] = words[1].lower()
            elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif name and words[:2] == ["END", name]:
                name = None
            elif in_obstructions and words == ["END"]:
                in_obstructions = False
    signals = {pin: direction for pin, direction in pins.items() if pin not in supplies}
    return {"size": size, "signals": signals, "supplies": supplies, "shapes": shapes, "obstructions": obstructions}


# FLOORPLAN SETTINGS

def floorplan_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))\s*$", line)
            if match:
                name, listed, single = match.groups()
                settings[name] = listed.split() if listed is not None else single
    return settings


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') for token in TOKEN.findall(text)]
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            position += 1
        elif following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [word for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attrs"][token] = " ".join(args)
            position = close + 2 if after in ("{", ";") else close + 1
        else:
            position += 1
    return root


def liberty_pins(path):
    root = liberty_groups(path)
    cells = [group for library in root["groups"] for group in library["groups"] if group["type"] == "cell"]
    cell = next((cell for cell in cells if cell["args"] == [TOP]), None)
    if cell is None:
        return None
    pins = {}
    for group in cell["groups"]:
        members = []
        if group["type"] == "pin":
            members = [(group, None)]
        elif group["type"] == "bus":
            members = [(pin, group["attrs"].get("direction")) for pin in group["groups"] if pin["type"] == "pin"]
        for pin, bus_direction in members:
            arcs = []
            for timing in pin["groups"]:
                if timing["type"] == "timing":
                    rise = next((table for table in timing["groups"] if table["type"] == "cell_rise"), None)
                    arcs.append((timing["attrs"].get("timing_type"), timing["attrs"].get("related_pin"), rise))
            pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction", bus_direction), "arcs": arcs}
    return pins


def output_delays(pins):
    delays = {}
    for pin, data in pins.items():
        for timing_type, _, rise in data["arcs"]:
            if timing_type == "rising_edge" and rise and "values" in rise["attrs"]:
                delays[pin] = float(rise["attrs"]["values"].split(",")[0])
    return delays


# NETLIST

def netlist_ports(path):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    for statement in match.group(1).split(";"):
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)$", " ".join(statement.split()))
        if not declaration:
            continue
        direction, high, low, name = declaration.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# GDS

def platform_layers(path):
    with open(path) as technology:
        text = technology.read()
    entries = re.findall(r"'(\S+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


# Walks the structure's records from its STRNAME until it has seen every wanted layer or its ENDSTR
def gds_layers(path, cell, wanted):
    with open(path, "rb") as gds:
        data = gds.read()
    if data[2:4] != b"\x00\x02":
        return None
    name = cell.encode()
    name += b"\0" * (len(name) % 2)
    start = data.find(struct.pack(">HH", 4 + len(name), 0x0606) + name)
    if start < 0:
        return None
    layers = set()
    layer = None
    position = start
    while position < len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or record == 0x0700:
            break
        if record == 0x0D02:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif record in (0x0E02, 0x1602):
            layers.add((layer, struct.unpack_from(">h", data, position + 4)[0]))
            if wanted <= layers:
                break
        position += length
    return layers


# SPEF

def spef_summary(path):
    design = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    return design, nets


# CHECKS

def compare(report, view, lef, other):
    name = f"{view} against lef"
    missing = sorted(set(lef) - set(other))
    extra = sorted(set(other) - set(lef))
    turned = sorted(pin for pin in set(lef) & set(other) if lef[pin] != other[pin])
    for pin in missing:
        report.item(name, False, f"{pin} is in the LEF only")
    for pin in extra:
        report.item(name, False, f"{pin} is missing from the LEF")
    for pin in turned:
        report.item(name, False, f"{pin} is {other[pin]}, {lef[pin]} in the LEF")
    if not (missing or extra or turned):
        report.item(name, True, f"{len(lef)} pins with the same directions")


def check_arcs(report, corner, pins, idle):
    misses = 0
    counts = {"data": 0, "setup": 0, "clock": 0, "none": 0}
    for pin, data in sorted(pins.items()):
        clock, kind = expected_clock(pin)
        if kind is None:
            report.item(f"{corner}/arcs", False, f"{pin} belongs to no port group")
            misses += 1
            continue
        if pin in idle:
            continue
        counts[kind] += 1
        arcs = {(timing_type, related) for timing_type, related, _ in data["arcs"]}
        wanted = []
        if kind == "clock":
            wanted = [("max_clock_tree_path", None, "insertion delay")]
        elif kind == "setup":
            wanted = [("setup_rising", clock, "setup")]
        elif kind == "data" and data["direction"] == "input":
            wanted = [("setup_rising", clock, "setup"), ("hold_rising", clock, "hold")]
        elif kind == "data":
            wanted = [("rising_edge", clock, "clock-to-output")]
        for timing_type, related, label in wanted:
            if (timing_type, related) not in arcs:
                report.item(f"{corner}/arcs", False, f"{pin} has no {label} arc" + (f" with {related}" if related else ""))
                misses += 1
        others = {related for _, related in arcs if related and related != clock}
        if others:
            report.item(f"{corner}/arcs", False, f"{pin} has arcs with {' '.join(sorted(others))}, expected {clock}")
            misses += 1
    if misses == 0:
        report.item(f"{corner}/arcs", True, f"{counts['data']} data ports, {counts['setup']} resets and {counts['clock']} "
                    f"clocks with their own clock's arcs, {counts['none']} held constant")


def check_layers(report, lef):
    misses = []
    for pin, shapes in sorted(lef["shapes"].items()):
        layers = {layer for layer, _ in shapes}
        if not shapes:
            misses.append(f"{pin} has no shapes")
        elif pin in lef["supplies"] and layers != {SUPPLY_LAYER}:
            misses.append(f"supply {pin} on {' '.join(sorted(layers))}, not {SUPPLY_LAYER}")
    for miss in misses:
        report.item("lef/layers", False, miss)
    if not misses:
        report.item("lef/layers", bool(lef["supplies"]),
                    f"supply pins {' '.join(sorted(lef['supplies'])) or 'missing'} on {SUPPLY_LAYER}")

    width, height = lef["size"] or (0.0, 0.0)
    obstructions = lef["obstructions"]
    for layer in OBSTRUCTED_LAYERS:
        whole = any(x0 <= 0 and y0 <= 0 and x1 >= width - 1e-3 and y1 >= height - 1e-3
                    for x0, y0, x1, y1 in obstructions.get(layer, []))
        report.item("lef/obstructions", whole, f"{layer} {'covers' if whole else 'does not cover'} the die")
    straps = obstructions.get(STRAP_LAYER, [])
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in straps)
    partial = bool(straps) and area < 0.5 * width * height
    report.item("lef/obstructions", partial,
                f"{len(straps)} {STRAP_LAYER} rectangles over {area / max(width * height, 1e-9):.0%} of the die")
    extra = sorted(set(obstructions) - set(OBSTRUCTED_LAYERS) - {STRAP_LAYER})
    report.item("lef/obstructions", not extra, f"other layers obstructed: {' '.join(extra) or 'none'}")


def check_edges(report, lef, settings):
    width, height = lef["size"] or (0.0, 0.0)
    margin = float(settings["die_margin"])
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"]}
    misses = []
    counts = {}
    for pin in sorted(lef["signals"]):
        group = next(((edge, setting) for pattern, edge, setting in PIN_EDGES if matches(pin, pattern)), None)
        if group is None:
            misses.append(f"{pin} belongs to no pin group")
            continue
        edge, setting = group
        low, high = (float(value) + margin for value in settings[setting])
        for layer, (x0, y0, x1, y1) in lef["shapes"][pin]:
            touches = {"west": x0 <= 1e-3, "east": x1 >= width - 1e-3, "south": y0 <= 1e-3}[edge]
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            if layer != layers[edge]:
                misses.append(f"{pin} on {layer}, the {edge} edge's pins are on {layers[edge]}")
            if not touches:
                misses.append(f"{pin} at ({x0:.3f}, {y0:.3f}) is not on the {edge} edge")
            elif not low - 1e-3 <= along <= high + 1e-3:
                misses.append(f"{pin} at {along:.3f} lies outside {setting}, {low:.3f} to {high:.3f} um")
        counts[edge] = counts.get(edge, 0) + 1
    for miss in misses[:20]:
        report.item("lef/edges", False, miss)
    if len(misses) > 20:
        report.item("lef/edges", False, f"... and {len(misses) - 20} more")
    if not misses:
        report.item("lef/edges", True, ", ".join(f"{count} pins {edge}" for edge, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="build/views")
    parser.add_argument("--signoff", default="signoff/tfe.toml")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()
    report = Report()

    # FILES
    paths = {"lef": f"{TOP}.lef", "netlist": f"{TOP}.v", "gds": f"{TOP}.gds"}
    paths.update({corner: f"{TOP}_{corner}.lib" for corner in CORNERS})
    paths.update({f"spef_{corner}": f"{TOP}_{corner}.spef" for corner in CORNERS})
    paths.update({f"sdc_{mode}": f"{TOP}_{mode}.sdc" for mode in MODES})
    paths = {key: os.path.join(args.views, name) for key, name in paths.items()}
    layer_map = os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME is not set"), LAYER_MAP)
    for path in list(paths.values()) + [args.signoff, args.config, layer_map]:
        if not os.path.exists(path):
            report.item("files", False, f"{path} not found")
        elif os.path.getsize(path) == 0:
            report.item("files", False, f"{path} is empty")
    if report.failures:
        print("check_views: FAIL")
        return 1
    report.item("files", True, f"{len(paths)} views present and not empty")

    # Constant outputs and unread inputs stand in the sign-off configuration and have no arcs
    idle = idle_ports(args.signoff)
    print(f"Ports without arcs: {len(idle)}, from {args.signoff}")

    # LEF AND NETLIST
    lef = lef_view(paths["lef"])
    if lef["size"] is None:
        report.item("lef", False, f"no SIZE in {paths['lef']}")
        print("check_views: FAIL")
        return 1
    check_layers(report, lef)
    check_edges(report, lef, floorplan_settings(args.config))
    ports = netlist_ports(paths["netlist"])
    if ports is None:
        report.item("netlist", False, f"no module {TOP} in {paths['netlist']}")
    else:
        compare(report, "netlist", lef["signals"], ports)

    # LIBERTY
    corner_pins = {}
    for corner in CORNERS:
        pins = liberty_pins(paths[corner])
        if pins is None:
            report.item(corner, False, f"no cell {TOP} in {paths[corner]}")
            continue
        # write_timing_model lists the supply ports as inputs, which is harmless while they have no arcs
        for supply in sorted(lef["supplies"] & set(pins)):
            arcs = len(pins.pop(supply)["arcs"])
            report.item(f"{corner}/supplies", arcs == 0, f"{supply} listed with {arcs} arcs")
        compare(report, corner, lef["signals"], {pin: data["direction"] for pin, data in pins.items()})
        check_arcs(report, corner, pins, idle)
        corner_pins[corner] = pins

    # A view written with both corners loaded gets the slow clock-to-output at FF too
    if len(corner_pins) == 2:
        slow = output_delays(corner_pins["SS"])
        fast = output_delays(corner_pins["FF"])
        both = sorted(set(slow) & set(fast))
        slower = [pin for pin in both if fast[pin] >= slow[pin]]
        for pin in slower:
            report.item("FF against SS", False, f"{pin} clock-to-output {fast[pin]:.1f} ps at FF, {slow[pin]:.1f} at SS")
        if not slower:
            report.item("FF against SS", bool(both), f"clock-to-output faster at FF on {len(both)} outputs")

    # PARASITICS AND CONSTRAINTS
    net_counts = set()
    for corner in CORNERS:
        design, nets = spef_summary(paths[f"spef_{corner}"])
        report.item(f"{corner}/spef", design == TOP and nets > 0, f"design {design}, {nets} nets")
        net_counts.add(nets)
    report.item("spef", len(net_counts) == 1, "SS and FF carry the same nets")
    for mode in MODES:
        with open(paths[f"sdc_{mode}"]) as sdc:
            text = sdc.read()
        clocks = set(re.findall(r"create_clock\s.*\[get_ports\s+(\w+)\]", text))
        report.item(f"sdc/{mode}", clocks == set(CLOCKS), f"clocks on {' '.join(sorted(clocks)) or 'no ports'}")

    # GDS
    mapped = platform_layers(layer_map)
    wanted = {name: mapped.get(name) for name in GDS_LAYERS}
    unmapped = sorted(name for name, pair in wanted.items() if pair is None)
    layers = gds_layers(paths["gds"], TOP, {pair for pair in wanted.values() if pair})
    if unmapped:
        report.item("gds", False, f"{layer_map} maps no {' '.join(unmapped)}")
    elif layers is None:
        report.item("gds", False, f"no structure {TOP} in {paths['gds']}")
    else:
        missing = [f"{name} ({pair[0]}/{pair[1]})" for name, pair in wanted.items() if pair not in layers]
        report.item("gds", not missing, f"structure {TOP} lacks {' '.join(missing)}" if missing
                    else f"structure {TOP} carries {' '.join(GDS_LAYERS)} on the platform's layers")

    print(f"check_views: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
