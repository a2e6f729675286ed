// Two-flop synchronizer model whose first flop takes a changing input one edge late at random.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // An input that changed since the last edge may resolve to its old level, as a metastable flop
  // can, and is then taken at the next edge. Each instance draws on its own, so two levels that
  // change in one cycle of the far clock can arrive one cycle apart.
  int late_percent = 50;
  logic [WIDTH-1:0] previous_q;
  logic [WIDTH-1:0] sample_q;
  logic [WIDTH-1:0] data_q;

  initial begin
    void'($value$plusargs("late_percent=%d", late_percent));
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] == previous_q[i] || $urandom_range(0, 99) >= late_percent) begin
        sample_q[i] <= data_in[i];
      end
    end
    previous_q <= data_in;
    data_q <= sample_q;
  end

  assign data_out = data_q;

endmodule
