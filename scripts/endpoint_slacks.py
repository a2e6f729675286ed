#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"SS": "slow", "FF": "fast"}
THREADS = 4

# One openroad session for one mode at one corner, set up as sign-off sets up its own: the corner's Liberty
# alone, the database, the parasitics read before and again after the SDC, clocks propagated, on-chip
# variation, recovery, removal and clock gating checks. Every time is written in ps and every capacitance in fF.
SESSION = r"""
# LIBERTY
# The kit's ICG model passes no rising edge while ENA or SE is held at 1, which would leave the shift mode's
# gated registers untimed. Sign-off times them from a copy of the Liberty without that condition, and so do we.
suppress_message STA 1212
source flow/config.tcl
file mkdir $liberty_dir
set patched 0
foreach lib [corner_libs $corner] {
    if {[file extension $lib] eq ".lib"} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            set lib [file join $liberty_dir [file tail $lib]]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
            incr patched
        }
    }
    read_liberty $lib
}
puts "LIBERTY $patched files with the clock gate condition removed"

read_db $design

# PARASITICS
proc read_parasitics {} {
    global spef
    if {$spef eq ""} {
        estimate_parasitics -placement
        return
    }
    set handle [open $spef]
    set divider ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    if {$divider eq ""} {
        error "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
}
read_parasitics

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
dict for {name value} $mode_vars {
    set ::$name $value
    set ::env($name) $value
}
foreach file $sdc_files {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load read once an arrival was asked for is not timed until the parasitics are read again
read_parasitics
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} {
    if {[string is double -strict $seconds] && abs($seconds) < 1e20} {
        return [format %.3f [expr {$seconds * 1e12}]]
    }
    return inf
}

proc pin_names {path} {
    if {$path in {"" NULL}} {
        return ""
    }
    set names {}
    foreach pin [lreverse [$path pins]] {
        lappend names [get_full_name $pin]
    }
    return [join $names " "]
}

proc clock_name {clock} {
    if {$clock in {"" NULL}} {
        return -
    }
    return [get_name $clock]
}

proc header {handle} {
    global design mode corner spef
    puts $handle "# design\t$design"
    puts $handle "# mode\t$mode"
    puts $handle "# corner\t$corner"
    if {$spef eq ""} {
        puts $handle "# parasitics\tplacement"
    } else {
        puts $handle "# parasitics\t$spef"
    }
}

# REFERENCE REGISTERS
# Port budgets count from the early and late clock arrival of the register nearest each clock's mean
# arrival, which the SDC picked
set clocks_file [open $out_dir/clocks.tsv w]
header $clocks_file
puts $clocks_file "clock\tmean_ps\treference\treference_early_ps\treference_late_ps"
set count 0
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set row [list $name - - - -]
    if {[dict size $means] == 1} {
        lset row 1 [ps [lindex [dict values $means] 0]]
    }
    set chosen [array names ::clock_arrival::chosen $name,*]
    if {[llength $chosen] == 1} {
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        lset row 2 [get_full_name $pin]
        foreach {side column} {min 3 max 4} {
            dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
                lassign $key key_clock key_corner edge
                if {$key_clock eq $name && $edge eq "rise"} {
                    lset row $column [ps $time]
                }
            }
        }
    }
    puts $clocks_file [join $row \t]
    incr count
}
puts $clocks_file "# end\t$count"
close $clocks_file

# WORST PATH OF EVERY ENDPOINT
# The path ends of one search are freed by the next, so each check's paths are written before the next search
set paths_file [open $out_dir/paths.tsv w]
header $paths_file
puts $paths_file "endpoint\tcheck\tslack_ps\tlaunch_clock\tcapture_clock\tdata_pins\tcapture_clock_pins"
set count 0
set endpoint_pins {}
set worst {}
foreach {delay check} {max setup min hold} {
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [$end pin]
        set name [get_full_name $pin]
        set slack [$end slack]
        dict set endpoint_pins $name $pin
        if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
            dict set ends $name [list $slack $end]
        }
    }
    dict for {name entry} $ends {
        lassign $entry slack end
        dict set worst $check $name [ps $slack]
        if {[ps $slack] eq "inf"} {
            continue
        }
        set launch [clock_name [get_property $end startpoint_clock]]
        set capture [clock_name [get_property $end endpoint_clock]]
        puts $paths_file [join [list $name $check [ps $slack] $launch $capture [pin_names [$end path]] \
            [pin_names [$end target_clk_path]]] \t]
        incr count
    }
}
puts $paths_file "# end\t$count"
close $paths_file

# ENDPOINT SLACKS
# An endpoint without a path end is 'inf' where a clocked arrival reaches it and no check bounds it (a false
# path, or a check whose clock is held), and 'none' where nothing arrives at all (a constant or an unused pin)
foreach pin [sta::endpoints] {
    dict set endpoint_pins [get_full_name $pin] $pin
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[$pin is_driver]} {
        return unloaded
    }
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return macro
    }
    if {[get_property $inst is_clock_gate]} {
        return clock_gate
    }
    if {[dict exists $::registers [get_full_name $inst]]} {
        return register
    }
    return other
}

set slack_file [open $out_dir/slack.tsv w]
header $slack_file
puts $slack_file "endpoint\tkind\tsetup_ps\thold_ps"
set count 0
foreach name [lsort [dict keys $endpoint_pins]] {
    set pin [dict get $endpoint_pins $name]
    if {[regexp {\s} $name]} {
        error "endpoint name with white space: '$name'"
    }
    set row [list $name [endpoint_kind $pin]]
    foreach {delay check} {max setup min hold} {
        if {[dict exists $worst $check $name]} {
            lappend row [dict get $worst $check $name]
        } else {
            set arrival [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $delay]
            if {$arrival in {"" NULL}} {
                lappend row none
            } else {
                lappend row inf
            }
        }
    }
    puts $slack_file [join $row \t]
    incr count
}
puts $slack_file "# end\t$count"
close $slack_file

# NETLIST
# Every cell with its master, its class and its clock pins, and every signal net with its wire capacitance
# at this corner, its drivers and its loads
set netlist_file [open $out_dir/netlist.tsv w]
header $netlist_file
set scene [sta::cmd_scene]
set count 0
set clock_ports {}
foreach inst [get_cells *] {
    set lib_cell [get_property $inst liberty_cell]
    if {$lib_cell in {"" NULL}} {
        continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[get_property $inst is_clock_gate]} {
        set class clock_gate
    } elseif {[dict exists $registers [get_full_name $inst]]} {
        set class register
    } else {
        set class cell
    }
    if {![dict exists $clock_ports $master_name]} {
        set names {}
        foreach port [get_lib_pins -of_objects $lib_cell] {
            if {[get_property $port is_clock] || [get_property $port is_register_clock]} {
                lappend names [get_name $port]
            }
        }
        dict set clock_ports $master_name [join $names " "]
    }
    set clock_pins [dict get $clock_ports $master_name]
    puts $netlist_file [join [list cell [get_full_name $inst] $master_name $class $clock_pins] \t]
    incr count
}
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    if {[regexp {\s} $name]} {
        error "net name with white space: '$name'"
    }
    set drivers {}
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend drivers [get_full_name $pin]
        }
        if {[$pin is_load]} {
            lappend loads [get_full_name $pin]
        }
    }
    $pins finish
    set wire [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    puts $netlist_file [join [list net $name $wire [join [lsort $drivers] " "] [join [lsort $loads] " "]] \t]
    incr count
}
puts $netlist_file "# end\t$count"
close $netlist_file
puts DONE
"""


