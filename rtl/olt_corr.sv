// ============================================================================
// olt_corr.sv : correlator partition, eight channels on two engines
// ============================================================================

module olt_corr
  import olt_pkg::*;
  import olt_corr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_channel,
  input  logic [3:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        dmp_valid,
  output logic [2:0]  dmp_channel,
  output logic [3:0]  dmp_word,
  output logic [31:0] dmp_data,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SUM_WORDS = 2 * LAGS;

  assign scan_out = '0;

  // test_mode holds every reset released
  logic reset_n;

  assign reset_n = rst_n | test_mode;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  logic        in_valid;
  logic        in_strobe;
  logic [15:0] in_data;

  // the sample is held until the next one, for the four slots that use it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid  <= 1'b0;
      in_strobe <= 1'b0;
      in_data   <= '0;
    end else begin
      in_valid  <= smp_valid;
      in_strobe <= smp_valid & smp_epoch;
      if (smp_valid) begin
        in_data <= smp_data;
      end
    end
  end

  logic        command_valid;
  logic [2:0]  command_channel;
  logic [3:0]  command_addr;
  logic [31:0] command_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid   <= 1'b0;
      command_channel <= '0;
      command_addr    <= '0;
      command_data    <= '0;
    end else begin
      command_valid   <= cmd_valid;
      command_channel <= cmd_channel;
      command_addr    <= cmd_addr;
      command_data    <= cmd_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Channels and engines
  // ----------------------------------------------------------------------------

  shadow_t      [7:0]             shadow;
  bank_t        [7:0]             bank;
  logic         [7:0][SUM_W-1:0]  dump_head;
  dump_status_t [7:0]             dump_status;
  logic         [7:0]             dump_rotate;

  logic         [7:0]             bank_enable;
  logic         [7:0]             commit;
  logic         [7:0]             dump_load;
  logic         [1:0]             last_update;

  bank_t        [1:0]             bank_next;
  dump_sums_t   [1:0]             dump_sums_next;
  dump_status_t [1:0]             dump_status_next;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    olt_engine u_engine (
      .clk           (clk),
      .rst_n         (reset_n),
      .sample_valid  (in_valid),
      .sample_strobe (in_strobe),
      .sample_data   (in_data),
      .bank          (bank[4*engine +: 4]),
      .shadow        (shadow[4*engine +: 4]),
      .bank_enable   (bank_enable[4*engine +: 4]),
      .bank_next     (bank_next[engine]),
      .commit        (commit[4*engine +: 4]),
      .dump_load     (dump_load[4*engine +: 4]),
      .dump_sums     (dump_sums_next[engine]),
      .dump_status   (dump_status_next[engine]),
      .last_update   (last_update[engine])
    );
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    olt_channel u_channel (
      .clk              (clk),
      .rst_n            (reset_n),
      .test_mode        (test_mode),
      .shadow_write     (command_valid & (command_channel == 3'(channel))),
      .shadow_addr      (command_addr),
      .shadow_data      (command_data),
      .commit           (commit[channel]),
      .shadow           (shadow[channel]),
      .bank_enable      (bank_enable[channel]),
      .bank_next        (bank_next[channel / 4]),
      .bank             (bank[channel]),
      .dump_load        (dump_load[channel]),
      .dump_rotate      (dump_rotate[channel]),
      .dump_sums_next   (dump_sums_next[channel / 4]),
      .dump_status_next (dump_status_next[channel / 4]),
      .dump_head        (dump_head[channel]),
      .dump_status      (dump_status[channel])
    );
  end

  // ----------------------------------------------------------------------------
  // Dump read-out
  // ----------------------------------------------------------------------------

  logic       reading;
  logic [2:0] read_channel;
  logic [3:0] read_word;
  logic       read_last;

  assign read_last = read_word == 4'(DUMP_WORDS - 1);

  // a dump request that arrives during a read-out is dropped
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading      <= 1'b0;
      read_channel <= '0;
      read_word    <= '0;
    end else if (reading) begin
      reading   <= ~read_last;
      read_word <= read_last ? '0 : read_word + 1'b1;
    end else if (command_valid && command_addr == CMD_DUMP) begin
      reading      <= 1'b1;
      read_channel <= command_channel;
      read_word    <= '0;
    end
  end

  assign dump_rotate = reading && read_word < 4'(SUM_WORDS) ? 8'b1 << read_channel : 8'b0;

  logic [SUM_W-1:0] read_head;
  dump_status_t     read_status;
  logic [31:0]      read_data;

  assign read_head   = dump_head[read_channel];
  assign read_status = dump_status[read_channel];

  always_comb begin
    if (read_word < 4'(SUM_WORDS)) begin
      read_data = 32'(signed'(read_head));
    end else begin
      case (read_word - 4'(SUM_WORDS))
        4'd0:    read_data = read_status.phase;
        4'd1:    read_data = read_status.freq;
        4'd2:    read_data = {read_status.rate, 15'b0, read_status.active};
        default: read_data = {15'b0, read_status.count};
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dmp_valid   <= 1'b0;
      dmp_channel <= '0;
      dmp_word    <= '0;
      dmp_data    <= '0;
    end else begin
      dmp_valid   <= reading;
      dmp_channel <= read_channel;
      dmp_word    <= read_word;
      dmp_data    <= read_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Sample timing checks
  // ----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Edges since the reset, so that a reset inside a property's window, which
  // clears the engines' pipeline, is not taken for a late update
  int unsigned settled;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      settled <= 0;
    end else if (settled < 8) begin
      settled <= settled + 1;
    end
  end

  // input register at edge 2, last slot's accumulators at edge 8 in both engines
  /* verilator lint_off SYNCASYNCNET */
  sample_latency : assert property (
    @(posedge clk) disable iff (!reset_n)
    settled < 6 || !$past(in_valid, 5) || &last_update
  );

  sample_spacing : assert property (
    @(posedge clk) disable iff (!reset_n)
    !in_valid || !($past(in_valid, 1) || $past(in_valid, 2) || $past(in_valid, 3))
  );
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
