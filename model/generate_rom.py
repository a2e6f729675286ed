import argparse
import json
import re
import sys
from pathlib import Path

from model import rom_model
from model.schedule import (
    DIVIDER_BUSY,
    FIELD_BUSY,
    MAX_STAGES,
    ROM_DEPTH,
    KernelGraph,
    ScheduleError,
    bundle_width,
    normalize_location,
    pack_bundle,
    schedule_kernel,
    store_liveness,
)

ROOT = Path(__file__).resolve().parent.parent
KERNEL_ORDER = ("SEED", "STEP", "PLANE", "FINAL")
TRANSITIONS = (("SEED", "STEP"), ("STEP", "PLANE"), ("PLANE", "STEP"), ("PLANE", "FINAL"))
REFERENCE_PLANES = 6
REFERENCE_STEPS = 2
BATCH = 8
TRACK_BUDGET = 4800


def package_lanes(path=ROOT / "rtl" / "tfe_pkg.sv"):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", path.read_text())
    if not match:
        raise ScheduleError(f"LANES not found in {path}")
    return int(match.group(1))


def load_program():
    from model import program

    return program


# SCHEDULE AND ROM
def build(program, lanes):
    for name in KERNEL_ORDER:
        if name not in program.KERNELS:
            raise ScheduleError(f"the program has no {name} kernel")
    live_out = store_liveness(program.KERNELS, program.STORE_MAP)
    schedules = {}
    for name in KERNEL_ORDER:
        graph = KernelGraph(program.KERNELS[name], program.STORE_MAP, program.CONSTANTS, live_out[name])
        schedules[name] = schedule_kernel(graph, lanes, REFERENCE_STEPS if name == "STEP" else 1)
    constant_names = schedules["SEED"].graph.constant_names
    constants = [program.CONSTANTS[name] for name in constant_names]
    constants += [0] * (16 - len(constants))
    kernels = {}
    bundles = []
    for name in KERNEL_ORDER:
        schedule = schedules[name]
        kernels[name] = {"base": len(bundles), "length": schedule.ii, "stages": schedule.stages}
        bundles.extend(schedule.bundles)
    if len(bundles) > ROM_DEPTH:
        raise ScheduleError(f"{len(bundles)} bundles do not fit the {ROM_DEPTH}-entry ROM")
    rom = {
        "lanes": lanes,
        "bundle_bits": bundle_width(lanes),
        "kernels": kernels,
        "constant_names": constant_names,
        "constants": constants,
        "bundles": bundles,
    }
    return schedules, rom


# CHECKS
def check_boundaries(schedules, gap=rom_model.KERNEL_GAP):
    """Divider and interpolator starts of the last iteration of a kernel against the first of the next."""
    problems = []
    for before, after in TRANSITIONS:
        first, second = schedules[before], schedules[after]
        for unit, spacing in (("divider", DIVIDER_BUSY), ("interpolator", FIELD_BUSY)):
            last = [slot for slot, bundle in enumerate(first.bundles) if bundle[unit]["start"]]
            early = [slot for slot, bundle in enumerate(second.bundles) if bundle[unit]["start"]]
            if last and early:
                distance = first.ii - max(last) + gap + min(early)
                if distance < spacing:
                    problems.append(f"{unit} starts {distance} cycles apart from {before} to {after}")
    if problems:
        raise ScheduleError("; ".join(problems))


def check(program, schedules, rom):
    locations = {name: normalize_location(loc) for name, loc in program.STORE_MAP.items()}
    for name in KERNEL_ORDER:
        schedule = schedules[name]
        kernel = program.KERNELS[name]
        if schedule.stages > MAX_STAGES:
            raise ScheduleError(f"{name}: {schedule.stages} stages, at most {MAX_STAGES}")
        repeats = 2 if name == "STEP" else 1
        for loaded in (8, 1, 3):
            rom_model.check_kernel(
                rom, kernel, locations, program.CONSTANTS, loaded, repeats, schedule.graph.live_out, plane=loaded % 8
            )
    check_boundaries(schedules)


# REPORT
def kernel_cycles(schedule, repeats, loaded=BATCH):
    slots = max(loaded, schedule.stages)
    return (repeats * slots + schedule.stages - 1) * schedule.ii


def track_cycles(schedules, planes=REFERENCE_PLANES, steps=REFERENCE_STEPS, loaded=BATCH):
    gap = rom_model.KERNEL_GAP
    runs = 2 + 2 * planes
    total = loaded * rom_model.LOAD_CYCLES
    total += kernel_cycles(schedules["SEED"], 1, loaded)
    total += planes * kernel_cycles(schedules["STEP"], steps, loaded)
    total += planes * kernel_cycles(schedules["PLANE"], 1, loaded)
    total += kernel_cycles(schedules["FINAL"], 1, loaded)
    total += runs * gap + rom_model.DRAIN_CYCLES + loaded * rom_model.UNLOAD_CYCLES
    return total, total / loaded


