// ============================================================================
// olt_tb.sv : Chenab-OLT self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module olt_tb;

  import olt_pkg::*;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int CHANNELS       = 32;
  localparam int TABLE_SAMPLES  = 33250;
  localparam int STIMULUS_WORDS = 4096;
  localparam int REGISTER_WORDS = 32768;
  localparam int MAX_RECORDS    = 1024;
  localparam int RECORD_WORDS   = 1 + MAX_RECORDS * (RECORD_BEATS + 1);
  localparam int MAX_STROBES    = 64;
  localparam int ACK_LIMIT      = 64;

  // Stimulus codes
  localparam logic [3:0] S_SAMPLES = 4'h1;
  localparam logic [3:0] S_STROBE  = 4'h2;
  localparam logic [3:0] S_GAPS    = 4'h3;
  localparam logic [3:0] S_IDLE    = 4'h4;
  localparam logic [3:0] S_FLIP    = 4'h5;
  localparam logic [3:0] S_BATCH   = 4'h6;
  localparam logic [3:0] S_QUIET   = 4'h7;
  localparam logic [3:0] S_SETTLE  = 4'h8;
  localparam logic [3:0] S_FIGURES = 4'h9;
  localparam logic [3:0] S_TABLE   = 4'hA;
  localparam logic [3:0] S_SOURCE  = 4'hB;
  localparam logic [3:0] S_END     = 4'hF;

  // Register program codes
  localparam logic [7:0] R_WRITE       = 8'h01;
  localparam logic [7:0] R_READ        = 8'h02;
  localparam logic [7:0] R_READ_EITHER = 8'h03;
  localparam logic [7:0] R_READ_SAME   = 8'h04;
  localparam logic [7:0] R_CORE_RESET  = 8'h05;
  localparam logic [7:0] R_HOLD_WRITE  = 8'h06;
  localparam logic [7:0] R_CUT_WRITE   = 8'h07;
  localparam logic [7:0] R_CUT_READ    = 8'h08;
  localparam logic [7:0] R_REG_RESET   = 8'h09;
  localparam logic [7:0] R_HOLD_READ   = 8'h0A;
  localparam logic [7:0] R_READ_RESET  = 8'h0B;
  localparam logic [7:0] R_END_BATCH   = 8'h0F;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real period_ns     = 7.518;
  real reg_period_ns = 20.0;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic [15:0] smp_data  = '0;
  logic        smp_valid = 1'b0;
  logic        smp_epoch = 1'b0;
  logic [31:0] rec_data;
  logic        rec_valid;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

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

  // Inputs are driven by nonblocking assignments at the falling edge of their
  // clock, and outputs are sampled at a falling edge. Both stay half a period
  // from the rising edge, so the order of processes within a time step cannot
  // change what the design takes or what the bench reads.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's edges and keeps a non-integer ratio
  initial begin
    #1.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Power-up: each domain's reset asserts at the second edge of its clock
  // after its port falls (integration notes, section 7), so until then every
  // register holds what it powered up with, and a gate-level run with random
  // start values drives the partitions' sample input at random. The design's
  // assertions are off until three edges of each clock have passed with both
  // ports low, and on again at a falling clk edge, while the resets still
  // disable them.
  initial begin : power_up
    $assertoff;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge reg_clk);
    join
    @(negedge clk);
    $asserton;
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test_name;
  logic [15:0] samples    [TABLE_SAMPLES];
  logic [15:0] coherent   [TABLE_SAMPLES];
  logic [31:0] stimulus   [STIMULUS_WORDS];
  logic [31:0] operations [REGISTER_WORDS];
  logic [31:0] record_words [RECORD_WORDS];

  int          expected_count;
  logic [31:0] expected_head [MAX_RECORDS];
  logic [31:0] expected_beat [MAX_RECORDS][RECORD_BEATS];
  bit          matched       [MAX_RECORDS];
  bit          reported      [MAX_RECORDS];

  longint      watchdog;
  longint      start_cycle = 0;
  bit          running    = 1'b0;
  int          errors     = 0;
  int          max_errors = 20;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  bit          figures = 1'b0;
  int          records_per_ms [int];
  longint      samples_lost = 0;
  longint      interval_samples [MAX_STROBES + 1];

  bit   finished = 1'b0;
  event never;

  // Parks the calling process: Verilator ends the run only after the current time step
  task automatic finish_run();
    int worst;
    int count;
    if (finished)
      @(never);
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (figures) begin
      worst = 0;
      foreach (records_per_ms[tag]) begin
        count = records_per_ms[tag];
        if (worst == 0 || (count > CHANNELS ? count - CHANNELS : CHANNELS - count) >
                          (worst > CHANNELS ? worst - CHANNELS : CHANNELS - worst))
          worst = count;
      end
      $display("FIGURE records_per_ms %0d", worst);
      $display("FIGURE samples_lost %0d", samples_lost);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic report(string text);
    if (finished)
      return;
    errors++;
    $display("error: cycle %0d: %s", cycle - start_cycle, text);
    if (errors >= max_errors) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  function automatic string register_name(logic [11:0] address);
    if (address < 12'h010) begin
      case (address)
        12'h000: return "ID";
        12'h001: return "TIME";
        12'h002: return "STATUS";
        12'h003: return "HIST_PAGE";
        12'h004: return "HIST_NEWEST";
        default: return $sformatf("global %03x", address);
      endcase
    end
    if (address >= 12'h100 && address < 12'h300)
      return $sformatf("channel %0d offset %0d", (address - 12'h100) >> 4, address[3:0]);
    if (address >= 12'h400 && address < 12'h440)
      return $sformatf("history entry %0d half %0d", address[5:1], address[0]);
    if (address >= 12'h800)
      return $sformatf("model word %03x half %0d", address[10:1], address[0]);
    return $sformatf("unmapped %03x", address);
  endfunction

  function automatic string beat_name(int beat);
    if (beat == 0) return "header";
    if (beat == 1) return "flags and count";
    if (beat == 2) return "model phase";
    if (beat == 3) return "unwrapped phase";
    return $sformatf("lag %0d %s", (beat - 4) / 2, beat % 2 == 0 ? "I" : "Q");
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string directory;
    int    word;
    directory = {"tests/cases/", test_name, "/"};

    if (!readable("tests/cases/samples.hex") || !readable("tests/cases/coherent.hex") ||
        !readable({directory, "stimulus.hex"}) ||
        !readable({directory, "registers.hex"}) || !readable({directory, "records.hex"})) begin
      report($sformatf("case files of run '%s' not found", test_name));
      finish_run();
    end
    $readmemh("tests/cases/samples.hex", samples);
    $readmemh("tests/cases/coherent.hex", coherent);
    $readmemh({directory, "stimulus.hex"}, stimulus);
    $readmemh({directory, "registers.hex"}, operations);
    $readmemh({directory, "records.hex"}, record_words);

    if (stimulus[0] + 2 > STIMULUS_WORDS || operations[0] + 1 > REGISTER_WORDS ||
        record_words[0] > MAX_RECORDS) begin
      report("case files larger than the bench's arrays");
      finish_run();
    end
    watchdog = longint'(stimulus[1]);

    // Gate-level runs start the bench's own variables random, so clear them
    for (int i = 0; i < MAX_RECORDS; i++) begin
      matched[i]  = 1'b0;
      reported[i] = 1'b0;
    end
    for (int i = 0; i <= MAX_STROBES; i++)
      interval_samples[i] = 0;

    expected_count = record_words[0];
    word = 1;
    for (int i = 0; i < expected_count; i++) begin
      expected_head[i] = record_words[word];
      for (int beat = 0; beat < RECORD_BEATS; beat++)
        expected_beat[i][beat] = record_words[word + 1 + beat];
      word += RECORD_BEATS + 1;
    end
    $display("run %s: %0d stimulus words, %0d register words, %0d records", test_name,
             stimulus[0], operations[0], expected_count);
  endtask

  // ==========================================================================
  // Record monitor
  // ==========================================================================

  int          strobes     = 0;
  longint      last_strobe = 0;
  int          core_resets = 0;
  int          cut_bursts  = 0;
  logic [31:0] burst [RECORD_BEATS];
  int          burst_length = 0;
  int          burst_resets = 0;

  task automatic match_record();
    int found;
    int group;
    found = -1;
    for (int i = 0; i < expected_count; i++) begin
      if (!matched[i] && int'(expected_head[i][23:0]) < strobes && expected_beat[i][0] == burst[0]) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      report($sformatf("unexpected record: channel %0d, millisecond %0d, flags %04x",
                       burst[0][20:16], burst[0][15:0], burst[1][31:17]));
      return;
    end

    matched[found] = 1'b1;
    for (int beat = 1; beat < RECORD_BEATS; beat++) begin
      if (burst[beat] !== expected_beat[found][beat])
        report($sformatf("record channel %0d millisecond %0d, %s: got %08x, expected %08x",
                         burst[0][20:16], burst[0][15:0], beat_name(beat), burst[beat],
                         expected_beat[found][beat]));
    end

    group = int'(expected_head[found][23:0]);
    if (records_per_ms.exists(int'(burst[0][15:0])))
      records_per_ms[int'(burst[0][15:0])]++;
    else
      records_per_ms[int'(burst[0][15:0])] = 1;
    if (burst[1][17] && group <= MAX_STROBES)
      samples_lost += interval_samples[group] - longint'(burst[1][16:0]);
  endtask

  task automatic end_burst();
    if (burst[0][31:21] != {RECORD_SYNC, 3'b000})
      report($sformatf("burst of %0d beats starts with %08x, no sync code", burst_length, burst[0]));
    else if (burst_length == RECORD_BEATS)
      match_record();
    else if (burst_length < RECORD_BEATS && burst_resets != core_resets) begin
      cut_bursts++;
      $display("cycle %0d: burst of %0d beats cut by the core reset, dropped",
               cycle - start_cycle, burst_length);
    end
    else
      report($sformatf("burst of %0d beats, channel %0d millisecond %0d", burst_length,
                       burst[0][20:16], burst[0][15:0]));
  endtask

  bit reset_before = 1'b0;

  always @(negedge clk) begin
    if (!running)
      burst_length = 0;
    else if (rec_valid) begin
      if (reset_before)
        report("rec_valid while the core is in reset");
      if (burst_length == 0)
        burst_resets = core_resets;
      if (burst_length < RECORD_BEATS)
        burst[burst_length] = rec_data;
      burst_length++;
    end
    else if (burst_length != 0) begin
      end_burst();
      burst_length = 0;
    end
    reset_before = !rst_n;
  end

  function automatic bit all_records_in();
    for (int i = 0; i < expected_count; i++)
      if (!matched[i] && !expected_head[i][24])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every record of a strobe before `limit` must have arrived, unless a reset cut its processing
  task automatic check_groups(int limit);
    for (int i = 0; i < expected_count; i++) begin
      if (!matched[i] && !reported[i] && int'(expected_head[i][23:0]) < limit && !expected_head[i][24]) begin
        reported[i] = 1'b1;
        report($sformatf("missing record: channel %0d, millisecond %0d, strobe %0d",
                         expected_beat[i][0][20:16], expected_beat[i][0][15:0], expected_head[i][23:0]));
      end
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Reads drive all ones on reg_wdata, so that a read taken for a write would
  // leave a mark on every register that it reaches
  localparam logic [31:0] READ_FILL = '1;

  int          batches_started = 0;
  int          batches_done    = 0;
  int          wait_limit;
  bit          either_choice;
  logic [31:0] noise = 32'h1F2E3D4C;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // Drive junk on the payload while no request is up
  task automatic scramble_payload();
    logic [31:0] junk;
    junk = next_noise();
    reg_write <= junk[31];
    reg_addr  <= junk[11:0];
    reg_wdata <= next_noise();
  endtask

  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : READ_FILL;
    reg_req   <= 1'b1;
  endtask

  task automatic release_request(input string name);
    int count;
    reg_req <= 1'b0;
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
    end while (reg_ack && count < ACK_LIMIT);
    if (reg_ack)
      report($sformatf("reg_ack of %s stays high after reg_req fell", name));
    scramble_payload();
  endtask

  // Called at a falling reg_clk edge, returns at the edge where reg_ack is seen low again
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit may_wait, output logic [31:0] value);
    int limit;
    int count;
    limit = may_wait ? wait_limit : ACK_LIMIT;
    raise_request(write, address, data);

    // The limit counts only cycles in which the core is out of reset
    count = 0;
    do begin
      @(negedge reg_clk);
      if (rst_n)
        count++;
    end while (!reg_ack && count < limit);
    value = reg_rdata;
    if (!reg_ack)
      report($sformatf("%s of %s: no acknowledge in %0d reg_clk cycles",
                       write ? "write" : "read", register_name(address), limit));
    release_request(register_name(address));
  endtask

  // With `after_strobe`, rst_n falls `delay` cycles after the last strobe was
  // driven, so that its place in the sample stream does not depend on the
  // register path's latency
  task automatic core_reset(input bit mid_record, input bit after_strobe, input int delay,
                            input int length);
    int beats;
    int waited;
    if (mid_record) begin
      beats = 0;
      waited = 0;
      while (beats < RECORD_BEATS / 2 && waited < 20000) begin
        @(negedge clk);
        beats = rec_valid ? beats + 1 : 0;
        waited++;
      end
      if (beats < RECORD_BEATS / 2)
        report("no record burst to cut with the core reset");
    end
    else begin
      @(negedge clk);
      if (after_strobe) begin
        if (cycle - last_strobe > delay)
          report($sformatf("core reset due %0d cycles after the strobe, reached after %0d", delay,
                           cycle - last_strobe));
        while (cycle - last_strobe < delay)
          @(negedge clk);
      end
    end
    core_resets <= core_resets + 1;
    rst_n       <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Called at a falling reg_clk edge. A request may rise at the edge that releases the reset.
  task automatic reg_reset(input int length);
    reg_rst_n <= 1'b0;
    reg_req   <= 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      report($sformatf("read of %s: got %08x, expected %08x", register_name(address), value, expected));
  endtask

  task automatic check_either(logic [11:0] address, logic [31:0] value, logic [31:0] first,
                              logic [31:0] second, bit same);
    if (same) begin
      check_read(address, value, either_choice ? second : first);
      return;
    end
    if (value === first)
      either_choice = 1'b0;
    else if (value === second)
      either_choice = 1'b1;
    else
      report($sformatf("read of %s: got %08x, expected %08x or %08x", register_name(address),
                       value, first, second));
  endtask

  // One batch of the register program; `position` is kept across batches
  task automatic run_batch(inout int position);
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0]  code;
    logic [11:0] address;
    logic [11:0] argument;
    bit          may_wait;
    int          count;

    @(negedge reg_clk);
    forever begin
      word     = operations[position];
      code     = word[31:24];
      argument = word[23:12];
      address  = word[11:0];
      may_wait = argument[11];
      position++;

      case (code)
        R_WRITE: begin
          access(1'b1, address, operations[position], may_wait, value);
          position++;
        end

        R_READ: begin
          access(1'b0, address, '0, may_wait, value);
          check_read(address, value, operations[position]);
          position++;
        end

        R_READ_EITHER, R_READ_SAME: begin
          access(1'b0, address, '0, may_wait, value);
          check_either(address, value, operations[position], operations[position + 1], code == R_READ_SAME);
          position += 2;
        end

        R_CORE_RESET: begin
          if (argument[1])
            fork
              core_reset(argument[0], argument[2], int'(operations[position][31:16]),
                         int'(operations[position][15:0]));
            join_none
          else begin
            core_reset(argument[0], argument[2], int'(operations[position][31:16]),
                       int'(operations[position][15:0]));
            @(negedge reg_clk);
          end
          position++;
        end

        // Request held high across a short core reset, which serves it again.
        // A read keeps its first answer on reg_rdata while reg_ack is high.
        R_HOLD_WRITE, R_HOLD_READ: begin
          raise_request(code == R_HOLD_WRITE, address, operations[position]);
          count = 0;
          do begin
            @(negedge reg_clk);
            count++;
          end while (!reg_ack && count < wait_limit);
          if (!reg_ack)
            report($sformatf("held %s of %s: no acknowledge", code == R_HOLD_WRITE ? "write" : "read",
                             register_name(address)));
          if (code == R_HOLD_READ)
            check_read(address, reg_rdata, operations[position]);
          core_reset(1'b0, 1'b0, 0, int'(operations[position + 1][15:0]));
          repeat (int'(operations[position + 1][31:16])) @(negedge reg_clk);
          if (code == R_HOLD_READ)
            check_read(address, reg_rdata, operations[position]);
          release_request({"held request of ", register_name(address)});
          position += 2;
        end

        R_CUT_WRITE, R_CUT_READ: begin
          raise_request(code == R_CUT_WRITE, address, operations[position]);
          if (code == R_CUT_WRITE)
            position++;
          repeat (int'(operations[position][15:0])) begin
            @(negedge reg_clk);
            if (reg_ack)
              report($sformatf("%s acknowledged before the register reset could cut it",
                               register_name(address)));
          end
          reg_reset(int'(operations[position][31:16]));
          scramble_payload();
          position++;
        end

        R_REG_RESET: begin
          reg_reset(int'(operations[position]));
          position++;
        end

        // Read that waits for a slice while the core is reset
        R_READ_RESET: begin
          raise_request(1'b0, address, '0);
          count = 0;
          while (count < int'(operations[position + 2][15:0]) && !reg_ack) begin
            @(negedge reg_clk);
            count++;
          end
          core_reset(1'b0, 1'b0, 0, int'(operations[position + 2][31:16]));
          @(negedge reg_clk);
          count = 0;
          while (!reg_ack && count < wait_limit) begin
            @(negedge reg_clk);
            count++;
          end
          value = reg_rdata;
          if (!reg_ack)
            report($sformatf("read of %s across a core reset: no acknowledge", register_name(address)));
          check_either(address, value, operations[position], operations[position + 1], 1'b0);
          release_request(register_name(address));
          position += 3;
        end

        R_END_BATCH:
          return;

        default: begin
          report($sformatf("register program: unknown code %02x at word %0d", code, position - 1));
          finish_run();
        end
      endcase
    end
  endtask

  initial begin : register_side
    int position;
    position = 1;
    wait (running);
    forever begin
      wait (batches_started > batches_done);
      run_batch(position);
      batches_done++;
    end
  end

  // Handshake rules, sampled mid-cycle
  bit ack_before   = 1'b0;
  bit req_before   = 1'b0;
  int reset_edges  = 0;
  int core_low     = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reset_edges > 0 && reg_ack)
        report("reg_ack high while reg_rst_n is low");
      reset_edges++;
    end
    else begin
      if (reset_edges == 0 && running) begin
        if (reg_ack && !ack_before && !req_before)
          report("reg_ack rose without a request");
        if (!reg_ack && ack_before && reg_req)
          report("reg_ack fell while reg_req was high");
        if (reg_ack && !ack_before && core_low >= 4)
          report("reg_ack rose while the core was in reset");
      end
      reset_edges = 0;
    end
    core_low   = rst_n ? 0 : core_low + 1;
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  int         table_index = 0;
  bit         source      = 1'b0;
  bit         flip        = 1'b0;

  // Sample tasks are called at a falling clk edge and return at a later one
  task automatic junk_cycle();
    logic [31:0] junk;
    junk = next_noise();
    smp_data  <= junk[15:0];
    smp_valid <= 1'b0;
    smp_epoch <= junk[16];
    @(negedge clk);
  endtask

  task automatic drive_slot(input bit valid, input bit epoch);
    logic [15:0] value;
    if (valid) begin
      value = source ? coherent[table_index] : samples[table_index];
      table_index = (table_index + 1) % TABLE_SAMPLES;
      if (flip) begin
        value[3:0] = 4'd0 - value[3:0];
        value[7:4] = 4'd0 - value[7:4];
      end
      if (strobes <= MAX_STROBES)
        interval_samples[strobes]++;
      smp_data  <= value;
      smp_valid <= 1'b1;
      smp_epoch <= epoch;
      @(negedge clk);
    end
    else
      junk_cycle();
    repeat (3) junk_cycle();
  endtask

  task automatic run_stimulus();
    logic [31:0] word;
    int          count;
    for (int position = 2; position < int'(stimulus[0]) + 2; position++) begin
      word  = stimulus[position];
      count = int'(word[27:0]);
      case (word[31:28])
        S_SAMPLES:
          repeat (count) drive_slot(1'b1, 1'b0);

        S_STROBE: begin
          check_groups(strobes);
          last_strobe = cycle;
          strobes++;
          $display("cycle %0d: strobe %0d", cycle - start_cycle, strobes - 1);
          drive_slot(1'b1, 1'b1);
        end

        S_GAPS:
          repeat (count) drive_slot(1'b0, 1'b0);

        S_IDLE:
          repeat (count) junk_cycle();

        S_FLIP:
          flip = word[0];

        S_BATCH: begin
          if (batches_started != batches_done)
            report("register batch started before the previous one ended");
          batches_started++;
        end

        S_QUIET:
          if (batches_started != batches_done)
            report("register batch still running 300 cycles before a strobe");

        S_SETTLE:
          while (batches_started != batches_done)
            junk_cycle();

        S_FIGURES:
          figures = 1'b1;

        S_TABLE:
          table_index = count % TABLE_SAMPLES;

        S_SOURCE:
          source = word[0];

        // Ends once every record is in, or when the slices' time is up
        S_END: begin
          while (batches_started != batches_done)
            junk_cycle();
          while (!all_records_in() && cycle - last_strobe < 12500)
            junk_cycle();
          repeat (200) junk_cycle();
          check_groups(strobes);
          finish_run();
        end

        default: begin
          report($sformatf("stimulus: unknown code %0h at word %0d", word[31:28], position));
          finish_run();
        end
      endcase
    end
    report("stimulus ended without END");
    finish_run();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  always @(posedge clk) begin
    if (running && cycle - start_cycle > watchdog) begin
      report($sformatf("watchdog: run longer than %0d cycles", watchdog));
      finish_run();
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("error: no +test=<run> given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    load_case();
    wait_limit = ACK_LIMIT + int'($ceil(12000.0 * period_ns / reg_period_ns)) + 64;

    repeat (8) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);

    start_cycle = cycle;
    running = 1'b1;
    run_stimulus();
  end

endmodule
