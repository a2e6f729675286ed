#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 8
CORE_CHAINS = range(1, CHAINS)
BALANCE = 0.10
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("LVT", "RVT", "SLVT")


def cell_models(workdir):
    """Verilog models of the standard cells, made by Yosys from the SS Liberty. The clock gate is left out by
    Yosys and comes from the project's own model."""
    path = os.path.join(workdir, "cells.v")
    if os.path.exists(path):
        return path
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in VTS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} SS Liberty in {lib_dir}")
            libraries.append(found[0])
    commands = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    raw = path + ".raw"
    subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {raw}"], check=True)
    with open(raw) as handle:
        text = handle.read()
    text = re.sub(r"\nmodule ICG\w+\(.*?\nendmodule\n", "\n", text, flags=re.S)
    with open(path, "w") as handle:
        handle.write(text)
    os.remove(raw)
    return path


CLOCK_GATE = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def clock_gate_models(netlist, models, workdir):
    """Models of the clock gates in the netlist that tb/models lacks, such as a gate that the ECO moved to another
    Vt: the same latch and AND as the project's own models, written for each name."""
    known = set()
    for model in models:
        with open(model) as handle:
            known.update(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(ICG\w+)\s", handle.read(), flags=re.M))
    path = os.path.join(workdir, "clock_gates.v")
    with open(path, "w") as handle:
        handle.write("// Written by tests/scan/run_scan_shift.py\n")
        for name in sorted(used - known):
            handle.write(CLOCK_GATE.format(name=name))
    return path


def simulate(netlist, workdir):
    models = sorted(glob.glob("tb/models/*.sv"))
    models.append(clock_gate_models(netlist, models, workdir))
    build = os.path.join(workdir, "obj")
    log = os.path.join(workdir, "scan_shift.log")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-CFLAGS", "-O1",
               cell_models(workdir), *models, netlist, "tests/scan/scan_shift_tb.sv"]
    with open(log, "w") as output:
        if subprocess.call(command, stdout=output, stderr=subprocess.STDOUT) != 0:
            return None, log
        if subprocess.call([os.path.join(build, "Vscan_shift_tb")], stdout=output, stderr=subprocess.STDOUT) != 0:
            return None, log
    sent = {}
    received = {}
    done = False
    with open(log) as output:
        for line in output:
            words = line.split()
            if len(words) == 3 and words[0] == "SENT":
                sent[int(words[1])] = words[2]
            elif len(words) == 3 and words[0] == "RECEIVED":
                received[int(words[1])] = words[2]
            elif line.startswith("SHIFT DONE"):
                done = True
    return (sent, received) if done else None, log


def chain_length(sent, received, minimum_window=400):
    """The delay at which the chain returns what went in, inverted once for every flop, or None."""
    cycles = len(sent)
    for delay in range(1, cycles - minimum_window):
        invert = delay % 2
        if all(received[t] in "01" and int(received[t]) == int(sent[t - delay]) ^ invert
               for t in range(delay, cycles)):
            return delay
    return None


def expected_lengths(path):
    lengths = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain = int(line.split("\t")[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a tfe netlist (Verilator)")
    parser.add_argument("netlist", nargs="?", default="build/backend/final.v")
    parser.add_argument("--chains", help="chain table written by the stitching stage, for the expected lengths")
    parser.add_argument("--workdir", default="build/backend/scan_sim")
    args = parser.parse_args()

    for path in [args.netlist, "tests/scan/scan_shift_tb.sv"] + ([args.chains] if args.chains else []):
        if not os.path.exists(path):
            print(f"scan_shift: FAIL: {path} not found")
            return 1
    os.makedirs(args.workdir, exist_ok=True)

    with open(args.netlist) as handle:
        scan_flops = len(re.findall(r"^\s*SDFH\w+\s", handle.read(), flags=re.M))
    result, log = simulate(args.netlist, args.workdir)
    if result is None:
        print(f"scan_shift: FAIL: the simulation did not finish, see {log}")
        return 1
    sent, received = result
    expected = expected_lengths(args.chains) if args.chains else {}

    failures = 0
    lengths = {}
    for chain in range(CHAINS):
        if chain not in sent or chain not in received:
            print(f"FAIL  chain {chain}: no output")
            failures += 1
            continue
        length = chain_length(sent[chain], received[chain])
        if length is None:
            print(f"FAIL  chain {chain}: scan_out[{chain}] never repeats what entered scan_in[{chain}]")
            failures += 1
            continue
        lengths[chain] = length
        ok = chain not in expected or expected[chain] == length
        print(f"{'PASS' if ok else 'FAIL'}  chain {chain}: {length} flops"
              + (f" (stitched {expected[chain]})" if chain in expected else ""))
        failures += not ok

    total = sum(lengths.values())
    ok = total == scan_flops
    print(f"{'PASS' if ok else 'FAIL'}  coverage: {total} of {scan_flops} scan flops shifted")
    failures += not ok
    core = [lengths[chain] for chain in CORE_CHAINS if chain in lengths]
    if len(core) == len(CORE_CHAINS):
        spread = (max(core) - min(core)) / max(core)
        ok = spread <= BALANCE
        print(f"{'PASS' if ok else 'FAIL'}  balance: clk_core chains {min(core)}..{max(core)}, spread {100 * spread:.1f}%")
        failures += not ok

    if failures:
        print(f"scan_shift: FAIL: {failures} items failed")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
