// Result packet builder with a one-packet buffer in front of the output register.
module result_output (
  input  logic        clk_core,
  input  logic        reset_core,

  // UNLOAD PHASE
  output logic        space_available,
  input  logic        word_write,
  input  logic [1:0]  word_select,     // 0 bank0 word 8, 1 bank0 word 14, 2 bank1 word 14, 3 bank0 word 15
  input  logic [63:0] word_data,
  input  logic        packet_commit,
  input  logic [3:0]  packet_flags,
  input  logic [23:0] chi2_cut,        // static while a batch runs
  output logic        packet_sent,

  // RESULT STREAM
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_POSITION = 2'd1;
  localparam logic [1:0] WORD_SLOPE = 2'd2;

  // packet buffer
  logic        full_q;
  logic [1:0]  beat_q;
  logic [15:0] id_q;
  logic [3:0]  flags_q;
  logic [23:0] chi_square_q;
  logic [23:0] x_q;
  logic [23:0] y_q;
  logic [23:0] tx_q;
  logic [23:0] ty_q;
  logic [23:0] qop_q;

  // output register
  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;
  logic        sent_q;

  logic        advance;
  logic        chi2_over_cut;
  logic [63:0] next_beat;

  // PACKET BUFFER
  always_ff @(posedge clk_core) begin
    if (word_write && !full_q) begin
      case (word_select)
        WORD_ID: begin
          id_q <= word_data[63:48];
        end
        WORD_POSITION: begin
          x_q <= word_data[23:0];
          y_q <= word_data[47:24];
        end
        WORD_SLOPE: begin
          tx_q <= word_data[23:0];
          ty_q <= word_data[47:24];
        end
        default: begin
          qop_q <= word_data[23:0];
          chi_square_q <= word_data[47:24];
        end
      endcase
    end

    if (packet_commit && !full_q) begin
      flags_q <= packet_flags;
    end
  end

  // the unload phase writes only while space is available
  always_ff @(posedge clk_core) begin
    if (!reset_core) begin
      assert (!((word_write || packet_commit) && full_q));
    end
  end

  // BEAT FORMAT
  // The cut flag is decided from the buffered packet, which stays in place until its beat 3 has left.
  assign chi2_over_cut = $signed(chi_square_q) > $signed(chi2_cut);

  always_comb begin
    case (beat_q)
      2'd0:    next_beat = {4'd0, 12'd0, chi_square_q, 3'd0, chi2_over_cut, flags_q, id_q};
      2'd1:    next_beat = {4'd1, 12'd0, y_q, x_q};
      2'd2:    next_beat = {4'd2, 12'd0, ty_q, tx_q};
      default: next_beat = {4'd3, 12'd0, 24'd0, qop_q};
    endcase
  end

  // OUTPUT REGISTER
  // res_ready drives only the load enable of the output register. A registered
  // copy would come a cycle too late to stop a second transfer of one beat.
  assign advance = !valid_q || res_ready;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      full_q <= 1'b0;
      beat_q <= 2'd0;
      valid_q <= 1'b0;
      data_q <= 64'd0;
      last_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      sent_q <= valid_q && res_ready && last_q;

      if (advance) begin
        valid_q <= full_q;
        last_q <= full_q && (beat_q == 2'd3);
        if (full_q) begin
          data_q <= next_beat;
          beat_q <= beat_q + 2'd1;
        end
      end

      if (packet_commit && !full_q) begin
        full_q <= 1'b1;
      end else if (advance && full_q && (beat_q == 2'd3)) begin
        full_q <= 1'b0;
      end
    end
  end

  // OUTPUTS
  assign space_available = !full_q;
  assign packet_sent = sent_q;
  assign res_valid = valid_q;
  assign res_data = data_q;

endmodule
