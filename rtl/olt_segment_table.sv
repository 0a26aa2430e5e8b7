// ============================================================================
// olt_segment_table.sv : committed model segments of eight channels
// ============================================================================

module olt_segment_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  channel,
  input  logic [23:0] reference,
  input  logic        lookup,
  input  logic        commit,
  input  logic [1:0]  commit_slot,
  input  logic        release_expired,
  input  logic        release_all,
  output logic        done,
  output logic        rotate,
  output logic        hit,
  output logic [1:0]  hit_slot,
  output logic [9:0]  tau,
  output logic [3:0]  committed
);

  // Limits on the low ten bits of a distance, for the split compares below
  localparam logic [9:0] SPAN          = 10'd1000;
  localparam logic [9:0] RELEASE_AGE   = 10'd1002;
  localparam logic [9:0] RELEASE_LAST  = 10'd1001;
  localparam logic [9:0] SPAN_BEHIND   = 10'd24;

  localparam logic [1:0] SCAN_LOOKUP  = 2'd0;
  localparam logic [1:0] SCAN_COMMIT  = 2'd1;
  localparam logic [1:0] SCAN_EXPIRED = 2'd2;
  localparam logic [1:0] SCAN_ALL     = 2'd3;

  // --------------------------------------------------------------------------
  // Operation control
  // --------------------------------------------------------------------------

  // The eight channels' slot groups form a ring that turns one group per
  // cycle until the requested channel is at the head. Only the head group
  // is read and written, so no wide read multiplexer is built.

  logic        operating;
  logic [1:0]  operation;
  logic [1:0]  slot;
  logic [1:0]  kept_slot;
  logic [2:0]  head;
  logic        scanning;

  assign rotate   = operating && head != channel;
  assign scanning = operating && head == channel;

  // --------------------------------------------------------------------------
  // Ring of start registers
  // --------------------------------------------------------------------------

  logic [3:0][23:0]      head_start;
  logic [3:0]            head_valid;
  logic [7:1][3:0][23:0] ring_start;
  logic [7:1][3:0]       ring_valid;
  logic [3:0]            slot_write;

  for (genvar index = 0; index < 4; index++) begin : g_head
    assign slot_write[index] = scanning && operation == SCAN_COMMIT && slot == 2'(index)
                               && kept_slot == 2'(index);

    olt_gated_register #(
      .WIDTH (24)
    ) u_start (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (rotate || slot_write[index]),
      .data      (rotate ? ring_start[1][index] : reference),
      .value     (head_start[index])
    );
  end

  for (genvar group = 1; group < 7; group++) begin : g_ring
    olt_gated_register #(
      .WIDTH (100)
    ) u_group (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (rotate),
      .data      ({ring_valid[group + 1], ring_start[group + 1]}),
      .value     ({ring_valid[group], ring_start[group]})
    );
  end

  olt_gated_register #(
    .WIDTH (100)
  ) u_tail (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (rotate),
    .data      ({head_valid, head_start}),
    .value     ({ring_valid[7], ring_start[7]})
  );

  // --------------------------------------------------------------------------
  // Head slot check
  // --------------------------------------------------------------------------

  // A slot expires from S + 1002 to S + 1002 + 2^23 - 1, modulo 2^24. Every
  // compare against a constant is split at bit 10, so that only the ten-bit
  // low field needs a comparator.

  logic        slot_valid;
  logic [23:0] distance;
  logic        upper_zero;
  logic        middle_zero;
  logic        upper_ones;
  logic        within_span;
  logic        covers;
  logic        expired;
  logic        overlaps;
  logic        clear;

  assign slot_valid  = head_valid[slot];
  assign distance    = reference - head_start[slot];
  assign middle_zero = distance[22:10] == '0;
  assign upper_zero  = middle_zero && !distance[23];
  assign upper_ones  = &distance[23:10];
  assign within_span = upper_zero && distance[9:0] < SPAN;
  assign covers      = slot_valid && within_span;
  assign overlaps    = within_span || (upper_ones && distance[9:0] > SPAN_BEHIND);
  assign committed   = head_valid;

  always_comb begin
    if (distance[23]) begin
      expired = slot_valid && middle_zero && distance[9:0] <= RELEASE_LAST;
    end else begin
      expired = slot_valid && (!middle_zero || distance[9:0] >= RELEASE_AGE);
    end
  end

  always_comb begin
    unique case (operation)
      SCAN_COMMIT:  clear = overlaps;
      SCAN_EXPIRED: clear = expired;
      SCAN_ALL:     clear = 1'b1;
      default:      clear = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      operating <= 1'b0;
      operation <= SCAN_LOOKUP;
      slot      <= '0;
      kept_slot <= '0;
      head      <= '0;
      done      <= 1'b0;
      hit       <= 1'b0;
      hit_slot  <= '0;
      tau       <= '0;
    end else begin
      done <= 1'b0;

      if (lookup || commit || release_expired || release_all) begin
        operating <= 1'b1;
        slot      <= '0;
        kept_slot <= commit_slot;
        hit       <= 1'b0;
        if (commit) begin
          operation <= SCAN_COMMIT;
        end else if (release_all) begin
          operation <= SCAN_ALL;
        end else if (release_expired) begin
          operation <= SCAN_EXPIRED;
        end else begin
          operation <= SCAN_LOOKUP;
        end
      end else if (rotate) begin
        head     <= head + 3'd1;
        head_valid <= ring_valid[1];
      end else if (scanning) begin
        slot      <= slot + 2'd1;
        operating <= slot != 2'd3;
        done      <= slot == 2'd3;
        if (|slot_write) begin
          head_valid[slot] <= 1'b1;
        end else if (clear) begin
          head_valid[slot] <= 1'b0;
        end
        if (operation == SCAN_LOOKUP && covers && !hit) begin
          hit      <= 1'b1;
          hit_slot <= slot;
          tau      <= distance[9:0];
        end
      end
    end
  end

endmodule
