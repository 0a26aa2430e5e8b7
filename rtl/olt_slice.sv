// ============================================================================
// olt_slice.sv : control slice of one correlator partition
// ============================================================================

module olt_slice
  import olt_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tb_strobe,
  input  logic        tb_start,
  input  logic        tb_first,
  input  logic [31:0] tb_old,
  input  logic [31:0] tb_new,
  input  logic [19:0] tb_cycles,
  output logic        busy,
  output logic [31:0] hist_newest,

  output logic        cmd_valid,
  output logic [2:0]  cmd_channel,
  output logic [3:0]  cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        dmp_valid,
  input  logic [2:0]  dmp_channel,
  input  logic [3:0]  dmp_word,
  input  logic [31:0] dmp_data,

  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [1:0]  rq_space,
  input  logic [7:0]  rq_index,
  input  logic [63:0] rq_wdata,
  output logic        rs_done,
  output logic [63:0] rs_rdata,

  output logic        rec_req,
  input  logic        rec_grant,
  output logic        rec_valid,
  output logic [31:0] rec_data
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic               segment_lookup;
  logic               segment_done;
  logic               segment_rotate;
  logic               segment_commit;
  logic [1:0]         segment_commit_slot;
  logic               segment_release_expired;
  logic               segment_release_all;
  logic [2:0]         segment_channel;
  logic [23:0]        segment_reference;
  logic               segment_hit;
  logic [1:0]         segment_hit_slot;
  logic [9:0]         segment_tau;
  logic [3:0]         segment_committed;

  logic               multiply_start;
  logic               multiply_short;
  logic signed [63:0] multiply_wide;
  logic signed [19:0] multiply_narrow;
  logic               multiply_done;
  logic [65:0]        multiply_high;
  logic [19:0]        multiply_low;

  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        cordic_residual;

  logic               record_capture;
  logic               record_post;
  logic               record_active;
  logic [31:0]        record_header;
  logic [31:0]        record_status;
  logic [31:0]        record_model_phase;
  logic [31:0]        record_unwrapped;
  logic               record_pending;
  logic [SUM_W-1:0]   prompt_in_phase;
  logic [SUM_W-1:0]   prompt_quadrature;

  logic               model_enable;
  logic               model_write;
  logic [7:0]         model_address;
  logic [63:0]        model_write_data;
  logic [63:0]        model_read_data;
  logic               history_enable;
  logic               history_write;
  logic [7:0]         history_address;
  logic [63:0]        history_write_data;
  logic [63:0]        history_read_data;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  olt_slice_sequencer #(
    .SLICE (SLICE)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .tb_strobe               (tb_strobe),
    .tb_start                (tb_start),
    .tb_first                (tb_first),
    .tb_old                  (tb_old),
    .tb_new                  (tb_new),
    .tb_cycles               (tb_cycles),
    .busy                    (busy),
    .hist_newest             (hist_newest),
    .cmd_valid               (cmd_valid),
    .cmd_channel             (cmd_channel),
    .cmd_addr                (cmd_addr),
    .cmd_data                (cmd_data),
    .dmp_valid               (dmp_valid),
    .dmp_channel             (dmp_channel),
    .dmp_word                (dmp_word),
    .dmp_data                (dmp_data),
    .rq_valid                (rq_valid),
    .rq_write                (rq_write),
    .rq_space                (rq_space),
    .rq_index                (rq_index),
    .rq_wdata                (rq_wdata),
    .rs_done                 (rs_done),
    .rs_rdata                (rs_rdata),
    .segment_channel         (segment_channel),
    .segment_reference       (segment_reference),
    .segment_lookup          (segment_lookup),
    .segment_commit          (segment_commit),
    .segment_commit_slot     (segment_commit_slot),
    .segment_release_expired (segment_release_expired),
    .segment_release_all     (segment_release_all),
    .segment_done            (segment_done),
    .segment_rotate          (segment_rotate),
    .segment_hit             (segment_hit),
    .segment_hit_slot        (segment_hit_slot),
    .segment_tau             (segment_tau),
    .segment_committed       (segment_committed),
    .multiply_start          (multiply_start),
    .multiply_short          (multiply_short),
    .multiply_wide           (multiply_wide),
    .multiply_narrow         (multiply_narrow),
    .multiply_done           (multiply_done),
    .multiply_high           (multiply_high),
    .multiply_low            (multiply_low),
    .cordic_start            (cordic_start),
    .cordic_done             (cordic_done),
    .cordic_residual         (cordic_residual),
    .record_capture          (record_capture),
    .record_post             (record_post),
    .record_active           (record_active),
    .record_header           (record_header),
    .record_status           (record_status),
    .record_model_phase      (record_model_phase),
    .record_unwrapped        (record_unwrapped),
    .record_pending          (record_pending),
    .prompt_in_phase         (prompt_in_phase),
    .prompt_quadrature       (prompt_quadrature),
    .model_enable            (model_enable),
    .model_write             (model_write),
    .model_address           (model_address),
    .model_write_data        (model_write_data),
    .model_read_data         (model_read_data),
    .history_enable          (history_enable),
    .history_write           (history_write),
    .history_address         (history_address),
    .history_write_data      (history_write_data),
    .history_read_data       (history_read_data)
  );

  // ==========================================================================
  // Datapath units
  // ==========================================================================

  olt_segment_table u_segments (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .channel         (segment_channel),
    .reference       (segment_reference),
    .lookup          (segment_lookup),
    .commit          (segment_commit),
    .commit_slot     (segment_commit_slot),
    .release_expired (segment_release_expired),
    .release_all     (segment_release_all),
    .done            (segment_done),
    .rotate          (segment_rotate),
    .hit             (segment_hit),
    .hit_slot        (segment_hit_slot),
    .tau             (segment_tau),
    .committed       (segment_committed)
  );

  olt_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (multiply_start),
    .short_run (multiply_short),
    .wide      (multiply_wide),
    .narrow    (multiply_narrow),
    .done      (multiply_done),
    .high      (multiply_high),
    .low       (multiply_low)
  );

  olt_cordic u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (cordic_start),
    .in_phase   (prompt_in_phase),
    .quadrature (prompt_quadrature),
    .done       (cordic_done),
    .residual   (cordic_residual)
  );

  olt_record_buffer u_record (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .capture           (record_capture),
    .capture_word      (dmp_word),
    .capture_data      (dmp_data[SUM_W-1:0]),
    .prompt_in_phase   (prompt_in_phase),
    .prompt_quadrature (prompt_quadrature),
    .post              (record_post),
    .active            (record_active),
    .header            (record_header),
    .status            (record_status),
    .model_phase       (record_model_phase),
    .unwrapped_phase   (record_unwrapped),
    .pending           (record_pending),
    .rec_req           (rec_req),
    .rec_grant         (rec_grant),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  olt_sram u_model_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (model_enable),
    .write      (model_write),
    .address    (model_address),
    .write_data (model_write_data),
    .read_data  (model_read_data)
  );

  olt_sram u_history_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

endmodule
