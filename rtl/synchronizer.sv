// Two-flop synchronizer for levels that come from another clock domain.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset here. The output must show the true level of the far side as
  // soon as the local reset ends, not a cleared value for two cycles.
  logic [WIDTH-1:0] sample_q;
  logic [WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    sample_q <= data_in;
    data_q <= sample_q;
  end

  assign data_out = data_q;

endmodule
