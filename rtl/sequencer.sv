// Batch state machine, kernel issue and context bookkeeping of the track engine.
module sequencer
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // CONFIGURATION
  input  logic run,
  input  logic [15:0] batch_idle,
  input  logic [3:0] plane_count,
  input  logic [23:0] z_reference,
  input  logic [7:0][23:0] plane_z,
  input  logic [7:0][23:0] plane_step,
  input  logic [7:0][23:0] plane_half,
  input  logic [7:0][23:0] plane_sixth,
  input  logic [7:0][23:0] plane_variance,
  input  logic [7:0][2:0] plane_steps,
  input  logic [7:0] plane_axis,
  input  logic result_pending,
  output logic stopped_empty,
  output logic batch_running,

  // TRACK INPUT
  input  logic input_active,
  input  logic packet_valid,
  input  logic [15:0] packet_id,
  input  logic [23:0] packet_x,
  input  logic [23:0] packet_y,
  input  logic [23:0] packet_tx,
  input  logic [23:0] packet_ty,
  input  logic [23:0] packet_qop,
  input  logic [7:0][23:0] packet_hit,
  output logic packet_taken,

  // RESULT OUTPUT
  input  logic result_space,
  output logic result_word_write,
  output logic [1:0] result_word_select,
  output logic [63:0] result_word_data,
  output logic result_commit,
  output logic [3:0] result_flags,

  // BUNDLE AND PLANE PARAMETER
  output bundle_t bundle,
  output logic [23:0] param_bus,

  // LANE CONTROL, OPERAND CYCLE
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_first,
  output logic [LANES-1:0] lane_last,
  output logic [LANES-1:0] lane_negate,
  output logic [LANES-1:0][5:0] lane_shift,
  output logic [LANES-1:0][2:0] lane_context,
  output logic [LANES-1:0] lane_live,

  // DIVIDER CONTROL, OPERAND CYCLE
  output logic divider_start,
  output logic divider_sqrt,
  output logic [5:0] divider_scale,
  output logic [2:0] divider_context,
  output logic divider_live,

  // INTERPOLATOR CONTROL, OPERAND CYCLE
  output logic interpolator_start,
  output logic [2:0] interpolator_context,
  output logic interpolator_live,

  // CONTEXT STORE PORTS
  output logic [1:0] store_read_enable,
  output logic [1:0][6:0] store_read_address,
  input  logic [1:0][63:0] store_read_data,
  output logic [1:0] store_write_enable,
  output logic [1:0][6:0] store_write_address,
  output logic [1:0][63:0] store_write_mask,
  output logic store_load_select,
  output logic [1:0][63:0] store_load_data,

  // UNIT RESULTS FOR FLAGS
  input  logic [LANES-1:0] lane_result_valid,
  input  logic [LANES-1:0] lane_result_saturated,
  input  logic [LANES-1:0][2:0] lane_result_context,
  input  logic [LANES-1:0] lane_result_live,
  input  logic divider_result_valid,
  input  logic divider_result_exception,
  input  logic divider_result_saturated,
  input  logic [2:0] divider_result_context,
  input  logic divider_result_live,
  input  logic interpolator_result_valid,
  input  logic interpolator_result_parity_error,
  input  logic interpolator_result_out_of_grid,
  input  logic [2:0] interpolator_result_context,
  input  logic interpolator_result_live
);

  localparam int STAGE_SLOTS = 8;
  localparam int DRAIN_CYCLES = 20;
  localparam logic [23:0] UNIT_WEIGHT = 24'h100000;

  typedef enum logic [2:0] {
    STATE_LOAD,
    STATE_SETUP,
    STATE_KERNEL,
    STATE_DRAIN,
    STATE_UNLOAD
  } batch_state_t;

  batch_state_t state_q;
  logic [1:0] kernel_q;
  logic [2:0] plane_q;
  logic [3:0] loaded_q;
  logic [15:0] idle_count_q;
  logic [4:0] drain_count_q;

  // KERNEL TABLE
  // Flat copies of the generated tables, indexed by part selects that every simulator accepts.
  localparam logic [31:0] KERNEL_BASE_BITS = kernel_table_pkg::KERNEL_BASE;
  localparam logic [31:0] KERNEL_LENGTH_BITS = kernel_table_pkg::KERNEL_LENGTH;
  localparam logic [15:0] KERNEL_STAGES_BITS = kernel_table_pkg::KERNEL_STAGES;

  logic [7:0] table_base;
  logic [7:0] table_ii;
  logic [3:0] table_stages;

  always_comb begin
    table_base = KERNEL_BASE_BITS[8 * kernel_q +: 8];
    table_ii = KERNEL_LENGTH_BITS[8 * kernel_q +: 8];
    table_stages = KERNEL_STAGES_BITS[4 * kernel_q +: 4];
  end

  // KERNEL SETUP
  logic [2:0] setup_repeats;
  logic [3:0] setup_slots;
  logic [5:0] setup_fill;
  logic [5:0] setup_iterations;

  always_comb begin
    setup_repeats = 3'd1;
    if (kernel_q == KERNEL_STEP) begin
      setup_repeats = plane_steps[plane_q];
    end
    setup_slots = table_stages;
    if (loaded_q > table_stages) begin
      setup_slots = loaded_q;
    end
    setup_fill = 6'(setup_repeats) * 6'(setup_slots);
    setup_iterations = setup_fill + 6'(table_stages) - 6'd1;
  end

  // FETCH STATE
  logic [7:0] fetch_address_q;
  logic fetch_first_q;
  logic [7:0] base_q;
  logic [7:0] last_address_q;
  logic [3:0] slots_q;
  logic [2:0] slot_q;
  logic [5:0] fill_left_q;
  logic [5:0] iterations_left_q;

  logic fetching;
  logic iteration_end;
  logic kernel_end;
  logic last_plane;
  logic new_live;

  always_comb begin
    fetching = state_q == STATE_KERNEL;
    iteration_end = fetching && fetch_address_q == last_address_q;
    kernel_end = iteration_end && iterations_left_q == 6'd1;
    last_plane = 4'(plane_q) + 4'd1 >= plane_count;
    new_live = fill_left_q != 6'd0 && 4'(slot_q) < loaded_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_address_q <= '0;
      fetch_first_q <= 1'b0;
      base_q <= '0;
      last_address_q <= '0;
      slots_q <= '0;
      slot_q <= '0;
      fill_left_q <= '0;
      iterations_left_q <= '0;
    end else if (state_q == STATE_SETUP) begin
      fetch_address_q <= table_base;
      fetch_first_q <= 1'b1;
      base_q <= table_base;
      last_address_q <= table_base + table_ii - 8'd1;
      slots_q <= setup_slots;
      slot_q <= '0;
      fill_left_q <= setup_fill;
      iterations_left_q <= setup_iterations;
    end else if (fetching) begin
      if (iteration_end) begin
        fetch_address_q <= base_q;
        fetch_first_q <= 1'b1;
        iterations_left_q <= iterations_left_q - 6'd1;
      end else begin
        fetch_address_q <= fetch_address_q + 8'd1;
        fetch_first_q <= 1'b0;
      end
      if (fetch_first_q && fill_left_q != 6'd0) begin
        fill_left_q <= fill_left_q - 6'd1;
        if (4'(slot_q) == slots_q - 4'd1) begin
          slot_q <= '0;
        end else begin
          slot_q <= slot_q + 3'd1;
        end
      end
    end
  end

  // KERNEL ROM AND BUNDLE REGISTER
  bundle_t rom_bundle;

  // The ROM must come from a generator run for this lane count
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (kernel_table_pkg::ROM_LANES == LANES);
    end
  end

  kernel_rom u_kernel_rom (
    .address(fetch_address_q),
    .bundle(rom_bundle)
  );

  always_ff @(posedge clk) begin
    if (reset || !fetching) begin
      bundle <= '0;
    end else begin
      bundle <= rom_bundle;
    end
  end

  // ISSUE PLANE
  // The fetch side moves on to the next kernel one cycle before the last bundle of the current
  // one issues, so plane words and plane parameters use this copy.
  logic [2:0] issue_plane_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_plane_q <= '0;
    end else if (state_q == STATE_SETUP) begin
      issue_plane_q <= plane_q;
    end
  end

  // STAGE SHIFT REGISTER
  // Entry s holds the iteration that stage s of the issued bundle works on.
  logic [STAGE_SLOTS-1:0] stage_live_q;
  logic [STAGE_SLOTS-1:0][2:0] stage_context_q;

  always_ff @(posedge clk) begin
    if (reset || state_q == STATE_SETUP) begin
      stage_live_q <= '0;
      stage_context_q <= '0;
    end else if (fetching && fetch_first_q) begin
      stage_live_q <= {stage_live_q[STAGE_SLOTS-2:0], new_live};
      stage_context_q <= {stage_context_q[STAGE_SLOTS-2:0], slot_q};
    end
  end

  // BATCH STATE MACHINE
  logic load_active_q;
  logic [3:0] load_word_q;
  logic load_done;
  logic batch_start;
  logic [3:0] unload_context_q;
  logic [2:0] unload_step_q;
  logic unload_done;

  always_comb begin
    load_done = load_active_q && load_word_q == 4'd8;
    batch_start = state_q == STATE_LOAD && !load_active_q && loaded_q != 4'd0
        && (loaded_q == 4'd8 || (idle_count_q >= batch_idle && !(run && packet_valid)));
    unload_done = state_q == STATE_UNLOAD && unload_step_q == 3'd0 && unload_context_q == loaded_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_LOAD;
      kernel_q <= KERNEL_SEED;
      plane_q <= '0;
      drain_count_q <= '0;
    end else begin
      case (state_q)
        STATE_LOAD: begin
          if (batch_start) begin
            state_q <= STATE_SETUP;
            kernel_q <= KERNEL_SEED;
            plane_q <= '0;
          end
        end
        STATE_SETUP: begin
          state_q <= STATE_KERNEL;
        end
        STATE_KERNEL: begin
          if (kernel_end) begin
            state_q <= STATE_SETUP;
            case (kernel_q)
              KERNEL_SEED: begin
                kernel_q <= KERNEL_STEP;
              end
              KERNEL_STEP: begin
                kernel_q <= KERNEL_PLANE;
              end
              KERNEL_PLANE: begin
                if (last_plane) begin
                  kernel_q <= KERNEL_FINAL;
                end else begin
                  kernel_q <= KERNEL_STEP;
                  plane_q <= plane_q + 3'd1;
                end
              end
              default: begin
                state_q <= STATE_DRAIN;
                drain_count_q <= '0;
              end
            endcase
          end
        end
        STATE_DRAIN: begin
          drain_count_q <= drain_count_q + 5'd1;
          if (drain_count_q == 5'(DRAIN_CYCLES - 1)) begin
            state_q <= STATE_UNLOAD;
          end
        end
        default: begin
          if (unload_done) begin
            state_q <= STATE_LOAD;
          end
        end
      endcase
    end
  end

  // IDLE COUNTER
  // The count restarts on every return to the load phase, because the input is held off while a
  // batch runs and that wait must not count as an idle input. In the load phase it restarts in every
  // cycle in which the input is active: a beat is transferred, or one is offered while run is 1 and
  // the packet buffer is full.
  always_ff @(posedge clk) begin
    if (reset || input_active || state_q != STATE_LOAD) begin
      idle_count_q <= '0;
    end else begin
      idle_count_q <= idle_count_q + 16'd1;
    end
  end

  // LOAD PHASE
  always_ff @(posedge clk) begin
    if (reset) begin
      load_active_q <= 1'b0;
      load_word_q <= '0;
      loaded_q <= '0;
    end else if (unload_done) begin
      loaded_q <= '0;
    end else if (load_active_q) begin
      load_word_q <= load_word_q + 4'd1;
      if (load_done) begin
        load_active_q <= 1'b0;
        loaded_q <= loaded_q + 4'd1;
      end
    end else if (state_q == STATE_LOAD && run && packet_valid && loaded_q != 4'd8 && !batch_start) begin
      load_active_q <= 1'b1;
      load_word_q <= '0;
    end
  end

  assign packet_taken = load_done;

  // Load words: bank 0 word 0 {y, x}, word 1 {0, q/p}, bank 1 word 0 {ty, tx}, hits in the side
  // fields of words 0 to 7, track ID in bank 0 word 8.
  logic [23:0] load_hit;
  logic [1:0][63:0] load_data;
  logic [1:0][63:0] load_mask;

  always_comb begin
    load_hit = packet_hit[load_word_q[2:0]];
    load_data = '0;
    load_mask = '0;
    if (load_word_q[3]) begin
      load_data[0][63:48] = packet_id;
      load_mask[0][63:48] = '1;
    end else begin
      load_data[0][55:48] = load_hit[23:16];
      load_data[1][63:48] = load_hit[15:0];
      load_mask[0][63:48] = '1;
      load_mask[1][63:48] = '1;
      if (load_word_q == 4'd0) begin
        load_data[0][47:0] = {packet_y, packet_x};
        load_data[1][47:0] = {packet_ty, packet_tx};
        load_mask[0][47:0] = '1;
        load_mask[1][47:0] = '1;
      end
      if (load_word_q == 4'd1) begin
        load_data[0][23:0] = packet_qop;
        load_mask[0][47:0] = '1;
      end
    end
  end

  // UNLOAD PHASE
  // One read per cycle: bank 0 word 8, bank 1 word 14, bank 0 word 14, bank 0 word 15. Each word
  // is handed to the result buffer two cycles after its read, and the last one commits the packet.
  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_POSITION = 2'd1;
  localparam logic [1:0] WORD_SLOPE = 2'd2;
  localparam logic [1:0] WORD_FINAL = 2'd3;

  logic [CONTEXTS-1:0][3:0] flags_q;

  always_ff @(posedge clk) begin
    if (reset || state_q != STATE_UNLOAD) begin
      unload_context_q <= '0;
      unload_step_q <= '0;
    end else begin
      case (unload_step_q)
        3'd0: begin
          if (!unload_done && result_space) begin
            unload_step_q <= 3'd1;
          end
        end
        3'd6: begin
          unload_step_q <= 3'd0;
          unload_context_q <= unload_context_q + 4'd1;
        end
        default: begin
          unload_step_q <= unload_step_q + 3'd1;
        end
      endcase
    end
  end

  always_comb begin
    result_word_write = 1'b0;
    result_word_select = WORD_ID;
    result_word_data = store_read_data[0];
    result_commit = 1'b0;
    case (unload_step_q)
      3'd3: begin
        result_word_write = 1'b1;
      end
      3'd4: begin
        result_word_write = 1'b1;
        result_word_select = WORD_SLOPE;
        result_word_data = store_read_data[1];
      end
      3'd5: begin
        result_word_write = 1'b1;
        result_word_select = WORD_POSITION;
      end
      3'd6: begin
        result_word_write = 1'b1;
        result_word_select = WORD_FINAL;
        result_commit = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign result_flags = flags_q[unload_context_q[2:0]];

  // CONTEXT STORE PORTS
  // Kernel accesses come from the issued bundle and its stage entries. Load and unload only run
  // while the bundle register holds a no-op.
  logic [1:0] kernel_read_enable;
  logic [1:0][6:0] kernel_read_address;
  logic [1:0] kernel_write_enable;
  logic [1:0][6:0] kernel_write_address;
  logic [1:0][63:0] kernel_write_mask;
  logic [1:0] unload_read_enable;
  logic [1:0][6:0] unload_read_address;

  for (genvar b = 0; b < 2; b++) begin : gen_store_port
    store_read_field_t read_field;

    assign read_field = bundle.store_read[b];
    assign kernel_read_enable[b] = read_field.enable && stage_live_q[read_field.stage];
    assign kernel_read_address[b][6:4] = stage_context_q[read_field.stage];
    assign kernel_read_address[b][3:0] = read_field.plane_word ? {1'b0, issue_plane_q} : read_field.word;
    assign kernel_write_enable[b] = (bundle.store_write[b].enable_lo || bundle.store_write[b].enable_hi)
        && stage_live_q[bundle.store_write[b].stage];
    assign kernel_write_address[b] = {stage_context_q[bundle.store_write[b].stage], bundle.store_write[b].word};
    assign kernel_write_mask[b] = {16'h0000, {24{bundle.store_write[b].enable_hi}},
        {24{bundle.store_write[b].enable_lo}}};
  end

  always_comb begin
    unload_read_enable = '0;
    unload_read_address[0] = {unload_context_q[2:0], 4'd8};
    unload_read_address[1] = {unload_context_q[2:0], 4'd14};
    case (unload_step_q)
      3'd1: begin
        unload_read_enable[0] = 1'b1;
      end
      3'd2: begin
        unload_read_enable[1] = 1'b1;
      end
      3'd3: begin
        unload_read_enable[0] = 1'b1;
        unload_read_address[0] = {unload_context_q[2:0], 4'd14};
      end
      3'd4: begin
        unload_read_enable[0] = 1'b1;
        unload_read_address[0] = {unload_context_q[2:0], 4'd15};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      store_read_enable[b] = kernel_read_enable[b] || unload_read_enable[b];
      store_read_address[b] = kernel_read_address[b];
      if (state_q == STATE_UNLOAD) begin
        store_read_address[b] = unload_read_address[b];
      end
      store_write_enable[b] = kernel_write_enable[b] || (load_active_q && load_mask[b] != '0);
      store_write_address[b] = kernel_write_address[b];
      store_write_mask[b] = kernel_write_mask[b];
      if (load_active_q) begin
        store_write_address[b] = {loaded_q[2:0], load_word_q};
        store_write_mask[b] = load_mask[b];
      end
    end
  end

  assign store_load_select = load_active_q;
  assign store_load_data = load_data;

  // UNIT CONTROL, OPERAND CYCLE
  for (genvar k = 0; k < LANES; k++) begin : gen_lane_control
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[k] <= 1'b0;
        lane_first[k] <= 1'b0;
        lane_last[k] <= 1'b0;
        lane_negate[k] <= 1'b0;
        lane_shift[k] <= '0;
        lane_context[k] <= '0;
        lane_live[k] <= 1'b0;
      end else begin
        lane_valid[k] <= bundle.lane[k].op != LANE_NOP;
        lane_first[k] <= bundle.lane[k].op == LANE_FIRST;
        lane_last[k] <= bundle.lane[k].last;
        lane_negate[k] <= bundle.lane[k].negate;
        lane_shift[k] <= bundle.lane[k].shift;
        lane_context[k] <= stage_context_q[bundle.lane[k].stage];
        lane_live[k] <= stage_live_q[bundle.lane[k].stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      divider_start <= 1'b0;
      divider_sqrt <= 1'b0;
      divider_scale <= '0;
      divider_context <= '0;
      divider_live <= 1'b0;
      interpolator_start <= 1'b0;
      interpolator_context <= '0;
      interpolator_live <= 1'b0;
    end else begin
      divider_start <= bundle.divider.start;
      divider_sqrt <= bundle.divider.sqrt;
      divider_scale <= bundle.divider.scale;
      divider_context <= stage_context_q[bundle.divider.stage];
      divider_live <= stage_live_q[bundle.divider.stage];
      interpolator_start <= bundle.interpolator.start;
      interpolator_context <= stage_context_q[bundle.interpolator.stage];
      interpolator_live <= stage_live_q[bundle.interpolator.stage];
    end
  end

  // PLANE PARAMETER BUS
  // Code 7 carries the reference z for the seed kernel, and constant zero comes from the K buses.
  logic [23:0] param_value;
  logic [7:0] plane_select;
  logic [7:0] param_select;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      plane_select[p] = issue_plane_q == 3'(p);
      param_select[p] = bundle.param == 3'(p);
    end
    param_value = '0;
    for (int p = 0; p < 8; p++) begin
      param_value = param_value
          | (plane_step[p] & {24{plane_select[p] && param_select[PARAM_STEP]}})
          | (plane_half[p] & {24{plane_select[p] && param_select[PARAM_HALF]}})
          | (plane_sixth[p] & {24{plane_select[p] && param_select[PARAM_SIXTH]}})
          | (plane_variance[p] & {24{plane_select[p] && param_select[PARAM_VARIANCE]}})
          | (plane_z[p] & {24{plane_select[p] && param_select[PARAM_Z]}});
    end
    if (plane_axis[issue_plane_q] ? param_select[PARAM_AXIS] : param_select[PARAM_OTHER]) begin
      param_value = param_value | UNIT_WEIGHT;
    end
    if (param_select[7]) begin
      param_value = param_value | z_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      param_bus <= '0;
    end else begin
      param_bus <= param_value;
    end
  end

  // CONTEXT FLAGS
  logic [CONTEXTS-1:0][3:0] flags_set;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_flags
    logic [LANES-1:0] lane_hit;

    for (genvar k = 0; k < LANES; k++) begin : gen_lane
      assign lane_hit[k] = lane_result_valid[k] && lane_result_live[k] && lane_result_saturated[k]
          && lane_result_context[k] == 3'(c);
    end

    assign flags_set[c][FLAG_SATURATION] = |lane_hit;
    assign flags_set[c][FLAG_DIVIDER] = divider_result_valid && divider_result_live
        && (divider_result_exception || divider_result_saturated) && divider_result_context == 3'(c);
    assign flags_set[c][FLAG_PARITY] = interpolator_result_valid && interpolator_result_live
        && interpolator_result_parity_error && interpolator_result_context == 3'(c);
    assign flags_set[c][FLAG_OUT_OF_GRID] = interpolator_result_valid && interpolator_result_live
        && interpolator_result_out_of_grid && interpolator_result_context == 3'(c);
  end

  always_ff @(posedge clk) begin
    if (reset || unload_done) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags_q | flags_set;
    end
  end

  // STATUS
  // Taken straight from state flops, so the configuration side never sees a stale "empty" while
  // a load or a batch has begun.
  assign stopped_empty = state_q == STATE_LOAD && loaded_q == 4'd0 && !load_active_q && !result_pending;
  assign batch_running = state_q != STATE_LOAD;

endmodule
