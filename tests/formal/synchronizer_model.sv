// Two-flop synchronizer whose first flop may resolve a fresh change one edge late.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // A level that changed since the last edge of clk may keep the old sample, as a metastable
  // first flop can. The next edge then takes it, because every crossing wire is bounded below
  // one period of clk. Each instance and bit chooses on its own.
  (* anyseq *) logic [WIDTH-1:0] late;

  logic [WIDTH-1:0] previous_q;
  logic [WIDTH-1:0] sample_q;
  logic [WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] == previous_q[i] || !late[i]) begin
        sample_q[i] <= data_in[i];
      end
    end
    previous_q <= data_in;
    data_q <= sample_q;
  end

  assign data_out = data_q;

endmodule
