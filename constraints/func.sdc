# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_cfg -period 2352 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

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
# Chain 0 runs on clk_cfg and chains 1 to 7 on clk_core. The ports carry no function here and get half a period.
set_input_delay {*}$cfg_outside -max 1176 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max 1176 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 588 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 588 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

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
# Cfg to core: the held request data and the carried reset have no hold relation across asynchronous clocks.
# The request and the echo are left out of this false path, because it would also cancel their minimum bound below.
set_false_path -hold -from [get_cells {u_config_crossing.request_write_q_reg u_config_crossing.request_address_q* u_config_crossing.request_data_q* u_config_crossing.cfg_mark_q_reg}] -to [get_clocks clk_core]

# REQUEST AND ECHO
# After a core reset the cfg half drops the request and raises the echo on one clk_cfg edge. The core half clears
# its reset mark one cycle after it sees the echo, so it must see the request low by then: the two changes must
# reach the first flops of their synchronizers less than one clk_core period (1176 ps) apart.
# Both wires are held between 0 and 588 ps from the launching clock pin, so the arrivals differ by at most 588 ps.
# Up to 100 ps of clk_cfg skew between the two launching flops and 100 ps of clk_core skew between the two first
# flops bring that to 788 ps, and the remaining 388 ps cover the first flops' setup and hold window.
# Latency is ignored because the clocks are asynchronous, so only the two skews above enter the difference.
set request_launch [get_cells u_config_crossing.request_q_reg]
set request_sample [get_pins u_config_crossing.u_request_sync.sample_q_reg/D]
set echo_launch [get_cells u_config_crossing.core_echo_q_reg]
set echo_sample [get_pins u_config_crossing.u_core_echo_sync.sample_q_reg/D]
# Request: the late bound of the difference, tighter than the general cfg to core bound above
set_max_delay 588 -ignore_clock_latency -from $request_launch -to $request_sample
# Request: the early bound of the difference, timed here because the hold false path above no longer covers it
set_min_delay 0 -ignore_clock_latency -from $request_launch -to $request_sample
# Echo: the late bound of the difference, tighter than the general cfg to core bound above
set_max_delay 588 -ignore_clock_latency -from $echo_launch -to $echo_sample
# Echo: the early bound of the difference, timed as for the request
set_min_delay 0 -ignore_clock_latency -from $echo_launch -to $echo_sample
