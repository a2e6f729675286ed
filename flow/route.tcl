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

read_stage global_route

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The closing reports time the routed design as global_route.tcl repaired it, with scan_en free
free_scan_enable
set_wire_rc -clock -layer M5

# Detailed routing is most of the run and scales with threads. This stage runs alone at a fixed 14 of the
# machine's 15 cores (run 006 took 2 h 20 min at 8); every other stage runs at the 4 of flow/config.tcl.
set route_threads 14
set_thread_count $route_threads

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


# DETAILED ROUTE
# Layers come from set_routing_layers (M2 to M7 for signals), which the router reads
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# The routed database is saved before anything else can stop the stage
write_db $build_dir/route_unfilled.odb
if {$antenna_layers > 0 && [check_antennas -report_file $build_dir/route_antenna.rpt] > 0} {
    error "antenna violations after detailed routing, see $build_dir/route_antenna.rpt"
}

# FILLER
# Only plain filler goes in after routing. Decap cells carry M1 shapes that can break spacing to routed wires.
# Each Vt has its own implant layer, and a gap takes filler of its neighbours' Vt.
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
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
