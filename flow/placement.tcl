source flow/setup.tcl
read_stage scan
check_constraints constraints/func.sdc
free_scan_enable

# BIT-SLICE FLOPS
source flow/bitslice.tcl

# GLOBAL PLACEMENT
# Wirelength-driven, with timing left to the repair below: the timing-driven mode's buffering pass
# took about 25 minutes for each of its two iterations on this netlist
global_placement -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block; each load gets its own beside it
foreach {cell pin} [concat $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL AND SETUP REPAIR AT SS
repair_design
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The slice flops are released for later legalization, which the bit-slice check holds to 2 um
dict for {name slot} $flops {
    [$block findInst $name] setPlacementStatus PLACED
}

write_db $build_dir/placed.odb

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout} -format full_clock_expanded \
    > $build_dir/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/placed_electrical.rpt
