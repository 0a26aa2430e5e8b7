// ============================================================================
// olt_record_out.sv : record merge and east port register
// ============================================================================

module olt_record_out
  import olt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [PARTITIONS-1:0]       slice_req,
  output logic [PARTITIONS-1:0]       slice_grant,
  input  logic [PARTITIONS-1:0]       slice_valid,
  input  logic [PARTITIONS-1:0][31:0] slice_data,

  output logic [31:0]                 rec_data,
  output logic                        rec_valid
);

  localparam int SLICE_W = $clog2(PARTITIONS);

  // --------------------------------------------------------------------------
  // Grant spacing
  // --------------------------------------------------------------------------

  // A slice streams its beats in the RECORD_BEATS cycles after its grant. The
  // next grant waits two cycles more, so a slice may start one cycle late and
  // an idle cycle still separates two records on rec_valid.
  localparam int GAP_W = $clog2(RECORD_BEATS + 2);

  logic [GAP_W-1:0] gap_count;
  logic             grant_allowed;
  logic             grant_any;

  assign grant_allowed = gap_count == '0;
  assign grant_any     = grant_allowed && |slice_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (grant_any) begin
      gap_count <= GAP_W'(RECORD_BEATS + 1);
    end else if (!grant_allowed) begin
      gap_count <= gap_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin arbiter
  // --------------------------------------------------------------------------

  logic [SLICE_W-1:0]    first_slice;
  logic [SLICE_W-1:0]    chosen_slice;
  logic [PARTITIONS-1:0] chosen_onehot;

  always_comb begin
    chosen_slice = first_slice;
    for (int offset = PARTITIONS - 1; offset >= 0; offset--) begin
      if (slice_req[SLICE_W'(first_slice + SLICE_W'(offset))]) begin
        chosen_slice = SLICE_W'(first_slice + SLICE_W'(offset));
      end
    end
  end

  always_comb begin
    chosen_onehot = '0;
    chosen_onehot[chosen_slice] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slice <= '0;
    end else if (grant_any) begin
      first_slice <= chosen_slice + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Grant and owner
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0] owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_grant <= '0;
      owner       <= '0;
    end else begin
      slice_grant <= grant_any ? chosen_onehot : '0;
      if (grant_any) begin
        owner <= chosen_onehot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // East port register
  // --------------------------------------------------------------------------

  logic [31:0] merged_data;
  logic        merged_valid;

  always_comb begin
    merged_data  = '0;
    merged_valid = 1'b0;
    for (int m = 0; m < PARTITIONS; m++) begin
      if (owner[m] && slice_valid[m]) begin
        merged_data  = merged_data | slice_data[m];
        merged_valid = 1'b1;
      end
    end
  end

  // The data is zero between records.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= merged_valid;
      rec_data  <= merged_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output timing check
  // --------------------------------------------------------------------------

  // The recorder samples every beat, so the port changes only at an edge
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(rec_valid or rec_data) begin
    if ($realtime != edge_time) begin
      $error("%m: record port changed at %0t, between clock edges", $realtime);
    end
  end
`endif

endmodule
