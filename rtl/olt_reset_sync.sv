// ============================================================================
// olt_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module olt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // Pulse catch
  logic caught;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  // Both edges of the caught level pass through two plain stages, so the
  // domain's reset asserts and releases on a clock edge. A register cleared
  // between edges could change an SRAM pin or an output inside its hold window.
  logic released;

  olt_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (caught),
    .sync_out (released)
  );

  // test_mode holds the reset released during scan shift
  assign sync_rst_n = released | test_mode;

endmodule
