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

read_stage clock_tree_built

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_$primary_vt

# MACRO CLOCK PINS
# flow/clock_tree.tcl left the macros' clock pins unconnected for the tree's build
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
        if {$port eq "" || ![get_property $port is_clock]} continue
        if {[$iterm getNet] ne "NULL"} {
            error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is already connected"
        }
        lappend macro_clock_pins [list $iterm NULL]
    }
}
puts "Macro clock pins to hang on the tree: [llength $macro_clock_pins]"

# BIT-SLICE FLOPS
# The leaf buffers below move into the slice rows, and in 017d the legalization around them moved one lane's
# accumulator flop a row off its slice, which broke the bit order across the lanes. The slice flops that
# flow/bitslice.tcl placed stay fixed through this stage and are released at its end, as placement left them.
set slice_flops {}
set sites [open build/flow/bitslice_sites.tsv]
gets $sites
while {[gets $sites line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst eq "NULL"} {
        error "bit-slice flop [lindex [split $line "\t"] 0] is not in the database"
    }
    $inst setPlacementStatus FIRM
    lappend slice_flops $inst
}
close $sites
puts "Bit-slice flops held in place: [llength $slice_flops]"

# ROOT BUFFERS
# Sign-off drives each clock port with a BUFx2 (RVT). The tree builder puts its first buffers at the centres of
# their sinks, so in 016h that driver saw 113 um of wire and two tree buffers, and the clock reached them 86 to 99
# ps after the port (runs/017_first_full_pass.rst). A root buffer beside each clock port leaves the port one input
# a few um away, and takes the long wire itself.
set root_master [[ord::get_db] findMaster $clock_buffer]
foreach port {clk_core clk_cfg} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "clock port $port is not placed"
    }
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    if {[$port_net getNonDefaultRule] ne "NULL"} {
        $root_net setNonDefaultRule [$port_net getNonDefaultRule]
    }
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set buffer [odb::dbInst_create $block $root_master clkbuf_root_$port]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root_net
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($pin_x, [$core xMax] - [$root_master getWidth]))}] \
        [expr {max([$core yMin], min($pin_y, [$core yMax] - [$root_master getHeight]))}]
    $buffer setPlacementStatus PLACED
    puts [format "Root buffer of %s at %.1f %.1f" $port [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# LEAF BUFFERS
# The tree builder places a leaf buffer at its topology's branch point. Where that point falls on a macro the
# buffer lands at the macro's edge, and in 016h the interpolator's gated leaves drove flops in the channels between
# the field banks over up to 75 um of wire, which gave 84.3 ps of clock slew at sign-off in 016g. A leaf buffer
# farther than leaf_reach from the middle of its flops moves there, with the dummy loads that the tree builder hung
# on its net for balance.
set leaf_reach 10.0
proc flop_master {master} {
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
set leaves_moved 0
set leaves_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[flop_master $master]} {
            lappend flops $iterm
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend dummies $inst
        } else {
            incr other
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $other || ![llength $flops]} continue
    set xs {}
    set ys {}
    foreach iterm $flops {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu}]
    if {$distance <= $leaf_reach} continue
    foreach inst [concat [list $driver] $dummies] {
        $inst setLocation $middle_x $middle_y
    }
    incr leaves_moved
    puts [format "Leaf %s: %d flops, moved %.1f um" [$driver getName] [llength $flops] $distance]

    # Flops that lie far from the rest get a leaf buffer of their own on the same parent net
    set strays {}
    foreach iterm $flops {
        lassign [$iterm getAvgXY] found x y
        if {double(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu > 2 * $leaf_reach} {
            lappend strays $iterm
        }
    }
    if {![llength $strays]} continue
    set xs {}
    set ys {}
    foreach iterm $strays {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set stray_net [odb::dbNet_create $block [$net getName]_split]
    $stray_net setSigType CLOCK
    set stray_buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    [$stray_buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$stray_buffer findITerm Y] connect $stray_net
    foreach iterm $strays {
        $iterm disconnect
        $iterm connect $stray_net
    }
    $stray_buffer setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $stray_buffer setPlacementStatus PLACED
    incr leaves_split
    puts "Leaf [$driver getName]: [llength $strays] flops split off to a buffer of their own"
}
puts "Leaf buffers moved to their flops: $leaves_moved, split: $leaves_split"
detailed_placement

# CLOCK ARRIVALS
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
proc late_arrival {inst pin} {
    set arrival [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [$inst getName]/$pin"
    }
    return $arrival
}

# Late arrival of every clk_core register clock pin, as {pin arrival ungated}
proc register_arrivals {} {
    estimate_parasitics -placement
    set result {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set iterm [sta::sta_to_db_pin $pin]
        lappend result [list $iterm $arrival [expr {[ungated_root [$iterm getNet]] eq "clk_core"}]]
    }
    if {![llength $result]} {
        error "no register clock arrivals on clk_core"
    }
    return $result
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Instances that drive a clock pin's net, from the pin up to the clock port
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

set_propagated_clock [all_clocks]

# LATE BRANCHES
# A branch buffer (one that drives only clock buffers) with many loads is slow: in run 019's first build the latest
# registers sat behind one with 17 leaf buffers and 52.6 ps of cell delay. On the path of the latest register, such
# a buffer is split in two along the wider spread of its loads, each at the middle of its half, and the split is
# kept while the latest arrival falls.
set split_fanout 12
set branches_split 0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [lsort -real -decreasing -index 1 [register_arrivals]]
    lassign [lindex $arrivals 0] latest_pin latest
    set branch ""
    foreach inst [clock_path $latest_pin] {
        set loads {}
        set buffers_only 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffers_only 0
            }
            lappend loads $iterm
        }
        if {$buffers_only && [llength $loads] > $split_fanout} {
            set branch $inst
            break
        }
    }
    if {$branch eq ""} break

    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    set centres {}
    foreach group $halves {
        set group_xs [lsort -integer [lmap point $group {lindex $point 0}]]
        set group_ys [lsort -integer [lmap point $group {lindex $point 1}]]
        lappend centres [list [lindex $group_xs [expr {[llength $group_xs] / 2}]] \
            [lindex $group_ys [expr {[llength $group_ys] / 2}]]]
    }

    set old_location [$branch getLocation]
    set branch_net [[$branch findITerm Y] getNet]
    set twin_net [odb::dbNet_create $block [$branch_net getName]_half]
    $twin_net setSigType CLOCK
    set twin [odb::dbInst_create $block [$branch getMaster] [$branch getName]_half]
    [$twin findITerm A] connect [[$branch findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach point [lindex $halves 1] {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $twin_net
    }
    $branch setLocation {*}[lindex $centres 0]
    $twin setLocation {*}[lindex $centres 1]
    $twin setPlacementStatus PLACED

    set after [lindex [lsort -real -decreasing -index 1 [register_arrivals]] 0 1]
    if {$after < $latest} {
        puts [format "Branch %s split: %d and %d loads, latest register %.1f to %.1f ps" [$branch getName] \
            $half [expr {[llength $points] - $half}] $latest $after]
        incr branches_split
        continue
    }
    foreach point [lindex $halves 1] {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $branch_net
    }
    $branch setLocation {*}$old_location
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $twin_net
    puts [format "Branch %s not split: latest register %.1f ps, %.1f ps split" [$branch getName] $latest $after]
    break
}
puts "Branches split: $branches_split"
detailed_placement

# MACRO LEAVES
# Each macro gets a leaf buffer of its own beside its clock pin. A macro hung straight on a leaf net came 60 ps
# after the flops, with four banks on one leaf (run 004). The buffer's input is the net of the ungated clk_core tree
# whose arrival, with the wire to the pin and the buffer, best meets the registers' mean arrival at SS. In 016h the
# buffer took the parent net of the nearest register leaf, which for the north field banks lay 44 to 52 um away
# and made the banks the latest sinks of the tree, 20 to 40 ps after the registers' mean.
set arrivals [lmap entry [register_arrivals] {lindex $entry 1}]
set target [mean $arrivals]
puts [format "Registers' mean clock arrival at SS: %.1f ps over %d pins" $target [llength $arrivals]]

# A macro's leaf buffer and its wire came 66 to 92 ps after the driving net's output at SS in the first trial of
# this rule (017b), about 55 ps and 0.2 ps a um. The model ranks the nets, and the best two within macro_reach of
# the pin and the best two from anywhere are tried with the parasitics estimated; the nearest to the mean is kept.
# With the nets within reach alone, the north field banks found only leaf nets and came 47 to 56 ps late (017c).
# Delay chains of the tree are left out: a branch slows their light output, and the chain behind it.
set macro_reach 60.0
set candidates {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [ungated_root $net] ne "clk_core"} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $x $y [late_arrival $inst Y] [$inst getName]]
}
puts "Ungated clk_core tree nets: [llength $candidates]"

