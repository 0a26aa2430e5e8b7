// ============================================================================
// olt_sync.sv : two-stage synchronizer
// ============================================================================

module olt_sync #(
  parameter int WIDTH     = 1,
  parameter bit CLEAR_OUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
    end else begin
      first_stage <= async_in;
    end
  end

  // Without CLEAR_OUT the second stage follows the first on clock edges only
  if (CLEAR_OUT) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_out <= '0;
      end else begin
        sync_out <= first_stage;
      end
    end
  end else begin : g_clocked
    always_ff @(posedge clk) begin
      sync_out <= first_stage;
    end
  end

endmodule
