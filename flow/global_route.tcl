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

read_stage clock_tree
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Both modes share one set of repairs, with scan_en free (free_scan_enable in flow/setup.tcl)
free_scan_enable
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Each round reroutes the nets that repair changed, and rerouting can lengthen a net by a detour: in run 006 a
# hold round after one full round took setup from -17 to -102 ps through two nets of 35 and 55 fF whose
# drivers were never resized. Every round therefore repairs slew and capacitance, setup and hold, and a
# round follows while any is still missed, up to four. Against the parasitics that sign-off extracted in
# run 007 (flow/load_estimates.py), the estimates here read the load of one net in a hundred with a pin box of
# 25 to 100 um 28% low or more, and slews up to 30% low, and hold read 10.8 ps high in run 006, hence the margins.
proc repair_round {round} {
    global build_dir
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 30
    repair_timing -setup -repair_tns 100 -max_passes 5
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion_$round.rpt
    estimate_parasitics -global_routing
    puts "Repair round $round:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
}
set repair_rounds 4
for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_round $round
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} {
        break
    }
}
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

write_db $build_dir/global_route_repaired.odb

# ROUTING GATE
# Detailed routing takes over an hour here, so it starts only with timing nearly met on global routes
set route_gate_wns -50.0
set global_route_wns [sta::worst_slack -max]
if {$global_route_wns < $route_gate_wns} {
    error "setup slack $global_route_wns ps on global routes is below $route_gate_wns ps: not routing in detail"
}
