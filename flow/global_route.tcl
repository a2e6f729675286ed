source flow/setup.tcl
set build_dir build/backend

# CORNERS
# The scenes must exist before the database is read, or the parasitics estimator keeps a single corner
set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_stage clock_tree
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Both modes share one set of repairs. scan_en is left free, so that the shift paths (each flop's output to the
# next scan input) get hold repair at FF together with the functional ones; sign-off holds scan_en by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Each round reroutes the nets that repair changed, and rerouting can lengthen a net by a detour: in run 006 a
# hold round after one full round took setup from -17 to -102 ps through two nets of 35 and 55 fF whose
# drivers were never resized. Every round therefore repairs slew and capacitance, setup and hold, and a
# round follows while any is still missed, up to four. Against the parasitics that sign-off extracted in
# run 007 (flow/load_estimates.py), the estimates here read the load of one net in a hundred with a pin box of
# 25 to 100 um 28% low or more, and slews up to 30% low, and hold read 10.8 ps high in run 006, hence the margins.
proc repair_round {round} {
    global build_dir
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 30
    repair_timing -setup -repair_tns 100 -max_passes 5
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion_$round.rpt
    estimate_parasitics -global_routing
    puts "Repair round $round:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
}
set repair_rounds 4
for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_round $round
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} {
        break
    }
}
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

# TRUNK ROUTE
# Trunk and branch nets drive only clock buffers and clock gates. They are routed alone on M5 to M7, with every
# other net set aside, which drops the global router's own routes of the design, so this comes after repair.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
                break
            }
        }
        if {$trunk} {
            lappend nets $net
        }
    }
    return $nets
}

set trunk [trunk_nets]
set trunk_names [dict create]
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set set_aside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_names [$net getName]]} continue
    $net setSpecial
    lappend set_aside $net
}
global_route -congestion_iterations 100 -verbose
foreach net $set_aside {
    $net clearSpecial
}
puts "Trunk and branch nets routed alone: [llength $trunk]"

# TRUNK LAYERS
# The router still runs some horizontal trunk wires into their pins on M4. Each such run moves to the first
# layer of its direction from M5 up, with via guides at both ends down to its old layer.
set lowest [[[ord::get_db_tech] findLayer $min_clock_layer] getRoutingLevel]
set lifted 0
foreach net $trunk {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        if {$level >= $lowest || [$guide getViaLayer] ne $layer} continue
        if {[$box dx] == [$box dy]} continue
        set target $lowest
        while {[[[ord::get_db_tech] findRoutingLayer $target] getDirection] ne [$layer getDirection]} {
            incr target
        }
        set gcell [expr {min([$box dx], [$box dy])}]
        set ends [list \
            [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}]] \
            [odb::new_Rect [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}] [$box xMax] [$box yMax]]]
        odb::dbGuide_destroy $guide
        set upper [[ord::get_db_tech] findRoutingLayer $target]
        odb::dbGuide_create $net $upper $upper $box 0
        foreach end $ends {
            for {set step $level} {$step < $target} {incr step} {
                odb::dbGuide_create $net [[ord::get_db_tech] findRoutingLayer $step] \
                    [[ord::get_db_tech] findRoutingLayer [expr {$step + 1}]] $end 0
            }
        }
        incr lifted
    }
}
puts "Trunk guides moved up to $min_clock_layer and above: $lifted"

write_db $build_dir/global_route.odb

# ROUTING GATE
# Detailed routing takes over an hour here, so it starts only with timing nearly met on global routes
set route_gate_wns -50.0
set global_route_wns [sta::worst_slack -max]
if {$global_route_wns < $route_gate_wns} {
    error "setup slack $global_route_wns ps on global routes is below $route_gate_wns ps: not routing in detail"
}
