module mac_lane_tb;

  logic        clk;
  logic        reset;
  logic        test_enable;
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic        op_negate;
  logic [5:0]  op_shift;
  logic [2:0]  op_context;
  logic        op_live;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] result;
  logic        result_valid;
  logic        result_saturated;
  logic [2:0]  result_context;
  logic        result_live;

  mac_lane dut (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .op_valid         (op_valid),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_negate        (op_negate),
    .op_shift         (op_shift),
    .op_context       (op_context),
    .op_live          (op_live),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .result           (result),
    .result_valid     (result_valid),
    .result_saturated (result_saturated),
    .result_context   (result_context),
    .result_live      (result_live)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // One vector line per cycle: reset test_enable valid first last negate shift context live a b.
  // Outputs are sampled at the falling edge, before the inputs of that cycle are applied.
  initial begin
    string vector_path;
    string result_path;
    int vector_file;
    int result_file;
    int fields;
    int cycle;
    int idle;
    logic [31:0] line_reset;
    logic [31:0] line_test_enable;
    logic [31:0] line_valid;
    logic [31:0] line_first;
    logic [31:0] line_last;
    logic [31:0] line_negate;
    logic [31:0] line_shift;
    logic [31:0] line_context;
    logic [31:0] line_live;
    logic [31:0] line_a;
    logic [31:0] line_b;

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "no +results");
    vector_file = $fopen(vector_path, "r");
    result_file = $fopen(result_path, "w");
    if (vector_file == 0 || result_file == 0) $fatal(1, "cannot open vector or result file");

    reset = 1'b1;
    test_enable = 1'b0;
    op_valid = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_negate = 1'b0;
    op_shift = 6'd0;
    op_context = 3'd0;
    op_live = 1'b0;
    operand_a = 24'd0;
    operand_b = 24'd0;
    repeat (3) @(posedge clk);

    cycle = 0;
    idle = 0;
    while (idle < 12) begin
      @(negedge clk);
      if (result_valid) $fdisplay(result_file, "%0d %06h %0d %0d %0d", cycle, result, result_saturated, result_context, result_live);
      fields = $fscanf(vector_file, "%h %h %h %h %h %h %h %h %h %h %h\n", line_reset, line_test_enable, line_valid, line_first, line_last,
                       line_negate, line_shift, line_context, line_live, line_a, line_b);
      if (fields == 11) begin
        reset = line_reset[0];
        test_enable = line_test_enable[0];
        op_valid = line_valid[0];
        op_first = line_first[0];
        op_last = line_last[0];
        op_negate = line_negate[0];
        op_shift = line_shift[5:0];
        op_context = line_context[2:0];
        op_live = line_live[0];
        operand_a = line_a[23:0];
        operand_b = line_b[23:0];
      end else begin
        reset = 1'b0;
        op_valid = 1'b0;
        idle = idle + 1;
      end
      cycle = cycle + 1;
    end
    $fdisplay(result_file, "end %0d", cycle);
    $fclose(result_file);
    $finish;
  end

endmodule
