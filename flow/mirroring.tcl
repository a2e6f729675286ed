source flow/setup.tcl
set build_dir build/backend

read_stage clock_tree_repaired

# MIRRORING
optimize_mirroring
check_placement -verbose

write_db $build_dir/clock_tree.odb
