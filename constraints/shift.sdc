# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {trk_ready axi_*ready axi_bvalid axi_bresp[*] axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[*]}]
set_load 8 [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# TRACK INPUT
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core_outside -max 470 $track_inputs
set_input_delay {*}$core_outside -min 0 $track_inputs
set_output_delay {*}$core_outside -max 470 [get_ports trk_ready]
set_output_delay {*}$core_outside -min 0 [get_ports trk_ready]

# RESULT OUTPUT
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 590 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 590 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# AXI SLAVE
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1290 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1290 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# SCAN PORTS
# Chain 0 runs on clk_cfg and chains 1 to 7 on clk_core, each port with half a shift period
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# SCAN ENABLE
# The enable switches between shift and capture. It is timed here with half a shift period from its port to
# every SE and TE pin, as the scan data ports are, against each clock's mean arrival.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
# Each register takes the enable against its own clock's start above. The start against the other clock reaches
# it only as a crossing, whose one-core-period bound below would count the 5 ns budget in: that pairing is bound
# by one shift period instead, from the clock's edge without latency; its hold is not timed, by the crossing's own
# false paths.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]
# Same for the enable's start against clk_cfg at the clk_core registers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]

# RESETS
# The raw resets get a start at their own clock's edge, so the bounds below have a path to time
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# The raw core reset is asynchronous and only feeds its two-flop synchronizer: bound the wire, no hold check
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
# Same for the raw core reset on the hold side
set_false_path -hold -from [get_ports rst_core_n]
# The raw cfg reset is asynchronous and only feeds its two-flop synchronizer: bound the wire, no hold check
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Same for the raw cfg reset on the hold side
set_false_path -hold -from [get_ports rst_cfg_n]

# CLOCK CROSSING
# Core to cfg: acknowledge, held response and carried reset enter two-flop synchronizers, so one core period bounds them
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Core to cfg: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Cfg to core: request, held request data and carried reset enter two-flop synchronizers, so one core period bounds them
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Cfg to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
