// Unit testbench of the track input parser against a reference parser of the accepted beats.
`timescale 1ps/1ps

module track_input_tb;

  localparam int CORE_HALF_PS = 588;
  localparam int PACKETS = 3000;
  localparam int RESETS = 24;

  typedef struct packed {
    logic [15:0]      id;
    logic [23:0]      x;
    logic [23:0]      y;
    logic [23:0]      tx;
    logic [23:0]      ty;
    logic [23:0]      qop;
    logic [7:0][23:0] hits;
  } packet_t;

  typedef struct packed {
    packet_t packet;
    logic    required;
  } expected_t;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic reset_core;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  // DESIGN UNDER TEST
  logic             run = 1'b0;
  logic             trk_valid = 1'b0;
  logic             trk_ready;
  logic [63:0]      trk_data = '0;
  logic             packet_ready;
  logic [15:0]      packet_id;
  logic [23:0]      packet_x;
  logic [23:0]      packet_y;
  logic [23:0]      packet_tx;
  logic [23:0]      packet_ty;
  logic [23:0]      packet_qop;
  logic [7:0][23:0] packet_hits;
  logic             packet_taken = 1'b0;
  logic             packet_accepted;
  logic [31:0]      dropped_beats;

  reset_synchronizer u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset_core)
  );

  track_input u_track_input (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .run             (run),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready),
    .trk_data        (trk_data),
    .packet_ready    (packet_ready),
    .packet_id       (packet_id),
    .packet_x        (packet_x),
    .packet_y        (packet_y),
    .packet_tx       (packet_tx),
    .packet_ty       (packet_ty),
    .packet_qop      (packet_qop),
    .packet_hits     (packet_hits),
    .packet_taken    (packet_taken),
    .packet_accepted (packet_accepted),
    .dropped_beats   (dropped_beats)
  );

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH at %0t ps: %s", $time, message);
    end
  endtask

  // REFERENCE PARSER
  // Fed with every beat accepted at the pins outside reset.
  expected_t expected[$];
  packet_t   assembly;
  int        model_expect = 0;
  int        model_dropped = 0;
  int        model_completed = 0;
  int        delivered = 0;
  int        skipped = 0;

  task automatic model_store(input logic [2:0] index, input logic [47:0] payload);
    case (index)
      3'd0: assembly.id = payload[15:0];
      3'd1: begin
        assembly.x = payload[23:0];
        assembly.y = payload[47:24];
      end
      3'd2: begin
        assembly.tx = payload[23:0];
        assembly.ty = payload[47:24];
      end
      3'd3: assembly.qop = payload[23:0];
      default: begin
        assembly.hits[(index - 4) * 2] = payload[23:0];
        assembly.hits[(index - 4) * 2 + 1] = payload[47:24];
      end
    endcase
  endtask

  task automatic model_beat(input logic [63:0] beat);
    int index;
    index = int'(beat[63:60]);
    if (index == model_expect) begin
      model_store(3'(index), beat[47:0]);
      if (model_expect == 7) begin
        expected.push_back('{packet: assembly, required: 1'b1});
        model_completed++;
        model_expect = 0;
      end else begin
        model_expect++;
      end
    end else if (index == 0) begin
      model_dropped += model_expect;
      model_store(3'd0, beat[47:0]);
      model_expect = 1;
    end else begin
      model_dropped += model_expect + 1;
      model_expect = 0;
    end
  endtask

  task automatic model_reset();
    foreach (expected[i]) begin
      expected[i].required = 1'b0;
    end
    model_expect = 0;
    model_dropped = 0;
    model_completed = 0;
  endtask

  // pin-level acceptance, seen at the falling edge before the transfer
  logic in_reset_window = 1'b1;

  always @(negedge clk_core) begin
    if (trk_valid && trk_ready && !in_reset_window) begin
      model_beat(trk_data);
    end
  end

  // ready must be low from the third edge of a reset on
  int edges_in_reset = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      edges_in_reset++;
    end else begin
      edges_in_reset = 0;
    end
  end

  always @(negedge clk_core) begin
    if (edges_in_reset >= 3 && (trk_ready || packet_ready || packet_accepted)) begin
      fail("track input active in reset");
    end
    if (!run && trk_ready && !reset_core && rst_core_n && run_low_cycles > 1) begin
      fail("trk_ready high with run low");
    end
  end

  int run_low_cycles = 0;

  always @(posedge clk_core) begin
    run_low_cycles = run ? 0 : run_low_cycles + 1;
  end

  // accepted-packet pulses since the end of the last reset
  int accepted_pulses = 0;

  always @(posedge clk_core) begin
    if (reset_core) begin
      accepted_pulses = 0;
    end else if (packet_accepted) begin
      accepted_pulses++;
    end
  end

  // LOAD PHASE STAND-IN
  int take_stall_max = 6;

  initial begin
    packet_t seen;
    expected_t head;
    logic matched;
    forever begin
      @(negedge clk_core);
      if (packet_ready && !reset_core && rst_core_n) begin
        repeat ($urandom_range(0, take_stall_max)) @(negedge clk_core);
        if (packet_ready && !reset_core && rst_core_n) begin
          seen = '{id: packet_id, x: packet_x, y: packet_y, tx: packet_tx, ty: packet_ty, qop: packet_qop, hits: packet_hits};
          packet_taken = 1'b1;
          @(negedge clk_core);
          packet_taken = 1'b0;
          matched = 1'b0;
          while (expected.size() > 0 && !matched) begin
            head = expected.pop_front();
            if (head.packet == seen) begin
              matched = 1'b1;
              delivered++;
            end else if (head.required) begin
              fail($sformatf("packet id %04h delivered, expected id %04h", seen.id, head.packet.id));
              matched = 1'b1;
            end else begin
              skipped++;
            end
          end
          if (!matched) begin
            fail($sformatf("packet id %04h delivered with none expected", seen.id));
          end
        end
      end
    end
  end

  // TRACK SOURCE
  int   sent_packets = 0;
  logic source_stop = 1'b0;
  int   valid_percent = 80;

  task automatic send_beat(input logic [3:0] index, input logic [47:0] payload);
    trk_data = {index, 12'($urandom), payload};
    trk_valid = 1'b1;
    while (!trk_ready) @(negedge clk_core);
    @(negedge clk_core);
    trk_valid = 1'b0;
    while ($urandom_range(1, 100) > valid_percent) @(negedge clk_core);
  endtask

  function automatic logic [47:0] random_payload();
    return {$urandom, 16'($urandom)};
  endfunction

  task automatic send_packet(input int kind);
    int cut;
    int wrong;
    cut = $urandom_range(1, 7);
    wrong = $urandom_range(1, 7);
    for (int index = 0; index < 8; index++) begin
      if (kind == 1 && index == cut) begin
        break;
      end
      if (kind == 2 && index == wrong) begin
        send_beat(4'($urandom_range(1, 15)), random_payload());
      end else begin
        send_beat(4'(index), random_payload());
      end
    end
  endtask

  initial begin
    int kind;
    @(posedge rst_core_n);
    @(negedge clk_core);
    forever begin
      while (source_stop) begin
        @(negedge clk_core);
      end
      kind = $urandom_range(0, 99);
      if (kind < 75) begin
        send_packet(0);
      end else if (kind < 83) begin
        send_packet(1);
      end else if (kind < 91) begin
        send_packet(2);
      end else begin
        send_beat(4'($urandom_range(0, 15)), random_payload());
      end
      sent_packets++;
    end
  end

  // RUN CONTROL AND RESETS
  task automatic core_reset();
    #($urandom_range(1, 1100));
    rst_core_n = 1'b0;
    in_reset_window = 1'b1;
    model_reset();
    repeat ($urandom_range(4, 12)) @(posedge clk_core);
    #($urandom_range(1, 1100));
    rst_core_n = 1'b1;
    @(negedge reset_core);
    in_reset_window = 1'b0;
  endtask

  initial begin
    #(10000);
    rst_core_n = 1'b1;
    @(negedge reset_core);
    in_reset_window = 1'b0;
    run = 1'b1;

    // normal traffic with run pauses and slow takes
    repeat (4000) begin
      @(negedge clk_core);
      if ($urandom_range(0, 999) < 3) begin
        run = 1'b0;
        repeat ($urandom_range(5, 60)) @(negedge clk_core);
        run = 1'b1;
      end
      if ($urandom_range(0, 999) < 5) begin
        take_stall_max = (take_stall_max == 6) ? 40 : 6;
      end
    end
    check_counts("steady traffic");

    // core resets in mid-traffic
    for (int i = 0; i < RESETS; i++) begin
      repeat ($urandom_range(20, 400)) @(negedge clk_core);
      core_reset();
      run = 1'b0;
      if (i % 2 == 0) begin
        run = 1'b1;
      end else begin
        repeat ($urandom_range(1, 20)) @(negedge clk_core);
        run = 1'b1;
      end
    end

    // full rate
    valid_percent = 100;
    take_stall_max = 0;
    repeat (3000) @(negedge clk_core);
    valid_percent = 80;
    take_stall_max = 6;
    repeat (PACKETS) @(negedge clk_core);

    // drain
    source_stop = 1'b1;
    repeat (300) @(negedge clk_core);
    check_counts("after resets");
    foreach (expected[i]) begin
      if (expected[i].required) begin
        fail($sformatf("packet id %04h never delivered", expected[i].packet.id));
      end
    end
    if (delivered < 500) begin
      fail($sformatf("only %0d packets delivered", delivered));
    end

    $display("packets delivered: %0d, lost to resets: %0d, dropped beats since the last reset: %0d, errors: %0d",
             delivered, skipped, model_dropped, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Counters compare only when the source is idle between beats.
  task automatic check_counts(input string phase);
    logic saved_stop;
    saved_stop = source_stop;
    source_stop = 1'b1;
    repeat (400) @(negedge clk_core);
    if (dropped_beats !== 32'(model_dropped)) begin
      fail($sformatf("%s: dropped beats %0d, expected %0d", phase, dropped_beats, model_dropped));
    end
    if (accepted_pulses != model_completed) begin
      fail($sformatf("%s: %0d packets accepted, expected %0d", phase, accepted_pulses, model_completed));
    end
    source_stop = saved_stop;
  endtask

  initial begin
    #(200_000_000);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
