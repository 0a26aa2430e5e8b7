// ============================================================================
// olt_engine.sv : correlator engine shared by four channels
// ============================================================================

module olt_engine
  import olt_pkg::*;
  import olt_corr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sample_valid,
  input  logic                   sample_strobe,
  input  logic [15:0]            sample_data,

  input  bank_t        [3:0]     bank,
  input  shadow_t      [3:0]     shadow,

  output logic [3:0]             bank_enable,
  output bank_t                  bank_next,
  output logic [3:0]             commit,
  output logic [3:0]             dump_load,
  output dump_sums_t             dump_sums,
  output dump_status_t           dump_status,
  output logic                   last_update
);

  // ----------------------------------------------------------------------------
  // Slot sequence
  // ----------------------------------------------------------------------------

  logic       a_valid;
  logic [1:0] a_slot;
  logic       a_strobe;

  logic       issue_valid;
  logic [1:0] issue_slot;
  logic       issue_strobe;

  // a new sample restarts at slot 0, otherwise the slots follow stage A
  assign issue_valid  = sample_valid | (a_valid & (a_slot != 2'd3));
  assign issue_slot   = sample_valid ? 2'd0 : a_slot + 2'd1;
  assign issue_strobe = sample_valid ? sample_strobe : a_strobe;

  // ----------------------------------------------------------------------------
  // Stage A: replica and carrier index
  // ----------------------------------------------------------------------------

  // Only some fields of a selected bank or shadow set are read in each stage.
  /* verilator lint_off UNUSEDSIGNAL */
  bank_t             issue_bank;
  shadow_t           issue_shadow;
  /* verilator lint_on UNUSEDSIGNAL */

  logic              issue_commit;
  logic              issue_active;
  logic              issue_band;
  logic              issue_carrier_load;
  logic              issue_code_load;
  logic [2:0]        issue_index;
  logic              issue_half;
  logic              issue_g1_last;
  logic [9:0]        issue_g2;
  logic              issue_cl_output;
  logic              issue_even;
  logic [7:0]        issue_taps;
  replica_t [3:0]    issue_history;
  replica_t          issue_head;
  logic [3:0]        issue_i;
  logic [3:0]        issue_q;

  assign issue_bank   = bank[issue_slot];
  assign issue_shadow = shadow[issue_slot];

  // The strobe sample is correlated with the state that its commit sets up in
  // stage C, so stage A looks through the shadow set. A command that reaches
  // the channel between its stage A and stage C of a strobe is committed but
  // not seen by the strobe sample. The control slice never sends one there.
  assign issue_commit       = issue_strobe & issue_shadow.ready;
  assign issue_active       = issue_commit ? issue_shadow.control[CONTROL_ACTIVE] : issue_bank.active;
  assign issue_band         = issue_commit ? issue_shadow.control[CONTROL_BAND] : issue_bank.band;
  assign issue_carrier_load = issue_commit & issue_shadow.control[CONTROL_CARRIER_LOAD];
  assign issue_code_load    = issue_commit & issue_shadow.control[CONTROL_CODE_LOAD];

  always_comb begin
    issue_index     = issue_bank.phase[PHASE_W-1:PHASE_W-3];
    issue_half      = issue_bank.code_frac[31];
    issue_g1_last   = issue_bank.code[9];
    issue_g2        = issue_bank.code[19:10];
    issue_cl_output = issue_bank.code[0];
    issue_even      = ~issue_bank.chip[0];
    issue_taps      = issue_bank.seed[7:0];

    if (issue_carrier_load) begin
      issue_index = issue_shadow.phase_load[31:29];
    end

    if (issue_code_load) begin
      issue_half      = issue_shadow.frac_load[31];
      issue_g1_last   = issue_shadow.state_load[9];
      issue_g2        = issue_shadow.state_load[19:10];
      issue_cl_output = issue_shadow.state_load[0];
      issue_even      = ~issue_shadow.count_load[0];
      issue_taps      = issue_shadow.seed[7:0];
    end
  end

  olt_code_gen u_code_gen (
    .band      (issue_band),
    .g1_last   (issue_g1_last),
    .g2        (issue_g2),
    .cl_output (issue_cl_output),
    .taps      (issue_taps),
    .chip_even (issue_even),
    .replica   (issue_head)
  );

  // h0 to h3
  assign issue_history[0]   = issue_head;
  assign issue_history[3:1] = issue_code_load ? '0 : issue_bank.history;

  assign issue_i = issue_band ? sample_data[11:8] : sample_data[3:0];
  assign issue_q = issue_band ? sample_data[15:12] : sample_data[7:4];

  // lag l takes h[(l + 2) / 2] when the half-chip bit is 0, else h[(l + 1) / 2]
  replica_t [LAGS-1:0] issue_replica;

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      issue_replica[lag] = issue_half ? issue_history[(lag + 1) / 2] : issue_history[(lag + 2) / 2];
    end
  end

  logic                a_commit;
  logic                a_active;
  logic                a_band;
  logic                a_carrier_load;
  logic                a_code_load;
  logic [2:0]          a_index;
  logic signed [3:0]   a_i;
  logic signed [3:0]   a_q;
  replica_t [LAGS-1:0] a_replica;
  replica_t            a_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid        <= 1'b0;
      a_slot         <= '0;
      a_strobe       <= 1'b0;
      a_commit       <= 1'b0;
      a_active       <= 1'b0;
      a_band         <= 1'b0;
      a_carrier_load <= 1'b0;
      a_code_load    <= 1'b0;
      a_index        <= '0;
      a_i            <= '0;
      a_q            <= '0;
      a_replica      <= '0;
      a_head         <= '0;
    end else begin
      a_valid        <= issue_valid;
      a_slot         <= issue_slot;
      a_strobe       <= issue_strobe;
      a_commit       <= issue_commit;
      a_active       <= issue_active;
      a_band         <= issue_band;
      a_carrier_load <= issue_carrier_load;
      a_code_load    <= issue_code_load;
      a_index        <= issue_index;
      a_i            <= issue_i;
      a_q            <= issue_q;
      a_replica      <= issue_replica;
      a_head         <= issue_head;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage B: wipe-off and lag terms
  // ----------------------------------------------------------------------------

  // weight is +-1 or +-2, coded as {negative, double}
  function automatic logic signed [5:0] weigh(logic signed [3:0] value, logic [1:0] weight);
    logic signed [5:0] scaled;
    scaled = weight[0] ? 6'(value) <<< 1 : 6'(value);
    return weight[1] ? -scaled : scaled;
  endfunction

  logic [1:0]        cos_weight;
  logic [1:0]        sin_weight;
  logic signed [5:0] wiped_i;
  logic signed [5:0] wiped_q;

  // wipe-off table, cos 2 1 -1 -2 -2 -1 1 2 and sin 1 2 2 1 -1 -2 -2 -1
  always_comb begin
    case (a_index)
      3'd0:    {cos_weight, sin_weight} = {2'b01, 2'b00};
      3'd1:    {cos_weight, sin_weight} = {2'b00, 2'b01};
      3'd2:    {cos_weight, sin_weight} = {2'b10, 2'b01};
      3'd3:    {cos_weight, sin_weight} = {2'b11, 2'b00};
      3'd4:    {cos_weight, sin_weight} = {2'b11, 2'b10};
      3'd5:    {cos_weight, sin_weight} = {2'b10, 2'b11};
      3'd6:    {cos_weight, sin_weight} = {2'b00, 2'b11};
      default: {cos_weight, sin_weight} = {2'b01, 2'b10};
    endcase
  end

  assign wiped_i = weigh(a_i, cos_weight) + weigh(a_q, sin_weight);
  assign wiped_q = weigh(a_q, cos_weight) - weigh(a_i, sin_weight);

  logic [LAGS-1:0][5:0] term_i;
  logic [LAGS-1:0][5:0] term_q;

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (!a_active || !a_replica[lag].on) begin
        term_i[lag] = '0;
        term_q[lag] = '0;
      end else if (a_replica[lag].minus) begin
        term_i[lag] = -wiped_i;
        term_q[lag] = -wiped_q;
      end else begin
        term_i[lag] = wiped_i;
        term_q[lag] = wiped_q;
      end
    end
  end

  // The code oscillator steps in stage B, so that its carry reaches stage C
  // from a register and not through a 32-bit add.
  /* verilator lint_off UNUSEDSIGNAL */
  bank_t       operand_bank;
  shadow_t     operand_shadow;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] frac_committed;
  logic [31:0] code_rate_committed;
  logic [31:0] frac_step;
  logic [31:0] frac_next;
  logic        code_carry;

  assign operand_bank   = bank[a_slot];
  assign operand_shadow = shadow[a_slot];

  assign frac_committed      = a_code_load ? operand_shadow.frac_load : operand_bank.code_frac;
  assign code_rate_committed = a_commit ? operand_shadow.code_rate : operand_bank.code_rate;
  assign frac_step           = a_active ? code_rate_committed : '0;

  assign {code_carry, frac_next} = {1'b0, frac_committed} + {1'b0, frac_step};

  logic                        b_valid;
  logic [1:0]                  b_slot;
  logic                        b_strobe;
  logic                        b_commit;
  logic                        b_active;
  logic                        b_band;
  logic                        b_carrier_load;
  logic                        b_code_load;
  replica_t                    b_head;
  logic [LAGS-1:0][5:0]        b_term_i;
  logic [LAGS-1:0][5:0]        b_term_q;
  logic [31:0]                 b_frac;
  logic [31:0]                 b_code_rate;
  logic                        b_code_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_slot         <= '0;
      b_strobe       <= 1'b0;
      b_commit       <= 1'b0;
      b_active       <= 1'b0;
      b_band         <= 1'b0;
      b_carrier_load <= 1'b0;
      b_code_load    <= 1'b0;
      b_head         <= '0;
      b_term_i       <= '0;
      b_term_q       <= '0;
      b_frac         <= '0;
      b_code_rate    <= '0;
      b_code_carry   <= 1'b0;
    end else begin
      b_valid        <= a_valid;
      b_slot         <= a_slot;
      b_strobe       <= a_strobe;
      b_commit       <= a_commit;
      b_active       <= a_active;
      b_band         <= a_band;
      b_carrier_load <= a_carrier_load;
      b_code_load    <= a_code_load;
      b_head         <= a_head;
      b_term_i       <= term_i;
      b_term_q       <= term_q;
      b_frac         <= frac_next;
      b_code_rate    <= code_rate_committed;
      b_code_carry   <= code_carry;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage C: commit and step, written into the slot's bank
  // ----------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  bank_t              update_bank;
  shadow_t            update_shadow;
  /* verilator lint_on UNUSEDSIGNAL */

  assign update_bank   = bank[b_slot];
  assign update_shadow = shadow[b_slot];

  // committed state
  logic [CODE_W-1:0]  code_loaded;
  logic [PHASE_W-1:0] phase_committed;
  logic [FREQ_W-1:0]  freq_committed;
  logic [RATE_W-1:0]  rate_committed;
  logic [CHIP_W-1:0]  chip_committed;
  logic [CODE_W-1:0]  code_committed;
  replica_t [3:1]     history_committed;
  logic [CODE_W-1:0]  seed_committed;

  // an L1 C/A code register keeps bits [26:20] clear
  assign code_loaded = update_shadow.state_load & (b_band ? '1 : CA_START);

  assign phase_committed     = b_carrier_load ? {update_shadow.phase_load, 16'b0} : update_bank.phase;
  assign freq_committed      = b_commit ? {update_shadow.freq, 8'b0} : update_bank.freq;
  assign rate_committed      = b_commit ? update_shadow.rate : update_bank.rate;
  assign chip_committed      = b_code_load ? update_shadow.count_load : update_bank.chip;
  assign code_committed      = b_code_load ? code_loaded : update_bank.code;
  assign history_committed   = b_code_load ? '0 : update_bank.history;
  assign seed_committed      = b_code_load ? update_shadow.seed : update_bank.seed;

  // carrier oscillator, held still when the channel is not active
  logic [PHASE_W-1:0] phase_step;
  logic [FREQ_W-1:0]  freq_step;

  assign phase_step = b_active ? PHASE_W'(signed'(freq_committed)) : '0;
  assign freq_step  = b_active ? FREQ_W'(signed'(rate_committed)) : '0;

  assign bank_next.phase = phase_committed + phase_step;
  assign bank_next.freq  = freq_committed + freq_step;

  // code generator
  logic [CHIP_W-1:0] chip_last;
  logic              chip_wrap;
  logic              chip_reload;
  logic              code_changes;
  logic [CODE_W-1:0] code_stepped;
  logic [CODE_W-1:0] code_start;

  assign chip_last   = b_band ? CHIP_W'(L2C_LENGTH - 1) : CHIP_W'(CA_LENGTH - 1);
  assign chip_wrap   = chip_committed == chip_last;
  assign chip_reload = chip_committed == chip_last - 1'b1;

  // the L2C register moves only after a CL chip has been used, when c is even
  assign code_changes = b_code_carry & (~b_band | ~chip_committed[0]);
  assign code_start   = b_band ? seed_committed : CA_START;

  olt_code_step u_code_step (
    .band    (b_band),
    .code    (code_committed),
    .stepped (code_stepped)
  );

  logic [CHIP_W-1:0] chip_next;
  replica_t [3:1]    history_next;
  logic [CODE_W-1:0] code_next;

  always_comb begin
    chip_next    = chip_committed;
    history_next = history_committed;
    code_next    = code_committed;

    if (b_code_carry) begin
      chip_next    = chip_wrap ? '0 : chip_committed + 1'b1;
      history_next = {history_committed[2:1], b_head};
    end

    if (code_changes) begin
      code_next = chip_reload ? code_start : code_stepped;
    end
  end

  // sums restart with the strobe sample
  logic [LAGS-1:0][SUM_W-1:0] sum_i;
  logic [LAGS-1:0][SUM_W-1:0] sum_q;
  logic [LAGS-1:0][SUM_W-1:0] sum_i_next;
  logic [LAGS-1:0][SUM_W-1:0] sum_q_next;

  assign sum_i = update_bank.sum_i;
  assign sum_q = update_bank.sum_q;

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      sum_i_next[lag] = (b_strobe ? '0 : sum_i[lag]) + SUM_W'(signed'(b_term_i[lag]));
      sum_q_next[lag] = (b_strobe ? '0 : sum_q[lag]) + SUM_W'(signed'(b_term_q[lag]));
    end
  end

  logic [COUNT_W-1:0] count_next;

  always_comb begin
    if (b_strobe) begin
      count_next = COUNT_W'(b_active);
    end else if (&update_bank.count) begin
      count_next = update_bank.count;
    end else begin
      count_next = update_bank.count + 1'b1;
    end
  end

  assign bank_next.sum_i     = sum_i_next;
  assign bank_next.sum_q     = sum_q_next;
  assign bank_next.chip      = chip_next;
  assign bank_next.history   = history_next;
  assign bank_next.code      = code_next;
  assign bank_next.count     = count_next;
  assign bank_next.active    = b_active;
  assign bank_next.band      = b_band;
  assign bank_next.rate      = rate_committed;
  assign bank_next.code_frac = b_frac;
  assign bank_next.code_rate = b_code_rate;
  assign bank_next.seed      = seed_committed;


  // ----------------------------------------------------------------------------
  // Dump values at the strobe
  // ----------------------------------------------------------------------------

  // An idle channel's sums and count are already 0, because its bank is only
  // clocked at a strobe, which clears them.
  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      dump_sums[2*lag]     = sum_i[lag];
      dump_sums[2*lag + 1] = sum_q[lag];
    end
  end

  // phase, frequency and rate are those of the channel after the commit
  assign dump_status.phase  = b_active ? phase_committed[PHASE_W-1:PHASE_W-32] : '0;
  assign dump_status.freq   = b_active ? freq_committed[FREQ_W-1:FREQ_W-32] : '0;
  assign dump_status.rate   = b_active ? rate_committed : '0;
  assign dump_status.active = update_bank.active;
  assign dump_status.count  = update_bank.count;

  // ----------------------------------------------------------------------------
  // Slot enables
  // ----------------------------------------------------------------------------

  logic [3:0] here;

  assign here = b_valid ? 4'b0001 << b_slot : 4'b0000;

  assign bank_enable = here & {4{b_strobe | b_active}};
  assign commit      = here & {4{b_commit}};
  assign dump_load   = here & {4{b_strobe}};

  assign last_update = b_valid & (b_slot == 2'd3);

endmodule
