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
            # The kit's SIMPLE RVT FF file of 211120 is a link to the one of 250407, and sign-off reads the first
            # name. Two different files under one pattern would leave the choice to the sort order.
            set candidates [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vtname}_${corner}_nldm_2*.lib*]]
            set files [lsort -unique [lmap path $candidates {
                file normalize [expr {[file type $path] eq "link" ? [file join $lib_dir [file readlink $path]] : $path}]
            }]]
            if {[llength $files] != 1} {
                error "different Liberty files for $group $vtname $corner: $files"
            }
            lappend libs [lindex $candidates 0]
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

set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load 3.9

# FLOORPLAN
set target_utilization 0.54
set aspect_ratio 1.6
set die_margin 1.08
# Core width and height in um, fixed at RTL freeze (doc/specification.rst, Floorplan); empty derives them from the
# synthesized area
set frozen_core {197.856 123.660}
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
set min_clock_layer M5

# GLOBAL ROUTING
# M2 and M3 carry most pin access and lose more of their capacity. With 0.50 on M2 (run 004) global routing
# needed nine extra iterations to clear M2 overflow while M7 carried 8% of its capacity, and the first detailed
# iteration of run 003 left 11,124 end-of-line keep-out violations on M2. M5 to M7 get no adjustment, because
# their straps are already blockages to the router. With 0.15, 0.15 and 0.10 there, the clock nets confined to
# M5 to M7 were ripped up in 27 extra iterations and rerouted round the datapath (lane 0's branch: 276 um of
# guides for a 78 um pin box in run 008, 88 ps late at FF); without them 4 iterations remain (run 009a).
set layer_adjustments {M2 0.65 M3 0.45 M4 0.25 M5 0 M6 0 M7 0}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# M7 carries straps so that every via between M5 and M9 joins two straps. Via stacks from M8 straight down to
# M5 need pads on M6 and M7 as tall as the M8 strap, which break the M6 width and V7 enclosure rules (run 006).
# 0.544 um is an odd multiple of the M7 minimum width, as the deck asks.
set m7_strap {0.544 0.256 10.8 2.0}
set m8_strap {1.6 3.8 10.8 3.4}
set m9_strap $m8_strap

# PLACEMENT
set place_density 0.62
# The datapath reaches from here east to the field banks and north to the core edge
set datapath_origin {20.0 36.0}
set slice_rows 6
