// Behavioural model of the 128 x 64 register file macro with one read and one masked write port.
module fakeregfile_128x64 (
  input logic rclk,
  input logic ren_in,
  input logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input logic wclk,
  input logic wen_in,
  input logic [6:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // WRITE UNDER MASK
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word being written in the same cycle returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
