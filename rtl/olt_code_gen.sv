// ============================================================================
// olt_code_gen.sv : replica of the next code slot
// ============================================================================

module olt_code_gen
  import olt_corr_pkg::*;
(
  input  logic              band,
  input  logic              g1_last,
  input  logic [9:0]        g2,
  input  logic              cl_output,
  input  logic [7:0]        taps,
  input  logic              chip_even,
  output replica_t          replica
);

  // A taps field holds the G2 stage number minus 1. Fields of 10 to 15 point
  // past the register and select a 0.
  logic [15:0] g2_stages;
  logic        ca_chip;

  assign g2_stages = {6'b0, g2};
  assign ca_chip   = g1_last ^ g2_stages[taps[3:0]] ^ g2_stages[taps[7:4]];

  // slot c + 1 of L2C is a CL slot only when c is even
  assign replica.on    = ~band | chip_even;
  assign replica.minus = band ? cl_output : ca_chip;

endmodule
