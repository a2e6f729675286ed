yosys -import
source flow/config.tcl
file mkdir $build_dir

# LIBRARIES
set lib_args {}
foreach lib [corner_libs SS] {
    read_liberty -lib $lib
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synthesis_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# The units under the top are synthesized apart and flattened at the end, so the lanes keep their registers
# apart and every cell keeps its unit's name. Modules inside a unit are flattened into it first.
set unit_pattern [string map [list TOP $top] {\$TOP\.(gen_\w+\[\d+\]\.)?\w+$}]
foreach module [tee -q -s result.string select -list-mod A:top %n] {
    if {[regexp $unit_pattern $module]} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -booth -noabc
chformal -remove
delete t:\$print
opt_clean -purge

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# HAND-OVER
# The mapping runs in a process of its own from this sorted netlist (flow/mapping.tcl). In one process, extract_fa
# gave each full adder its three inputs in a different order from run to run, with the same 3,067 adders, and
# the netlist then varied by up to 300 cells (runs/017_clock_tree.rst). Read afresh from the same file, it
# repeats.
sort
write_rtlil $build_dir/generic.il

