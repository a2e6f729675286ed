// Track extrapolation and Kalman fit engine.
module tfe
  import tfe_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // TRACK INPUT
  input  logic trk_valid,
  output logic trk_ready,
  input  logic [63:0] trk_data,

  // RESULT OUTPUT
  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  // AXI4-LITE
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'h00;

  // RESETS
  logic reset_core;
  logic reset_cfg;

  reset_synchronizer u_core_reset (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .reset(reset_core)
  );

  reset_synchronizer u_cfg_reset (
    .clk(clk_cfg),
    .reset_n(rst_cfg_n),
    .reset(reset_cfg)
  );

  // CONFIGURATION PATH
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic link_ready;
  logic link_abort;
  logic response_valid;
  logic response_error;
  logic [31:0] response_data;
  logic access_valid;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic cfg_reset_seen;

  axi_slave u_axi_slave (
    .clk_cfg(clk_cfg),
    .reset_cfg(reset_cfg),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .link_ready(link_ready),
    .link_abort(link_abort),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  config_crossing u_config_crossing (
    .clk_cfg(clk_cfg),
    .reset_cfg(reset_cfg),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .link_ready(link_ready),
    .link_abort(link_abort),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .clk_core(clk_core),
    .reset_core(reset_core),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .cfg_reset_seen(cfg_reset_seen)
  );

  logic stopped_empty;
  logic batch_running;
  logic packet_accepted;
  logic packet_sent;
  logic [31:0] dropped_beats;
  logic run;
  logic [15:0] batch_idle;
  logic [3:0] plane_count;
  logic [23:0] z_reference;
  logic [23:0] grid_origin_x;
  logic [23:0] grid_origin_y;
  logic [23:0] grid_origin_z;
  logic [4:0] grid_shift_x;
  logic [4:0] grid_shift_y;
  logic [4:0] grid_shift_z;
  logic [7:0][23:0] plane_z;
  logic [7:0][23:0] plane_step;
  logic [7:0][23:0] plane_half;
  logic [7:0][23:0] plane_sixth;
  logic [7:0][23:0] plane_variance;
  logic [7:0][2:0] plane_steps;
  logic [7:0] plane_axis;
  logic [23:0] chi2_cut;
  logic map_write;
  logic [10:0] map_index;
  logic [63:0] map_data;

  config_registers u_config_registers (
    .clk_core(clk_core),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .cfg_reset_seen(cfg_reset_seen),
    .stopped_empty(stopped_empty),
    .batch_running(batch_running),
    .packet_accepted(packet_accepted),
    .packet_sent(packet_sent),
    .dropped_beats(dropped_beats),
    .run(run),
    .batch_idle(batch_idle),
    .plane_count(plane_count),
    .z_reference(z_reference),
    .grid_origin_x(grid_origin_x),
    .grid_origin_y(grid_origin_y),
    .grid_origin_z(grid_origin_z),
    .grid_shift_x(grid_shift_x),
    .grid_shift_y(grid_shift_y),
    .grid_shift_z(grid_shift_z),
    .plane_z(plane_z),
    .plane_step(plane_step),
    .plane_half(plane_half),
    .plane_sixth(plane_sixth),
    .plane_variance(plane_variance),
    .plane_steps(plane_steps),
    .plane_axis(plane_axis),
    .map_write(map_write),
    .map_index(map_index),
    .map_data(map_data),
    .chi2_cut(chi2_cut)
  );

  // TRACK INPUT
  logic packet_ready;
  logic [15:0] packet_id;
  logic [23:0] packet_x;
  logic [23:0] packet_y;
  logic [23:0] packet_tx;
  logic [23:0] packet_ty;
  logic [23:0] packet_qop;
  logic [7:0][23:0] packet_hits;
  logic packet_taken;

  track_input u_track_input (
    .clk_core(clk_core),
    .reset_core(reset_core),
    .run(run),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .packet_ready(packet_ready),
    .packet_id(packet_id),
    .packet_x(packet_x),
    .packet_y(packet_y),
    .packet_tx(packet_tx),
    .packet_ty(packet_ty),
    .packet_qop(packet_qop),
    .packet_hits(packet_hits),
    .packet_taken(packet_taken),
    .packet_accepted(packet_accepted),
    .dropped_beats(dropped_beats)
  );

  // The input is active in a cycle in which a beat is transferred, or in which the source offers one
  // while CONTROL.run is 1: the input then refuses it only because its packet buffer is full. With run at
  // 0 the input refuses every beat, and an offered beat counts as idle, so that loaded tracks start their
  // batch. The flop feeds the idle rule of the batch start.
  logic input_active_q;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      input_active_q <= 1'b0;
    end else begin
      input_active_q <= trk_valid && (trk_ready || run);
    end
  end

  // SEQUENCER
  logic result_pending;
  logic result_space;
  logic result_word_write;
  logic [1:0] result_word_select;
  logic [63:0] result_word_data;
  logic result_commit;
  logic [3:0] result_flags;
  bundle_t bundle;
  logic [23:0] param_bus;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0][5:0] lane_shift;
  logic [LANES-1:0][2:0] lane_context;
  logic [LANES-1:0] lane_live;
  logic divider_start;
  logic divider_sqrt;
  logic [5:0] divider_scale;
  logic [2:0] divider_context;
  logic divider_live;
  logic interpolator_start;
  logic [2:0] interpolator_context;
  logic interpolator_live;
  logic [1:0] store_read_enable;
  logic [1:0][6:0] store_read_address;
  logic [1:0][63:0] store_read_data;
  logic [1:0] store_write_enable;
  logic [1:0][6:0] store_write_address;
  logic [1:0][63:0] store_write_mask;
  logic [1:0][63:0] store_write_data;
  logic store_load_select;
  logic [1:0][63:0] store_load_data;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0] lane_result_saturated;
  logic [LANES-1:0][2:0] lane_result_context;
  logic [LANES-1:0] lane_result_live;
  logic [23:0] divider_result;
  logic divider_result_valid;
  logic divider_result_exception;
  logic divider_result_saturated;
  logic [2:0] divider_result_context;
  logic divider_result_live;
  logic [23:0] interpolator_result;
  logic interpolator_result_valid;
  logic interpolator_result_parity_error;
  logic interpolator_result_out_of_grid;
  logic [2:0] interpolator_result_context;
  logic interpolator_result_live;

  sequencer u_sequencer (
    .clk(clk_core),
    .reset(reset_core),
    .run(run),
    .batch_idle(batch_idle),
    .plane_count(plane_count),
    .z_reference(z_reference),
    .plane_z(plane_z),
    .plane_step(plane_step),
    .plane_half(plane_half),
    .plane_sixth(plane_sixth),
    .plane_variance(plane_variance),
    .plane_steps(plane_steps),
    .plane_axis(plane_axis),
    .result_pending(result_pending),
    .stopped_empty(stopped_empty),
    .batch_running(batch_running),
    .input_active(input_active_q),
    .packet_valid(packet_ready),
    .packet_id(packet_id),
    .packet_x(packet_x),
    .packet_y(packet_y),
    .packet_tx(packet_tx),
    .packet_ty(packet_ty),
    .packet_qop(packet_qop),
    .packet_hit(packet_hits),
    .packet_taken(packet_taken),
    .result_space(result_space),
    .result_word_write(result_word_write),
    .result_word_select(result_word_select),
    .result_word_data(result_word_data),
    .result_commit(result_commit),
    .result_flags(result_flags),
    .bundle(bundle),
    .param_bus(param_bus),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_negate(lane_negate),
    .lane_shift(lane_shift),
    .lane_context(lane_context),
    .lane_live(lane_live),
    .divider_start(divider_start),
    .divider_sqrt(divider_sqrt),
    .divider_scale(divider_scale),
    .divider_context(divider_context),
    .divider_live(divider_live),
    .interpolator_start(interpolator_start),
    .interpolator_context(interpolator_context),
    .interpolator_live(interpolator_live),
    .store_read_enable(store_read_enable),
    .store_read_address(store_read_address),
    .store_read_data(store_read_data),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_mask(store_write_mask),
    .store_load_select(store_load_select),
    .store_load_data(store_load_data),
    .lane_result_valid(lane_result_valid),
    .lane_result_saturated(lane_result_saturated),
    .lane_result_context(lane_result_context),
    .lane_result_live(lane_result_live),
    .divider_result_valid(divider_result_valid),
    .divider_result_exception(divider_result_exception),
    .divider_result_saturated(divider_result_saturated),
    .divider_result_context(divider_result_context),
    .divider_result_live(divider_result_live),
    .interpolator_result_valid(interpolator_result_valid),
    .interpolator_result_parity_error(interpolator_result_parity_error),
    .interpolator_result_out_of_grid(interpolator_result_out_of_grid),
    .interpolator_result_context(interpolator_result_context),
    .interpolator_result_live(interpolator_result_live)
  );

  // OPERAND NETWORK
  logic [RF_READ_PORTS-1:0][23:0] register_read_data;
  logic [RF_WRITE_PORTS-1:0][23:0] register_write_data;
  logic [LANES-1:0][23:0] lane_operand_a;
  logic [LANES-1:0][23:0] lane_operand_b;
  logic [23:0] divider_operand_a;
  logic [23:0] divider_operand_b;
  logic [23:0] interpolator_x;
  logic [23:0] interpolator_y;
  logic [23:0] interpolator_z;
  logic [23:0] bus_m0;
  logic [23:0] bus_m1;
  logic [23:0] bus_m2;
  logic [23:0] bus_m3;
  logic [23:0] bus_h;

  operand_network u_operand_network (
    .clk(clk_core),
    .reset(reset_core),
    .bundle(bundle),
    .register_read_data(register_read_data),
    .bus_m0(bus_m0),
    .bus_m1(bus_m1),
    .bus_m2(bus_m2),
    .bus_m3(bus_m3),
    .bus_h(bus_h),
    .param_bus(param_bus),
    .lane_result(lane_result),
    .divider_result(divider_result),
    .interpolator_result(interpolator_result),
    .store_load_select(store_load_select),
    .store_load_data(store_load_data),
    .lane_operand_a(lane_operand_a),
    .lane_operand_b(lane_operand_b),
    .divider_operand_a(divider_operand_a),
    .divider_operand_b(divider_operand_b),
    .interpolator_x(interpolator_x),
    .interpolator_y(interpolator_y),
    .interpolator_z(interpolator_z),
    .register_write_data(register_write_data),
    .store_write_data(store_write_data)
  );

  // REGISTER FILE
  logic [RF_WRITE_PORTS-1:0] register_write_enable;
  logic [RF_WRITE_PORTS-1:0][3:0] register_write_address;

  for (genvar w = 0; w < RF_WRITE_PORTS; w++) begin : gen_register_write
    assign register_write_enable[w] = bundle.rf_write[w].enable;
    assign register_write_address[w] = bundle.rf_write[w].address;
  end

  register_file u_register_file (
    .clk(clk_core),
    .reset(reset_core),
    .read_address(bundle.read_address),
    .read_data(register_read_data),
    .write_enable(register_write_enable),
    .write_address(register_write_address),
    .write_data(register_write_data)
  );

  // MAC LANES
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    mac_lane u_lane (
      .clk(clk_core),
      .reset(reset_core),
      .test_enable(scan_en),
      .op_valid(lane_valid[k]),
      .op_first(lane_first[k]),
      .op_last(lane_last[k]),
      .op_negate(lane_negate[k]),
      .op_shift(lane_shift[k]),
      .op_context(lane_context[k]),
      .op_live(lane_live[k]),
      .operand_a(lane_operand_a[k]),
      .operand_b(lane_operand_b[k]),
      .result(lane_result[k]),
      .result_valid(lane_result_valid[k]),
      .result_saturated(lane_result_saturated[k]),
      .result_context(lane_result_context[k]),
      .result_live(lane_result_live[k])
    );
  end

  // DIVIDE AND SQUARE ROOT
  divide_sqrt u_divide_sqrt (
    .clk(clk_core),
    .reset(reset_core),
    .test_enable(scan_en),
    .start(divider_start),
    .op_sqrt(divider_sqrt),
    .operand_a(divider_operand_a),
    .operand_b(divider_operand_b),
    .op_scale(divider_scale),
    .op_context(divider_context),
    .op_live(divider_live),
    .result(divider_result),
    .result_valid(divider_result_valid),
    .result_exception(divider_result_exception),
    .result_saturated(divider_result_saturated),
    .result_context(divider_result_context),
    .result_live(divider_result_live)
  );

  // FIELD INTERPOLATOR
  field_interpolator u_field_interpolator (
    .clk(clk_core),
    .reset(reset_core),
    .test_enable(scan_en),
    .start(interpolator_start),
    .operand_x(interpolator_x),
    .operand_y(interpolator_y),
    .operand_z(interpolator_z),
    .op_context(interpolator_context),
    .op_live(interpolator_live),
    .origin_x(grid_origin_x),
    .origin_y(grid_origin_y),
    .origin_z(grid_origin_z),
    .shift_x(grid_shift_x),
    .shift_y(grid_shift_y),
    .shift_z(grid_shift_z),
    .map_write(map_write),
    .map_index(map_index),
    .map_data(map_data),
    .result(interpolator_result),
    .result_valid(interpolator_result_valid),
    .result_parity_error(interpolator_result_parity_error),
    .result_out_of_grid(interpolator_result_out_of_grid),
    .result_context(interpolator_result_context),
    .result_live(interpolator_result_live)
  );

  // CONTEXT STORE
  context_store u_context_store (
    .clk(clk_core),
    .reset(reset_core),
    .read_enable(store_read_enable),
    .read_address(store_read_address),
    .read_data(store_read_data),
    .write_enable(store_write_enable),
    .write_address(store_write_address),
    .write_data(store_write_data),
    .write_mask(store_write_mask),
    .bus_m0(bus_m0),
    .bus_m1(bus_m1),
    .bus_m2(bus_m2),
    .bus_m3(bus_m3),
    .bus_h(bus_h)
  );

  // RESULT OUTPUT
  result_output u_result_output (
    .clk_core(clk_core),
    .reset_core(reset_core),
    .space_available(result_space),
    .word_write(result_word_write),
    .word_select(result_word_select),
    .word_data(result_word_data),
    .packet_commit(result_commit),
    .packet_flags(result_flags),
    .chi2_cut(chi2_cut),
    .packet_sent(packet_sent),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // A result is pending while the buffer holds a packet or the last beat waits at the pins.
  assign result_pending = !result_space || res_valid;

endmodule
