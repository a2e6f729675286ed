#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# NET DUMP
# One script for both databases. Every signal net gives its driver, fanout, pin box, load at each scene and the
# worst slew on its pins. The global-route database gets the estimate that repair_design saw.
DUMP = r"""
source flow/setup.tcl
set_thread_count $::env(LOAD_THREADS)

set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_db $::env(LOAD_DATABASE)
prepare_design
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

# PARASITICS
if {$::env(LOAD_SPEF_DIR) eq ""} {
    estimate_parasitics -global_routing
} else {
    foreach {scene corner} {slow SS fast FF} {
        read_spef -corner $scene $::env(LOAD_SPEF_DIR)/$corner.spef
    }
}
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# NETS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set table [open $::env(LOAD_TABLE) w]
puts $table "net\tclock\tdriver\tmaster\tfanout\tbox_um\tpin_ss\twire_ss\tload_ss\tload_ff\tslew_ps"
set written 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set driver ""
    set master ""
    set fanout 0
    set left 1e12
    set bottom 1e12
    set right -1e12
    set top -1e12
    foreach iterm [$db_net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set top [expr {max($top, $y)}]
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set master [[[$iterm getInst] getMaster] getName]
        } else {
            incr fanout
        }
    }
    if {$driver eq ""} continue

    set slew 0.0
    set pins [sta::Net_pin_iterator $net]
    while {[$pins has_next]} {
        set pin [$pins next]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    $pins finish

    puts $table [format "%s\t%d\t%s\t%s\t%d\t%.3f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" \
        [get_full_name $net] [expr {[$db_net getSigType] eq "CLOCK"}] $driver $master $fanout \
        [expr {$right - $left + $top - $bottom}] \
        [expr {[$net pin_capacitance $slow max] * 1e15}] [expr {[$net wire_capacitance $slow max] * 1e15}] \
        [expr {[$net capacitance $slow max] * 1e15}] [expr {[$net capacitance $fast max] * 1e15}] $slew]
    incr written
}
close $table
puts "Nets written: $written"

# INSTANCES
set instances [open $::env(LOAD_INSTANCES) w]
foreach inst [$block getInsts] {
    puts $instances "[$inst getName]\t[[$inst getMaster] getName]"
}
close $instances
"""


def fail(message):
    print(f"load_estimates: {message}", file=sys.stderr)
    sys.exit(1)


def dump(database, spef_dir, out, tag, threads, reuse):
    table = out / f"{tag}_nets.tsv"
    instances = out / f"{tag}_instances.tsv"
    if reuse:
        if not table.is_file() or not instances.is_file():
            fail(f"no earlier table {table}")
        return read_table(table), read_instances(instances)
    script = out / "dump.tcl"
    script.write_text(DUMP)
    environment = dict(os.environ, LOAD_DATABASE=str(database), LOAD_SPEF_DIR=str(spef_dir or ""),
                       LOAD_TABLE=str(table), LOAD_INSTANCES=str(instances),
                       LOAD_THREADS=str(threads))
    log = out / f"{tag}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 str(script)], cwd=REPOSITORY, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or "Nets written:" not in text:
        fail(f"OpenROAD failed on {database}, see {log}")
    return read_table(table), read_instances(instances)


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("clock", "fanout"):
                fields[key] = int(fields[key])
            for key in ("box_um", "pin_ss", "wire_ss", "load_ss", "load_ff", "slew_ps"):
                fields[key] = float(fields[key])
            rows[fields["net"]] = fields
    return rows


