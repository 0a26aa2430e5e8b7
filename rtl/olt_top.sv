// ============================================================================
// olt_top.sv : Chenab-OLT open-loop tracker, top level
// ============================================================================

module olt_top
  import olt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains 0 to 3 are stitched after synthesis, so their
  // inputs have no load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic register_rst_n;

  olt_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  olt_reset_sync u_register_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (register_rst_n)
  );

  // ==========================================================================
  // Sample input and broadcast
  // ==========================================================================

  logic                        west_strobe;
  logic [PARTITIONS-1:0][15:0] part_data;
  logic [PARTITIONS-1:0]       part_valid;
  logic [PARTITIONS-1:0]       part_epoch;

  olt_sample_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_epoch   (smp_epoch),
    .west_strobe (west_strobe),
    .part_data   (part_data),
    .part_valid  (part_valid),
    .part_epoch  (part_epoch)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic        time_write;
  logic [31:0] time_wdata;
  logic [31:0] time_value;
  logic        time_pending;
  logic        strobe_seen;
  logic        tb_start;
  logic        tb_first;
  logic [31:0] tb_old;
  logic [31:0] tb_new;
  logic [19:0] tb_cycles;

  olt_timebase u_timebase (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .west_strobe  (west_strobe),
    .time_write   (time_write),
    .time_wdata   (time_wdata),
    .time_value   (time_value),
    .time_pending (time_pending),
    .strobe_seen  (strobe_seen),
    .tb_start     (tb_start),
    .tb_first     (tb_first),
    .tb_old       (tb_old),
    .tb_new       (tb_new),
    .tb_cycles    (tb_cycles)
  );

  // ==========================================================================
  // Register interface
  // ==========================================================================

  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  olt_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (register_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .port_req   (port_req),
    .port_write (port_write),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  logic [PARTITIONS-1:0][31:0] hist_newest;
  logic [PARTITIONS-1:0]       rq_valid;
  logic                        rq_write;
  logic [1:0]                  rq_space;
  logic [7:0]                  rq_index;
  logic [63:0]                 rq_wdata;
  logic [PARTITIONS-1:0]       rs_done;
  logic [PARTITIONS-1:0][63:0] rs_rdata;

  olt_reg_core u_reg_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_req     (port_req),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata),
    .time_value   (time_value),
    .time_pending (time_pending),
    .strobe_seen  (strobe_seen),
    .time_write   (time_write),
    .time_wdata   (time_wdata),
    .hist_newest  (hist_newest),
    .rq_valid     (rq_valid),
    .rq_write     (rq_write),
    .rq_space     (rq_space),
    .rq_index     (rq_index),
    .rq_wdata     (rq_wdata),
    .rs_done      (rs_done),
    .rs_rdata     (rs_rdata)
  );

  // ==========================================================================
  // Correlator partitions
  // ==========================================================================

  logic [PARTITIONS-1:0]       cmd_valid;
  logic [PARTITIONS-1:0][2:0]  cmd_channel;
  logic [PARTITIONS-1:0][3:0]  cmd_addr;
  logic [PARTITIONS-1:0][31:0] cmd_data;
  logic [PARTITIONS-1:0]       dmp_valid;
  logic [PARTITIONS-1:0][2:0]  dmp_channel;
  logic [PARTITIONS-1:0][3:0]  dmp_word;
  logic [PARTITIONS-1:0][31:0] dmp_data;

  olt_corr u_corr0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_data    (part_data[0]),
    .smp_valid   (part_valid[0]),
    .smp_epoch   (part_epoch[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_channel (cmd_channel[0]),
    .cmd_addr    (cmd_addr[0]),
    .cmd_data    (cmd_data[0]),
    .dmp_valid   (dmp_valid[0]),
    .dmp_channel (dmp_channel[0]),
    .dmp_word    (dmp_word[0]),
    .dmp_data    (dmp_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  olt_corr u_corr1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_data    (part_data[1]),
    .smp_valid   (part_valid[1]),
    .smp_epoch   (part_epoch[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_channel (cmd_channel[1]),
    .cmd_addr    (cmd_addr[1]),
    .cmd_data    (cmd_data[1]),
    .dmp_valid   (dmp_valid[1]),
    .dmp_channel (dmp_channel[1]),
    .dmp_word    (dmp_word[1]),
    .dmp_data    (dmp_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  olt_corr u_corr2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_data    (part_data[2]),
    .smp_valid   (part_valid[2]),
    .smp_epoch   (part_epoch[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_channel (cmd_channel[2]),
    .cmd_addr    (cmd_addr[2]),
    .cmd_data    (cmd_data[2]),
    .dmp_valid   (dmp_valid[2]),
    .dmp_channel (dmp_channel[2]),
    .dmp_word    (dmp_word[2]),
    .dmp_data    (dmp_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  olt_corr u_corr3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_data    (part_data[3]),
    .smp_valid   (part_valid[3]),
    .smp_epoch   (part_epoch[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_channel (cmd_channel[3]),
    .cmd_addr    (cmd_addr[3]),
    .cmd_data    (cmd_data[3]),
    .dmp_valid   (dmp_valid[3]),
    .dmp_channel (dmp_channel[3]),
    .dmp_word    (dmp_word[3]),
    .dmp_data    (dmp_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  assign scan_out[3:0] = '0;

  // ==========================================================================
  // Control slices
  // ==========================================================================

  // The slices' busy levels are not needed at the top, because the register
  // interface waits for rs_done.
  // verilator lint_off UNUSEDSIGNAL
  logic [PARTITIONS-1:0]       slice_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic [PARTITIONS-1:0]       slice_rec_req;
  logic [PARTITIONS-1:0]       slice_rec_grant;
  logic [PARTITIONS-1:0]       slice_rec_valid;
  logic [PARTITIONS-1:0][31:0] slice_rec_data;

  olt_slice #(
    .SLICE (0)
  ) u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .tb_strobe   (west_strobe),
    .tb_start    (tb_start),
    .tb_first    (tb_first),
    .tb_old      (tb_old),
    .tb_new      (tb_new),
    .tb_cycles   (tb_cycles),
    .busy        (slice_busy[0]),
    .hist_newest (hist_newest[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_channel (cmd_channel[0]),
    .cmd_addr    (cmd_addr[0]),
    .cmd_data    (cmd_data[0]),
    .dmp_valid   (dmp_valid[0]),
    .dmp_channel (dmp_channel[0]),
    .dmp_word    (dmp_word[0]),
    .dmp_data    (dmp_data[0]),
    .rq_valid    (rq_valid[0]),
    .rq_write    (rq_write),
    .rq_space    (rq_space),
    .rq_index    (rq_index),
    .rq_wdata    (rq_wdata),
    .rs_done     (rs_done[0]),
    .rs_rdata    (rs_rdata[0]),
    .rec_req     (slice_rec_req[0]),
    .rec_grant   (slice_rec_grant[0]),
    .rec_valid   (slice_rec_valid[0]),
    .rec_data    (slice_rec_data[0])
  );

  olt_slice #(
    .SLICE (1)
  ) u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .tb_strobe   (west_strobe),
    .tb_start    (tb_start),
    .tb_first    (tb_first),
    .tb_old      (tb_old),
    .tb_new      (tb_new),
    .tb_cycles   (tb_cycles),
    .busy        (slice_busy[1]),
    .hist_newest (hist_newest[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_channel (cmd_channel[1]),
    .cmd_addr    (cmd_addr[1]),
    .cmd_data    (cmd_data[1]),
    .dmp_valid   (dmp_valid[1]),
    .dmp_channel (dmp_channel[1]),
    .dmp_word    (dmp_word[1]),
    .dmp_data    (dmp_data[1]),
    .rq_valid    (rq_valid[1]),
    .rq_write    (rq_write),
    .rq_space    (rq_space),
    .rq_index    (rq_index),
    .rq_wdata    (rq_wdata),
    .rs_done     (rs_done[1]),
    .rs_rdata    (rs_rdata[1]),
    .rec_req     (slice_rec_req[1]),
    .rec_grant   (slice_rec_grant[1]),
    .rec_valid   (slice_rec_valid[1]),
    .rec_data    (slice_rec_data[1])
  );

  olt_slice #(
    .SLICE (2)
  ) u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .tb_strobe   (west_strobe),
    .tb_start    (tb_start),
    .tb_first    (tb_first),
    .tb_old      (tb_old),
    .tb_new      (tb_new),
    .tb_cycles   (tb_cycles),
    .busy        (slice_busy[2]),
    .hist_newest (hist_newest[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_channel (cmd_channel[2]),
    .cmd_addr    (cmd_addr[2]),
    .cmd_data    (cmd_data[2]),
    .dmp_valid   (dmp_valid[2]),
    .dmp_channel (dmp_channel[2]),
    .dmp_word    (dmp_word[2]),
    .dmp_data    (dmp_data[2]),
    .rq_valid    (rq_valid[2]),
    .rq_write    (rq_write),
    .rq_space    (rq_space),
    .rq_index    (rq_index),
    .rq_wdata    (rq_wdata),
    .rs_done     (rs_done[2]),
    .rs_rdata    (rs_rdata[2]),
    .rec_req     (slice_rec_req[2]),
    .rec_grant   (slice_rec_grant[2]),
    .rec_valid   (slice_rec_valid[2]),
    .rec_data    (slice_rec_data[2])
  );

  olt_slice #(
    .SLICE (3)
  ) u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .tb_strobe   (west_strobe),
    .tb_start    (tb_start),
    .tb_first    (tb_first),
    .tb_old      (tb_old),
    .tb_new      (tb_new),
    .tb_cycles   (tb_cycles),
    .busy        (slice_busy[3]),
    .hist_newest (hist_newest[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_channel (cmd_channel[3]),
    .cmd_addr    (cmd_addr[3]),
    .cmd_data    (cmd_data[3]),
    .dmp_valid   (dmp_valid[3]),
    .dmp_channel (dmp_channel[3]),
    .dmp_word    (dmp_word[3]),
    .dmp_data    (dmp_data[3]),
    .rq_valid    (rq_valid[3]),
    .rq_write    (rq_write),
    .rq_space    (rq_space),
    .rq_index    (rq_index),
    .rq_wdata    (rq_wdata),
    .rs_done     (rs_done[3]),
    .rs_rdata    (rs_rdata[3]),
    .rec_req     (slice_rec_req[3]),
    .rec_grant   (slice_rec_grant[3]),
    .rec_valid   (slice_rec_valid[3]),
    .rec_data    (slice_rec_data[3])
  );

  // ==========================================================================
  // Record output
  // ==========================================================================

  olt_record_out u_record_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_req   (slice_rec_req),
    .slice_grant (slice_rec_grant),
    .slice_valid (slice_rec_valid),
    .slice_data  (slice_rec_data),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid)
  );

endmodule
