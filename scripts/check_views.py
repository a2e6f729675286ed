#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

TOP = "tfe"
CORNERS = ("SS", "FF")
# Ports that constraints/func.sdc times against a clock. Clocks, resets and scan ports get no arc check.
TIMED_PORTS = [("trk_*", "clk_core"), ("res_*", "clk_core"), ("axi_*", "clk_cfg")]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def expected_clock(port):
    for pattern, clock in TIMED_PORTS:
        if fnmatch.fnmatchcase(port, pattern):
            return clock
    return None


def idle_ports(path):
    with open(path, "rb") as config:
        entries = tomllib.load(config).get("allow", [])
    return {name for entry in entries if entry.get("what") in ("constant_output", "unread_input")
            for name in entry.get("names", [])}


# LEF

def lef_pins(path):
    pins = {}
    supplies = set()
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = None
            elif name and words[0] == "DIRECTION":
                pins[name] = words[1].lower()
            elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif name and words[:2] == ["END", name]:
                name = None
    signals = {pin: direction for pin, direction in pins.items() if pin not in supplies}
    return signals, supplies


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
    inputs = 0
    outputs = 0
    for pin, data in sorted(pins.items()):
        clock = expected_clock(pin)
        if clock is None or pin in idle:
            continue
        kinds = {(timing_type, related) for timing_type, related, _ in data["arcs"]}
        wanted = []
        if data["direction"] == "input":
            inputs += 1
            wanted = [("setup_rising", "setup"), ("hold_rising", "hold")]
        elif data["direction"] == "output":
            outputs += 1
            wanted = [("rising_edge", "clock-to-output")]
        for kind, label in wanted:
            if (kind, clock) not in kinds:
                report.item(f"{corner}/arcs", False, f"{pin} has no {label} arc with {clock}")
                misses += 1
    if misses == 0:
        report.item(f"{corner}/arcs", True, f"setup and hold on {inputs} inputs, clock-to-output on {outputs} outputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="build/views")
    parser.add_argument("--signoff", default="signoff/tfe.toml")
    args = parser.parse_args()
    report = Report()

    paths = {"lef": f"{TOP}.lef", "netlist": f"{TOP}.v"}
    paths.update({corner: f"{TOP}_{corner}.lib" for corner in CORNERS})
    paths = {key: os.path.join(args.views, name) for key, name in paths.items()}
    for path in list(paths.values()) + [args.signoff]:
        if not os.path.exists(path):
            report.item("files", False, f"{path} not found")
    if report.failures:
        print("check_views: FAIL")
        return 1

    # Constant outputs and unread inputs stand in the sign-off configuration and have no arcs
    idle = idle_ports(args.signoff)
    print(f"Ports without arcs: {len(idle)}, from {args.signoff}")

    lef, supplies = lef_pins(paths["lef"])
    report.item("lef/supplies", bool(supplies), f"{' '.join(sorted(supplies)) or 'no'} supply pins")
    ports = netlist_ports(paths["netlist"])
    if ports is None:
        report.item("netlist", False, f"no module {TOP} in {paths['netlist']}")
    else:
        compare(report, "netlist", lef, ports)

    corner_pins = {}
    for corner in CORNERS:
        pins = liberty_pins(paths[corner])
        if pins is None:
            report.item(corner, False, f"no cell {TOP} in {paths[corner]}")
            continue
        # write_timing_model lists the supply ports as inputs, which is harmless while they have no arcs
        for supply in sorted(supplies & set(pins)):
            arcs = len(pins.pop(supply)["arcs"])
            report.item(f"{corner}/supplies", arcs == 0, f"{supply} listed with {arcs} arcs")
        compare(report, corner, lef, {pin: data["direction"] for pin, data in pins.items()})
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

    print(f"check_views: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
