source flow/setup.tcl
read_stage placed

# GLOBAL ROUTE
# Run for its usage and overflow report only, so nothing is written back. Without -verbose the router
# prints no usage table.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/placed_congestion.rpt
