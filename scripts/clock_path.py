#!/usr/bin/env python3
"""Clock path of single sinks, level by level, at one corner.

For each sink pin named on the command line the path is traced from the clock port through every buffer and clock
gate: the driving cell, its place, the fanout and the half-perimeter of the net that it drives, the arrival at
its input and output, and the wire delay to the next level. The parasitics are those that check_clock_tree.py
uses: read from SPEF if given, extracted on a routed database, else estimated from placement. Sinks are named
without the netlist's escapes, as check_clock_tree.py prints them.
"""
import argparse
import os
import subprocess
import sys

from sta_session import prologue

SESSION = r"""
set spef {{spef}}
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}
proc net_figures {net} {
    global dbu
    set xs {}
    set ys {}
    set fanout 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    return [list $fanout $hpwl]
}

# Sinks are named as sign-off and check_clock_tree.py print them, without the escapes of the netlist's names
set wanted [dict create]
foreach name {{sinks}} {
    dict set wanted [file dirname $name] [file tail $name]
}
set sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $wanted $name]} {
        set iterm [$inst findITerm [dict get $wanted $name]]
        if {$iterm ne "NULL"} {
            dict set sinks $name/[dict get $wanted $name] $iterm
        }
    }
}
foreach name {{sinks}} {
    if {![dict exists $sinks $name]} {
        puts "MISSING $name"
        continue
    }
    set sink [dict get $sinks $name]
    set found [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set levels {}
    set iterm $sink
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "UNCONNECTED [[$iterm getInst] getName]"
            break
        }
        if {[llength [$net getBTerms]]} {
            lappend levels [list PORT [[lindex [$net getBTerms] 0] getName] $net $iterm]
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            puts "UNDRIVEN [$net getName]"
            break
        }
        lappend levels [list CELL $driver $net $iterm]
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            puts "NO INPUT [$inst getName]"
            break
        }
        set iterm $input
    }
    puts "PATH [get_full_name $found] levels [llength $levels]"
    foreach level [lreverse $levels] {
        lassign $level kind driver net load
        lassign [net_figures $net] fanout hpwl
        set load_arrival [arrival $load]
        if {$kind eq "PORT"} {
            puts [format "LEVEL port %s - - - %d %.1f - %.1f %s" $driver $fanout $hpwl $load_arrival [$net getName]]
            continue
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        puts [format "LEVEL %s %s %.1f %.1f %.1f %d %.1f %.1f %.1f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [arrival $input] $fanout $hpwl [arrival $driver] \
            $load_arrival [$net getName]]
    }
}
puts "DONE"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("sinks", nargs="+", help="sink pins, such as u_x.q_reg/CLK")
    parser.add_argument("--corner", default="SS", choices=("SS", "TT", "FF"))
    parser.add_argument("--spef")
    parser.add_argument("--workdir", default="build/backend/clock_path")
    args = parser.parse_args()
    for path in [args.design, "flow/config.tcl", "constraints/func.sdc"] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            print(f"clock_path: FAIL: {path} not found")
            return 1
    os.makedirs(args.workdir, exist_ok=True)
    sinks = " ".join("{" + sink + "}" for sink in args.sinks)
    script = prologue(args.corner, args.design) + SESSION.replace("{spef}", args.spef or "") \
        .replace("{sinks}", sinks)
    path = os.path.join(args.workdir, f"clock_path_{args.corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", path],
                            capture_output=True, text=True)
    done = False
    missing = 0
    header = f"{'level':>5} {'driver':<44} {'cell':<22} {'x':>7} {'y':>7} {'in ps':>7} {'fanout':>6} " \
             f"{'hpwl um':>8} {'out ps':>7} {'cell ps':>7} {'next ps':>7} {'wire ps':>7}"
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PATH":
            print(f"\n{args.corner}: {words[1]} ({words[3]} levels)")
            print(header)
            level = 0
        elif words[0] == "LEVEL":
            name, cell, x, y, inp, fanout, hpwl, out, nxt = words[1:10]
            if name == "port":
                print(f"{level:5d} {'port ' + cell:<44} {'':<22} {'':>7} {'':>7} {'':>7} {fanout:>6} "
                      f"{float(hpwl):8.1f} {'':>7} {'':>7} {float(nxt):7.1f} {'':>7}")
            else:
                print(f"{level:5d} {name[-44:]:<44} {cell:<22} {float(x):7.1f} {float(y):7.1f} {float(inp):7.1f} "
                      f"{fanout:>6} {float(hpwl):8.1f} {float(out):7.1f} {float(out) - float(inp):7.1f} "
                      f"{float(nxt):7.1f} {float(nxt) - float(out):7.1f}")
            level += 1
        elif words[0] in ("MISSING", "UNCONNECTED", "UNDRIVEN", "NO"):
            print("clock_path: FAIL: " + line)
            missing += 1
        elif words[0] == "DONE":
            done = True
    if result.returncode != 0 or not done:
        print(f"clock_path: FAIL: the timing session did not finish (exit {result.returncode})")
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
