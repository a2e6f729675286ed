module \$fa (A, B, C, X, Y);
  parameter WIDTH = 1;

  input [WIDTH-1:0] A;
  input [WIDTH-1:0] B;
  input [WIDTH-1:0] C;
  output [WIDTH-1:0] X;
  output [WIDTH-1:0] Y;

  // The cell gives the inverted majority and sum, and both functions are self-dual, so inverted inputs give
  // the true outputs. The input inverters merge into the driving gates where ABC can invert those.
  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
    FAx1_ASAP7_75t_L u_cell (
      .A(~A[i]),
      .B(~B[i]),
      .CI(~C[i]),
      .CON(X[i]),
      .SN(Y[i])
    );
  end
endmodule
