source flow/setup.tcl
set build_dir build/backend

read_stage global_route_repaired
set block [ord::get_db_block]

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

# LAYER ADJUSTMENTS
# Routed alone at the design's adjustments, the trunk filled M6 in the rows of the configuration unit's 40 clock
# gates up to and past the tracks that the straps leave (9.5 tracks of demand in rows of 9, the double-spaced nets
# counted at 1.5), and the detailed router put 17 of those runs on M4 (run 017). Half of M6 held back here spreads
# them over the neighbouring rows. Signal nets are set aside in this route, so their guides do not change.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M6 0.5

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
# layer of its direction from M5 up, with via guides at both ends down to its old layer. Where the supply straps
# leave that layer fewer than two free tracks in the run's gcell row, the detailed router cannot follow the guide
# and keeps the run on M4 (run 017), so the run moves to the nearest row with room, joined at both ends by guides
# on the layer between.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_clock_layer] getRoutingLevel]
set min_free_tracks 2

proc free_tracks {layer box} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
    } else {
        set tracks [$grid getGridX]
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
    }
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set blocked {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach strap [$wire getWires] {
                if {[$strap isVia] || [$strap getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lassign [list [$strap yMin] [$strap yMax] [$strap xMin] [$strap xMax]] strap_low strap_high along_low along_high
                } else {
                    lassign [list [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax]] strap_low strap_high along_low along_high
                }
                if {$along_high <= $start || $along_low >= $end} continue
                lappend blocked [list [expr {$strap_low - $margin}] [expr {$strap_high + $margin}]]
            }
        }
    }
    set free 0
    foreach track $tracks {
        if {$track < $low || $track >= $high} continue
        set open 1
        foreach span $blocked {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return $free
}

proc shifted_rect {box step horizontal} {
    if {$horizontal} {
        return [odb::new_Rect [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
    }
    return [odb::new_Rect [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
}

# Whether a wire guide of the net on $layer already joins the centres of two gcells
proc joined {net layer first second} {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer || [$guide getViaLayer] ne $layer} continue
        set box [$guide getBox]
        set joins 1
        foreach gcell [list $first $second] {
            set x [expr {([$gcell xMin] + [$gcell xMax]) / 2}]
            set y [expr {([$gcell yMin] + [$gcell yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                set joins 0
            }
        }
        if {$joins} {
            return 1
        }
    }
    return 0
}

proc end_gcells {box} {
    set gcell [expr {min([$box dx], [$box dy])}]
    return [list \
        [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}]] \
        [odb::new_Rect [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}] [$box xMax] [$box yMax]]]
}

# Wire that a run moved by $offset adds: a jog on the layer below at each end that no guide of the net joins yet
proc jog_length {net between box offset horizontal} {
    set length 0
    foreach end [end_gcells $box] {
        if {![joined $net $between $end [shifted_rect $end $offset $horizontal]]} {
            incr length [expr {abs($offset)}]
        }
    }
    return $length
}

# Offset of the row or column within three gcells that leaves the run room on its layer for the shortest jogs
proc room_offset {net layer between box} {
    global min_free_tracks
    if {[free_tracks $layer $box] >= $min_free_tracks} {
        return 0
    }
    set core [[ord::get_db_block] getCoreArea]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set gcell [expr {min([$box dx], [$box dy])}]
    set best 0
    set best_length 0
    foreach rows {1 -1 2 -2 3 -3} {
        set offset [expr {$rows * $gcell}]
        set candidate [shifted_rect $box $offset $horizontal]
        if {[$candidate xMin] < [$core xMin] || [$candidate yMin] < [$core yMin] ||
            [$candidate xMax] > [$core xMax] || [$candidate yMax] > [$core yMax]} continue
        if {[free_tracks $layer $candidate] < $min_free_tracks} continue
        set length [jog_length $net $between $box $offset $horizontal]
        if {$best == 0 || $length < $best_length} {
            set best $offset
            set best_length $length
        }
    }
    return $best
}

# Guides for a run on $upper over $box moved by $offset, with its end gcells joined on $between, the layer below
proc place_run {net upper between box offset} {
    set horizontal [expr {[$upper getDirection] eq "HORIZONTAL"}]
    odb::dbGuide_create $net $upper $upper [shifted_rect $box $offset $horizontal] 0
    foreach end [end_gcells $box] {
        if {$offset == 0} {
            odb::dbGuide_create $net $between $upper $end 0
            continue
        }
        set moved [shifted_rect $end $offset $horizontal]
        if {![joined $net $between $end $moved]} {
            set span [odb::new_Rect [expr {min([$end xMin], [$moved xMin])}] [expr {min([$end yMin], [$moved yMin])}] \
                [expr {max([$end xMax], [$moved xMax])}] [expr {max([$end yMax], [$moved yMax])}]]
            odb::dbGuide_create $net $between $between $span 0
        }
        odb::dbGuide_create $net $between $upper $moved 0
    }
}

# Runs below M5, lifted
set lifted 0
set shifted 0
foreach net $trunk {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        if {$level >= $lowest || [$guide getViaLayer] ne $layer} continue
        if {[$box dx] == [$box dy]} continue
        set target $lowest
        while {[[$tech findRoutingLayer $target] getDirection] ne [$layer getDirection]} {
            incr target
        }
        set upper [$tech findRoutingLayer $target]
        set between [$tech findRoutingLayer [expr {$target - 1}]]
        set offset [room_offset $net $upper $between $box]
        odb::dbGuide_destroy $guide
        foreach end [end_gcells $box] {
            for {set step $level} {$step < $target - 1} {incr step} {
                odb::dbGuide_create $net [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr {$step + 1}]] $end 0
            }
        }
        place_run $net $upper $between $box $offset
        incr lifted
        if {$offset != 0} {
            incr shifted
        }
    }
}

# Runs above M5 in rows or columns that the straps fill, moved beside them
foreach net $trunk {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        if {$level <= $lowest || [$guide getViaLayer] ne $layer} continue
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {($horizontal && [$box dx] <= [$box dy]) || (!$horizontal && [$box dy] <= [$box dx])} continue
        set between [$tech findRoutingLayer [expr {$level - 1}]]
        set offset [room_offset $net $layer $between $box]
        if {$offset == 0} continue
        odb::dbGuide_destroy $guide
        place_run $net $layer $between $box $offset
        incr shifted
    }
}
puts "Trunk guides moved to a row or column with room: $shifted"
puts "Trunk guides moved up to $min_clock_layer and above: $lifted"

write_db $build_dir/global_route.odb
