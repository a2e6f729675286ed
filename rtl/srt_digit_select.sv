// Radix-4 SRT quotient and root digit selection from the residual estimate.
module srt_digit_select (
  input  logic [6:0] estimate,         // 4w truncated to 1/16, two's complement
  input  logic [2:0] interval,         // divisor or partial root interval
  output logic       plus_two,
  output logic       plus_one,
  output logic       minus_one,
  output logic       minus_two
);

  // SELECTION CONSTANTS
  // Interval i covers a divisor or partial root in [(8 + i)/16, (9 + i)/16), or a root of 1 for
  // i = 7, as in the folded table of The Design and Implementation of a High-Performance
  // Floating-Point Divider, section 4.1. The constants satisfy the radix-4 containment bounds
  // with redundancy 2/3 for division and, from the second root digit on, for the root.
  logic signed [6:0] level_two;
  logic signed [6:0] level_one;
  logic signed [6:0] level_zero;
  logic signed [6:0] level_minus_one;

  always_comb begin
    case (interval)
      3'd0: begin
        level_two = 7'sd12;
        level_one = 7'sd4;
        level_zero = -7'sd4;
        level_minus_one = -7'sd13;
      end
      3'd1: begin
        level_two = 7'sd14;
        level_one = 7'sd5;
        level_zero = -7'sd5;
        level_minus_one = -7'sd15;
      end
      3'd2: begin
        level_two = 7'sd15;
        level_one = 7'sd5;
        level_zero = -7'sd5;
        level_minus_one = -7'sd16;
      end
      3'd3: begin
        level_two = 7'sd17;
        level_one = 7'sd6;
        level_zero = -7'sd6;
        level_minus_one = -7'sd17;
      end
      3'd4: begin
        level_two = 7'sd19;
        level_one = 7'sd6;
        level_zero = -7'sd7;
        level_minus_one = -7'sd19;
      end
      3'd5: begin
        level_two = 7'sd20;
        level_one = 7'sd6;
        level_zero = -7'sd7;
        level_minus_one = -7'sd20;
      end
      3'd6: begin
        level_two = 7'sd21;
        level_one = 7'sd7;
        level_zero = -7'sd7;
        level_minus_one = -7'sd22;
      end
      default: begin
        level_two = 7'sd23;
        level_one = 7'sd8;
        level_zero = -7'sd8;
        level_minus_one = -7'sd24;
      end
    endcase
  end

  // COMPARE
  logic at_two;
  logic at_one;
  logic at_zero;
  logic at_minus_one;

  assign at_two = $signed(estimate) >= level_two;
  assign at_one = $signed(estimate) >= level_one;
  assign at_zero = $signed(estimate) >= level_zero;
  assign at_minus_one = $signed(estimate) >= level_minus_one;

  assign plus_two = at_two;
  assign plus_one = at_one & ~at_two;
  assign minus_one = at_minus_one & ~at_zero;
  assign minus_two = ~at_minus_one;

endmodule
