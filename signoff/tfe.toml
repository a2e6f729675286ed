include = "signoff/tfe.limits.toml"
design = "design.json"

# The database under judgement is the ECO's final one. -D stage=final judges the routed database before the
# ECO, and -D stage=clock_tree the logic and function of an earlier database while the later stages run.
[vars]
stage = "eco_final"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/$stage.odb"
gds = "build/backend/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# OTHER PORTS
# Clocks, resets and scan ports in both modes, and every port in shift, have no budget in the
# specification; they are held to the drivers and loads of the interface ports
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted and their chains stitched in the layout flow"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]",
         "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]",
         "res_data[58]", "res_data[59]", "res_data[62]", "res_data[63]"]
reason = """the slave answers only OKAY (2'b00) or SLVERR (2'b10); bits [59:48] of every result beat are zero, \
and the beat index of a 4-beat result packet leaves bits [63:62] zero (doc/interface.rst, result packet)"""

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "trk_data[48]", "trk_data[49]",
         "trk_data[50]", "trk_data[51]", "trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]",
         "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]"]
reason = """registers are 32-bit words, so address bits [1:0] are ignored, and bits [59:48] of a track beat are \
ignored (doc/interface.rst, AXI4-Lite slave and track packet)"""

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func", "shift"]
reason = """raw resets are asynchronous and enter two-flop reset synchronizers, in shift too, where scan_en is timed and \
not held, so the synchronizers' D inputs stay on the path"""

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q_reg", "u_config_crossing.ack_q_reg", "u_config_crossing.cfg_mark_q_reg",
        "u_config_crossing.core_mark_q_reg", "u_config_crossing.cfg_echo_q_reg", "u_config_crossing.core_echo_q_reg"]
reason = """four-phase request and acknowledge of the configuration crossing, and each domain's reset mark and its \
echo: each is a level that holds until the other side answers, and enters a two-flop synchronizer"""

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.request_write_q_reg", "u_config_crossing.request_address_q[*]_reg",
        "u_config_crossing.request_data_q[*]_reg"]
to = ["u_config_crossing.access_write_reg", "u_config_crossing.access_address[*]_reg",
      "u_config_crossing.access_data[*]_reg"]
reason = """the request's fields are loaded in clk_cfg before the request rises and held until the acknowledge \
is seen; clk_core takes them only on access_take, which follows from the synchronized request"""

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.access_rdata_q[*]_reg", "u_config_crossing.access_error_q_reg"]
to = ["u_config_crossing.response_data[*]_reg", "u_config_crossing.response_error_reg"]
reason = """read data and error are loaded in clk_core before the acknowledge rises and held until the request \
falls; clk_cfg takes them only on response_take, which follows from the synchronized acknowledge"""

# SIZE
# Release 2.0's planned size, the estimate of trial synthesis 016f with about 5% to spare (doc/specification.rst)
[[goal]]
figure = "synth_cells"
max = 52000

# Release 2.0's outline, frozen at its RTL freeze: the die of 200.016 x 125.820 um derived at 54% and 1.6:1 from
# the synthesized area (doc/specification.rst, Floorplan). The locked limit holds the same bound.
[[goal]]
figure = "die_area_um2"
max = 25167

# FAULTS
# Each patch takes one fix of the design review out of the RTL, and the named run must fail on it

# crossing resets
[[fault]]
name = "crossing_request_kept_in_reset"
patch = "tests/faults/crossing_request_kept_in_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name = "crossing_core_reset_not_carried"
patch = "tests/faults/crossing_core_reset_not_carried.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "crossing_cfg_reset_not_carried"
patch = "tests/faults/crossing_cfg_reset_not_carried.patch"
fails = "bench:run/test=reset_cfg"

# No bench run reaches the case that armed_q guards: a second core reset while the first one's echo is still
# high, with the clk_cfg period slipping by a clk_core edge. A bounded search of the crossing's formal model
# with that drift finds it on the patched copy (55 steps) and none on the RTL within 64 steps.
[[fault]]
name = "crossing_without_armed"
patch = "tests/faults/crossing_without_armed.patch"
command = "python3 tests/formal/prove_crossing.py --search 64 --out build/formal_search"
says = "crossing counterexample"

[[fault]]
name = "crossing_abort_answers_okay"
patch = "tests/faults/crossing_abort_answers_okay.patch"
fails = "bench:run/test=reset_core"

# clock-gate reset
[[fault]]
name = "control_gate_without_reset"
patch = "tests/faults/control_gate_without_reset.patch"
fails = "bench:run/test=reset_core"

# track framing
[[fault]]
name = "parser_ignores_beat_index"
patch = "tests/faults/parser_ignores_beat_index.patch"
fails = "bench:run/test=reset_core"

# configuration writes
[[fault]]
name = "staging_kept_over_core_reset"
patch = "tests/faults/staging_kept_over_core_reset.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "unmatched_high_half_accepted"
patch = "tests/faults/unmatched_high_half_accepted.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "datapath_registers_always_writable"
patch = "tests/faults/datapath_registers_always_writable.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "datapath_registers_writable_while_draining"
patch = "tests/faults/datapath_registers_writable_while_draining.patch"
fails = "bench:run/test=axi"

# ready inputs
[[fault]]
name = "result_ready_registered"
patch = "tests/faults/result_ready_registered.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "write_response_ready_registered"
patch = "tests/faults/write_response_ready_registered.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "read_response_ready_registered"
patch = "tests/faults/read_response_ready_registered.patch"
fails = "bench:run/test=axi"

# arithmetic limits
[[fault]]
name = "lane_overflow_not_detected"
patch = "tests/faults/lane_overflow_not_detected.patch"
fails = "bench:run/test=saturation"

[[fault]]
name = "lane_overflow_not_sticky"
patch = "tests/faults/lane_overflow_not_sticky.patch"
fails = "bench:run/test=random,seed=1"

# No run of the top-level bench shows these two, so the divider bench, which takes a zero divisor
# and negative radicands, must catch them
[[fault]]
name = "sqrt_negative_not_flagged"
patch = "tests/faults/sqrt_negative_not_flagged.patch"
command = "python3 tests/unit/run_units.py --unit divide_sqrt"
says = "square_root(-8388608, 1)"

[[fault]]
name = "divide_by_zero_not_flagged"
patch = "tests/faults/divide_by_zero_not_flagged.patch"
command = "python3 tests/unit/run_units.py --unit divide_sqrt"
says = "divide(-8388608, 0, 0)"

# context store
[[fault]]
name = "side_fields_overwritten"
patch = "tests/faults/side_fields_overwritten.patch"
fails = "bench:run/test=tracks"

[[fault]]
name = "track_load_outside_load_phase"
patch = "tests/faults/track_load_outside_load_phase.patch"
fails = "bench:run/test=random,seed=1"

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

# batch start
[[fault]]
name = "idle_counts_refused_beats"
patch = "tests/faults/idle_counts_refused_beats.patch"
fails = "bench:run/test=batch_fill"

# configuration clock gates
[[fault]]
name = "plane_count_and_grid_shift_one_gate"
patch = "tests/faults/plane_count_and_grid_shift_one_gate.patch"
fails = "bench:run/test=axi"
