#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

CORNERS = ("SS", "FF")

# launching flop, first flop of its synchronizer
WIRES = {
    "request": ("u_config_crossing.request_q_reg", "u_config_crossing.u_request_sync.sample_q_reg"),
    "echo": ("u_config_crossing.core_echo_q_reg", "u_config_crossing.u_core_echo_sync.sample_q_reg"),
}

# The session takes the libraries and parasitics from sign-off's own timing script of the corner, and reads the
# database and SDC given here. Arrivals are read at the pins, so no exception of the SDC changes them.
SESSION = r"""
suppress_message STA 1212
foreach lib $::so::libs {
    read_liberty $lib
}
read_db {design}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
    set ::env($name) $value
}
read_sdc {sdc}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
report_worst_slack -max

puts "PERIOD [get_property [get_clocks clk_core] period]"
foreach {wire launch sample} [list {wires}] {
    set clock_pins [list [get_pins $launch/CLK] [get_pins $sample/CLK]]
    foreach pin $clock_pins {
        puts "CLOCK $wire [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
    set pin [get_pins $sample/D]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts "DATA $wire [get_full_name $pin] $early $late"
}
puts "DONE"
"""


# A run without extracted parasitics has nothing to measure.
CHECK = r"""
if {$::so::spef eq "" || ![file exists $::so::spef] || [file size $::so::spef] == 0} {
    puts "NO PARASITICS $::so::spef"
    exit 1
}
"""


def read_header(script):
    # the lines of sign-off's timing script that set its inputs, before it starts the run
    lines = []
    with open(script) as handle:
        for line in handle:
            if line.startswith("if {[catch {"):
                return "".join(lines)
            lines.append(line)
    return None


def measure(signoff, corner, design, sdc, threads, workdir):
    script = os.path.join(signoff, "timing", "func", corner, "sta.tcl")
    if not os.path.isfile(script):
        return None, f"{script} not found"
    header = read_header(script)
    if header is None or "::so::spef" not in header or "::so::libs" not in header:
        return None, f"{script} does not set the libraries and parasitics"

    wires = " ".join(f"{wire} {launch} {sample}" for wire, (launch, sample) in WIRES.items())
    session = header + CHECK + SESSION.replace("{design}", design).replace("{sdc}", sdc).replace("{wires}", wires)
    path = os.path.join(workdir, f"crossing_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(session)
    log = os.path.join(workdir, f"crossing_{corner}.log")
    with open(log, "w") as output:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), path],
                               stdout=output, stderr=subprocess.STDOUT)

    found = {"clock": {}, "data": {}, "period": None, "done": False}
    with open(log) as output:
        for line in output:
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "PERIOD":
                    found["period"] = float(words[1])
                elif words[0] == "CLOCK":
                    found["clock"][words[2]] = (float(words[3]), float(words[4]))
                elif words[0] == "DATA":
                    found["data"][words[1]] = (float(words[3]), float(words[4]))
                elif words[0] == "DONE":
                    found["done"] = True
                elif words[:2] == ["NO", "PARASITICS"]:
                    return None, f"no extracted parasitics at {' '.join(words[2:]) or 'the corner'}"
            except ValueError:
                return None, f"unreadable line in {log}: {line.strip()}"
    if code != 0 or not found["done"]:
        return None, f"the timing session did not finish (exit {code}), see {log}"
    if len(found["data"]) != len(WIRES) or len(found["clock"]) != 2 * len(WIRES):
        return None, f"arrivals missing in {log}"
    return found, log


def main():
    parser = argparse.ArgumentParser(
        description="Arrivals of the crossing's request and echo at their synchronizers, at SS and FF")
    parser.add_argument("--signoff", default="build/signoff/tfe", help="sign-off output folder of the run")
    parser.add_argument("--design", default="build/backend/eco_final.odb", help="routed database")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--bound", type=float, help="ps; default the clk_core period of the SDC")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--workdir", help="keeps the sessions and their logs")
    args = parser.parse_args()

    for path in (args.design, args.sdc):
        if not os.path.isfile(path):
            print(f"report_crossing: FAIL: {path} not found")
            return 1
    workdir = args.workdir or tempfile.mkdtemp(prefix="report_crossing_")
    os.makedirs(workdir, exist_ok=True)
    design = os.path.abspath(args.design)
    sdc = os.path.abspath(args.sdc)

    failures = 0
    for corner in CORNERS:
        found, note = measure(args.signoff, corner, design, sdc, args.threads, workdir)
        if found is None:
            print(f"FAIL  {corner}: {note}")
            failures += 1
            continue
        bound = args.bound if args.bound is not None else found["period"]

        # Each change is placed against the clock edge of its own first flop: late data with an early capture
        # clock, early data with a late one.
        position = {}
        for wire, (launch, sample) in WIRES.items():
            launch_early, launch_late = found["clock"][f"{launch}/CLK"]
            capture_early, capture_late = found["clock"][f"{sample}/CLK"]
            data_early, data_late = found["data"][wire]
            position[wire] = (data_early - capture_late, data_late - capture_early)
            print(f"{corner}  {wire:8s} launch clock {launch_early:6.1f} to {launch_late:6.1f} ps, "
                  f"at {sample}/D {data_early:6.1f} to {data_late:6.1f} ps, "
                  f"capture clock {capture_early:6.1f} to {capture_late:6.1f} ps")

        request_late = position["request"][1] - position["echo"][0]
        echo_late = position["echo"][1] - position["request"][0]
        difference = max(request_late, echo_late)
        ok = difference < bound
        print(f"{'PASS' if ok else 'FAIL'}  {corner} difference {difference:.1f} ps (request after echo "
              f"{request_late:.1f}, echo after request {echo_late:.1f}), bound {bound:g} ps")
        failures += not ok

    if failures:
        print(f"report_crossing: FAIL: {failures} corners failed")
        return 1
    print("report_crossing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
