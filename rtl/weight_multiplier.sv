// Unsigned 13 x 13 product of two weights, left in carry-save form.
module weight_multiplier (
  input logic [12:0] a,
  input logic [12:0] b,
  output logic [1:0][25:0] product           // sum of both rows, modulo 2^26
);

  logic [12:0][25:0] partial;

  always_comb begin
    for (int row = 0; row < 13; row++) begin
      partial[row] = 26'(a & {13{b[row]}}) << row;
    end
  end

  carry_save_tree #(
    .ROWS(13),
    .WIDTH(26),
    .OUT_ROWS(2)
  ) u_tree (
    .rows(partial),
    .reduced(product)
  );

endmodule