def report(schedules, lanes):
    lines = [f"LANES = {lanes}"]
    header = "kernel  II  S  ops terms packing divider interp rf_read rf_write st_read st_write regs spills"
    lines.append(header)
    for name in KERNEL_ORDER:
        s = schedules[name].statistics()
        lines.append(
            f"{name:<6} {s['ii']:>3} {s['stages']:>2} {s['ops']:>4} {s['terms']:>5} {s['packing']:>7.2f}"
            f" {s['divider']:>7.2f} {s['interpolator']:>6.2f} {s['rf_read']:>7.2f} {s['rf_write']:>8.2f}"
            f" {s['store_read']:>7.2f} {s['store_write']:>8.2f} {s['registers']:>4} {s['spills']:>6}"
        )
    batch, per_track = track_cycles(schedules)
    budget = TRACK_BUDGET / lanes
    verdict = "meets" if per_track <= budget else "misses"
    lines.append(
        f"reference batch {batch} cycles, {per_track:.1f} cycles per track, budget {budget:.0f}: {verdict}"
    )
    return "\n".join(lines)


# EMISSION
def emit(rom, lanes):
    width = rom["bundle_bits"]
    digits = (width + 3) // 4
    rom_lines = [
        "// Kernel bundle ROM generated by model/generate_rom.py, do not edit.",
        "module kernel_rom (",
        "  input logic [7:0] address,",
        "  output tfe_pkg::bundle_t bundle",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for address, bundle in enumerate(rom["bundles"]):
        bits = pack_bundle(bundle, lanes)
        if bits:
            rom_lines.append(f"      8'd{address}: bundle = {width}'h{bits:0{digits}x};")
    rom_lines += [
        "      default: bundle = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]

    def packed(values, bits):
        return "{" + ", ".join(f"{bits}'d{value}" for value in reversed(values)) + "}"

    kernels = [rom["kernels"][name] for name in KERNEL_ORDER]
    constants = [f"24'h{value & 0xFFFFFF:06x}" for value in reversed(rom["constants"])]
    table_lines = [
        "// Kernel and constant tables generated by model/generate_rom.py, do not edit.",
        "package kernel_table_pkg;",
        "",
        f"  localparam int ROM_LANES = {lanes};",
        "",
        "  // KERNELS (entry tfe_pkg::KERNEL_SEED to KERNEL_FINAL, 8 or 4 bits each)",
        f"  localparam logic [31:0] KERNEL_BASE = {packed([k['base'] for k in kernels], 8)};",
        f"  localparam logic [31:0] KERNEL_LENGTH = {packed([k['length'] for k in kernels], 8)};",
        f"  localparam logic [15:0] KERNEL_STAGES = {packed([k['stages'] for k in kernels], 4)};",
        "",
        "  // CONSTANTS (entry k in bits 24k + 23 to 24k)",
        "  localparam logic [383:0] CONSTANT_TABLE = {",
    ]
    for index, text in enumerate(constants):
        entry = 15 - index
        name = rom["constant_names"][entry] if entry < len(rom["constant_names"]) else "unused"
        separator = "," if index < 15 else ""
        table_lines.append(f"    {text}{separator}  // {entry} {name}")
    table_lines += ["  };", "", "endpackage", ""]

    (ROOT / "rtl" / "kernel_rom.sv").write_text("\n".join(rom_lines))
    (ROOT / "rtl" / "kernel_table_pkg.sv").write_text("\n".join(table_lines))
    (ROOT / "model" / "rom.json").write_text(rom_json(rom))


def rom_json(rom):
    lines = ['{"generated": "by model/generate_rom.py, do not edit",']
    for key in ("lanes", "bundle_bits", "kernels", "constant_names", "constants"):
        lines.append(f" {json.dumps(key)}: {json.dumps(rom[key])},")
    lines.append(' "bundles": [')
    for index, bundle in enumerate(rom["bundles"]):
        separator = "," if index < len(rom["bundles"]) - 1 else ""
        lines.append("  " + json.dumps(bundle, separators=(",", ":")) + separator)
    lines.append(" ]}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.generate_rom")
    parser.add_argument("--lanes", type=int, nargs="+", default=None)
    parser.add_argument("--emit", action="store_true", help="write the ROM for tfe_pkg::LANES")
    arguments = parser.parse_args(argv)
    target = package_lanes()
    lane_counts = arguments.lanes or [target]
    program = load_program()
    status = 0
    for lanes in lane_counts:
        schedules, rom = build(program, lanes)
        check(program, schedules, rom)
        print(report(schedules, lanes))
        print()
        if arguments.emit and lanes == target:
            emit(rom, lanes)
            print(f"wrote rtl/kernel_rom.sv, rtl/kernel_table_pkg.sv and model/rom.json for LANES = {lanes}")
    if arguments.emit and target not in lane_counts:
        print(f"error: --emit needs --lanes to include tfe_pkg::LANES = {target}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
