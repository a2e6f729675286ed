module field_interpolator_tb;

  localparam int CASE_LIMIT = 4096;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic start = 1'b0;
  logic [23:0] operand_x = '0;
  logic [23:0] operand_y = '0;
  logic [23:0] operand_z = '0;
  logic [2:0] op_context = '0;
  logic op_live = 1'b0;
  logic [23:0] origin_x;
  logic [23:0] origin_y;
  logic [23:0] origin_z;
  logic [4:0] shift_x;
  logic [4:0] shift_y;
  logic [4:0] shift_z;
  logic map_write = 1'b0;
  logic [10:0] map_index = '0;
  logic [63:0] map_data = '0;
  logic [23:0] result;
  logic result_valid;
  logic result_parity_error;
  logic result_out_of_grid;
  logic [2:0] result_context;
  logic result_live;

  field_interpolator dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .start(start),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .operand_z(operand_z),
    .op_context(op_context),
    .op_live(op_live),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .shift_z(shift_z),
    .map_write(map_write),
    .map_index(map_index),
    .map_data(map_data),
    .result(result),
    .result_valid(result_valid),
    .result_parity_error(result_parity_error),
    .result_out_of_grid(result_out_of_grid),
    .result_context(result_context),
    .result_live(result_live)
  );

  always #5 clk = !clk;

  // VECTORS
  // config: [23:0] ox, [47:24] oy, [71:48] oz, [79:72] sx, [87:80] sy, [95:88] sz, [111:96] cases
  // case: [23:0] x, [47:24] y, [71:48] z, [75:72] context, [79:76] live, [83:80] gap,
  //       [87:84] map image, [111:88] bx, [135:112] by, [159:136] bz, [163:160] parity,
  //       [167:164] out of grid
  logic [127:0] config_word [1];
  logic [63:0] map_image_0 [2048];
  logic [63:0] map_image_1 [2048];
  logic [255:0] cases [CASE_LIMIT];
  int case_count;
  string directory;

  // EXPECTED RESULTS
  // entry: [31:0] due cycle, [55:32] result, [56] parity error, [57] out of grid,
  //        [60:58] context, [61] live
  logic [63:0] expected [4096];
  int head = 0;
  int tail = 0;
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int evaluations = 0;
  int bank_writes [8];
  int bank_enables [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // OUTPUT CHECK
  always @(negedge clk) begin
    logic [63:0] entry;
    if (!reset) begin
      entry = expected[head % 4096];
      if (head != tail && int'(entry[31:0]) == cycle) begin
        if (result_valid !== 1'b1
            || result !== entry[55:32]
            || result_parity_error !== entry[56]
            || result_out_of_grid !== entry[57]
            || result_context !== entry[60:58]
            || result_live !== entry[61]) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: valid %b result %h parity %b outside %b context %0d live %b, expected %h %b %b %0d %b",
                     cycle, result_valid, result, result_parity_error, result_out_of_grid,
                     result_context, result_live, entry[55:32], entry[56], entry[57], entry[60:58],
                     entry[61]);
          end
        end
        checked++;
        head++;
      end else if (result_valid !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL cycle %0d: result_valid %b without a pending result", cycle, result_valid);
        end
      end
    end
  end

  // BANK ACCESS COUNT
  for (genvar b = 0; b < 8; b++) begin : gen_count
    always @(negedge clk) begin
      if (!reset && dut.gen_bank[b].u_bank.enable) begin
        bank_enables[b]++;
      end
    end
  end

  // STIMULUS
  task automatic write_map(input int image);
    for (int index = 0; index < 2048; index++) begin
      @(negedge clk);
      map_write = 1'b1;
      map_index = 11'(index);
      map_data = image == 0 ? map_image_0[index] : map_image_1[index];
      bank_writes[{map_index[8], map_index[4], map_index[0]}]++;
    end
    @(negedge clk);
    map_write = 1'b0;
    map_data = {$urandom(), $urandom()};
  endtask

  task automatic idle();
    @(negedge clk);
    start = 1'b0;
    operand_x = 24'($urandom());
    operand_y = 24'($urandom());
    operand_z = 24'($urandom());
    op_context = 3'($urandom());
    op_live = 1'($urandom());
  endtask

  initial begin
    int image;
    logic [255:0] vector;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors=DIRECTORY");
      $finish;
    end
    $readmemh({directory, "/config.hex"}, config_word);
    $readmemh({directory, "/map0.hex"}, map_image_0);
    $readmemh({directory, "/map1.hex"}, map_image_1);
    $readmemh({directory, "/cases.hex"}, cases);
    origin_x = config_word[0][23:0];
    origin_y = config_word[0][47:24];
    origin_z = config_word[0][71:48];
    shift_x = config_word[0][76:72];
    shift_y = config_word[0][84:80];
    shift_z = config_word[0][92:88];
    case_count = int'(config_word[0][111:96]);

    repeat (4) @(negedge clk);
    reset = 1'b0;
    image = 0;
    write_map(image);
    repeat (3) idle();

    for (int n = 0; n < case_count; n++) begin
      vector = cases[n];
      if (int'(vector[87:84]) != image) begin
        repeat (12) idle();
        image = int'(vector[87:84]);
        write_map(image);
        repeat (3) idle();
      end
      repeat (int'(vector[83:80])) idle();
      @(negedge clk);
      start = 1'b1;
      operand_x = vector[23:0];
      operand_y = vector[47:24];
      operand_z = vector[71:48];
      op_context = vector[74:72];
      op_live = vector[76];
      evaluations++;
      for (int component = 0; component < 3; component++) begin
        expected[tail % 4096] = {2'b00, vector[76], vector[74:72], vector[164], vector[160],
                                 vector[88 + 24 * component +: 24], 32'(cycle + 6 + component)};
        tail++;
      end
      repeat (2) idle();
    end
    repeat (12) idle();

    if (head != tail) begin
      errors++;
      $display("FAIL %0d results missing", tail - head);
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_enables[b] != evaluations + bank_writes[b]) begin
        errors++;
        $display("FAIL bank %0d enabled in %0d cycles, expected %0d", b, bank_enables[b],
                 evaluations + bank_writes[b]);
      end
    end
    if (errors == 0 && checked == 3 * case_count) begin
      $display("PASS field_interpolator %0d evaluations, %0d components", case_count, checked);
    end else begin
      $display("FAIL field_interpolator %0d errors, %0d of %0d components checked", errors, checked,
               3 * case_count);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
