source flow/setup.tcl
set build_dir build/backend
read_stage global_route

# GUIDES BY LAYER
# Every global-route guide box of a signal or clock net, with each routing layer's direction and pitch, for the
# demand map that flow/route_demand.py draws
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $build_dir/route_guides.txt w]
proc box_line {kind name box} {
    global dbu
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $out [box_line die die [$block getDieArea]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $out [format "layer %s %s %.4f" [$layer getName] [$layer getDirection] [expr {double([$layer getPitch]) / $dbu}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out [box_line macro macro [$inst getBBox]]
    }
}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
        puts $out [box_line guide [[$guide getLayer] getName] [$guide getBox]]
        incr guides
    }
}
close $out
puts "Guides written: $guides"
if {$guides == 0} {
    error "the database holds no global-route guides"
}
exec klayout -zz -r flow/route_demand.py -rd guides=$build_dir/route_guides.txt \
    -rd image=$build_dir/route_demand.png -rd width=900 >@ stdout
