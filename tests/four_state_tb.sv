// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD     = 7.518;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam int  RESET_CYCLES   = 24;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  RUN_CYCLES     = 600;
  localparam int  SHIFT_CYCLES   = 64;
  localparam int  ACK_TIMEOUT    = 80;
  localparam int  REPORT_LIMIT   = 20;

  localparam logic [31:0] ID_VALUE = 32'h4F4C_5401;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'bx;
  logic        reg_rst_n = 1'bx;
  logic [15:0] smp_data  = 'x;
  logic        smp_valid = 1'b0;
  logic        smp_epoch = 'x;
  logic        reg_req   = 1'b0;
  logic        reg_write = 'x;
  logic [11:0] reg_addr  = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in   = 'x;

  wire  [31:0] rec_data;
  wire         rec_valid;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire  [19:0] scan_out;

  olt_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_epoch (smp_epoch),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Register clock starts off phase to keep the domains apart
  initial begin
    #3.1;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int  core_cycle     = -1;
  int  register_cycle = -1;
  int  errors         = 0;
  bit  checking_core  = 1'b0;
  bit  checking_reg   = 1'b0;

  task automatic report(string name, int cycle, string domain, logic [31:0] value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("X  %-10s  %s cycle %0d after reset  value %b  (%0.1f ns)", name, domain, cycle, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      core_cycle++;
    end
    if (checking_core) begin
      if ($isunknown(rec_valid)) begin
        report("rec_valid", core_cycle, "clk", 32'(rec_valid));
      end else if (rec_valid && $isunknown(rec_data)) begin
        report("rec_data", core_cycle, "clk", rec_data);
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", core_cycle, "clk", 32'(scan_out));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      register_cycle++;
    end
    if (checking_reg) begin
      if ($isunknown(reg_ack)) begin
        report("reg_ack", register_cycle, "reg_clk", 32'(reg_ack));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        report("reg_rdata", register_cycle, "reg_clk", reg_rdata);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  task automatic register_read(logic [11:0] address, logic [31:0] expected);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("read of 0x%03h not acknowledged in %0d reg_clk cycles", address, ACK_TIMEOUT);
      errors++;
    end else if (reg_rdata !== expected) begin
      $display("read of 0x%03h returned %h, expected %h", address, reg_rdata, expected);
      errors++;
    end else begin
      $display("read of 0x%03h returned %h after %0d reg_clk cycles", address, reg_rdata, waited);
    end
    reg_req   = 1'b0;
    reg_write = 'x;
    reg_addr  = 'x;
    waited    = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("reg_ack of 0x%03h did not fall", address);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // RTL simulation takes the else branch of a register whose reset is
  // unknown, so the two stages after each reset's first stage start at the
  // reset level, as the first two edges of a power-up leave them. The
  // netlist's cells keep an unknown reset unknown.
`ifdef FOUR_STATE_RTL
  initial begin
    force dut.u_core_reset.u_sync.sync_out     = 1'b0;
    force dut.u_core_reset.released            = 1'b0;
    force dut.u_register_reset.u_sync.sync_out = 1'b0;
    force dut.u_register_reset.released        = 1'b0;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    release dut.u_core_reset.u_sync.sync_out;
    release dut.u_core_reset.released;
    release dut.u_register_reset.u_sync.sync_out;
    release dut.u_register_reset.released;
  end
`endif

  // Resets fall from unknown before the first clock edge, as at power-up,
  // so that every asynchronous reset sees its edge
  initial begin
    #1.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk);
        checking_core = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge reg_clk);
        checking_reg = 1'b1;
      end
    join

    // The port takes no request in its first 8 cycles after reset
    repeat (12) @(negedge reg_clk);
    register_read(12'h000, ID_VALUE);

    wait (core_cycle >= RUN_CYCLES);

    scan_in   = '0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);

    $display("checked %0d clk and %0d reg_clk cycles after reset, the last %0d in shift",
             core_cycle, register_cycle, SHIFT_CYCLES);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL  %0d errors", errors);
    end
    $finish;
  end

endmodule
