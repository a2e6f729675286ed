// Four-phase request and acknowledge crossing between the AXI slave and the configuration registers.
module config_crossing (
  // CFG SIDE
  input  logic        clk_cfg,
  input  logic        reset_cfg,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        link_ready,        // both halves idle, no reset pending
  output logic        link_abort,        // a core reset is visible
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        reset_core,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  output logic        cfg_reset_seen     // a cfg reset is visible
);

  localparam logic [1:0] CFG_IDLE = 2'd0;
  localparam logic [1:0] CFG_REQUEST = 2'd1;
  localparam logic [1:0] CFG_RELEASE = 2'd2;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_ACK = 2'd2;

  // cfg domain
  logic [1:0]  cfg_state_q;
  logic        request_q;
  logic        request_write_q;
  logic [15:0] request_address_q;
  logic [31:0] request_data_q;
  logic        cfg_mark_q;         // cfg reset, held until the core echoes it
  logic        core_echo_q;        // echo of the core reset mark
  logic        response_valid_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        ack_seen;
  logic        core_mark_seen;
  logic        cfg_echo_seen;
  logic        request_start;
  logic        response_take;

  // core domain
  logic [1:0]  core_state_q;
  logic        ack_q;
  logic        armed_q;            // request seen low since the core reset
  logic        core_mark_q;        // core reset, held until cfg echoes it
  logic        cfg_echo_q;         // echo of the cfg reset mark
  logic        access_valid_q;
  logic        access_write_q;
  logic [15:0] access_address_q;
  logic [31:0] access_data_q;
  logic        access_error_q;
  logic [31:0] access_rdata_q;
  logic        request_seen;
  logic        cfg_mark_seen;
  logic        core_echo_seen;
  logic        access_take;

  // SYNCHRONIZERS INTO CFG
  synchronizer u_ack_sync (
    .clk      (clk_cfg),
    .data_in  (ack_q),
    .data_out (ack_seen)
  );

  synchronizer u_core_reset_sync (
    .clk      (clk_cfg),
    .data_in  (core_mark_q),
    .data_out (core_mark_seen)
  );

  synchronizer u_cfg_echo_sync (
    .clk      (clk_cfg),
    .data_in  (cfg_echo_q),
    .data_out (cfg_echo_seen)
  );

  // SYNCHRONIZERS INTO CORE
  synchronizer u_request_sync (
    .clk      (clk_core),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  synchronizer u_cfg_reset_sync (
    .clk      (clk_core),
    .data_in  (cfg_mark_q),
    .data_out (cfg_mark_seen)
  );

  synchronizer u_core_echo_sync (
    .clk      (clk_core),
    .data_in  (core_echo_q),
    .data_out (core_echo_seen)
  );

  // CFG HALF
  assign link_ready = (cfg_state_q == CFG_IDLE) && !ack_seen && !core_mark_seen && !cfg_mark_q && !cfg_echo_seen;
  assign link_abort = core_mark_seen;
  assign request_start = request_valid && link_ready;
  assign response_take = (cfg_state_q == CFG_REQUEST) && ack_seen && !core_mark_seen;

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      cfg_state_q <= CFG_IDLE;
      request_q <= 1'b0;
      cfg_mark_q <= 1'b1;
      core_echo_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      core_echo_q <= core_mark_seen;
      response_valid_q <= 1'b0;

      if (cfg_echo_seen) begin
        cfg_mark_q <= 1'b0;
      end

      case (cfg_state_q)
        CFG_IDLE: begin
          if (request_start) begin
            request_q <= 1'b1;
            cfg_state_q <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (core_mark_seen) begin
            request_q <= 1'b0;
            response_valid_q <= 1'b1;
            response_error_q <= 1'b1;
            cfg_state_q <= CFG_RELEASE;
          end else if (ack_seen) begin
            request_q <= 1'b0;
            response_valid_q <= 1'b1;
            response_error_q <= access_error_q;
            cfg_state_q <= CFG_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // The held request fields have no reset. The core half may already see the
  // request level when a cfg reset clears it, and must still read intact data.
  always_ff @(posedge clk_cfg) begin
    if (request_start) begin
      request_write_q <= request_write;
      request_address_q <= request_address;
      request_data_q <= request_data;
    end
  end

  // response data from the core half, stable while ack is high
  always_ff @(posedge clk_cfg) begin
    if (response_take) begin
      response_data_q <= access_rdata_q;
    end
  end

  assign response_valid = response_valid_q;
  assign response_error = response_error_q;
  assign response_data = response_data_q;

  // CORE HALF
  // The core reset mark falls only after the request has been seen low since
  // the reset, so a request held across a core reset is never taken again.
  assign access_take = (core_state_q == CORE_IDLE) && request_seen && !cfg_mark_seen && !core_mark_q;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      core_state_q <= CORE_IDLE;
      ack_q <= 1'b0;
      armed_q <= 1'b0;
      core_mark_q <= 1'b1;
      cfg_echo_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      cfg_echo_q <= cfg_mark_seen;
      access_valid_q <= access_take;

      if (!request_seen) begin
        armed_q <= 1'b1;
      end

      if (core_echo_seen && armed_q) begin
        core_mark_q <= 1'b0;
      end

      case (core_state_q)
        CORE_IDLE: begin
          if (access_take) begin
            core_state_q <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            ack_q <= 1'b1;
            core_state_q <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_q <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // request capture from the held cfg fields
  always_ff @(posedge clk_core) begin
    if (access_take) begin
      access_write_q <= request_write_q;
      access_address_q <= request_address_q;
      access_data_q <= request_data_q;
    end
  end

  // Held response fields have no reset, for the same reason as the request.
  always_ff @(posedge clk_core) begin
    if ((core_state_q == CORE_BUSY) && access_done) begin
      access_error_q <= access_error;
      access_rdata_q <= access_rdata;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_data = access_data_q;
  assign cfg_reset_seen = cfg_mark_seen;

endmodule
