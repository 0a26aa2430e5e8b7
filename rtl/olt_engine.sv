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
  logic [3:0] a_select;
  logic       a_strobe;

  logic       issue_valid;
  logic [1:0] issue_slot;
  logic [3:0] issue_select;
  logic       issue_strobe;

  // a new sample restarts at slot 0, otherwise the slots follow stage A
  assign issue_valid  = sample_valid | (a_valid & (a_slot != 2'd3));
  assign issue_slot   = sample_valid ? 2'd0 : a_slot + 2'd1;
  assign issue_select = sample_valid ? 4'b0001 : {a_select[2:0], 1'b0};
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

  // Sources of the oscillator operands, one-hot over the four banks in [3:0]
  // and the four shadow sets in [7:4]. Folding the commit into the select
  // leaves a single AND-OR between these registers and the adders.
  logic [7:0]          issue_carrier_select;
  logic [7:0]          issue_commit_select;
  logic [7:0]          issue_code_select;

  assign issue_carrier_select = {issue_select & {4{issue_carrier_load}}, issue_select & {4{~issue_carrier_load}}};
  assign issue_commit_select  = {issue_select & {4{issue_commit}}, issue_select & {4{~issue_commit}}};
  assign issue_code_select    = {issue_select & {4{issue_code_load}}, issue_select & {4{~issue_code_load}}};

  logic                a_commit;
  logic                a_active;
  logic                a_band;
  logic [7:0]          a_carrier_select;
  logic [7:0]          a_commit_select;
  logic [7:0]          a_code_select;
  logic [2:0]          a_index;
  logic signed [3:0]   a_i;
  logic signed [3:0]   a_q;
  replica_t [LAGS-1:0] a_replica;
  replica_t            a_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid          <= 1'b0;
      a_slot           <= '0;
      a_select         <= '0;
      a_strobe         <= 1'b0;
      a_commit         <= 1'b0;
      a_active         <= 1'b0;
      a_band           <= 1'b0;
      a_carrier_select <= '0;
      a_commit_select  <= '0;
      a_code_select    <= '0;
      a_index          <= '0;
      a_i              <= '0;
      a_q              <= '0;
      a_replica        <= '0;
      a_head           <= '0;
    end else begin
      a_valid          <= issue_valid;
      a_slot           <= issue_slot;
      a_select         <= issue_select;
      a_strobe         <= issue_strobe;
      a_commit         <= issue_commit;
      a_active         <= issue_active;
      a_band           <= issue_band;
      a_carrier_select <= issue_carrier_select;
      a_commit_select  <= issue_commit_select;
      a_code_select    <= issue_code_select;
      a_index          <= issue_index;
      a_i              <= issue_i;
      a_q              <= issue_q;
      a_replica        <= issue_replica;
      a_head           <= issue_head;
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

  // Stage B reads the slot's bank and shadow set for the oscillators, one
  // stage ahead of their update. The bank of a slot is written only in its own
  // stage-C cycle, four or more cycles before the next sample reads it, so the
  // early read sees the same state. The shadow set is read one cycle before
  // the commit, inside the window after a strobe in which the slice sends no
  // shadow write.
  logic [PHASE_W-1:0] phase_committed;
  logic [FREQ_W-1:0]  freq_committed;
  logic [RATE_W-1:0]  rate_committed;
  logic [31:0]        frac_committed;
  logic [31:0]        code_rate_committed;

  always_comb begin
    phase_committed     = '0;
    freq_committed      = '0;
    rate_committed      = '0;
    frac_committed      = '0;
    code_rate_committed = '0;

    for (int slot = 0; slot < 4; slot++) begin
      phase_committed     |= bank[slot].phase & {PHASE_W{a_carrier_select[slot]}};
      phase_committed     |= {shadow[slot].phase_load, 16'b0} & {PHASE_W{a_carrier_select[4 + slot]}};
      freq_committed      |= bank[slot].freq & {FREQ_W{a_commit_select[slot]}};
      freq_committed      |= {shadow[slot].freq, 8'b0} & {FREQ_W{a_commit_select[4 + slot]}};
      rate_committed      |= bank[slot].rate & {RATE_W{a_commit_select[slot]}};
      rate_committed      |= shadow[slot].rate & {RATE_W{a_commit_select[4 + slot]}};
      code_rate_committed |= bank[slot].code_rate & {32{a_commit_select[slot]}};
      code_rate_committed |= shadow[slot].code_rate & {32{a_commit_select[4 + slot]}};
      frac_committed      |= bank[slot].code_frac & {32{a_code_select[slot]}};
      frac_committed      |= shadow[slot].frac_load & {32{a_code_select[4 + slot]}};
    end
  end

  // The oscillator adds are split, the carrier ones at bit 24 and the code
  // one at bit 22. The low halves are added here and their carries finish the
  // high halves in stage C, so that neither stage holds a long carry chain.
  localparam int LOW_W  = 24;
  localparam int FRAC_W = 22;

  logic [LOW_W-1:0]  phase_step_low;
  logic [LOW_W-1:0]  freq_step_low;
  logic [FRAC_W-1:0] frac_step_low;
  logic [LOW_W:0]    phase_low;
  logic [LOW_W:0]    freq_low;
  logic [FRAC_W:0]   frac_low;

  assign phase_step_low = a_active ? freq_committed[LOW_W-1:0] : '0;
  assign freq_step_low  = a_active ? LOW_W'(signed'(rate_committed)) : '0;
  assign frac_step_low  = a_active ? code_rate_committed[FRAC_W-1:0] : '0;

  assign phase_low = {1'b0, phase_committed[LOW_W-1:0]} + {1'b0, phase_step_low};
  assign freq_low  = {1'b0, freq_committed[LOW_W-1:0]} + {1'b0, freq_step_low};
  assign frac_low  = {1'b0, frac_committed[FRAC_W-1:0]} + {1'b0, frac_step_low};

  logic                        b_valid;
  logic [1:0]                  b_slot;
  logic [3:0]                  b_select;
  logic                        b_strobe;
  logic                        b_commit;
  logic                        b_active;
  logic                        b_band;
  logic [7:0]                  b_code_select;
  replica_t                    b_head;
  logic [LAGS-1:0][5:0]        b_term_i;
  logic [LAGS-1:0][5:0]        b_term_q;
  logic [31:FRAC_W]            b_frac;
  logic [FRAC_W:0]             b_frac_low;
  logic [31:0]                 b_code_rate;
  logic [PHASE_W-1:16]         b_phase;
  logic [LOW_W:0]              b_phase_low;
  logic [FREQ_W-1:8]           b_freq;
  logic [LOW_W:0]              b_freq_low;
  logic [RATE_W-1:0]           b_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_slot         <= '0;
      b_select       <= '0;
      b_strobe       <= 1'b0;
      b_commit       <= 1'b0;
      b_active       <= 1'b0;
      b_band         <= 1'b0;
      b_code_select  <= '0;
      b_head         <= '0;
      b_term_i       <= '0;
      b_term_q       <= '0;
      b_frac         <= '0;
      b_frac_low     <= '0;
      b_code_rate    <= '0;
      b_phase        <= '0;
      b_phase_low    <= '0;
      b_freq         <= '0;
      b_freq_low     <= '0;
      b_rate         <= '0;
    end else begin
      b_valid        <= a_valid;
      b_slot         <= a_slot;
      b_select       <= a_select;
      b_strobe       <= a_strobe;
      b_commit       <= a_commit;
      b_active       <= a_active;
      b_band         <= a_band;
      b_code_select  <= a_code_select;
      b_head         <= a_head;
      b_term_i       <= term_i;
      b_term_q       <= term_q;
      b_frac         <= frac_committed[31:FRAC_W];
      b_frac_low     <= frac_low;
      b_code_rate    <= code_rate_committed;
      b_phase        <= phase_committed[PHASE_W-1:16];
      b_phase_low    <= phase_low;
      b_freq         <= freq_committed[FREQ_W-1:8];
      b_freq_low     <= freq_low;
      b_rate         <= rate_committed;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage C: commit and step, written into the slot's bank
  // ----------------------------------------------------------------------------

  // running sums and count
  logic [LAGS-1:0][SUM_W-1:0] sum_i;
  logic [LAGS-1:0][SUM_W-1:0] sum_q;
  logic [COUNT_W-1:0]         count;
  logic                       active;

  always_comb begin
    sum_i  = '0;
    sum_q  = '0;
    count  = '0;
    active = 1'b0;

    for (int slot = 0; slot < 4; slot++) begin
      sum_i  |= bank[slot].sum_i & {$bits(sum_i){b_select[slot]}};
      sum_q  |= bank[slot].sum_q & {$bits(sum_q){b_select[slot]}};
      count  |= bank[slot].count & {COUNT_W{b_select[slot]}};
      active |= bank[slot].active & b_select[slot];
    end
  end

  // committed code state
  logic [CHIP_W-1:0]  chip_committed;
  logic [CODE_W-1:0]  code_kept;
  logic [CODE_W-1:0]  code_loaded;
  logic [CODE_W-1:0]  code_committed;
  replica_t [3:1]     history_committed;
  logic [CODE_W-1:0]  seed_committed;

  always_comb begin
    chip_committed    = '0;
    code_kept         = '0;
    code_loaded       = '0;
    history_committed = '0;
    seed_committed    = '0;

    for (int slot = 0; slot < 4; slot++) begin
      chip_committed    |= bank[slot].chip & {CHIP_W{b_code_select[slot]}};
      chip_committed    |= shadow[slot].count_load & {CHIP_W{b_code_select[4 + slot]}};
      code_kept         |= bank[slot].code & {CODE_W{b_code_select[slot]}};
      code_loaded       |= shadow[slot].state_load & {CODE_W{b_code_select[4 + slot]}};
      history_committed |= bank[slot].history & {$bits(history_committed){b_code_select[slot]}};
      seed_committed    |= bank[slot].seed & {CODE_W{b_code_select[slot]}};
      seed_committed    |= shadow[slot].seed & {CODE_W{b_code_select[4 + slot]}};
    end
  end

  // an L1 C/A code register keeps bits [26:20] clear
  assign code_committed = code_kept | (code_loaded & (b_band ? '1 : CA_START));

  // carrier oscillator high halves, held still when the channel is not active
  logic [PHASE_W-1:LOW_W] phase_step_high;
  logic [FREQ_W-1:LOW_W]  freq_step_high;
  logic [PHASE_W-1:LOW_W] phase_high;
  logic [FREQ_W-1:LOW_W]  freq_high;

  assign phase_step_high = b_active ? (PHASE_W-LOW_W)'(signed'(b_freq[FREQ_W-1:LOW_W])) : '0;
  assign freq_step_high  = b_active ? {(FREQ_W-LOW_W){b_rate[RATE_W-1]}} : '0;

  assign phase_high = b_phase[PHASE_W-1:LOW_W] + phase_step_high + (PHASE_W-LOW_W)'(b_phase_low[LOW_W]);
  assign freq_high  = b_freq[FREQ_W-1:LOW_W] + freq_step_high + (FREQ_W-LOW_W)'(b_freq_low[LOW_W]);

  assign bank_next.phase = {phase_high, b_phase_low[LOW_W-1:0]};
  assign bank_next.freq  = {freq_high, b_freq_low[LOW_W-1:0]};

  // code oscillator high half
  logic [31:FRAC_W] frac_step_high;
  logic [31:FRAC_W] frac_high;
  logic             code_carry;

  assign frac_step_high = b_active ? b_code_rate[31:FRAC_W] : '0;

  assign {code_carry, frac_high} = {1'b0, b_frac} + {1'b0, frac_step_high} + (32-FRAC_W+1)'(b_frac_low[FRAC_W]);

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
  assign code_changes = code_carry & (~b_band | ~chip_committed[0]);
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

    if (code_carry) begin
      chip_next    = chip_wrap ? '0 : chip_committed + 1'b1;
      history_next = {history_committed[2:1], b_head};
    end

    if (code_changes) begin
      code_next = chip_reload ? code_start : code_stepped;
    end
  end

  // sums restart with the strobe sample
  logic [LAGS-1:0][SUM_W-1:0] sum_i_next;
  logic [LAGS-1:0][SUM_W-1:0] sum_q_next;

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
    end else if (&count) begin
      count_next = count;
    end else begin
      count_next = count + 1'b1;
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
  assign bank_next.rate      = b_rate;
  assign bank_next.code_frac = {frac_high, b_frac_low[FRAC_W-1:0]};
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
  assign dump_status.phase  = b_active ? b_phase : '0;
  assign dump_status.freq   = b_active ? b_freq : '0;
  assign dump_status.rate   = b_active ? b_rate : '0;
  assign dump_status.active = active;
  assign dump_status.count  = count;

  // ----------------------------------------------------------------------------
  // Slot enables
  // ----------------------------------------------------------------------------

  logic [3:0] here;

  assign here = b_valid ? b_select : 4'b0000;

  assign bank_enable = here & {4{b_strobe | b_active}};
  assign commit      = here & {4{b_commit}};
  assign dump_load   = here & {4{b_strobe}};

  assign last_update = b_valid & (b_slot == 2'd3);

endmodule
