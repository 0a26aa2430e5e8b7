// ============================================================================
// olt_sample_broadcast.sv : west port register and partition broadcast
// ============================================================================

module olt_sample_broadcast
  import olt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [15:0]                      smp_data,
  input  logic                             smp_valid,
  input  logic                             smp_epoch,

  output logic                             west_strobe,

  output logic [PARTITIONS-1:0][15:0]      part_data,
  output logic [PARTITIONS-1:0]            part_valid,
  output logic [PARTITIONS-1:0]            part_epoch
);

  // --------------------------------------------------------------------------
  // West port register
  // --------------------------------------------------------------------------

  logic [15:0] west_data;
  logic        west_valid;
  logic        west_epoch;

  always_ff @(posedge clk) begin
    west_data <= smp_data;
  end

  // The strobe flag is qualified with valid here, so every later stage can
  // take west_epoch as a strobe on its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_epoch <= 1'b0;
    end else begin
      west_valid <= smp_valid;
      west_epoch <= smp_valid & smp_epoch;
    end
  end

  assign west_strobe = west_epoch;

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------

  // Every partition has its own copy, placed in front of it. The keep
  // attribute marks the copies, and synthesis moves it onto their flip-flops
  // so that the four are not merged.
  for (genvar m = 0; m < PARTITIONS; m++) begin : g_partition
    (* keep *) logic [15:0] copy_data;
    (* keep *) logic        copy_valid;
    (* keep *) logic        copy_epoch;

    always_ff @(posedge clk) begin
      copy_data <= west_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        copy_epoch <= 1'b0;
      end else begin
        copy_valid <= west_valid;
        copy_epoch <= west_epoch;
      end
    end

    assign part_data[m]  = copy_data;
    assign part_valid[m] = copy_valid;
    assign part_epoch[m] = copy_epoch;

    // One stage from the west port register, so every partition's input
    // register is edge 2 and its last accumulator update edge 8.
    /* verilator lint_off SYNCASYNCNET */
    broadcast_depth : assert property (
      @(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || (
        copy_valid == $past(west_valid) &&
        copy_epoch == $past(west_epoch) &&
        (!copy_valid || copy_data == $past(west_data))
      )
    );
    /* verilator lint_on SYNCASYNCNET */
  end

endmodule