set macro_pins {}
foreach entry $macro_clock_pins {
    dict lappend macro_pins [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {inst iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival name
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        set predicted [expr {$arrival + 55.0 + 0.2 * $distance}]
        lappend ranked [list [expr {$distance <= $macro_reach}] [expr {abs($predicted - $target)}] $candidate $distance]
    }
    if {![llength $ranked]} {
        error "no clk_core tree net for [$inst getName]"
    }
    # Two within reach and two from anywhere, as the model ranks them
    set ranked [lsort -real -index 1 $ranked]
    set near [lrange [lsearch -all -inline -index 0 $ranked 1] 0 1]
    set trials $near
    foreach entry $ranked {
        if {[llength $trials] >= [llength $near] + 2} break
        if {$entry ni $trials} {
            lappend trials $entry
        }
    }
    set ranked $trials
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$name]
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin [[[lindex $iterms 0] getMTerm] getName]
    set best ""
    foreach entry $ranked {
        lassign $entry reach score candidate distance
        [$buffer findITerm A] connect [lindex $candidate 0]
        estimate_parasitics -placement
        set arrival [late_arrival $inst $pin]
        puts [format "%s: on the net of %s, %.1f um away: %.1f ps" [$inst getName] [lindex $candidate 4] $distance $arrival]
        if {$best eq "" || abs($arrival - $target) < $best_error} {
            set best $candidate
            set best_error [expr {abs($arrival - $target)}]
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect [lindex $best 0]
    puts [format "%s: leaf buffer on the net of %s, %.1f ps from the mean" [$inst getName] [lindex $best 4] $best_error]
}
detailed_placement

# TREE REPORT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {inst iterms} $macro_pins {
    foreach iterm $iterms {
        puts [format "Macro clock pin %s/%s: %.1f ps at SS, registers' mean %.1f ps" [$inst getName] \
            [[$iterm getMTerm] getName] [late_arrival $inst [[$iterm getMTerm] getName]] $target]
    }
}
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

foreach inst $slice_flops {
    $inst setPlacementStatus PLACED
}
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
