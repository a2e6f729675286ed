source flow/setup.tcl
source eco/eco_place.tcl
set build_dir build/backend

# START DATABASE
# Release 1.2's signed-off database, rebuilt from its own commit. Every cell that it holds keeps its master,
# place and orientation; the patch adds cells and reconnects pins.
read_db $::env(START_DB)
prepare_design
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

# INCREMENTAL GLOBAL ROUTE
# Started before any edit, so that it follows every change of this session and gives the patch's nets guides at
# the end, with release 1.2's layer adjustments, while every other net keeps release 1.2's guides
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set placed {}
set original_masters {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    dict set original_masters [$inst getName] [$inst getMaster]
}

# LOOKUPS
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the start database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[start_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Copies of a signal through the buffers and inverters that the flow put on it, with their polarity against
# the root. A new load takes the copy of the wanted polarity whose driver is nearest, so that a long or
# high-fanout net gains a short branch where the tree already reaches.
proc nearest_copy {root polarity point} {
    set queue [list [list $root 0]]
    set seen [dict create [$root getName] 1]
    set best ""
    set best_distance 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net sense
        if {$sense == $polarity} {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lassign [center $driver] x y
            } else {
                set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            if {![regexp {^(BUF|INV)} $master -> kind]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend queue [list $output [expr {$kind eq "INV" ? 1 - $sense : $sense}]]
        }
    }
    if {$best eq ""} {
        error "no copy of [$root getName] with polarity $polarity"
    }
    return $best
}

# EDIT PRIMITIVES
set added {}
set changed_nets {}
set reconnected {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco_${name}_net]
    if {$net eq "NULL"} {
        error "net eco_${name}_net exists"
    }
    return $net
}

# A new cell, its output on a new net named after it. Inputs are nets, given by pin. The masters are those of
# eco/masters.txt, which the access stage gives points for every class that the start lacks.
set channel [open eco/masters.txt]
set patch_masters [split [string trim [read $channel]] "\n"]
close $channel

proc add_cell {name master inputs {instance_name ""}} {
    global added changed_nets patch_masters
    if {"${master}_ASAP7_75t_L" ni $patch_masters} {
        error "${master}_ASAP7_75t_L is not in eco/masters.txt"
    }
    set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
    if {$cell_master eq "NULL"} {
        error "no master ${master}_ASAP7_75t_L"
    }
    if {$instance_name eq ""} {
        set instance_name eco_$name
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $instance_name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend changed_nets $net
    }
    lappend added $inst
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        set output [new_net $name]
        [$inst findITerm QN] connect $output
    } else {
        set output [new_net $name]
        [$inst findITerm Y] connect $output
    }
    lappend changed_nets $output
    return $output
}

