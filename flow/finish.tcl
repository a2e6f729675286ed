source flow/setup.tcl
set build_dir build/backend

# The ECO stage finishes through this script too, from its own database and under its own name
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}]
set final_name [expr {[info exists ::env(FINISH_NAME)] ? $::env(FINISH_NAME) : "final"}]
read_stage $source_stage
set block [ord::get_db_block]

# SUPPLY CHECKS
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_placement

# DATABASE AND VIEWS
write_db $build_dir/$final_name.odb
write_def $build_dir/$final_name.def
# Physical-only cells carry no logic and stay out of the netlist
set physical_only {}
foreach vt $vt_tags {
    foreach master {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend physical_only ${master}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical_only $build_dir/$final_name.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $build_dir/${final_name}_pg.v

# GDS
# KLayout reads the DEF with the platform's technology file, whose LEF paths count from the DEF's folder, and
# merges the cells' layouts. The fake SRAMs have no layout and stay empty cells. The stream is written without
# its time stamps.
set klayout_tech $build_dir/klayout.lyt
set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $klayout_tech \
    --lef-files {*}$lef_files \
    --reference-dir $build_dir
set cell_gds {}
foreach vt $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile)_.*}
exec klayout -zz \
    -rd design_name=$top \
    -rd in_def=$build_dir/$final_name.def \
    -rd in_files=[join $cell_gds " "] \
    -rd out_file=$build_dir/$final_name.gds \
    -rd tech_file=$klayout_tech \
    -r flow/def_to_gds.py >& $build_dir/${final_name}_gds.log

# LAYOUT PICTURE
exec klayout -zz \
    -rd gds=$build_dir/$final_name.gds \
    -rd layers=$platform_dir/KLayout/asap7.lyp \
    -rd picture=$build_dir/$final_name.png \
    -r flow/layout_picture.py >& $build_dir/${final_name}_picture.log

# REPORTS
report_design_area
puts "Final views: $build_dir/$final_name.{odb,def,v,gds,png}"
