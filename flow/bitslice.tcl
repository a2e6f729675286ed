# RUN ON ITS OWN
# Without a loaded design the script reads BITSLICE_DB, and writes BITSLICE_OUT with the flops placed
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    source [file join [file dirname [info script]] config.tcl]
    set_thread_count $threads
    if {![info exists ::env(BITSLICE_DB)]} {
        error "BITSLICE_DB names no database of $top"
    }
    set output_db [expr {[info exists ::env(BITSLICE_OUT)] ? $::env(BITSLICE_OUT) : $::env(BITSLICE_DB)}]
    set sites_file [expr {[info exists ::env(BITSLICE_SITES)] ? $::env(BITSLICE_SITES) \
        : "[file rootname $output_db]_sites.tsv"}]
    read_db $::env(BITSLICE_DB)
    set start_locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set start_locations [$inst getName] [$inst getLocation]
    }
}
if {![info exists sites_file]} {
    set sites_file $build_dir/bitslice_sites.tsv
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# FLOPS BY NAME
# Lane flops: {group lane bit}. Register-file flops: {entries entry bit}, from a two-index or a flattened name.
set lanes {}
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane\.(operand_a_q|operand_b_q|accumulator_q)\\?\[(\d+)\\?\]} $name -> lane group bit]} {
        dict set flops $name [list $group $lane $bit]
        dict set lanes $lane 1
    } elseif {[regexp {u_register_file\.entries_q\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> entry bit]} {
        dict set flops $name [list entries $entry $bit]
    } elseif {[regexp {u_register_file\.entries_q\\?\[(\d+)\\?\]_reg} $name -> index]} {
        dict set flops $name [list entries [expr {$index / 24}] [expr {$index % 24}]]
    }
}
set lane_count [dict size $lanes]
if {$lane_count == 0 || [dict size $flops] != $lane_count * 96 + 16 * 24} {
    error "bit-slice flops: found [dict size $flops] for $lane_count lanes"
}

# COLUMNS AND SLICES
# Lanes are columns, half of them west of the register file and half east. Slice s holds accumulator bit s
# and operand bit s/2 (a in even slices, b in odd ones); register-file bit k spans slices 2k and 2k+1.
lassign $datapath_origin box_left box_bottom
set box_top [expr {$core_top - $core_y}]
set box_right [expr {double([$core xMax]) / $dbu - $core_x}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $field_master} {
        set box_right [expr {min($box_right, double([[$inst getBBox] xMin]) / $dbu - $core_x - $macro_halo)}]
    }
}
set column_width [expr {($box_right - $box_left) / ($lane_count + 1)}]
set slice_height [expr {$slice_rows * $row_height}]
set slices 48
set first_row [expr {round((($box_top + $box_bottom) - $slices * $slice_height) / 2.0 / $row_height)}]
if {$first_row * $row_height < $box_bottom} {
    error "48 slices of $slice_height um do not fit the datapath"
}

proc column_left {column} {
    global core_x box_left column_width
    return [expr {$core_x + $box_left + $column * $column_width}]
}
proc slice_row_y {slice row} {
    global core_y first_row slice_rows row_height
    return [expr {$core_y + ($first_row + $slice * $slice_rows + $row) * $row_height}]
}

# SITES
# A site that meets a tap or an earlier flop moves east one placement site at a time
set taken {}
proc free_x {x y width} {
    global taken site_width core_x
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set key [format %.3f $y]
    while 1 {
        set clear 1
        foreach span [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}] {
            lassign $span low high
            if {$x < $high - 1e-6 && $x + $width > $low + 1e-6} {
                set clear 0
                set x [expr {$core_x + ceil(($high - $core_x) / $site_width - 1e-6) * $site_width}]
            }
        }
        if {$clear} break
    }
    dict lappend taken $key [list $x [expr {$x + $width}]]
    return $x
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [expr {double([$box yMin]) / $dbu}]] \
        [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [format %.3f [expr {double([$box yMin]) / $dbu}]] \
        [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$row getOrient]]
}
proc row_orient {x y width} {
    global rows
    set key [format %.3f $y]
    if {[dict exists $rows $key]} {
        foreach span [dict get $rows $key] {
            lassign $span low high orient
            if {$x >= $low - 1e-6 && $x + $width <= $high + 1e-6} {
                return $orient
            }
        }
    }
    error "bit-slice site $x $y lies outside the rows"
}

set sites [open $sites_file w]
puts $sites "instance\tgroup\tindex\tbit\tx\ty"
foreach name [lsort -dictionary [dict keys $flops]] {
    lassign [dict get $flops $name] group index bit
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$group eq "entries"} {
        set column [expr {$lane_count / 2}]
        set slice [expr {2 * $bit + $index / 8}]
        set row [expr {($index % 8) < 4 ? 1 : 4}]
        set x [expr {[column_left $column] + (($index % 4) + 0.25) * $column_width / 4}]
    } else {
        set column [expr {$index < $lane_count / 2 ? $index : $index + 1}]
        set center [expr {[column_left $column] + $column_width / 2}]
        switch $group {
            accumulator_q { set slice $bit; set row 1; set x [expr {$center - $width}] }
            operand_a_q { set slice [expr {2 * $bit}]; set row 4; set x $center }
            operand_b_q { set slice [expr {2 * $bit + 1}]; set row 4; set x $center }
        }
    }
    set y [slice_row_y $slice $row]
    set x [free_x $x $y $width]
    $inst setOrient [row_orient $x $y $width]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $sites [format "%s\t%s\t%d\t%d\t%.3f\t%.3f" $name $group $index $bit $x $y]
}
close $sites
puts "Bit-slice flops placed: [dict size $flops] in $lane_count lanes and the register file"

# LEGALIZATION AND DISTANCES
# The flow legalizes in its placement stage. Alone, the other cells are legalized around the fixed flops
# only when a flop has moved, so a routed database whose flops sit on their sites keeps its wires. A database
# before global placement needs no legalization.
if {$standalone} {
    set moved 0
    dict for {name slot} $flops {
        if {[[$block findInst $name] getLocation] ne [dict get $start_locations $name]} {
            incr moved
        }
    }
    set placed_cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $flops [$inst getName]]
            && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr placed_cells
        }
    }
    puts "Bit-slice flops moved to their sites: $moved, other placed cells: $placed_cells"
    if {$moved > 0 && $placed_cells > 0} {
        detailed_placement
    }
    dict for {name slot} $flops {
        [$block findInst $name] setPlacementStatus PLACED
    }

    set tolerance 2.0
    set far 0
    set worst 0.0
    set sites [open $sites_file]
    gets $sites
    while {[gets $sites line] >= 0} {
        lassign [split $line "\t"] name group index bit x y
        lassign [[$block findInst $name] getLocation] placed_x placed_y
        set distance [expr {hypot(double($placed_x) / $dbu - $x, double($placed_y) / $dbu - $y)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $tolerance} {
            puts [format "Flop %s is %.3f um from its site" $name $distance]
            incr far
        }
    }
    close $sites
    puts [format "Bit-slice flops more than %.1f um from their sites: %d, worst %.3f um" $tolerance $far $worst]
    write_db $output_db
    puts "Placed database: $output_db, sites: $sites_file"
    if {$far > 0} {
        error "$far bit-slice flops lie more than $tolerance um from their sites"
    }
}
