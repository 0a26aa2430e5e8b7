// ============================================================================
// olt_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module olt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  olt_sync u_sync (
    .clk      (clk),
    .rst_n    (async_rst_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  // test_mode holds the reset released during scan shift
  assign sync_rst_n = released | test_mode;

endmodule
