source flow/setup.tcl
set build_dir build/backend

# CORNERS
# Setup is repaired at SS and hold at FF. The macros have one typical view, read once for both. The scenes
# must exist before the database is read, or the parasitics estimator keeps a single corner.
set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_stage stitched

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

check_constraints constraints/func.sdc

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's trunk and branches are meant for M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops. Their clock pins
# leave the net for the build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
        if {$port eq "" || ![get_property $port is_clock]} continue
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "Macro clock pins set aside: [llength $macro_clock_pins]"

# CLOCK GATES
# Behind ICGx1 the gated branches start late, and the tree builder then pads every ungated branch with delay
# chains to match them. The gates are sized up to ICGx4 in LVT before the build and legalized where they grew.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates_sized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates_sized
    }
}
puts "Clock gates sized to ICGx4: $gates_sized"
detailed_placement

# TREE
# LVT BUFx12f throughout. The tree builder runs the trunk from the root at the southwest corner to the centre of
# the sinks before it branches. Its own sink clustering gave 20 ps less skew than clusters of 20 within 40 um.
set clock_buffer BUFx12f_ASAP7_75t_$primary_vt
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_buffer $clock_buffer \
    -repair_clock_nets

# MACRO LEAVES
# Each macro gets a leaf buffer of its own, driven by the same net as the nearest register leaf on the ungated
# clk_core tree. A macro hung straight on a leaf net came 60 ps after the flops, with four banks on one leaf.
proc ungated_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0 || [ungated_root $net] ne "clk_core"} continue
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm A] getNet] $x $y]
}
puts "Ungated clk_core leaves: [llength $leaves]"

set macro_pins {}
foreach entry $macro_clock_pins {
    dict lappend macro_pins [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {inst iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf parent leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf for [$inst getName]"
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$name]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: leaf buffer beside the leaves of %s, %.1f um away" [$inst getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# TREE REPORT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clock clk_core

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# REPAIR
# Hold at FF gets 10 ps beyond the SDC's 8 ps of uncertainty, for the gap between placement estimates and extraction
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# LEGALIZATION
# optimize_mirroring is left out. Its choices follow the order of objects in memory: on one input it mirrored
# 25,808, 25,809 or 25,810 cells as the size of the process environment changed, so a rebuild did not repeat.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/clock_tree.odb

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/clock_tree_hold.rpt
report_design_area
