#!/usr/bin/env python3
"""Worst setup paths at SS through the stages that review rows R20-2 and R20-3 name, or the worst hold paths.

R20-2: from the register file's registered read selects through the operand network into the divider's setup
stage and into the field interpolator's registers. R20-3: into the MAC lanes' Booth-stage registers, from
anywhere. The session reads the database and sign-off's SS parasitics, with the clocks propagated and the SDC
read after the tree, as sign-off times them. Registers are found by their names in the database. With --hold the
session reads the FF corner and its parasitics instead and lists the five worst hold endpoints of the design in
the functional mode.
"""
import argparse
import os
import re
import subprocess
import sys

from sta_session import prologue

GROUPS = [
    ("R20-2 divider setup", "u_register_file.gen_read*.select_q*",
     "u_divide_sqrt.{sqrt_q,context_q,live_q,a_negative_q,negative_q,exception_q,zero_q,dividend_q,a_zeros_q,"
     "b_zeros_q,scale_q}*"),
    ("R20-2 interpolator", "u_register_file.gen_read*.select_q*", "u_field_interpolator.*"),
    ("R20-3 lane Booth stage", "*", "gen_lane*.u_lane.{low_sum_q,low_carry_q,high_sum_q,high_carry_q}*"),
]

SESSION = r"""
set_propagated_clock [all_clocks]
set spef {{spef}}
if {$spef ne ""} {
    read_spef $spef
    puts "PARASITICS spef"
} else {
    estimate_parasitics -placement
    puts "PARASITICS placement"
}

proc flops {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach one $pattern {
            if {[string match $one $name]} {
                lappend found [sta::find_instance [$inst getName]]
                break
            }
        }
    }
    return $found
}
{groups}
puts "DONE"
"""

GROUP = r"""
set from [flops {{from}}]
set to [flops {{to}}]
puts "GROUP {name} from [llength $from] to [llength $to]"
if {[llength $from] && [llength $to]} {
    report_checks -path_delay max -from $from -to $to -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format end -digits 1
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1
}
puts "END {name}"
"""


HOLD = r"""
puts "GROUP hold at FF from all to all"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format end \
    -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "END hold at FF"
"""


def expand(pattern):
    match = re.search(r"\{([^}]*)\}", pattern)
    if not match:
        return [pattern]
    return [item for choice in match.group(1).split(",")
            for item in expand(pattern[:match.start()] + choice + pattern[match.end():])]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--spef", help="sign-off's SS parasitics of the database; without it the placement estimate")
    parser.add_argument("--hold", action="store_true", help="worst hold paths at FF; --spef is then FF's")
    parser.add_argument("--workdir", default="build/backend/review_paths")
    args = parser.parse_args()
    for path in [args.design, "flow/config.tcl", "constraints/func.sdc"] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            print(f"review_paths: FAIL: {path} not found")
            return 1
    os.makedirs(args.workdir, exist_ok=True)
    groups = ""
    selected = [("hold at FF", "*", "*")] if args.hold else GROUPS
    for name, source, target in selected:
        groups += GROUP.replace("{from}", " ".join(expand(source))).replace("{to}", " ".join(expand(target))) \
            .replace("{name}", name)
    if args.hold:
        # Every endpoint, the macros' pins among them, as sign-off's hold figure counts them
        groups = HOLD
    script = prologue("FF" if args.hold else "SS", args.design) \
        + SESSION.replace("{spef}", args.spef or "").replace("{groups}", groups)
    path = os.path.join(args.workdir, "review_paths.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(args.workdir, "review_paths.log")
    with open(log, "w") as output:
        code = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", path],
                               stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if code != 0 or "\nDONE" not in text:
        print(f"review_paths: FAIL: the timing session did not finish (exit {code}), see {log}")
        return 1
    print(("FF, " if args.hold else "SS, ") + "parasitics: "
          + ("sign-off's SPEF " + args.spef if args.spef else "placement estimate"))
    failures = 0
    for name, _, _ in selected:
        block = re.search(r"GROUP " + re.escape(name) + r" from (\d+) to (\d+)\n(.*?)END " + re.escape(name),
                          text, re.S)
        block = block or re.search(r"GROUP " + re.escape(name) + r" from (all) to (all)\n(.*?)END " + re.escape(name),
                                   text, re.S)
        if not block or block.group(1) == "0" or block.group(2) == "0":
            print(f"FAIL  {name}: no registers found")
            failures += 1
            continue
        ends = re.findall(r"^(\S+)(?: \([^)]*\))?\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)",
                          block.group(3), re.M)
        start = re.search(r"^Startpoint: (\S+)", block.group(3), re.M)
        if not ends:
            print(f"FAIL  {name}: no path between {block.group(1)} and {block.group(2)} registers")
            failures += 1
            continue
        print(f"{name}: {block.group(1)} start and {block.group(2)} end registers; worst endpoints:")
        for endpoint, required, arrival, slack, state in ends:
            print(f"    {float(slack):7.1f} ps  arrival {float(arrival):7.1f}  {endpoint}")
        print(f"    worst path from {start.group(1) if start else '?'} (full path in {log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