def tcl_word(value):
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise ValueError(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def read_config(path):
    """The configuration and the file that it includes, whose lists add up as in sign-off."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "include" in config:
        with open(config["include"], "rb") as handle:
            for key, value in tomllib.load(handle).items():
                if isinstance(value, list) and isinstance(config.get(key), list):
                    config[key] = config[key] + value
                elif key not in config:
                    config[key] = value
    return config


def signoff_sessions(config_path, modes=None, corners=None):
    """(mode, corner, SDC files, variables) for every mode of the configuration at SS and FF."""
    config = read_config(config_path)
    if config.get("corner"):
        raise SystemExit(f"FAIL: {config_path} names corners of its own, which this script does not read")
    known = [entry["name"] for entry in config.get("mode", [])]
    for name in modes or []:
        if name not in known:
            raise SystemExit(f"FAIL: {config_path} has no mode {name}")
    for name in corners or []:
        if name not in CORNERS:
            raise SystemExit(f"FAIL: corner {name} is not one of {', '.join(CORNERS)}")
    sessions = []
    for entry in config.get("mode", []):
        if modes and entry["name"] not in modes:
            continue
        for corner in entry.get("corners", list(CORNERS)):
            if corner in CORNERS and (not corners or corner in corners):
                sessions.append((entry["name"], corner, entry["sdc"], dict(entry.get("vars", {}))))
    if not sessions:
        raise SystemExit(f"FAIL: {config_path} gives no mode to time")
    return sessions


def run_session(design, mode, corner, sdc_files, variables, spef, out_dir):
    session_dir = os.path.join(out_dir, mode, corner)
    shutil.rmtree(session_dir, ignore_errors=True)
    os.makedirs(session_dir)
    names = variables | {"SIGNOFF_MODE": mode, "SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": CORNERS[corner]}
    settings = [
        f"set design {tcl_word(design)}",
        f"set mode {tcl_word(mode)}",
        f"set corner {tcl_word(corner)}",
        f"set spef {tcl_word(spef or '')}",
        f"set sdc_files [list {' '.join(tcl_word(path) for path in sdc_files)}]",
        f"set mode_vars [dict create {' '.join(f'{tcl_word(key)} {tcl_word(value)}' for key, value in names.items())}]",
        f"set out_dir {tcl_word(session_dir)}",
        f"set liberty_dir {tcl_word(os.path.join(session_dir, 'liberty'))}",
    ]
    script = os.path.join(session_dir, "session.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(settings) + "\n" + SESSION)
    log = os.path.join(session_dir, "session.log")
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                                   stdout=output, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.time() - start
    code = os.waitstatus_to_exitcode(status)
    with open(log, errors="replace") as output:
        done = any(line.strip() == "DONE" for line in output)
    shutil.rmtree(os.path.join(session_dir, "liberty"), ignore_errors=True)
    return mode, corner, code, done, seconds, usage.ru_maxrss / 1024 / 1024, log


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold slack of every timing endpoint, one openroad session per mode and corner",
        epilog="Each session writes OUT/MODE/CORNER/slack.tsv (endpoint, kind, setup_ps, hold_ps; 'inf' where a "
               "clocked arrival has no check, 'none' where nothing arrives), paths.tsv (the worst path of every "
               "constrained endpoint and check, with its capture clock path), netlist.tsv (cells and signal nets "
               "with their wire capacitance) and clocks.tsv (the reference register of the port budgets). Every "
               "table ends with a line '# end COUNT'.")
    parser.add_argument("design", help="database to time")
    parser.add_argument("--out", required=True, help="folder for the tables, emptied for each session")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of one corner, as sign-off extracted them (SS=... and FF=...)")
    parser.add_argument("--placement-estimate", action="store_true",
                        help="placement parasitics in place of a SPEF, for a database without wires (development only)")
    parser.add_argument("--config", default="signoff/tfe.toml")
    parser.add_argument("--mode", action="append", help="one mode only (repeatable); default every mode")
    parser.add_argument("--corner", action="append", help="one corner only (repeatable); default SS and FF")
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2), help="sessions at once")
    args = parser.parse_args()

    sessions = signoff_sessions(args.config, args.mode, args.corner)
    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            print(f"FAIL: --spef {entry}: give CORNER=FILE with a corner of {', '.join(CORNERS)}")
            return 1
        spefs[corner] = path
    needed = [args.design, "flow/config.tcl"] + [path for _, _, files, _ in sessions for path in files]
    for _, corner, _, _ in sessions:
        if args.placement_estimate:
            if corner in spefs:
                print("FAIL: --placement-estimate and --spef exclude each other")
                return 1
        elif corner not in spefs:
            print(f"FAIL: no SPEF for {corner}: give --spef {corner}=FILE")
            return 1
        else:
            needed.append(spefs[corner])
    for path in needed:
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 1

    os.makedirs(args.out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, args.design, mode, corner, files, variables, spefs.get(corner), args.out)
                for mode, corner, files, variables in sessions]
        results = [run.result() for run in runs]

    failed = 0
    for mode, corner, code, done, seconds, memory, log in results:
        verdict = "ok" if code == 0 and done else "FAIL"
        print(f"{verdict:4s}  {mode} {corner}: {seconds / 60:.1f} min, {memory:.1f} GB, exit {code}, log {log}")
        failed += verdict != "ok"
    if failed:
        print(f"endpoint_slacks: FAIL: {failed} of {len(results)} sessions did not finish")
        return 1
    print(f"endpoint_slacks: {len(results)} sessions written under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
