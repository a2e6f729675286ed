# INCREMENTAL ROUTE
# Two modes. The timing ECO (route_every_signal_net 0) reroutes the nets whose pins changed or moved, which lose
# their wires, and the incremental global route, started by the caller, gives them guides. The functional patch
# (route_every_signal_net 1) reroutes every signal net from the guides that its database holds: the patch's nets
# took theirs from the patch session's incremental global route, and every other net keeps the start database's. The
# router checks spacing, corners included, only among the wires that it routes; held wires of untouched signal
# nets beside the patch gave faults that it did not report (runs/013_chi2_cut_route.rst). Clock nets keep their
# wires in both modes.
if {![info exists route_every_signal_net]} {
    set route_every_signal_net 0
}
if {![info exists route_threads]} {
    set route_threads 8
}
set rerouted {}
if {$route_every_signal_net} {
    # The caller's changed_nets (the patch's nets, clock leaves with new flops among them) and released_nets
    # (clock nets that the router cannot hold, runs/014_chi2_cut_reroute.rst) are routed too
    set unguided {}
    foreach net [concat $changed_nets $released_nets] {
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
        dict set rerouted [$net getName] $net
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getGuides]]} {
            dict set rerouted [$net getName] $net
        } elseif {[$net getWire] ne "NULL"} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "nets to route without guides: [llength $unguided] ([join [lrange $unguided 0 9] {, }])"
    }
    # A net with pins on two cells or more that is neither routed again nor holds a wire stays open
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "[$net getName] ([$net getSigType]) has no wire and is not routed"
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Nets rerouted: [dict size $rerouted], every signal net with guides, [llength $changed_nets] patch nets\
        and [llength $released_nets] released clock nets"
} else {
    if {[info exists changed_nets]} {
        foreach net $changed_nets {
            dict set rerouted [$net getName] $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            lassign [dict get $placed $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Nets rerouted: [dict size $rerouted]"
    global_route -end_incremental -congestion_report_file $build_dir/${route_tag}_congestion.rpt
}

# The database keeps the global-route guides of every net, and the router assigns tracks to and routes every net
# that has guides, wire or not. Guides stay only on the rerouted nets, so that every other net keeps its wire.
# The others are kept aside for nets that the router later finds in the way.
set kept_guides {}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]]} {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        }
        dict set kept_guides [$net getName] $guides
        $net clearGuides
    }
}

# SWAPPED CELLS
# A Vt-swapped cell keeps the access points of the master that it had at pin access, in this session or in an
# earlier ECO's, and a new master that no other cell uses has none, which stops the router (DRT-1231) once a
# routing window reaches the cell. The flavors share their footprint, pins and obstructions, so each such cell
# is routed as the master of its points and takes its own master again after the route. The geometry on routing
# and cut layers is compared first (the flavors differ in their implant layers only), and a difference stops
# the stage.
proc master_geometry {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list obstruction [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set swapped_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_masters $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set held [dict get $original_masters $name]
    foreach iterm [$inst getITerms] {
        set points [$iterm getPrefAccessPoints]
        if {[llength $points]} {
            set held [[[lindex $points 0] getMPin] getMaster]
            break
        }
    }
    set master [$inst getMaster]
    if {$master eq $held} {
        continue
    }
    if {[master_geometry $master] ne [master_geometry $held]} {
        error "[$inst getName]: [$master getName] differs in geometry from [$held getName]"
    }
    dict set swapped_masters $name $master
    $inst swapMaster $held
}
puts "Swapped cells routed as the masters of their access points: [dict size $swapped_masters]"

# ACCESS POINTS
# The router skips its pin access step and reads the access points that the routed database holds, which the
# existing wires end on. A fresh pin access took 7 minutes and gave some untouched pins no point, which stops
# the router (DRT-1231). A new cell takes the points of a placed cell of the same master and orientation on the
# same M1 track offset, the class for which pin access computes them.
set m1_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M1]]
lassign [$m1_grid getGridPatternX 0] m1_origin m1_count m1_pitch

