// ============================================================================
// olt_sram.sv : 256x64 single-port SRAM with registered read data
// ============================================================================

module olt_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  // BIST port held inactive
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= enable & ~write;
      if (read_pending) begin
        read_data <= macro_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input timing check
  // --------------------------------------------------------------------------

  // The macro holds its inputs for part of a cycle after the edge, so they
  // may change only in the time step of an edge. A change between edges (a
  // reset clearing the decode, say) could write a word other than the one
  // addressed.
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(enable or write or address or write_data) begin
    if ($realtime != edge_time) begin
      $error("%m: SRAM inputs changed at %0t, between clock edges", $realtime);
    end
  end
`endif

endmodule
