// Unit testbench of the AXI slave, the configuration crossing and the configuration registers.
`timescale 1ps/1ps

module axi_crossing_tb;

  localparam int TIMEOUT_CYCLES = 400;

  localparam logic [31:0] CAPABILITY = {16'd0, 8'd2, 4'd8, 4'(tfe_pkg::LANES)};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic reset_core;
  logic reset_cfg;

  // The cfg half period is not exactly twice the core one, so the edges of the two clocks drift
  // through every relative phase during a run. Runs can change the periods and the start offset.
  int core_half_ps = 588;
  int cfg_half_ps = 1173;
  int cfg_offset_ps = 317;

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    void'($value$plusargs("cfg_half_ps=%d", cfg_half_ps));
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
    $display("clk_core half period %0d ps, clk_cfg half period %0d ps, offset %0d ps", core_half_ps, cfg_half_ps,
        cfg_offset_ps);
    fork
      forever #(core_half_ps) clk_core = ~clk_core;
      begin
        #(cfg_offset_ps);
        forever #(cfg_half_ps) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // AXI PINS
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // ENGINE SIDE
  logic        stopped_empty = 1'b1;
  logic        batch_running = 1'b0;
  logic        packet_accepted = 1'b0;
  logic        packet_sent = 1'b0;
  logic [31:0] dropped_beats = 32'h0000_0abc;

  // INTERNAL LINKS
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        link_ready;
  logic        link_abort;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        cfg_reset_seen;
  logic        run;
  logic        map_write;
  logic [10:0] map_index;
  logic [63:0] map_data;
  logic [15:0] batch_idle;
  logic [3:0]  plane_count;
  logic [23:0] z_reference;
  logic [23:0] grid_origin_x;
  logic [23:0] grid_origin_y;
  logic [23:0] grid_origin_z;
  logic [4:0]  grid_shift_x;
  logic [4:0]  grid_shift_y;
  logic [4:0]  grid_shift_z;
  logic [7:0][23:0] plane_z;
  logic [7:0][23:0] plane_step;
  logic [7:0][23:0] plane_half;
  logic [7:0][23:0] plane_sixth;
  logic [7:0][23:0] plane_variance;
  logic [7:0][2:0]  plane_steps;
  logic [7:0]       plane_axis;
  logic [23:0]      chi2_cut;

  // DESIGN UNDER TEST
  reset_synchronizer u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset_core)
  );

  reset_synchronizer u_cfg_reset (
    .clk     (clk_cfg),
    .reset_n (rst_cfg_n),
    .reset   (reset_cfg)
  );

  axi_slave u_axi_slave (
    .clk_cfg         (clk_cfg),
    .reset_cfg       (reset_cfg),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .link_ready      (link_ready),
    .link_abort      (link_abort),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  config_crossing u_config_crossing (
    .clk_cfg         (clk_cfg),
    .reset_cfg       (reset_cfg),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .link_ready      (link_ready),
    .link_abort      (link_abort),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .cfg_reset_seen  (cfg_reset_seen)
  );

  config_registers u_config_registers (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .cfg_reset_seen  (cfg_reset_seen),
    .stopped_empty   (stopped_empty),
    .batch_running   (batch_running),
    .packet_accepted (packet_accepted),
    .packet_sent     (packet_sent),
    .dropped_beats   (dropped_beats),
    .run             (run),
    .batch_idle      (batch_idle),
    .plane_count     (plane_count),
    .z_reference     (z_reference),
    .grid_origin_x   (grid_origin_x),
    .grid_origin_y   (grid_origin_y),
    .grid_origin_z   (grid_origin_z),
    .grid_shift_x    (grid_shift_x),
    .grid_shift_y    (grid_shift_y),
    .grid_shift_z    (grid_shift_z),
    .plane_z         (plane_z),
    .plane_step      (plane_step),
    .plane_half      (plane_half),
    .plane_sixth     (plane_sixth),
    .plane_variance  (plane_variance),
    .plane_steps     (plane_steps),
    .plane_axis      (plane_axis),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_data        (map_data),
    .chi2_cut        (chi2_cut)
  );

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: got %08h, expected %08h", what, seen, wanted));
    end
  endtask

  // CURRENT ACCESS AND CORE-SIDE MONITOR
  // Every access that reaches the registers must be the one the master is
  // running, at most once, and never after a core reset that began after the
  // access was first accepted at the pins.
  int          core_epoch = 0;
  logic        started = 1'b0;
  logic        current_write;
  logic [15:0] current_address;
  logic [31:0] current_data;
  int          current_epoch = -1;
  int          current_executions = 0;
  int          current_execution_epoch = -1;
  int          executions_total = 0;
  logic        bookkeeping = 1'b1;

  always @(posedge reset_core) begin
    core_epoch++;
  end

  always @(posedge clk_core) begin
    if (started && !reset_core && access_valid && bookkeeping) begin
      executions_total++;
      if (access_write !== current_write || access_address !== current_address
          || (current_write && access_data !== current_data)) begin
        fail($sformatf("unexpected core access write=%0b address=%04h data=%08h", access_write, access_address, access_data));
      end
      if (current_executions != 0) begin
        fail($sformatf("access to %04h executed twice", access_address));
      end
      if (current_epoch != core_epoch) begin
        fail($sformatf("access to %04h executed after a core reset", access_address));
      end
      current_executions++;
      current_execution_epoch = core_epoch;
    end
  end

  // field-map writes
  logic        map_expected = 1'b0;
  logic [10:0] map_expected_index;
  logic [63:0] map_expected_data;
  int          map_writes = 0;

  always @(posedge clk_core) begin
    if (started && !reset_core && map_write) begin
      map_writes++;
      if (!map_expected) begin
        fail($sformatf("unexpected field-map write of word %0d", map_index));
      end else if (map_index !== map_expected_index || map_data !== map_expected_data) begin
        fail($sformatf("field-map write %0d:%016h, expected %0d:%016h", map_index, map_data, map_expected_index, map_expected_data));
      end
      map_expected = 1'b0;
    end
  end

  // ports while cfg is in reset, from the third edge on
  int cfg_edges_in_reset = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_in_reset++;
    end else begin
      cfg_edges_in_reset = 0;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges_in_reset >= 3) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI port active while the cfg domain is in reset");
      end
    end
  end

  // no address accepted while the core has been in reset for a while
  int core_edges_in_reset = 0;

  always @(posedge clk_cfg) begin
    if (reset_core) begin
      core_edges_in_reset++;
    end else begin
      core_edges_in_reset = 0;
    end
  end

  always @(negedge clk_cfg) begin
    if (core_edges_in_reset >= 4 && rst_cfg_n) begin
      if ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready) || (axi_wvalid && axi_wready)) begin
        fail("AXI transfer accepted while the core domain is in reset");
      end
    end
  end

  // AXI MASTER
  // Inputs are driven and outputs sampled at the falling edge of clk_cfg.
  logic master_abort = 1'b0;
  int   bready_delay = 0;
  int   rready_delay = 0;

  task automatic mark_accepted();
    if (current_epoch < 0) begin
      current_epoch = core_epoch;
    end
  endtask

  task automatic start_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    current_write = write;
    current_address = address;
    current_data = data;
    current_epoch = -1;
    current_executions = 0;
    current_execution_epoch = -1;
  endtask

  task automatic send_address(input logic [15:0] address, input int delay, output logic done);
    int waited;
    done = 1'b0;
    repeat (delay) @(negedge clk_cfg);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    waited = 0;
    while (!axi_awready && !master_abort && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (!master_abort && axi_awready) begin
      mark_accepted();
      done = 1'b1;
      @(negedge clk_cfg);
    end else if (!master_abort) begin
      fail($sformatf("awready timeout at %04h", address));
    end
    axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay, output logic done);
    int waited;
    done = 1'b0;
    repeat (delay) @(negedge clk_cfg);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    waited = 0;
    while (!axi_wready && !master_abort && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (!master_abort && axi_wready) begin
      mark_accepted();
      done = 1'b1;
      @(negedge clk_cfg);
    end else if (!master_abort) begin
      fail("wready timeout");
    end
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, output logic [1:0] response);
    logic address_done;
    logic data_done;
    int   waited;
    int   valid_cycles;
    start_access(1'b1, address, data);
    @(negedge clk_cfg);
    fork
      send_address(address, address_delay, address_done);
      send_data(data, strobe, data_delay, data_done);
    join
    response = ABORTED;
    if (address_done && data_done) begin
      waited = 0;
      if (bready_delay == 0) begin
        axi_bready = 1'b1;
      end
      valid_cycles = 0;
      while (!master_abort && waited < TIMEOUT_CYCLES) begin
        if (axi_bvalid && valid_cycles >= bready_delay) begin
          axi_bready = 1'b1;
        end
        if (axi_bvalid && axi_bready) begin
          response = axi_bresp;
          break;
        end
        if (axi_bvalid) begin
          valid_cycles++;
        end
        @(negedge clk_cfg);
        waited++;
      end
      if (response === ABORTED && !master_abort) begin
        fail($sformatf("no write response for %04h", address));
      end
      @(negedge clk_cfg);
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, input int delay, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int valid_cycles;
    start_access(1'b0, address, 32'd0);
    response = ABORTED;
    data = 32'd0;
    @(negedge clk_cfg);
    repeat (delay) @(negedge clk_cfg);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!axi_arready && !master_abort && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (!master_abort && axi_arready) begin
      mark_accepted();
      @(negedge clk_cfg);
      axi_arvalid = 1'b0;
      waited = 0;
      if (rready_delay == 0) begin
        axi_rready = 1'b1;
      end
      valid_cycles = 0;
      while (!master_abort && waited < TIMEOUT_CYCLES) begin
        if (axi_rvalid && valid_cycles >= rready_delay) begin
          axi_rready = 1'b1;
        end
        if (axi_rvalid && axi_rready) begin
          response = axi_rresp;
          data = axi_rdata;
          break;
        end
        if (axi_rvalid) begin
          valid_cycles++;
        end
        @(negedge clk_cfg);
        waited++;
      end
      if (response === ABORTED && !master_abort) begin
        fail($sformatf("no read response for %04h", address));
      end
      @(negedge clk_cfg);
    end else if (!master_abort) begin
      fail($sformatf("arready timeout at %04h", address));
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // SHORTHANDS
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, 4'hF, $urandom_range(0, 3), $urandom_range(0, 3), response);
    if (response !== wanted) begin
      fail($sformatf("write %04h <= %08h answered %0d, expected %0d", address, data, response, wanted));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, $urandom_range(0, 3), data, response);
    if (response !== wanted_response) begin
      fail($sformatf("read %04h answered %0d, expected %0d", address, response, wanted_response));
    end else begin
      expect_equal($sformatf("read %04h", address), data, wanted);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  task automatic stage_and_write_field(input logic [10:0] index, input logic [63:0] word);
    write_expect(16'h8000 + 16'(index) * 16'd8, word[31:0], OKAY);
    map_expected = 1'b1;
    map_expected_index = index;
    map_expected_data = word;
    write_expect(16'h8000 + 16'(index) * 16'd8 + 16'd4, word[63:32], OKAY);
    cfg_cycles(4);
    if (map_expected) begin
      fail($sformatf("field word %0d was not written", index));
      map_expected = 1'b0;
    end
  endtask

  // RESET SEQUENCES
  task automatic core_reset_pulse(input int cfg_cycles_low);
    #($urandom_range(1, 2000));
    rst_core_n = 1'b0;
    repeat (cfg_cycles_low) @(posedge clk_cfg);
    #($urandom_range(1, 2000));
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cfg_cycles_low);
    #($urandom_range(1, 2000));
    rst_cfg_n = 1'b0;
    repeat (cfg_cycles_low) @(posedge clk_cfg);
    #($urandom_range(1, 2000));
    rst_cfg_n = 1'b1;
  endtask

  // REGISTER MAP
  localparam logic [15:0] A_CAPABILITY = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_BATCH_IDLE = 16'h000C;
  localparam logic [15:0] A_PLANE_COUNT = 16'h0010;
  localparam logic [15:0] A_Z_REFERENCE = 16'h0014;
  localparam logic [15:0] A_GRID_ORIGIN_X = 16'h0018;
  localparam logic [15:0] A_GRID_SHIFT = 16'h0024;
  localparam logic [15:0] A_TRACKS_IN = 16'h0028;
  localparam logic [15:0] A_TRACKS_OUT = 16'h002C;
  localparam logic [15:0] A_DROPPED_BEATS = 16'h0030;
  localparam logic [15:0] A_CHI2_CUT = 16'h0034;

  function automatic logic [15:0] plane_address(input int plane, input int offset);
    return 16'h0100 + 16'(plane * 32 + offset * 4);
  endfunction

  // TESTS
  task automatic test_reset_values();
    read_expect(A_CAPABILITY, CAPABILITY, OKAY);
    read_expect(A_CONTROL, 32'd0, OKAY);
    read_expect(A_STATUS, 32'd1, OKAY);
    read_expect(A_BATCH_IDLE, 32'd64, OKAY);
    read_expect(A_PLANE_COUNT, 32'd6, OKAY);
    read_expect(A_Z_REFERENCE, 32'd0, OKAY);
    read_expect(A_GRID_SHIFT, 32'h000C_0C0C, OKAY);
    read_expect(A_TRACKS_IN, 32'd0, OKAY);
    read_expect(A_TRACKS_OUT, 32'd0, OKAY);
    read_expect(A_DROPPED_BEATS, 32'h0000_0abc, OKAY);
    read_expect(A_CHI2_CUT, 32'h007F_FFFF, OKAY);
    if (chi2_cut !== 24'h7F_FFFF) fail("chi2_cut output at reset");
    for (int plane = 0; plane < 8; plane++) begin
      for (int offset = 0; offset < 5; offset++) begin
        read_expect(plane_address(plane, offset), 32'd0, OKAY);
      end
      read_expect(plane_address(plane, 5), 32'd1, OKAY);
    end
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    write_expect(A_BATCH_IDLE, 32'hFFFF_1234, OKAY);
    read_expect(A_BATCH_IDLE, 32'h0000_1234, OKAY);
    if (batch_idle !== 16'h1234) fail("batch_idle output");
    write_expect(A_PLANE_COUNT, 32'd8, OKAY);
    read_expect(A_PLANE_COUNT, 32'd8, OKAY);
    write_expect(A_Z_REFERENCE, 32'hAB80_0001, OKAY);
    read_expect(A_Z_REFERENCE, 32'h0080_0001, OKAY);
    for (int axis = 0; axis < 3; axis++) begin
      value = $urandom;
      write_expect(A_GRID_ORIGIN_X + 16'(axis * 4), value, OKAY);
      read_expect(A_GRID_ORIGIN_X + 16'(axis * 4), {8'd0, value[23:0]}, OKAY);
    end
    if (grid_origin_z !== value[23:0]) fail("grid_origin_z output");
    write_expect(A_GRID_SHIFT, 32'hFF14_0D12, OKAY);
    read_expect(A_GRID_SHIFT, 32'h0014_0D12, OKAY);
    if (grid_shift_x !== 5'd18 || grid_shift_y !== 5'd13 || grid_shift_z !== 5'd20) fail("grid shift outputs");
    for (int plane = 0; plane < 8; plane++) begin
      for (int offset = 0; offset < 5; offset++) begin
        value = $urandom;
        write_expect(plane_address(plane, offset), value, OKAY);
        read_expect(plane_address(plane, offset), {8'd0, value[23:0]}, OKAY);
      end
      write_expect(plane_address(plane, 5), 32'hFFFF_FFF0 | 32'(plane % 4 + 1), OKAY);
      read_expect(plane_address(plane, 5), 32'h10 | 32'(plane % 4 + 1), OKAY);
      if (plane_steps[plane] !== 3'(plane % 4 + 1) || plane_axis[plane] !== 1'b1) fail("plane control outputs");
    end
    if (plane_variance[7] !== value[23:0]) fail("plane_variance output");
    write_expect(A_CHI2_CUT, 32'hFF80_0001, OKAY);
    read_expect(A_CHI2_CUT, 32'h0080_0001, OKAY);
    if (chi2_cut !== 24'h80_0001) fail("chi2_cut output");
  endtask

  logic [15:0] unmapped[9] = '{16'h0038, 16'h0040, 16'h00FC, 16'h0118, 16'h011C, 16'h0200, 16'h4000, 16'hC000, 16'hFFFC};

  task automatic test_errors();
    logic [1:0] response;
    // read-only and unmapped
    write_expect(A_CAPABILITY, 32'd5, SLVERR);
    write_expect(A_STATUS, 32'd5, SLVERR);
    write_expect(A_TRACKS_IN, 32'd5, SLVERR);
    write_expect(A_DROPPED_BEATS, 32'd5, SLVERR);
    read_expect(A_CAPABILITY, CAPABILITY, OKAY);
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h5555_5555, SLVERR);
      read_expect(unmapped[i], 32'd0, SLVERR);
    end
    read_expect(16'h8000, 32'd0, SLVERR);
    read_expect(16'hBFFC, 32'd0, SLVERR);

    // partial strobes
    write_expect(A_BATCH_IDLE, 32'd77, OKAY);
    axi_write(A_BATCH_IDLE, 32'd99, 4'h7, 0, 0, response);
    if (response !== SLVERR) fail("partial strobe not refused");
    axi_write(A_BATCH_IDLE, 32'd99, 4'h0, 1, 0, response);
    if (response !== SLVERR) fail("empty strobe not refused");
    read_expect(A_BATCH_IDLE, 32'd77, OKAY);

    // value ranges
    write_expect(A_PLANE_COUNT, 32'd3, OKAY);
    write_expect(A_PLANE_COUNT, 32'd0, SLVERR);
    write_expect(A_PLANE_COUNT, 32'd9, SLVERR);
    read_expect(A_PLANE_COUNT, 32'd3, OKAY);
    write_expect(A_GRID_SHIFT, 32'h000C_0C0C, OKAY);
    write_expect(A_GRID_SHIFT, 32'h000C_0C0B, SLVERR);
    write_expect(A_GRID_SHIFT, 32'h000C_150C, SLVERR);
    write_expect(A_GRID_SHIFT, 32'h0015_0C0C, SLVERR);
    read_expect(A_GRID_SHIFT, 32'h000C_0C0C, OKAY);
    write_expect(plane_address(2, 5), 32'h0000_0004, OKAY);
    write_expect(plane_address(2, 5), 32'h0000_0000, SLVERR);
    write_expect(plane_address(2, 5), 32'h0000_0015, SLVERR);
    read_expect(plane_address(2, 5), 32'h0000_0004, OKAY);
  endtask

  task automatic test_running();
    write_expect(A_Z_REFERENCE, 32'd1000, OKAY);
    write_expect(plane_address(1, 0), 32'd500, OKAY);
    write_expect(A_CHI2_CUT, 32'h0000_4000, OKAY);
    write_expect(A_CONTROL, 32'd1, OKAY);
    if (run !== 1'b1) fail("run output");
    read_expect(A_STATUS, 32'd0, OKAY);
    write_expect(A_Z_REFERENCE, 32'd2000, SLVERR);
    write_expect(A_PLANE_COUNT, 32'd4, SLVERR);
    write_expect(A_GRID_SHIFT, 32'h000D_0D0D, SLVERR);
    write_expect(plane_address(1, 0), 32'd600, SLVERR);
    write_expect(A_CHI2_CUT, 32'd0, SLVERR);
    write_expect(16'h8010, 32'd1, SLVERR);
    write_expect(A_BATCH_IDLE, 32'd5, OKAY);
    read_expect(A_Z_REFERENCE, 32'd1000, OKAY);
    read_expect(plane_address(1, 0), 32'd500, OKAY);
    read_expect(A_BATCH_IDLE, 32'd5, OKAY);
    read_expect(A_STATUS, 32'd0, OKAY);

    // stopped but not yet empty
    write_expect(A_CONTROL, 32'd0, OKAY);
    stopped_empty = 1'b0;
    batch_running = 1'b1;
    read_expect(A_STATUS, 32'd2, OKAY);
    write_expect(A_Z_REFERENCE, 32'd2000, SLVERR);
    write_expect(plane_address(7, 4), 32'd2000, SLVERR);
    write_expect(A_CHI2_CUT, 32'd0, SLVERR);
    read_expect(A_CHI2_CUT, 32'h0000_4000, OKAY);
    if (chi2_cut !== 24'h00_4000) fail("chi2_cut output after refused writes");
    stopped_empty = 1'b1;
    batch_running = 1'b0;
    write_expect(A_Z_REFERENCE, 32'd2000, OKAY);
    read_expect(A_Z_REFERENCE, 32'd2000, OKAY);
  endtask

  task automatic test_field_window();
    logic [63:0] word;
    for (int i = 0; i < 6; i++) begin
      word = {$urandom, $urandom};
      stage_and_write_field(11'(i == 5 ? 2047 : $urandom_range(0, 2047)), word);
    end

    // unmatched high halves
    write_expect(16'h8000 + 16'd12, 32'h1234_5678, SLVERR);
    write_expect(16'h8000 + 16'd7 * 16'd8, 32'h1111_1111, OKAY);
    read_expect(A_STATUS, 32'd5, OKAY);
    write_expect(16'h8000 + 16'd8 * 16'd8 + 16'd4, 32'h2222_2222, SLVERR);
    map_expected = 1'b1;
    map_expected_index = 11'd7;
    map_expected_data = 64'h3333_3333_1111_1111;
    write_expect(16'h8000 + 16'd7 * 16'd8 + 16'd4, 32'h3333_3333, OKAY);
    read_expect(A_STATUS, 32'd1, OKAY);
    write_expect(16'h8000 + 16'd7 * 16'd8 + 16'd4, 32'h3333_3333, SLVERR);

    // a later low half replaces the staged one
    write_expect(16'h8000 + 16'd9 * 16'd8, 32'hAAAA_0000, OKAY);
    write_expect(16'h8000 + 16'd10 * 16'd8, 32'hBBBB_0000, OKAY);
    write_expect(16'h8000 + 16'd9 * 16'd8 + 16'd4, 32'h0, SLVERR);
    map_expected = 1'b1;
    map_expected_index = 11'd10;
    map_expected_data = 64'h0000_0001_BBBB_0000;
    write_expect(16'h8000 + 16'd10 * 16'd8 + 16'd4, 32'h1, OKAY);

    // staging refused while running
    write_expect(A_CONTROL, 32'd1, OKAY);
    write_expect(16'h8000, 32'h1, SLVERR);
    read_expect(A_STATUS, 32'd0, OKAY);
    write_expect(A_CONTROL, 32'd0, OKAY);
    cfg_cycles(4);
    if (map_expected) fail("field word 10 was not written");
  endtask

  task automatic test_channel_order();
    logic [1:0] response;
    for (int i = 0; i < 12; i++) begin
      int address_delay = (i % 3 == 0) ? 0 : $urandom_range(0, 6);
      int data_delay = (i % 3 == 1) ? 0 : $urandom_range(0, 6);
      bready_delay = $urandom_range(0, 4);
      axi_write(A_BATCH_IDLE, 32'(i * 3 + 1), 4'hF, address_delay, data_delay, response);
      if (response !== OKAY) fail("write with skewed channels");
      rready_delay = $urandom_range(0, 4);
      read_expect(A_BATCH_IDLE, 32'(i * 3 + 1), OKAY);
    end
    bready_delay = 0;
    rready_delay = 0;
  endtask

  // A write and a read presented in the same cycle: the write goes first.
  task automatic test_read_write_together();
    logic [31:0] first_read;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    time         write_done;
    time         read_done;
    bookkeeping = 1'b0;
    for (int i = 0; i < 4; i++) begin
      fork
        begin
          axi_write_raw(A_BATCH_IDLE, 32'(1000 + i), write_response);
          write_done = $time;
        end
        begin
          axi_read_raw(A_BATCH_IDLE, first_read, read_response);
          read_done = $time;
        end
      join
      if (write_response !== OKAY || read_response !== OKAY) fail("write and read together");
      if (!(write_done < read_done)) fail("read answered before the write presented with it");
      expect_equal("read after simultaneous write", first_read, 32'(1000 + i));
    end
    bookkeeping = 1'b1;
  endtask

  // A read waiting behind a write goes before the next write, which the master
  // presents while the first write response is still pending.
  task automatic test_write_read_alternation();
    time         response_time[3];
    logic [31:0] read_data;
    write_expect(A_BATCH_IDLE, 32'd1, OKAY);
    bookkeeping = 1'b0;
    @(negedge clk_cfg);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    fork
      begin
        for (int i = 0; i < 2; i++) begin
          axi_awaddr = A_BATCH_IDLE;
          axi_awvalid = 1'b1;
          while (!axi_awready) @(negedge clk_cfg);
          @(negedge clk_cfg);
          axi_awvalid = 1'b0;
        end
      end
      begin
        for (int i = 0; i < 2; i++) begin
          axi_wdata = 32'(2000 + i);
          axi_wstrb = 4'hF;
          axi_wvalid = 1'b1;
          while (!axi_wready) @(negedge clk_cfg);
          @(negedge clk_cfg);
          axi_wvalid = 1'b0;
        end
      end
      begin
        for (int i = 0; i < 2; i++) begin
          while (!axi_bvalid) @(negedge clk_cfg);
          if (axi_bresp !== OKAY) fail("write in alternation refused");
          response_time[i * 2] = $time;
          @(negedge clk_cfg);
        end
      end
      begin
        axi_araddr = A_BATCH_IDLE;
        axi_arvalid = 1'b1;
        while (!axi_arready) @(negedge clk_cfg);
        @(negedge clk_cfg);
        axi_arvalid = 1'b0;
        while (!axi_rvalid) @(negedge clk_cfg);
        read_data = axi_rdata;
        response_time[1] = $time;
        @(negedge clk_cfg);
      end
    join
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!(response_time[0] < response_time[1] && response_time[1] < response_time[2])) begin
      fail("read not taken between two writes");
    end
    expect_equal("read between two writes", read_data, 32'd2000);
    bookkeeping = 1'b1;
    read_expect(A_BATCH_IDLE, 32'd2001, OKAY);
  endtask

  // Raw channel drivers without access bookkeeping, for overlapping traffic.
  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge clk_cfg);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    fork
      begin
        while (!axi_awready) @(negedge clk_cfg);
        @(negedge clk_cfg);
        axi_awvalid = 1'b0;
      end
      begin
        while (!axi_wready) @(negedge clk_cfg);
        @(negedge clk_cfg);
        axi_wvalid = 1'b0;
      end
    join
    while (!axi_bvalid) @(negedge clk_cfg);
    response = axi_bresp;
    @(negedge clk_cfg);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_cfg);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (!axi_arready) @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge clk_cfg);
    response = axi_rresp;
    data = axi_rdata;
    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  // Core reset in the middle of a write and of a read, at every offset.
  task automatic test_core_reset();
    logic [1:0]  response;
    logic [31:0] data;
    int          slverr_count = 0;
    int          okay_count = 0;
    logic        accepted_late;
    for (int offset = 0; offset < 24; offset++) begin
      write_expect(A_BATCH_IDLE, 32'd500, OKAY);
      fork
        axi_write(A_BATCH_IDLE, 32'd900 + 32'(offset), 4'hF, offset % 3, (offset / 3) % 2 * 6, response);
        begin
          cfg_cycles(offset);
          core_reset_pulse(4 + offset % 5);
        end
      join
      if (response === SLVERR) slverr_count++;
      else if (response === OKAY) okay_count++;
      else fail("write across a core reset got no response");
      wait (rst_core_n);

      // An access first accepted after the reset began runs after it.
      accepted_late = (current_executions > 0) && (current_execution_epoch == core_epoch);

      // an access in the first cycle after the reset ends
      write_expect(A_PLANE_COUNT, 32'd2, OKAY);
      read_expect(A_BATCH_IDLE, (accepted_late && response === OKAY) ? 32'd900 + 32'(offset) : 32'd64, OKAY);
      read_expect(A_PLANE_COUNT, 32'd2, OKAY);

      fork
        axi_read(A_PLANE_COUNT, offset % 2, data, response);
        begin
          cfg_cycles(offset);
          core_reset_pulse(4);
        end
      join
      wait (rst_core_n);
      accepted_late = (current_executions > 0) && (current_execution_epoch == core_epoch);
      if (response === OKAY) begin
        expect_equal("read across a core reset", data, accepted_late ? 32'd6 : 32'd2);
      end else if (response !== SLVERR) begin
        fail("read across a core reset got no response");
      end
      read_expect(A_PLANE_COUNT, 32'd6, OKAY);
    end
    // Core resets far shorter than the minimum, down to one clk_core cycle,
    // must still be seen by the cfg side and must not replay the access.
    for (int offset = 0; offset < 40; offset++) begin
      write_expect(A_BATCH_IDLE, 32'd500, OKAY);
      fork
        axi_write(A_BATCH_IDLE, 32'd1900 + 32'(offset), 4'hF, offset % 3, (offset / 3) % 2 * 6, response);
        begin
          cfg_cycles(offset / 2);
          #($urandom_range(1, 2000));
          rst_core_n = 1'b0;
          repeat (1 + offset % 3) @(posedge clk_core);
          #(100);
          rst_core_n = 1'b1;
        end
      join
      if (response !== OKAY && response !== SLVERR) fail("write across a short core reset got no response");
      cfg_cycles(4);
      accepted_late = (current_executions > 0) && (current_execution_epoch == core_epoch);
      read_expect(A_BATCH_IDLE, (accepted_late && response === OKAY) ? 32'd1900 + 32'(offset) : 32'd64, OKAY);
    end

    $display("core reset during write: %0d OKAY, %0d SLVERR", okay_count, slverr_count);
    if (slverr_count == 0 || okay_count == 0) fail("core reset sweep did not reach both outcomes");

    // staged low half cleared by a core reset
    write_expect(16'h8000 + 16'd3 * 16'd8, 32'h4444_4444, OKAY);
    core_reset_pulse(6);
    write_expect(16'h8000 + 16'd3 * 16'd8 + 16'd4, 32'h5555_5555, SLVERR);
    read_expect(A_STATUS, 32'd1, OKAY);
  endtask

  // Cfg reset in the middle of accesses; the master is reset with it.
  task automatic test_cfg_reset();
    logic [1:0]  response;
    logic [31:0] data;
    int          old_value_count = 0;
    int          new_value_count = 0;
    for (int offset = 0; offset < 24; offset++) begin
      write_expect(A_Z_REFERENCE, 32'd700, OKAY);
      fork
        axi_write(A_Z_REFERENCE, 32'd800 + 32'(offset), 4'hF, offset % 2, offset % 3, response);
        begin
          cfg_cycles(offset);
          rst_cfg_n = 1'b0;
          master_abort = 1'b1;
          cfg_cycles(4 + offset % 3);
          #($urandom_range(1, 2000));
          rst_cfg_n = 1'b1;
        end
      join
      master_abort = 1'b0;
      axi_bready = 1'b0;

      // an access in the first cycle after the reset ends
      @(posedge clk_cfg);
      axi_read(A_Z_REFERENCE, 0, data, response);
      if (response !== OKAY) begin
        fail("read after a cfg reset refused");
      end else if (data == 32'd700) begin
        old_value_count++;
      end else if (data == 32'd800 + 32'(offset)) begin
        new_value_count++;
      end else begin
        fail($sformatf("Z_REFERENCE holds %08h after a cfg reset", data));
      end

      fork
        axi_read(A_Z_REFERENCE, offset % 2, data, response);
        begin
          cfg_cycles(offset);
          rst_cfg_n = 1'b0;
          master_abort = 1'b1;
          cfg_cycles(4);
          rst_cfg_n = 1'b1;
        end
      join
      master_abort = 1'b0;
      axi_rready = 1'b0;
      write_expect(A_PLANE_COUNT, 32'd5, OKAY);
      read_expect(A_PLANE_COUNT, 32'd5, OKAY);
    end
    $display("cfg reset during write: %0d old value, %0d new value", old_value_count, new_value_count);
    if (old_value_count == 0 || new_value_count == 0) fail("cfg reset sweep did not reach both outcomes");

    // staged low half cleared by a cfg reset, registers kept
    write_expect(16'h8000 + 16'd4 * 16'd8, 32'h6666_6666, OKAY);
    cfg_reset_pulse(5);
    cfg_cycles(1);
    write_expect(16'h8000 + 16'd4 * 16'd8 + 16'd4, 32'h7777_7777, SLVERR);
    read_expect(A_STATUS, 32'd1, OKAY);
    read_expect(A_PLANE_COUNT, 32'd5, OKAY);
  endtask

  // Cfg resets from a raw pulse around one clk_cfg edge, so the cfg domain is reset for exactly one
  // cycle, which is shorter than a clk_core cycle when clk_core runs slower. The staged low half must
  // be dropped every time, and the high half that follows must end SLVERR without a map write.
  int cfg_reset_cycles = 0;

  always @(posedge clk_cfg) begin
    if (reset_cfg) begin
      cfg_reset_cycles++;
    end
  end

  task automatic short_cfg_reset(input logic abort);
    int cycles_before;
    cycles_before = cfg_reset_cycles;
    @(negedge clk_cfg);
    #(cfg_half_ps - 1 - $urandom_range(0, cfg_half_ps / 4));
    rst_cfg_n = 1'b0;
    master_abort = abort;
    @(posedge clk_cfg);
    #(1 + $urandom_range(0, cfg_half_ps / 4));
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    if (cfg_reset_cycles - cycles_before != 1) begin
      fail($sformatf("a short cfg reset lasted %0d clk_cfg cycles", cfg_reset_cycles - cycles_before));
    end
  endtask

  task automatic test_short_cfg_reset();
    logic [1:0]  response;
    logic [31:0] data;
    for (int offset = 0; offset < 40; offset++) begin
      write_expect(16'h8000 + 16'd6 * 16'd8, 32'h5A00_0000 + 32'(offset), OKAY);
      cfg_cycles(offset % 5);
      short_cfg_reset(1'b0);
      cfg_cycles(offset % 3);
      write_expect(16'h8000 + 16'd6 * 16'd8 + 16'd4, 32'hA500_0000 + 32'(offset), SLVERR);
      read_expect(A_STATUS, 32'd1, OKAY);
    end

    // the same pulse in the middle of an access, which then has no response
    for (int offset = 0; offset < 24; offset++) begin
      write_expect(A_Z_REFERENCE, 32'd300, OKAY);
      fork
        axi_write(A_Z_REFERENCE, 32'd400 + 32'(offset), 4'hF, offset % 2, offset % 3, response);
        begin
          cfg_cycles(offset / 2);
          short_cfg_reset(1'b1);
        end
      join
      master_abort = 1'b0;
      axi_bready = 1'b0;

      // The core half may still take the cut write after the reset, which the specification
      // allows, so the next access waits until it can no longer run.
      cfg_cycles(8);
      axi_read(A_Z_REFERENCE, 0, data, response);
      if (response !== OKAY) begin
        fail("read after a short cfg reset refused");
      end else if (data != 32'd300 && data != 32'd400 + 32'(offset)) begin
        fail($sformatf("Z_REFERENCE holds %08h after a short cfg reset", data));
      end
    end
  endtask

  // Two core resets of about one clk_core cycle. A write presented once the slave has seen the
  // first one waits until the crossing is idle, and the second is swept in 125 ps steps across its
  // acceptance and its request. The write must never run after the second reset.
  int address_handshakes = 0;

  always @(posedge clk_cfg) begin
    if (axi_awvalid && axi_awready) begin
      address_handshakes++;
    end
  end

  task automatic test_double_core_reset();
    logic [1:0] response;
    logic       accepted_late;
    int         starts;
    logic       finished;
    for (int step = 0; step < 48; step++) begin
      write_expect(A_BATCH_IDLE, 32'd500, OKAY);
      starts = address_handshakes;
      finished = 1'b0;
      fork
        begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          @(posedge clk_core);
          #(100);
          rst_core_n = 1'b1;
          wait (link_abort);
          @(negedge clk_cfg);
          axi_write(A_BATCH_IDLE, 32'd2900 + 32'(step), 4'hF, 0, 0, response);
          finished = 1'b1;
        end
        begin
          wait (address_handshakes != starts || finished);
          if (address_handshakes != starts) begin
            #(step * 125);
            rst_core_n = 1'b0;
            @(posedge clk_core);
            #(100);
            rst_core_n = 1'b1;
          end
        end
      join
      if (response !== OKAY && response !== SLVERR) fail("write between two core resets got no response");
      cfg_cycles(12);
      accepted_late = (current_executions > 0) && (current_execution_epoch == core_epoch);
      read_expect(A_BATCH_IDLE, (accepted_late && response === OKAY) ? 32'd2900 + 32'(step) : 32'd64, OKAY);
    end
  endtask

  task automatic test_counters();
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_core);
      packet_accepted = 1'b1;
      packet_sent = (i < 3);
      @(negedge clk_core);
      packet_accepted = 1'b0;
      packet_sent = 1'b0;
    end
    read_expect(A_TRACKS_IN, 32'd5, OKAY);
    read_expect(A_TRACKS_OUT, 32'd3, OKAY);
  endtask

  // SEQUENCE
  initial begin
    #(20000);
    rst_cfg_n = 1'b1;
    #(3000);
    rst_core_n = 1'b1;
    cfg_cycles(10);
    started = 1'b1;

    // Runs at other clock ratios take only the tests whose timing holds at any ratio.
    if ($test$plusargs("ratio_free")) begin
      test_reset_values();
      test_read_write();
      test_short_cfg_reset();
      test_double_core_reset();
    end else begin
      test_reset_values();
      test_read_write();
      test_errors();
      test_running();
      test_field_window();
      test_channel_order();
      test_read_write_together();
      test_write_read_alternation();
      test_counters();
      test_core_reset();
      test_cfg_reset();
      test_short_cfg_reset();
      test_double_core_reset();
    end

    cfg_cycles(20);
    if (map_expected) fail("expected field-map write missing");
    $display("core accesses: %0d, field-map writes: %0d, errors: %0d", executions_total, map_writes, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