# Puts a new driver in front of an existing input pin: the pin leaves its net for the new one
proc move_pin {inst_name pin net} {
    global changed_nets reconnected
    set iterm [[start_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend changed_nets $old
    }
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $net
    lappend reconnected "$inst_name/$pin"
}

# PLACES OF THE GROUPS
set decode_area [center [start_inst u_config_registers.error_q_reg]]
set geometry_area [center [start_inst {u_config_registers.grid_shift_x\[0\]_reg}]]
set readback_area [center [start_inst {u_config_registers.access_rdata\[12\]_reg}]]
set flag_area [center [start_inst {u_result_output.res_data\[20\]_reg}]]
set compare_area [center [start_inst {u_result_output.chi_square_q\[12\]_reg}]]

# SIGNALS OF THE START DATABASE
# The access fields are the crossing's held copies, and the registers of the configuration and result
# blocks give their QN
set reset_root [pin_net u_core_reset.reset_reg QN]
# The address bits reach the plane registers through chains of buffers, so the decode takes them at the root
proc address {bit} {
    return [named_net "access_address\\\[$bit\\\]"]
}
set not_reset_decode [nearest_copy $reset_root 0 $decode_area]
set not_reset_geometry [nearest_copy $reset_root 0 $geometry_area]
set reset_geometry [nearest_copy $reset_root 1 $geometry_area]
set not_reset_readback [nearest_copy $reset_root 0 $readback_area]
set not_reset_flag [nearest_copy $reset_root 0 $flag_area]
set write [named_net access_write]
set valid [named_net access_valid]
set stopped_empty [named_net stopped_empty]
set not_run [pin_net u_config_registers.run_reg QN]
set not_pending [pin_net u_config_registers.pending_q_reg QN]
set not_error [pin_net u_config_registers.error_q_reg QN]
set not_commit [pin_net u_config_registers.commit_q_reg QN]

# ADDRESS DECODE
# a13 is 0x0034 in the global page, index 13 any address whose word index is 13, and the two read selects
# leave out the plane page, whose words the plane offset decodes
set upper_a [add_cell upper_a OR4x1 [dict create A [address 15] B [address 14] C [address 13] D [address 12]]]
set upper_b [add_cell upper_b OR3x1 [dict create A [address 11] B [address 10] C [address 9]]]
set upper_c [add_cell upper_c OR3x1 [dict create A [address 8] B [address 7] C [address 6]]]
set global_upper [add_cell global_upper NOR3x1 [dict create A $upper_a B $upper_b C $upper_c]]
set not_address_8 [add_cell not_address_8 INVx1 [dict create A [address 8]]]
set not_plane_upper [add_cell not_plane_upper OR3x1 [dict create A $upper_a B $upper_b C $not_address_8]]
set not_address_3 [add_cell not_address_3 INVx1 [dict create A [address 3]]]
set index_13 [add_cell index_13 AND4x2 [dict create A [address 5] B [address 4] C $not_address_3 D [address 2]]]
set any_index [add_cell any_index OR4x1 [dict create A [address 5] B [address 4] C [address 3] D [address 2]]]
set index_0 [add_cell index_0 INVx1 [dict create A $any_index]]
set not_a13 [add_cell not_a13 NAND2x1 [dict create A $global_upper B $index_13]]
set a13 [add_cell a13 INVx1 [dict create A $not_a13]]
set not_select_cut [add_cell not_select_cut NAND2x1 [dict create A $index_13 B $not_plane_upper]]
set not_select_capability [add_cell not_select_capability NAND2x1 [dict create A $index_0 B $not_plane_upper]]

# WRITE RULES AT 0x0034
# CHI2_CUT is RW*: written only while the engine is stopped and empty, otherwise SLVERR
set not_writable [add_cell not_writable NAND2x1 [dict create A $stopped_empty B $not_run]]
set writable [add_cell writable INVx1 [dict create A $not_writable]]
set error_cut [add_cell error_cut AND3x1 [dict create A $not_reset_decode B $write C $not_writable]]
set error_next [add_cell error_next AO22x1 [dict create A1 $a13 A2 $error_cut B1 $not_a13 B2 [pin_net u_config_registers.error_q_reg D]]]
move_pin u_config_registers.error_q_reg D $error_next
set commit_cut [add_cell commit_cut AND4x1 [dict create A $not_reset_decode B $valid C $write D $writable]]
set commit_next [add_cell commit_next AO22x1 [dict create A1 $a13 A2 $commit_cut B1 $not_a13 B2 [pin_net u_config_registers.commit_q_reg D]]]
move_pin u_config_registers.commit_q_reg D $commit_next

# GEOMETRY CLOCK GATE
# A committed write of 0x0034 opens the geometry group's gate as well
set commit_at_cut [add_cell commit_at_cut NOR2x1 [dict create A $not_commit B $not_a13]]
set gate_enable [add_cell gate_enable OR2x2 [dict create A [named_net u_config_registers.u_geometry_gate.enable] B $commit_at_cut]]
move_pin u_config_registers.u_geometry_gate.u_icg ENA $gate_enable

# GRID_SHIFT HOLDS AT WORD 13
# GRID_SHIFT was the group's default word, so it loaded on word 13 as well. Its flops now keep their value
# there: next = hold ? Q : old next, with Q = !QN. Each axis has its own hold select.
set hold_shift [add_cell hold_shift AND2x2 [dict create A $not_reset_geometry B $index_13]]
foreach axis {x y z} {
    set not_hold_shift [add_cell not_hold_shift_$axis NAND2x2 [dict create A $not_reset_geometry B $index_13]]
    for {set bit 0} {$bit < 5} {incr bit} {
        set flop "u_config_registers.grid_shift_${axis}\\\[$bit\\\]_reg"
        set kept [add_cell shift_${axis}${bit}_kept NOR2x1 [dict create A [pin_net $flop QN] B $not_hold_shift]]
        set next [add_cell shift_${axis}${bit}_next AO21x1 [dict create A1 $not_hold_shift A2 [pin_net $flop D] B $kept]]
        move_pin $flop D $next
    }
}

# CHI2_CUT REGISTER
# Scan flops on the geometry gate's leaves, reset to 0x7F_FFFF with the group: next = reset | (index 13 ?
# data : Q) for bits 22 to 0, and !reset & (index 13 ? data : Q) for bit 23. Selects and reset are buffered
# for each byte.
set load_cut_low [add_cell load_cut_low NOR2x1 [dict create A $index_13 B $reset_geometry]]
set cut_select {}
set cut_keep {}
set cut_reset {}
for {set group 0} {$group < 3} {incr group} {
    lappend cut_select [add_cell cut_select_$group BUFx4f [dict create A $index_13]]
    lappend cut_keep [add_cell cut_keep_$group INVx3 [dict create A $index_13]]
    lappend cut_reset [add_cell cut_reset_$group BUFx2 [dict create A $reset_geometry]]
}
set geometry_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^u_config_registers\.(grid_shift|grid_origin|z_reference|plane_count)} [$inst getName]]} {
        lappend geometry_flops $inst
    }
}
if {[llength $geometry_flops] != 115} {
    error "found [llength $geometry_flops] geometry flops, expected 115"
}
set cut_q {}
set cut_qn {}
for {set bit 0} {$bit < 24} {incr bit} {
    set data [nearest_copy [named_net "access_data\\\[$bit\\\]"] 0 $geometry_area]
    set flop_name "u_config_registers.chi2_cut\\\[$bit\\\]_reg"
    set qn [add_cell cut${bit}_qn SDFHx1 {} $flop_name]
    set q [add_cell cut${bit}_q INVx2 [dict create A $qn]]
    if {$bit < 23} {
        set group [expr {$bit / 8}]
        set next [add_cell cut${bit}_next AO221x1 [dict create A1 [lindex $cut_select $group] A2 $data \
            B1 [lindex $cut_keep $group] B2 $q C [lindex $cut_reset $group]]]
    } else {
        set next [add_cell cut${bit}_next AO22x1 [dict create A1 $hold_shift A2 $data B1 $load_cut_low B2 $q]]
    }
    [[$block findInst $flop_name] findITerm D] connect $next
    lappend cut_q $q
    lappend cut_qn $qn
}

