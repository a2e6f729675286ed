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

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Both modes share one set of repairs. scan_en is left free, so that the shift paths (each flop's output to the
# next scan input) get hold repair at FF together with the functional ones; sign-off holds scan_en by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

# Detailed routing is most of the run and scales with threads: this stage runs at a fixed eight, every
# other at the four of flow/config.tcl
set route_threads 8
set_thread_count $route_threads

# LAYER ADJUSTMENTS
# M2 and M3 carry most pin access and lose more of their capacity. M5 and M6 hold the power straps, which
# global routing already sees as blockages. With 0.50 on M2 (run 004) global routing needed nine extra
# iterations to clear M2 overflow while M7 carried 8% of its capacity, and the first detailed iteration of
# run 003 left 11,124 end-of-line keep-out violations on M2; the upper layers take more of the wiring here.
set layer_adjustments {M2 0.65 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.10}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Legalization and rerouting after the first round cost up to 20 ps of hold, so hold gets a second round
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ROUTING GATE
# Detailed routing takes over an hour here, so it starts only with timing nearly met on global routes
set route_gate_wns -50.0
set global_route_wns [sta::worst_slack -max]
if {$global_route_wns < $route_gate_wns} {
    write_db $build_dir/global_route.odb
    error "setup slack $global_route_wns ps on global routes is below $route_gate_wns ps: not routing in detail"
}

# ANTENNAS
# The kit's technology LEF states no antenna rules. The checker then has nothing to find, and on global-route
# wires it spent over ten minutes on one net, so it runs only where a layer carries a rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
puts "Layers with antenna rules: $antenna_layers"
if {$antenna_layers > 0 && [check_antennas] > 0} {
    repair_antennas -jumper_only -iterations 3
}

write_db $build_dir/global_route.odb

# DETAILED ROUTE
# Layers come from set_routing_layers (M2 to M7 for signals), which the router reads
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {$antenna_layers > 0 && [check_antennas -report_file $build_dir/route_antenna.rpt] > 0} {
    error "antenna violations after detailed routing, see $build_dir/route_antenna.rpt"
}

# FILLER
# Only plain filler goes in after routing. Decap cells carry M1 shapes that can break spacing to routed wires.
filler_placement [list FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]
global_connect
check_placement

write_db $build_dir/route.odb

# REPORTS
# Extraction comes after the database is written, because it drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -setup
report_design_area
