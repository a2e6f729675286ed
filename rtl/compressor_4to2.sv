// Row of 4:2 compressors that reduces four operands to a sum and a carry row.
module compressor_4to2 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] in_0,
  input  logic [WIDTH-1:0] in_1,
  input  logic [WIDTH-1:0] in_2,
  input  logic [WIDTH-1:0] in_3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-2:0] first_carry;
  logic [WIDTH-1:0] chain;
  logic [WIDTH-2:0] second_carry;

  // FIRST FULL ADDER
  // The lateral carry depends only on in_0..in_2, so nothing ripples along the row.
  assign first_sum = in_0 ^ in_1 ^ in_2;
  assign first_carry = (in_0[WIDTH-2:0] & in_1[WIDTH-2:0]) | (in_0[WIDTH-2:0] & in_2[WIDTH-2:0]) | (in_1[WIDTH-2:0] & in_2[WIDTH-2:0]);
  assign chain = {first_carry, 1'b0};

  // SECOND FULL ADDER
  assign sum = first_sum ^ in_3 ^ chain;
  assign second_carry = (first_sum[WIDTH-2:0] & in_3[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & chain[WIDTH-2:0]) | (in_3[WIDTH-2:0] & chain[WIDTH-2:0]);
  assign carry = {second_carry, 1'b0};

endmodule
