module divide_sqrt_tb;

  logic        clk;
  logic        reset;
  logic        test_enable;
  logic        start;
  logic        op_sqrt;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [5:0]  op_scale;
  logic [2:0]  op_context;
  logic        op_live;
  logic [23:0] result;
  logic        result_valid;
  logic        result_exception;
  logic        result_saturated;
  logic [2:0]  result_context;
  logic        result_live;

  divide_sqrt dut (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .start            (start),
    .op_sqrt          (op_sqrt),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .op_scale         (op_scale),
    .op_context       (op_context),
    .op_live          (op_live),
    .result           (result),
    .result_valid     (result_valid),
    .result_exception (result_exception),
    .result_saturated (result_saturated),
    .result_context   (result_context),
    .result_live      (result_live)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // One vector line per cycle: reset test_enable start sqrt a b scale context live.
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
    logic [31:0] line_start;
    logic [31:0] line_sqrt;
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] line_scale;
    logic [31:0] line_context;
    logic [31:0] line_live;

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "no +results");
    vector_file = $fopen(vector_path, "r");
    result_file = $fopen(result_path, "w");
    if (vector_file == 0 || result_file == 0) $fatal(1, "cannot open vector or result file");

    reset = 1'b1;
    test_enable = 1'b0;
    start = 1'b0;
    op_sqrt = 1'b0;
    operand_a = 24'd0;
    operand_b = 24'd0;
    op_scale = 6'd0;
    op_context = 3'd0;
    op_live = 1'b0;
    repeat (3) @(posedge clk);

    cycle = 0;
    idle = 0;
    while (idle < 20) begin
      @(negedge clk);
      if (result_valid) $fdisplay(result_file, "%0d %06h %0d %0d %0d %0d", cycle, result, result_exception, result_saturated, result_context, result_live);
      fields = $fscanf(vector_file, "%h %h %h %h %h %h %h %h %h\n", line_reset, line_test_enable, line_start, line_sqrt, line_a, line_b,
                       line_scale, line_context, line_live);
      if (fields == 9) begin
        reset = line_reset[0];
        test_enable = line_test_enable[0];
        start = line_start[0];
        op_sqrt = line_sqrt[0];
        operand_a = line_a[23:0];
        operand_b = line_b[23:0];
        op_scale = line_scale[5:0];
        op_context = line_context[2:0];
        op_live = line_live[0];
      end else begin
        reset = 1'b0;
        start = 1'b0;
        idle = idle + 1;
      end
      cycle = cycle + 1;
    end
    $fdisplay(result_file, "end %0d", cycle);
    $fclose(result_file);
    $finish;
  end

endmodule
