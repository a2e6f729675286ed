# Release 1.3 is release 1.2's configuration with the patch's frozen table, targets and faults. It is run from
# the copy of the checkout in build/release-1.3/src (eco/eco.mk), so that design.json, the RTL, the bench, the
# faults, the synthesis and the databases that tfe.toml names are release 1.3's. -D stage=routed times the routed
# patch before the timing ECO.
include = "signoff/tfe.toml"

# The checkout's build folder, with release 1.2's database, is two folders above the copy
[vars]
start = "../../backend"

# FROZEN RELEASE 1.2
# The patch adds the CHI2_CUT flops to the geometry group's clock leaves; every start cell keeps its master's
# footprint and its place. make start has held the start's stage digests to run 010's.
[frozen]
start = "$start/eco_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config_registers.chi2_cut[*]_reg"]
reason = """the 24 flops of the new register CHI2_CUT (doc/interface.rst) are new sinks of the geometry clock \
gate's leaves, and the patch removes no start cell"""

# PATCH TARGETS
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# chi-square cut
[[fault]]
name = "chi2_cut_greater_or_equal"
patch = "tests/faults/chi2_cut_greater_or_equal.patch"
fails = "bench:run/test=chi2_cut"

[[fault]]
name = "chi2_flag_tied_low"
patch = "tests/faults/chi2_flag_tied_low.patch"
fails = "bench:run/test=chi2_cut"

[[fault]]
name = "chi2_cut_writable_while_running"
patch = "tests/faults/chi2_cut_writable_while_running.patch"
fails = "bench:run/test=chi2_cut"
