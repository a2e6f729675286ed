// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous active-high one.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,     // raw reset, asynchronous to clk
  output logic reset
);

  // The scan flops of the kit have no asynchronous clear, so the raw reset is
  // sampled like any other asynchronous input and leaves after two flops.
  logic sample_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    sample_q <= ~reset_n;
    reset_q <= sample_q;
  end

  assign reset = reset_q;

endmodule
