#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SOURCES = [ROOT / "rtl" / "reset_synchronizer.sv", HERE / "synchronizer_model.sv", HERE / "crossing_harness.sv"]

# Drift slips the clk_cfg period to one or three clk_core edges once in eight periods, so the
# specified reset spans seven clk_core edges. Two bounds of the properties are looser there.
DRIFT = {"SLIP_CFG_EDGES": 8, "RESET_CORE_EDGES": 7, "RECENT_CFG_EDGES": 2, "BLOCK_CFG_EDGES": 5}

# run, patch applied to a copy of rtl/config_crossing.sv, harness parameters, expected result
DESIGNS = [
    ("rtl", None, {}, "PASS"),
    ("without_armed", "without_armed.patch", {}, "PASS"),
    ("without_armed_drift", "without_armed.patch", DRIFT, "FAIL"),
    ("without_echo", "without_echo.patch", {}, "FAIL"),
]
# with --drift, about 26 minutes
SLOW = [("rtl_drift", None, DRIFT, "PASS")]


# RUN FOLDER
def prepare(folder, patch, parameters, timeout):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for source in SOURCES:
        shutil.copy(source, folder / source.name)
    crossing = folder / "config_crossing.sv"
    shutil.copy(ROOT / "rtl" / "config_crossing.sv", crossing)
    if patch:
        result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", str(crossing), str(HERE / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")

    # sby stops the engine itself and reports TIMEOUT
    text = (HERE / "crossing.sby").read_text().replace("../../rtl/", "")
    text = text.replace("[options]\n", f"[options]\ntimeout {timeout}\n", 1)
    settings = "".join(f" -chparam {name} {value}" for name, value in parameters.items())
    text = text.replace("prep -top crossing_harness", f"hierarchy -top crossing_harness{settings}\n"
                        "prep -top crossing_harness", 1)
    (folder / "crossing.sby").write_text(text)


# PROOF
def prove(folder, timeout, task="prove"):
    start = time.monotonic()
    with open(folder / f"{task}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "crossing.sby", task], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    seconds = time.monotonic() - start

    status_file = folder / f"crossing_{task}" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    lines = (folder / f"{task}.log").read_text().splitlines()
    failed = sorted({line.split("failed assertion ")[1].split()[0].split(".")[-1]
                     for line in lines if "failed assertion " in line})
    engines = sorted({line.split("summary: ")[1].split(" returned")[0]
                      for line in lines if " returned " in line and "summary: engine" in line})
    return status, seconds, failed, engines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the configuration crossing's reset outcomes with "
                                                 "SymbiYosys on the RTL and on patched copies.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof")
    parser.add_argument("--drift", action="store_true", help="also prove the RTL with drift")
    parser.add_argument("--search", type=int, metavar="DEPTH",
                        help="only search the checkout's RTL with drift for a counterexample up to DEPTH steps")
    args = parser.parse_args(argv)

    # BOUNDED SEARCH
    # A bounded search proves nothing. It serves as a test of the RTL as it stands, such as a patched copy,
    # and it passes only where the engine reached the depth without a counterexample.
    if args.search:
        folder = args.out / "search_drift"
        prepare(folder, None, DRIFT, args.timeout)
        text = (folder / "crossing.sby").read_text().replace("bmc: depth 120", f"bmc: depth {args.search}")
        (folder / "crossing.sby").write_text(text)
        status, seconds, properties, engines = prove(folder, args.timeout, "bmc")
        print(f"search with drift to {args.search} steps: {status} in {seconds:.0f} s; "
              f"{' '.join(properties) or 'no property failed'}")
        if status == "FAIL":
            print(f"crossing counterexample: {' '.join(properties)}")
        return 0 if status == "PASS" else 1

    chosen = DESIGNS + (SLOW if args.drift else [])
    for name, patch, parameters, _ in chosen:
        prepare(args.out / name, patch, parameters, args.timeout)

    # One engine for each run, so four threads at most
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(prove, args.out / name, args.timeout) for name, _, _, _ in chosen}
        results = {name: future.result() for name, future in futures.items()}

    # Only PASS and FAIL are decided. UNKNOWN, TIMEOUT and ERROR never match an expectation.
    passed = 0
    failed = 0
    print(f"{'run':20} {'expected':9} {'result':8} {'time':>7}  engine, failed properties")
    for name, _, _, expected in chosen:
        status, seconds, properties, engines = results[name]
        good = status == expected
        passed += good
        failed += not good
        note = "" if good else "  (not as expected)"
        print(f"{name:20} {expected:9} {status:8} {seconds:6.0f}s  {', '.join(engines) or '-'}; "
              f"{' '.join(properties) or 'none'}{note}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
