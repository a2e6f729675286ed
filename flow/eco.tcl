source flow/setup.tcl
source eco/eco_place.tcl
set build_dir build/backend

# CORNERS
# The scenes must exist before the database is read, or the parasitics estimator keeps a single corner
set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set block [ord::get_db_block]

# The stored access points belong to each cell's master at the start of the stage
set original_masters {}
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [$inst getMaster]
}

# SIGN-OFF PARASITICS
# The ECO changes no wire, so the parasitics that sign-off extracted from the final database stay valid. They are
# read before the SDC, whose port budgets count from the register nearest the mean clock arrival: picked without
# wires, that register put run 009's scan_in[7] hold path at least 0.75 ps above sign-off's figure.
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/pre_eco"}]
foreach {scene corner} {slow SS fast FF} {
    set spef $signoff_dir/parasitics/$corner.spef
    if {![file exists $spef]} {
        error "no sign-off parasitics $spef"
    }
    read_spef -corner $scene $spef
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable

# REFERENCE REGISTERS
# Sign-off loads one corner a session and picks the reference register of each clock at that corner, nearest the
# mean of its registers' arrivals midway between early and late. With both scenes loaded, one register serves
# both. Every port path moves by the difference of its early or late arrival from each corner's own pick, a
# fraction of a picosecond, so the hold floor and the setup target take it on.
proc reference_offsets {} {
    set offsets {slow 0.0 fast 0.0}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        set chosen [array names ::clock_arrival::chosen $name,*]
        if {![dict size $means] || [llength $chosen] != 1} {
            error "no single reference register for $name"
        }
        set joint [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
        set midway {}
        set arrivals {}
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set times [::clock_arrival::at_vertex $vertex rise 1]
            if {![dict exists $times $name]} continue
            dict set midway [get_full_name $pin] [dict get $times $name]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    lassign $key key_clock scene edge
                    if {$key_clock eq $name && $edge eq "rise"} {
                        dict set arrivals [get_full_name $pin] $scene $side $time
                    }
                }
            }
        }
        dict for {scene mean} $means {
            if {![dict exists $offsets $scene]} {
                error "reference register of $name: unknown scene $scene"
            }
            set ranked {}
            dict for {pin times} $midway {
                lappend ranked [list [expr {abs([dict get $times $scene] - $mean)}] $pin]
            }
            set own [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
            set offset 0.0
            foreach side {min max} {
                set difference [expr {[dict get $arrivals $joint $scene $side] - [dict get $arrivals $own $scene $side]}]
                set offset [expr {max($offset, abs($difference) * 1e12)}]
            }
            puts [format "Reference register of %s in %s: %s, own pick %s, %.2f ps apart" $name $scene $joint $own $offset]
            dict set offsets $scene [expr {max([dict get $offsets $scene], $offset)}]
        }
    }
    return $offsets
}
set reference_offsets [reference_offsets]
report_worst_slack -max
report_worst_slack -min
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

# VT FLAVORS
set faster {R L L SL}
set slower {SL L L R}
proc next_master {inst order} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $order $vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster $stem[dict get $order $vt]]
}

proc faster_master {inst} {
    return [next_master $inst $::faster]
}

proc slower_master {inst} {
    return [next_master $inst $::slower]
}

# SLEW REPAIR BY VT SWAP
# Slew misses are mended first without new wires. Each late net's driver moves to the next faster Vt, whose
# footprint and pins are the same, so the routing stays as it is.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set swapped {}
set setup_kept {}
set hold_kept {}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver_pin $driver {
            dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] $name
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    set changed 0
    dict for {cell_name load} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell_name]]
        set master [[$inst getMaster] getName]
        set new_master [faster_master $inst]
        if {$new_master eq "NULL"} {
            puts "No faster Vt for $cell_name ($master), late pin $load"
            continue
        }
        $inst swapMaster $new_master
        lappend swapped "$cell_name $master [$new_master getName]"
        incr changed
    }
    puts "Round $round: [dict size $drivers] drivers of late nets, $changed moved to a faster Vt"
    if {$changed == 0} {
        break
    }
}
puts "Cells swapped:\n[join $swapped "\n"]"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
# With two scenes the violator list leaves capacitance out, so each scene's worst pins are listed
foreach scene {slow fast} {
    report_check_types -max_slew -max_capacitance -max_count 20 -scene $scene
}

# VT SWAPS FOR TIMING
# A faster Vt keeps the footprint, the pins and every wire, so these swaps need no routing. A swap is kept only
# while the worst hold slack of both scenes stays at or above the floor, or does not fall.
set hold_floor [expr {3.0 + [dict get $reference_offsets fast]}]