def read_instances(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t") for line in handle)


# LIBERTY LIMITS
# Output pin max_capacitance of every SS cell. Every Vt of a cell carries the same limit in this kit, but the
# table is keyed by the full cell name anyway.
def capacitance_limits():
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = [path for path in lib_dir.iterdir() if "_SS_" in path.name or path.name.startswith("fake")]
    if not files:
        fail(f"no SS Liberty in {lib_dir}")
    limits = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*max_capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin:
                    limits[(cell, pin)] = float(match.group(1))
    return limits


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


# The kit's default_max_transition, which every SS library states
SLEW_LIMIT = 320.0

POINTS = (0.5, 0.9, 0.99, 0.999, 1.0)


def distribution(label, ratios):
    cells = "".join(f" {percentile(ratios, point):7.3f}" for point in POINTS)
    return f"{label:<34} {len(ratios):7d}{cells}"


def heading():
    return f"{'ratio extracted / estimated':<34} {'nets':>7} {'p50':>7} {'p90':>7} {'p99':>7} {'p99.9':>7} {'max':>7}"


def main():
    parser = argparse.ArgumentParser(description="Estimated load on global routes against extracted load")
    parser.add_argument("--backend", default=os.environ.get("LOAD_BACKEND", "build/backend"),
                        help="folder with global_route.odb and final.odb")
    parser.add_argument("--spef", default=os.environ.get("LOAD_SPEF", "build/signoff/pre_eco/parasitics"),
                        help="folder with the SS.spef and FF.spef that sign-off extracted from final.odb")
    parser.add_argument("--out", default=os.environ.get("LOAD_OUT"), required="LOAD_OUT" not in os.environ,
                        help="scratch folder for the tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the tables that an earlier run left in --out")
    parser.add_argument("--near", type=float, default=0.8, help="fraction of the limit from which an estimate counts as near it")
    arguments = parser.parse_args()

    backend = Path(arguments.backend).resolve()
    spef_dir = Path(arguments.spef).resolve()
    out = Path(arguments.out).resolve()
    for path in (backend / "global_route.odb", backend / "final.odb", spef_dir / "SS.spef", spef_dir / "FF.spef"):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing {path}")
    out.mkdir(parents=True, exist_ok=True)
    limits = capacitance_limits()

    estimated, estimated_cells = dump(backend / "global_route.odb", None, out, "global_route",
                                      arguments.threads, arguments.reuse)
    extracted, extracted_cells = dump(backend / "final.odb", spef_dir, out, "final",
                                      arguments.threads, arguments.reuse)

    # DATABASE MATCH
    # Finishing adds filler cells only, so every other instance and every net must be the same in both
    fillers = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)", re.IGNORECASE)
    added = {name: master for name, master in extracted_cells.items()
             if name not in estimated_cells and not fillers.match(master)}
    removed = [name for name in estimated_cells if name not in extracted_cells]
    changed = [name for name in estimated_cells
               if name in extracted_cells and estimated_cells[name] != extracted_cells[name]]
    only_estimated = sorted(set(estimated) - set(extracted))
    only_extracted = sorted(set(extracted) - set(estimated))
    lines = [f"databases: {backend}/global_route.odb against {backend}/final.odb with {spef_dir}/SS.spef, FF.spef",
             f"instances: {len(estimated_cells)} at global route, {len(extracted_cells)} final, "
             f"{len(extracted_cells) - len(estimated_cells) - len(added)} fillers added, {len(added)} other added, "
             f"{len(removed)} removed, {len(changed)} with another master",
             f"nets: {len(estimated)} at global route, {len(extracted)} final, {len(only_estimated)} only at global "
             f"route, {len(only_extracted)} only final"]
    for name in list(added)[:10] + removed[:10] + changed[:10] + only_estimated[:10] + only_extracted[:10]:
        lines.append(f"  differs: {name}")

    # RATIOS
    pairs = []
    for name, final in extracted.items():
        early = estimated.get(name)
        if early is None or early["load_ss"] <= 0 or final["clock"]:
            continue
        pin = final["driver"].rsplit("/", 1)[1]
        limit = limits.get((final["master"], pin))
        pairs.append((name, early, final, limit))
    if not pairs:
        fail("no signal net is in both databases")

    def load_ratio(pair):
        return pair[2]["load_ss"] / pair[1]["load_ss"]

    def wire_ratio(pair):
        return pair[2]["wire_ss"] / pair[1]["wire_ss"] if pair[1]["wire_ss"] > 0 else math.nan

    def slew_ratio(pair):
        return pair[2]["slew_ps"] / pair[1]["slew_ps"] if pair[1]["slew_ps"] > 0 else math.nan

    lines.append("")
    lines.append(heading())
    lines.append(distribution("driver load SS, all signal nets", [load_ratio(pair) for pair in pairs]))
    wires = [wire_ratio(pair) for pair in pairs if pair[1]["wire_ss"] >= 0.5]
    lines.append(distribution("wire cap SS, wire >= 0.5 fF", wires))
    lines.append(distribution("worst pin slew SS", [slew_ratio(pair) for pair in pairs if pair[1]["slew_ps"] > 0]))

    lines.append("")
    lines.append("driver load SS by pin box half perimeter")
    for low, high in ((0, 10), (10, 25), (25, 50), (50, 100), (100, 1e9)):
        subset = [load_ratio(pair) for pair in pairs if low <= pair[2]["box_um"] < high]
        if subset:
            lines.append(distribution(f"  {low} to {high if high < 1e9 else 'more'} um", subset))
    lines.append("driver load SS by fanout")
    for low, high in ((1, 2), (2, 4), (4, 9), (9, 33), (33, 10**9)):
        subset = [load_ratio(pair) for pair in pairs if low <= pair[2]["fanout"] < high]
        if subset:
            lines.append(distribution(f"  fanout {low} to {high - 1 if high < 10**9 else 'more'}", subset))

    # NEAR THE LIMIT
    limited = [pair for pair in pairs if pair[3]]
    lines.append("")
    lines.append(f"driver load over its limit, {len(limited)} nets with a Liberty limit")
    for low in (arguments.near, 0.5):
        subset = [load_ratio(pair) for pair in limited if pair[1]["load_ss"] >= low * pair[3]]
        lines.append(distribution(f"  estimate >= {low:.0%} of limit", subset))
    slews = [slew_ratio(pair) for pair in pairs if pair[1]["slew_ps"] >= arguments.near * SLEW_LIMIT]
    lines.append(distribution(f"  slew estimate >= {arguments.near:.0%} of {SLEW_LIMIT:g} ps", slews))

    # MARGINS
    # A net escapes repair_design when its estimate at the worse scene is under limit x (1 - margin). The margin
    # that catches a net extracted over its limit is therefore 1 - estimate / limit.
    def estimate(pair):
        return max(pair[1]["load_ss"], pair[1]["load_ff"])

    def extracted_load(pair):
        return max(pair[2]["load_ss"], pair[2]["load_ff"])

    lines.append("")
    over = [pair for pair in limited if extracted_load(pair) > pair[3]]
    for pair in sorted(over, key=lambda pair: -extracted_load(pair)):
        name, early, final, limit = pair
        lines.append(f"capacitance over: {name} from {final['driver']} ({final['master']}), estimate "
                     f"{early['load_ss']:.2f}/{early['load_ff']:.2f} fF, extracted {final['load_ss']:.2f}/"
                     f"{final['load_ff']:.2f} fF (SS/FF), limit {limit:.2f} fF, fanout {final['fanout']}, "
                     f"pin box {final['box_um']:.1f} um, caught from cap_margin {100 * (1 - estimate(pair) / limit):.1f}")
    slow_over = [pair for pair in pairs if pair[2]["slew_ps"] > SLEW_LIMIT]
    for pair in sorted(slow_over, key=lambda pair: pair[1]["slew_ps"]):
        lines.append(f"slew over: {pair[0]} from {pair[2]['driver']} ({pair[2]['master']}), estimate "
                     f"{pair[1]['slew_ps']:.1f} ps, extracted {pair[2]['slew_ps']:.1f} ps, caught from slew_margin "
                     f"{100 * (1 - pair[1]['slew_ps'] / SLEW_LIMIT):.1f}")

    lines.append("")
    lines.append(f"{'margin %':>8} {'cap nets':>9} {'cap missed':>11} {'slew nets':>10} {'slew missed':>12}")
    for margin in (5, 10, 15, 20, 25, 30, 35):
        keep = 1 - margin / 100
        cap_nets = sum(1 for pair in limited if estimate(pair) >= keep * pair[3])
        cap_missed = sum(1 for pair in over if estimate(pair) < keep * pair[3])
        slew_nets = sum(1 for pair in pairs if pair[1]["slew_ps"] >= keep * SLEW_LIMIT)
        slew_missed = sum(1 for pair in slow_over if pair[1]["slew_ps"] < keep * SLEW_LIMIT)
        lines.append(f"{margin:>8} {cap_nets:>9} {cap_missed:>11} {slew_nets:>10} {slew_missed:>12}")

    report = "\n".join(lines)
    (out / "load_estimates.rpt").write_text(report + "\n")
    print(report)

    joined = out / "load_ratios.tsv"
    with open(joined, "w") as handle:
        handle.write("net\tdriver\tmaster\tfanout\tbox_um\tlimit\testimate_ss\textracted_ss\testimate_ff\t"
                     "extracted_ff\tratio\tslew_estimate\tslew_extracted\n")
        for name, early, final, limit in pairs:
            handle.write(f"{name}\t{final['driver']}\t{final['master']}\t{final['fanout']}\t{final['box_um']:.2f}\t"
                         f"{limit or 0:.2f}\t{early['load_ss']:.3f}\t{final['load_ss']:.3f}\t{early['load_ff']:.3f}\t"
                         f"{final['load_ff']:.3f}\t{load_ratio((name, early, final, limit)):.4f}\t"
                         f"{early['slew_ps']:.4f}\t{final['slew_ps']:.4f}\n")


if __name__ == "__main__":
    main()
