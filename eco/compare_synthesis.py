#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_netlist(path):
    cells = collections.Counter()
    registers = set()
    ports = set()
    with open(path) as stream:
        for line in stream:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.add(f"{direction} {name}")
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.add(f"{direction} {name}[{bit}]")
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
                continue
            master, name = match.groups()
            cells[master] += 1
            if master.startswith(("DFF", "SDF")):
                registers.add(name.lstrip("\\"))
    if not cells or not registers or not ports:
        sys.exit(f"FAIL: {path}: no cells, registers or ports read")
    return cells, registers, ports


def main():
    parser = argparse.ArgumentParser(description="Registers, ports and cell counts of two synthesized netlists")
    parser.add_argument("old", help="the start's synthesized netlist")
    parser.add_argument("new", help="the new RTL's synthesized netlist")
    args = parser.parse_args()

    old_cells, old_registers, old_ports = read_netlist(args.old)
    new_cells, new_registers, new_ports = read_netlist(args.new)

    # CELLS
    old_total = sum(old_cells.values())
    new_total = sum(new_cells.values())
    print(f"cells: {old_total} in {args.old}, {new_total} in {args.new} ({new_total - old_total:+d})")
    print(f"registers: {len(old_registers)} and {len(new_registers)}")

    # PORTS AND REGISTERS
    for title, old, new in (("port", old_ports, new_ports), ("register", old_registers, new_registers)):
        for name in sorted(new - old, key=natural):
            print(f"added {title}: {name}")
        for name in sorted(old - new, key=natural):
            print(f"removed {title}: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
