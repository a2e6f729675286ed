// Wallace reduction of addend rows to a smaller set of rows with the same sum.
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > OUT_ROWS) begin
        count = (count / 3) * 2 + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // LEVELS OF FULL ADDERS
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);
    wire [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_input
      assign level_rows = rows;
    end else begin : gen_adders
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : gen_group
        wire [WIDTH-1:0] a;
        wire [WIDTH-1:0] b;
        wire [WIDTH-1:0] c;
        wire [WIDTH-1:0] majority;

        assign a = gen_level[level - 1].level_rows[3 * group];
        assign b = gen_level[level - 1].level_rows[3 * group + 1];
        assign c = gen_level[level - 1].level_rows[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign level_rows[2 * group] = a ^ b ^ c;
        assign level_rows[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 3 * PREVIOUS_GROUPS; rest < PREVIOUS; rest++) begin : gen_pass
        assign level_rows[rest - PREVIOUS_GROUPS] = gen_level[level - 1].level_rows[rest];
      end
    end
  end

  // Missing rows are zero
  assign reduced = (OUT_ROWS * WIDTH)'(gen_level[LEVELS].level_rows);

endmodule
