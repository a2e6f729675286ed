// Operand register file of 16 words, eight registered read ports and four write ports.
module register_file
  import tfe_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic [RF_READ_PORTS-1:0][3:0] read_address,
  output logic [RF_READ_PORTS-1:0][WORD_BITS-1:0] read_data,
  input logic [RF_WRITE_PORTS-1:0] write_enable,
  input logic [RF_WRITE_PORTS-1:0][3:0] write_address,
  input logic [RF_WRITE_PORTS-1:0][WORD_BITS-1:0] write_data
);

  logic [RF_ENTRIES-1:0][WORD_BITS-1:0] entries_q;

  // WRITE PORTS
  // At most one port writes an entry, so the ports are merged with an OR
  logic [RF_ENTRIES-1:0] entry_written;
  logic [RF_ENTRIES-1:0][WORD_BITS-1:0] entry_data;

  for (genvar entry = 0; entry < RF_ENTRIES; entry++) begin : gen_entry
    logic [RF_WRITE_PORTS-1:0] select;
    logic [WORD_BITS-1:0] merged;

    always_comb begin
      merged = '0;
      for (int port = 0; port < RF_WRITE_PORTS; port++) begin
        select[port] = write_enable[port] && write_address[port] == 4'(entry);
        merged = merged | (write_data[port] & {WORD_BITS{select[port]}});
      end
    end

    assign entry_written[entry] = |select;
    assign entry_data[entry] = merged;

    // The kernel generator never lets two ports write one entry in a cycle
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ((select & (select - 1'b1)) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RF_ENTRIES; entry++) begin
      if (entry_written[entry]) begin
        entries_q[entry] <= entry_data[entry];
      end
    end
  end

  // READ PORTS WITH WRITE BYPASS
  logic [RF_READ_PORTS-1:0] bypassed;
  logic [RF_READ_PORTS-1:0][WORD_BITS-1:0] forwarded;
  logic [RF_READ_PORTS-1:0][WORD_BITS-1:0] stored;

  for (genvar port = 0; port < RF_READ_PORTS; port++) begin : gen_read
    logic [RF_WRITE_PORTS-1:0] match;
    logic [WORD_BITS-1:0] merged;
    logic [WORD_BITS-1:0] selected;

    always_comb begin
      merged = '0;
      for (int writer = 0; writer < RF_WRITE_PORTS; writer++) begin
        match[writer] = write_enable[writer] && write_address[writer] == read_address[port];
        merged = merged | (write_data[writer] & {WORD_BITS{match[writer]}});
      end
    end

    assign bypassed[port] = |match;
    assign forwarded[port] = merged;

    // One-hot selection keeps the read path an AND-OR per bit
    always_comb begin
      selected = '0;
      for (int entry = 0; entry < RF_ENTRIES; entry++) begin
        selected = selected | (entries_q[entry] & {WORD_BITS{read_address[port] == 4'(entry)}});
      end
    end

    assign stored[port] = selected;
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < RF_READ_PORTS; port++) begin
      if (bypassed[port]) begin
        read_data[port] <= forwarded[port];
      end else begin
        read_data[port] <= stored[port];
      end
    end
  end

endmodule
