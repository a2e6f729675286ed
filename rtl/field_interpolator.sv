// Trilinear field interpolator over eight corner-parity banks, one component per cycle.
module field_interpolator (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // Evaluation request, operand cycle
  input logic start,
  input logic [23:0] operand_x,
  input logic [23:0] operand_y,
  input logic [23:0] operand_z,
  input logic [2:0] op_context,
  input logic op_live,

  // Grid geometry, static while tracks are in flight
  input logic [23:0] origin_x,
  input logic [23:0] origin_y,
  input logic [23:0] origin_z,
  input logic [4:0] shift_x,
  input logic [4:0] shift_y,
  input logic [4:0] shift_z,

  // Field map write, only while the engine is stopped
  input logic map_write,
  input logic [10:0] map_index,
  input logic [63:0] map_data,

  output logic [23:0] result,
  output logic result_valid,
  output logic result_parity_error,
  output logic result_out_of_grid,
  output logic [2:0] result_context,
  output logic result_live
);

  localparam int PRODUCT_ROWS = 6;

  // OPERAND REGISTERS
  logic operand_clock;
  logic [2:0][23:0] position_q;
  logic valid_o_q;
  logic [2:0] context_o_q;
  logic live_o_q;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(start || reset),
    .test_enable(test_enable),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    position_q <= {operand_z, operand_y, operand_x};
    context_o_q <= op_context;
    live_o_q <= op_live;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_o_q <= 1'b0;
    end else begin
      valid_o_q <= start;
    end
  end

  // GRID GEOMETRY
  // Local copies of the static geometry keep the configuration registers,
  // which sit at the far side of the block, out of the offset path.
  logic [2:0][23:0] origin_q;
  logic [2:0][4:0] shift_q;

  always_ff @(posedge clk) begin
    origin_q <= {origin_z, origin_y, origin_x};
    shift_q <= {shift_z, shift_y, shift_x};
  end

  // OFFSET FROM THE ORIGIN
  logic [2:0][24:0] relative;

  for (genvar k = 0; k < 3; k++) begin : gen_offset
    prefix_adder #(
      .WIDTH(25)
    ) u_subtract (
      .a({position_q[k][23], position_q[k]}),
      .b(~{origin_q[k][23], origin_q[k]}),
      .carry_in(1'b1),
      .sum(relative[k])
    );
  end

  // ADDRESS STAGE
  logic [2:0] half_x;
  logic [2:0] half_y;
  logic [1:0] half_z;
  logic [2:0] next_x;
  logic [2:0] next_y;
  logic [1:0] next_z;
  logic [12:0] fraction_x;
  logic [12:0] fraction_y;
  logic [12:0] fraction_z;
  logic odd_x;
  logic odd_y;
  logic odd_z;
  logic outside_x;
  logic outside_y;
  logic outside_z;
  logic [7:0] map_bank;

  field_axis #(
    .INDEX_BITS(4),
    .LIMIT(14)
  ) u_axis_x (
    .relative(relative[0]),
    .shift(shift_q[0]),
    .half(half_x),
    .half_next(next_x),
    .odd(odd_x),
    .fraction(fraction_x),
    .outside(outside_x)
  );

  field_axis #(
    .INDEX_BITS(4),
    .LIMIT(14)
  ) u_axis_y (
    .relative(relative[1]),
    .shift(shift_q[1]),
    .half(half_y),
    .half_next(next_y),
    .odd(odd_y),
    .fraction(fraction_y),
    .outside(outside_y)
  );

  field_axis #(
    .INDEX_BITS(3),
    .LIMIT(6)
  ) u_axis_z (
    .relative(relative[2]),
    .shift(shift_q[2]),
    .half(half_z),
    .half_next(next_z),
    .odd(odd_z),
    .fraction(fraction_z),
    .outside(outside_z)
  );

  // Map index is ix + 16 * iy + 256 * iz
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      map_bank[bank] = {map_index[8], map_index[4], map_index[0]} == 3'(bank);
    end
  end

  // ADDRESS REGISTERS
  // Map writes skip the offset stage and load these registers directly.
  logic address_clock;
  logic [2:0] half_x_q;
  logic [2:0] half_y_q;
  logic [1:0] half_z_q;
  logic [2:0] next_x_q;
  logic [2:0] next_y_q;
  logic [1:0] next_z_q;
  logic [12:0] fraction_x_q;
  logic [12:0] fraction_y_q;
  logic [12:0] fraction_z_q;
  logic odd_x_q;
  logic odd_y_q;
  logic odd_z_q;
  logic outside_a_q;
  logic [2:0] context_a_q;
  logic live_a_q;
  logic [63:0] map_data_q;
  logic valid_a_q;
  logic [7:0] bank_enable_q;
  logic [7:0] bank_write_q;

  clock_gate u_gate_address (
    .clk(clk),
    .enable(valid_o_q || map_write || reset),
    .test_enable(test_enable),
    .gated_clock(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (map_write) begin
      half_x_q <= map_index[3:1];
      half_y_q <= map_index[7:5];
      half_z_q <= map_index[10:9];
      next_x_q <= map_index[3:1];
      next_y_q <= map_index[7:5];
      next_z_q <= map_index[10:9];
    end else begin
      half_x_q <= half_x;
      half_y_q <= half_y;
      half_z_q <= half_z;
      next_x_q <= next_x;
      next_y_q <= next_y;
      next_z_q <= next_z;
    end
    fraction_x_q <= fraction_x;
    fraction_y_q <= fraction_y;
    fraction_z_q <= fraction_z;
    odd_x_q <= odd_x;
    odd_y_q <= odd_y;
    odd_z_q <= odd_z;
    outside_a_q <= outside_x || outside_y || outside_z;
    context_a_q <= context_o_q;
    live_a_q <= live_o_q;
    map_data_q <= map_data;
  end

  // The engine is stopped during map writes, so a write never meets a read
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a_q <= 1'b0;
      bank_enable_q <= '0;
      bank_write_q <= '0;
    end else begin
      valid_a_q <= valid_o_q;
      bank_enable_q <= {8{valid_o_q}} | ({8{map_write}} & map_bank);
      bank_write_q <= {8{map_write}} & map_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && map_write) && !(valid_o_q && map_write));
    end
  end

  // BANKS
  // On each axis a bank with parity bit 1 reads the half address and a bank
  // with parity bit 0 the next one, which differ only when the cell index is odd.
  logic [7:0][63:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    localparam logic [2:0] PARITY = 3'(b);
    logic [7:0] address;

    assign address[2:0] = PARITY[0] ? half_x_q : next_x_q;
    assign address[5:3] = PARITY[1] ? half_y_q : next_y_q;
    assign address[7:6] = PARITY[2] ? half_z_q : next_z_q;

    field_bank u_bank (
      .clk(clk),
      .enable(bank_enable_q[b]),
      .write_enable(bank_write_q[b]),
      .address(address),
      .write_data(map_data_q),
      .read_data(bank_data[b])
    );
  end

  // READ STAGE AND XY WEIGHTS
  logic valid_b_q;
  logic outside_b_q;
  logic [2:0] context_b_q;
  logic live_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_b_q <= 1'b0;
    end else begin
      valid_b_q <= valid_a_q;
    end
    outside_b_q <= outside_a_q;
    context_b_q <= context_a_q;
    live_b_q <= live_a_q;
  end

  // CORNER CAPTURE AND Z WEIGHTS
  logic corner_clock;
  logic [7:0][63:0] corner_q;
  logic [7:0][12:0] weight_q;
  logic outside_c_q;
  logic [2:0] context_c_q;
  logic live_c_q;

  clock_gate u_gate_corner (
    .clk(clk),
    .enable(valid_b_q || reset),
    .test_enable(test_enable),
    .gated_clock(corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    corner_q <= bank_data;
    outside_c_q <= outside_b_q;
    context_c_q <= context_b_q;
    live_c_q <= live_b_q;
  end

  field_weights u_weights (
    .clk(clk),
    .corner_clock(corner_clock),
    .fraction_x(fraction_x_q),
    .fraction_y(fraction_y_q),
    .fraction_z(fraction_z_q),
    .odd_x(odd_x_q),
    .odd_y(odd_y_q),
    .odd_z(odd_z_q),
    .weight_q(weight_q)
  );

  // COMPONENT SEQUENCE
  logic [2:0] select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
    end else begin
      select_q <= {select_q[1:0], valid_b_q};
    end
  end

  // PRODUCTS AND PARITY
  wire [7:0][62:0] corner_fields;
  logic [PRODUCT_ROWS-1:0][33:0] product_rows;
  wire [7:0] word_parity;
  logic [PRODUCT_ROWS-1:0][33:0] product_rows_q;
  logic valid_d_q;
  logic parity_d_q;
  logic outside_d_q;
  logic [2:0] context_d_q;
  logic live_d_q;

  for (genvar b = 0; b < 8; b++) begin : gen_corner
    assign corner_fields[b] = corner_q[b][62:0];
    assign word_parity[b] = ^corner_q[b];
  end

  field_products #(
    .OUT_ROWS(PRODUCT_ROWS)
  ) u_products (
    .corner(corner_fields),
    .select(select_q),
    .weight(weight_q),
    .reduced(product_rows)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_d_q <= 1'b0;
    end else begin
      valid_d_q <= |select_q;
    end
    product_rows_q <= product_rows;
    parity_d_q <= |word_parity;
    outside_d_q <= outside_c_q;
    context_d_q <= context_c_q;
    live_d_q <= live_c_q;
  end

  // SUM AND ROUND
  // The weights add up to 4096 within rounding, so the rounded sum stays
  // inside 22 bits and the 24-bit result never saturates.
  logic [1:0][33:0] sum_rows;
  logic [33:0] total;

  carry_save_tree #(
    .ROWS(PRODUCT_ROWS),
    .WIDTH(34),
    .OUT_ROWS(2)
  ) u_sum (
    .rows(product_rows_q),
    .reduced(sum_rows)
  );

  prefix_adder #(
    .WIDTH(34)
  ) u_round (
    .a(sum_rows[0]),
    .b(sum_rows[1]),
    .carry_in(1'b0),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_parity_error <= 1'b0;
      result_out_of_grid <= 1'b0;
      result_context <= '0;
      result_live <= 1'b0;
    end else begin
      result_valid <= valid_d_q;
      result_parity_error <= parity_d_q;
      result_out_of_grid <= outside_d_q;
      result_context <= context_d_q;
      result_live <= live_d_q;
    end
    result <= {{2{total[33]}}, total[33:12]};
  end

endmodule
