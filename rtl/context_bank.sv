// Context store bank, one 128 x 64 register file macro with a write mask.
module context_bank (
  input logic clk,
  input logic reset,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

  // The macro gives no defined data when one address is read and written in a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_enable && read_address == write_address));
    end
  end

endmodule
