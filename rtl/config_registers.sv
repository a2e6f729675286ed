// Configuration, status and counter registers, plane table and field-map write staging.
module config_registers
  import tfe_pkg::*;
(
  input  logic             clk_core,
  input  logic             reset_core,
  input  logic             scan_en,

  // ACCESS FROM THE CROSSING
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_address,   // held until the next access
  input  logic [31:0]      access_data,      // held until the next access
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_rdata,
  input  logic             cfg_reset_seen,

  // ENGINE STATE
  input  logic             stopped_empty,    // no context loaded, no batch, no result pending
  input  logic             batch_running,
  input  logic             packet_accepted,
  input  logic             packet_sent,
  input  logic [31:0]      dropped_beats,

  // CONFIGURATION
  output logic             run,
  output logic [15:0]      batch_idle,
  output logic [3:0]       plane_count,
  output logic [23:0]      z_reference,
  output logic [23:0]      grid_origin_x,
  output logic [23:0]      grid_origin_y,
  output logic [23:0]      grid_origin_z,
  output logic [4:0]       grid_shift_x,
  output logic [4:0]       grid_shift_y,
  output logic [4:0]       grid_shift_z,
  output logic [7:0][23:0] plane_z,
  output logic [7:0][23:0] plane_step,
  output logic [7:0][23:0] plane_half,
  output logic [7:0][23:0] plane_sixth,
  output logic [7:0][23:0] plane_variance,
  output logic [7:0][2:0]  plane_steps,
  output logic [7:0]       plane_axis,
  output logic [23:0]      chi2_cut,

  // FIELD MAP
  output logic             map_write,
  output logic [10:0]      map_index,
  output logic [63:0]      map_data
);

  // GLOBAL REGISTER WORDS
  localparam logic [3:0] REG_CAPABILITY = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_BATCH_IDLE = 4'd3;
  localparam logic [3:0] REG_PLANE_COUNT = 4'd4;
  localparam logic [3:0] REG_Z_REFERENCE = 4'd5;
  localparam logic [3:0] REG_GRID_ORIGIN_X = 4'd6;
  localparam logic [3:0] REG_GRID_ORIGIN_Y = 4'd7;
  localparam logic [3:0] REG_GRID_ORIGIN_Z = 4'd8;
  localparam logic [3:0] REG_GRID_SHIFT = 4'd9;
  localparam logic [3:0] REG_TRACKS_IN = 4'd10;
  localparam logic [3:0] REG_TRACKS_OUT = 4'd11;
  localparam logic [3:0] REG_DROPPED_BEATS = 4'd12;
  localparam logic [3:0] REG_CHI2_CUT = 4'd13;

  // PLANE REGISTER WORDS
  localparam logic [2:0] PLANE_Z = 3'd0;
  localparam logic [2:0] PLANE_STEP = 3'd1;
  localparam logic [2:0] PLANE_HALF = 3'd2;
  localparam logic [2:0] PLANE_SIXTH = 3'd3;
  localparam logic [2:0] PLANE_VARIANCE = 3'd4;
  localparam logic [2:0] PLANE_CONTROL = 3'd5;

  // RESET VALUES
  localparam logic [15:0] BATCH_IDLE_RESET = 16'd64;
  localparam logic [3:0] PLANE_COUNT_RESET = 4'd6;
  localparam logic [4:0] GRID_SHIFT_RESET = 5'd12;
  localparam logic [2:0] PLANE_STEPS_RESET = 3'd1;
  localparam logic [23:0] CHI2_CUT_RESET = 24'h7F_FFFF;

  localparam int GEOMETRY_REGISTERS = 7;    // PLANE_COUNT to GRID_SHIFT, CHI2_CUT

  localparam logic [31:0] CAPABILITY = {16'd0, 8'(VERSION), 4'(CONTEXTS), 4'(LANES)};

  // address fields
  logic        global_page;
  logic        plane_page;
  logic        field_page;
  logic [3:0]  global_index;
  logic [2:0]  plane_index;
  logic [2:0]  plane_offset;
  logic [10:0] field_index;
  logic        field_high;

  // decode
  logic        writable;
  logic        plane_count_ok;
  logic        grid_shift_ok;
  logic        plane_steps_ok;
  logic        global_write_ok;
  logic        write_ok;
  logic        read_ok;
  logic        pending_q;
  logic        commit_q;
  logic        error_q;

  // commit strobes
  logic        control_write;
  logic        geometry_write;
  logic [7:0]  plane_write;
  logic        low_write;
  logic        high_write;

  // registers
  logic        run_q;
  logic [15:0] batch_idle_q;
  logic [3:0]  plane_count_q;
  logic [23:0] z_reference_q;
  logic [23:0] grid_origin_x_q;
  logic [23:0] grid_origin_y_q;
  logic [23:0] grid_origin_z_q;
  logic [4:0]  grid_shift_x_q;
  logic [4:0]  grid_shift_y_q;
  logic [4:0]  grid_shift_z_q;
  logic [23:0] chi2_cut_q;
  logic [7:0][23:0] plane_z_q;
  logic [7:0][23:0] plane_step_q;
  logic [7:0][23:0] plane_half_q;
  logic [7:0][23:0] plane_sixth_q;
  logic [7:0][23:0] plane_variance_q;
  logic [7:0][2:0]  plane_steps_q;
  logic [7:0]       plane_axis_q;
  logic        staged_valid_q;
  logic [10:0] staged_index_q;
  logic [31:0] staged_low_q;
  logic        map_write_q;
  logic [31:0] tracks_in_q;
  logic [31:0] tracks_out_q;
  logic        done_q;
  logic        done_error_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        stopped_and_empty;

  logic        control_clock;
  logic [GEOMETRY_REGISTERS-1:0] geometry_clock;    // in geometry_select order
  logic        staging_clock;
  logic [GEOMETRY_REGISTERS-1:0] geometry_select;
  logic [23:0] load_data;         // access data, or zero in reset

  // ADDRESS DECODE
  assign global_page = (access_address[15:6] == 10'd0) && (access_address[5:2] <= REG_CHI2_CUT);
  assign plane_page = (access_address[15:8] == 8'h01) && (access_address[4:2] <= PLANE_CONTROL);
  assign field_page = (access_address[15:14] == 2'b10);
  assign global_index = access_address[5:2];
  assign plane_index = access_address[7:5];
  assign plane_offset = access_address[4:2];
  assign field_index = access_address[13:3];
  assign field_high = access_address[2];

  // WRITE AND READ RULES
  assign stopped_and_empty = !run_q && stopped_empty;
  assign writable = stopped_and_empty;
  assign plane_count_ok = (access_data[3:0] >= 4'd1) && (access_data[3:0] <= 4'd8);
  assign grid_shift_ok = (access_data[4:0] >= 5'd12) && (access_data[4:0] <= 5'd20)
                      && (access_data[12:8] >= 5'd12) && (access_data[12:8] <= 5'd20)
                      && (access_data[20:16] >= 5'd12) && (access_data[20:16] <= 5'd20);
  assign plane_steps_ok = (access_data[2:0] >= 3'd1) && (access_data[2:0] <= 3'd4);

  always_comb begin
    case (global_index)
      REG_CONTROL:       global_write_ok = 1'b1;
      REG_BATCH_IDLE:    global_write_ok = 1'b1;
      REG_PLANE_COUNT:   global_write_ok = writable && plane_count_ok;
      REG_Z_REFERENCE:   global_write_ok = writable;
      REG_GRID_ORIGIN_X: global_write_ok = writable;
      REG_GRID_ORIGIN_Y: global_write_ok = writable;
      REG_GRID_ORIGIN_Z: global_write_ok = writable;
      REG_GRID_SHIFT:    global_write_ok = writable && grid_shift_ok;
      REG_CHI2_CUT:      global_write_ok = writable;
      default:           global_write_ok = 1'b0;
    endcase
  end

  always_comb begin
    write_ok = 1'b0;
    if (global_page) begin
      write_ok = global_write_ok;
    end else if (plane_page) begin
      write_ok = writable && ((plane_offset != PLANE_CONTROL) || plane_steps_ok);
    end else if (field_page) begin
      write_ok = writable && (!field_high || (staged_valid_q && (staged_index_q == field_index)));
    end
  end

  assign read_ok = global_page || plane_page;

  // ACCESS PIPELINE
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pending_q <= 1'b0;
      commit_q <= 1'b0;
      error_q <= 1'b0;
      done_q <= 1'b0;
      done_error_q <= 1'b0;
      rdata_q <= 32'd0;
      map_write_q <= 1'b0;
    end else begin
      pending_q <= access_valid;
      commit_q <= access_valid && access_write && write_ok;
      error_q <= access_write ? !write_ok : !read_ok;
      done_q <= pending_q;
      map_write_q <= high_write;
      if (pending_q) begin
        done_error_q <= error_q;
        rdata_q <= (access_write || error_q) ? 32'd0 : read_value;
      end
    end
  end

  assign control_write = commit_q && global_page && ((global_index == REG_CONTROL) || (global_index == REG_BATCH_IDLE));
  assign geometry_write = commit_q && global_page
                       && (((global_index >= REG_PLANE_COUNT) && (global_index <= REG_GRID_SHIFT))
                           || (global_index == REG_CHI2_CUT));
  assign low_write = commit_q && field_page && !field_high;
  assign high_write = commit_q && field_page && field_high;

  // CONTROL GROUP
  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (control_write || reset_core),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset_core) begin
      run_q <= 1'b0;
      batch_idle_q <= BATCH_IDLE_RESET;
    end else if (global_index == REG_CONTROL) begin
      run_q <= access_data[0];
    end else begin
      batch_idle_q <= access_data[15:0];
    end
  end

  // GEOMETRY REGISTERS
  // Every register below has its own clock gate, which the reset also opens, and loads the access
  // data or its reset value. No register then needs a hold multiplexer.
  assign load_data = reset_core ? 24'd0 : access_data[23:0];

  assign geometry_select[0] = global_index == REG_PLANE_COUNT;
  assign geometry_select[1] = global_index == REG_Z_REFERENCE;
  assign geometry_select[2] = global_index == REG_GRID_ORIGIN_X;
  assign geometry_select[3] = global_index == REG_GRID_ORIGIN_Y;
  assign geometry_select[4] = global_index == REG_GRID_ORIGIN_Z;
  assign geometry_select[5] = global_index == REG_GRID_SHIFT;
  assign geometry_select[6] = global_index == REG_CHI2_CUT;

  for (genvar r = 0; r < GEOMETRY_REGISTERS; r++) begin : gen_geometry
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((geometry_write && geometry_select[r]) || reset_core),
      .test_enable (scan_en),
      .gated_clock (geometry_clock[r])
    );
  end

  always_ff @(posedge geometry_clock[0]) begin
    plane_count_q <= reset_core ? PLANE_COUNT_RESET : access_data[3:0];
  end

  always_ff @(posedge geometry_clock[1]) begin
    z_reference_q <= load_data;
  end

  always_ff @(posedge geometry_clock[2]) begin
    grid_origin_x_q <= load_data;
  end

  always_ff @(posedge geometry_clock[3]) begin
    grid_origin_y_q <= load_data;
  end

  always_ff @(posedge geometry_clock[4]) begin
    grid_origin_z_q <= load_data;
  end

  always_ff @(posedge geometry_clock[5]) begin
    grid_shift_x_q <= reset_core ? GRID_SHIFT_RESET : access_data[4:0];
    grid_shift_y_q <= reset_core ? GRID_SHIFT_RESET : access_data[12:8];
    grid_shift_z_q <= reset_core ? GRID_SHIFT_RESET : access_data[20:16];
  end

  always_ff @(posedge geometry_clock[6]) begin
    chi2_cut_q <= reset_core ? CHI2_CUT_RESET : access_data[23:0];
  end

  // PLANE TABLE, ONE GATE PER REGISTER
  for (genvar p = 0; p < 8; p++) begin : gen_plane
    logic [5:0]  plane_clock;    // indexed by plane offset
    logic [23:0] z_q;
    logic [23:0] step_q;
    logic [23:0] half_q;
    logic [23:0] sixth_q;
    logic [23:0] variance_q;
    logic [2:0]  steps_q;
    logic        axis_q;

    assign plane_write[p] = commit_q && plane_page && (plane_index == 3'(p));

    for (genvar r = 0; r < 6; r++) begin : gen_register
      clock_gate u_gate (
        .clk         (clk_core),
        .enable      ((plane_write[p] && (plane_offset == 3'(r))) || reset_core),
        .test_enable (scan_en),
        .gated_clock (plane_clock[r])
      );
    end

    always_ff @(posedge plane_clock[PLANE_Z]) begin
      z_q <= load_data;
    end

    always_ff @(posedge plane_clock[PLANE_STEP]) begin
      step_q <= load_data;
    end

    always_ff @(posedge plane_clock[PLANE_HALF]) begin
      half_q <= load_data;
    end

    always_ff @(posedge plane_clock[PLANE_SIXTH]) begin
      sixth_q <= load_data;
    end

    always_ff @(posedge plane_clock[PLANE_VARIANCE]) begin
      variance_q <= load_data;
    end

    always_ff @(posedge plane_clock[PLANE_CONTROL]) begin
      steps_q <= reset_core ? PLANE_STEPS_RESET : access_data[2:0];
      axis_q <= reset_core ? 1'b0 : access_data[4];
    end

    assign plane_z_q[p] = z_q;
    assign plane_step_q[p] = step_q;
    assign plane_half_q[p] = half_q;
    assign plane_sixth_q[p] = sixth_q;
    assign plane_variance_q[p] = variance_q;
    assign plane_steps_q[p] = steps_q;
    assign plane_axis_q[p] = axis_q;
  end

  // FIELD-MAP STAGING
  clock_gate u_staging_gate (
    .clk         (clk_core),
    .enable      (low_write || reset_core),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (reset_core) begin
      staged_index_q <= 11'd0;
      staged_low_q <= 32'd0;
    end else begin
      staged_index_q <= field_index;
      staged_low_q <= access_data;
    end
  end

  // A cfg reset also drops the staged half, so that a high half after either
  // reset needs a new low half.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      staged_valid_q <= 1'b0;
    end else if (cfg_reset_seen) begin
      staged_valid_q <= 1'b0;
    end else if (low_write) begin
      staged_valid_q <= 1'b1;
    end else if (high_write) begin
      staged_valid_q <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      tracks_in_q <= 32'd0;
      tracks_out_q <= 32'd0;
    end else begin
      if (packet_accepted) begin
        tracks_in_q <= tracks_in_q + 32'd1;
      end
      if (packet_sent) begin
        tracks_out_q <= tracks_out_q + 32'd1;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    if (plane_page) begin
      case (plane_offset)
        PLANE_Z:        read_value = {8'd0, plane_z_q[plane_index]};
        PLANE_STEP:     read_value = {8'd0, plane_step_q[plane_index]};
        PLANE_HALF:     read_value = {8'd0, plane_half_q[plane_index]};
        PLANE_SIXTH:    read_value = {8'd0, plane_sixth_q[plane_index]};
        PLANE_VARIANCE: read_value = {8'd0, plane_variance_q[plane_index]};
        default:        read_value = {27'd0, plane_axis_q[plane_index], 1'b0, plane_steps_q[plane_index]};
      endcase
    end else begin
      case (global_index)
        REG_CAPABILITY:    read_value = CAPABILITY;
        REG_CONTROL:       read_value = {31'd0, run_q};
        REG_STATUS:        read_value = {29'd0, staged_valid_q, batch_running, stopped_and_empty};
        REG_BATCH_IDLE:    read_value = {16'd0, batch_idle_q};
        REG_PLANE_COUNT:   read_value = {28'd0, plane_count_q};
        REG_Z_REFERENCE:   read_value = {8'd0, z_reference_q};
        REG_GRID_ORIGIN_X: read_value = {8'd0, grid_origin_x_q};
        REG_GRID_ORIGIN_Y: read_value = {8'd0, grid_origin_y_q};
        REG_GRID_ORIGIN_Z: read_value = {8'd0, grid_origin_z_q};
        REG_GRID_SHIFT:    read_value = {11'd0, grid_shift_z_q, 3'd0, grid_shift_y_q, 3'd0, grid_shift_x_q};
        REG_TRACKS_IN:     read_value = tracks_in_q;
        REG_TRACKS_OUT:    read_value = tracks_out_q;
        REG_CHI2_CUT:      read_value = {8'd0, chi2_cut_q};
        default:           read_value = dropped_beats;
      endcase
    end
  end

  // OUTPUTS
  assign access_done = done_q;
  assign access_error = done_error_q;
  assign access_rdata = rdata_q;

  assign run = run_q;
  assign batch_idle = batch_idle_q;
  assign plane_count = plane_count_q;
  assign z_reference = z_reference_q;
  assign grid_origin_x = grid_origin_x_q;
  assign grid_origin_y = grid_origin_y_q;
  assign grid_origin_z = grid_origin_z_q;
  assign grid_shift_x = grid_shift_x_q;
  assign grid_shift_y = grid_shift_y_q;
  assign grid_shift_z = grid_shift_z_q;
  assign plane_z = plane_z_q;
  assign plane_step = plane_step_q;
  assign plane_half = plane_half_q;
  assign plane_sixth = plane_sixth_q;
  assign plane_variance = plane_variance_q;
  assign plane_steps = plane_steps_q;
  assign plane_axis = plane_axis_q;
  assign chi2_cut = chi2_cut_q;

  assign map_write = map_write_q;
  assign map_index = staged_index_q;
  assign map_data = {access_data, staged_low_q};

endmodule
