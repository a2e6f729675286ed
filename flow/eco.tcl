source flow/setup.tcl
set build_dir build/backend

# CORNERS
# The scenes must exist before the database is read, or the parasitics estimator keeps a single corner
set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_stage final
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# SIGN-OFF PARASITICS
# The ECO changes no wire, so the parasitics that sign-off extracted from the final database stay valid
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/pre_eco"}]
foreach {scene corner} {slow SS fast FF} {
    set spef $signoff_dir/parasitics/$corner.spef
    if {![file exists $spef]} {
        error "no sign-off parasitics $spef"
    }
    read_spef -corner $scene $spef
}
report_worst_slack -max
report_worst_slack -min
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

# SLEW REPAIR BY VT SWAP
# A routed block's slew misses are mended here without new wires. Each late net's driver moves to the next
# faster Vt, whose footprint and pins are the same, so the routing stays as it is. A buffer or a larger cell
# would need detailed routing again, which takes the whole die (runs/007).
set faster {R L L SL}
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver_pin $driver {
            dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] $name
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    set changed 0
    dict for {cell_name load} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell_name]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $faster $vt]} {
            puts "No faster Vt for $cell_name ($master), late pin $load"
            continue
        }
        set new_master [[ord::get_db] findMaster $stem[dict get $faster $vt]]
        if {$new_master eq "NULL"} {
            puts "No faster Vt for $cell_name ($master), late pin $load"
            continue
        }
        $inst swapMaster $new_master
        lappend swapped "$cell_name $master [$new_master getName]"
        incr changed
    }
    puts "Round $round: [dict size $drivers] drivers of late nets, $changed moved to a faster Vt"
    if {$changed == 0} {
        break
    }
}
puts "Cells swapped:\n[join $swapped "\n"]"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

write_db $build_dir/eco.odb
