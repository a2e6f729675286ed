# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_tags {L R SL}
set primary_vt L

set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set field_master fakeram_256x64
set context_master fakeregfile_128x64
set macro_masters [list $field_master $context_master]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Liberty of one corner (SS, TT or FF) for every Vt, macros last
proc corner_libs {corner} {
    global lib_dir vt_tags macro_libs
    set libs {}
    foreach vt $vt_tags {
        set vtname [string map {SL SLVT L LVT R RVT} $vt]
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vtname}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    return [concat $libs $macro_libs]
}

# RUN
set build_dir build/flow
set threads 4
set top tfe

# SYNTHESIS
# The RTL list is the design description's first "files" array
set design_file [open design.json]
regexp {"files":\s*\[([^\]]*)\]} [read $design_file] -> file_list
close $design_file
set rtl_files [regexp -all -inline {[^\s",]+\.sv} $file_list]
set dff_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN and swap to SDFH later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# ABC maps half the cells to SLVT when offered, so SLVT is left to timing repair
set synthesis_dont_use [concat $dont_use *_ASAP7_75t_SL]

# Logic depth target for ABC: the core period less setup uncertainty, over the 5% late derate
set core_period 1176
set setup_uncertainty 35
set late_derate 1.05
set abc_delay_target [expr {int(($core_period - $setup_uncertainty) / $late_derate)}]
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load 3.9

# FLOORPLAN
set target_utilization 0.54
set aspect_ratio 1.6
set die_margin 1.08
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25

set bank_channel 14.0
set context_x 6.0
set context_y {40.0 88.0}

set pin_layer_horizontal M4
set pin_layer_vertical M5
set track_pins_y {74.0 86.0}
set result_pins_y {50.0 76.0}
set axi_pins_x {12.0 45.0}
set corner_pins_x {1.0 10.0}

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# An M8 strap gets its via stack down to M5 only where no M6 strap of the other net lies under it. The M8
# straps therefore sit in the 4.7 um gaps between M6 pairs, on the M6 pitch: a VSS strap in one gap and a
# VDD strap in the next, 5.4 um apart (run 006 lost the stacks of three M8 straps per net on a 20 um pitch).
lassign $m6_strap m6_width m6_spacing m6_pitch m6_offset
set m8_width 1.6
set m8_offset [format %.3f [expr {$m6_offset + ($m6_pitch + $m6_width + $m6_spacing) / 2.0}]]
set m8_strap [list $m8_width [format %.3f [expr {$m6_pitch - $m8_width}]] [expr {2 * $m6_pitch}] $m8_offset]
set m9_strap $m8_strap

# PLACEMENT
set place_density 0.62
# The datapath reaches from here east to the field banks and north to the core edge
set datapath_origin {20.0 36.0}
set slice_rows 6
