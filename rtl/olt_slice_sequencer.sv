// ============================================================================
// olt_slice_sequencer.sv : slice channel control, steering and unwrapping
// ============================================================================

module olt_slice_sequencer
  import olt_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Time base
  input  logic               tb_strobe,
  input  logic               tb_start,
  input  logic               tb_first,
  input  logic [31:0]        tb_old,
  // Segment times wrap at 2^24, so the top byte of k is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        tb_new,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]        tb_cycles,
  output logic               busy,
  output logic [31:0]        hist_newest,

  // Partition
  output logic               cmd_valid,
  output logic [2:0]         cmd_channel,
  output logic [3:0]         cmd_addr,
  output logic [31:0]        cmd_data,
  input  logic               dmp_valid,
  input  logic [2:0]         dmp_channel,
  input  logic [3:0]         dmp_word,
  input  logic [31:0]        dmp_data,

  // Register requests
  input  logic               rq_valid,
  input  logic               rq_write,
  input  logic [1:0]         rq_space,
  input  logic [7:0]         rq_index,
  input  logic [63:0]        rq_wdata,
  output logic               rs_done,
  output logic [63:0]        rs_rdata,

  // Segment table
  output logic [2:0]         segment_channel,
  output logic [23:0]        segment_reference,
  output logic               segment_lookup,
  output logic               segment_commit,
  output logic [1:0]         segment_commit_slot,
  output logic               segment_release_expired,
  output logic               segment_release_all,
  input  logic               segment_done,
  input  logic               segment_rotate,
  input  logic               segment_hit,
  input  logic [1:0]         segment_hit_slot,
  input  logic [9:0]         segment_tau,
  input  logic [3:0]         segment_committed,

  // Multiplier
  output logic               multiply_start,
  output logic               multiply_short,
  output logic signed [63:0] multiply_wide,
  output logic signed [19:0] multiply_narrow,
  input  logic               multiply_done,
  input  logic [65:0]        multiply_high,
  input  logic [19:0]        multiply_low,

  // CORDIC
  output logic               cordic_start,
  input  logic               cordic_done,
  input  logic [15:0]        cordic_residual,

  // Record buffer
  output logic               record_capture,
  output logic               record_post,
  output logic               record_active,
  output logic [31:0]        record_header,
  output logic [31:0]        record_status,
  output logic [31:0]        record_model_phase,
  output logic [31:0]        record_unwrapped,
  input  logic               record_pending,
  input  logic [SUM_W-1:0]   prompt_in_phase,
  input  logic [SUM_W-1:0]   prompt_quadrature,

  // Model and history SRAMs
  output logic               model_enable,
  output logic               model_write,
  output logic [7:0]         model_address,
  output logic [63:0]        model_write_data,
  input  logic [63:0]        model_read_data,
  output logic               history_enable,
  output logic               history_write,
  output logic [7:0]         history_address,
  output logic [63:0]        history_write_data,
  input  logic [63:0]        history_read_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_ARMED    = 2'd1;
  localparam logic [1:0] STATE_ACTIVE   = 2'd2;
  localparam logic [1:0] STATE_STOPPING = 2'd3;

  localparam logic [3:0] OFFSET_CFG         = 4'd0;
  localparam logic [3:0] OFFSET_CODE_SEED   = 4'd1;
  localparam logic [3:0] OFFSET_START_PHASE = 4'd2;
  localparam logic [3:0] OFFSET_START_EPOCH = 4'd3;
  localparam logic [3:0] OFFSET_CODE_FRAC   = 4'd4;
  localparam logic [3:0] OFFSET_CODE_COUNT  = 4'd5;
  localparam logic [3:0] OFFSET_CODE_STATE  = 4'd6;
  localparam logic [3:0] OFFSET_COMMAND     = 4'd7;
  localparam logic [3:0] OFFSET_STATE       = 4'd8;
  localparam logic [3:0] OFFSET_SEG_COMMIT  = 4'd9;

  localparam logic [1:0] SPACE_CHANNEL = 2'd0;
  localparam logic [1:0] SPACE_MODEL   = 2'd1;
  localparam logic [1:0] SPACE_HISTORY = 2'd2;

  localparam logic [1:0] TIME_OLD  = 2'd0;
  localparam logic [1:0] TIME_NOW  = 2'd1;
  localparam logic [1:0] TIME_NEXT = 2'd2;
  localparam logic [1:0] TIME_LAST = 2'd3;

  localparam logic [1:0] MODE_NONE  = 2'd0;
  localparam logic [1:0] MODE_START = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;
  localparam logic [1:0] MODE_STOP  = 2'd3;

  localparam logic [2:0] WIDE_ACCUMULATOR = 3'd0;
  localparam logic [2:0] WIDE_SECOND      = 3'd1;
  localparam logic [2:0] WIDE_STEP        = 3'd2;
  localparam logic [2:0] WIDE_FREQ        = 3'd3;
  localparam logic [2:0] WIDE_DUMP_FREQ   = 3'd4;
  localparam logic [2:0] WIDE_STEER_T     = 3'd5;
  localparam logic [2:0] WIDE_CODE_C0K1   = 3'd6;

  localparam int A_MODEL       = 0;
  localparam int A_DUMP_PHASE  = 1;
  localparam int A_HELD_PHASE  = 2;
  localparam int A_ACCUMULATOR = 3;
  localparam int A_HELD_STEP   = 4;
  localparam int A_SAVED       = 5;
  localparam int A_HISTORY     = 6;
  localparam int A_CODE_BASE   = 7;

  localparam int B_HORNER        = 0;
  localparam int B_PHASE_PRODUCT = 1;
  localparam int B_PRODUCT       = 2;
  localparam int B_HELD          = 3;
  localparam int B_HELD_DOUBLE   = 4;
  localparam int B_SECOND        = 5;
  localparam int B_ERROR         = 6;
  localparam int B_SAVED         = 7;
  localparam int B_DIFFERENCE    = 8;
  localparam int B_SHIFTED       = 9;
  localparam int B_ACCUMULATOR   = 10;

  localparam logic [19:0] NARROW_SAMPLES = 20'(SAMPLES_MS);
  localparam logic [19:0] NARROW_K1      = 20'(STEER_K1);
  localparam logic [19:0] NARROW_K2      = 20'(STEER_K2);
  localparam logic [19:0] NARROW_KB_L1   = 20'(CODE_KB_L1);
  localparam logic [19:0] NARROW_KB_L2   = 20'(CODE_KB_L2);
  localparam logic [31:0] CODE_BASE      = 32'(CODE_C0);
  localparam logic [16:0] FULL_COUNT     = 17'(SAMPLES_MS);
  localparam logic [19:0] NOMINAL_CYCLES = 20'(CYCLES_MS);

  // ==========================================================================
  // Sequencer states
  // ==========================================================================

  typedef enum logic [5:0] {
    IDLE,
    REQUEST,
    REQUEST_SEGMENT,
    REQUEST_WAIT,
    REQUEST_DONE,
    REQUEST_GAP,
    CHANNEL_BEGIN,
    DUMP_WAIT,
    COVER,
    COVER_WAIT,
    DECIDE,
    RECORD_IDLE,
    RECORD_EVALUATE,
    RECORD_CORDIC,
    RECORD_CORDIC_WAIT,
    RECORD_PREDICT,
    RECORD_PREVIOUS,
    RECORD_DIFFERENCE,
    RECORD_UNWRAP,
    RECORD_WRITE,
    STEER_BEGIN,
    STEER_M1,
    STEER_PHASE,
    STEER_PHASE_RATE,
    STEER_ERROR,
    STEER_M0,
    STEER_M2,
    STEER_SECOND,
    STEER_RATE,
    STEER_STEP_PRODUCT,
    STEER_STEP_ERROR,
    STEER_FREQ,
    STEER_CODE,
    STEER_CODE_DEFICIT,
    STEER_CODE_RATE,
    STEER_CONTROL,
    RELEASE_TIME,
    RELEASE,
    RELEASE_WAIT,
    CHANNEL_END,
    FINISH,
    HORNER_MATCH,
    HORNER_SCAN,
    HORNER_READ,
    HORNER_WAIT,
    HORNER_LOAD,
    HORNER_MULTIPLY,
    HORNER_ACCUMULATE,
    HORNER_ADD,
    MULTIPLY_WAIT
  } sequence_t;

  sequence_t state;
  sequence_t horner_return;
  sequence_t multiply_return;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Channel at the head of the ring
  logic        channel_band;
  logic [1:0]  channel_now;
  logic        first_record;
  logic        load_request;
  logic        last_underrun;
  logic        last_aim;
  logic [31:0] start_phase;
  logic [23:0] start_epoch;
  logic [31:0] channel_previous;

  // Processing
  logic        start_pending;
  logic        first_pending;
  logic        first_strobe;
  logic        strobe_hold;
  logic [2:0]  channel;
  logic [3:0]  dump_count;
  logic [1:0]  cover_step;
  logic [3:0]  covered;
  logic        due;
  logic [1:0]  mode;
  logic        aim_underrun;
  logic [7:0]  record_flags;
  logic        adding;
  logic [1:0]  add_step;
  logic        adder_wait;

  // Dump
  logic [31:0] dump_phase;
  logic [31:0] dump_freq;
  logic [15:0] dump_rate;
  logic        dump_active;
  logic [16:0] dump_samples;

  // Model evaluation
  logic [23:0] eval_time;
  logic [1:0]  eval_slot;
  logic [9:0]  eval_tau;
  logic [2:0]  coefficient;
  logic [2:0]  wide_select;

  // Arithmetic registers
  logic [81:0] accumulator;
  logic [64:0] held;
  logic [63:0] second;
  logic [47:0] error;
  logic [31:0] unwrapped;
  logic        data_bit;

  // ==========================================================================
  // Channel being served
  // ==========================================================================

  // A request loads its channel into the channel register, so requests and
  // processing share every per-channel read.
  logic [2:0]  request_channel;
  logic [3:0]  request_offset;
  logic        request_mapped;
  logic        channel_write;
  logic        register_write;

  assign request_channel = rq_index[6:4];
  assign request_offset  = rq_index[3:0];
  assign request_mapped  = !rq_index[7];
  assign channel_write   = state == REQUEST && rq_space == SPACE_CHANNEL && rq_write && request_mapped;
  assign register_write  = state == REQUEST_SEGMENT && segment_done && rq_write && request_mapped;

  // ==========================================================================
  // Channel ring
  // ==========================================================================

  // The per-channel registers turn with the segment table's slot groups, so
  // the served channel is at the head once its first segment operation is
  // done. Writes go to the head only, and never meet a turn.

  localparam int FLAG_BITS = 7;
  localparam int RING_BITS = FLAG_BITS + 32 + 24 + 32;

  logic [FLAG_BITS-1:0]      head_flags;
  logic [7:1][RING_BITS-1:0] ring;
  logic                      previous_load;
  logic                      phase_load;
  logic                      epoch_load;

  assign head_flags = {channel_band, channel_now, first_record, load_request, last_underrun, last_aim};
  assign phase_load = register_write && request_offset == OFFSET_START_PHASE;
  assign epoch_load = register_write && request_offset == OFFSET_START_EPOCH;

  olt_gated_register #(
    .WIDTH (32)
  ) u_start_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (segment_rotate || phase_load),
    .data      (segment_rotate ? ring[1][87:56] : rq_wdata[31:0]),
    .value     (start_phase)
  );

  olt_gated_register #(
    .WIDTH (24)
  ) u_start_epoch (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (segment_rotate || epoch_load),
    .data      (segment_rotate ? ring[1][55:32] : rq_wdata[23:0]),
    .value     (start_epoch)
  );

  olt_gated_register #(
    .WIDTH (32)
  ) u_model_previous (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (segment_rotate || previous_load),
    .data      (segment_rotate ? ring[1][31:0] : second[31:0]),
    .value     (channel_previous)
  );

  for (genvar group = 1; group < 7; group++) begin : g_ring
    olt_gated_register #(
      .WIDTH (RING_BITS)
    ) u_group (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (segment_rotate),
      .data      (ring[group + 1]),
      .value     (ring[group])
    );
  end

  olt_gated_register #(
    .WIDTH (RING_BITS)
  ) u_tail (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (segment_rotate),
    .data      ({head_flags, start_phase, start_epoch, channel_previous}),
    .value     (ring[7])
  );

  // ==========================================================================
  // Evaluation times
  // ==========================================================================

  // One adder serves k, k + 1 and k + 2
  logic [1:0]  time_select;
  logic [23:0] time_value;

  always_comb begin
    unique case (state)
      COVER:            time_select = cover_step;
      RECORD_EVALUATE:  time_select = TIME_OLD;
      STEER_BEGIN:      time_select = TIME_NEXT;
      STEER_M0:         time_select = TIME_LAST;
      default:          time_select = TIME_NOW;
    endcase

    if (time_select == TIME_OLD) begin
      time_value = tb_old[23:0];
    end else begin
      time_value = tb_new[23:0] + 24'(time_select - 2'd1);
    end
  end

  logic signed [23:0] epoch_distance;

  assign epoch_distance = eval_time - start_epoch;

  // ==========================================================================
  // Products and saturation
  // ==========================================================================

  logic [53:0] product_shifted;
  logic [63:0] product_horner;
  logic [81:0] product_full;
  logic [15:0] rate_saturated;
  logic [31:0] freq_saturated;
  logic [63:0] second_saturated;
  logic [63:0] step_saturated;

  // Product >> 32 and the whole product of a full run, (m x tau) >> 10 of a
  // short run
  assign product_shifted = multiply_high[65:12];
  assign product_full    = {multiply_high[61:0], multiply_low};
  assign product_horner  = {multiply_high[61:0], multiply_low[19:18]};

  always_comb begin
    if (product_shifted[53:15] == {39{product_shifted[15]}}) begin
      rate_saturated = product_shifted[15:0];
    end else begin
      rate_saturated = product_shifted[53] ? 16'h8000 : 16'h7FFF;
    end

    // No clamp on freq, because |DF| <= 2^46 and K1 < 2^17 keep
    // (DF x K1) >> 32 within +-2,116,354,048, inside 32 bits.
    freq_saturated = product_shifted[31:0];

    if (accumulator[63:39] == {25{accumulator[39]}}) begin
      second_saturated = accumulator[63:0];
    end else begin
      second_saturated = accumulator[63] ? {{25{1'b1}}, 39'd0} : {25'd0, {39{1'b1}}};
    end

    if (accumulator[81:54] == {28{accumulator[54]}}) begin
      step_saturated = {{17{accumulator[54]}}, accumulator[54:8]};
    end else begin
      step_saturated = accumulator[81] ? {{18{1'b1}}, 46'd0} : {18'd0, {46{1'b1}}};
    end
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic [19:0] deficit;

  assign deficit = {2'd0, tb_cycles[19:2]} - {3'd0, dump_samples};

  always_comb begin
    unique case (wide_select)
      WIDE_ACCUMULATOR: multiply_wide = accumulator[63:0];
      WIDE_SECOND:      multiply_wide = second_saturated;
      WIDE_STEP:        multiply_wide = step_saturated;
      WIDE_FREQ:        multiply_wide = second;
      WIDE_DUMP_FREQ:   multiply_wide = {{32{dump_freq[31]}}, dump_freq};
      WIDE_STEER_T:     multiply_wide = 64'(STEER_T);
      default:          multiply_wide = 64'(CODE_C0K1);
    endcase
  end

  // The multiplier takes the narrow operand at its start and the wide one
  // from the next cycle on, so a state may start it and load its wide
  // operand register in the same cycle.
  always_comb begin
    multiply_start  = 1'b0;
    multiply_short  = 1'b0;
    multiply_narrow = '0;
    unique case (state)
      HORNER_MULTIPLY: begin
        multiply_start  = 1'b1;
        multiply_short  = 1'b1;
        multiply_narrow = {10'd0, eval_tau};
      end
      STEER_M1: begin
        multiply_start  = mode == MODE_TRACK;
        multiply_narrow = NARROW_SAMPLES;
      end
      STEER_PHASE: begin
        multiply_start  = 1'b1;
        multiply_narrow = {{4{dump_rate[15]}}, dump_rate};
      end
      STEER_SECOND: begin
        multiply_start  = 1'b1;
        multiply_narrow = NARROW_K2;
      end
      STEER_RATE: begin
        multiply_start  = 1'b1;
        multiply_narrow = {{4{rate_saturated[15]}}, rate_saturated};
      end
      STEER_STEP_ERROR: begin
        multiply_start  = 1'b1;
        multiply_narrow = NARROW_K1;
      end
      STEER_FREQ: begin
        multiply_start  = 1'b1;
        multiply_narrow = channel_band ? NARROW_KB_L2 : NARROW_KB_L1;
      end
      STEER_CODE: begin
        multiply_start  = mode == MODE_TRACK && dump_active;
        multiply_narrow = deficit;
      end
      default: ;
    endcase
    if (adder_wait) begin
      multiply_start = 1'b0;
    end
  end

  // ==========================================================================
  // Unwrapping
  // ==========================================================================

  logic [15:0] difference;
  logic        fold;
  logic [15:0] difference_folded;

  assign difference        = second[15:0] + cordic_residual - accumulator[15:0];
  assign fold              = !channel_band && (difference[15] != difference[14]);
  assign difference_folded = fold ? {~difference[15], difference[14:0]} : difference;

  function automatic logic [15:0] saturate_sum(input logic [SUM_W-1:0] sum);
    if (sum[SUM_W-1] == sum[SUM_W-2]) begin
      saturate_sum = sum[SUM_W-2:5];
    end else begin
      saturate_sum = sum[SUM_W-1] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // ==========================================================================
  // Shared adder
  // ==========================================================================

  // An addition takes three cycles of its state: the operand selects are
  // registered, then the low half is added, then the high half with the
  // registered carry. The operands must hold still over the three cycles.

  logic [7:0]  a_select;
  logic [10:0] b_select;
  logic        subtract;
  logic [7:0]  a_hot;
  logic [10:0] b_hot;
  logic        subtract_held;

  assign adder_wait = adding && add_step != 2'd2;

  always_comb begin
    adding   = 1'b1;
    a_select = '0;
    b_select = '0;
    subtract = 1'b0;
    unique case (state)
      HORNER_ADD: begin
        a_select[A_MODEL]  = 1'b1;
        b_select[B_HORNER] = 1'b1;
      end
      RECORD_PREDICT: begin
        if (first_record) begin
          a_select[A_SAVED] = 1'b1;
        end else begin
          a_select[A_HISTORY] = 1'b1;
          b_select[B_SECOND]  = 1'b1;
        end
      end
      RECORD_PREVIOUS: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_SAVED]       = !first_record;
        subtract                = 1'b1;
      end
      RECORD_UNWRAP: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_DIFFERENCE]  = 1'b1;
      end
      STEER_PHASE: begin
        a_select[A_DUMP_PHASE]    = 1'b1;
        b_select[B_PHASE_PRODUCT] = 1'b1;
      end
      STEER_PHASE_RATE: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_PRODUCT]     = 1'b1;
      end
      STEER_ERROR: begin
        a_select[A_HELD_PHASE]  = 1'b1;
        b_select[B_ACCUMULATOR] = 1'b1;
        subtract                = 1'b1;
      end
      STEER_M0: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_HELD_DOUBLE] = 1'b1;
        subtract                = 1'b1;
      end
      STEER_M2: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_HELD]        = 1'b1;
        subtract                = 1'b1;
      end
      STEER_SECOND: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_SECOND]      = 1'b1;
      end
      STEER_STEP_PRODUCT: begin
        a_select[A_HELD_STEP] = 1'b1;
        b_select[B_PRODUCT]   = 1'b1;
        subtract              = 1'b1;
      end
      STEER_STEP_ERROR: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_ERROR]       = 1'b1;
      end
      STEER_CODE: begin
        a_select[A_CODE_BASE] = 1'b1;
        b_select[B_SHIFTED]   = 1'b1;
      end
      STEER_CODE_DEFICIT: begin
        a_select[A_ACCUMULATOR] = 1'b1;
        b_select[B_SHIFTED]     = 1'b1;
      end
      default: begin
        adding = 1'b0;
      end
    endcase
  end

  logic [81:0] a_operand;
  logic [81:0] b_operand;
  logic [81:0] b_inverted;
  logic [40:0] low_sum;
  logic        low_carry;
  logic [81:0] sum;
  logic [81:0] sum_wrapped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0] low_total;
  logic [41:0] high_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    a_operand = ({82{a_hot[A_MODEL]}} & {{18{model_read_data[63]}}, model_read_data})
              | ({82{a_hot[A_DUMP_PHASE]}} & {34'd0, dump_phase, 16'd0})
              | ({82{a_hot[A_HELD_PHASE]}} & {34'd0, held[31:0], 16'd0})
              | ({82{a_hot[A_ACCUMULATOR]}} & accumulator)
              | ({82{a_hot[A_HELD_STEP]}} & {held[64], held, 16'd0})
              | ({82{a_hot[A_SAVED]}} & {50'd0, error[31:0]})
              | ({82{a_hot[A_HISTORY]}} & {50'd0, history_read_data[31:0]})
              | ({82{a_hot[A_CODE_BASE]}} & {50'd0, CODE_BASE});

    b_operand = ({82{b_hot[B_HORNER]}} & {{18{product_horner[63]}}, product_horner})
              | ({82{b_hot[B_PHASE_PRODUCT]}} & {34'd0, product_full[39:0], 8'd0})
              | ({82{b_hot[B_PRODUCT]}} & product_full)
              | ({82{b_hot[B_HELD]}} & {{17{held[64]}}, held})
              | ({82{b_hot[B_HELD_DOUBLE]}} & {{17{held[63]}}, held[63:0], 1'b0})
              | ({82{b_hot[B_SECOND]}} & {{18{second[63]}}, second})
              | ({82{b_hot[B_ERROR]}} & {{34{error[47]}}, error})
              | ({82{b_hot[B_SAVED]}} & {50'd0, error[31:0]})
              | ({82{b_hot[B_DIFFERENCE]}} & {{66{held[15]}}, held[15:0]})
              | ({82{b_hot[B_SHIFTED]}} & {50'd0, product_shifted[31:0]})
              | ({82{b_hot[B_ACCUMULATOR]}} & accumulator);

    // The carry enters as the lowest bit so that each half is one adder.
    b_inverted  = b_operand ^ {82{subtract_held}};
    low_total   = {1'b0, a_operand[40:0], 1'b1} + {1'b0, b_inverted[40:0], subtract_held};
    high_total  = {a_operand[81:41], 1'b1} + {b_inverted[81:41], low_carry};
    sum         = {high_total[41:1], low_sum};
    sum_wrapped = {{18{sum[63]}}, sum[63:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_step      <= '0;
      a_hot         <= '0;
      b_hot         <= '0;
      subtract_held <= 1'b0;
      low_sum       <= '0;
      low_carry     <= 1'b0;
    end else begin
      add_step      <= adder_wait ? add_step + 2'd1 : 2'd0;
      a_hot         <= a_select;
      b_hot         <= b_select;
      subtract_held <= subtract;
      low_sum       <= low_total[41:1];
      low_carry     <= low_total[42];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic request_take;
  logic processing_take;
  logic record_channel;

  assign processing_take = state == IDLE && (start_pending || tb_start);
  assign request_take    = state == IDLE && !processing_take && rq_valid && !strobe_hold && !tb_strobe;
  assign record_channel  = dump_active;
  assign previous_load   = state == RECORD_UNWRAP && !adder_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      horner_return   <= IDLE;
      multiply_return <= IDLE;
      busy            <= 1'b0;
      hist_newest     <= '0;
      start_pending   <= 1'b0;
      first_pending   <= 1'b0;
      first_strobe    <= 1'b0;
      strobe_hold     <= 1'b0;
      channel         <= '0;
      dump_count      <= '0;
      cover_step      <= '0;
      covered         <= '0;
      due             <= 1'b0;
      mode            <= MODE_NONE;
      aim_underrun    <= 1'b0;
      record_flags    <= '0;
      record_active   <= 1'b0;
      dump_phase      <= '0;
      dump_freq       <= '0;
      dump_rate       <= '0;
      dump_active     <= 1'b0;
      dump_samples    <= '0;
      eval_time       <= '0;
      eval_slot       <= '0;
      eval_tau        <= '0;
      coefficient     <= '0;
      wide_select     <= WIDE_ACCUMULATOR;
      accumulator     <= '0;
      held            <= '0;
      second          <= '0;
      error           <= '0;
      unwrapped       <= '0;
      data_bit        <= 1'b0;
      channel_band    <= 1'b0;
      channel_now     <= STATE_IDLE;
      first_record    <= 1'b0;
      load_request    <= 1'b0;
      last_underrun   <= 1'b0;
      last_aim        <= 1'b0;
      cmd_valid       <= 1'b0;
      cmd_channel     <= '0;
      cmd_addr        <= '0;
      cmd_data        <= '0;
    end else begin
      cmd_valid <= 1'b0;

      // ----------------------------------------------------------------------
      // Start latch and strobe hold
      // ----------------------------------------------------------------------

      if (tb_start) begin
        busy <= 1'b1;
      end

      if (processing_take) begin
        start_pending <= 1'b0;
        first_strobe  <= tb_start ? tb_first : first_pending;
      end else if (tb_start) begin
        start_pending <= 1'b1;
        first_pending <= tb_first;
      end

      // No request is taken from the strobe on, so a forwarded code register
      // write never meets the partition's commit.
      if (tb_strobe) begin
        strobe_hold <= 1'b1;
      end else if (state == FINISH) begin
        strobe_hold <= 1'b0;
      end

      if (!adder_wait) begin
        unique case (state)

          // ------------------------------------------------------------------
          // Register requests
          // ------------------------------------------------------------------

          IDLE: begin
            if (processing_take) begin
              busy    <= 1'b1;
              channel <= '0;
              state   <= CHANNEL_BEGIN;
            end else if (request_take) begin
              channel   <= request_channel;
              eval_time <= rq_wdata[23:0];
              state     <= REQUEST;
            end
          end

          REQUEST: begin
            state <= REQUEST_DONE;
            unique case (rq_space)
              SPACE_CHANNEL: begin
                state <= REQUEST_SEGMENT;
                if (request_mapped && rq_write) begin
                  unique case (request_offset)
                    OFFSET_CODE_SEED: begin
                      cmd_valid <= 1'b1;
                      cmd_addr  <= CMD_SEED;
                      cmd_data  <= {5'd0, rq_wdata[26:0]};
                    end
                    OFFSET_CODE_FRAC: begin
                      cmd_valid <= 1'b1;
                      cmd_addr  <= CMD_FRAC_LOAD;
                      cmd_data  <= rq_wdata[31:0];
                    end
                    OFFSET_CODE_COUNT: begin
                      cmd_valid <= 1'b1;
                      cmd_addr  <= CMD_COUNT_LOAD;
                      cmd_data  <= {11'd0, rq_wdata[20:0]};
                    end
                    OFFSET_CODE_STATE: begin
                      cmd_valid <= 1'b1;
                      cmd_addr  <= CMD_STATE_LOAD;
                      cmd_data  <= {5'd0, rq_wdata[26:0]};
                    end
                    default: ;
                  endcase
                  cmd_channel <= channel;
                end
              end
              SPACE_MODEL,
              SPACE_HISTORY: begin
                if (!rq_write) begin
                  state <= REQUEST_WAIT;
                end
              end
              default: ;
            endcase
          end

          // Channel registers are written once the ring has brought the
          // channel to the head
          REQUEST_SEGMENT: begin
            if (segment_done) begin
              state <= REQUEST_DONE;
            end
            if (register_write && request_offset == OFFSET_CFG) begin
              channel_band <= rq_wdata[0];
            end
            // Stop wins. Start and load code act each in its own state.
            if (register_write && request_offset == OFFSET_COMMAND) begin
              if (rq_wdata[1]) begin
                channel_now <= STATE_STOPPING;
              end else begin
                if (rq_wdata[0] && channel_now == STATE_IDLE) begin
                  channel_now <= STATE_ARMED;
                end
                if (rq_wdata[2] && channel_now == STATE_ACTIVE) begin
                  load_request <= 1'b1;
                end
              end
            end
          end

          REQUEST_WAIT: begin
            state <= REQUEST_DONE;
          end

          REQUEST_DONE: begin
            state <= REQUEST_GAP;
          end

          REQUEST_GAP: begin
            state <= IDLE;
          end

          // ------------------------------------------------------------------
          // Dump
          // ------------------------------------------------------------------

          CHANNEL_BEGIN: begin
            cmd_valid   <= 1'b1;
            cmd_channel <= channel;
            cmd_addr    <= CMD_DUMP;
            cmd_data    <= '0;
            dump_count  <= '0;
            state       <= DUMP_WAIT;
          end

          DUMP_WAIT: begin
            if (dmp_valid && dmp_channel == channel) begin
              unique case (dmp_word)
                4'(2 * LAGS):     dump_phase <= dmp_data;
                4'(2 * LAGS + 1): dump_freq <= dmp_data;
                4'(2 * LAGS + 2): begin
                  dump_rate   <= dmp_data[31:16];
                  dump_active <= dmp_data[0];
                end
                4'(2 * LAGS + 3): dump_samples <= dmp_data[16:0];
                default: ;
              endcase
              dump_count <= dump_count + 4'd1;
              if (dump_count == 4'(DUMP_WORDS - 1)) begin
                cover_step <= '0;
                state      <= COVER;
              end
            end
          end

          // ------------------------------------------------------------------
          // Segment coverage of t_old, k, k+1 and k+2
          // ------------------------------------------------------------------

          COVER: begin
            eval_time <= time_value;
            state     <= COVER_WAIT;
          end

          COVER_WAIT: begin
            if (segment_done) begin
              covered[cover_step] <= segment_hit;
              cover_step          <= cover_step + 2'd1;
              if (cover_step == TIME_NEXT) begin
                due <= epoch_distance >= 0;
              end
              if (cover_step == TIME_LAST) begin
                state <= DECIDE;
              end else begin
                state <= COVER;
              end
            end
          end

          DECIDE: begin
            aim_underrun  <= 1'b0;
            mode          <= MODE_NONE;
            record_active <= record_channel && !first_strobe;
            unique case (channel_now)
              // The first flag stays for this processing's record
              STATE_STOPPING: begin
                mode         <= MODE_STOP;
                load_request <= 1'b0;
              end
              STATE_ACTIVE: begin
                if (covered[3:1] == 3'b111) begin
                  mode <= MODE_TRACK;
                end else begin
                  aim_underrun <= 1'b1;
                end
              end
              STATE_ARMED: begin
                if (due && covered[3:1] == 3'b111) begin
                  mode <= MODE_START;
                end
              end
              default: ;
            endcase
            if (first_strobe) begin
              state <= STEER_BEGIN;
            end else if (record_channel) begin
              state <= RECORD_EVALUATE;
            end else begin
              state <= RECORD_IDLE;
            end
          end

          // ------------------------------------------------------------------
          // Record
          // ------------------------------------------------------------------

          RECORD_IDLE: begin
            record_flags           <= {1'b0, channel_band, 6'd0};
            last_underrun <= 1'b0;
            last_aim      <= 1'b0;
            state                  <= STEER_BEGIN;
          end

          RECORD_EVALUATE: begin
            if (covered[0]) begin
              eval_time     <= time_value;
              horner_return <= RECORD_CORDIC;
              state         <= HORNER_MATCH;
            end else begin
              state <= RECORD_CORDIC;
            end
          end

          // Model phase Mr kept in the second register, START_PHASE or Mp in
          // the error register
          RECORD_CORDIC: begin
            second <= {32'd0, covered[0] ? accumulator[47:16] : channel_previous};
            if (first_record) begin
              error[31:0] <= start_phase;
            end else begin
              error[31:0] <= channel_previous;
            end
            state <= RECORD_CORDIC_WAIT;
          end

          RECORD_CORDIC_WAIT: begin
            if (cordic_done) begin
              state <= RECORD_PREDICT;
            end
          end

          RECORD_PREDICT: begin
            accumulator <= sum;
            state       <= RECORD_PREVIOUS;
          end

          RECORD_PREVIOUS: begin
            accumulator <= sum;
            state       <= RECORD_DIFFERENCE;
          end

          RECORD_DIFFERENCE: begin
            held[15:0] <= difference_folded;
            data_bit   <= fold;
            state      <= RECORD_UNWRAP;
          end

          RECORD_UNWRAP: begin
            accumulator <= sum;
            state       <= RECORD_WRITE;
          end

          RECORD_WRITE: begin
            unwrapped    <= accumulator[31:0];
            record_flags <= {tb_cycles != NOMINAL_CYCLES, channel_band, data_bit, aim_underrun,
                             !covered[0], dump_samples != FULL_COUNT, first_record, 1'b1};
            first_record  <= 1'b0;
            last_underrun <= !covered[0];
            last_aim      <= aim_underrun;
            state                  <= STEER_BEGIN;
          end

          // ------------------------------------------------------------------
          // Steering
          // ------------------------------------------------------------------

          STEER_BEGIN: begin
            unique case (mode)
              MODE_STOP: begin
                cmd_valid              <= 1'b1;
                cmd_channel            <= channel;
                cmd_addr               <= CMD_CONTROL;
                cmd_data               <= {30'd0, channel_band, 1'b0};
                channel_now <= STATE_IDLE;
                state                  <= RELEASE_TIME;
              end
              MODE_START,
              MODE_TRACK: begin
                eval_time     <= time_value;
                horner_return <= STEER_M1;
                state         <= HORNER_MATCH;
              end
              default: begin
                state <= RELEASE_TIME;
              end
            endcase
          end

          // M1 is held until M2 arrives
          STEER_M1: begin
            held <= accumulator[64:0];
            if (mode == MODE_TRACK) begin
              wide_select     <= WIDE_DUMP_FREQ;
              multiply_return <= STEER_PHASE;
              state           <= MULTIPLY_WAIT;
            end else begin
              cmd_valid     <= 1'b1;
              cmd_channel   <= channel;
              cmd_addr      <= CMD_PHASE_LOAD;
              cmd_data      <= accumulator[31:0];
              error         <= '0;
              eval_time     <= time_value;
              horner_return <= STEER_M0;
              state         <= HORNER_MATCH;
            end
          end

          // Predicted phase at the next strobe, then the phase error
          STEER_PHASE: begin
            accumulator     <= sum;
            wide_select     <= WIDE_STEER_T;
            multiply_return <= STEER_PHASE_RATE;
            state           <= MULTIPLY_WAIT;
          end

          STEER_PHASE_RATE: begin
            accumulator <= sum;
            state       <= STEER_ERROR;
          end

          STEER_ERROR: begin
            error         <= sum[47:0];
            eval_time     <= time_value;
            horner_return <= STEER_M0;
            state         <= HORNER_MATCH;
          end

          // M0 - 2 M1, then M2 - M1 and the second difference
          STEER_M0: begin
            second        <= sum[63:0];
            eval_time     <= time_value;
            horner_return <= STEER_M2;
            state         <= HORNER_MATCH;
          end

          STEER_M2: begin
            held  <= sum[64:0];
            state <= STEER_SECOND;
          end

          STEER_SECOND: begin
            accumulator     <= sum_wrapped;
            wide_select     <= WIDE_SECOND;
            multiply_return <= STEER_RATE;
            state           <= MULTIPLY_WAIT;
          end

          STEER_RATE: begin
            cmd_valid       <= 1'b1;
            cmd_channel     <= channel;
            cmd_addr        <= CMD_RATE;
            cmd_data        <= {16'd0, rate_saturated};
            wide_select     <= WIDE_STEER_T;
            multiply_return <= STEER_STEP_PRODUCT;
            state           <= MULTIPLY_WAIT;
          end

          // Frequency step over the millisecond
          STEER_STEP_PRODUCT: begin
            accumulator <= sum;
            state       <= STEER_STEP_ERROR;
          end

          STEER_STEP_ERROR: begin
            accumulator     <= sum;
            wide_select     <= WIDE_STEP;
            multiply_return <= STEER_FREQ;
            state           <= MULTIPLY_WAIT;
          end

          STEER_FREQ: begin
            second          <= {{32{freq_saturated[31]}}, freq_saturated};
            cmd_valid       <= 1'b1;
            cmd_channel     <= channel;
            cmd_addr        <= CMD_FREQ;
            cmd_data        <= freq_saturated;
            wide_select     <= WIDE_FREQ;
            multiply_return <= STEER_CODE;
            state           <= MULTIPLY_WAIT;
          end

          // Code rate
          STEER_CODE: begin
            accumulator <= sum;
            if (mode == MODE_TRACK && dump_active) begin
              wide_select     <= WIDE_CODE_C0K1;
              multiply_return <= STEER_CODE_DEFICIT;
              state           <= MULTIPLY_WAIT;
            end else begin
              state <= STEER_CODE_RATE;
            end
          end

          STEER_CODE_DEFICIT: begin
            accumulator <= sum;
            state       <= STEER_CODE_RATE;
          end

          STEER_CODE_RATE: begin
            cmd_valid   <= 1'b1;
            cmd_channel <= channel;
            cmd_addr    <= CMD_CODE_RATE;
            cmd_data    <= accumulator[31:0];
            state       <= STEER_CONTROL;
          end

          STEER_CONTROL: begin
            cmd_valid   <= 1'b1;
            cmd_channel <= channel;
            cmd_addr    <= CMD_CONTROL;
            if (mode == MODE_START) begin
              cmd_data               <= {28'd0, 2'b11, channel_band, 1'b1};
              channel_now <= STATE_ACTIVE;
              first_record  <= 1'b1;
            end else begin
              cmd_data <= {28'd0, load_request, 1'b0, channel_band, 1'b1};
            end
            load_request <= 1'b0;
            state                 <= RELEASE_TIME;
          end

          // ------------------------------------------------------------------
          // Segment release and next channel
          // ------------------------------------------------------------------

          RELEASE_TIME: begin
            eval_time <= time_value;
            state     <= RELEASE;
          end

          RELEASE: begin
            state <= RELEASE_WAIT;
          end

          RELEASE_WAIT: begin
            if (segment_done) begin
              state <= CHANNEL_END;
            end
          end

          CHANNEL_END: begin
            if (!record_pending) begin
              channel <= channel + 3'd1;
              if (channel == 3'd7) begin
                state <= FINISH;
              end else begin
                state <= CHANNEL_BEGIN;
              end
            end
          end

          FINISH: begin
            if (!first_strobe) begin
              hist_newest <= tb_old;
            end
            busy  <= tb_start || start_pending;
            state <= IDLE;
          end

          // ------------------------------------------------------------------
          // Horner evaluation at eval_time
          // ------------------------------------------------------------------

          HORNER_MATCH: begin
            state <= HORNER_SCAN;
          end

          HORNER_SCAN: begin
            if (segment_done) begin
              eval_slot <= segment_hit_slot;
              eval_tau  <= segment_tau;
              state     <= HORNER_READ;
            end
          end

          HORNER_READ: begin
            state <= HORNER_WAIT;
          end

          HORNER_WAIT: begin
            state <= HORNER_LOAD;
          end

          HORNER_LOAD: begin
            accumulator <= {{18{model_read_data[63]}}, model_read_data};
            coefficient <= 3'd6;
            wide_select <= WIDE_ACCUMULATOR;
            state       <= HORNER_MULTIPLY;
          end

          HORNER_MULTIPLY: begin
            state <= HORNER_ACCUMULATE;
          end

          HORNER_ACCUMULATE: begin
            if (multiply_done) begin
              state <= HORNER_ADD;
            end
          end

          HORNER_ADD: begin
            accumulator <= sum_wrapped;
            coefficient <= coefficient - 3'd1;
            if (coefficient == 3'd0) begin
              state <= horner_return;
            end else begin
              state <= HORNER_MULTIPLY;
            end
          end

          MULTIPLY_WAIT: begin
            if (multiply_done) begin
              state <= multiply_return;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      if (segment_rotate) begin
        {channel_band, channel_now, first_record, load_request, last_underrun, last_aim}
          <= ring[1][RING_BITS-1 -: FLAG_BITS];
      end
    end
  end

  // ==========================================================================
  // Segment table control
  // ==========================================================================

  assign segment_channel         = channel;
  assign segment_reference       = eval_time;
  assign segment_lookup          = state == COVER || state == HORNER_MATCH
                                   || (state == REQUEST && rq_space == SPACE_CHANNEL && !segment_commit);
  assign segment_commit          = channel_write && request_offset == OFFSET_SEG_COMMIT;
  assign segment_commit_slot     = rq_wdata[31:30];
  assign segment_release_expired = state == RELEASE && mode != MODE_STOP;
  assign segment_release_all     = state == RELEASE && mode == MODE_STOP;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic model_request;
  logic history_request;
  logic horner_read;

  assign model_request   = state == REQUEST && rq_space == SPACE_MODEL;
  assign history_request = state == REQUEST && rq_space == SPACE_HISTORY;
  assign horner_read     = state == HORNER_READ || state == HORNER_LOAD
                           || (state == HORNER_ADD && !adder_wait && coefficient != 3'd0);

  // The request is copied into the slice as it is taken, so that the SRAMs'
  // address, data and write enable start next to them and not across the
  // spine in the register core.
  logic        memory_write;
  logic [7:0]  memory_index;
  logic [63:0] memory_wdata;

  always_ff @(posedge clk) begin
    if (request_take) begin
      memory_write <= rq_write;
      memory_index <= rq_index;
      memory_wdata <= rq_wdata;
    end
  end

  always_comb begin
    model_enable     = model_request || horner_read;
    model_write      = model_request && memory_write;
    model_write_data = memory_wdata;
    if (model_request) begin
      model_address = memory_index;
    end else if (state == HORNER_READ) begin
      model_address = {channel, eval_slot, 3'd7};
    end else if (state == HORNER_LOAD) begin
      model_address = {channel, eval_slot, 3'd6};
    end else begin
      model_address = {channel, eval_slot, coefficient - 3'd1};
    end
  end

  always_comb begin
    history_enable = history_request || state == RECORD_CORDIC || state == RECORD_WRITE;
    history_write  = history_request ? memory_write : state == RECORD_WRITE;
    if (history_request) begin
      history_address    = memory_index;
      history_write_data = memory_wdata;
    end else if (state == RECORD_WRITE) begin
      history_address    = {channel, tb_old[4:0]};
      history_write_data = {saturate_sum(prompt_in_phase), saturate_sum(prompt_quadrature),
                            accumulator[31:0]};
    end else begin
      history_address    = {channel, hist_newest[4:0]};
      history_write_data = memory_wdata;
    end
  end

  // ==========================================================================
  // CORDIC, record and request outputs
  // ==========================================================================

  assign cordic_start   = state == RECORD_CORDIC;
  assign record_capture = state == DUMP_WAIT && dmp_valid && dmp_channel == channel;
  assign record_post    = state == RECORD_WRITE || state == RECORD_IDLE;

  assign record_header      = {RECORD_SYNC, 3'd0, 2'(SLICE), channel, tb_old[15:0]};
  assign record_status      = {7'd0, record_flags, record_active ? dump_samples : 17'd0};
  assign record_model_phase = record_active ? channel_previous : 32'd0;
  assign record_unwrapped   = record_active ? unwrapped : 32'd0;

  // Channel register reads
  logic [31:0] register_value;
  logic [63:0] read_value;

  always_comb begin
    register_value = '0;
    if (request_mapped) begin
      unique case (request_offset)
        OFFSET_CFG:         register_value = {31'd0, channel_band};
        OFFSET_START_PHASE: register_value = start_phase;
        OFFSET_START_EPOCH: register_value = {8'd0, start_epoch};
        OFFSET_STATE: begin
          register_value = {22'd0, last_aim, last_underrun,
                            segment_committed, 2'd0, channel_now};
        end
        default: ;
      endcase
    end

    unique case (rq_space)
      SPACE_MODEL:   read_value = model_read_data;
      SPACE_HISTORY: read_value = history_read_data;
      SPACE_CHANNEL: read_value = {32'd0, register_value};
      default:       read_value = '0;
    endcase
  end

  // Read data and done are registered in the slice, a cycle after the
  // request completes, so that the register core's read mux starts from a
  // register. The port's handshake absorbs the extra cycle.
  always_ff @(posedge clk) begin
    if (state == REQUEST_DONE) begin
      rs_rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_done <= 1'b0;
    end else begin
      rs_done <= state == REQUEST_DONE;
    end
  end

endmodule
