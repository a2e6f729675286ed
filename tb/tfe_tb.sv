`timescale 1ns/1ps

module tfe_tb;

  // RUN LIMITS
  localparam int CASE_WORDS = 16384;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_TRACKS = 512;
  localparam int AXI_TIMEOUT = 4000;       // clk_cfg cycles for one access
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_LATENCY = 3;        // clk edges from raw reset to quiet ports

  // RECORD KINDS
  localparam logic [7:0] KIND_SEGMENT = 8'h01;
  localparam logic [7:0] KIND_REGISTER = 8'h02;
  localparam logic [7:0] KIND_FIELD = 8'h03;
  localparam logic [7:0] KIND_TRACK = 8'h04;
  localparam logic [7:0] KIND_RESULT = 8'h05;
  localparam logic [7:0] KIND_END = 8'hFF;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_CAPABILITY = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_BATCH_IDLE = 16'h000C;
  localparam logic [15:0] ADDRESS_PLANE_COUNT = 16'h0010;
  localparam logic [15:0] ADDRESS_Z_REFERENCE = 16'h0014;
  localparam logic [15:0] ADDRESS_ORIGIN_X = 16'h0018;
  localparam logic [15:0] ADDRESS_ORIGIN_Y = 16'h001C;
  localparam logic [15:0] ADDRESS_ORIGIN_Z = 16'h0020;
  localparam logic [15:0] ADDRESS_GRID_SHIFT = 16'h0024;
  localparam logic [15:0] ADDRESS_TRACKS_IN = 16'h0028;
  localparam logic [15:0] ADDRESS_TRACKS_OUT = 16'h002C;
  localparam logic [15:0] ADDRESS_DROPPED_BEATS = 16'h0030;
  localparam logic [15:0] ADDRESS_CHI2_CUT = 16'h0034;
  localparam logic [15:0] ADDRESS_PLANE_BASE = 16'h0100;
  localparam logic [15:0] ADDRESS_FIELD_BASE = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESETS
  real period_ns;
  real cfg_half_ns;                         // half period of clk_cfg, a test may change it
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  longint core_cycle = 0;
  longint watchdog_cycles = 0;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("NOTE no +period_ns, using %0.3f ns", period_ns);
    end
    cfg_half_ns = period_ns;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        // clk_cfg runs at half the rate with its edges off the clk_core edges
        #(period_ns * 0.3);
        forever begin
          #(cfg_half_ns);
          clk_cfg = ~clk_cfg;
        end
      end
    join_none
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // DUT
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic trk_valid;
  logic [63:0] trk_data;
  logic trk_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic axi_awvalid;
  logic [15:0] axi_awaddr;
  logic axi_awready;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_bready;
  logic axi_arvalid;
  logic [15:0] axi_araddr;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rready;

  tfe dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready)
  );

  // ERRORS
  int errors = 0;
  string test_name;

  function automatic void finish_bench();
    $display("test %s: %0d core cycles, %0d beats in, %0d result beats checked", test_name, core_cycle, beats_accepted, beats_received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR [%0d ns, core cycle %0d] %s", longint'($realtime), core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_bench();
    end
  endfunction

  always @(posedge clk_core) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // RANDOM NUMBERS
  // Own generators, one per process, so that a run repeats whatever the simulator does with $urandom.
  localparam int STREAM_DRIVER = 0;
  localparam int STREAM_RESULT = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_TEST = 3;
  logic [31:0] random_state [4];

  function automatic int random_below(input int stream, input int limit);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return int'(value % 32'(limit));
  endfunction

  // CASE DATA
  logic [95:0] case_words [0:CASE_WORDS-1];
  int segment_count;
  int segment_register_first [MAX_SEGMENTS];
  int segment_register_count [MAX_SEGMENTS];
  int segment_field_first [MAX_SEGMENTS];
  int segment_field_count [MAX_SEGMENTS];
  int segment_track_first [MAX_SEGMENTS];
  int segment_track_count [MAX_SEGMENTS];
  logic [15:0] register_address [CASE_WORDS];
  logic [31:0] register_data [CASE_WORDS];
  logic [10:0] field_index [CASE_WORDS];
  logic [63:0] field_data [CASE_WORDS];
  logic [63:0] track_beats [MAX_TRACKS*8];
  logic [63:0] result_beats [MAX_TRACKS*4];
  int register_total;
  int field_total;
  int track_total;
  int result_total;

  task automatic load_cases(input string path);
    logic [7:0] kind;
    int beat_total;
    int position;
    bit ended;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = {8'hFF, 88'h0};
    end
    $readmemh(path, case_words);
    segment_count = 0;
    register_total = 0;
    field_total = 0;
    beat_total = 0;
    result_total = 0;
    position = 0;
    ended = 0;
    while (!ended && position < CASE_WORDS) begin
      kind = case_words[position][95:88];
      case (kind)
        KIND_SEGMENT: begin
          segment_register_first[segment_count] = register_total;
          segment_register_count[segment_count] = 0;
          segment_field_first[segment_count] = field_total;
          segment_field_count[segment_count] = 0;
          segment_track_first[segment_count] = beat_total / 8;
          segment_track_count[segment_count] = 0;
          segment_count = segment_count + 1;
        end
        KIND_REGISTER: begin
          register_address[register_total] = case_words[position][79:64];
          register_data[register_total] = case_words[position][31:0];
          register_total = register_total + 1;
          segment_register_count[segment_count-1] += 1;
        end
        KIND_FIELD: begin
          field_index[field_total] = case_words[position][74:64];
          field_data[field_total] = case_words[position][63:0];
          field_total = field_total + 1;
          segment_field_count[segment_count-1] += 1;
        end
        KIND_TRACK: begin
          track_beats[beat_total] = case_words[position][63:0];
          beat_total = beat_total + 1;
          if (beat_total % 8 == 0) begin
            segment_track_count[segment_count-1] += 1;
          end
        end
        KIND_RESULT: begin
          result_beats[result_total] = case_words[position][63:0];
          result_total = result_total + 1;
        end
        KIND_END: begin
          ended = 1;
        end
        default: begin
          fail($sformatf("%s: unknown record %h at word %0d", path, case_words[position], position));
          ended = 1;
        end
      endcase
      position = position + 1;
    end
    track_total = beat_total / 8;
    if (segment_count == 0 || beat_total % 8 != 0 || result_total != 4 * track_total) begin
      fail($sformatf("%s: %0d segments, %0d track beats, %0d result beats", path, segment_count, beat_total, result_total));
      finish_bench();
    end
    $display("cases %s: %0d segments, %0d registers, %0d field words, %0d tracks", path, segment_count, register_total, field_total, track_total);
  endtask


  // RESET AGES
  // Clock edges seen with the raw reset low; ports must be quiet from RESET_LATENCY on, and
  // stay quiet for the two edges that the synchronizer takes to release the domain.
  int core_reset_age = 0;
  int cfg_reset_age = 0;
  int core_release_age = 0;
  int cfg_release_age = 0;
  bit core_judged = 0;
  bit cfg_judged = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_age <= core_reset_age + 1;
      core_release_age <= 0;
    end else begin
      core_reset_age <= 0;
      core_release_age <= core_release_age + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_age <= cfg_reset_age + 1;
      cfg_release_age <= 0;
    end else begin
      cfg_reset_age <= 0;
      cfg_release_age <= cfg_release_age + 1;
    end
  end

  always @(negedge clk_core) begin
    if (core_reset_age >= RESET_LATENCY) begin
      core_judged <= 1'b1;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_reset_age >= RESET_LATENCY) begin
      cfg_judged <= 1'b1;
    end
  end

  // TRACK DRIVER
  // The queue holds beats; the beat that ends a well-formed packet names its track.
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] track;
    logic whole;
  } beat_t;

  localparam logic [15:0] NO_TRACK = 16'hFFFF;

  beat_t beat_queue [$];
  bit driver_taken = 0;                        // valid and ready before the coming edge
  bit driver_waiting = 0;                      // valid without ready before the coming edge
  int driver_gap_percent = 0;                  // chance of idle cycles after a beat
  int driver_gap_max = 1;
  int driver_gap = 0;
  longint beats_accepted = 0;

  // parser of the specification, after the pins
  int parser_next = -1;                         // -1 while dropping until index 0
  longint packets_accepted = 0;
  longint beats_dropped = 0;
  int expected_tracks [$];

  function automatic void parser_reset();
    parser_next = -1;
    packets_accepted = 0;
    beats_dropped = 0;
  endfunction

  function automatic void parser_accept(input beat_t beat);
    int index;
    index = int'(beat.data[63:60]);
    if (parser_next >= 0 && index == parser_next) begin
      parser_next = parser_next + 1;
    end else begin
      if (parser_next > 0) begin
        beats_dropped = beats_dropped + parser_next;
      end
      if (index == 0) begin
        parser_next = 1;
      end else begin
        parser_next = -1;
        beats_dropped = beats_dropped + 1;
      end
    end
    if (parser_next == 8) begin
      parser_next = -1;
      packets_accepted = packets_accepted + 1;
      if (beat.track == NO_TRACK) begin
        fail("bench: a complete packet without a track number");
      end else begin
        expected_tracks.push_back(int'(beat.track));
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (driver_taken) begin
      parser_accept(beat_queue.pop_front());
      beats_accepted = beats_accepted + 1;
      if (driver_gap_percent > 0 && random_below(STREAM_DRIVER, 100) < driver_gap_percent) begin
        driver_gap = 1 + random_below(STREAM_DRIVER, driver_gap_max);
      end
    end
    if (core_reset_age == RESET_LATENCY) begin
      parser_reset();
    end
    open_front_track();
    if (driver_waiting) begin
      trk_valid = 1'b1;
    end else if (driver_gap > 0) begin
      driver_gap = driver_gap - 1;
      trk_valid = 1'b0;
    end else if (beat_queue.size() > 0) begin
      trk_valid = 1'b1;
      trk_data = beat_queue[0].data;
    end else begin
      trk_valid = 1'b0;
      trk_data = 64'h0;
    end
    driver_taken = trk_valid && trk_ready;
    driver_waiting = trk_valid && !trk_ready;
  end

  // A whole track is queued as one entry and opened into its beats when it reaches the front.
  task automatic queue_track(input int track);
    beat_t beat;
    beat.data = 64'h0;
    beat.track = 16'(track);
    beat.whole = 1'b1;
    beat_queue.push_back(beat);
  endtask

  function automatic void open_front_track();
    beat_t beat;
    int track;
    while (beat_queue.size() > 0 && beat_queue[0].whole) begin
      track = int'(beat_queue[0].track);
      void'(beat_queue.pop_front());
      for (int k = 7; k >= 0; k--) begin
        beat.data = track_beats[track*8+k];
        beat.track = (k == 7) ? 16'(track) : NO_TRACK;
        beat.whole = 1'b0;
        beat_queue.push_front(beat);
      end
    end
  endfunction

  task automatic queue_tagged_beat(input logic [63:0] data, input int track);
    beat_t beat;
    beat.data = data;
    beat.track = (track < 0) ? NO_TRACK : 16'(track);
    beat.whole = 1'b0;
    beat_queue.push_back(beat);
  endtask

  task automatic queue_beat(input logic [63:0] data);
    beat_t beat;
    beat.data = data;
    beat.track = NO_TRACK;
    beat.whole = 1'b0;
    beat_queue.push_back(beat);
  endtask

  // RESULT CHECKER
  int result_ready_percent = 100;                // chance of res_ready high in a cycle
  int result_stall = 0;                        // cycles of res_ready low still to come
  longint result_beat_limit = -1;               // hold res_ready low from this many beats on, -1 none
  bit result_taken = 0;
  logic [63:0] result_sampled;
  int result_beat = 0;                         // next beat index of the current packet
  bit result_cut_allowed = 0;                  // a core reset may have cut the current packet
  longint packets_received = 0;
  longint beats_received = 0;
  longint result_times [$];

  function automatic void check_result(input logic [63:0] data);
    int index;
    int track;
    logic [63:0] expected;
    index = int'(data[63:60]);
    beats_received = beats_received + 1;
    if (index == 0 && result_beat != 0) begin
      if (!result_cut_allowed) begin
        fail($sformatf("result packet cut after %0d beats with no reset", result_beat));
      end
      result_beat = 0;
    end
    result_cut_allowed = 0;
    if (index != result_beat) begin
      fail($sformatf("result beat index %0d, expected %0d (word %h)", index, result_beat, data));
      return;
    end
    if (expected_tracks.size() == 0) begin
      fail($sformatf("result beat %0d with no track outstanding (word %h)", index, data));
      return;
    end
    track = expected_tracks[0];
    expected = result_beats[track*4+index];
    if (data !== expected) begin
      fail($sformatf("track %0d (id %h) result beat %0d: expected %h received %h", track, track_beats[track*8][15:0], index, expected, data));
    end
    if (index == 0) begin
      result_times.push_back(core_cycle);
    end
    if (index == 3) begin
      void'(expected_tracks.pop_front());
      packets_received = packets_received + 1;
      result_beat = 0;
    end else begin
      result_beat = result_beat + 1;
    end
  endfunction

  // Beat stability is judged here too, so that res_ready is read after it is driven.
  bit result_stalled = 0;
  logic [63:0] result_stalled_data;

  always @(negedge clk_core) begin
    if (core_judged && result_stalled && core_reset_age == 0) begin
      if (!res_valid || res_data !== result_stalled_data) begin
        fail($sformatf("result beat withdrawn or changed before taken: %h, then valid %b %h", result_stalled_data, res_valid, res_data));
      end
    end
    if (result_taken) begin
      check_result(result_sampled);
    end
    if (core_reset_age == RESET_LATENCY) begin
      // everything in flight is lost, and a cut packet is dropped downstream
      expected_tracks.delete();
      result_cut_allowed = 1;
      packets_received = 0;
    end
    if (!core_judged) begin
      res_ready = 1'b0;
    end else if (result_beat_limit >= 0 && beats_received >= result_beat_limit) begin
      res_ready = 1'b0;
    end else if (result_stall > 0) begin
      result_stall = result_stall - 1;
      res_ready = 1'b0;
    end else begin
      res_ready = (random_below(STREAM_RESULT, 100) < result_ready_percent);
    end
    result_taken = res_valid && res_ready && core_judged;
    result_sampled = res_data;
    result_stalled = res_valid && !res_ready;
    result_stalled_data = res_data;
  end

  task automatic wait_results(input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (expected_tracks.size() > 0 || beat_queue.size() > 0 || driver_waiting || driver_taken || result_beat != 0) begin
      @(negedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%0d results outstanding, %0d beats unsent after %0d cycles", expected_tracks.size(), beat_queue.size(), limit_cycles));
        finish_bench();
      end
    end
  endtask

  // AXI MASTER
  int axi_delay_percent = 0;                   // chance of holding bready or rready low a cycle
  int axi_hold_percent = 0;                    // chance of leaving a response waiting
  bit read_address_taken = 0;                  // set before the edge that takes a read address

  task automatic axi_ready_delay();
    while (axi_delay_percent > 0 && random_below(STREAM_AXI, 100) < axi_delay_percent) begin
      @(negedge clk_cfg);
    end
  endtask

  // Keep ready low until the response has waited 1 to 4 cycles, so that the slave must hold it.
  // A cfg reset ends the wait with aborted set.
  task automatic axi_response_hold(input logic valid_is_bvalid, output bit aborted);
    int wait_cycles;
    int hold_cycles;
    aborted = 0;
    if (axi_hold_percent == 0 || random_below(STREAM_AXI, 100) >= axi_hold_percent) begin
      return;
    end
    wait_cycles = 0;
    while (!(valid_is_bvalid ? axi_bvalid : axi_rvalid)) begin
      @(negedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (cfg_reset_age > 0) begin
        aborted = 1;
        return;
      end
      if (wait_cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI %s response not given", valid_is_bvalid ? "write" : "read"));
        finish_bench();
      end
    end
    hold_cycles = 1 + random_below(STREAM_AXI, 4);
    repeat (hold_cycles) begin
      @(negedge clk_cfg);
      if (cfg_reset_age > 0) begin
        aborted = 1;
        return;
      end
    end
  endtask

  // Write with AW and W raised after their own delays. Ends aborted when a cfg reset comes.
  task automatic axi_write_body(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit address_hit;
    bit data_hit;
    int wait_cycles;
    aborted = 0;
    response = 2'b11;
    address_done = 0;
    data_done = 0;
    wait_cycles = 0;
    @(negedge clk_cfg);
    while (!(address_done && data_done)) begin
      if (!address_done && wait_cycles >= address_delay) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (!data_done && wait_cycles >= data_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      address_hit = axi_awvalid && axi_awready;
      data_hit = axi_wvalid && axi_wready;
      @(negedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (address_hit) begin
        axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_hit) begin
        axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (cfg_reset_age > 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1;
        return;
      end
      if (wait_cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: address or data not taken", address));
        finish_bench();
      end
    end
    axi_ready_delay();
    axi_response_hold(1'b1, aborted);
    if (aborted) begin
      return;
    end
    axi_bready = 1'b1;
    wait_cycles = 0;
    while (!axi_bvalid) begin
      @(negedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (cfg_reset_age > 0) begin
        axi_bready = 1'b0;
        aborted = 1;
        return;
      end
      if (wait_cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: no response", address));
        finish_bench();
      end
    end
    response = axi_bresp;
    @(negedge clk_cfg);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_body(input logic [15:0] address, input int address_delay, output logic [31:0] data, output logic [1:0] response, output bit aborted);
    bit address_hit;
    int wait_cycles;
    aborted = 0;
    response = 2'b11;
    data = 32'h0;
    wait_cycles = 0;
    @(negedge clk_cfg);
    while (1) begin
      if (wait_cycles >= address_delay) begin
        axi_arvalid = 1'b1;
        axi_araddr = address;
      end
      address_hit = axi_arvalid && axi_arready;
      if (address_hit) begin
        read_address_taken = 1;
      end
      @(negedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (address_hit) begin
        axi_arvalid = 1'b0;
        break;
      end
      if (cfg_reset_age > 0) begin
        axi_arvalid = 1'b0;
        aborted = 1;
        return;
      end
      if (wait_cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: address not taken", address));
        finish_bench();
      end
    end
    axi_ready_delay();
    axi_response_hold(1'b0, aborted);
    if (aborted) begin
      return;
    end
    axi_rready = 1'b1;
    wait_cycles = 0;
    while (!axi_rvalid) begin
      @(negedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (cfg_reset_age > 0) begin
        axi_rready = 1'b0;
        aborted = 1;
        return;
      end
      if (wait_cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: no response", address));
        finish_bench();
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  // One process per direction runs the protocol and the checks; the tasks below only hand
  // requests to it, because Verilator copies a task body into every place that calls it.
  bit write_pending = 0;
  logic [15:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_request_address_delay;
  int write_request_data_delay;
  bit write_request_check;                 // compare the response
  bit write_request_abortable;             // a cfg reset may end it
  logic [1:0] write_expected;
  logic [1:0] write_result;
  bit write_result_aborted;
  bit read_pending = 0;
  logic [15:0] read_request_address;
  int read_request_address_delay;
  bit read_request_check;
  bit read_request_abortable;
  logic [1:0] read_expected;
  logic [31:0] read_expected_data;
  logic [31:0] read_result_data;
  logic [1:0] read_result;
  bit read_result_aborted;

  initial begin
    write_pending = 0;
    forever begin
      wait (write_pending);
      axi_write_body(write_request_address, write_request_data, write_request_strobe, write_request_address_delay, write_request_data_delay, write_result, write_result_aborted);
      if (write_result_aborted && !write_request_abortable) begin
        fail($sformatf("AXI write %h aborted by a cfg reset", write_request_address));
      end
      if (write_request_check && !write_result_aborted && write_result !== write_expected) begin
        fail($sformatf("AXI write %h = %h (strobe %h): response %0d, expected %0d", write_request_address, write_request_data, write_request_strobe, write_result, write_expected));
      end
      write_pending = 0;
    end
  end

  initial begin
    read_pending = 0;
    forever begin
      wait (read_pending);
      axi_read_body(read_request_address, read_request_address_delay, read_result_data, read_result, read_result_aborted);
      if (read_result_aborted && !read_request_abortable) begin
        fail($sformatf("AXI read %h aborted by a cfg reset", read_request_address));
      end
      if (read_request_check && !read_result_aborted) begin
        if (read_result !== read_expected) begin
          fail($sformatf("AXI read %h: response %0d, expected %0d", read_request_address, read_result, read_expected));
        end else if (read_expected == OKAY && read_result_data !== read_expected_data) begin
          fail($sformatf("AXI read %h: data %h, expected %h", read_request_address, read_result_data, read_expected_data));
        end
      end
      read_pending = 0;
    end
  end

  task automatic axi_write_timed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int address_delay, input int data_delay, output logic [1:0] response, output bit aborted);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_delay = address_delay;
    write_request_data_delay = data_delay;
    write_request_check = 0;
    write_request_abortable = 1;
    write_pending = 1;
    wait (!write_pending);
    response = write_result;
    aborted = write_result_aborted;
  endtask

  task automatic axi_read_timed(input logic [15:0] address, input int address_delay, output logic [31:0] data, output logic [1:0] response, output bit aborted);
    read_request_address = address;
    read_request_address_delay = address_delay;
    read_request_check = 0;
    read_request_abortable = 1;
    read_pending = 1;
    wait (!read_pending);
    data = read_result_data;
    response = read_result;
    aborted = read_result_aborted;
  endtask

  task automatic write_strobe_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_delay = 0;
    write_request_data_delay = 0;
    write_request_check = 1;
    write_request_abortable = 0;
    write_expected = expected;
    write_pending = 1;
    wait (!write_pending);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    write_strobe_expect(address, data, 4'hF, expected);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    read_request_address = address;
    read_request_address_delay = 0;
    read_request_check = 1;
    read_request_abortable = 0;
    read_expected = expected_response;
    read_expected_data = expected;
    read_pending = 1;
    wait (!read_pending);
  endtask

  // Read without a check; the value is returned.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    read_request_address = address;
    read_request_address_delay = 0;
    read_request_check = 0;
    read_request_abortable = 0;
    read_pending = 1;
    wait (!read_pending);
    data = read_result_data;
    response = read_result;
  endtask

  function automatic void check_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response, input logic [1:0] expected);
    if (response !== expected) begin
      fail($sformatf("AXI write %h = %h: response %0d, expected %0d", address, data, response, expected));
    end
  endfunction

  function automatic void check_read(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response, input logic [31:0] expected, input logic [1:0] expected_response);
    if (response !== expected_response) begin
      fail($sformatf("AXI read %h: response %0d, expected %0d", address, response, expected_response));
    end else if (expected_response == OKAY && data !== expected) begin
      fail($sformatf("AXI read %h: data %h, expected %h", address, data, expected));
    end
  endfunction

  // AXI response stability, judged after the master has driven its ready signals
  bit write_stalled = 0;
  logic [1:0] write_stalled_response;
  bit read_stalled = 0;
  logic [33:0] read_stalled_response;

  always @(posedge clk_cfg) begin
    if (cfg_judged && cfg_reset_age == 0) begin
      if (write_stalled && (!axi_bvalid || axi_bresp !== write_stalled_response)) begin
        fail("write response withdrawn or changed before taken");
      end
      if (read_stalled && (!axi_rvalid || {axi_rresp, axi_rdata} !== read_stalled_response)) begin
        fail("read response withdrawn or changed before taken");
      end
    end
    write_stalled = axi_bvalid && !axi_bready;
    write_stalled_response = axi_bresp;
    read_stalled = axi_rvalid && !axi_rready;
    read_stalled_response = {axi_rresp, axi_rdata};
  end

  // PORT MONITORS
  always @(negedge clk_core) begin
    if (core_judged) begin
      if ($isunknown({trk_ready, res_valid})) begin
        fail($sformatf("core control output unknown: trk_ready %b res_valid %b", trk_ready, res_valid));
      end
      if (res_valid && $isunknown(res_data)) begin
        fail($sformatf("res_data unknown while valid: %h", res_data));
      end
      if ((core_reset_age >= RESET_LATENCY || (core_release_age > 0 && core_release_age <= 2)) && (trk_ready || res_valid)) begin
        fail($sformatf("core port active in reset: trk_ready %b res_valid %b", trk_ready, res_valid));
      end
    end
  end

  // address and data ready are single-cycle pulses, each answering a valid
  logic [2:0] valid_at_edge = 3'b000;
  logic [2:0] ready_before = 3'b000;

  always @(posedge clk_cfg) begin
    valid_at_edge <= {axi_awvalid, axi_wvalid, axi_arvalid};
  end

  always @(negedge clk_cfg) begin
    if (cfg_judged) begin
      if (|({axi_awready, axi_wready, axi_arready} & ready_before)) begin
        fail($sformatf("AXI ready high for two cycles: awready wready arready %b", {axi_awready, axi_wready, axi_arready}));
      end
      if (|({axi_awready, axi_wready, axi_arready} & ~valid_at_edge)) begin
        fail($sformatf("AXI ready %b with valid %b low", {axi_awready, axi_wready, axi_arready}, valid_at_edge));
      end
    end
    ready_before = {axi_awready, axi_wready, axi_arready};
  end

  always @(negedge clk_cfg) begin
    if (cfg_judged) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail($sformatf("AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b", axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end
      if (axi_bvalid && $isunknown(axi_bresp)) begin
        fail("axi_bresp unknown while bvalid");
      end
      if (axi_rvalid && $isunknown({axi_rresp, axi_rdata})) begin
        fail("axi_rresp or axi_rdata unknown while rvalid");
      end
      if ((cfg_reset_age >= RESET_LATENCY || (cfg_release_age > 0 && cfg_release_age <= 2)) && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail($sformatf("AXI port active in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR) begin
        fail($sformatf("write response %0d", axi_bresp));
      end
      if (axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR) begin
        fail($sformatf("read response %0d", axi_rresp));
      end
    end
  end

  // RESETS
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (6) @(negedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (2) @(negedge clk_cfg);
  endtask

  // Raw core reset from a clk_core falling edge, held for cfg_cycles of clk_cfg.
  task automatic pulse_core_reset(input int cfg_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cfg_cycles) @(negedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cfg_cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (cfg_cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // CONFIGURATION
  task automatic wait_stopped();
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    polls = 0;
    while (1) begin
      axi_read(ADDRESS_STATUS, status, response);
      if (response != OKAY) begin
        fail($sformatf("STATUS read response %0d", response));
      end
      if (status[0]) begin
        break;
      end
      polls = polls + 1;
      if (polls > 400) begin
        fail($sformatf("engine not stopped and empty, STATUS %h", status));
        finish_bench();
      end
    end
    if (status[1]) begin
      fail($sformatf("STATUS %h: batch running while stopped and empty", status));
    end
  endtask

  function automatic logic [15:0] field_address(input logic [10:0] index);
    return ADDRESS_FIELD_BASE + {2'b00, index, 3'b000};
  endfunction

  task automatic write_field_word(input logic [10:0] index, input logic [63:0] data);
    write_expect(field_address(index), data[31:0], OKAY);
    write_expect(field_address(index) + 16'd4, data[63:32], OKAY);
  endtask

  task automatic write_segment_registers(input int segment);
    int first;
    first = segment_register_first[segment];
    for (int i = first; i < first + segment_register_count[segment]; i++) begin
      write_expect(register_address[i], register_data[i], OKAY);
    end
  endtask

  task automatic write_segment_field(input int segment);
    int first;
    first = segment_field_first[segment];
    for (int i = first; i < first + segment_field_count[segment]; i++) begin
      write_field_word(field_index[i], field_data[i]);
    end
  endtask

  task automatic read_segment_registers(input int segment);
    int first;
    first = segment_register_first[segment];
    for (int i = first; i < first + segment_register_count[segment]; i++) begin
      read_expect(register_address[i], register_data[i], OKAY);
    end
  endtask

  // Stop the engine, write the segment's registers and field words, read the registers back.
  task automatic configure_segment(input int segment);
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    wait_stopped();
    write_segment_registers(segment);
    write_segment_field(segment);
    read_segment_registers(segment);
  endtask

  task automatic start_engine();
    write_expect(ADDRESS_CONTROL, 32'h1, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
  endtask

  task automatic queue_segment(input int segment);
    for (int t = segment_track_first[segment]; t < segment_track_first[segment] + segment_track_count[segment]; t++) begin
      queue_track(t);
    end
  endtask

  task automatic check_counters();
    read_expect(ADDRESS_TRACKS_IN, 32'(packets_accepted), OKAY);
    read_expect(ADDRESS_TRACKS_OUT, 32'(packets_received), OKAY);
    read_expect(ADDRESS_DROPPED_BEATS, 32'(beats_dropped), OKAY);
  endtask

  // One segment end to end: configure, stream every track, check every result and the counters.
  task automatic run_segment(input int segment);
    longint start;
    configure_segment(segment);
    start_engine();
    start = core_cycle;
    queue_segment(segment);
    wait_results(64'd2000000);
    $display("segment %0d: %0d tracks through in %0d core cycles, %0d result packets since reset", segment, segment_track_count[segment], core_cycle - start, packets_received);
    check_counters();
  endtask

  task automatic stop_and_check();
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    wait_stopped();
    check_counters();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] capability;
    logic [1:0] response;
    int lanes;
    int batches;
    longint span;
    longint track_cycles;
    watchdog_cycles = 200000;
    reset_both();
    axi_read(ADDRESS_CAPABILITY, capability, response);
    check_capability(capability, response);
    lanes = int'(capability[3:0]);
    $display("FIGURE lanes %0d", lanes);
    configure_segment(0);
    start_engine();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    queue_segment(0);
    wait_results(64'd1000000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    batches = segment_track_count[0] / 8;
    if (batches < 2 || result_times.size() != batches * 8) begin
      fail($sformatf("workload: %0d batches, %0d result packets timed", batches, result_times.size()));
    end else begin
      span = result_times[8*(batches-1)] - result_times[0];
      track_cycles = span / (8 * (batches - 1));
      $display("FIGURE track_cycles %0d", track_cycles);
      if (lanes < 3 || lanes > 5) begin
        fail($sformatf("CAPABILITY gives %0d lanes, the specification allows 3 to 5", lanes));
      end else if (track_cycles > 4800 / lanes) begin
        fail($sformatf("%0d cycles per reference track at %0d lanes, the target is %0d", track_cycles, lanes, 4800 / lanes));
      end
    end
    stop_and_check();
  endtask

  task automatic check_capability(input logic [31:0] capability, input logic [1:0] response);
    if (response != OKAY) begin
      fail($sformatf("CAPABILITY read response %0d", response));
    end
    if (capability[31:16] != 16'h0 || capability[15:8] != 8'd2 || capability[7:4] != 4'd8 || capability[3:0] < 4'd3 || capability[3:0] > 4'd5) begin
      fail($sformatf("CAPABILITY %h: expected version 2, 8 contexts, 3 to 5 lanes", capability));
    end
  endtask

  // TEST: BATCH_FILL
  // Eight packets offered back to back make one full batch at any BATCH_IDLE from 1 up. While the
  // engine holds trk_ready low to load a packet, the source still offers a beat, so the input is not
  // idle. The run uses the workload's reference tracks.
  task automatic test_batch_fill();
    int first;
    int timed;
    longint target;
    longint start;
    longint eighth_in;
    int idle_values [3] = '{1, 5, 10};
    watchdog_cycles = 400000;
    reset_both();
    configure_segment(0);
    start_engine();
    first = segment_track_first[0];
    foreach (idle_values[v]) begin
      write_expect(ADDRESS_BATCH_IDLE, 32'(idle_values[v]), OKAY);
      timed = result_times.size();
      target = packets_accepted + 8;
      for (int t = 0; t < 8; t++) begin
        queue_track(first + t);
      end
      start = core_cycle;
      while (packets_accepted < target) begin
        @(negedge clk_core);
        if (core_cycle - start > 100000) begin
          fail($sformatf("batch_fill: %0d of 8 packets taken after %0d cycles", packets_accepted - target + 8, core_cycle - start));
          finish_bench();
        end
      end
      eighth_in = core_cycle;
      wait_results(64'd100000);
      if (result_times.size() != timed + 8) begin
        fail($sformatf("batch_fill: %0d result packets timed, expected 8", result_times.size() - timed));
      end else if (result_times[timed] <= eighth_in) begin
        fail($sformatf("BATCH_IDLE %0d: the first result of eight back-to-back packets came %0d core cycles before the eighth packet was complete",
                       idle_values[v], eighth_in - result_times[timed]));
      end
    end
    stop_and_check();
  endtask

  // TEST: TRACKS
  task automatic test_tracks();
    watchdog_cycles = 200000;
    reset_both();
    for (int s = 0; s < segment_count; s++) begin
      run_segment(s);
    end
    stop_and_check();
  endtask

  // TEST: BACKPRESSURE
  bit stalls_running;

  task automatic test_backpressure();
    watchdog_cycles = 250000;
    reset_both();
    driver_gap_percent = 35;
    driver_gap_max = 16;
    result_ready_percent = 70;
    stalls_running = 1;
    fork
      while (stalls_running) begin
        repeat (50 + random_below(STREAM_TEST, 400)) @(negedge clk_core);
        result_stall = 200 + random_below(STREAM_TEST, 1200);
      end
      begin
        for (int s = 0; s < segment_count; s++) begin
          run_segment(s);
        end
        stalls_running = 0;
      end
    join
    result_ready_percent = 100;
    stop_and_check();
  endtask

  // TEST: RESET_CORE
  task automatic test_reset_core();
    int first;
    int refused;
    logic [31:0] capability;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    bit aborted;
    bit write_aborted;
    watchdog_cycles = 60000;
    reset_both();
    configure_segment(0);
    start_engine();

    // a full batch, then half of the next packet
    first = segment_track_first[0];
    for (int t = 0; t < 8; t++) begin
      queue_track(first + t);
    end
    for (int k = 0; k < 4; k++) begin
      queue_beat(track_beats[(first+8)*8+k]);
    end
    result_beat_limit = 2 * 4 + 2;
    while (beats_received < result_beat_limit || beat_queue.size() > 0 || driver_waiting || driver_taken) begin
      @(negedge clk_core);
    end
    repeat (20) @(negedge clk_core);
    if (packets_accepted != 8 || parser_next != 4 || packets_received != 2 || result_beat != 2) begin
      fail($sformatf("reset_core: traffic not where the test needs it (%0d packets in, %0d out)", packets_accepted, packets_received));
    end

    // core reset right after a read address is taken, so that the read is in the crossing
    read_address_taken = 0;
    fork
      axi_read_timed(ADDRESS_TRACKS_IN, 0, data, response, aborted);
      begin
        wait (read_address_taken);
        @(posedge clk_cfg);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (3) @(negedge clk_cfg);
        for (int k = 4; k < 8; k++) begin
          queue_beat(track_beats[(first+8)*8+k]);
        end
        repeat (5) @(negedge clk_cfg);
        result_beat_limit = -1;
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // every port busy in the first cycle after the reset: the rest of the cut packet
        // has been offered throughout, res_ready is high, and a write starts now
        axi_write_timed(ADDRESS_BATCH_IDLE, 32'd48, 4'hF, 0, 0, write_response, write_aborted);
        check_write(ADDRESS_BATCH_IDLE, 32'd48, write_response, OKAY);
      end
    join
    if (aborted || !((response === SLVERR && data === 32'h0) || (response === OKAY && data === 32'd8))) begin
      fail($sformatf("read of TRACKS_IN in the crossing at a core reset: response %0d data %h aborted %0d, expected SLVERR with zero or OKAY with 8", response, data, aborted));
    end
    $display("core reset with 8 tracks loaded, half a packet in, half a result out and a read in the crossing (answered %0d)", response);

    // reset values, apart from the write made right after the reset
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    read_expect(ADDRESS_BATCH_IDLE, 32'd48, OKAY);
    read_expect(ADDRESS_PLANE_COUNT, 32'd6, OKAY);
    read_expect(ADDRESS_GRID_SHIFT, 32'h000C0C0C, OKAY);
    check_counters();

    // the rest of the cut packet is dropped, then whole tracks go through
    write_segment_registers(1);
    write_segment_field(1);
    read_segment_registers(1);
    start_engine();
    queue_segment(1);
    wait_results(64'd1000000);
    $display("after the reset: %0d tracks through, %0d beats dropped", packets_received, beats_dropped);
    check_counters();

    // a staged low half does not survive a core reset
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    wait_stopped();
    write_expect(field_address(11'd5), 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    pulse_core_reset(5);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    write_expect(field_address(11'd5) + 16'd4, 32'h0, SLVERR);
    check_counters();

    // Accesses presented 0 to 5 clk_cfg cycles before a core reset, each right after an access
    // answered OKAY. Those whose address is taken before the slave sees the reset end in
    // SLVERR in the slave, the later ones in the crossing or with OKAY.
    axi_read(ADDRESS_CAPABILITY, capability, response);
    check_capability(capability, response);
    refused = 0;
    for (int offset = 0; offset < 6; offset++) begin
      read_expect(ADDRESS_CAPABILITY, capability, OKAY);
      fork
        axi_read_timed(ADDRESS_CAPABILITY, 0, data, response, aborted);
        begin
          repeat (offset) @(negedge clk_cfg);
          pulse_core_reset(5);
        end
      join
      if (aborted || !((response === SLVERR && data === 32'h0) || (response === OKAY && data === capability))) begin
        fail($sformatf("read of CAPABILITY %0d cycles before a core reset: response %0d data %h aborted %0d", offset, response, data, aborted));
      end
      refused = refused + int'(response === SLVERR);
    end
    for (int offset = 0; offset < 6; offset++) begin
      write_expect(ADDRESS_BATCH_IDLE, 32'd64, OKAY);
      fork
        axi_write_timed(ADDRESS_BATCH_IDLE, 32'(200 + offset), 4'hF, 0, 0, write_response, write_aborted);
        begin
          repeat (offset) @(negedge clk_cfg);
          pulse_core_reset(5);
        end
      join
      axi_read(ADDRESS_BATCH_IDLE, data, response);
      if (write_aborted || response !== OKAY || !(data === 32'd64 || (write_response === OKAY && data === 32'(200 + offset)))) begin
        fail($sformatf("write of BATCH_IDLE %0d cycles before a core reset: response %0d aborted %0d, then BATCH_IDLE %0d", offset, write_response, write_aborted, data));
      end
      refused = refused + int'(write_response === SLVERR);
    end
    $display("accesses at the start of a core reset: %0d of 12 answered SLVERR", refused);
    check_counters();
  endtask

  // TEST: RESET_CFG
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] capability;
    logic [1:0] response;
    logic [1:0] write_response;
    bit aborted;
    bit write_aborted;
    watchdog_cycles = 60000;
    reset_both();
    configure_segment(0);
    start_engine();
    queue_segment(0);
    while (packets_accepted < 2) begin
      @(negedge clk_core);
    end

    // cfg reset with a read in the crossing, tracks still streaming
    read_address_taken = 0;
    fork
      axi_read_timed(ADDRESS_TRACKS_IN, 0, data, response, aborted);
      begin
        wait (read_address_taken);
        @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        repeat (6) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    if (!aborted) begin
      fail($sformatf("read in the crossing at a cfg reset answered %0d", response));
    end
    $display("cfg reset with a read in the crossing and %0d tracks in", packets_accepted);

    // a write and a read in the first cycle after the reset ends
    fork
      axi_write_timed(ADDRESS_BATCH_IDLE, 32'd40, 4'hF, 0, 0, write_response, write_aborted);
      axi_read_timed(ADDRESS_CAPABILITY, 0, capability, response, aborted);
    join
    check_write(ADDRESS_BATCH_IDLE, 32'd40, write_response, OKAY);
    check_capability(capability, response);
    read_expect(ADDRESS_BATCH_IDLE, 32'd40, OKAY);

    wait_results(64'd1000000);
    $display("%0d tracks through the cfg reset", packets_received);
    check_counters();

    // a cfg reset clears a staged low half, so the word is written again in full
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    wait_stopped();
    write_expect(field_address(field_index[0]), ~field_data[0][31:0], OKAY);
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    pulse_cfg_reset(5);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    write_expect(field_address(field_index[0]) + 16'd4, field_data[0][63:32], SLVERR);
    write_field_word(field_index[0], field_data[0]);
    read_expect(ADDRESS_BATCH_IDLE, 32'd40, OKAY);

    // the same tracks again prove the field word
    start_engine();
    queue_segment(0);
    wait_results(64'd1000000);
    stop_and_check();
  endtask

  // TEST: AXI
  logic [15:0] unmapped_addresses [12] = '{16'h003C, 16'h0038, 16'h00FC, 16'h0118, 16'h011C, 16'h0200,
                                          16'h02FC, 16'h0400, 16'h1000, 16'h4000, 16'h7FFC, 16'hC000};

  // A random value that the register accepts, with random reserved bits.
  function automatic logic [31:0] legal_value(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] value;
    value = random_next_word();
    if (address == ADDRESS_PLANE_COUNT) begin
      value[3:0] = 4'(1 + random_below(STREAM_TEST, 8));
    end else if (address == ADDRESS_GRID_SHIFT) begin
      value[4:0] = 5'(12 + random_below(STREAM_TEST, 9));
      value[12:8] = 5'(12 + random_below(STREAM_TEST, 9));
      value[20:16] = 5'(12 + random_below(STREAM_TEST, 9));
    end else if (mask == 32'h00000017) begin
      value[2:0] = 3'(1 + random_below(STREAM_TEST, 4));
    end
    return value;
  endfunction

  function automatic logic [31:0] random_next_word();
    logic [31:0] word;
    word[15:0] = 16'(random_below(STREAM_TEST, 65536));
    word[31:16] = 16'(random_below(STREAM_TEST, 65536));
    return word;
  endfunction

  // Two writes and a read of BATCH_IDLE, each presented as early as AXI allows: the first write
  // goes ahead of the read, and the read, having waited, goes ahead of the second write.
  task automatic check_read_between_writes();
    logic [31:0] values [2];
    int addresses_taken;
    int data_taken;
    bit read_taken;
    int writes_answered;
    bit read_answered;
    logic [31:0] read_value;
    int order;
    bit address_hit;
    bit data_hit;
    bit read_hit;
    int cycles;
    values[0] = 32'd100;
    values[1] = 32'd200;
    addresses_taken = 0;
    data_taken = 0;
    read_taken = 0;
    writes_answered = 0;
    read_answered = 0;
    read_value = 32'h0;
    order = 0;
    cycles = 0;
    @(negedge clk_cfg);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    while (writes_answered < 2 || !read_answered) begin
      axi_awvalid = (addresses_taken < 2);
      axi_awaddr = ADDRESS_BATCH_IDLE;
      axi_wvalid = (data_taken < 2);
      axi_wdata = values[data_taken % 2];
      axi_wstrb = 4'hF;
      axi_arvalid = !read_taken;
      axi_araddr = ADDRESS_BATCH_IDLE;
      address_hit = axi_awvalid && axi_awready;
      data_hit = axi_wvalid && axi_wready;
      read_hit = axi_arvalid && axi_arready;
      if (axi_bvalid) begin
        if (axi_bresp != OKAY) begin
          fail($sformatf("ordered write %0d answered %0d", writes_answered, axi_bresp));
        end
        writes_answered = writes_answered + 1;
        order = order * 10 + 1;
      end
      if (axi_rvalid) begin
        if (axi_rresp != OKAY) begin
          fail($sformatf("ordered read answered %0d", axi_rresp));
        end
        read_value = axi_rdata;
        read_answered = 1;
        order = order * 10 + 2;
      end
      @(negedge clk_cfg);
      if (address_hit) begin
        addresses_taken = addresses_taken + 1;
      end
      if (data_hit) begin
        data_taken = data_taken + 1;
      end
      if (read_hit) begin
        read_taken = 1;
      end
      cycles = cycles + 1;
      if (cycles > AXI_TIMEOUT) begin
        fail("ordered write, read and write not answered");
        finish_bench();
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (order != 121 || read_value != 32'd100) begin
      fail($sformatf("write, read, write: responses in order %0d (1 write, 2 read), read %0d, expected 121 and 100", order, read_value));
    end
    read_expect(ADDRESS_BATCH_IDLE, 32'd200, OKAY);
  endtask

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  localparam int REGISTER_COUNT = 9 + 8 * 6;

  function automatic register_t configuration_register(input int i);
    register_t r;
    int plane;
    r.reset_value = 32'h0;
    r.mask = 32'h00FFFFFF;
    case (i)
      0: begin r.address = ADDRESS_BATCH_IDLE; r.mask = 32'h0000FFFF; r.reset_value = 32'd64; end
      1: begin r.address = ADDRESS_PLANE_COUNT; r.mask = 32'h0000000F; r.reset_value = 32'd6; end
      2: r.address = ADDRESS_Z_REFERENCE;
      3: r.address = ADDRESS_ORIGIN_X;
      4: r.address = ADDRESS_ORIGIN_Y;
      5: r.address = ADDRESS_ORIGIN_Z;
      6: begin r.address = ADDRESS_GRID_SHIFT; r.mask = 32'h001F1F1F; r.reset_value = 32'h000C0C0C; end
      7: begin r.address = ADDRESS_CONTROL; r.mask = 32'h00000001; end
      8: begin r.address = ADDRESS_CHI2_CUT; r.reset_value = 32'h007FFFFF; end
      default: begin
        plane = (i - 9) / 6;
        r.address = ADDRESS_PLANE_BASE + 16'(plane * 32 + ((i - 9) % 6) * 4);
        if ((i - 9) % 6 == 5) begin
          r.mask = 32'h00000017;
          r.reset_value = 32'h00000001;
        end
      end
    endcase
    return r;
  endfunction

  task automatic test_axi();
    register_t r;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] write_response;
    bit aborted;
    bit write_aborted;
    logic [31:0] pattern;
    int polls;
    watchdog_cycles = 100000;
    reset_both();

    // reset values
    axi_read(ADDRESS_CAPABILITY, data, response);
    check_capability(data, response);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = configuration_register(i);
      read_expect(r.address, r.reset_value, OKAY);
    end
    check_counters();

    // write and read back, reserved bits read as zero
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = configuration_register(i);
      if (r.address == ADDRESS_CONTROL) begin
        continue;
      end
      for (int k = 0; k < 2; k++) begin
        pattern = legal_value(r.address, r.mask);
        write_expect(r.address, pattern, OKAY);
        read_expect(r.address, pattern & r.mask, OKAY);
      end
    end
    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFF, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
    read_expect(ADDRESS_STATUS, 32'h0, OKAY);
    write_expect(ADDRESS_CONTROL, 32'hFFFFFFFE, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);

    // values out of range change nothing
    write_expect(ADDRESS_PLANE_COUNT, 32'd5, OKAY);
    write_expect(ADDRESS_PLANE_COUNT, 32'd0, SLVERR);
    write_expect(ADDRESS_PLANE_COUNT, 32'd9, SLVERR);
    write_expect(ADDRESS_PLANE_COUNT, 32'hFFFFFFF0, SLVERR);
    read_expect(ADDRESS_PLANE_COUNT, 32'd5, OKAY);
    write_expect(ADDRESS_PLANE_COUNT, 32'hFFFFFFF8, OKAY);
    read_expect(ADDRESS_PLANE_COUNT, 32'd8, OKAY);
    write_expect(ADDRESS_GRID_SHIFT, 32'h00140C12, OKAY);
    write_expect(ADDRESS_GRID_SHIFT, 32'h00140C0B, SLVERR);
    write_expect(ADDRESS_GRID_SHIFT, 32'h00140D12, OKAY);
    write_expect(ADDRESS_GRID_SHIFT, 32'h00150C12, SLVERR);
    write_expect(ADDRESS_GRID_SHIFT, 32'h00141512, SLVERR);
    write_expect(ADDRESS_GRID_SHIFT, 32'h000B0C12, SLVERR);
    read_expect(ADDRESS_GRID_SHIFT, 32'h00140D12, OKAY);
    write_expect(ADDRESS_PLANE_BASE + 16'h0014, 32'h00000014, OKAY);
    write_expect(ADDRESS_PLANE_BASE + 16'h0014, 32'h00000010, SLVERR);
    write_expect(ADDRESS_PLANE_BASE + 16'h00F4, 32'h00000005, SLVERR);
    write_expect(ADDRESS_PLANE_BASE + 16'h00F4, 32'h0000001F, SLVERR);
    read_expect(ADDRESS_PLANE_BASE + 16'h0014, 32'h00000014, OKAY);

    // address bits 1 and 0 are ignored
    read_expect(ADDRESS_CAPABILITY + 16'd3, data, OKAY);
    write_expect(ADDRESS_BATCH_IDLE + 16'd2, 32'h00000077, OKAY);
    read_expect(ADDRESS_BATCH_IDLE + 16'd1, 32'h00000077, OKAY);

    // read-only, unmapped and write-only space
    write_expect(ADDRESS_CAPABILITY, 32'h0, SLVERR);
    write_expect(ADDRESS_STATUS, 32'h0, SLVERR);
    write_expect(ADDRESS_TRACKS_IN, 32'h0, SLVERR);
    write_expect(ADDRESS_TRACKS_OUT, 32'h0, SLVERR);
    write_expect(ADDRESS_DROPPED_BEATS, 32'h0, SLVERR);
    foreach (unmapped_addresses[i]) begin
      write_expect(unmapped_addresses[i], 32'hFFFFFFFF, SLVERR);
      read_expect(unmapped_addresses[i], 32'h0, SLVERR);
    end
    read_expect(field_address(11'd0), 32'h0, SLVERR);
    read_expect(field_address(11'd2047) + 16'd4, 32'h0, SLVERR);
    read_expect(ADDRESS_CAPABILITY, data, OKAY);

    // partial strobes change nothing, each refused right after an accepted write
    axi_read(ADDRESS_BATCH_IDLE, read_data, response);
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_expect(ADDRESS_BATCH_IDLE, read_data, OKAY);
      write_strobe_expect(ADDRESS_BATCH_IDLE, 32'h00001234, 4'(strobe), SLVERR);
    end
    read_expect(ADDRESS_BATCH_IDLE, read_data, OKAY);

    // responses left waiting are held unchanged until taken
    axi_hold_percent = 100;
    write_expect(ADDRESS_BATCH_IDLE, 32'h00000055, OKAY);
    read_expect(ADDRESS_BATCH_IDLE, 32'h00000055, OKAY);
    write_expect(ADDRESS_CAPABILITY, 32'h0, SLVERR);
    read_expect(unmapped_addresses[0], 32'h0, SLVERR);
    write_strobe_expect(ADDRESS_BATCH_IDLE, 32'h00000066, 4'h3, SLVERR);
    read_expect(ADDRESS_CAPABILITY, data, OKAY);
    write_expect(ADDRESS_BATCH_IDLE, read_data, OKAY);
    axi_hold_percent = 0;

    // address and data in either order
    axi_write_timed(ADDRESS_BATCH_IDLE, 32'h00000123, 4'hF, 0, 4, response, aborted);
    check_write(ADDRESS_BATCH_IDLE, 32'h00000123, response, OKAY);
    read_expect(ADDRESS_BATCH_IDLE, 32'h00000123, OKAY);
    axi_write_timed(ADDRESS_BATCH_IDLE, 32'h00000321, 4'hF, 5, 0, response, aborted);
    check_write(ADDRESS_BATCH_IDLE, 32'h00000321, response, OKAY);
    read_expect(ADDRESS_BATCH_IDLE, 32'h00000321, OKAY);

    // a write and a read in one cycle: the write goes first
    fork
      axi_write_timed(ADDRESS_PLANE_COUNT, 32'd3, 4'hF, 0, 0, write_response, write_aborted);
      axi_read_timed(ADDRESS_PLANE_COUNT, 0, read_data, response, aborted);
    join
    check_write(ADDRESS_PLANE_COUNT, 32'd3, write_response, OKAY);
    check_read(ADDRESS_PLANE_COUNT, read_data, response, 32'd3, OKAY);
    fork
      axi_write_timed(field_address(11'd9), 32'h12345678, 4'hF, 0, 0, write_response, write_aborted);
      axi_read_timed(ADDRESS_STATUS, 0, read_data, response, aborted);
    join
    check_write(field_address(11'd9), 32'h12345678, write_response, OKAY);
    check_read(ADDRESS_STATUS, read_data, response, 32'h5, OKAY);

    // field staging
    write_expect(field_address(11'd10) + 16'd4, 32'h0, SLVERR);
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    write_expect(field_address(11'd9) + 16'd4, 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    write_expect(field_address(11'd9) + 16'd4, 32'h0, SLVERR);
    write_strobe_expect(field_address(11'd9), 32'h0, 4'h7, SLVERR);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    write_expect(field_address(11'd9), 32'h0, OKAY);
    write_expect(field_address(11'd12), 32'h0, OKAY);
    write_expect(field_address(11'd9) + 16'd4, 32'h0, SLVERR);
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    write_strobe_expect(field_address(11'd12) + 16'd4, 32'h0, 4'hE, SLVERR);
    write_expect(field_address(11'd12) + 16'd4, 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);

    // a read that waited behind one write goes before the next write
    check_read_between_writes();

    // a field word split by a core reset
    write_expect(field_address(11'd17), 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    pulse_core_reset(5);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    write_expect(field_address(11'd17) + 16'd4, 32'h0, SLVERR);
    read_expect(ADDRESS_BATCH_IDLE, 32'd64, OKAY);

    // configuration writes while running: first with nothing loaded, then with a result held
    configure_segment(0);
    start_engine();
    write_expect(ADDRESS_PLANE_COUNT, 32'd2, SLVERR);
    write_expect(field_address(11'd0), 32'h0, SLVERR);
    read_expect(ADDRESS_STATUS, 32'h0, OKAY);
    result_beat_limit = 0;
    queue_segment(0);
    while (packets_accepted < segment_track_count[0]) begin
      @(negedge clk_core);
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = configuration_register(i);
      if (r.address == ADDRESS_CONTROL || r.address == ADDRESS_BATCH_IDLE) begin
        continue;
      end
      axi_read(r.address, data, response);
      pattern = legal_value(r.address, r.mask);
      if ((pattern & r.mask) == data) begin
        pattern = pattern ^ 32'h00000001;
        pattern[2:0] = (r.mask == 32'h00000017 && pattern[2:0] == 3'd0) ? 3'd2 : pattern[2:0];
      end
      write_expect(r.address, pattern, SLVERR);
      read_expect(r.address, data, OKAY);
    end
    write_expect(field_address(11'd0), 32'h0, SLVERR);
    write_expect(field_address(11'd0) + 16'd4, 32'h0, SLVERR);
    write_expect(ADDRESS_BATCH_IDLE, 32'd32, OKAY);
    read_expect(ADDRESS_BATCH_IDLE, 32'd32, OKAY);

    // run cleared: the loaded track is still fitted and sent, and only then may the table change
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    polls = 0;
    do begin
      axi_read(ADDRESS_STATUS, data, response);
      polls = polls + 1;
    end while (data[1] && polls < 400);
    repeat (100) @(negedge clk_core);
    axi_read(ADDRESS_STATUS, data, response);
    if (response != OKAY || data != 32'h0 || beats_received != 0) begin
      fail($sformatf("STATUS %h after the batch with its result held, expected 0", data));
    end
    write_expect(ADDRESS_PLANE_COUNT, 32'd2, SLVERR);
    write_expect(field_address(11'd0), 32'h0, SLVERR);
    result_beat_limit = -1;
    wait_results(64'd1000000);
    $display("%0d track through while configuration writes were refused", packets_received);
    wait_stopped();
    check_counters();

    // run cleared with half a packet in: the packet is kept and completed later
    start_engine();
    for (int k = 0; k < 4; k++) begin
      queue_beat(track_beats[segment_track_first[0]*8+k]);
    end
    while (beat_queue.size() > 0 || driver_taken || driver_waiting) begin
      @(negedge clk_core);
    end
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    repeat (20) @(negedge clk_core);
    queue_beat(track_beats[segment_track_first[0]*8+4]);
    repeat (200) @(negedge clk_core);
    if (beat_queue.size() != 1) begin
      fail("a track beat was taken with CONTROL.run at 0");
    end
    for (int k = 5; k < 8; k++) begin
      queue_tagged_beat(track_beats[segment_track_first[0]*8+k], (k == 7) ? segment_track_first[0] : -1);
    end
    start_engine();
    wait_results(64'd1000000);
    $display("a packet split by a run pause went through, %0d beats dropped", beats_dropped);
    stop_and_check();

    // The clocks are asynchronous, so clk_cfg also runs here below a third of the clk_core
    // rate. The core half then takes each request within one clk_cfg cycle of its rise, and
    // must find the request data already held.
    cfg_half_ns = period_ns * 1.65;
    repeat (4) @(negedge clk_cfg);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = configuration_register(i);
      if (r.address == ADDRESS_CONTROL) begin
        continue;
      end
      pattern = legal_value(r.address, r.mask);
      write_expect(r.address, pattern, OKAY);
      read_expect(r.address, pattern & r.mask, OKAY);
    end
    write_field_word(11'd3, 64'h0123456789ABCDEF);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    check_counters();
    cfg_half_ns = period_ns;
    repeat (4) @(negedge clk_cfg);
  endtask

  // TEST: PARITY, SATURATION
  task automatic test_segments();
    watchdog_cycles = 150000;
    reset_both();
    for (int s = 0; s < segment_count; s++) begin
      run_segment(s);
    end
    stop_and_check();
  endtask

  // TEST: RANDOM
  bit observer_running;

  task automatic test_random();
    int first;
    int cut;
    logic [63:0] stray;
    logic [31:0] data;
    logic [1:0] response;
    watchdog_cycles = 300000;
    reset_both();
    axi_delay_percent = 30;
    axi_hold_percent = 20;
    for (int s = 0; s < segment_count; s++) begin
      driver_gap_percent = random_below(STREAM_TEST, 60);
      driver_gap_max = 1 + random_below(STREAM_TEST, 40);
      result_ready_percent = 30 + random_below(STREAM_TEST, 71);
      configure_segment(s);
      start_engine();
      first = segment_track_first[s];
      for (int t = first; t < first + segment_track_count[s]; t++) begin
        case (random_below(STREAM_TEST, 8))
          0: begin
            stray = {4'(1 + random_below(STREAM_TEST, 7)), 12'h0, 16'(random_below(STREAM_TEST, 65536)), 32'(random_below(STREAM_TEST, 1 << 30))};
            queue_beat(stray);
          end
          1: begin
            cut = 1 + random_below(STREAM_TEST, 7);
            for (int k = 0; k < cut; k++) begin
              queue_beat(track_beats[t*8+k]);
            end
          end
          default: begin
          end
        endcase
        queue_track(t);
      end
      observer_running = 1;
      fork
        while (observer_running) begin
          repeat (random_below(STREAM_TEST, 300)) @(negedge clk_cfg);
          axi_read(ADDRESS_STATUS, data, response);
          if (response != OKAY || data[0] || data[2]) begin
            fail($sformatf("STATUS %h response %0d while running", data, response));
          end
        end
        begin
          wait_results(64'd1000000);
          observer_running = 0;
        end
      join
      check_counters();
    end
    stop_and_check();
  endtask

  // TEST: CHI2_CUT
  // segment numbers in chi2_cut.hex
  localparam int CUT_VALUES = 6;
  localparam int CUT_BACKPRESSURE = 6;
  localparam int CUT_REFUSED = 7;
  localparam int CUT_RESET = 8;
  localparam int CUT_AFTER_RESET = 9;

  function automatic logic [31:0] segment_register(input int segment, input logic [15:0] address);
    int first;
    first = segment_register_first[segment];
    for (int i = first; i < first + segment_register_count[segment]; i++) begin
      if (register_address[i] == address) begin
        return register_data[i];
      end
    end
    fail($sformatf("segment %0d writes no register %h", segment, address));
    return 32'h0;
  endfunction

  task automatic test_chi2_cut();
    logic [31:0] cut;
    logic [31:0] data;
    logic [1:0] response;
    longint beats_before;
    int first;
    int polls;
    watchdog_cycles = 300000;
    reset_both();
    if (segment_count != CUT_AFTER_RESET + 1) begin
      fail($sformatf("chi2_cut: %0d segments in the case file, expected %0d", segment_count, CUT_AFTER_RESET + 1));
      finish_bench();
    end

    // reset value, then the cut values
    read_expect(ADDRESS_CHI2_CUT, 32'h007FFFFF, OKAY);
    run_segment(0);
    read_expect(ADDRESS_CHI2_CUT, 32'h007FFFFF, OKAY);
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    wait_stopped();
    write_expect(ADDRESS_CHI2_CUT, 32'hFF800000, OKAY);
    read_expect(ADDRESS_CHI2_CUT, 32'h00800000, OKAY);
    write_expect(ADDRESS_CHI2_CUT, 32'h5AFFFFFF, OKAY);
    read_expect(ADDRESS_CHI2_CUT, 32'h00FFFFFF, OKAY);
    for (int s = 1; s < CUT_VALUES; s++) begin
      run_segment(s);
    end

    // flags that alternate from track to track, with res_ready low at random and in stalls
    driver_gap_percent = 35;
    driver_gap_max = 16;
    result_ready_percent = 60;
    stalls_running = 1;
    fork
      while (stalls_running) begin
        repeat (20 + random_below(STREAM_TEST, 200)) @(negedge clk_core);
        result_stall = 50 + random_below(STREAM_TEST, 600);
      end
      begin
        run_segment(CUT_BACKPRESSURE);
        stalls_running = 0;
      end
    join
    driver_gap_percent = 0;
    result_ready_percent = 100;
    result_stall = 0;

    // a cut of 0 written while the batch runs is refused, and the batch keeps its own cut
    cut = segment_register(CUT_REFUSED, ADDRESS_CHI2_CUT);
    configure_segment(CUT_REFUSED);
    start_engine();
    queue_segment(CUT_REFUSED);
    polls = 0;
    do begin
      axi_read(ADDRESS_STATUS, data, response);
      polls = polls + 1;
    end while (!data[1] && polls < 400);
    if (!data[1]) begin
      fail($sformatf("chi2_cut: no batch running, STATUS %h", data));
    end
    write_expect(ADDRESS_CHI2_CUT, 32'h0, SLVERR);
    read_expect(ADDRESS_CHI2_CUT, cut, OKAY);
    axi_read(ADDRESS_STATUS, data, response);
    if (!data[1]) begin
      fail($sformatf("chi2_cut: the batch ended before the cut write was answered, STATUS %h", data));
    end
    wait_results(64'd1000000);
    read_expect(ADDRESS_CHI2_CUT, cut, OKAY);
    $display("cut write refused during a batch, %0d result packets since reset", packets_received);
    check_counters();

    // core reset while a flagged packet waits at the output
    configure_segment(CUT_RESET);
    start_engine();
    result_beat_limit = beats_received;
    queue_segment(CUT_RESET);
    first = segment_track_first[CUT_RESET];
    polls = 0;
    while (!res_valid && polls < 100000) begin
      @(negedge clk_core);
      polls = polls + 1;
    end
    repeat (20) @(negedge clk_core);
    if (!res_valid || res_data !== result_beats[first*4] || !res_data[20]) begin
      fail($sformatf("chi2_cut: flagged beat 0 %h not waiting at the output (valid %b, data %h)", result_beats[first*4], res_valid, res_data));
    end
    beats_before = beats_received;
    pulse_core_reset(5);
    result_beat_limit = -1;
    repeat (200) @(negedge clk_core);
    if (beats_received != beats_before) begin
      fail($sformatf("chi2_cut: %0d result beats after the core reset with no track sent", beats_received - beats_before));
    end
    read_expect(ADDRESS_CHI2_CUT, 32'h007FFFFF, OKAY);
    read_expect(ADDRESS_STATUS, 32'h1, OKAY);
    check_counters();

    // the same tracks at the reset cut, which is not written again
    configure_segment(CUT_AFTER_RESET);
    read_expect(ADDRESS_CHI2_CUT, 32'h007FFFFF, OKAY);
    start_engine();
    queue_segment(CUT_AFTER_RESET);
    wait_results(64'd1000000);
    $display("core reset with a flagged result waiting: %0d tracks through at the reset cut", packets_received);
    stop_and_check();
  endtask

  // DISPATCH
  task automatic run_test();
    // batch_fill runs the workload's tracks
    load_cases($sformatf("tests/cases/%s.hex", (test_name == "batch_fill") ? "workload" : test_name));
    case (test_name)
      "workload": test_workload();
      "batch_fill": test_batch_fill();
      "tracks": test_tracks();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "axi": test_axi();
      "parity": test_segments();
      "saturation": test_segments();
      "random": test_random();
      "chi2_cut": test_chi2_cut();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // MAIN
  int seed;

  initial begin
    errors = 0;
    core_cycle = 0;
    watchdog_cycles = 0;
    core_judged = 0;
    cfg_judged = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    trk_valid = 1'b0;
    trk_data = 64'h0;
    res_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 16'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 16'h0;
    axi_rready = 1'b0;
    driver_taken = 0;
    driver_waiting = 0;
    driver_gap_percent = 0;
    driver_gap_max = 1;
    driver_gap = 0;
    beats_accepted = 0;
    result_ready_percent = 100;
    result_stall = 0;
    result_beat_limit = -1;
    result_taken = 0;
    result_sampled = 64'h0;
    result_beat = 0;
    result_cut_allowed = 0;
    result_stalled = 0;
    packets_received = 0;
    beats_received = 0;
    axi_delay_percent = 0;
    axi_hold_percent = 0;
    write_stalled = 0;
    read_stalled = 0;
    read_address_taken = 0;
    stalls_running = 0;
    observer_running = 0;
    parser_reset();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B) ^ (32'(i + 1) * 32'hC2B2AE35);
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_bench();
  end

endmodule
