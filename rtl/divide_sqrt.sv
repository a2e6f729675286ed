// Radix-4 SRT divider and square root with a carry-save residual, one digit per cycle.
module divide_sqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic        op_sqrt,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
  input  logic [5:0]  op_scale,
  input  logic [2:0]  op_context,
  input  logic        op_live,
  output logic [23:0] result,
  output logic        result_valid,
  output logic        result_exception,
  output logic        result_saturated,
  output logic [2:0]  result_context,
  output logic        result_live
);

  localparam logic [23:0] WORD_MAX = 24'h7FFFFF;
  localparam logic [23:0] WORD_MIN = 24'h800000;

  logic gated_clock;

  // Residual w in units of 2^-27 (3 integer bits), quotient and root in units of 2^-26.
  logic [23:0] dividend_q;             // |a| until it is normalized
  logic [29:0] remainder_sum_q;
  logic [29:0] remainder_carry_q;
  logic [23:0] divisor_q;              // |b| until it is normalized
  logic [26:0] quotient_q;
  logic [26:0] quotient_minus_q;       // quotient_q minus one unit of the last digit
  logic [11:0] position_q;             // one-hot, bit k marks the next digit at bits 2k+1:2k
  logic [2:0]  interval_q;             // divisor or partial root interval for the next digit
  logic        normalize_q;
  logic        iterate_q;
  logic        convert_q;

  logic        sqrt_q;
  logic [2:0]  context_q;
  logic        live_q;
  logic        a_negative_q;
  logic        negative_q;
  logic        exception_q;
  logic        zero_q;
  logic [4:0]  a_zeros_q;
  logic        a_power_q;
  logic [4:0]  b_zeros_q;
  logic        b_power_q;
  logic [5:0]  scale_q;
  logic [4:0]  final_shift_q;
  logic        out_of_range_q;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | normalize_q | iterate_q | convert_q | result_valid | reset),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // SETUP: MAGNITUDES
  // The zero count is taken on the one's complement so that it runs beside the increment. For
  // a negative power of two it is one too large, and the shifted magnitude lands on bit 24.
  logic        a_negative;
  logic        b_negative;
  logic [23:0] a_ones;
  logic [23:0] b_ones;
  logic [23:0] a_magnitude;
  logic [23:0] b_magnitude;
  logic [4:0]  a_zeros;
  logic [4:0]  b_zeros;

  assign a_negative = operand_a[23];
  assign b_negative = operand_b[23];
  assign a_ones = operand_a ^ {24{a_negative}};
  assign b_ones = operand_b ^ {24{b_negative}};

  prefix_adder #(.WIDTH(24)) u_a_magnitude (
    .a        (a_ones),
    .b        (24'd0),
    .carry_in (a_negative),
    .sum      (a_magnitude)
  );

  prefix_adder #(.WIDTH(24)) u_b_magnitude (
    .a        (b_ones),
    .b        (24'd0),
    .carry_in (b_negative),
    .sum      (b_magnitude)
  );

  leading_zero_count u_a_zeros (
    .value (a_ones),
    .count (a_zeros)
  );

  leading_zero_count u_b_zeros (
    .value (b_ones),
    .count (b_zeros)
  );

  always_ff @(posedge gated_clock) begin
    if (start) begin
      sqrt_q <= op_sqrt;
      context_q <= op_context;
      live_q <= op_live;
      a_negative_q <= a_negative;
      negative_q <= ~op_sqrt & (a_negative ^ b_negative);
      exception_q <= op_sqrt ? a_negative : ~|operand_b;
      zero_q <= ~|operand_a;
      dividend_q <= a_magnitude;
      a_zeros_q <= a_zeros;
      b_zeros_q <= b_zeros;
      scale_q <= op_scale;
    end
  end

  // NORMALIZE
  logic [24:0] a_shifted;
  logic [24:0] b_shifted;
  logic [23:0] a_normal;
  logic [23:0] b_normal;
  logic        exponent_odd;

  assign a_shifted = {1'b0, dividend_q} << a_zeros_q;
  assign b_shifted = {1'b0, divisor_q} << b_zeros_q;
  assign a_normal = {a_shifted[24] | a_shifted[23], a_shifted[22:0]};
  assign b_normal = {b_shifted[24] | b_shifted[23], b_shifted[22:0]};
  assign exponent_odd = a_zeros_q[0] == scale_q[0];

  // FIRST DIGIT
  // The first digit comes from the exact leading bits of the normalized operands. Division
  // starts from w = x/4 with x in [1/2, 1), so 4w = x and the digit is 1 or 2. The root starts
  // from S = 1 and w = (x - 1)/2 with x in [1/4, 1), and the digit places S at 1/2, 3/4 or 1,
  // within 1/8 of the root, which keeps the second digit inside the common constants.
  logic        divide_two;
  logic        root_minus_one;
  logic        root_minus_two;
  logic [29:0] first_sum;
  logic [29:0] first_carry;
  logic [26:0] first_quotient;
  logic [26:0] first_quotient_minus;
  logic [2:0]  first_interval;

  always_comb begin
    case (b_normal[22:20])
      3'd0: divide_two = a_normal[23:20] >= 4'd12;
      3'd1: divide_two = a_normal[23:20] >= 4'd14;
      3'd2: divide_two = a_normal[23:20] >= 4'd15;
      default: divide_two = 1'b0;
    endcase
  end

  assign root_minus_two = ~exponent_odd & (a_normal[23:20] < 4'd14);
  assign root_minus_one = exponent_odd ? (a_normal[23:19] < 5'd25) : (a_normal[23:20] >= 4'd14);

  // The first residual stays in carry-save form: the +1 of the negated divisor multiple sits in
  // the free low bit of the sum row, and for the root the carry row holds the constant part of
  // w after the first digit (-2, -9/8 or -1/2 for digits 0, -1 and -2).
  always_comb begin
    if (!sqrt_q) begin
      first_sum = {3'b000, a_normal, 3'b001};
      first_carry = divide_two ? ~{2'b00, b_normal, 4'b0000} : ~{3'b000, b_normal, 3'b000};
      first_quotient = divide_two ? 27'h2000000 : 27'h1000000;
      first_quotient_minus = divide_two ? 27'h1000000 : 27'h0000000;
      first_interval = b_normal[22:20];
    end else begin
      first_sum = exponent_odd ? {2'b00, a_normal, 4'b0000} : {3'b000, a_normal, 3'b000};
      if (root_minus_two) begin
        first_carry = 30'h3C000000;
        first_quotient = 27'h2000000;
        first_quotient_minus = 27'h1000000;
        first_interval = 3'd0;
      end else if (root_minus_one) begin
        first_carry = 30'h37000000;
        first_quotient = 27'h3000000;
        first_quotient_minus = 27'h2000000;
        first_interval = 3'd4;
      end else begin
        first_carry = 30'h30000000;
        first_quotient = 27'h4000000;
        first_quotient_minus = 27'h3000000;
        first_interval = 3'd7;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (normalize_q) begin
      divisor_q <= b_normal;
      a_power_q <= a_shifted[24];
      b_power_q <= b_shifted[24];
    end else if (start) begin
      divisor_q <= b_magnitude;
    end
  end

  // FINAL SHIFT AND RANGE
  // Division gives floor(Q * 2^24) for Q = x/d in (1/2, 2), the root floor(sqrt(x) * 2^26). The
  // shift brings either to floor(2 * |q|), whose low bit is the rounding bit.
  logic signed [7:0] divide_shift;
  logic        [6:0] root_exponent;
  logic signed [7:0] root_shift;
  logic signed [7:0] final_shift;

  assign divide_shift = 8'sd23 + $signed({3'b000, a_zeros_q}) - $signed({7'b0000000, a_power_q})
                      - $signed({3'b000, b_zeros_q}) + $signed({7'b0000000, b_power_q})
                      - $signed({2'b00, scale_q});
  assign root_exponent = 7'd23 - {2'b00, a_zeros_q} + {1'b0, scale_q};
  assign root_shift = 8'sd24 - $signed({2'b00, root_exponent[6:1]});
  assign final_shift = sqrt_q ? root_shift : divide_shift;

  always_ff @(posedge gated_clock) begin
    if (iterate_q) begin
      out_of_range_q <= sqrt_q ? (root_shift < 8'sd2) : (divide_shift < 8'sd0);
      final_shift_q <= (final_shift > 8'sd31) ? 5'd31 : final_shift[4:0];
    end
  end

  // DIGIT SELECTION
  logic [6:0] estimate;
  logic       plus_two;
  logic       plus_one;
  logic       minus_one;
  logic       minus_two;
  logic       digit_zero;
  logic       digit_positive;

  prefix_adder #(.WIDTH(7)) u_estimate_adder (
    .a        (remainder_sum_q[27:21]),
    .b        (remainder_carry_q[27:21]),
    .carry_in (1'b0),
    .sum      (estimate)
  );

  srt_digit_select u_digit_select (
    .estimate  (estimate),
    .interval  (interval_q),
    .plus_two  (plus_two),
    .plus_one  (plus_one),
    .minus_one (minus_one),
    .minus_two (minus_two)
  );

  assign digit_positive = plus_one | plus_two;
  assign digit_zero = ~(plus_two | plus_one | minus_one | minus_two);

  // RESIDUAL TERMS
  // Division subtracts q * d. The root subtracts s * (2S + s * 4^-j), kept halved, which the
  // partial root and its decrement give by appending bits at the current digit position.
  logic [26:0] digit_low;
  logic [29:0] position_low;
  logic [29:0] divide_single;
  logic [29:0] divide_double;
  logic [29:0] root_plus_one;
  logic [29:0] root_plus_two;
  logic [29:0] root_minus_one_term;
  logic [29:0] root_minus_two_term;
  logic [29:0] term_plus_one;
  logic [29:0] term_plus_two;
  logic [29:0] term_minus_one;
  logic [29:0] term_minus_two;
  logic [29:0] residual_term;

  always_comb begin
    digit_low = 27'd0;
    for (int k = 0; k < 12; k++) begin
      digit_low[2*k] = position_q[k];
    end
  end

  assign position_low = {3'b000, digit_low};
  assign divide_single = {3'b000, divisor_q, 3'b000};
  assign divide_double = {2'b00, divisor_q, 4'b0000};
  assign root_plus_one = {2'b00, quotient_q, 1'b0} | position_low;
  assign root_plus_two = {1'b0, quotient_q, 2'b00} | (position_low << 2);
  assign root_minus_one_term = {2'b00, quotient_minus_q, 1'b0} | position_low | (position_low << 1) | (position_low << 2);
  assign root_minus_two_term = {1'b0, quotient_minus_q, 2'b00} | (position_low << 2) | (position_low << 3);

  // Positive digits subtract, so their terms are inverted here and the +1 enters the carry row.
  assign term_plus_one = ~(sqrt_q ? root_plus_one : divide_single);
  assign term_plus_two = ~(sqrt_q ? root_plus_two : divide_double);
  assign term_minus_one = sqrt_q ? root_minus_one_term : divide_single;
  assign term_minus_two = sqrt_q ? root_minus_two_term : divide_double;

  assign residual_term = ({30{plus_one}} & term_plus_one)
                       | ({30{plus_two}} & term_plus_two)
                       | ({30{minus_one}} & term_minus_one)
                       | ({30{minus_two}} & term_minus_two);

  // RESIDUAL UPDATE
  logic [29:0] shifted_sum;
  logic [29:0] shifted_carry;
  logic [29:0] next_sum;
  logic [28:0] next_majority;
  logic [29:0] next_carry;

  assign shifted_sum = {remainder_sum_q[27:0], 2'b00};
  assign shifted_carry = {remainder_carry_q[27:0], 2'b00};
  assign next_sum = shifted_sum ^ shifted_carry ^ residual_term;
  assign next_majority = (shifted_sum[28:0] & shifted_carry[28:0]) | (shifted_sum[28:0] & residual_term[28:0]) | (shifted_carry[28:0] & residual_term[28:0]);
  assign next_carry = {next_majority, digit_positive};

  // ON-THE-FLY CONVERSION
  logic [26:0] quotient_base;
  logic [26:0] quotient_minus_base;
  logic        quotient_bit_high;
  logic        quotient_bit_low;
  logic        quotient_minus_bit_high;
  logic        quotient_minus_bit_low;
  logic [26:0] next_quotient;
  logic [26:0] next_quotient_minus;
  logic [2:0]  next_interval;

  assign quotient_base = (minus_one | minus_two) ? quotient_minus_q : quotient_q;
  assign quotient_minus_base = digit_positive ? quotient_q : quotient_minus_q;
  assign quotient_bit_high = plus_two | minus_one | minus_two;
  assign quotient_bit_low = plus_one | minus_one;
  assign quotient_minus_bit_high = digit_zero | minus_one;
  assign quotient_minus_bit_low = plus_two | digit_zero | minus_two;
  assign next_quotient = quotient_base | ({27{quotient_bit_low}} & digit_low) | ({27{quotient_bit_high}} & (digit_low << 1));
  assign next_quotient_minus = quotient_minus_base | ({27{quotient_minus_bit_low}} & digit_low) | ({27{quotient_minus_bit_high}} & (digit_low << 1));

  always_comb begin
    if (!sqrt_q) begin
      next_interval = interval_q;
    end else if (next_quotient[26]) begin
      next_interval = 3'd7;
    end else begin
      next_interval = next_quotient[24:22];
    end
  end

  // DIGIT LOOP
  // The registers run freely after the last digit because only conversion reads them.
  always_ff @(posedge gated_clock) begin
    if (normalize_q) begin
      remainder_sum_q <= first_sum;
      remainder_carry_q <= first_carry;
      quotient_q <= first_quotient;
      quotient_minus_q <= first_quotient_minus;
      interval_q <= first_interval;
      position_q <= 12'h800;
    end else begin
      remainder_sum_q <= next_sum;
      remainder_carry_q <= next_carry;
      quotient_q <= next_quotient;
      quotient_minus_q <= next_quotient_minus;
      interval_q <= next_interval;
      position_q <= position_q >> 1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      normalize_q <= 1'b0;
      iterate_q <= 1'b0;
      convert_q <= 1'b0;
    end else begin
      normalize_q <= start;
      iterate_q <= ~start & (normalize_q | (iterate_q & ~position_q[0]));
      convert_q <= ~start & iterate_q & position_q[0];
    end
  end

  // CONVERSION AND ROUNDING
  // Both candidates, the quotient and its decrement, are aligned and rounded while the residual
  // sign is formed. The sign then picks the exact floor: the decrement for a negative residual.
  logic [29:0] remainder;
  logic [1:0][26:0] candidate;
  logic [1:0][23:0] candidate_result;
  logic [1:0] candidate_saturated;

  prefix_adder #(.WIDTH(30)) u_remainder_adder (
    .a        (remainder_sum_q),
    .b        (remainder_carry_q),
    .carry_in (1'b0),
    .sum      (remainder)
  );

  assign candidate[0] = quotient_q;
  assign candidate[1] = quotient_minus_q;

  for (genvar c = 0; c < 2; c++) begin : gen_candidate
    logic [26:0] aligned;
    logic [25:0] kept;
    logic        round_bit;
    logic [23:0] rounded;
    logic        kept_high;
    logic        kept_at_max;
    logic        kept_at_min;
    logic        clip_positive;
    logic        clip_negative;

    assign aligned = candidate[c] >> final_shift_q;
    assign kept = aligned[26:1];
    assign round_bit = aligned[0];

    // A negative result is -(kept + round) = ~kept + ~round, so one increment serves both signs.
    prefix_adder #(.WIDTH(24)) u_round_adder (
      .a        (kept[23:0] ^ {24{negative_q}}),
      .b        (24'd0),
      .carry_in (round_bit ^ negative_q),
      .sum      (rounded)
    );

    assign kept_high = |kept[25:23];
    assign kept_at_max = ~kept_high & (&kept[22:0]);
    assign kept_at_min = (kept[25:23] == 3'b001) & ~|kept[22:0];
    assign clip_positive = ~negative_q & (kept_high | (kept_at_max & round_bit));
    assign clip_negative = negative_q & ((kept_high & ~kept_at_min) | (kept_at_min & round_bit));
    assign candidate_saturated[c] = out_of_range_q | clip_positive | clip_negative;

    always_comb begin
      if (exception_q & sqrt_q) begin
        candidate_result[c] = 24'd0;
      end else if (exception_q) begin
        candidate_result[c] = a_negative_q ? WORD_MIN : WORD_MAX;
      end else if (zero_q) begin
        candidate_result[c] = 24'd0;
      end else if (candidate_saturated[c]) begin
        candidate_result[c] = negative_q ? WORD_MIN : WORD_MAX;
      end else begin
        candidate_result[c] = rounded;
      end
    end
  end

  logic [23:0] result_next;
  logic        saturated_next;

  assign result_next = remainder[29] ? candidate_result[1] : candidate_result[0];
  assign saturated_next = ~exception_q & ~zero_q & (remainder[29] ? candidate_saturated[1] : candidate_saturated[0]);

  // RESULT
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      result <= 24'd0;
      result_exception <= 1'b0;
      result_saturated <= 1'b0;
      result_context <= 3'd0;
      result_live <= 1'b0;
    end else if (convert_q) begin
      result <= result_next;
      result_exception <= exception_q;
      result_saturated <= saturated_next;
      result_context <= context_q;
      result_live <= live_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= convert_q;
    end
  end

endmodule
