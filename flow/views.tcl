source flow/config.tcl
set_thread_count $threads

set source_stage [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
if {$corner ni {SS FF}} {
    error "VIEWS_CORNER is $corner, not SS or FF"
}
file mkdir $views_dir

# TECHNOLOGY AND CELLS
# flow/setup.tcl always reads the SS Liberty, so this session reads its own corner alone. With both corners
# loaded, the FF model takes the SS clock-to-output delays and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db build/backend/$source_stage.odb

# LAYOUT AND NETLIST VIEWS
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]

    # The abstract's own obstructions cover every occupied layer, M9 and the implant layers too. They are
    # replaced by the whole die on M1 to M7 and the straps alone on M8, so that the top can reach the M9 pins
    # and route its own M8 between the straps.
    set bloated_lef $views_dir/${top}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated_lef
    set lef_file [open $bloated_lef]
    set lef_text [read $lef_file]
    close $lef_file
    file delete $bloated_lef

    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstructions "    LAYER $layer ;\n"
        append obstructions [format "      RECT 0 0 %.3f %.3f ;\n" $die_width $die_height]
    }
    append obstructions "    LAYER M8 ;\n"
    set m8_straps 0
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                    incr m8_straps
                }
            }
        }
    }
    append obstructions "  END\n"
    if {$m8_straps == 0} {
        error "no M8 straps in $source_stage"
    }
    if {![regsub {\n  OBS\n.*?\n  END\n} $lef_text "\n$obstructions" lef_text]} {
        error "write_abstract_lef wrote no obstructions"
    }
    set lef_file [open $views_dir/$top.lef w]
    puts -nonewline $lef_file $lef_text
    close $lef_file
    puts "LEF obstructions: M1 to M7 over the die, $m8_straps M8 straps"

    set physical_only {}
    foreach vt $vt_tags {
        foreach master {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend physical_only ${master}_ASAP7_75t_$vt
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/$top.v

    file copy -force constraints/func.sdc $views_dir/${top}_func.sdc
    file copy -force constraints/shift.sdc $views_dir/${top}_shift.sdc

    # Only the finishing stage streams a GDS (final, or eco_final after an ECO), through the platform's layer map
    if {[string match *final $source_stage]} {
        file copy -force build/backend/$source_stage.gds $views_dir/$top.gds
    } else {
        puts "No GDS view: $source_stage is not a finished database"
    }
}

# PARASITICS
# The kit has one set of extraction rules, so the SS and FF files carry the same parasitics
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts "Routed nets: $routed_nets"
set spef $views_dir/${top}_$corner.spef
file delete $spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {$routed_nets > 0} {
    if {![file exists $spef]} {
        error "extraction of the routed $source_stage database wrote no $spef"
    }
    read_spef $spef
} else {
    # An unrouted database extracts to almost nothing, so its model is timed on placement estimates
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# CONSTRAINTS
# The clock ports' driving cell would enter every arc, and set_drive 0 leaves it in place, so a copy drops it.
# The copy drops the derates too, because the top applies its own on-chip variation to the model's arcs.
set sdc_file [open constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*(set_driving_cell|set_timing_derate)\s.*$} $sdc_text "" model_text
if {[regexp {set_driving_cell|set_timing_derate} $model_text]} {
    error "constraints/func.sdc: a driving cell or derate is left in the model's constraints"
}
set model_sdc $views_dir/${top}_${corner}_model.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $model_text
close $sdc_file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# REPORTS
report_checks -path_delay min -format full_clock_expanded -from [get_ports trk_valid]
report_worst_slack -max
report_worst_slack -min
puts "Views of $source_stage at $corner: $views_dir"
