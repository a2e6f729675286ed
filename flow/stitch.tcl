source flow/setup.tcl
set build_dir build/backend
read_stage placed

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK DOMAINS
# A flop's domain is the port reached from its clock pin back through clock gates and buffers
proc clock_source {net} {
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
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            error "clock net [$net getName] is driven by [$driver getName], which is no buffer or clock gate"
        }
        set net $next
    }
}

# SYNCHRONIZER FIRST STAGES
# Instances of both synchronizer modules are found in the RTL; the flop that samples the far side is sample_q in each
set synchronizers {}
foreach file $rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {(?:^|\n)\s*(?:reset_)?synchronizer\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend synchronizers $name
    }
}
if {![llength $synchronizers]} {
    error "no synchronizer instances found in rtl/"
}
set first_stage_pattern "(^|\\.)([join $synchronizers |])\\.sample_q"

# SCAN FLOPS
set flops {clk_core {} clk_cfg {}}
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} {
        error "[$inst getName] is clocked from $domain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $domain [list $inst $x $y]
    if {[regexp $first_stage_pattern [$inst getName]]} {
        incr first_stages
    }
}
puts "Scan flops: [llength [dict get $flops clk_core]] on clk_core, [llength [dict get $flops clk_cfg]] on clk_cfg,\
    $first_stages synchronizer first stages"

# PLACEMENT ORDER
# A chain snakes through an even number of horizontal strips, east along one and west along the next, so it
# starts and ends on the west side near the scan ports
set strip_height 4.32
proc snake {flops} {
    global strip_height
    set heights {}
    foreach flop $flops {
        lappend heights [lindex $flop 2]
    }
    set bottom [tcl::mathfunc::min {*}$heights]
    set span [expr {max([tcl::mathfunc::max {*}$heights] - $bottom, 1e-3)}]
    set count [expr {max(2, 2 * round($span / $strip_height / 2))}]
    set strips {}
    foreach flop $flops {
        set strip [expr {min($count - 1, int(floor(([lindex $flop 2] - $bottom) / $span * $count)))}]
        dict lappend strips $strip $flop
    }
    set order {}
    for {set strip 0} {$strip < $count} {incr strip} {
        if {![dict exists $strips $strip]} continue
        set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -real $direction -index 1 [dict get $strips $strip]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# Chain 0 takes the clk_cfg flops. The clk_core flops are cut by height into seven bands of equal count.
set chains [list [snake [dict get $flops clk_cfg]]]
set core_flops [lsort -real -index 2 [dict get $flops clk_core]]
set core_chains 7
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last [expr {($k + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}

# A chain must not end on a synchronizer's first stage, whose output would reach scan_out unsynchronized.
# Such a flop swaps places with the nearest earlier flop that is not one.
set fixed_chains {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set other $last
    while {$other >= 0 && [regexp $first_stage_pattern [[lindex $chain $other] getName]]} {
        incr other -1
    }
    if {$other < 0} {
        error "every flop of a chain is a synchronizer first stage"
    }
    if {$other != $last} {
        set end_flop [lindex $chain $last]
        lset chain $last [lindex $chain $other]
        lset chain $other $end_flop
    }
    lappend fixed_chains $chain
}
set chains $fixed_chains

# SCAN PORTS
# Each scan port gets a buffer of its own next to its pin. The RTL ties scan_out low, and the tie cell and
# the buffers behind it are cut off the ports and removed once they drive nothing.
set port_buffer BUFx2_ASAP7_75t_$primary_vt
proc place_near_pin {inst bterm} {
    global core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_port_buffer {name input output} {
    global block port_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc scan_in_net {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    place_near_pin [add_port_buffer "scan_in_buffer_$index" $net $buffered] $bterm
    return $buffered
}

set tie_nets {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend tie_nets $net
    }
}

set removed 0
while {[llength $tie_nets]} {
    set tie_nets [lassign $tie_nets net]
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    odb::dbNet_destroy $net
    if {$driver eq ""} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $tie_nets $input] < 0} {
            lappend tie_nets $input
        }
    }
    odb::dbInst_destroy $driver
    incr removed
}
puts "Removed $removed tie cells and buffers that drove scan_out"

# STITCHING
# SDFH has only QN, so each flop inverts the chain's data
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set index 0
foreach chain $chains {
    set net [scan_in_net $index]
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no QN net"
        }
        puts $chain_file "$index\t$position\t[$inst getName]"
        incr position
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $bterm connect $port_net
    place_near_pin [add_port_buffer "scan_out_buffer_$index" $net $port_net] $bterm
    puts "Chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
    incr index
}
close $chain_file

# SCAN ENABLE
# Every scan flop's SE must reach the scan_en port through buffers only
set open_enables 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [clock_source $net] ne "scan_en"} {
        incr open_enables
    }
}
if {$open_enables} {
    error "$open_enables scan flops have SE off scan_en"
}

# Only the port buffers are new, and they move to the nearest free sites
detailed_placement
check_placement
write_db $build_dir/stitched.odb
