source flow/setup.tcl
set build_dir build/backend

# ROUTED PATCH
# The patched database with the wires that eco/route_patch.py spliced in
read_stage spliced
set block [ord::get_db_block]

# FILLER
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/routed.odb
