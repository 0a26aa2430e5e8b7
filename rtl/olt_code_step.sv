// ============================================================================
// olt_code_step.sv : one step of the code register
// ============================================================================

module olt_code_step
  import olt_pkg::*;
(
  input  logic              band,
  input  logic [CODE_W-1:0] code,
  output logic [CODE_W-1:0] stepped
);

  logic              g1_feedback;
  logic              g2_feedback;
  logic [CODE_W-1:0] ca_stepped;
  logic [CODE_W-1:0] cl_stepped;

  // L1 C/A: G1 in [9:0], G2 in [19:10], stage 1 at the low end, [26:20] clear
  assign g1_feedback = code[2] ^ code[9];
  assign g2_feedback = code[11] ^ code[12] ^ code[15] ^ code[17] ^ code[18] ^ code[19];
  assign ca_stepped  = {7'b0, code[18:10], g2_feedback, code[8:0], g1_feedback};

  // L2C CL register, modular form
  assign cl_stepped = (code >> 1) ^ (code[0] ? CL_MASK : '0);

  assign stepped = band ? cl_stepped : ca_stepped;

endmodule