# A start cell whose master an earlier ECO swapped after its pin access holds points of the old master only,
# and is served like a new cell
proc holds_points {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set points [$iterm getPrefAccessPoints]
        if {![llength $points] || [[[lindex $points 0] getMPin] getMaster] ne [$inst getMaster]} {
            return 0
        }
    }
    return 1
}
set classes {}
set unshared {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPinAccessIdx] < 0x7fffffff} {
        set offset [expr {([lindex [$inst getLocation] 0] - $m1_origin) % $m1_pitch}]
        set class "[[$inst getMaster] getName] [$inst getOrient] $offset"
        if {![dict exists $classes $class] && [holds_points $inst]} {
            dict set classes $class $inst
        }
    }
}
set needing {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        lappend needing $inst
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![dict exists $swapped_masters [$inst getName]] \
            && ![holds_points $inst]} {
        puts "Start cell without points for its master: [$inst getName] ([[$inst getMaster] getName])"
        lappend needing $inst
    }
}
foreach inst $needing {
    set offset [expr {([lindex [$inst getLocation] 0] - $m1_origin) % $m1_pitch}]
    set class "[[$inst getMaster] getName] [$inst getOrient] $offset"
    if {![dict exists $classes $class]} {
        dict lappend unshared $class $inst
        continue
    }
    set twin [dict get $classes $class]
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    puts "Access points of [$inst getName] from [$twin getName]"
}

# CLASSES WITHOUT A TWIN
# A master, orientation or track offset that no placed cell has takes the points that pin access gave it in a
# scratch session, which eco/access_classes.py added to the database with the table in ACCESS_TABLE
if {[dict size $unshared]} {
    if {![info exists ::env(ACCESS_TABLE)]} {
        error "no twin and no access table for the classes [join [dict keys $unshared] {, }]"
    }
    set channel [open $::env(ACCESS_TABLE)]
    set table {}
    foreach line [split [string trim [read $channel]] "\n"] {
        set points [lassign $line master orient offset index]
        dict set table "$master $orient $offset" [list $index $points]
    }
    close $channel
    dict for {class insts} $unshared {
        if {![dict exists $table $class]} {
            error "no twin and no entry in $::env(ACCESS_TABLE) for $class"
        }
        lassign [dict get $table $class] index points
        foreach inst $insts {
            $inst setPinAccessIdx $index
            foreach entry $points {
                lassign [split $entry :] pin shape id
                set point [odb::dbAccessPoint_getAccessPoint $block $id]
                [$inst findITerm $pin] setAccessPoint [$point getMPin] $point
            }
            puts "Access points of [$inst getName] from the table ($class, index $index)"
        }
    }
}

# ROUTING WINDOW
# Every worker of the router's first pass checks its tile, wires or not. Over the whole die that pass was at
# 10% after 4 minutes and 18 GB, and was stopped at 21 GB. The die and the gcell grid shrink to the rerouted
# nets' guides and pins with a margin of 10 gcells, and come back afterwards. Wires outside the window stay as
# they are.
set gcell_grid [$block getGCellGrid]
set grid_patterns {}
foreach axis {X Y} {
    for {set index 0} {$index < [$gcell_grid getNumGridPatterns$axis]} {incr index} {
        lappend grid_patterns $axis [$gcell_grid getGridPattern$axis $index]
    }
}
lassign [dict get $grid_patterns X] gcell_origin_x gcell_count_x gcell_step
lassign [dict get $grid_patterns Y] gcell_origin_y gcell_count_y
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set window_margin [expr {10 * $gcell_step}]

