// Operand buses, unit operand selection and writer data selection of the track engine.
module operand_network
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // BUNDLE, ISSUE CYCLE
  input  bundle_t bundle,

  // BUS SOURCES
  input  logic [RF_READ_PORTS-1:0][23:0] register_read_data,
  input  logic [23:0] bus_m0,
  input  logic [23:0] bus_m1,
  input  logic [23:0] bus_m2,
  input  logic [23:0] bus_m3,
  input  logic [23:0] bus_h,
  input  logic [23:0] param_bus,

  // UNIT RESULTS
  input  logic [LANES-1:0][23:0] lane_result,
  input  logic [23:0] divider_result,
  input  logic [23:0] interpolator_result,

  // LOAD DATA
  input  logic store_load_select,
  input  logic [1:0][63:0] store_load_data,

  // UNIT OPERANDS, OPERAND CYCLE
  output logic [LANES-1:0][23:0] lane_operand_a,
  output logic [LANES-1:0][23:0] lane_operand_b,
  output logic [23:0] divider_operand_a,
  output logic [23:0] divider_operand_b,
  output logic [23:0] interpolator_x,
  output logic [23:0] interpolator_y,
  output logic [23:0] interpolator_z,

  // WRITER DATA, ISSUE CYCLE
  output logic [RF_WRITE_PORTS-1:0][23:0] register_write_data,
  output logic [1:0][63:0] store_write_data
);

  // SIXTEEN-WAY SELECT
  // Written as a decoded AND-OR, which maps to fewer cells than an indexed mux tree.
  function automatic logic [23:0] pick(input logic [3:0] select, input logic [15:0][23:0] source);
    logic [23:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value | (source[i] & {24{select == 4'(i)}});
    end
    return value;
  endfunction

  // CONSTANT BUSES
  localparam logic [383:0] CONSTANT_BITS = kernel_table_pkg::CONSTANT_TABLE;

  logic [23:0] constant_0_q;
  logic [23:0] constant_1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      constant_0_q <= '0;
      constant_1_q <= '0;
    end else begin
      constant_0_q <= CONSTANT_BITS[24 * bundle.k0 +: 24];
      constant_1_q <= CONSTANT_BITS[24 * bundle.k1 +: 24];
    end
  end

  // OPERAND BUSES
  logic [15:0][23:0] operand_bus;

  always_comb begin
    for (int p = 0; p < RF_READ_PORTS; p++) begin
      operand_bus[p] = register_read_data[p];
    end
    operand_bus[BUS_M0] = bus_m0;
    operand_bus[BUS_M1] = bus_m1;
    operand_bus[BUS_M2] = bus_m2;
    operand_bus[BUS_M3] = bus_m3;
    operand_bus[BUS_H] = bus_h;
    operand_bus[BUS_K0] = constant_0_q;
    operand_bus[BUS_K1] = constant_1_q;
    operand_bus[BUS_P] = param_bus;
  end

  // OPERAND SELECTS
  // Selects are taken from the bundle at issue and applied in the operand cycle, when every bus
  // holds the value that the bundle asked for.
  logic [LANES-1:0][3:0] lane_select_a_q;
  logic [LANES-1:0][3:0] lane_select_b_q;
  logic [3:0] divider_select_a_q;
  logic [3:0] divider_select_b_q;
  logic [3:0] interpolator_select_x_q;
  logic [3:0] interpolator_select_y_q;
  logic [3:0] interpolator_select_z_q;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane_select
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_select_a_q[k] <= '0;
        lane_select_b_q[k] <= '0;
      end else begin
        lane_select_a_q[k] <= bundle.lane[k].a;
        lane_select_b_q[k] <= bundle.lane[k].b;
      end
    end

    assign lane_operand_a[k] = pick(lane_select_a_q[k], operand_bus);
    assign lane_operand_b[k] = pick(lane_select_b_q[k], operand_bus);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      divider_select_a_q <= '0;
      divider_select_b_q <= '0;
      interpolator_select_x_q <= '0;
      interpolator_select_y_q <= '0;
      interpolator_select_z_q <= '0;
    end else begin
      divider_select_a_q <= bundle.divider.a;
      divider_select_b_q <= bundle.divider.b;
      interpolator_select_x_q <= bundle.interpolator.x;
      interpolator_select_y_q <= bundle.interpolator.y;
      interpolator_select_z_q <= bundle.interpolator.z;
    end
  end

  assign divider_operand_a = pick(divider_select_a_q, operand_bus);
  assign divider_operand_b = pick(divider_select_b_q, operand_bus);
  assign interpolator_x = pick(interpolator_select_x_q, operand_bus);
  assign interpolator_y = pick(interpolator_select_y_q, operand_bus);
  assign interpolator_z = pick(interpolator_select_z_q, operand_bus);

  // WRITER SOURCES
  logic [15:0][23:0] writer_source;

  always_comb begin
    writer_source = '0;
    for (int k = 0; k < LANES; k++) begin
      writer_source[SRC_LANE0 + 4'(k)] = lane_result[k];
    end
    writer_source[SRC_DIVIDER] = divider_result;
    writer_source[SRC_INTERPOLATOR] = interpolator_result;
    writer_source[SRC_M0] = bus_m0;
    writer_source[SRC_M1] = bus_m1;
    writer_source[SRC_M2] = bus_m2;
    writer_source[SRC_M3] = bus_m3;
  end

  for (genvar w = 0; w < RF_WRITE_PORTS; w++) begin : gen_register_write
    assign register_write_data[w] = pick(bundle.rf_write[w].source, writer_source);
  end

  for (genvar b = 0; b < 2; b++) begin : gen_store_write
    logic [63:0] kernel_data;

    assign kernel_data = {16'h0000, pick(bundle.store_write[b].source_hi, writer_source),
        pick(bundle.store_write[b].source_lo, writer_source)};
    assign store_write_data[b] = store_load_select ? store_load_data[b] : kernel_data;
  end

endmodule
