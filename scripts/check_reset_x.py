#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = pathlib.Path("tests/reset/reset_x_tb.sv")
MODELS = pathlib.Path("tb/models")
MINIMUM_VERSION = 13


def fail(text):
    print("check_reset_x: FAIL: %s" % text)
    return 1


def tail(path, count=20):
    lines = path.read_text(errors="replace").splitlines()
    for line in lines[-count:]:
        print("  " + line)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of both resets of tfe in Icarus Verilog.")
    parser.add_argument("--rtl", default="rtl", help="directory of the RTL under test, from the repository root")
    parser.add_argument("--build", default="build/reset_x", help="build directory, from the repository root")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the compile and for the run")
    args = parser.parse_args()

    os.chdir(ROOT)

    # SIMULATOR
    # vvp is taken from beside iverilog, because a compiled image runs only under its own version.
    iverilog = shutil.which("iverilog")
    if iverilog is None:
        return fail("iverilog not found")
    vvp = pathlib.Path(iverilog).with_name("vvp")
    if not vvp.is_file():
        return fail("vvp not found beside %s" % iverilog)
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.search(r"version (\d+)\.", version[0]) if version else None
    if match is None or int(match.group(1)) < MINIMUM_VERSION:
        return fail("Icarus Verilog %d or later needed, found %s" % (MINIMUM_VERSION, version[0] if version else "nothing"))
    print("check_reset_x: %s (%s)" % (version[0], iverilog))

    # SOURCES IN DESIGN ORDER
    rtl = pathlib.Path(args.rtl)
    models = sorted(MODELS.glob("*.sv"))
    design = json.loads(pathlib.Path("design.json").read_text())
    sources = [rtl / pathlib.Path(name).name for name in design["files"]]
    missing = [str(path) for path in [BENCH] + sources + models if not path.is_file()]
    if missing:
        return fail("%d sources missing, first %s" % (len(missing), missing[0]))
    if not models:
        return fail("no macro or clock gate models in tb/models")

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "reset_x.vvp"
    compile_log = build / "compile.log"
    run_log = build / "run.log"
    for path in (image, compile_log, run_log):
        if path.exists():
            path.unlink()

    # COMPILE
    # The bench goes first so that its timescale covers the RTL, which has none.
    command = [iverilog, "-g2012", "-s", "reset_x_tb", "-o", str(image), str(BENCH)]
    command += [str(path) for path in sources + models]
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail("compile timed out after %d s" % args.timeout)
    if result.returncode != 0 or not image.is_file():
        tail(compile_log)
        return fail("iverilog exited with %d (%s)" % (result.returncode, compile_log))

    # RUN
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([str(vvp), "-n", str(image)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail("simulation timed out after %d s" % args.timeout)
    lines = run_log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("ERROR", "NOTE", "reset_x:")):
            print(line)
    if result.returncode != 0:
        return fail("vvp exited with %d (%s)" % (result.returncode, run_log))
    if "reset_x: done" not in lines:
        tail(run_log)
        return fail("simulation did not reach its end (%s)" % run_log)

    errors = [line for line in lines if line.startswith("ERROR")]
    summary = [line for line in lines if line.startswith("reset_x:") and "checks" in line]
    if errors or not summary or " 0 errors" not in summary[0]:
        return fail("unknown or active control outputs after reset, RTL from %s" % rtl)
    print("check_reset_x: PASS: control outputs known after every reset, RTL from %s" % rtl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
