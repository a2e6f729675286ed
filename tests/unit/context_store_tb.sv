module context_store_tb;

  localparam int CYCLE_LIMIT = 8192;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [1:0] read_enable = '0;
  logic [1:0][6:0] read_address = '0;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable = '0;
  logic [1:0][6:0] write_address = '0;
  logic [1:0][63:0] write_data = '0;
  logic [1:0][63:0] write_mask = '0;
  logic [23:0] bus_m0;
  logic [23:0] bus_m1;
  logic [23:0] bus_m2;
  logic [23:0] bus_m3;
  logic [23:0] bus_h;

  context_store dut (
    .clk(clk),
    .reset(reset),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .bus_m0(bus_m0),
    .bus_m1(bus_m1),
    .bus_m2(bus_m2),
    .bus_m3(bus_m3),
    .bus_h(bus_h)
  );

  always #5 clk = !clk;

  // VECTORS
  // cycle, per bank b at 152 * b: [3:0] read enable, [10:4] read address, [15:12] write enable,
  //        [22:16] write address, [87:24] write data, [151:88] write mask;
  //        then [367:304] bank 0 data, [431:368] bank 1 data, [455:432] H,
  //        [459:456] checks (bit 0 bank 0, bit 1 bank 1) expected in this cycle
  logic [463:0] cycles [CYCLE_LIMIT];
  logic [31:0] count [1];
  string directory;
  int errors = 0;
  int checked = 0;

  task automatic compare(input int n, input string name, input logic [63:0] seen, input logic [63:0] wanted);
    checked++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL cycle %0d %s: %h, expected %h", n, name, seen, wanted);
      end
    end
  endtask

  initial begin
    logic [463:0] vector;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors=DIRECTORY");
      $finish;
    end
    $readmemh({directory, "/cycles.hex"}, cycles);
    $readmemh({directory, "/count.hex"}, count);

    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int n = 0; n < int'(count[0]); n++) begin
      @(negedge clk);
      vector = cycles[n];
      if (vector[456]) begin
        compare(n, "bank 0", read_data[0], vector[367:304]);
        compare(n, "M0", 64'(bus_m0), 64'(vector[327:304]));
        compare(n, "M1", 64'(bus_m1), 64'(vector[351:328]));
      end
      if (vector[457]) begin
        compare(n, "bank 1", read_data[1], vector[431:368]);
        compare(n, "M2", 64'(bus_m2), 64'(vector[391:368]));
        compare(n, "M3", 64'(bus_m3), 64'(vector[415:392]));
      end
      if (vector[456] && vector[457]) begin
        compare(n, "H", 64'(bus_h), 64'(vector[455:432]));
      end
      for (int bank = 0; bank < 2; bank++) begin
        read_enable[bank] = vector[152 * bank];
        read_address[bank] = vector[152 * bank + 4 +: 7];
        write_enable[bank] = vector[152 * bank + 12];
        write_address[bank] = vector[152 * bank + 16 +: 7];
        write_data[bank] = vector[152 * bank + 24 +: 64];
        write_mask[bank] = vector[152 * bank + 88 +: 64];
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS context_store %0d comparisons", checked);
    end else begin
      $display("FAIL context_store %0d errors in %0d comparisons", errors, checked);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
