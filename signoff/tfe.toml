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
modes = ["func"]
reason = "raw resets are asynchronous and enter two-flop reset synchronizers"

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
