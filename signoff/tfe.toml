include = "signoff/tfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/backend/final.odb"
gds = "build/backend/final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "raw resets are asynchronous and enter two-flop reset synchronizers"
