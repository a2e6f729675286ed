source flow/setup.tcl
set build_dir build/backend

# CORNERS
# Setup is repaired at SS and hold at FF. The macros have one typical view, read once for both. The scenes
# must exist before the database is read, or the parasitics estimator keeps a single corner.
set fast_libs {}
foreach lib [corner_libs FF] {
    if {$lib ni $macro_libs} {
        read_liberty $lib
    }
    lappend fast_libs $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty $fast_libs

read_stage stitched

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

check_constraints constraints/func.sdc

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's trunk and branches are meant for M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops. Their clock pins
# leave the net for the build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
        if {$port eq "" || ![get_property $port is_clock]} continue
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "Macro clock pins set aside: [llength $macro_clock_pins]"

# CLOCK GATES
# Behind ICGx1 the gated branches start late, and the tree builder then pads every ungated branch with delay
# chains to match them. The gates are sized up to ICGx4 in LVT before the build and legalized where they grew.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates_sized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates_sized
    }
}
puts "Clock gates sized to ICGx4: $gates_sized"
detailed_placement

# TREE
# LVT BUFx12f throughout. The tree builder runs the trunk from the root at the southwest corner to the centre of
# the sinks before it branches. Its own sink clustering gave 20 ps less skew than clusters of 20 within 40 um.
set clock_buffer BUFx12f_ASAP7_75t_$primary_vt
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_buffer $clock_buffer \
    -repair_clock_nets
# The tree as built. flow/clock_repair.tcl hangs the macros on it, mends its root and leaves and repairs the
# timing.
write_db $build_dir/clock_tree_built.odb
