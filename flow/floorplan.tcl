source flow/setup.tcl

# NETLIST
read_verilog $build_dir/synth.v
link_design $top
prepare_design
check_constraints constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
puts [format "Core: cells %.0f um2, macros %.0f um2, derived core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "Core: frozen at %.3f x %.3f um, %.1f%% used" $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
# Positions are snapped down to the placement grid, so a macro meant to be flush lies within one site of the edge
proc place_at {inst x y orientation} {
    global site_width row_height core_x core_y
    set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set field_banks {}
set context_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $field_master && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set field_banks $bank $inst
    } elseif {$master eq $context_master && [regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
        dict set context_banks $bank $inst
    }
}
if {[dict size $field_banks] != 8 || [dict size $context_banks] != 2} {
    error "expected 8 field banks and 2 context banks, found [dict size $field_banks] and [dict size $context_banks]"
}

# Field banks 0 to 3 form the south row and 4 to 7 the north row, flush east. Each pair faces its pins
# into a channel: the west bank is mirrored (pins east) and the east bank is upright (pins west).
set bank_master [$db findMaster $field_master]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
dict for {bank inst} $field_banks {
    set row [expr {$bank / 4}]
    set pair [expr {($bank % 4) / 2}]
    set pair_x [expr {$core_right - (2 - $pair) * $pair_width}]
    set y [expr {$row == 0 ? $core_y : $core_top - $bank_height}]
    if {$bank % 2 == 0} {
        place_at $inst $pair_x $y MY
    } else {
        place_at $inst [expr {$pair_x + $bank_width + $bank_channel}] $y R0
    }
}

# Context banks are mirrored so their pins face the datapath in the east
dict for {bank inst} $context_banks {
    place_at $inst [expr {$core_x + $context_x}] [expr {$core_y + [lindex $context_y $bank]}] MY
}

# Every macro must be upright or mirrored about y, on the grid and inside the core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "illegal macro [$inst getName]: [$inst getOrient] at [$box xMin] [$box yMin]"
    }
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin keeps release 1.3's place along its edge, so the top's wiring to the 32 copies keeps its order.
# The pin placer, given the regions of flow/config.tcl, reordered the east edge on release 2.0's smaller die.
set pin_file [open flow/pin_positions.tsv]
set placed_pins 0
foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name edge layer position width depth
    switch $edge {
        west {
            set location [list [expr {$depth / 2}] $position]
        }
        east {
            set location [list [expr {$die_width - $depth / 2}] $position]
        }
        south {
            set location [list $position [expr {$depth / 2}]]
        }
        north {
            set location [list $position [expr {$die_height - $depth / 2}]]
        }
    }
    set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed_pins
}
close $pin_file
set signal_ports [llength [get_ports *]]
foreach supply {VDD VSS} {
    if {[llength [get_ports -quiet $supply]]} {
        incr signal_ports -1
    }
}
if {$placed_pins != $signal_ports} {
    error "flow/pin_positions.tsv places $placed_pins pins, the design has $signal_ports signal ports"
}

write_db $build_dir/floorplan.odb
report_design_area
