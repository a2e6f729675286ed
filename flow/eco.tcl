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
# Both modes share one set of repairs. scan_en is left free, so that the shift paths (each flop's output to the
# next scan input) get hold repair at FF together with the functional ones; sign-off holds scan_en by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

# SIGN-OFF PARASITICS
# The last sign-off run extracted both corners. Repairs are judged on them, and the nets that change are
# estimated from their global routes.
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/tfe"}]
foreach {scene corner} {slow SS fast FF} {
    set spef $signoff_dir/parasitics/$corner.spef
    if {![file exists $spef]} {
        error "no sign-off parasitics $spef"
    }
    read_spef -corner $scene $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance

# REPAIR
# Cells that exist now are locked, so that only new and resized cells move in legalization
remove_fillers
set existing {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend existing $inst
    }
}
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
global_route -start_incremental
# Sign-off's slews on extracted wires came out up to 20% over the global-route estimate (run 006: 599 load pins
# over the SS limit), so slew and capacitance are repaired here with a margin on the extracted values.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
foreach inst $existing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $existing {
    $inst setPlacementStatus PLACED
}

# INCREMENTAL ROUTE
# Nets on new or resized cells lose their wires, and the router reconnects them on the new guides
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
# The router takes the whole die again, so it gets the cores of the routing stage; this stage also runs alone
set_thread_count 14
# Layers come from set_routing_layers (M2 to M7 for signals), which the router reads
detailed_route \
    -output_drc $build_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance
