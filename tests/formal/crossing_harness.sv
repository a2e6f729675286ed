// Formal harness of the configuration crossing with free clock edges, late synchronizers and free resets.
module crossing_harness #(
  parameter int SLIP_CFG_EDGES = 0,      // clk_cfg periods between two slips of the ratio, 0 for none
  parameter int RESET_CFG_EDGES = 4,     // shortest raw reset, in clk_cfg edges
  parameter int RESET_CORE_EDGES = 8,    // and in clk_core edges
  parameter int BLOCK_CFG_EDGES = 4,     // core reset seen by the cfg half
  parameter int RECENT_CFG_EDGES = 0,    // a core reset this close before a request may end it
  parameter int RESPONSE_CFG_EDGES = 12,
  parameter int LINK_CFG_EDGES = 12
) ();

  // CLOCKS
  // Each clock toggles in a global step when its free toggle is set. A rising edge takes the
  // values of the step in which core_edge or cfg_edge is high, in the RTL and in the checks.
  (* anyseq *) logic core_toggle;
  (* anyseq *) logic cfg_toggle;
  logic clk_core;
  logic clk_cfg;
  logic core_edge;
  logic cfg_edge;

  initial clk_core = 1'b0;
  initial clk_cfg = 1'b0;

  always @($global_clock) begin
    clk_core <= clk_core ^ core_toggle;
    clk_cfg <= clk_cfg ^ cfg_toggle;
  end

  assign core_edge = core_toggle && !clk_core;
  assign cfg_edge = cfg_toggle && !clk_cfg;

  // period ratio
  // A clk_cfg period holds two clk_core edges, one of them possibly on the same step as the clk_cfg
  // edge. With SLIP_CFG_EDGES set, drift between the two sources may slip the count to one or
  // three, at most once in that many periods.
  logic [2:0] core_edges_q;
  logic [2:0] core_edges;
  logic [3:0] slip_gap_q;
  logic       slip;

  initial core_edges_q = 3'd0;
  initial slip_gap_q = 4'd0;

  assign core_edges = core_edges_q + {2'd0, core_edge};
  assign slip = cfg_edge && core_edges != 3'd2;

  always @* begin
    assume(core_toggle || cfg_toggle);
    assume(core_edges <= 3'd3);
    if (cfg_edge) begin
      assume(core_edges >= 3'd1);
    end
    if (slip) begin
      assume(SLIP_CFG_EDGES != 0 && slip_gap_q >= SLIP_CFG_EDGES);
    end
  end

  always @($global_clock) begin
    core_edges_q <= cfg_edge ? 3'd0 : core_edges;
    if (slip) begin
      slip_gap_q <= 4'd0;
    end else if (cfg_edge && slip_gap_q != 4'd15) begin
      slip_gap_q <= slip_gap_q + 4'd1;
    end
  end

  // RAW RESETS
  // Free in time, low together at power-up, and each held low over RESET_CFG_EDGES edges of clk_cfg
  // and RESET_CORE_EDGES edges of clk_core.
  (* anyseq *) logic rst_core_n;
  (* anyseq *) logic rst_cfg_n;
  logic first_q;
  logic rst_core_n_q;
  logic rst_cfg_n_q;
  logic [2:0] core_hold_q;
  logic [2:0] cfg_hold_q;
  logic [3:0] core_hold_core_q;
  logic [3:0] cfg_hold_core_q;

  initial first_q = 1'b1;
  initial rst_core_n_q = 1'b0;
  initial rst_cfg_n_q = 1'b0;
  initial core_hold_q = 3'd0;
  initial cfg_hold_q = 3'd0;
  initial core_hold_core_q = 4'd0;
  initial cfg_hold_core_q = 4'd0;

  always @* begin
    if (first_q) begin
      assume(!rst_core_n && !rst_cfg_n);
    end
    if (rst_core_n && !rst_core_n_q) begin
      assume(core_hold_q >= RESET_CFG_EDGES && core_hold_core_q >= RESET_CORE_EDGES);
    end
    if (rst_cfg_n && !rst_cfg_n_q) begin
      assume(cfg_hold_q >= RESET_CFG_EDGES && cfg_hold_core_q >= RESET_CORE_EDGES);
    end
  end

  always @($global_clock) begin
    first_q <= 1'b0;
    rst_core_n_q <= rst_core_n;
    rst_cfg_n_q <= rst_cfg_n;
    if (rst_core_n) begin
      core_hold_q <= 3'd0;
    end else if (cfg_edge && core_hold_q != 3'd7) begin
      core_hold_q <= core_hold_q + 3'd1;
    end
    if (rst_cfg_n) begin
      cfg_hold_q <= 3'd0;
    end else if (cfg_edge && cfg_hold_q != 3'd7) begin
      cfg_hold_q <= cfg_hold_q + 3'd1;
    end
    if (rst_core_n) begin
      core_hold_core_q <= 4'd0;
    end else if (core_edge && core_hold_core_q != 4'd15) begin
      core_hold_core_q <= core_hold_core_q + 4'd1;
    end
    if (rst_cfg_n) begin
      cfg_hold_core_q <= 4'd0;
    end else if (core_edge && cfg_hold_core_q != 4'd15) begin
      cfg_hold_core_q <= cfg_hold_core_q + 4'd1;
    end
  end

  // DESIGN
  logic reset_core;
  logic reset_cfg;

  reset_synchronizer u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset_core)
  );

  reset_synchronizer u_cfg_reset (
    .clk     (clk_cfg),
    .reset_n (rst_cfg_n),
    .reset   (reset_cfg)
  );

  // Requests carry a two-bit tag in the address and data, so a stale or replayed request shows.
  // Only the tag bits are checked, so the other bits of the held fields drop out of the model.
  (* anyseq *) logic request_valid;
  (* anyseq *) logic request_write;
  logic [1:0]  tag_q;
  logic [1:0]  next_tag;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        link_ready;
  logic        link_abort;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        cfg_reset_seen;

  assign next_tag = tag_q + 2'd1;
  assign request_address = {14'd0, next_tag};
  assign request_data = {16'd0, request_address};

  config_crossing u_config_crossing (
    .clk_cfg         (clk_cfg),
    .reset_cfg       (reset_cfg),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .link_ready      (link_ready),
    .link_abort      (link_abort),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .cfg_reset_seen  (cfg_reset_seen)
  );

  // CORE RESPONDER
  // The access pipeline of config_registers: done two clk_core cycles after access_valid, cleared
  // by a core reset. The read data returns the access's own address.
  (* anyseq *) logic error_choice;
  logic        pending_q;
  logic        done_q;
  logic        done_error_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pending_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      pending_q <= access_valid;
      done_q <= pending_q;
      if (pending_q) begin
        done_error_q <= error_choice;
        rdata_q <= {16'd0, access_address};
      end
    end
  end

  assign access_done = done_q;
  assign access_error = done_error_q;
  assign access_rdata = rdata_q;

  // BOOKKEEPING
  // A request is open from its acceptance until it runs, until a core reset that began after its
  // acceptance takes effect, or until it is answered SLVERR.
  // It is outstanding on the cfg side until its response or a cfg reset.
  logic start;
  logic executed;
  logic answered;
  logic no_reset;
  logic live_q;
  logic outstanding_q;
  logic open_q;
  logic doomed_q;
  logic write_q;
  logic done_okay_q;
  logic done_failed_q;
  logic core_reset_since_q;
  logic [2:0] core_quiet_q;
  logic core_reset_prev_q;
  logic cfg_reset_prev_q;
  logic [2:0] block_edges_q;
  logic [3:0] response_wait_q;
  logic [3:0] link_wait_q;

  assign start = cfg_edge && request_valid && link_ready && !reset_cfg;
  assign executed = core_edge && access_valid && !reset_core;
  assign answered = cfg_edge && response_valid && !reset_cfg;
  assign no_reset = rst_core_n && rst_cfg_n && !reset_core && !reset_cfg;

  initial live_q = 1'b0;
  initial tag_q = 2'd0;
  initial outstanding_q = 1'b0;
  initial open_q = 1'b0;
  initial doomed_q = 1'b0;
  initial write_q = 1'b0;
  initial done_okay_q = 1'b0;
  initial done_failed_q = 1'b0;
  initial core_reset_since_q = 1'b0;
  initial core_quiet_q = 3'd0;
  initial core_reset_prev_q = 1'b1;
  initial cfg_reset_prev_q = 1'b1;
  initial block_edges_q = 3'd0;
  initial response_wait_q = 4'd0;
  initial link_wait_q = 4'd0;

  always @($global_clock) begin
    if (rst_core_n && rst_cfg_n) begin
      live_q <= 1'b1;
    end

    if (start) begin
      tag_q <= next_tag;
      write_q <= request_write;
    end

    if (cfg_edge) begin
      if (reset_cfg) begin
        outstanding_q <= 1'b0;
      end else if (start) begin
        outstanding_q <= 1'b1;
      end else if (response_valid) begin
        outstanding_q <= 1'b0;
      end
    end

    // A request in flight when rst_core_n falls may still run until reset_core rises, but never
    // after. One accepted during the core reset may run once after it.
    if (start) begin
      open_q <= 1'b1;
      doomed_q <= 1'b0;
    end else begin
      if (executed || (doomed_q && reset_core) || (answered && response_error)) begin
        open_q <= 1'b0;
      end
      if (!rst_core_n && rst_core_n_q) begin
        doomed_q <= 1'b1;
      end
    end

    if (start) begin
      done_okay_q <= 1'b0;
      done_failed_q <= 1'b0;
    end else if (core_edge && access_done && !reset_core && access_rdata[1:0] == tag_q) begin
      done_okay_q <= !access_error;
      done_failed_q <= access_error;
    end

    if (!rst_core_n) begin
      core_quiet_q <= 3'd0;
    end else if (cfg_edge && core_quiet_q != 3'd7) begin
      core_quiet_q <= core_quiet_q + 3'd1;
    end

    if (start) begin
      core_reset_since_q <= reset_core || !rst_core_n || core_quiet_q < RECENT_CFG_EDGES;
    end else if (reset_core || !rst_core_n) begin
      core_reset_since_q <= 1'b1;
    end

    if (core_edge) begin
      core_reset_prev_q <= reset_core;
    end
    if (cfg_edge) begin
      cfg_reset_prev_q <= reset_cfg;
    end

    if (!reset_core) begin
      block_edges_q <= 3'd0;
    end else if (cfg_edge && block_edges_q != 3'd7) begin
      block_edges_q <= block_edges_q + 3'd1;
    end

    if (!no_reset || !outstanding_q || answered) begin
      response_wait_q <= 4'd0;
    end else if (cfg_edge && response_wait_q != 4'd15) begin
      response_wait_q <= response_wait_q + 4'd1;
    end

    if (!no_reset || outstanding_q || link_ready) begin
      link_wait_q <= 4'd0;
    end else if (cfg_edge && link_wait_q != 4'd15) begin
      link_wait_q <= link_wait_q + 4'd1;
    end
  end

  // PROPERTIES
  always @* begin
    if (live_q) begin
      // every access is the open request, once, with its own fields
      if (executed) begin
        no_replay: assert(open_q);
        same_address: assert(access_address[1:0] == tag_q);
        same_data: assert(access_data[1:0] == tag_q);
        same_write: assert(access_write == write_q);
      end

      // a response only for an outstanding request, OKAY only when its access completed
      if (answered) begin
        response_expected: assert(outstanding_q);
        if (response_error) begin
          error_cause: assert(done_failed_q || core_reset_since_q);
        end else begin
          okay_cause: assert(done_okay_q);
          if (!write_q) begin
            read_data: assert(response_data[1:0] == tag_q);
          end
        end
      end

      // no transfer in either reset
      core_reset_quiet: assert(!(access_valid && core_reset_prev_q));
      cfg_reset_quiet: assert(!(link_ready && cfg_reset_prev_q));
      cfg_reset_silent: assert(!(response_valid && cfg_reset_prev_q));
      core_reset_blocks: assert(!(link_ready && block_edges_q >= BLOCK_CFG_EDGES));

      // a pending access ends, and the link comes back, once both resets are over
      response_bound: assert(response_wait_q < RESPONSE_CFG_EDGES);
      link_bound: assert(link_wait_q < LINK_CFG_EDGES);
    end
  end

  // REACHED OUTCOMES
  logic cfg_reset_since_q;

  initial cfg_reset_since_q = 1'b0;

  always @($global_clock) begin
    if (start) begin
      cfg_reset_since_q <= 1'b0;
    end else if (reset_cfg) begin
      cfg_reset_since_q <= 1'b1;
    end
  end

  always @* begin
    if (live_q) begin
      read_okay: cover(answered && !response_error && !write_q);
      slverr_after_core_reset: cover(answered && response_error && doomed_q);
      run_after_cfg_reset: cover(executed && cfg_reset_since_q);
    end
  end

endmodule
