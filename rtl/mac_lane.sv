// Multiply-accumulate lane: radix-4 Booth product, 48-bit accumulator, rounding and saturation.
module mac_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_negate,
  input  logic [5:0]  op_shift,
  input  logic [2:0]  op_context,
  input  logic        op_live,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
  output logic [23:0] result,
  output logic        result_valid,
  output logic        result_saturated,
  output logic [2:0]  result_context,
  output logic        result_live
);

  localparam logic [23:0] WORD_MAX = 24'h7FFFFF;
  localparam logic [23:0] WORD_MIN = 24'h800000;

  logic gated_clock;
  logic lane_busy;

  // OPERAND STAGE REGISTERS
  // The keep attribute holds the names of the bit-slice flops (operand_a_q, operand_b_q and
  // accumulator_q) through synthesis, where other wires that alias them would rename them.
  (* keep *) logic [23:0] operand_a_q;
  (* keep *) logic [23:0] operand_b_q;
  logic        operand_valid_q;
  logic        operand_first_q;
  logic        operand_last_q;
  logic        operand_negate_q;
  logic [5:0]  operand_shift_q;
  logic [2:0]  operand_context_q;
  logic        operand_live_q;

  // BOOTH STAGE REGISTERS
  logic [47:0] low_sum_q;
  logic [47:0] low_carry_q;
  logic [47:0] high_sum_q;
  logic [47:0] high_carry_q;
  logic        top_correction_q;
  logic        booth_product_negative_q;
  logic        booth_valid_q;
  logic        booth_first_q;
  logic        booth_last_q;
  logic [5:0]  booth_shift_q;
  logic [2:0]  booth_context_q;
  logic        booth_live_q;

  // COMPRESSION STAGE REGISTERS
  logic [47:0] product_sum_q;
  logic [47:0] product_carry_q;
  logic        product_negative_q;
  logic        product_valid_q;
  logic        product_first_q;
  logic        product_last_q;
  logic [5:0]  product_shift_q;
  logic [2:0]  product_context_q;
  logic        product_live_q;

  // ACCUMULATE STAGE REGISTERS
  (* keep *) logic [47:0] accumulator_q;
  logic        overflow_q;
  logic        overflow_positive_q;
  logic        accumulate_valid_q;
  logic        accumulate_last_q;
  logic [5:0]  accumulate_shift_q;
  logic [2:0]  accumulate_context_q;
  logic        accumulate_live_q;

  // CLOCK GATE
  assign lane_busy = op_valid | operand_valid_q | booth_valid_q | product_valid_q | accumulate_valid_q | result_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy | reset),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // OPERAND STAGE
  always_ff @(posedge gated_clock) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    operand_first_q <= op_first;
    operand_last_q <= op_last;
    operand_negate_q <= op_negate;
    operand_shift_q <= op_shift;
    operand_context_q <= op_context;
    operand_live_q <= op_live;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= op_valid;
    end
  end

  // BOOTH RECODING
  // Digit i of the multiplier is b[2i+1] b[2i] b[2i-1]. A negated product flips every digit
  // sign, which is exact even for -2^23 * -2^23.
  logic [24:0] multiplier_bits;
  logic [24:0] multiplicand_single;
  logic [24:0] multiplicand_double;
  logic [11:0] digit_single;
  logic [11:0] digit_double;
  logic [11:0] digit_negative;
  logic [11:0][24:0] partial;
  logic [11:0] sign_inverted;
  logic [11:0][47:0] row;
  logic [47:0] top_correction_row;

  assign multiplier_bits = {operand_b_q, 1'b0};
  assign multiplicand_single = {operand_a_q[23], operand_a_q};
  assign multiplicand_double = {operand_a_q, 1'b0};

  for (genvar i = 0; i < 12; i++) begin : gen_digit
    assign digit_single[i] = multiplier_bits[2*i+1] ^ multiplier_bits[2*i];
    assign digit_double[i] = (multiplier_bits[2*i+2] & ~multiplier_bits[2*i+1] & ~multiplier_bits[2*i])
                           | (~multiplier_bits[2*i+2] & multiplier_bits[2*i+1] & multiplier_bits[2*i]);
    assign digit_negative[i] = multiplier_bits[2*i+2] ^ operand_negate_q;
    assign partial[i] = (({25{digit_single[i]}} & multiplicand_single) | ({25{digit_double[i]}} & multiplicand_double))
                      ^ {25{digit_negative[i]}};
    assign sign_inverted[i] = ~partial[i][24];
  end

  // PARTIAL PRODUCT ROWS
  // Sign extension uses the inverted-sign prefix (~s s s on row 0, 1 ~s above), and the +1 of a
  // negative digit sits in the free low bits of the next row. The last +1 has no free slot and
  // is added to the high group after the Booth-stage registers.
  assign row[0] = {21'd0, sign_inverted[0], partial[0][24], partial[0][24], partial[0][23:0]};

  for (genvar i = 1; i < 12; i++) begin : gen_row
    assign row[i] = (48'(partial[i][23:0]) << (2*i))
                  | (48'(sign_inverted[i]) << (2*i+24))
                  | (48'(1) << (2*i+25))
                  | (48'(digit_negative[i-1]) << (2*i-2));
  end

  assign top_correction_row = 48'(top_correction_q) << 22;

  // FIRST COMPRESSION LEVEL
  logic [2:0][47:0] group_sum;
  logic [2:0][47:0] group_carry;

  for (genvar g = 0; g < 3; g++) begin : gen_group
    compressor_4to2 #(.WIDTH(48)) u_compressor (
      .in_0  (row[4*g]),
      .in_1  (row[4*g+1]),
      .in_2  (row[4*g+2]),
      .in_3  (row[4*g+3]),
      .sum   (group_sum[g]),
      .carry (group_carry[g])
    );
  end

  // SECOND COMPRESSION LEVEL, LOW HALF
  // The low two groups are merged ahead of the Booth-stage registers, so that they hold four rows
  // instead of six.
  logic [47:0] low_sum;
  logic [47:0] low_carry;

  compressor_4to2 #(.WIDTH(48)) u_compressor_low (
    .in_0  (group_sum[0]),
    .in_1  (group_carry[0]),
    .in_2  (group_sum[1]),
    .in_3  (group_carry[1]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  // PRODUCT SIGN
  // The carry-save product is modulo 2^48, so its sign for overflow detection is kept apart.
  logic product_negative;

  assign product_negative = (operand_a_q[23] ^ operand_b_q[23] ^ operand_negate_q) & (|operand_a_q) & (|operand_b_q);

  always_ff @(posedge gated_clock) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry;
    high_sum_q <= group_sum[2];
    high_carry_q <= group_carry[2];
    top_correction_q <= digit_negative[11];
    booth_product_negative_q <= product_negative;
    booth_first_q <= operand_first_q;
    booth_last_q <= operand_last_q;
    booth_shift_q <= operand_shift_q;
    booth_context_q <= operand_context_q;
    booth_live_q <= operand_live_q;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      booth_valid_q <= 1'b0;
    end else begin
      booth_valid_q <= operand_valid_q;
    end
  end

  // HIGH GROUP CORRECTION
  logic [47:0] high_sum;
  logic [47:0] high_carry;
  logic [46:0] high_majority;

  assign high_sum = high_sum_q ^ high_carry_q ^ top_correction_row;
  assign high_majority = (high_sum_q[46:0] & high_carry_q[46:0]) | (high_sum_q[46:0] & top_correction_row[46:0]) | (high_carry_q[46:0] & top_correction_row[46:0]);
  assign high_carry = {high_majority, 1'b0};

  // FINAL COMPRESSION LEVEL
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  compressor_4to2 #(.WIDTH(48)) u_compressor_final (
    .in_0  (low_sum_q),
    .in_1  (low_carry_q),
    .in_2  (high_sum),
    .in_3  (high_carry),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge gated_clock) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_negative_q <= booth_product_negative_q;
    product_first_q <= booth_first_q;
    product_last_q <= booth_last_q;
    product_shift_q <= booth_shift_q;
    product_context_q <= booth_context_q;
    product_live_q <= booth_live_q;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= booth_valid_q;
    end
  end

  // ACCUMULATE
  logic [47:0] addend;
  logic [47:0] merge_sum;
  logic [46:0] merge_majority;
  logic [47:0] merge_carry;
  logic [47:0] total;
  logic        overflow_held;
  logic        overflow_now;

  assign addend = product_first_q ? 48'd0 : accumulator_q;
  assign merge_sum = addend ^ product_sum_q ^ product_carry_q;
  assign merge_majority = (addend[46:0] & product_sum_q[46:0]) | (addend[46:0] & product_carry_q[46:0]) | (product_sum_q[46:0] & product_carry_q[46:0]);
  assign merge_carry = {merge_majority, 1'b0};

  prefix_adder #(.WIDTH(48)) u_accumulate_adder (
    .a        (merge_sum),
    .b        (merge_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  // Overflow of the wrapping 48-bit sum: both operands share a sign that the sum lost. The true
  // partial sum then has the operands' sign, which is the saturation direction.
  assign overflow_now = (addend[47] == product_negative_q) & (total[47] != addend[47]);
  assign overflow_held = overflow_q & ~product_first_q;

  always_ff @(posedge gated_clock) begin
    if (product_valid_q) begin
      accumulator_q <= total;
      overflow_positive_q <= overflow_held ? overflow_positive_q : ~addend[47];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      overflow_q <= 1'b0;
    end else if (product_valid_q) begin
      overflow_q <= overflow_held | overflow_now;
    end
  end

  always_ff @(posedge gated_clock) begin
    accumulate_last_q <= product_last_q;
    accumulate_shift_q <= product_shift_q;
    accumulate_context_q <= product_context_q;
    accumulate_live_q <= product_live_q;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      accumulate_valid_q <= 1'b0;
    end else begin
      accumulate_valid_q <= product_valid_q;
    end
  end

  // ROUND AND SATURATE
  // scaled = floor(2 * acc / 2^shift): bits above 0 are acc >>> shift, bit 0 is the round bit.
  logic [48:0] scaled;
  logic [47:0] kept;
  logic        round_bit;
  logic        upper_zero;
  logic        upper_one;
  logic        kept_at_max;
  logic        clip_positive;
  logic        clip_negative;
  logic [23:0] rounded;
  logic [23:0] result_next;
  logic        saturated_next;

  assign scaled = $signed({accumulator_q, 1'b0}) >>> accumulate_shift_q;
  assign kept = scaled[48:1];
  assign round_bit = scaled[0];
  assign upper_zero = ~|kept[47:23];
  assign upper_one = &kept[47:23];
  assign kept_at_max = upper_zero & (&kept[22:0]);
  assign clip_positive = ~kept[47] & (~upper_zero | (kept_at_max & round_bit));
  assign clip_negative = kept[47] & ~upper_one;

  prefix_adder #(.WIDTH(24)) u_round_adder (
    .a        (kept[23:0]),
    .b        (24'd0),
    .carry_in (round_bit),
    .sum      (rounded)
  );

  always_comb begin
    if (overflow_q) begin
      result_next = overflow_positive_q ? WORD_MAX : WORD_MIN;
    end else if (clip_positive) begin
      result_next = WORD_MAX;
    end else if (clip_negative) begin
      result_next = WORD_MIN;
    end else begin
      result_next = rounded;
    end
  end

  assign saturated_next = overflow_q | clip_positive | clip_negative;

  // RESULT
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      result <= 24'd0;
      result_saturated <= 1'b0;
      result_context <= 3'd0;
      result_live <= 1'b0;
    end else if (accumulate_valid_q & accumulate_last_q) begin
      result <= result_next;
      result_saturated <= saturated_next;
      result_context <= accumulate_context_q;
      result_live <= accumulate_live_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= accumulate_valid_q & accumulate_last_q;
    end
  end

endmodule
