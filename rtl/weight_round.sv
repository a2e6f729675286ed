// Sum of three rows rounded from 24 to 12 fraction bits, for weights up to 4096.
module weight_round (
  input logic [2:0][25:0] rows,
  output logic [12:0] weight
);

  logic [1:0][25:0] reduced;
  logic [25:0] total;

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(26),
    .OUT_ROWS(2)
  ) u_tree (
    .rows(rows),
    .reduced(reduced)
  );

  prefix_adder #(
    .WIDTH(26)
  ) u_adder (
    .a(reduced[0]),
    .b(reduced[1]),
    .carry_in(1'b0),
    .sum(total)
  );

  assign weight = total[24:12];

endmodule
