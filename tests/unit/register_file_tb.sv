module register_file_tb;

  localparam int CYCLE_LIMIT = 8192;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [7:0][3:0] read_address = '0;
  logic [7:0][23:0] read_data;
  logic [3:0] write_enable = '0;
  logic [3:0][3:0] write_address = '0;
  logic [3:0][23:0] write_data = '0;

  register_file dut (
    .clk(clk),
    .reset(reset),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  always #5 clk = !clk;

  // VECTORS
  // cycle: [31:0] read addresses, [35:32] write enables, [51:36] write addresses,
  //        [147:52] write data, [339:148] expected read data, [347:340] read checked
  logic [351:0] cycles [CYCLE_LIMIT];
  logic [31:0] count [1];
  string directory;
  int errors = 0;
  int checked = 0;

  initial begin
    logic [351:0] previous;
    logic [351:0] vector;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors=DIRECTORY");
      $finish;
    end
    $readmemh({directory, "/cycles.hex"}, cycles);
    $readmemh({directory, "/count.hex"}, count);

    repeat (3) @(negedge clk);
    reset = 1'b0;
    previous = '0;
    for (int n = 0; n <= int'(count[0]); n++) begin
      @(negedge clk);
      for (int port = 0; port < 8; port++) begin
        if (previous[340 + port]) begin
          checked++;
          if (read_data[port] !== previous[148 + 24 * port +: 24]) begin
            errors++;
            if (errors <= 10) begin
              $display("FAIL cycle %0d port %0d: read %h, expected %h", n - 1, port, read_data[port],
                       previous[148 + 24 * port +: 24]);
            end
          end
        end
      end
      vector = n < int'(count[0]) ? cycles[n] : '0;
      read_address = vector[31:0];
      write_enable = vector[35:32];
      write_address = vector[51:36];
      write_data = vector[147:52];
      previous = vector;
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS register_file %0d reads checked", checked);
    end else begin
      $display("FAIL register_file %0d errors in %0d reads", errors, checked);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