# READ-BACK
# A read of word 13 returns CHI2_CUT in [23:0] and zero above, and CAPABILITY gives version 2 (bit 9 set, bit 8
# clear). Each changed bit of the read register takes the new value when its word is read, and its old next
# state otherwise. The two selects are buffered for each byte, the cut's for the three bytes that it has.
set not_write [add_cell not_write INVx1 [dict create A $write]]
set read_clean [add_cell read_clean AND3x1 [dict create A $not_reset_readback B $not_write C $not_error]]
set read_cut [add_cell read_cut NOR2x1 [dict create A $not_pending B $not_select_cut]]
set not_read_cut [add_cell not_read_cut OR2x2 [dict create A $not_pending B $not_select_cut]]
set read_cut_clean [add_cell read_cut_clean AND2x2 [dict create A $read_cut B $read_clean]]
set read_capability [add_cell read_capability NOR2x1 [dict create A $not_pending B $not_select_capability]]
set read_capability_clean [add_cell read_capability_clean AND2x2 [dict create A $read_capability B $read_clean]]
set read_other [add_cell read_other NOR2x1 [dict create A $read_cut B $read_capability]]
set take_cut {}
set keep_read {}
for {set group 0} {$group < 4} {incr group} {
    if {$group < 3} {
        lappend take_cut [add_cell take_cut_$group BUFx4f [dict create A $read_cut_clean]]
    }
    lappend keep_read [add_cell keep_read_$group BUFx4f [dict create A $not_read_cut]]
}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop "u_config_registers.access_rdata\\\[$bit\\\]_reg"
    set old [pin_net $flop D]
    set take [lindex $take_cut [expr {$bit / 8}]]
    set keep [lindex $keep_read [expr {$bit / 8}]]
    if {$bit == 8} {
        set next [add_cell rdata${bit}_next AO22x1 [dict create A1 $take A2 [lindex $cut_q $bit] B1 $read_other B2 $old]]
    } elseif {$bit == 9} {
        set next [add_cell rdata${bit}_next AO221x1 [dict create A1 $take A2 [lindex $cut_q $bit] B1 $read_other B2 $old \
            C $read_capability_clean]]
    } elseif {$bit < 24} {
        set next [add_cell rdata${bit}_next AO22x1 [dict create A1 $take A2 [lindex $cut_q $bit] B1 $keep B2 $old]]
    } else {
        set next [add_cell rdata${bit}_next AND2x2 [dict create A $keep B $old]]
    }
    move_pin $flop D $next
}

