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

# GENERIC NETLIST
# From flow/synthesis.tcl: the RTL read, elaborated, flattened into its units and sorted by name
read_rtlil $build_dir/generic.il

# FULL ADDERS
# Three-input sum and majority pairs go to the kit's full-adder cell, about half the area of the XNOR and
# majority cells that ABC would use. The kit's own adder map inverts the outputs, and gave 1,954 more cells
# than inverting the inputs (flow/adder_map.v).
extract_fa -fa
techmap -map flow/adder_map.v
techmap
opt -fast -purge

# FLOPS
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# MAPPING
# ABC does not buffer: with one fixed load for every pin its buffers were a third of the inverters and
# buffers of release 1.3, and placement's repair buffers each net on its placed wire.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints

# One mapping pass for every unit but the divider. The five restructuring rounds cost the field interpolator 18%
# more cells and 156 ps of slack (runs/016_area.rst); the divider keeps them, because one pass takes 100 ps
# from its operand paths, which close at 21 ps after routing. The scripts take no delay target: ABC's mapper
# reads one only as {D} in a script, and release 1.3's five rounds ran without it too.
set sizing "&put;topo;stime,-c;upsize,-c;dnsize,-c"
set round "&st;&syn2;&if,-g,-K,6;&synch2;&nf"
set single_pass "+&get,-n;&st;&dch;&nf;$sizing"
set restructured "+&get,-n;&st;&dch;&nf;$round;$round;$round;$round;$round;$sizing"
set restructured_units {divide_sqrt}
foreach module [concat [tee -q -s result.string select -list-mod A:keep_hierarchy] $top] {
    set script $single_pass
    if {[lindex [split $module \$] 0] in $restructured_units} {
        set script $restructured
    }
    yosys cd $module
    abc -script $script -constr $build_dir/abc.constr {*}$lib_args {*}$dont_use_args
    yosys cd
}

# CLEAN UP
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -q -o $build_dir/synth_units.txt stat -top $top {*}$lib_args

setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# UNIT NAMES
# Cells without a name of their own keep the path of their unit, which flatten leaves only in a private name
yosys cd $top
set count 0
foreach cell [split [string trim [tee -q -s result.string select -list t:*]] "\n"] {
    set cell [lindex [split $cell /] end]
    if {[regsub -all {\$flatten\\} $cell {} stripped] && [regexp {^([^$]*)\.\$} $stripped -> path]} {
        set path [string map {\\ {}} $path]
        yosys rename $cell "$path._[incr count]_"
    }
}
yosys cd
splitnets
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# NETLIST
tee -q -o $build_dir/synth_check.txt check -assert -mapped
tee -q -o $build_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