proc routing_window {} {
    global block rerouted die_box window_margin gcell_step gcell_origin_x gcell_origin_y
    lassign {1e12 1e12 -1e12 -1e12} x_min y_min x_max y_max
    dict for {name net} $rerouted {
        set boxes {}
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach box $boxes {
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
    }
    lassign $die_box die_x_min die_y_min die_x_max die_y_max
    set x_min [expr {max($die_x_min, $gcell_origin_x + (int($x_min - $window_margin - $gcell_origin_x) / $gcell_step) * $gcell_step)}]
    set y_min [expr {max($die_y_min, $gcell_origin_y + (int($y_min - $window_margin - $gcell_origin_y) / $gcell_step) * $gcell_step)}]
    set x_max [expr {min($die_x_max, $x_min + int(ceil(($x_max + $window_margin - $x_min) / double($gcell_step))) * $gcell_step)}]
    set y_max [expr {min($die_y_max, $y_min + int(ceil(($y_max + $window_margin - $y_min) / double($gcell_step))) * $gcell_step)}]
    return [list $x_min $y_min $x_max $y_max]
}

proc set_routing_area {box} {
    global block gcell_grid gcell_step
    lassign $box x_min y_min x_max y_max
    $block setDieArea [odb::new_Rect $x_min $y_min $x_max $y_max]
    $gcell_grid resetGrid
    $gcell_grid addGridPatternX $x_min [expr {($x_max - $x_min) / $gcell_step}] $gcell_step
    $gcell_grid addGridPatternY $y_min [expr {($y_max - $y_min) / $gcell_step}] $gcell_step
}

proc restore_routing_area {} {
    global block gcell_grid die_box grid_patterns
    $block setDieArea [odb::new_Rect {*}$die_box]
    $gcell_grid resetGrid
    foreach {axis pattern} $grid_patterns {
        $gcell_grid addGridPattern$axis {*}$pattern
    }
}

# UNTOUCHED WIRES
# The router writes back the wires of nets with a non-default rule, and drops the TAPER marks near their pins
# (57 clock nets, shapes unchanged). Every untouched wire is kept in its net's global-wire slot and put back
# after routing where the router left its shapes as they were. A wire whose shapes the router changed (it may
# rip up a net without guides at a marker) keeps the router's shapes and is listed.
proc wire_signature {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    # The router's minimum-area patches are counted; Tcl gets no offsets for them
    set patches 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
            incr patches
        }
    }
    return [list $patches [lsort $shapes]]
}
set held_wires {}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL" && [$net getGlobalWire] eq "NULL"} {
        [odb::dbWire_create $net 1] append [$net getWire]
        dict set held_wires [$net getName] $net
    }
}

# DETAILED ROUTE
# A net in the way of a new wire has no guides, so the router cannot move it and the marker never clears. The
# untouched signal nets of a marker that names a rerouted net lose their wires, get their guides back, and the
# next round routes them too. Markers between untouched nets only are left alone: the router finds them in this
# window of the final database as well (three, each at a clock wire), so they are not the ECO's. The first
# round may take 20 iterations, and stops at none left. After three, 430 patch nets kept 114 markers, and the
# second round's router found a pin of an untouched cell without its access point (DRT-1231), after the first
# round had written its points back.
set_thread_count $route_threads
set drc_report $build_dir/${route_tag}_drc.rpt
# Every signal net routed again takes the iterations of the flow's own detailed route
set end_iteration [expr {$route_every_signal_net ? 64 : 20}]
# The router writes its access points back to the database after a round, and some pins of untouched cells in
# the window lose theirs (DRT-1231 in the next round). Such a cell takes the points of a cell of its class that
# kept all of its own.
proc mend_access_points {} {
    global block m1_origin m1_pitch
    set twins {}
    set lacking {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set offset [expr {([lindex [$inst getLocation] 0] - $m1_origin) % $m1_pitch}]
        set class "[[$inst getMaster] getName] [$inst getOrient] $offset"
        if {[holds_points $inst]} {
            if {![dict exists $twins $class]} {
                dict set twins $class $inst
            }
        } else {
            lappend lacking [list $inst $class]
        }
    }
    foreach entry $lacking {
        lassign $entry inst class
        if {![dict exists $twins $class]} {
            error "no cell of [$inst getName]'s class ($class) holds its access points"
        }
        set twin [dict get $twins $class]
        $inst setPinAccessIdx [$twin getPinAccessIdx]
        foreach iterm [$inst getITerms] {
            foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
                $iterm setAccessPoint [$point getMPin] $point
            }
        }
    }
    return [llength $lacking]
}

