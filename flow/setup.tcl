source flow/config.tcl
set_thread_count $threads
file mkdir $build_dir

# TECHNOLOGY AND CELLS
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}

# Parasitics and dont-use need a linked design, so every stage calls this after reading it
proc prepare_design {} {
    global platform_dir dont_use
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021); these are the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $dont_use
}

proc read_stage {name} {
    global build_dir min_signal_layer max_signal_layer min_clock_layer
    read_db $build_dir/$name.odb
    prepare_design
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# Stops the run on a constraint that matches nothing or an endpoint that no constraint reaches
proc check_constraints {sdc} {
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {not found|WARNING} $messages]} {
        error "$sdc: a constraint matches nothing"
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [sta::redirect_string_end]

    # Scan inputs stay open until the chains are stitched, and are the only endpoints let through
    set problems {}
    set open_scan_inputs 0
    foreach line [split $messages "\n"] {
        if {[string match */SI [string trim $line]]} {
            incr open_scan_inputs
        } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && [string trim $line] ne ""} {
            lappend problems $line
        }
    }
    puts "Open scan inputs left for stitching: $open_scan_inputs"
    if {[llength $problems]} {
        puts [join $problems "\n"]
        error "$sdc: check_setup found the problems above"
    }
}

# The flow lets scan_en switch so that repair_design buffers its tree, which a constant net never gets, and so
# that the shift paths (each flop's output to the next scan input) get hold repair at FF with the functional ones.
# The enable itself gets the -min half of its shift budget in constraints/shift.sdc, against each clock's mean
# arrival, so that hold repair covers every SE and TE pin. Its -max half (5 ns) is left out: a one-core-period
# budget on a 6,000-pin net held timing repair for many minutes, and sign-off times the enable's setup in shift,
# at 10 ns.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 -add_delay [get_ports scan_en]
    # Each register's hold is timed against its own clock's start. constraints/func.sdc has no hold relation from
    # clk_core to clk_cfg, but keeps one from clk_cfg to clk_core for all but the crossing's held fields, so the
    # enable's start against clk_cfg would be held against the clk_core registers' later clock (about 200 ps at
    # the reset synchronizers); constraints/shift.sdc, where the enable is timed, has no hold relation between
    # the clocks either way.
    set_false_path -hold -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]
}
