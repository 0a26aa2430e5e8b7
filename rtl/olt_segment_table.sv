// ============================================================================
// olt_segment_table.sv : committed model segments of eight channels
// ============================================================================

module olt_segment_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  channel,
  input  logic [23:0] reference,
  input  logic        commit,
  input  logic [1:0]  commit_slot,
  input  logic        release_expired,
  input  logic        release_all,
  output logic        hit,
  output logic [1:0]  hit_slot,
  output logic [9:0]  tau,
  output logic [3:0]  committed
);

  localparam logic [23:0] SPAN         = 24'd1000;
  localparam logic [23:0] SPAN_BEHIND  = 24'd16776216;
  localparam logic [23:0] RELEASE_AGE  = 24'd1002;
  localparam logic [23:0] RELEASE_LAST = 24'd8389609;

  logic [7:0][3:0]       valid;
  logic [7:0][3:0][23:0] start;

  // --------------------------------------------------------------------------
  // Distance from the reference to each slot of the channel
  // --------------------------------------------------------------------------

  // A slot expires from S + 1002 to S + 1002 + 2^23 - 1, modulo 2^24.

  logic [3:0][23:0] distance;
  logic [3:0]       covers;
  logic [3:0]       expired;
  logic [3:0]       overlaps;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      distance[slot] = reference - start[channel][slot];
      covers[slot]   = valid[channel][slot] && distance[slot] < SPAN;
      expired[slot]  = valid[channel][slot] && distance[slot] >= RELEASE_AGE
                       && distance[slot] <= RELEASE_LAST;
      overlaps[slot] = distance[slot] < SPAN || distance[slot] > SPAN_BEHIND;
    end
  end

  // Lowest covering slot
  always_comb begin
    hit      = 1'b0;
    hit_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (covers[slot]) begin
        hit      = 1'b1;
        hit_slot = 2'(slot);
      end
    end
  end

  assign tau       = distance[hit_slot][9:0];
  assign committed = valid[channel];

  // --------------------------------------------------------------------------
  // Commit and release
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      start <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (commit) begin
          if (2'(slot) == commit_slot) begin
            valid[channel][slot] <= 1'b1;
            start[channel][slot] <= reference;
          end else if (overlaps[slot]) begin
            valid[channel][slot] <= 1'b0;
          end
        end else if (release_all || (release_expired && expired[slot])) begin
          valid[channel][slot] <= 1'b0;
        end
      end
    end
  end

endmodule
