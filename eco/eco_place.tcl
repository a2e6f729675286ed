# Legalizes the cells that a session added with every start cell locked, so that no start cell moves. placed
# maps each start cell's name to its master, place and placement status.
proc legalize_new_cells {placed} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $placed [$inst getName]] 2]
        }
    }
}
