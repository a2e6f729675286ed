// Leading-zero count of a 24-bit word, 24 for a zero word.
module leading_zero_count (
  input  logic [23:0] value,
  output logic [4:0]  count
);

  // Eight ones below the word cap the count at 24 and keep every group nonzero at the top.
  logic [31:0] padded;
  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [7:0][1:0] count_4;
  logic [3:0]  zero_8;
  logic [3:0][2:0] count_8;
  logic [1:0]  zero_16;
  logic [1:0][3:0] count_16;

  assign padded = {value, 8'hFF};

  // PAIRS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = ~(padded[2*i+1] | padded[2*i]);
      count_2[i] = ~padded[2*i+1];
    end
  end

  // MERGE LEVELS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2*i+1] & zero_2[2*i];
      count_4[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
      count_8[i] = zero_4[2*i+1] ? {1'b1, count_4[2*i]} : {1'b0, count_4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero_16[i] = zero_8[2*i+1] & zero_8[2*i];
      count_16[i] = zero_8[2*i+1] ? {1'b1, count_8[2*i]} : {1'b0, count_8[2*i+1]};
    end
  end

  assign count = zero_16[1] ? {1'b1, count_16[0]} : {1'b0, count_16[1]};

endmodule