# The worst slack of both scenes in ps, the unit of the SDC and of every other figure here; sta::worst_slack_cmd
# gives seconds
proc worst_slack {delay} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

proc worst_hold {} {
    return [worst_slack min]
}

# Swaps a cell to the next faster Vt and keeps it if hold allows; returns 1 if it was kept
proc try_faster {inst reason} {
    global hold_floor swapped
    set new_master [faster_master $inst]
    if {$new_master eq "NULL"} {
        return 0
    }
    set old_master [$inst getMaster]
    set hold_before [worst_hold]
    $inst swapMaster $new_master
    set hold_after [worst_hold]
    if {$hold_after < $hold_floor && $hold_after < $hold_before} {
        $inst swapMaster $old_master
        puts "Kept [$inst getName] at [$old_master getName] ($reason): hold would fall to [format %.2f $hold_after] ps"
        return 0
    }
    lappend swapped "[$inst getName] [$old_master getName] [$new_master getName] ($reason)"
    return 1
}

# PORT REGISTER CLOCK ARRIVAL
# The port budgets count from the mean clock arrival of a clock's registers, and sign-off holds every register
# that a port reaches, or that reaches a port, to within 5% of the period of that mean at each corner (port
# skew). Run 008 before the ECO had two such registers in lane 0 at 59.9 to 60.7 ps against 58.8 ps: lane 0's
# clock gate hangs on a 275 um trunk wire. A late port register gets a faster clock path, one cell at a time
# from the register towards the root: its leaf buffer first, then the buffers above it, up to and including
# the first clock gate, at most four cells. The latencies are sign-off's own (clock_arrival, which the SDC
# sources), midway between early and late arrival, in each scene.
set port_skew_share 0.05
set port_skew_margin 8.0
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[regexp {^(clk_|rst_|scan_en$)} [get_full_name $port]]} {
            continue
        }
        lappend inputs $port
    }
    set registers {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $registers]
}

# {register {clock ps}} for every port register later than the target, the largest excess over the scenes
proc late_port_registers {registers} {
    global port_skew_share port_skew_margin
    set late {}
    dict for {clock sinks} [::clock_arrival::latencies] {
        set period [expr {[get_property [get_clocks $clock] period]}]
        set target [expr {$port_skew_share * $period - $port_skew_margin}]
        set sums {}
        set counts {}
        dict for {pin scenes} $sinks {
            dict for {scene seconds} $scenes {
                dict incr counts $scene
                if {![dict exists $sums $scene]} {
                    dict set sums $scene 0.0
                }
                dict set sums $scene [expr {[dict get $sums $scene] + $seconds}]
            }
        }
        dict for {pin scenes} $sinks {
            set register [get_full_name [get_cells -of_objects $pin]]
            if {$register ni $registers} {
                continue
            }
            set worst -1e9
            dict for {scene seconds} $scenes {
                set mean [expr {[dict get $sums $scene] / [dict get $counts $scene]}]
                set worst [expr {max($worst, ($seconds - $mean) * 1e12)}]
            }
            if {$worst > $target} {
                dict set late $register [list $clock $worst $pin]
            }
        }
    }
    return $late
}

# The clock cells between a register's clock pin and its branch: buffers upwards, ending with the first clock gate
proc clock_path_cells {pin} {
    set cells {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend cells $inst
            set pin [get_pins -of_objects $cell -filter "direction==input"]
        } elseif {[string match ICG* $master]} {
            lappend cells $inst
            break
        } else {
            break
        }
    }
    return $cells
}

set registers [port_registers]
puts "Port registers: [llength $registers]"
for {set round 1} {$round <= 4} {incr round} {
    set late [late_port_registers $registers]
    dict for {register figures} $late {
        lassign $figures clock excess
        puts [format "Round %d: port register %s on %s %.1f ps from the mean" $round $register $clock $excess]
    }
    if {[dict size $late] == 0} {
        break
    }
    set changed 0
    dict for {register figures} $late {
        foreach inst [clock_path_cells [lindex $figures 2]] {
            if {[faster_master $inst] ne "NULL"} {
                incr changed [try_faster $inst "port skew of $register"]
                break
            }
        }
    }
    if {$changed == 0} {
        puts "No clock cell left to swap for the late port registers"
        break
    }
}

