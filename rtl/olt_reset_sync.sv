// ============================================================================
// olt_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module olt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // The port clears only the first stage, which catches a pulse of any width.
  // Both edges of the caught level then pass two stages without reset, so the
  // domain's reset asserts and releases on a clock edge. A register cleared
  // between edges could change an SRAM pin or an output inside its hold window.
  logic caught;
  logic released;

  olt_sync #(
    .CLEAR_OUT (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (async_rst_n),
    .async_in (1'b1),
    .sync_out (caught)
  );

  always_ff @(posedge clk) begin
    released <= caught;
  end

  // test_mode holds the reset released during scan shift
  assign sync_rst_n = released | test_mode;

endmodule
