// Shifts a pseudo-random pattern through every scan chain of a tfe netlist and prints what each chain returns.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 2600;
  localparam real HALF_PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] lfsr = 32'h1d872b41;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];

  // Both clocks run in phase at the shift rate, with scan_en held high and every functional input idle
  tfe dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .trk_valid   (1'b0),
    .trk_ready   (),
    .trk_data    (64'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (16'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_cfg = ~clk_cfg;

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period away from the capturing edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      received[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      sent[cycle] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SENT %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        $write("%b", sent[cycle][chain]);
      end
      $write("\nRECEIVED %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        $write("%b", received[cycle][chain]);
      end
      $write("\n");
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
