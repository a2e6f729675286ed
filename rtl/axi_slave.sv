// AXI4-Lite slave of the configuration space, one transaction at a time.
module axi_slave (
  input  logic        clk_cfg,
  input  logic        reset_cfg,

  // AXI4-LITE PORTS
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CROSSING
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        link_ready,
  input  logic        link_abort,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WRITE = 3'd1;
  localparam logic [2:0] STATE_READ = 3'd2;
  localparam logic [2:0] STATE_WAIT = 3'd3;
  localparam logic [2:0] STATE_WRITE_RESPONSE = 3'd4;
  localparam logic [2:0] STATE_READ_RESPONSE = 3'd5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // pin registers
  logic        awvalid_q;
  logic [15:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [15:0] araddr_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // transaction
  logic [2:0]  state_q;
  logic        aw_check_q;       // awready was offered last cycle
  logic        w_check_q;
  logic        ar_check_q;
  logic        have_address_q;
  logic        have_data_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;
  logic        strobe_full_q;
  logic        abort_q;
  logic        write_won_q;      // last write went ahead of a waiting read

  logic aw_offer;
  logic w_offer;
  logic ar_offer;
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic part_taken;
  logic write_ready;
  logic read_ready;
  logic local_error;
  logic issue;

  // INPUT REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    awaddr_q <= axi_awaddr;
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr;
  end

  // ADDRESS AND DATA OFFERS
  // The ready outputs come from flops and the valid inputs are seen one cycle
  // late, so each ready is a single-cycle offer. The transfer is confirmed in
  // the next cycle from the registered valid, which AXI holds until accepted.
  assign aw_offer = (state_q == STATE_WRITE) && !have_address_q && awvalid_q && !awready_q && !aw_check_q && link_ready;
  assign w_offer = (state_q == STATE_WRITE) && !have_data_q && wvalid_q && !wready_q && !w_check_q && link_ready;
  assign ar_offer = (state_q == STATE_READ) && !have_address_q && arvalid_q && !arready_q && !ar_check_q && link_ready;
  assign aw_taken = aw_check_q && awvalid_q;
  assign w_taken = w_check_q && wvalid_q;
  assign ar_taken = ar_check_q && arvalid_q;
  assign part_taken = have_address_q || have_data_q || awready_q || wready_q || arready_q || aw_check_q || w_check_q || ar_check_q;

  // ISSUE TO THE CROSSING
  assign write_ready = (state_q == STATE_WRITE) && have_address_q && have_data_q;
  assign read_ready = (state_q == STATE_READ) && have_address_q;
  assign local_error = abort_q || (write_q && !strobe_full_q);
  assign issue = (write_ready || read_ready) && !local_error && link_ready;

  assign request_valid = issue;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = data_q;

  // TRANSACTION STATE
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      state_q <= STATE_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_check_q <= 1'b0;
      w_check_q <= 1'b0;
      ar_check_q <= 1'b0;
      have_address_q <= 1'b0;
      have_data_q <= 1'b0;
      write_q <= 1'b0;
      abort_q <= 1'b0;
      write_won_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      awready_q <= aw_offer;
      wready_q <= w_offer;
      arready_q <= ar_offer;
      aw_check_q <= awready_q;
      w_check_q <= wready_q;
      ar_check_q <= arready_q;

      if (aw_taken || ar_taken) begin
        have_address_q <= 1'b1;
      end
      if (w_taken) begin
        have_data_q <= 1'b1;
      end

      // a core reset while part of the access is held here
      if (link_abort && part_taken) begin
        abort_q <= 1'b1;
      end

      case (state_q)
        STATE_IDLE: begin
          // A write and a read seen together: the write goes first, unless the
          // previous write already went ahead of this read.
          if ((awvalid_q || wvalid_q) && !(arvalid_q && write_won_q)) begin
            write_q <= 1'b1;
            write_won_q <= arvalid_q;
            state_q <= STATE_WRITE;
          end else if (arvalid_q) begin
            write_q <= 1'b0;
            write_won_q <= 1'b0;
            state_q <= STATE_READ;
          end
        end
        STATE_WRITE: begin
          if (write_ready && local_error) begin
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
            state_q <= STATE_WRITE_RESPONSE;
          end else if (issue) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_READ: begin
          if (read_ready && local_error) begin
            rvalid_q <= 1'b1;
            rresp_q <= RESP_SLVERR;
            state_q <= STATE_READ_RESPONSE;
          end else if (issue) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (response_valid && write_q) begin
            bvalid_q <= 1'b1;
            bresp_q <= response_error ? RESP_SLVERR : RESP_OKAY;
            state_q <= STATE_WRITE_RESPONSE;
          end else if (response_valid) begin
            rvalid_q <= 1'b1;
            rresp_q <= response_error ? RESP_SLVERR : RESP_OKAY;
            state_q <= STATE_READ_RESPONSE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            have_address_q <= 1'b0;
            have_data_q <= 1'b0;
            abort_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            have_address_q <= 1'b0;
            abort_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // captured address and data
  always_ff @(posedge clk_cfg) begin
    if (aw_taken) begin
      address_q <= awaddr_q;
    end else if (ar_taken) begin
      address_q <= araddr_q;
    end

    if (w_taken) begin
      data_q <= wdata_q;
      strobe_full_q <= (wstrb_q == 4'hF);
    end
  end

  // read data, zero with SLVERR
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      rdata_q <= 32'd0;
    end else if ((state_q == STATE_WAIT) && response_valid && !write_q) begin
      rdata_q <= response_error ? 32'd0 : response_data;
    end else if ((state_q == STATE_READ) && read_ready && local_error) begin
      rdata_q <= 32'd0;
    end
  end

  // OUTPUTS
  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;

endmodule
