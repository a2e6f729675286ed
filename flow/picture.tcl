source flow/setup.tcl
read_stage placed

# BOXES BY UNIT
# Each standard cell is drawn in the colour of the unit that its name begins with
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes [open $build_dir/placed_boxes.txt w]
proc write_box {channel kind group box} {
    global dbu
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind $group \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
write_box $boxes die die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $boxes macro macro [$inst getBBox]
    } elseif {![string match TAPCELL* [$master getName]]} {
        regexp {^([a-z_]+)} [$inst getName] -> group
        write_box $boxes cell $group [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            write_box $boxes pin pin $box
        }
    }
}
close $boxes

exec klayout -zz -r flow/picture.py -rd boxes=$build_dir/placed_boxes.txt -rd image=$build_dir/placed.png -rd width=1200