# SETUP
# Each endpoint under the setup target has its worst path's slowest cell without the fastest Vt swapped, one
# at a time. Sign-off's timing of the final database is what the stage reads, so the margin is small.
set setup_target [expr {3.0 + [dict get $reference_offsets slow]}]
# As for hold below, each endpoint's worst path is found again after a swap. In run 019 a second path of a stale
# list crashed the stage in getProperty.
for {set round 1} {$round <= 40} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_target] {
        lappend endpoints [get_property $path endpoint]
    }
    if {[llength $endpoints] == 0} {
        break
    }
    set changed 0
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        if {$path eq "" || [get_property $path slack] >= $setup_target} continue
        set best {}
        set best_delay -1
        set previous {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne {} && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set delay [expr {$arrival - $previous}]
                if {$delay > $best_delay && [faster_master $inst] ne "NULL" && ![dict exists $::setup_kept [$inst getName]]} {
                    set best $inst
                    set best_delay $delay
                }
            }
            set previous $arrival
        }
        if {$best ne {}} {
            set slack [get_property $path slack]
            if {[try_faster $best [format "setup %.2f ps at %s" $slack [get_full_name [get_property $path endpoint]]]]} {
                incr changed
            } else {
                dict set ::setup_kept [$best getName] 1
            }
        }
    }
    if {$changed == 0} {
        break
    }
}

# HOLD
# An endpoint under the hold floor gets the cells of its worst path's data side, launching flop first, moved one
# Vt slower, each kept only if the endpoint gains and setup stays at its target or does not fall. Run 009's
# closing run left one scan input of lane 1 at -1.1 ps at FF, driven straight by a field bank's flop.
proc endpoint_hold {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
}

# Path objects go stale once a cell is swapped, so each endpoint's worst path is found again before it is read
for {set round 1} {$round <= 20} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_floor] {
        lappend endpoints [get_property $path endpoint]
    }
    if {[llength $endpoints] == 0} {
        break
    }
    set changed 0
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
        if {$path eq "" || [get_property $path slack] >= $hold_floor} continue
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            }
        }
        foreach inst $cells {
            set new_master [slower_master $inst]
            if {$new_master eq "NULL" || [dict exists $::hold_kept [$inst getName]]} continue
            set old_master [$inst getMaster]
            set hold_before [endpoint_hold $endpoint]
            set setup_before [worst_slack max]
            $inst swapMaster $new_master
            set hold_after [endpoint_hold $endpoint]
            set setup_after [worst_slack max]
            if {$hold_after <= $hold_before || ($setup_after < $setup_target && $setup_after < $setup_before)} {
                $inst swapMaster $old_master
                dict set ::hold_kept [$inst getName] 1
                puts [format "Kept %s at %s: hold %.2f to %.2f ps, setup %.2f ps" [$inst getName] [$old_master getName] \
                    $hold_before $hold_after $setup_after]
                continue
            }
            lappend swapped [format "%s %s %s (hold %.2f ps at %s)" [$inst getName] [$old_master getName] \
                [$new_master getName] $hold_before [get_full_name $endpoint]]
            incr changed
            break
        }
    }
    if {$changed == 0} {
        break
    }
}

puts "Cells swapped:\n[join $swapped "\n"]"
report_worst_slack -max
report_worst_slack -min
set late [late_port_registers $registers]
puts "Port registers later than the target after the swaps: [dict size $late]"

# DRIVERS LEFT OVER A LIMIT
# A faster Vt has the same capacitance limit and the same wire, so a driver still over its slew or capacitance
# limit gets a buffer. With two scenes loaded, the violator list leaves out capacitance misses, so the worst
# pins of each scene are listed and their verdicts read.
proc limit_violators {} {
    set pins {}
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_count 1000 -scene $scene
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

set buffered_nets {}
foreach name [limit_violators] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set db_net [sta::sta_to_db_net $net]
    if {[llength $driver] != 1 || [$db_net getSigType] ne "SIGNAL"} {
        puts "Not buffered: $name on [get_full_name $net]"
        continue
    }
    dict set buffered_nets [get_full_name $net] [get_full_name $driver]
}

# ECO_EXTRA_BUFFERS names driver output pins whose nets get a buffer as well. It exists to exercise buffer
# insertion and the incremental route on a database that needs no buffer; unset, it adds nothing.
if {[info exists ::env(ECO_EXTRA_BUFFERS)]} {
    foreach name $::env(ECO_EXTRA_BUFFERS) {
        set driver [get_pins -quiet $name]
        if {[llength $driver] != 1 || [get_property $driver direction] ne "output"} {
            error "ECO_EXTRA_BUFFERS: $name is not one driver output pin"
        }
        set net [get_nets -of_objects $driver]
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
            error "ECO_EXTRA_BUFFERS: $name drives [get_full_name $net], not a signal net"
        }
        dict set buffered_nets [get_full_name $net] [get_full_name $driver]
        puts "Extra buffer requested on [get_full_name $net] after $name"
    }
}
puts "Drivers to buffer: [dict size $buffered_nets]"

