// Grid cell, fraction and bank address halves of one coordinate.
module field_axis #(
  parameter int INDEX_BITS = 4,
  parameter int LIMIT = 14
) (
  input logic [24:0] relative,              // position less origin
  input logic [4:0] shift,
  output logic [INDEX_BITS-2:0] half,       // address part of the corner with parity bit 1
  output logic [INDEX_BITS-2:0] half_next,  // address part of the corner with parity bit 0
  output logic odd,
  output logic [12:0] fraction,
  output logic outside
);

  logic [4:0] amount;
  logic [32:0] extended;
  logic [32:0] shifted;
  logic [12:0] index;
  logic below;
  logic above;
  logic [INDEX_BITS-1:0] clamped;

  // ARITHMETIC SHIFT BY SHIFT - 12
  assign amount = shift - 5'd12;
  assign extended = {{8{relative[24]}}, relative};
  assign shifted = extended >> amount[3:0];
  assign index = shifted[24:12];

  // CLAMP TO THE GRID
  assign below = relative[24];
  assign above = !below && (index[11:0] > 12'(LIMIT));
  assign outside = below || above;

  always_comb begin
    if (below) begin
      clamped = '0;
      fraction = 13'd0;
    end else if (above) begin
      clamped = INDEX_BITS'(LIMIT);
      fraction = 13'd4096;
    end else begin
      clamped = index[INDEX_BITS-1:0];
      fraction = {1'b0, shifted[11:0]};
    end
  end

  // BANK ADDRESS HALVES
  assign odd = clamped[0];
  assign half = clamped[INDEX_BITS-1:1];
  assign half_next = half + (INDEX_BITS-1)'(odd);

endmodule
