source flow/setup.tcl
set build_dir build/backend

# PATCH ROUTE
# The patched database, with guides on every signal net. Every signal net is routed again from its guides,
# on the patched placement, with the clock nets' wires held (eco/eco_route.tcl). The cells of the start keep
# their places; the patch's cells, listed in patch_cells.txt, are the new ones.
read_stage patched
set block [ord::get_db_block]
set channel [open $build_dir/patch_cells.txt]
set added {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[string first / $line] < 0} {
        dict set added $line 1
    }
}
close $channel
set placed {}
set original_masters {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
        dict set original_masters [$inst getName] [$inst getMaster]
    }
}
puts "Start cells: [dict size $placed], patch cells: [dict size $added]"

# NETS ROUTED
# The patch's nets, clock leaves with new flops among them, are routed with the signal nets. Clock nets are held
# with their wires, but for two kinds that the router cannot hold:
# - the nets with a non-default rule (the tree's trunk and branches). The router reads their wires without the
#   TAPER marks at the pins, takes the rule's double spacing there, and marks its own reading against rails and
#   signal wires; in the first run of this route 88 such markers stood from the fifth iteration on, and the
#   stubborn-tile iterations then ran out of memory (runs/014_chi2_cut_reroute.rst). Release 1.2's route
#   routed them with their guides, as this one now does;
# - the clock nets whose M2 shapes stand at a patch cell's own M2 shapes (held_release.txt, written by
#   eco/check_held_wires.py on the patched database), which would short with the cell.
set changed_nets {}
set channel [open $build_dir/patch_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch net $name is not in the patched database"
    }
    lappend changed_nets $net
}
close $channel
set released {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        dict set released [$net getName] "non-default rule"
    }
}
set channel [open $build_dir/held_release.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
        dict set released $name "M2 at a patch cell"
    }
}
close $channel
set released_nets {}
dict for {name reason} $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        error "released net $name is not a clock net of the patched database"
    }
    lappend released_nets $net
    puts "Clock net routed: $name ($reason)"
}

# The route runs alone at a fixed 14 threads, as the flow's own detailed route does, so that it repeats and its
# markers and time compare with release 1.2's route stage
set route_every_signal_net 1
set route_threads 14
set route_tag patch
source eco/eco_route.tcl

write_db $build_dir/routed.odb
# The held-wire check reads the router's minimum-area patches from the DEF
write_def $build_dir/routed.def
