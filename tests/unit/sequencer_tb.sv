`timescale 1ns/1ps

module sequencer_tb;
  import tfe_pkg::*;

  localparam int PLANES = 3;
  localparam int BATCH_IDLE = 40;
  localparam int WATCHDOG = 200000;

  // Test program written by the runner: kernel k has base 11 * k, and bundle b of it holds
  // lane 0 shift = base + b, a store write of bank 0 at stage (b mod S) and word 9 + b, a
  // plane-word read of bank 1 at stage S - 1 in bundle 0 only, and param code (address mod 8).
  localparam logic [3:0][7:0] BASE = kernel_table_pkg::KERNEL_BASE;
  localparam logic [3:0][7:0] II = kernel_table_pkg::KERNEL_LENGTH;
  localparam logic [3:0][3:0] STAGES = kernel_table_pkg::KERNEL_STAGES;

  logic clk;
  logic reset;
  int errors;
  int cycle;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // DUT
  logic run;
  logic [7:0][23:0] plane_z;
  logic [7:0][23:0] plane_step;
  logic [7:0][23:0] plane_half;
  logic [7:0][23:0] plane_sixth;
  logic [7:0][23:0] plane_variance;
  logic [7:0][2:0] plane_steps;
  logic [7:0] plane_axis;
  logic result_pending;
  logic stopped_empty;
  logic batch_running;
  logic input_active;
  logic packet_valid;
  logic [15:0] packet_id;
  logic [23:0] packet_x;
  logic [23:0] packet_y;
  logic [23:0] packet_tx;
  logic [23:0] packet_ty;
  logic [23:0] packet_qop;
  logic [7:0][23:0] packet_hit;
  logic packet_taken;
  logic result_space;
  logic result_word_write;
  logic [1:0] result_word_select;
  logic [63:0] result_word_data;
  logic result_commit;
  logic [3:0] result_flags;
  bundle_t bundle;
  logic [23:0] param_bus;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0][5:0] lane_shift;
  logic [LANES-1:0][2:0] lane_context;
  logic [LANES-1:0] lane_live;
  logic divider_start;
  logic divider_sqrt;
  logic [5:0] divider_scale;
  logic [2:0] divider_context;
  logic divider_live;
  logic interpolator_start;
  logic [2:0] interpolator_context;
  logic interpolator_live;
  logic [1:0] store_read_enable;
  logic [1:0][6:0] store_read_address;
  logic [1:0][63:0] store_read_data;
  logic [1:0] store_write_enable;
  logic [1:0][6:0] store_write_address;
  logic [1:0][63:0] store_write_mask;
  logic store_load_select;
  logic [1:0][63:0] store_load_data;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0] lane_result_saturated;
  logic [LANES-1:0][2:0] lane_result_context;
  logic [LANES-1:0] lane_result_live;
  logic divider_result_valid;
  logic [2:0] divider_result_context;
  logic divider_result_live;

  sequencer dut (
    .clk(clk),
    .reset(reset),
    .run(run),
    .batch_idle(16'(BATCH_IDLE)),
    .plane_count(4'(PLANES)),
    .z_reference(24'h0ABCDE),
    .plane_z(plane_z),
    .plane_step(plane_step),
    .plane_half(plane_half),
    .plane_sixth(plane_sixth),
    .plane_variance(plane_variance),
    .plane_steps(plane_steps),
    .plane_axis(plane_axis),
    .result_pending(result_pending),
    .stopped_empty(stopped_empty),
    .batch_running(batch_running),
    .input_active(input_active),
    .packet_valid(packet_valid),
    .packet_id(packet_id),
    .packet_x(packet_x),
    .packet_y(packet_y),
    .packet_tx(packet_tx),
    .packet_ty(packet_ty),
    .packet_qop(packet_qop),
    .packet_hit(packet_hit),
    .packet_taken(packet_taken),
    .result_space(result_space),
    .result_word_write(result_word_write),
    .result_word_select(result_word_select),
    .result_word_data(result_word_data),
    .result_commit(result_commit),
    .result_flags(result_flags),
    .bundle(bundle),
    .param_bus(param_bus),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_negate(lane_negate),
    .lane_shift(lane_shift),
    .lane_context(lane_context),
    .lane_live(lane_live),
    .divider_start(divider_start),
    .divider_sqrt(divider_sqrt),
    .divider_scale(divider_scale),
    .divider_context(divider_context),
    .divider_live(divider_live),
    .interpolator_start(interpolator_start),
    .interpolator_context(interpolator_context),
    .interpolator_live(interpolator_live),
    .store_read_enable(store_read_enable),
    .store_read_address(store_read_address),
    .store_read_data(store_read_data),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_mask(store_write_mask),
    .store_load_select(store_load_select),
    .store_load_data(store_load_data),
    .lane_result_valid(lane_result_valid),
    .lane_result_saturated(lane_result_saturated),
    .lane_result_context(lane_result_context),
    .lane_result_live(lane_result_live),
    .divider_result_valid(divider_result_valid),
    .divider_result_exception(1'b1),
    .divider_result_saturated(1'b0),
    .divider_result_context(divider_result_context),
    .divider_result_live(divider_result_live),
    .interpolator_result_valid(1'b0),
    .interpolator_result_parity_error(1'b0),
    .interpolator_result_out_of_grid(1'b0),
    .interpolator_result_context(3'd0),
    .interpolator_result_live(1'b0)
  );

  // CONTEXT STORE MODEL
  logic [63:0] memory [2][128];
  logic [1:0][63:0] read_stage_q;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (store_read_enable[b]) begin
        read_stage_q[b] <= memory[b][store_read_address[b]];
      end
      store_read_data[b] <= read_stage_q[b];
      if (store_write_enable[b]) begin
        if (store_load_select) begin
          memory[b][store_write_address[b]] <= (memory[b][store_write_address[b]] & ~store_write_mask[b])
              | (store_load_data[b] & store_write_mask[b]);
        end else begin
          memory[b][store_write_address[b]] <= (memory[b][store_write_address[b]] & ~store_write_mask[b])
              | ({40'h0, 24'(store_write_address[b])} & store_write_mask[b]);
        end
      end
    end
  end

  function automatic logic [63:0] initial_word(int bank, int address);
    return {16'(bank * 4096 + address), 24'(address * 7 + bank), 24'(address * 3 + 1)};
  endfunction

  // EXPECTED BUNDLE STREAM
  typedef struct {
    int address;
    int kernel;
    int plane;
    int stage_write;
    logic write_live;
    int write_context;
    int word;
    logic read_live;
    int read_context;
    int param;
  } issue_t;

  issue_t expected[$];

  function automatic void expect_kernel(int kernel, int plane, int repeats, int loaded);
    int stages;
    int slots;
    int bundles;
    int j;
    issue_t entry;
    stages = int'(STAGES[kernel]);
    bundles = int'(II[kernel]);
    slots = loaded > stages ? loaded : stages;
    for (int i = 0; i < repeats * slots + stages - 1; i++) begin
      for (int b = 0; b < bundles; b++) begin
        entry.address = int'(BASE[kernel]) + b;
        entry.kernel = kernel;
        entry.plane = plane;
        entry.word = 9 + b;
        entry.stage_write = b % stages;
        j = i - b % stages;
        entry.write_live = j >= 0 && j < repeats * slots && j % slots < loaded;
        entry.write_context = j >= 0 ? j % slots : 0;
        j = i - (stages - 1);
        entry.read_live = b == 0 && j >= 0 && j < repeats * slots && j % slots < loaded;
        entry.read_context = j >= 0 ? j % slots : 0;
        entry.param = entry.address % 8;
        expected.push_back(entry);
      end
    end
  endfunction

  function automatic void expect_batch(int loaded);
    expect_kernel(0, 0, 1, loaded);
    for (int p = 0; p < PLANES; p++) begin
      expect_kernel(1, p, int'(plane_steps[p]), loaded);
      expect_kernel(2, p, 1, loaded);
    end
    expect_kernel(3, PLANES - 1, 1, loaded);
  endfunction

  function automatic logic [23:0] expected_param(int code, int kernel, int plane);
    case (code)
      0: return plane_step[plane];
      1: return plane_half[plane];
      2: return plane_sixth[plane];
      3: return plane_variance[plane];
      4: return plane_z[plane];
      5: return plane_axis[plane] ? 24'h100000 : 24'h0;
      6: return plane_axis[plane] ? 24'h0 : 24'h100000;
      default: return 24'h0ABCDE;
    endcase
  endfunction

  // ISSUE CHECKS
  issue_t current;
  issue_t previous;
  logic previous_valid;
  int issued;

  always @(posedge clk) begin
    if (!reset) begin
      previous_valid <= 1'b0;
      if (previous_valid) begin
        if (param_bus !== expected_param(previous.param, previous.kernel, previous.plane)) begin
          $display("BENCH FAIL param bus %h for code %0d plane %0d", param_bus, previous.param, previous.plane);
          errors++;
        end
        if (lane_live[0] !== previous.write_live
            || (previous.write_live && lane_context[0] !== 3'(previous.write_context))) begin
          $display("BENCH FAIL lane 0 context %0d live %b at address %0d", lane_context[0], lane_live[0],
              previous.address);
          errors++;
        end
      end
      if (bundle !== '0) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected bundle at cycle %0d", cycle);
          errors++;
        end else begin
          current = expected.pop_front();
          issued++;
          if (bundle.lane[0].shift !== 6'(current.address)) begin
            $display("BENCH FAIL bundle %0d issued, %0d expected", bundle.lane[0].shift, current.address);
            errors++;
          end
          if (store_write_enable[0] !== current.write_live
              || (current.write_live
                  && store_write_address[0] !== {3'(current.write_context), 4'(current.word)})) begin
            $display("BENCH FAIL write at address %0d: enable %b address %h, expected %b context %0d",
                current.address, store_write_enable[0], store_write_address[0], current.write_live,
                current.write_context);
            errors++;
          end
          if (store_read_enable[1] !== current.read_live
              || (current.read_live
                  && store_read_address[1] !== {3'(current.read_context), 4'(current.plane)})) begin
            $display("BENCH FAIL plane read at address %0d: enable %b address %h", current.address,
                store_read_enable[1], store_read_address[1]);
            errors++;
          end
          previous <= current;
          previous_valid <= 1'b1;
        end
      end
    end
  end

  // FLAG INJECTION
  // A saturated live result for context 1 and a non-live divider exception for context 0.
  logic [5:0] inject_q;
  logic injected;

  always @(posedge clk) begin
    inject_q <= {inject_q[4:0], 1'b0};
    if (lane_valid[0] && lane_live[0] && lane_context[0] == 3'd1 && !injected
        && dut.kernel_q == KERNEL_STEP) begin
      inject_q[0] <= 1'b1;
      injected <= 1'b1;
    end
  end

  always_comb begin
    lane_result_valid = '0;
    lane_result_saturated = '0;
    lane_result_context = '0;
    lane_result_live = '0;
    lane_result_valid[0] = inject_q[5];
    lane_result_saturated[0] = 1'b1;
    lane_result_context[0] = 3'd1;
    lane_result_live[0] = 1'b1;
    divider_result_valid = inject_q[5];
    divider_result_context = 3'd0;
    divider_result_live = 1'b0;
  end

  // TRACK SOURCE
  // Packet n of a batch based at id B carries id B + n and values B * 256 + n * 16 + field.
  task automatic send_packet(int base, int n, bit with_beats);
    packet_id = 16'(base + n);
    packet_x = 24'(base * 256 + n * 16 + 1);
    packet_y = 24'(base * 256 + n * 16 + 2);
    packet_tx = 24'(base * 256 + n * 16 + 3);
    packet_ty = 24'(base * 256 + n * 16 + 4);
    packet_qop = 24'(base * 256 + n * 16 + 5);
    for (int p = 0; p < 8; p++) begin
      packet_hit[p] = 24'(32'h00A000 + (base + n) * 4096 + p * 17);
    end
    if (with_beats) begin
      repeat (8) begin
        @(negedge clk);
        input_active = 1'b1;
        @(negedge clk);
        input_active = 1'b0;
      end
    end
    packet_valid = 1'b1;
    while (!packet_taken) begin
      @(negedge clk);
    end
    @(negedge clk);
    packet_valid = 1'b0;
  endtask

  task automatic send_packets(int count, int base);
    for (int n = 0; n < count; n++) begin
      send_packet(base, n, 1'b1);
    end
  endtask

  // RESULT CHECKS
  // The result buffer is modelled as four word registers that fill before a commit, with space
  // coming back a random time after each commit.
  int results;
  int result_context;
  int batch_first_id;
  logic [3:0][63:0] result_words;
  logic [3:0] result_written;
  logic [63:0] slope_word;
  int space_delay;

  always @(posedge clk) begin
    if (!reset && result_word_write) begin
      if (!result_space) begin
        $display("BENCH FAIL result word written without space");
        errors++;
      end
      result_words[result_word_select] <= result_word_data;
      result_written[result_word_select] <= 1'b1;
    end
    if (!reset && result_commit) begin
      slope_word = result_word_select == 2'd2 ? result_word_data : result_words[2];
      if (result_written[2:0] != 3'b111 || result_word_select != 2'd3
          || result_words[0][63:48] !== 16'(batch_first_id + result_context)
          || result_words[0] !== memory[0][result_context * 16 + 8]
          || result_words[1] !== memory[0][result_context * 16 + 14]
          || slope_word !== memory[1][result_context * 16 + 14]
          || result_word_data !== memory[0][result_context * 16 + 15]
          || result_flags !== ((batch_first_id == 100 && result_context == 1) ? 4'b0001 : 4'b0000)) begin
        $display("BENCH FAIL result of context %0d: words %h %h %h %h flags %b", result_context,
            result_words[0], result_words[1], result_words[2], result_word_data, result_flags);
        errors++;
      end
      result_written <= '0;
      result_context <= result_context + 1;
      results <= results + 1;
      result_space <= 1'b0;
      space_delay <= 1 + $urandom % 12;
    end else if (!result_space) begin
      space_delay <= space_delay - 1;
      if (space_delay <= 1) begin
        result_space <= 1'b1;
      end
    end
  end

  // LOAD ORDER
  // A context loads in nine cycles, one word a cycle from word 0 to word 8, and the packet is
  // taken with word 8. The stored words alone do not show the order, so it is checked here.
  int load_word;
  int load_context;

  always @(posedge clk) begin
    if (reset || !store_load_select) begin
      load_word <= 0;
    end else begin
      if (load_word > 8 || !store_write_enable[0] || store_write_address[0][3:0] != 4'(load_word)
          || (load_word > 0 && int'(store_write_address[0][6:4]) != load_context)) begin
        $display("BENCH FAIL load cycle %0d wrote bank 0 word %0d of context %0d (enable %b)", load_word,
            store_write_address[0][3:0], store_write_address[0][6:4], store_write_enable[0]);
        errors++;
      end
      if (packet_taken != (load_word == 8)) begin
        $display("BENCH FAIL packet taken in load cycle %0d", load_word);
        errors++;
      end
      load_context <= int'(store_write_address[0][6:4]);
      load_word <= load_word + 1;
    end
  end

  // LOAD CHECK
  task automatic check_loaded(int loaded, int first_id);
    logic [63:0] word;
    logic [23:0] hit;
    for (int c = 0; c < loaded; c++) begin
      word = memory[0][c * 16];
      if (word[47:0] !== {24'(first_id * 256 + c * 16 + 2), 24'(first_id * 256 + c * 16 + 1)}) begin
        $display("BENCH FAIL loaded x, y of context %0d: %h", c, word);
        errors++;
      end
      word = memory[1][c * 16];
      if (word[47:0] !== {24'(first_id * 256 + c * 16 + 4), 24'(first_id * 256 + c * 16 + 3)}) begin
        $display("BENCH FAIL loaded tx, ty of context %0d: %h", c, word);
        errors++;
      end
      word = memory[0][c * 16 + 1];
      if (word[47:0] !== {24'h0, 24'(first_id * 256 + c * 16 + 5)}) begin
        $display("BENCH FAIL loaded q/p of context %0d: %h", c, word);
        errors++;
      end
      for (int p = 0; p < 8; p++) begin
        hit = 24'(32'h00A000 + (first_id + c) * 4096 + p * 17);
        if (memory[0][c * 16 + p][63:48] !== {8'h00, hit[23:16]}
            || memory[1][c * 16 + p][63:48] !== hit[15:0]) begin
          $display("BENCH FAIL loaded hit %0d of context %0d", p, c);
          errors++;
        end
      end
      if (untouched_fields(c) == 0) begin
        $display("BENCH FAIL load wrote outside its fields in context %0d", c);
        errors++;
      end
    end
  endtask

  function automatic int untouched_fields(int c);
    logic [63:0] word;
    for (int w = 2; w < 8; w++) begin
      word = initial_word(0, c * 16 + w);
      if (memory[0][c * 16 + w][47:0] !== word[47:0]) return 0;
      word = initial_word(1, c * 16 + w);
      if (memory[1][c * 16 + w][47:0] !== word[47:0]) return 0;
    end
    if (memory[1][c * 16 + 8] !== initial_word(1, c * 16 + 8)) return 0;
    return 1;
  endfunction

  // SEQUENCE
  int start_cycle;
  int last_beat_cycle;

  initial begin
    reset = 1'b1;
    run = 1'b0;
    errors = 0;
    cycle = 0;
    issued = 0;
    results = 0;
    result_context = 0;
    result_space = 1'b1;
    result_written = '0;
    space_delay = 0;
    injected = 1'b0;
    inject_q = '0;
    previous_valid = 1'b0;
    input_active = 1'b0;
    packet_valid = 1'b0;
    result_pending = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 128; a++) begin
        memory[b][a] = initial_word(b, a);
      end
    end
    for (int p = 0; p < 8; p++) begin
      plane_z[p] = 24'(32'h100000 + p * 4096);
      plane_step[p] = 24'(32'h200000 + p);
      plane_half[p] = 24'(32'h300000 + p);
      plane_sixth[p] = 24'(32'h400000 + p);
      plane_variance[p] = 24'(32'h500000 + p);
      plane_axis[p] = p[0];
    end
    plane_steps = '0;
    plane_steps[0] = 3'd2;
    plane_steps[1] = 3'd1;
    plane_steps[2] = 3'd3;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (!stopped_empty) begin
      $display("BENCH FAIL not stopped and empty after reset");
      errors++;
    end
    run = 1'b1;

    // full batch of eight
    batch_first_id = 100;
    expect_batch(8);
    send_packets(8, 100);
    while (!batch_running) @(negedge clk);
    check_loaded(8, 100);

    // The first packet of the next batch waits in the input while this batch runs. The next
    // batch must still wait for the idle rule and collect the two packets that follow.
    fork
      begin
        send_packet(200, 0, 1'b0);
        repeat (BATCH_IDLE / 2) @(negedge clk);
        send_packet(200, 1, 1'b1);
        send_packet(200, 2, 1'b1);
        last_beat_cycle = cycle;
      end
      begin
        while (batch_running) @(negedge clk);
        if (results != 8 || expected.size() != 0) begin
          $display("BENCH FAIL first batch: %0d results, %0d bundles not issued", results, expected.size());
          errors++;
        end
        batch_first_id = 200;
        result_context = 0;
        results = 0;
        expect_batch(3);
      end
    join

    // partial batch started by the idle rule
    while (!batch_running) @(negedge clk);
    start_cycle = cycle;
    check_loaded(3, 200);
    if (start_cycle - last_beat_cycle < BATCH_IDLE - 16 || start_cycle - last_beat_cycle > BATCH_IDLE + 4) begin
      $display("BENCH FAIL partial batch started %0d cycles after the last beat", start_cycle - last_beat_cycle);
      errors++;
    end
    while (batch_running) @(negedge clk);
    if (results != 3 || expected.size() != 0) begin
      $display("BENCH FAIL second batch: %0d results, %0d bundles not issued", results, expected.size());
      errors++;
    end

    // stop
    run = 1'b0;
    repeat (3) @(negedge clk);
    if (!stopped_empty) begin
      $display("BENCH FAIL not stopped and empty after the last batch");
      errors++;
    end
    result_pending = 1'b1;
    repeat (2) @(negedge clk);
    if (stopped_empty) begin
      $display("BENCH FAIL stopped and empty with a result pending");
      errors++;
    end

    $display("issued %0d bundles, %0d cycles", issued, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
