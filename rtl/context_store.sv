// Context store of two register file banks with registered read data.
module context_store (
  input logic clk,
  input logic reset,
  input logic [1:0] read_enable,
  input logic [1:0][6:0] read_address,        // context * 16 + word
  output logic [1:0][63:0] read_data,
  input logic [1:0] write_enable,
  input logic [1:0][6:0] write_address,
  input logic [1:0][63:0] write_data,
  input logic [1:0][63:0] write_mask,
  output logic [23:0] bus_m0,
  output logic [23:0] bus_m1,
  output logic [23:0] bus_m2,
  output logic [23:0] bus_m3,
  output logic [23:0] bus_h
);

  // BANKS
  // Kernel accesses and the load and unload phases are merged ahead of these ports.
  logic [1:0][63:0] bank_data;

  context_bank u_bank_0 (
    .clk(clk),
    .reset(reset),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(bank_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0])
  );

  context_bank u_bank_1 (
    .clk(clk),
    .reset(reset),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(bank_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1])
  );

  // READ DATA REGISTERS
  // The registers load only in the cycle after a read and hold otherwise,
  // because the macro output is undefined after a cycle without a read.
  logic [1:0] read_pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= '0;
    end else begin
      read_pending_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_pending_q[bank]) begin
        read_data[bank] <= bank_data[bank];
      end
    end
  end

  // OPERAND BUSES
  assign bus_m0 = read_data[0][23:0];
  assign bus_m1 = read_data[0][47:24];
  assign bus_m2 = read_data[1][23:0];
  assign bus_m3 = read_data[1][47:24];
  assign bus_h = {read_data[0][55:48], read_data[1][63:48]};

endmodule
