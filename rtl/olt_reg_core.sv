// ============================================================================
// olt_reg_core.sv : register port, core side and address decode
// ============================================================================

module olt_reg_core
  import olt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        port_req,
  input  logic                        port_write,
  input  logic [11:0]                 port_addr,
  input  logic [31:0]                 port_wdata,
  output logic                        core_ack,
  output logic                        core_busy,
  output logic [31:0]                 core_rdata,

  input  logic [31:0]                 time_value,
  input  logic                        time_pending,
  input  logic                        strobe_seen,
  output logic                        time_write,
  output logic [31:0]                 time_wdata,

  input  logic [PARTITIONS-1:0][31:0] hist_newest,

  output logic [PARTITIONS-1:0]       rq_valid,
  output logic                        rq_write,
  output logic [1:0]                  rq_space,
  output logic [7:0]                  rq_index,
  output logic [63:0]                 rq_wdata,
  input  logic [PARTITIONS-1:0]       rs_done,
  input  logic [PARTITIONS-1:0][63:0] rs_rdata
);

  localparam int SLICE_W = $clog2(PARTITIONS);

  localparam logic [1:0] SPACE_CHANNEL = 2'd0;
  localparam logic [1:0] SPACE_MODEL   = 2'd1;
  localparam logic [1:0] SPACE_HISTORY = 2'd2;

  localparam logic [3:0] ADDR_ID          = 4'h0;
  localparam logic [3:0] ADDR_TIME        = 4'h1;
  localparam logic [3:0] ADDR_STATUS      = 4'h2;
  localparam logic [3:0] ADDR_HIST_PAGE   = 4'h3;
  localparam logic [3:0] ADDR_HIST_NEWEST = 4'h4;

  // --------------------------------------------------------------------------
  // Request level
  // --------------------------------------------------------------------------

  logic req_sync;

  olt_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_req),
    .sync_out (req_sync)
  );

  // No request is taken in the first 16 cycles after reset. A read answered
  // just before a core reset is then captured by the register side before a
  // second serving of the same request can reload core_rdata.
  logic [3:0] holdoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '1;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLICE,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t state;
  logic   take;
  logic   slice_access;
  logic   local_done;
  logic   slice_done;

  assign take       = state == IDLE && req_sync && holdoff == 4'd0;
  assign local_done = state == DECODE && !slice_access;
  assign slice_done = state == SLICE && |(rq_valid & rs_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (slice_access) begin
            state <= SLICE;
          end else begin
            state <= ACKNOWLEDGE;
          end
        end
        SLICE: begin
          if (slice_done) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= RELEASE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Busy covers the acknowledge and falls one cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack  <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      core_ack  <= local_done || slice_done || (core_ack && req_sync);
      core_busy <= take || (core_busy && state != RELEASE);
    end
  end

  // --------------------------------------------------------------------------
  // Captured request
  // --------------------------------------------------------------------------

  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= port_write;
      request_addr  <= port_addr;
      request_wdata <= port_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [4:0]         hist_page;
  logic               is_global;
  logic               is_channel;
  logic               is_history;
  logic               is_model;
  logic               upper_half;
  logic               memory_access;
  logic [SLICE_W-1:0] target_slice;
  logic [1:0]         target_space;
  logic [7:0]         target_index;

  assign is_global  = request_addr[11:4] == 8'h00;
  assign is_channel = request_addr[11:10] == 2'b00 && request_addr[9] != request_addr[8];
  assign is_history = request_addr[11:6] == 6'b010000;
  assign is_model   = request_addr[11];
  assign upper_half = request_addr[0];

  // A window reads the SRAM on half 0 and writes it on half 1.
  assign memory_access = (is_history || is_model) && (request_write == upper_half);
  assign slice_access  = is_channel || memory_access;

  always_comb begin
    if (is_model) begin
      target_slice = request_addr[10:9];
      target_space = SPACE_MODEL;
      target_index = request_addr[8:1];
    end else if (is_history) begin
      target_slice = hist_page[4:3];
      target_space = SPACE_HISTORY;
      target_index = {hist_page[2:0], request_addr[5:1]};
    end else begin
      target_slice = {request_addr[9], request_addr[7]};
      target_space = SPACE_CHANNEL;
      target_index = {1'b0, request_addr[6:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Local read data
  // --------------------------------------------------------------------------

  logic [31:0] read_latch;
  logic [31:0] write_buffer;
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_global) begin
      case (request_addr[3:0])
        ADDR_ID:          local_rdata = BLOCK_ID;
        ADDR_TIME:        local_rdata = time_value;
        ADDR_STATUS:      local_rdata = {30'd0, strobe_seen, time_pending};
        ADDR_HIST_PAGE:   local_rdata = {27'd0, hist_page};
        ADDR_HIST_NEWEST: local_rdata = hist_newest[hist_page[4:3]];
        default:          local_rdata = '0;
      endcase
    end else if ((is_history || is_model) && upper_half) begin
      local_rdata = read_latch;
    end
  end

  // --------------------------------------------------------------------------
  // Slice request
  // --------------------------------------------------------------------------

  logic [SLICE_W-1:0] request_slice;
  logic [63:0]        slice_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= '0;
    end else if (local_done || slice_done) begin
      rq_valid <= '0;
    end else if (state == DECODE) begin
      rq_valid[target_slice] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      request_slice <= target_slice;
      rq_write      <= request_write;
      rq_space      <= target_space;
      rq_index      <= target_index;
      rq_wdata      <= is_channel ? {32'd0, request_wdata} : {request_wdata, write_buffer};
    end
  end

  assign slice_word = rs_rdata[request_slice];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // No reset, so a core reset after the acknowledge cannot change the data
  // that the register side is about to capture.
  always_ff @(posedge clk) begin
    if (local_done) begin
      core_rdata <= request_write ? '0 : local_rdata;
    end else if (slice_done) begin
      core_rdata <= request_write ? '0 : slice_word[31:0];
    end
  end

  // Half 0 is returned at once, so only half 1 of the word is latched. The
  // latch and the write buffer have no reset, so that a half-1 access served
  // again after a core reset reads or writes the same word.
  always_ff @(posedge clk) begin
    if (slice_done && !request_write && rq_space != SPACE_CHANNEL) begin
      read_latch <= slice_word[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic global_write;

  assign global_write = local_done && request_write && is_global;

  always_ff @(posedge clk) begin
    if (local_done && request_write && (is_history || is_model)) begin
      write_buffer <= request_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_page  <= '0;
      time_write <= 1'b0;
    end else begin
      time_write <= global_write && request_addr[3:0] == ADDR_TIME;
      if (global_write && request_addr[3:0] == ADDR_HIST_PAGE) begin
        hist_page <= request_wdata[4:0];
      end
    end
  end

  assign time_wdata = request_wdata;

endmodule
