// ============================================================================
// olt_clock_gate.sv : clock gate wrapper around the kit cell
// ============================================================================

module olt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk)
  );

endmodule
