#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

from sta_session import prologue

CORNERS = ("SS", "FF")

# One session for each corner, as sign-off times them. Every register clock pin of the clock and every macro clock
# pin on it is a sink. The latency of a sink is midway between its early and late arrival.
SESSION = r"""
set spef {{spef}}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    puts "PARASITICS spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "PARASITICS extracted"
} else {
    estimate_parasitics -placement
    puts "PARASITICS placement"
}
report_worst_slack -max

set clock [get_clocks {clock}]
if {![get_property $clock is_propagated]} {
    puts "NOT PROPAGATED"
}
set sinks [all_registers -clock $clock -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
        if {$port ne "" && [get_property $port is_clock] && [$iterm getNet] ne "NULL"} {
            lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
# The group of a sink is the clock gate above it, or the root for an ungated sink
proc sink_group {iterm} {
    set net [$iterm getNet]
    while 1 {
        if {[llength [$net getBTerms]]} {
            return root
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return [expr {$driver eq "" ? "undriven" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

foreach pin $sinks {
    set clocks {}
    foreach sink_clock [get_property $pin clocks] {
        lappend clocks [get_name $sink_clock]
    }
    if {[get_name $clock] ni $clocks} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set group [sink_group [sta::sta_to_db_pin $pin]]
    puts "SINK $early $late [get_full_name $pin] $group"
}
puts "DONE"
"""


def measure(design, corner, clock, spef, workdir):
    script = prologue(corner, design) + SESSION.replace("{clock}", clock).replace("{spef}", spef or "")
    path = os.path.join(workdir, f"clock_tree_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(workdir, f"clock_tree_{corner}.log")
    with open(log, "w") as output:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", path],
                               stdout=output, stderr=subprocess.STDOUT)
    sinks = []
    seen = set()
    unclocked = []
    done = False
    parasitics = "unknown"
    with open(log) as output:
        for line in output:
            words = line.split()
            if not words:
                continue
            if words[0] == "SINK":
                if words[3] in seen:
                    continue
                seen.add(words[3])
                try:
                    early, late = float(words[1]), float(words[2])
                except ValueError:
                    unclocked.append(words[3])
                    continue
                sinks.append(((early + late) / 2, late, words[3], words[4] if len(words) > 4 else ""))
            elif words[0] == "PARASITICS":
                parasitics = words[1]
            elif words[0] == "DONE":
                done = True
    return code, done, sinks, unclocked, parasitics, log


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of one clock at SS and FF")
    parser.add_argument("design", help="database after the clock tree")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--max-latency", type=float, default=350.0, help="ps, at every corner")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps, at every corner")
    parser.add_argument("--spef-slow", help="extracted parasitics for SS")
    parser.add_argument("--spef-fast", help="extracted parasitics for FF")
    parser.add_argument("--workdir", default="build/backend/check_clock_tree")
    parser.add_argument("--report-only", action="store_true",
                        help="exit 0 on a missed limit, for estimates that are not judged; a session that fails still fails")
    args = parser.parse_args()

    inputs = [args.design, "flow/config.tcl", "constraints/func.sdc"]
    inputs += [path for path in (args.spef_slow, args.spef_fast) if path]
    for path in inputs:
        if not os.path.exists(path):
            print(f"check_clock_tree: FAIL: {path} not found")
            return 1
    os.makedirs(args.workdir, exist_ok=True)

    failures = 0
    broken = 0
    spefs = {"SS": args.spef_slow, "FF": args.spef_fast}
    for corner in CORNERS:
        code, done, sinks, unclocked, parasitics, log = measure(args.design, corner, args.clock, spefs[corner],
                                                                args.workdir)
        if code != 0 or not done:
            print(f"FAIL  {corner}: the timing session did not finish (exit {code}), see {log}")
            broken += 1
            continue
        if not sinks or unclocked:
            print(f"FAIL  {corner}: {len(sinks)} sinks with a clock arrival, {len(unclocked)} without"
                  + (f", first {unclocked[0]}" if unclocked else ""))
            broken += 1
            continue
        sinks.sort()
        latest = sinks[-1]
        earliest = sinks[0]
        skew = latest[0] - earliest[0]
        macros = [sink for sink in sinks if not sink[2].endswith("/CLK")]
        print(f"{corner}: {len(sinks)} sinks ({len(macros)} macro pins), parasitics {parasitics}")
        print(f"      latest  {latest[0]:7.1f} ps  {latest[2]}")
        print(f"      earliest {earliest[0]:6.1f} ps  {earliest[2]}")
        print(f"      mean    {sum(sink[0] for sink in sinks) / len(sinks):7.1f} ps")
        if macros:
            print(f"      macros  {macros[0][0]:7.1f} to {macros[-1][0]:.1f} ps")
        groups = {}
        for sink in sinks:
            groups.setdefault(sink[3], []).append(sink[0])
        print("      by clock gate (sinks, earliest, mean, latest in ps):")
        for group, times in sorted(groups.items(), key=lambda item: sum(item[1]) / len(item[1])):
            print(f"        {len(times):5d} {min(times):7.1f} {sum(times) / len(times):7.1f} {max(times):7.1f}  {group}")
        ok = latest[0] <= args.max_latency
        print(f"{'PASS' if ok else 'FAIL'}  {corner} insertion delay {latest[0]:.1f} ps (limit {args.max_latency:g})")
        failures += not ok
        ok = skew <= args.max_skew
        print(f"{'PASS' if ok else 'FAIL'}  {corner} skew {skew:.1f} ps (limit {args.max_skew:g})")
        failures += not ok

    if broken:
        print(f"check_clock_tree: FAIL: {broken} corners could not be measured")
        return 1
    if failures and args.report_only:
        print(f"check_clock_tree: REPORT: {failures} items over the limits on these parasitics")
        return 0
    if failures:
        print(f"check_clock_tree: FAIL: {failures} items failed")
        return 1
    print("check_clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
