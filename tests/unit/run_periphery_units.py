#!/usr/bin/env python3

import argparse
import pathlib
import shutil
import subprocess
import sys

BENCHES = {
    "axi_crossing_tb": [
        "rtl/tfe_pkg.sv",
        "tb/models/ICGx1_ASAP7_75t_R.sv",
        "rtl/synchronizer.sv",
        "rtl/reset_synchronizer.sv",
        "rtl/clock_gate.sv",
        "rtl/axi_slave.sv",
        "rtl/config_crossing.sv",
        "rtl/config_registers.sv",
        "tests/unit/axi_crossing_tb.sv",
    ],
    "track_input_tb": [
        "rtl/reset_synchronizer.sv",
        "rtl/track_input.sv",
        "tests/unit/track_input_tb.sv",
    ],
}

# The crossing bench again with a synchronizer model that takes a changing level one edge late at
# random: at the specified clocks from two start offsets, and with clk_core slower than clk_cfg, so
# that a one-cycle cfg reset is shorter than a clk_core cycle.
SKEW_BENCH = "axi_crossing_tb"
SKEW_SOURCES = [("tests/unit/synchronizer_skew.sv" if source == "rtl/synchronizer.sv" else source)
                for source in BENCHES[SKEW_BENCH]]
SKEW_RUNS = [
    ["+cfg_offset_ps=317"],
    ["+cfg_offset_ps=901", "+late_percent=25"],
    ["+core_half_ps=1400", "+cfg_offset_ps=517", "+ratio_free"],
]


def run_bench(name, sources, rtl_dir, build_dir, seed, runs=((),), label=None):
    label = label or name
    work = build_dir / label
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = []
    for source in sources:
        path = pathlib.Path(source)
        if path.parts[0] == "rtl":
            path = rtl_dir / pathlib.Path(*path.parts[1:])
        files.append(str(path))

    build = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--assert", "--output-split", "0", "--output-split-cfuncs", "0",
        "--top-module", name,
        "--Mdir", str(work / "obj"), "-o", name,
    ] + files
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"{label}: BUILD FAILED (see {work / 'build.log'})")
        return False

    passed = True
    for number, plusargs in enumerate(runs):
        if len(runs) > 1:
            print(f"{label}: run {number} {' '.join(plusargs)}")
        command = [str(work / "obj" / name), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + list(plusargs)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            print(f"{label}: TIMEOUT")
            passed = False
            continue
        output = result.stdout + result.stderr
        (work / f"run{number}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        mismatches = [line for line in lines
                      if line.startswith("MISMATCH") or "Assertion failed" in line or line.startswith("%Error")]
        for line in mismatches[:20]:
            print(f"{label}: {line}")
        if len(mismatches) > 20:
            print(f"{label}: {len(mismatches) - 20} more mismatches in {work / f'run{number}.log'}")
        run_passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "TEST PASS"
        summary = [line for line in lines if not line.startswith("MISMATCH")][-3:]
        for line in summary:
            print(f"{label}: {line}")
        passed = passed and run_passed
    print(f"{label}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build and run the periphery unit testbenches.")
    parser.add_argument("--rtl", default="rtl", help="directory of the RTL sources")
    parser.add_argument("--build", default="build/units", help="build directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    arguments = parser.parse_args()

    rtl_dir = pathlib.Path(arguments.rtl)
    build_dir = pathlib.Path(arguments.build)
    failed = []
    for name in arguments.benches:
        if name not in BENCHES:
            print(f"unknown bench {name}")
            failed.append(name)
            continue
        if not run_bench(name, BENCHES[name], rtl_dir, build_dir, arguments.seed):
            failed.append(name)
        if name == SKEW_BENCH:
            label = f"{name} (synchronizer skew)"
            if not run_bench(name, SKEW_SOURCES, rtl_dir, build_dir, arguments.seed, SKEW_RUNS, "axi_crossing_skew"):
                failed.append(label)

    if failed:
        print("FAILED: " + " ".join(failed))
        return 1
    print("ALL PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