for {set round 1} {1} {incr round} {
    set window [expr {$route_every_signal_net ? $die_box : [routing_window]}]
    puts "Routing round $round: [dict size $rerouted] nets, window [join $window { }], access points mended on\
        [mend_access_points] cells"
    if {!$route_every_signal_net} {
        set_routing_area $window
    }
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -no_pin_access \
            -output_drc $drc_report \
            -droute_end_iter $end_iteration \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$route_every_signal_net} {
        restore_routing_area
    }

    # In a later iteration the router may rip up an untouched net at a marker, and then finds no access point
    # on its pins, whose points it reads for routed nets only (DRT-1231 on a scan enable pin in run 012a,
    # whose points the database holds). Such a net is rerouted like a blocking one, and the round starts again.
    if {$failed} {
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name] || $round == 6} {
            error "detailed routing failed: $message"
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        if {[dict exists $rerouted [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
            error "detailed routing failed: $message on [$net getName]"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [dict get $kept_guides [$net getName]] {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer $box $congested
        }
        dict set rerouted [$net getName] $net
        puts "Rerouted for a pin without access point in the router: [$net getName] ($inst_name/$pin_name)"
        continue
    }

    set report [open $drc_report]
    set markers [read $report]
    close $report
    set violations 0
    set own_violations 0
    set blocking {}
    foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $markers] {
        incr violations
        set names {}
        foreach source [regexp -all -inline {\S+} $sources] {
            regsub {^net:} [string trimright $source ,] {} name
            lappend names $name
        }
        set touched 0
        foreach name $names {
            if {[dict exists $rerouted $name]} {
                set touched 1
            }
        }
        if {!$touched} {
            continue
        }
        incr own_violations
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $rerouted $name] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set blocking $name $net
            }
        }
    }
    puts "Routing round $round: $violations violations, $own_violations on rerouted nets"
    if {$own_violations == 0} {
        break
    }
    if {$round == 6 || ([dict size $blocking] == 0 && $end_iteration == 64)} {
        error "detailed routing left $own_violations violations on rerouted nets, see $drc_report"
    }
    if {[dict size $blocking] == 0} {
        set end_iteration 64
    }
    dict for {name net} $blocking {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [dict get $kept_guides $name] {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer $box $congested
        }
        dict set rerouted $name $net
        puts "Rerouted for a marker: $name"
    }
}
set restored 0
set moved_by_router {}
dict for {name net} $held_wires {
    set held [$net getGlobalWire]
    if {![dict exists $rerouted $name]} {
        if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne [wire_signature $held]} {
            lappend moved_by_router $name
        } else {
            odb::dbWire_destroy [$net getWire]
            [odb::dbWire_create $net] append $held
            incr restored
        }
    }
    odb::dbWire_destroy $held
}
puts "Untouched wires put back: $restored, changed by the router and kept: [llength $moved_by_router]"
foreach name $moved_by_router {
    puts "Untouched wire changed by the router: $name ([[$block findNet $name] getSigType])"
}
# Every net that was not rerouted gets its guides back
dict for {name guides} $kept_guides {
    if {![dict exists $rerouted $name]} {
        set net [$block findNet $name]
        foreach guide $guides {
            lassign $guide layer via_layer box congested
            odb::dbGuide_create $net $layer $via_layer $box $congested
        }
    }
}
set clock_rerouted {}
dict for {name net} $rerouted {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_rerouted $name
    }
}
puts "Clock nets rerouted: [llength $clock_rerouted] ([join $clock_rerouted {, }])"
dict for {name master} $swapped_masters {
    [$block findInst $name] swapMaster $master
}
puts "Detailed routing rounds: $round, nets rerouted: [dict size $rerouted], listed in $build_dir/${route_tag}_rerouted.txt"
set channel [open $build_dir/${route_tag}_rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] "\n"]
close $channel
set_thread_count $threads

# FILLER
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
