// Shared parameters, formats and the kernel ROM bundle layout of the engine.
package tfe_pkg;

  // SIZING
  localparam int LANES = 3;
  localparam int CONTEXTS = 8;
  localparam int WORD_BITS = 24;
  localparam int ACC_BITS = 48;
  localparam int RF_ENTRIES = 16;
  localparam int RF_READ_PORTS = 8;
  localparam int RF_WRITE_PORTS = 4;
  localparam int VERSION = 2;

  // OPERAND BUS CODES
  localparam logic [3:0] BUS_R0 = 4'd0;
  localparam logic [3:0] BUS_M0 = 4'd8;
  localparam logic [3:0] BUS_M1 = 4'd9;
  localparam logic [3:0] BUS_M2 = 4'd10;
  localparam logic [3:0] BUS_M3 = 4'd11;
  localparam logic [3:0] BUS_H = 4'd12;
  localparam logic [3:0] BUS_K0 = 4'd13;
  localparam logic [3:0] BUS_K1 = 4'd14;
  localparam logic [3:0] BUS_P = 4'd15;

  // WRITER SOURCE CODES
  localparam logic [3:0] SRC_LANE0 = 4'd0;
  localparam logic [3:0] SRC_DIVIDER = 4'd8;
  localparam logic [3:0] SRC_INTERPOLATOR = 4'd9;
  localparam logic [3:0] SRC_M0 = 4'd10;
  localparam logic [3:0] SRC_M1 = 4'd11;
  localparam logic [3:0] SRC_M2 = 4'd12;
  localparam logic [3:0] SRC_M3 = 4'd13;

  // LANE OPERATIONS
  localparam logic [1:0] LANE_NOP = 2'd0;
  localparam logic [1:0] LANE_FIRST = 2'd1;
  localparam logic [1:0] LANE_ACCUMULATE = 2'd2;

  // PLANE PARAMETERS ON BUS P
  localparam logic [2:0] PARAM_STEP = 3'd0;
  localparam logic [2:0] PARAM_HALF = 3'd1;
  localparam logic [2:0] PARAM_SIXTH = 3'd2;
  localparam logic [2:0] PARAM_VARIANCE = 3'd3;
  localparam logic [2:0] PARAM_Z = 3'd4;
  localparam logic [2:0] PARAM_AXIS = 3'd5;
  localparam logic [2:0] PARAM_OTHER = 3'd6;
  localparam logic [2:0] PARAM_REFERENCE = 3'd7;

  // KERNELS
  localparam logic [1:0] KERNEL_SEED = 2'd0;
  localparam logic [1:0] KERNEL_STEP = 2'd1;
  localparam logic [1:0] KERNEL_PLANE = 2'd2;
  localparam logic [1:0] KERNEL_FINAL = 2'd3;

  // RESULT FLAGS
  localparam int FLAG_SATURATION = 0;
  localparam int FLAG_DIVIDER = 1;
  localparam int FLAG_PARITY = 2;
  localparam int FLAG_OUT_OF_GRID = 3;

  // KERNEL ROM BUNDLE
  typedef struct packed {
    logic [1:0] op;
    logic last;
    logic negate;
    logic [3:0] a;
    logic [3:0] b;
    logic [5:0] shift;
    logic [2:0] stage;
  } lane_field_t;

  typedef struct packed {
    logic start;
    logic sqrt;
    logic [3:0] a;
    logic [3:0] b;
    logic [5:0] scale;
    logic [2:0] stage;
  } divider_field_t;

  typedef struct packed {
    logic start;
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] z;
    logic [2:0] stage;
  } interpolator_field_t;

  typedef struct packed {
    logic enable;
    logic [3:0] address;
    logic [3:0] source;
  } rf_write_field_t;

  typedef struct packed {
    logic enable;
    logic [2:0] stage;
    logic plane_word;
    logic [3:0] word;
  } store_read_field_t;

  typedef struct packed {
    logic enable_lo;
    logic [3:0] source_lo;
    logic enable_hi;
    logic [3:0] source_hi;
    logic [2:0] stage;
    logic [3:0] word;
  } store_write_field_t;

  typedef struct packed {
    lane_field_t [LANES-1:0] lane;
    divider_field_t divider;
    interpolator_field_t interpolator;
    logic [RF_READ_PORTS-1:0][3:0] read_address;
    rf_write_field_t [RF_WRITE_PORTS-1:0] rf_write;
    store_read_field_t [1:0] store_read;
    store_write_field_t [1:0] store_write;
    logic [3:0] k0;
    logic [3:0] k1;
    logic [2:0] param;
  } bundle_t;

endpackage
