// ============================================================================
// olt_corr_pkg.sv : correlator partition state and buffer types
// ============================================================================

package olt_corr_pkg;

  import olt_pkg::*;

  // ----------------------------------------------------------------------------
  // Replica of one code slot
  // ----------------------------------------------------------------------------

  // on = 0 gives 0 (CM slot or cleared history), else minus selects -1 or +1
  typedef struct packed {
    logic on;
    logic minus;
  } replica_t;

  // ----------------------------------------------------------------------------
  // Running bank of one channel
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic                         active;
    logic                         band;
    logic [PHASE_W-1:0]           phase;
    logic [FREQ_W-1:0]            freq;
    logic [RATE_W-1:0]            rate;
    logic [31:0]                  code_frac;
    logic [31:0]                  code_rate;
    logic [CHIP_W-1:0]            chip;
    logic [CODE_W-1:0]            code;
    logic [CODE_W-1:0]            seed;
    replica_t [3:1]               history;
    logic [LAGS-1:0][SUM_W-1:0]   sum_i;
    logic [LAGS-1:0][SUM_W-1:0]   sum_q;
    logic [COUNT_W-1:0]           count;
  } bank_t;

  // ----------------------------------------------------------------------------
  // Shadow set written by the control slice
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]                  freq;
    logic [RATE_W-1:0]            rate;
    logic [31:0]                  code_rate;
    logic [31:0]                  phase_load;
    logic [31:0]                  frac_load;
    logic [CHIP_W-1:0]            count_load;
    logic [CODE_W-1:0]            state_load;
    logic [CODE_W-1:0]            seed;
    logic [3:0]                   control;
    logic                         ready;
  } shadow_t;

  // L1 C/A code register start, G1 and G2 all ones
  localparam logic [CODE_W-1:0] CA_START = 27'h00FFFFF;

  // control bits
  localparam int CONTROL_ACTIVE       = 0;
  localparam int CONTROL_BAND         = 1;
  localparam int CONTROL_CARRIER_LOAD = 2;
  localparam int CONTROL_CODE_LOAD    = 3;

  // ----------------------------------------------------------------------------
  // Dump buffer
  // ----------------------------------------------------------------------------

  // sums in dump word order: SI_0, SQ_0, SI_1, SQ_1, ...
  typedef logic [2*LAGS-1:0][SUM_W-1:0] dump_sums_t;

  typedef struct packed {
    logic [31:0]                  phase;
    logic [31:0]                  freq;
    logic [RATE_W-1:0]            rate;
    logic                         active;
    logic [COUNT_W-1:0]           count;
  } dump_status_t;

  localparam int DUMP_STATUS_W = 32 + 32 + RATE_W + 1 + COUNT_W;

endpackage
