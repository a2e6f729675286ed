`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime CFG_PERIOD = 2.352;
  localparam realtime CFG_PHASE = 0.37;    // keeps clk_cfg edges off clk_core edges

  // RESET TIMING
  localparam int RESET_CFG_CYCLES = 4;     // shortest reset the interface allows
  localparam int RESET_LATENCY = 3;        // edges from a raw reset edge to its effect at the ports
  localparam int IDLE_CYCLES = 600;        // clk_core cycles
  localparam int ACCESS_LIMIT = 200;       // clk_cfg cycles for one AXI access

  localparam logic [15:0] ADDRESS_CAPABILITY = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // PORTS
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [63:0] trk_data = 64'd0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = 16'd0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0]  axi_wstrb = 4'h0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = 16'd0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  tfe dut (.*);

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  string phase = "power-up reset";
  int errors = 0;
  longint checks = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_cfg) cfg_cycle++;

  // RESET WINDOWS
  // A domain is quiet from the third rising edge after its raw reset falls up to the third
  // rising edge after it rises. Known values are required from the first quiet cycle on.
  int  core_fall_edges = 0;
  int  core_rise_edges = 0;
  bit  core_quiet = 1'b0;
  bit  core_checked = 1'b0;
  int  cfg_fall_edges = 0;
  int  cfg_rise_edges = 0;
  bit  cfg_quiet = 1'b0;
  bit  cfg_checked = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_rise_edges = 0;
      core_fall_edges++;
      if (core_fall_edges == RESET_LATENCY) begin
        core_quiet = 1'b1;
        core_checked = 1'b1;
      end
    end else begin
      core_fall_edges = 0;
      core_rise_edges++;
      if (core_rise_edges == RESET_LATENCY) begin
        core_quiet = 1'b0;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_rise_edges = 0;
      cfg_fall_edges++;
      if (cfg_fall_edges == RESET_LATENCY) begin
        cfg_quiet = 1'b1;
        cfg_checked = 1'b1;
      end
    end else begin
      cfg_fall_edges = 0;
      cfg_rise_edges++;
      if (cfg_rise_edges == RESET_LATENCY) begin
        cfg_quiet = 1'b0;
      end
    end
  end

  // ERROR REPORT
  // Each check prints the first cycle of every run of failures and the cycle it ends, and
  // keeps a total for the summary.
  localparam int CHECK_POINTS = 20;

  bit     failing [CHECK_POINTS];
  longint failures [CHECK_POINTS];
  string  check_name [CHECK_POINTS];

  task automatic report(input string domain, input longint cycle, input string text);
    errors++;
    $display("ERROR %0.3f ns %s cycle %0d (%s): %s", $realtime, domain, cycle, phase, text);
  endtask

  task automatic check(input int point, input string domain, input longint cycle, input bit good, input string text);
    checks++;
    if (!good) begin
      errors++;
      failures[point]++;
      check_name[point] = text;
      if (!failing[point]) begin
        $display("ERROR %0.3f ns %s cycle %0d (%s): %s", $realtime, domain, cycle, phase, text);
      end
      failing[point] = 1'b1;
    end else if (failing[point]) begin
      $display("NOTE %0.3f ns %s cycle %0d (%s): passes again after \"%s\"", $realtime, domain, cycle, phase, check_name[point]);
      failing[point] = 1'b0;
    end
  endtask

  // CORE DOMAIN CHECKS
  // Outputs are sampled in the middle of each cycle, which is the value the next rising edge takes.
  always @(negedge clk_core) begin
    if (core_checked) begin
      check(0, "clk_core", core_cycle, !$isunknown(trk_ready), $sformatf("trk_ready is %b", trk_ready));
      check(1, "clk_core", core_cycle, !$isunknown(res_valid), $sformatf("res_valid is %b", res_valid));
      check(2, "clk_core", core_cycle, !$isunknown(scan_out), $sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1) begin
        check(3, "clk_core", core_cycle, !$isunknown(res_data), $sformatf("res_data is %h with res_valid", res_data));
      end
    end
    if (core_quiet) begin
      check(4, "clk_core", core_cycle, trk_ready === 1'b0, $sformatf("trk_ready is %b in reset", trk_ready));
      check(5, "clk_core", core_cycle, res_valid === 1'b0, $sformatf("res_valid is %b in reset", res_valid));
    end
  end

  // CFG DOMAIN CHECKS
  always @(negedge clk_cfg) begin
    if (cfg_checked) begin
      check(6, "clk_cfg", cfg_cycle, !$isunknown(axi_awready), $sformatf("axi_awready is %b", axi_awready));
      check(7, "clk_cfg", cfg_cycle, !$isunknown(axi_wready), $sformatf("axi_wready is %b", axi_wready));
      check(8, "clk_cfg", cfg_cycle, !$isunknown(axi_arready), $sformatf("axi_arready is %b", axi_arready));
      check(9, "clk_cfg", cfg_cycle, !$isunknown(axi_bvalid), $sformatf("axi_bvalid is %b", axi_bvalid));
      check(10, "clk_cfg", cfg_cycle, !$isunknown(axi_rvalid), $sformatf("axi_rvalid is %b", axi_rvalid));
      if (axi_bvalid === 1'b1) begin
        check(11, "clk_cfg", cfg_cycle, !$isunknown(axi_bresp), $sformatf("axi_bresp is %b with axi_bvalid", axi_bresp));
      end
      if (axi_rvalid === 1'b1) begin
        check(12, "clk_cfg", cfg_cycle, !$isunknown(axi_rdata), $sformatf("axi_rdata is %h with axi_rvalid", axi_rdata));
        check(13, "clk_cfg", cfg_cycle, !$isunknown(axi_rresp), $sformatf("axi_rresp is %b with axi_rvalid", axi_rresp));
      end
    end
    if (cfg_quiet) begin
      check(14, "clk_cfg", cfg_cycle, axi_awready === 1'b0, $sformatf("axi_awready is %b in reset", axi_awready));
      check(15, "clk_cfg", cfg_cycle, axi_wready === 1'b0, $sformatf("axi_wready is %b in reset", axi_wready));
      check(16, "clk_cfg", cfg_cycle, axi_arready === 1'b0, $sformatf("axi_arready is %b in reset", axi_arready));
      check(17, "clk_cfg", cfg_cycle, axi_bvalid === 1'b0, $sformatf("axi_bvalid is %b in reset", axi_bvalid));
      check(18, "clk_cfg", cfg_cycle, axi_rvalid === 1'b0, $sformatf("axi_rvalid is %b in reset", axi_rvalid));
    end
  end

  // RESET PULSES
  // Raw resets change a quarter cycle away from both clocks' edges.
  task automatic hold_reset(input bit core, input bit cfg);
    @(posedge clk_cfg);
    #(CORE_PERIOD / 4.0);
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // AXI ACCESSES
  // Only a few accesses are made, to give trk_ready and the response outputs known values to lose.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    @(posedge clk_cfg);
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < ACCESS_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= ACCESS_LIMIT) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      report("clk_cfg", cfg_cycle, $sformatf("write of %h to %h got no response", data, address));
    end else begin
      $display("NOTE write %h to %h: bresp %b", data, address, axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    bit address_done;
    int waited;
    @(posedge clk_cfg);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    address_done = 1'b0;
    waited = 0;
    while (!address_done && waited < ACCESS_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
      if (axi_arready === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid <= 1'b0;
      end
    end
    while (axi_rvalid !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
    end
    data = axi_rdata;
    if (waited >= ACCESS_LIMIT) begin
      axi_arvalid <= 1'b0;
      data = 'x;
      report("clk_cfg", cfg_cycle, $sformatf("read of %h got no response", address));
    end else begin
      $display("NOTE read %h: rdata %h rresp %b", address, axi_rdata, axi_rresp);
    end
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  int waited;

  initial begin
    $display("NOTE flops and macro contents start unknown, both resets low");
    phase = "power-up reset";
    #(RESET_CFG_CYCLES * CFG_PERIOD + CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("NOTE both resets released at %0.3f ns (core cycle %0d, cfg cycle %0d)", $realtime, core_cycle, cfg_cycle);
    phase = "idle after power-up";
    idle(IDLE_CYCLES);

    // Read the state and set run, so that the core reset has a high trk_ready to clear.
    phase = "access after power-up";
    axi_read(ADDRESS_STATUS, read_data);
    axi_write(ADDRESS_CONTROL, 32'd1);
    waited = 0;
    while (trk_ready !== 1'b1 && waited < 50) begin
      @(posedge clk_core);
      waited++;
    end
    if (trk_ready !== 1'b1) begin
      report("clk_core", core_cycle, $sformatf("trk_ready is %b after CONTROL.run was set", trk_ready));
    end
    idle(20);

    phase = "core reset alone";
    hold_reset(1'b1, 1'b0);
    $display("NOTE core reset released at %0.3f ns (core cycle %0d)", $realtime, core_cycle);
    phase = "idle after core reset";
    idle(IDLE_CYCLES);
    if (trk_ready !== 1'b0) begin
      report("clk_core", core_cycle, $sformatf("trk_ready is %b after the core reset, so run was not cleared", trk_ready));
    end
    axi_read(ADDRESS_CONTROL, read_data);
    if (read_data !== 32'd0) begin
      report("clk_cfg", cfg_cycle, $sformatf("CONTROL reads %h after the core reset", read_data));
    end

    phase = "cfg reset alone";
    hold_reset(1'b0, 1'b1);
    $display("NOTE cfg reset released at %0.3f ns (cfg cycle %0d)", $realtime, cfg_cycle);
    phase = "idle after cfg reset";
    idle(IDLE_CYCLES);
    axi_read(ADDRESS_CAPABILITY, read_data);
    axi_read(ADDRESS_STATUS, read_data);
    idle(100);

    for (int point = 0; point < CHECK_POINTS; point++) begin
      if (failures[point] != 0) begin
        $display("ERROR total: %s in %0d checks", check_name[point], failures[point]);
      end
    end
    $display("reset_x: %0d checks, %0d errors, %0d core cycles, %0d cfg cycles", checks, errors, core_cycle, cfg_cycle);
    $display("reset_x: done");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    $display("reset_x: timeout at %0.3f ns", $realtime);
    $finish;
  end

endmodule
