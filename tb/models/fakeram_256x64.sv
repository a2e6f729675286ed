// Behavioural model of the 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // Data is only defined after a read cycle, so that any use of stale
  // output shows up as unknown in four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
