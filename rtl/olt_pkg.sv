// ============================================================================
// olt_pkg.sv : Chenab-OLT shared sizes and constants
// ============================================================================

package olt_pkg;

  // ----------------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------------

  localparam int LAGS         = 3;
  localparam int PROMPT_LAG   = 1;
  localparam int DUMP_WORDS   = 4 + 2 * LAGS;
  localparam int RECORD_BEATS = 4 + 2 * LAGS;
  localparam int PARTITIONS   = 4;

  // ----------------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------------

  localparam int PHASE_W  = 48;
  localparam int FREQ_W   = 40;
  localparam int RATE_W   = 16;
  localparam int SUM_W    = 22;
  localparam int COUNT_W  = 17;
  localparam int CHIP_W   = 21;
  localparam int CODE_W   = 27;

  // ----------------------------------------------------------------------------
  // Millisecond and steering constants
  // ----------------------------------------------------------------------------

  localparam int unsigned         SAMPLES_MS = 33250;
  localparam int unsigned         CYCLES_MS  = 133000;
  localparam int unsigned         HALF_MS    = 66500;
  localparam longint unsigned     STEER_T    = 64'd552764625;
  localparam longint unsigned     STEER_K1   = 64'd129172;
  localparam longint unsigned     STEER_K2   = 64'd254599;
  localparam longint unsigned     CODE_C0    = 64'd132142904;
  localparam longint unsigned     CODE_KB_L1 = 64'd10894;
  localparam longint unsigned     CODE_KB_L2 = 64'd13981;
  localparam longint unsigned     CODE_C0K1  = 64'd17069163195488;

  // ----------------------------------------------------------------------------
  // Code generators
  // ----------------------------------------------------------------------------

  localparam int unsigned          CA_LENGTH  = 1023;
  localparam int unsigned          L2C_LENGTH = 1534500;
  localparam logic [CODE_W-1:0]    CL_MASK    = 27'h494953C;

  // ----------------------------------------------------------------------------
  // Record and register port
  // ----------------------------------------------------------------------------

  localparam logic [7:0]  RECORD_SYNC = 8'hA7;
  localparam logic [31:0] BLOCK_ID    = 32'h4F4C5401;

  // Command codes on the cmd_ bus
  localparam logic [3:0] CMD_FREQ       = 4'd0;
  localparam logic [3:0] CMD_RATE       = 4'd1;
  localparam logic [3:0] CMD_CODE_RATE  = 4'd2;
  localparam logic [3:0] CMD_PHASE_LOAD = 4'd3;
  localparam logic [3:0] CMD_FRAC_LOAD  = 4'd4;
  localparam logic [3:0] CMD_COUNT_LOAD = 4'd5;
  localparam logic [3:0] CMD_STATE_LOAD = 4'd6;
  localparam logic [3:0] CMD_SEED       = 4'd7;
  localparam logic [3:0] CMD_CONTROL    = 4'd8;
  localparam logic [3:0] CMD_DUMP       = 4'd15;

endpackage
