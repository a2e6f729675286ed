// Trilinear corner weights of one evaluation, in bank order.
module field_weights (
  input logic clk,
  input logic corner_clock,                 // gated, ticks once per evaluation
  input logic [12:0] fraction_x,
  input logic [12:0] fraction_y,
  input logic [12:0] fraction_z,
  input logic odd_x,
  input logic odd_y,
  input logic odd_z,
  output logic [7:0][12:0] weight_q
);

  // Every rounded product round(u * v) = (u * v + 2048) >> 12 of a weight pair
  // is taken from one carry-save product p = f * g, because (4096 - f) * g is
  // 4096 * g + ~p0 + ~p1 + 2 modulo 2^26. The low 12 bits of 4096 * g are free
  // and carry the rounding constant.

  // XY WEIGHTS
  logic [1:0][25:0] product_xy;
  logic [12:0] remainder_xy;
  logic [1:0][1:0][2:0][25:0] rows_xy;      // [dy][dx][row]
  wire [1:0][1:0][12:0] corner_xy;          // [dy][dx]
  logic [3:0][12:0] weight_xy_q;            // bank order, by * 2 + bx
  logic [12:0] fraction_z_q;
  logic odd_z_q;

  weight_multiplier u_multiplier_xy (
    .a(fraction_x),
    .b(fraction_y),
    .product(product_xy)
  );

  assign remainder_xy = 13'd4096 - fraction_x - fraction_y;

  always_comb begin
    rows_xy[1][1] = {26'd2048, product_xy};
    rows_xy[1][0] = {{1'b0, fraction_y, 12'd2050}, ~product_xy};
    rows_xy[0][1] = {{1'b0, fraction_x, 12'd2050}, ~product_xy};
    rows_xy[0][0] = {{1'b0, remainder_xy, 12'd2048}, product_xy};
  end

  for (genvar dy = 0; dy < 2; dy++) begin : gen_y
    for (genvar dx = 0; dx < 2; dx++) begin : gen_x
      weight_round u_round (
        .rows(rows_xy[dy][dx]),
        .weight(corner_xy[dy][dx])
      );
    end
  end

  // Bank bit b of an axis holds corner d = b ^ odd, so odd swaps the pair
  always_ff @(posedge clk) begin
    if (odd_y) begin
      weight_xy_q[1:0] <= odd_x ? {corner_xy[1][0], corner_xy[1][1]} : corner_xy[1];
      weight_xy_q[3:2] <= odd_x ? {corner_xy[0][0], corner_xy[0][1]} : corner_xy[0];
    end else begin
      weight_xy_q[1:0] <= odd_x ? {corner_xy[0][0], corner_xy[0][1]} : corner_xy[0];
      weight_xy_q[3:2] <= odd_x ? {corner_xy[1][0], corner_xy[1][1]} : corner_xy[1];
    end
    fraction_z_q <= fraction_z;
    odd_z_q <= odd_z;
  end

  // Z WEIGHTS
  wire [1:0][3:0][12:0] corner_z;          // [dz][by * 2 + bx]

  for (genvar k = 0; k < 4; k++) begin : gen_z
    logic [1:0][25:0] product_z;
    logic [2:0][25:0] rows_upper;
    logic [2:0][25:0] rows_lower;

    weight_multiplier u_multiplier_z (
      .a(weight_xy_q[k]),
      .b(fraction_z_q),
      .product(product_z)
    );

    assign rows_upper = {26'd2048, product_z};
    assign rows_lower = {{1'b0, weight_xy_q[k], 12'd2050}, ~product_z};

    weight_round u_round_upper (
      .rows(rows_upper),
      .weight(corner_z[1][k])
    );

    weight_round u_round_lower (
      .rows(rows_lower),
      .weight(corner_z[0][k])
    );
  end

  always_ff @(posedge corner_clock) begin
    weight_q[3:0] <= corner_z[odd_z_q];
    weight_q[7:4] <= corner_z[!odd_z_q];
  end

endmodule