# WORST PATHS
# The worst endpoints of each scene after the changes, which scripts/compare_eco_timing.py sets beside sign-off's
proc write_worst_paths {} {
    global build_dir
    set paths_file [open $build_dir/eco_paths.tsv w]
    foreach {scene corner} {slow SS fast FF} {
        foreach {delay check} {max setup min hold} {
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                    -sort_by_slack] {
                puts $paths_file [join [list $corner $check [format %.2f [get_property $path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
            }
        }
    }
    close $paths_file
}

# CHANGE LIST
# Cells that took another master or are new, and the pins that a new buffer drives, for the endpoint slack
# comparison with the start
proc write_changes {} {
    global block build_dir original_masters
    set channel [open $build_dir/eco_changes.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original_masters $name] && [dict get $original_masters $name] eq [$inst getMaster]} continue
        if {[[$inst getMaster] getType] ne "CORE" && [[$inst getMaster] getType] ne "BLOCK"} continue
        puts $channel $name
        if {![dict exists $original_masters $name]} {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] ne $inst} {
                    puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    close $channel
}

# HOLD ENDPOINTS LEFT
# A path whose cells are all at the slowest Vt keeps its hold miss after the swaps, and gets a hold buffer below
proc hold_misses {} {
    global hold_floor
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}
set hold_left [hold_misses]
puts "Hold endpoints under the floor of [format %.2f $hold_floor] ps after the swaps: [llength $hold_left]"

if {[dict size $buffered_nets] == 0 && [llength $hold_left] == 0} {
    write_worst_paths
    write_changes
    write_db $build_dir/eco.odb
    exit
}

# BUFFER INSERTION
# Fillers leave the rows so that the new buffers find room beside their drivers. Every cell that exists now
# is locked around legalization, so that only the buffers move.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set eco_buffer BUFx4_ASAP7_75t_$primary_vt
set index 0
dict for {net_name driver_name} $buffered_nets {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
    set box [$driver_inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $eco_buffer -net $net_name -location $location \
        -buffer_name eco_buffer_$index -net_name eco_net_$index
    puts "Buffer eco_buffer_$index on $net_name after $driver_name at $location"
    incr index
}

# HOLD BUFFERS
# Each endpoint still under the hold floor takes a buffer of the hold repair's own master (the flow's global
# route repair strings BUFx2 at RVT) in front of its pin alone, placed at the pin, so that the driver's net keeps
# its course and the new net is short. The round repeats while an endpoint stays under the floor, at most four
# buffers an endpoint. The new net has no extracted parasitics and is timed on its pins' load alone; sign-off
# extracts it afresh. The stage stops if a buffer gains no hold, or takes setup under its target where it falls.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_index 0
set hold_buffers {}
for {set round 1} {$round <= 4} {incr round} {
    set endpoints [hold_misses]
    if {[llength $endpoints] == 0} {
        break
    }
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
        set hold_before [get_property $path slack]
        if {$hold_before >= $hold_floor} continue
        set name [get_full_name $endpoint]
        if {[$endpoint is_top_level_port]} {
            error "hold at the port $name: [format %.2f $hold_before] ps, under the floor; the ECO buffers cell pins only"
        }
        set iterm [sta::sta_to_db_pin $endpoint]
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set setup_before [worst_slack max]
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $name] -location $location \
            -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
        set hold_after [endpoint_hold $endpoint]
        set setup_after [worst_slack max]
        puts [format "Round %d: hold buffer eco_hold_%d before %s at {%s}: hold %.2f to %.2f ps, worst setup %.2f to %.2f ps" \
            $round $hold_index $name $location $hold_before $hold_after $setup_before $setup_after]
        if {$hold_after <= $hold_before} {
            error "hold buffer eco_hold_$hold_index gained nothing at $name"
        }
        if {$setup_after < $setup_target && $setup_after < $setup_before} {
            error [format "hold buffer eco_hold_%d took worst setup to %.2f ps, under the target" $hold_index $setup_after]
        }
        dict lappend hold_buffers $name eco_hold_$hold_index
        incr hold_index
    }
}
set hold_left [hold_misses]
puts "Hold buffers: $hold_index at [dict size $hold_buffers] endpoints; endpoints under the floor left: [llength $hold_left]"
foreach endpoint $hold_left {
    puts [format "Under the hold floor after the buffers: %s %.2f ps" [get_full_name $endpoint] [endpoint_hold $endpoint]]
}
report_worst_slack -max
report_worst_slack -min

write_worst_paths
legalize_new_cells $placed

set route_tag eco
source eco/eco_route.tcl
write_changes

write_db $build_dir/eco.odb