# CUT COMPARE
# chi-square > cut as signed values. Each bit gives greater (chi-square 1, cut 0) and equal, with the sign
# bits' roles swapped, and a tree of five levels merges them from the top: greater = greater_high |
# (equal_high & greater_low).
set chi_qn {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend chi_qn [pin_net "u_result_output.chi_square_q\\\[$bit\\\]_reg" QN]
}
proc compare {low high need_equal} {
    global chi_qn cut_q
    if {$low == $high} {
        set chi_n [lindex $chi_qn $low]
        set cut [lindex $cut_q $low]
        if {$low == 23} {
            set greater [add_cell greater_$low AND2x2 [dict create A $chi_n B $cut]]
        } else {
            set greater [add_cell greater_$low NOR2x1 [dict create A $chi_n B $cut]]
        }
        set equal ""
        if {$need_equal} {
            set equal [add_cell equal_$low XOR2x2 [dict create A $chi_n B $cut]]
        }
        return [list $greater $equal]
    }
    set middle [expr {($low + $high + 1) / 2}]
    lassign [compare $middle $high 1] greater_high equal_high
    lassign [compare $low [expr {$middle - 1}] $need_equal] greater_low equal_low
    set greater [add_cell greater_${low}_$high AO21x2 [dict create A1 $equal_high A2 $greater_low B $greater_high]]
    set equal ""
    if {$need_equal} {
        set equal [add_cell equal_${low}_$high AND2x2 [dict create A $equal_high B $equal_low]]
    }
    return [list $greater $equal]
}
set over_cut [lindex [compare 0 23 0] 0]

# RESULT FLAG
# res_data[20] is x, tx or q/p bit 20 in beats 1 to 3 and was zero in beat 0. It now takes the flag when beat 0
# loads: old next | (!reset & load & beat 0 & over cut), with load = full & (!valid | res_ready).
set advance [add_cell advance OR2x2 [dict create A [pin_net u_result_output.res_valid_reg QN] \
    B [nearest_copy [named_net res_ready] 0 $flag_area]]]
set full [add_cell full INVx1 [dict create A [pin_net u_result_output.full_q_reg QN]]]
set load_beat_0 [add_cell load_beat_0 AND5x1 [dict create A $not_reset_flag B $advance C $full \
    D [pin_net {u_result_output.beat_q\[0\]_reg} QN] E [pin_net {u_result_output.beat_q\[1\]_reg} QN]]]
set flag_next [add_cell flag_next AO21x1 [dict create A1 $load_beat_0 A2 $over_cut B [pin_net {u_result_output.res_data\[20\]_reg} D]]]
move_pin {u_result_output.res_data\[20\]_reg} D $flag_next

# CLOCKS AND SCAN OF THE NEW FLOPS
# Each new flop hangs on the leaf of its nearest geometry flop, and joins the clk_core chain that holds
# GRID_SHIFT, between the chain's flop nearest the group and its successor
set scan_enable [nearest_copy [named_net scan_en] 0 $geometry_area]
set cut_flops {}
for {set bit 0} {$bit < 24} {incr bit} {
    set flop [$block findInst "u_config_registers.chi2_cut\\\[$bit\\\]_reg"]
    [$flop findITerm SE] connect $scan_enable
    lappend cut_flops $flop
}
lappend changed_nets $scan_enable

