kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# MACRO POWER
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "lane_cycles_per_track"
value = "bench_track_cycles * bench_lanes"
max = 4800

# FROZEN OUTLINE
# Die of the outline frozen at release 2.0's RTL freeze: 54% utilization at 1.6:1, 200.016 x 125.820 um
[[goal]]
figure = "die_area_um2"
max = 25167
