// Booth partial products of the eight weighted corner components, partly compressed.
module field_products #(
  parameter int OUT_ROWS = 6
) (
  input logic [7:0][62:0] corner,
  input logic [2:0] select,                 // one-hot component
  input logic [7:0][12:0] weight,
  output logic [OUT_ROWS-1:0][33:0] reduced
);

  localparam int DIGITS = 7;
  localparam int ROWS = 8 * DIGITS + 1;

  // Sign bits of all partial products are inverted, which leaves a constant of
  // -2^21 per digit row to add. It is folded with the 2048 of the final rounding.
  localparam logic [33:0] CONSTANT = 34'd2048 - (34'd5461 << 24);

  wire [ROWS-1:0][33:0] rows;

  assign rows[ROWS-1] = CONSTANT;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic [20:0] component;
    logic [13:0] padded;
    wire [DIGITS-1:0] negative;

    // COMPONENT SELECT
    assign component = (corner[bank][20:0] & {21{select[0]}})
                     | (corner[bank][41:21] & {21{select[1]}})
                     | (corner[bank][62:42] & {21{select[2]}});

    // RADIX-4 BOOTH ROWS
    assign padded = {weight[bank], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [2:0] bits;
      logic one;
      logic two;
      logic [21:0] magnitude;
      logic [21:0] value;
      logic [33:0] row;

      if (digit == DIGITS - 1) begin : gen_top
        assign bits = {1'b0, padded[2 * digit + 1 -: 2]};
      end else begin : gen_inner
        assign bits = padded[2 * digit + 2 -: 3];
      end

      assign one = bits[1] ^ bits[0];
      assign two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
      assign negative[digit] = bits[2];
      assign magnitude = ({component[20], component} & {22{one}}) | ({component, 1'b0} & {22{two}});
      assign value = magnitude ^ {22{negative[digit]}};

      // The +1 of a negative digit rides in the free low bits of the next row
      if (digit == 0) begin : gen_first
        assign row = 34'({!value[21], value[20:0]});
      end else begin : gen_next
        assign row = (34'({!value[21], value[20:0]}) << (2 * digit))
                   | (34'(negative[digit - 1]) << (2 * digit - 2));
      end

      assign rows[bank * DIGITS + digit] = row;
    end
  end

  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(34),
    .OUT_ROWS(OUT_ROWS)
  ) u_tree (
    .rows(rows),
    .reduced(reduced)
  );

endmodule