# FIRST PLACES
# Each bit of CHI2_CUT starts beside the same bit of Z_REFERENCE, in the group whose clock it takes. Every
# other new cell starts at the mean of the cells that it connects to, found over a few rounds, and legalization
# then takes the nearest free sites. Nets of more than 16 pins (clock, reset, enable) do not pull, and the
# compare tree follows the chi-square flops only. Placed halfway to the cut flops, near (110, 63) um, it was
# where run 012a's first routing round left most of its 173 markers on the patch's nets.
proc neighbours {inst} {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        if {[regexp {^eco_(greater|equal)_} [$inst getName]] && [string match eco_cut*_q*_net [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    return $others
}

set shift_flops {}
foreach inst $geometry_flops {
    if {[string match *grid_shift* [$inst getName]]} {
        lappend shift_flops [center $inst]
    }
}
set position {}
foreach inst $added {
    dict set position [$inst getName] $geometry_area
}
for {set bit 0} {$bit < 24} {incr bit} {
    dict set position "u_config_registers.chi2_cut\\\[$bit\\\]_reg" \
        [center [start_inst "u_config_registers.z_reference\\\[$bit\\\]_reg"]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        if {[lsearch -exact $cut_flops $inst] >= 0} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $position [$other getName]]} {
                lassign [dict get $position [$other getName]] x y
            } else {
                lassign [center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every start cell is locked, so only the new cells move
legalize_new_cells $placed
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        lassign [dict get $placed [$inst getName]] master location
        if {$location ne [$inst getLocation]} {
            error "start cell [$inst getName] moved from $location to [$inst getLocation]"
        }
    }
}

# CLOCK LEAVES
# The group's leaves drive 4 to 12 flops each, and take at most 6 new ones, the nearest first
set leaf_loads {}
foreach flop $cut_flops {
    lassign [center $flop] x y
    set best ""
    foreach other $geometry_flops {
        set other_leaf [[[$other findITerm CLK] getNet] getName]
        if {[dict exists $leaf_loads $other_leaf] && [dict get $leaf_loads $other_leaf] >= 6} continue
        lassign [center $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    lappend changed_nets $leaf
    dict incr leaf_loads [$leaf getName]
}
dict for {leaf count} $leaf_loads {
    puts "Clock leaf $leaf: $count new flops, [llength [[$block findNet $leaf] getITerms]] pins in all"
}

# SCAN CHAIN
# The chain that holds GRID_SHIFT gets the new flops after its flop nearest to them, in nearest-neighbour
# order. The first new flop takes over the successor's scan input, and the successor then follows the last.
set channel [open $::env(START_CHAINS)]
gets $channel
set chains {}
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $channel
set home_chain ""
dict for {chain names} $chains {
    if {[lsearch -exact $names {u_config_registers.grid_shift_x\[0\]_reg}] >= 0} {
        set home_chain $chain
    }
}
if {$home_chain eq ""} {
    error "no chain holds GRID_SHIFT"
}
set sum_x 0.0
set sum_y 0.0
foreach flop $cut_flops {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / 24}] [expr {$sum_y / 24}]]
set names [dict get $chains $home_chain]
set after ""
for {set index 0} {$index < [llength $names] - 1} {incr index} {
    lassign [center [start_inst [lindex $names $index]]] x y
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$after eq "" || $distance < $after_distance} {
        set after $index
        set after_distance $distance
    }
}
set order {}
set left $cut_flops
set here [center [start_inst [lindex $names $after]]]
while {[llength $left]} {
    set best ""
    foreach flop $left {
        lassign [center $flop] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [center $best]
}
set successor [lindex $names [expr {$after + 1}]]
set scan_net [pin_net $successor SI]
foreach flop $order {
    [$flop findITerm SI] connect $scan_net
    lappend changed_nets $scan_net
    set scan_net [[$flop findITerm QN] getNet]
}
move_pin $successor SI $scan_net
set order_names {}
foreach flop $order {
    lappend order_names [$flop getName]
}
dict set chains $home_chain [concat [lrange $names 0 $after] $order_names [lrange $names [expr {$after + 1}] end]]
set channel [open $build_dir/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $channel "$chain\t$position\t$name"
        incr position
    }
}
close $channel
puts "Chain $home_chain: new flops after [lindex $names $after], before $successor"

# PATCH LIST
# New cells and moved pins, for the timing comparison with release 1.2
set channel [open $build_dir/patch_cells.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
foreach pin $reconnected {
    puts $channel $pin
}
close $channel
puts "Cells added: [llength $added], pins moved: [llength $reconnected]"

# PATCH NETS
# Nets that the patch made or whose pins it changed or moved lose their wires, and the incremental global route
# gives them guides. The route stage then routes every signal net again from its guides.
set patch_nets {}
foreach net $changed_nets {
    dict set patch_nets [$net getName] $net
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
            dict set patch_nets [$net getName] $net
        }
    }
}
dict for {name net} $patch_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $build_dir/patch_nets.txt w]
puts $channel [join [lsort [dict keys $patch_nets]] "\n"]
close $channel
puts "Patch nets: [dict size $patch_nets]"

utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $build_dir/patch_congestion.rpt
set global_route_log [utl::teeStringEnd]

# Every patch net with two pins or more has guides, and the global route left no overflow
set unguided {}
dict for {name net} $patch_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "patch nets without guides: [join $unguided {, }]"
}
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_route_log -> overflow]} {
    error "no overflow total in the incremental global route's report"
}
puts "Patch global route overflow: $overflow"
if {$overflow != 0} {
    error "the incremental global route left $overflow overflow, see $build_dir/patch_congestion.rpt"
}

write_db $build_dir/patched.odb
# The held-wire check reads the router's minimum-area patches of the start's wires from the DEF
write_def $build_dir/patched.def
