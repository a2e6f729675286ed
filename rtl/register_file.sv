// Operand register file of 16 words, eight read ports and four write ports.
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

  // READ PORTS
  // The entry is selected after the address register, in the operand cycle. The entries then
  // already hold every write of the read cycle, so no write-to-read bypass is needed.
  for (genvar port = 0; port < RF_READ_PORTS; port++) begin : gen_read
    logic [RF_ENTRIES-1:0] select_q;    // read address, one-hot
    logic [WORD_BITS-1:0] selected;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < RF_ENTRIES; entry++) begin
        select_q[entry] <= read_address[port] == 4'(entry);
      end
    end

    always_comb begin
      selected = '0;
      for (int entry = 0; entry < RF_ENTRIES; entry++) begin
        selected = selected | (entries_q[entry] & {WORD_BITS{select_q[entry]}});
      end
    end

    assign read_data[port] = selected;
  end

endmodule
