source flow/setup.tcl
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6, V7 and V8 spacing rules, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 stripes under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY CHECKS
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Every M8 strap must reach the straps below it. A strap that pdngen could not connect is still fed from M9
# and passes check_power_grid, but carries no current down.
foreach net_name {VDD VSS} {
    set straps {}
    set stacks {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getTopLayer] getName] eq "M8"} {
                    lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    foreach strap $straps {
        lassign $strap low high
        set count 0
        foreach y $stacks {
            if {$y >= $low && $y <= $high} {
                incr count
            }
        }
        if {$count == 0} {
            error "$net_name M8 strap at y [expr {$low / 1000.0}] um has no vias down to M7"
        }
    }
    puts "$net_name: [llength $straps] M8 straps, [llength $stacks] vias down to M7"
}

write_db $build_dir/power_grid.odb
