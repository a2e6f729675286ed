// Kogge-Stone carry-propagate adder with carry input.
module prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] half_sum;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // The carry input joins the generate of bit 0, so every group generate already includes it.
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= (1 << level)) begin : gen_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
      end else begin : gen_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  if (WIDTH > 1) begin : gen_sum
    assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  end else begin : gen_sum_bit
    assign sum = half_sum ^ carry_in;
  end

endmodule
