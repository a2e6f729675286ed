// Track packet parser with one packet buffer and a skid register.
module track_input (
  input  logic             clk_core,
  input  logic             reset_core,
  input  logic             run,

  // TRACK STREAM
  input  logic             trk_valid,
  output logic             trk_ready,
  input  logic [63:0]      trk_data,

  // LOAD PHASE
  output logic             packet_ready,
  output logic [15:0]      packet_id,
  output logic [23:0]      packet_x,
  output logic [23:0]      packet_y,
  output logic [23:0]      packet_tx,
  output logic [23:0]      packet_ty,
  output logic [23:0]      packet_qop,
  output logic [7:0][23:0] packet_hits,
  input  logic             packet_taken,

  // COUNTING
  output logic             packet_accepted,
  output logic [31:0]      dropped_beats
);

  localparam int BEAT_BITS = 52;   // index [63:60] and payload [47:0]

  // pin registers
  logic                 valid_q;
  logic [BEAT_BITS-1:0] data_q;
  logic                 ready_q;
  logic                 offered_q;   // trk_ready during the cycle that valid_q sampled

  // skid and parser
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] skid_data_q;
  logic [2:0]           expect_q;    // next beat index, also the beats held of a partial packet
  logic                 full_q;
  logic                 accepted_q;
  logic [31:0]          dropped_q;

  // packet buffer
  logic [15:0]          id_q;
  logic [23:0]          x_q;
  logic [23:0]          y_q;
  logic [23:0]          tx_q;
  logic [23:0]          ty_q;
  logic [23:0]          qop_q;
  logic [7:0][23:0]     hits_q;

  logic                 arrival;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic [3:0]           beat_index;
  logic                 in_order;
  logic                 restart;
  logic                 store;
  logic                 complete;
  logic [3:0]           drop_count;
  logic                 full_next;
  logic                 skid_next;

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= trk_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    data_q <= {trk_data[63:60], trk_data[47:0]};
  end

  // BEAT SELECTION
  // A beat that arrives while the buffer is full waits in the skid register,
  // which is drained before the next arrival can be accepted.
  assign arrival = valid_q && offered_q;
  assign beat_valid = !full_q && (skid_valid_q || arrival);
  assign beat = skid_valid_q ? skid_data_q : data_q;
  assign beat_index = beat[51:48];

  // PARSER
  assign in_order = (beat_index == {1'b0, expect_q});
  assign restart = (beat_index == 4'd0);
  assign store = beat_valid && (in_order || restart);
  assign complete = beat_valid && in_order && (expect_q == 3'd7);

  always_comb begin
    drop_count = 4'd0;
    if (beat_valid && !in_order) begin
      drop_count = restart ? {1'b0, expect_q} : ({1'b0, expect_q} + 4'd1);
    end
  end

  assign full_next = complete || (full_q && !packet_taken);
  assign skid_next = full_q ? (skid_valid_q || arrival) : 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      expect_q <= 3'd0;
      full_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
      dropped_q <= 32'd0;
    end else begin
      full_q <= full_next;
      skid_valid_q <= skid_next;
      ready_q <= run && !full_next;
      accepted_q <= complete;
      dropped_q <= dropped_q + 32'(drop_count);

      if (store) begin
        expect_q <= beat_index[2:0] + 3'd1;
      end else if (beat_valid) begin
        expect_q <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (arrival && full_q && !skid_valid_q) begin
      skid_data_q <= data_q;
    end
  end

  // The ready flop and the pin register let exactly one beat arrive after the
  // buffer fills. It waits in the skid register and is parsed in the first
  // cycle after the packet is taken, before ready can rise again.
  always_ff @(posedge clk_core) begin
    if (!reset_core) begin
      assert (!(arrival && skid_valid_q));
    end
  end

  // PACKET BUFFER
  always_ff @(posedge clk_core) begin
    if (store) begin
      case (beat_index[2:0])
        3'd0: begin
          id_q <= beat[15:0];
        end
        3'd1: begin
          x_q <= beat[23:0];
          y_q <= beat[47:24];
        end
        3'd2: begin
          tx_q <= beat[23:0];
          ty_q <= beat[47:24];
        end
        3'd3: begin
          qop_q <= beat[23:0];
        end
        default: begin
          hits_q[{beat_index[1:0], 1'b0}] <= beat[23:0];
          hits_q[{beat_index[1:0], 1'b1}] <= beat[47:24];
        end
      endcase
    end
  end

  // OUTPUTS
  assign trk_ready = ready_q;
  assign packet_ready = full_q;
  assign packet_id = id_q;
  assign packet_x = x_q;
  assign packet_y = y_q;
  assign packet_tx = tx_q;
  assign packet_ty = ty_q;
  assign packet_qop = qop_q;
  assign packet_hits = hits_q;
  assign packet_accepted = accepted_q;
  assign dropped_beats = dropped_q;

endmodule
