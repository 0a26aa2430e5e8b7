// ============================================================================
// olt_timebase.sv : millisecond time base and slice start
// ============================================================================

module olt_timebase
  import olt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_strobe,

  input  logic        time_write,
  input  logic [31:0] time_wdata,
  output logic [31:0] time_value,
  output logic        time_pending,
  output logic        strobe_seen,

  output logic        tb_start,
  output logic        tb_first,
  output logic [31:0] tb_old,
  output logic [31:0] tb_new,
  output logic [19:0] tb_cycles
);

  // --------------------------------------------------------------------------
  // Cycles between strobes
  // --------------------------------------------------------------------------

  localparam logic [19:0] COUNT_MAX = '1;

  logic [19:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (west_strobe) begin
      cycle_count <= 20'd1;
    end else if (cycle_count != COUNT_MAX) begin
      cycle_count <= cycle_count + 20'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Advance at the next strobe
  // --------------------------------------------------------------------------

  // The advance is registered from the count of the cycle before, so at a
  // strobe it belongs to the cycles between the two strobes. Step n starts
  // at n * CYCLES_MS - HALF_MS cycles.
  logic [3:0] advance;
  logic [3:0] advance_next;

  always_comb begin
    advance_next = 4'd1;
    for (int n = 2; n <= 8; n++) begin
      if (cycle_count >= 20'(n * CYCLES_MS - HALF_MS - 1)) begin
        advance_next = 4'(n);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 4'd1;
    end else begin
      advance <= advance_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pending TIME write
  // --------------------------------------------------------------------------

  logic [31:0] pending_value;

  always_ff @(posedge clk) begin
    if (time_write) begin
      pending_value <= time_wdata;
    end
  end

  // A write in the cycle of a strobe is kept for the following strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending <= 1'b0;
    end else if (time_write) begin
      time_pending <= 1'b1;
    end else if (west_strobe) begin
      time_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Time base update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_value <= '0;
    end else if (west_strobe) begin
      if (time_pending) begin
        time_value <= pending_value;
      end else if (strobe_seen) begin
        time_value <= time_value + 32'(advance);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      tb_first    <= 1'b0;
      tb_old      <= '0;
      tb_cycles   <= '0;
    end else if (west_strobe) begin
      strobe_seen <= 1'b1;
      tb_first    <= !strobe_seen;
      tb_old      <= time_value;
      tb_cycles   <= cycle_count;
    end
  end

  assign tb_new = time_value;

  // --------------------------------------------------------------------------
  // Slice start
  // --------------------------------------------------------------------------

  // tb_start is high in the 16th cycle after the one in which the strobe sat
  // in the west port register.
  logic       start_armed;
  logic [3:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_delay <= '0;
      tb_start    <= 1'b0;
    end else begin
      tb_start <= start_armed && start_delay == 4'd0;
      if (west_strobe) begin
        start_armed <= 1'b1;
        start_delay <= 4'd14;
      end else if (start_armed) begin
        start_armed <= start_delay != 4'd0;
        start_delay <= start_delay - 4'd1;
      end
    end
  end

endmodule
