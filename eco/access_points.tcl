source flow/config.tcl
set build_dir [file dirname $::env(ACCESS_OUT)]
source flow/setup.tcl
read_db $::env(ACCESS_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set m1_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M1]]
lassign [$m1_grid getGridPatternX 0] m1_origin m1_count m1_pitch

# CLASSES THAT THE DATABASE HOLDS
# Pin access computes points for a master, orientation and M1 track offset. A class counts as held when a
# placed cell of it has points of its own master.
proc class_of {inst} {
    global m1_origin m1_pitch
    set offset [expr {([lindex [$inst getLocation] 0] - $m1_origin) % $m1_pitch}]
    return "[[$inst getMaster] getName] [$inst getOrient] $offset"
}

set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $held [class_of $inst]]} continue
    set complete 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set points [$iterm getPrefAccessPoints]
        if {![llength $points] || [[[lindex $points 0] getMPin] getMaster] ne [$inst getMaster]} {
            set complete 0
            break
        }
    }
    if {$complete} {
        dict set held [class_of $inst] 1
    }
}
puts "Classes held: [dict size $held]"

# SCRATCH DESIGN
# Every cell and wire leaves this copy. One cell of each class of the listed masters that no placed cell
# holds goes on the rows, two sites apart, and pin access runs on those alone. All classes of every master
# took 23 minutes.
foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set cursors {}
foreach row $rows {
    dict set cursors [$row getName] [lindex [$row getOrigin] 0]
}
set core_right [[$block getCoreArea] xMax]

set channel [open $::env(ACCESS_MASTERS)]
set masters {}
foreach name [split [string trim [read $channel]] "\n"] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    lappend masters $master
}
close $channel

set scratch {}
set index 0
foreach master $masters {
    foreach row [lrange $rows 0 1] {
        set orient [$row getOrient]
        set offsets {}
        for {set step 0} {$step < $m1_pitch} {incr step} {
            set x [expr {[lindex [$row getOrigin] 0] + $step * $site_width}]
            set offset [expr {($x - $m1_origin) % $m1_pitch}]
            if {[dict exists $offsets $offset]} continue
            dict set offsets $offset 1
            if {[dict exists $held "[$master getName] $orient $offset"]} continue

            # The next row of this orientation with room for the cell at this offset
            set placed_here 0
            foreach candidate $rows {
                if {[$candidate getOrient] ne $orient} continue
                set cursor [dict get $cursors [$candidate getName]]
                for {set turn 0} {($cursor - $m1_origin) % $m1_pitch != $offset && $turn < $m1_pitch} {incr turn} {
                    incr cursor $site_width
                }
                if {($cursor - $m1_origin) % $m1_pitch != $offset} continue
                if {$cursor + [$master getWidth] + 2 * $site_width > $core_right} continue
                set inst [odb::dbInst_create $block $master scratch_$index]
                $inst setOrient $orient
                $inst setLocation $cursor [lindex [$candidate getOrigin] 1]
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ni {POWER GROUND}} {
                        $iterm connect [odb::dbNet_create $block scratch_${index}_[[$iterm getMTerm] getName]]
                    }
                }
                dict set cursors [$candidate getName] [expr {$cursor + [$master getWidth] + 2 * $site_width}]
                lappend scratch $inst
                incr index
                set placed_here 1
                break
            }
            if {!$placed_here} {
                error "no room on the rows for [$master getName] $orient $offset"
            }
        }
    }
}
puts "Scratch cells: [llength $scratch]"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
pin_access

# ACCESS POINTS
# One line a class: master, orientation, track offset, then for each preferred point the pin, the index of
# the pin's shape, the point in the cell's frame, its layer and the directions that reach it
set directions {NORTH EAST SOUTH WEST UP DOWN}
set channel [open $::env(ACCESS_OUT) w]
foreach inst $scratch {
    set points {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        set found 0
        foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] x y
            set reach {}
            foreach direction $directions {
                if {[$point hasAccess $direction]} {
                    lappend reach $direction
                }
            }
            lappend points [list [$mterm getName] [lsearch [$mterm getMPins] [$point getMPin]] $x $y \
                [[$point getLayer] getName] $reach]
            incr found
        }
        if {!$found} {
            puts "No point for [[$inst getMaster] getName]/[$mterm getName] ([class_of $inst])"
            set points {}
            break
        }
    }
    if {[llength $points]} {
        puts $channel [list {*}[class_of $inst] $points]
    }
}
close $channel
