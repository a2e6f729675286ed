source flow/setup.tcl
read_stage scan
check_constraints constraints/func.sdc

# BIT-SLICE FLOPS
source flow/bitslice.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_$primary_vt

# ELECTRICAL AND SETUP REPAIR AT SS
repair_design
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/placed.odb

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout} -format full_clock_expanded \
    > $build_dir/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/placed_electrical.rpt
