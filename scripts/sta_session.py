"""The start of an OpenROAD timing session on one of the flow's databases, shared by the project's timing scripts.

It reads the technology and cell LEFs, one corner's Liberty (macros last), the database, the platform's RC with
the clock wires at M5's, and the functional SDC as after the clock tree, so that port budgets count from the
registers' mean clock arrival as sign-off's do.
"""

PROLOGUE = r"""
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs {corner}] {
    read_liberty $lib
}
read_db {design}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
"""


def prologue(corner, design):
    """The session's first lines for a corner (SS, TT or FF) and a database path"""
    return PROLOGUE.replace("{corner}", corner).replace("{design}", design)
