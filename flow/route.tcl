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
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
# M2 and M3 carry most pin access and lose more of their capacity. M5 and M6 hold the power straps, which
# global routing already sees as blockages.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.15}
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
