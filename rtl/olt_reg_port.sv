// ============================================================================
// olt_reg_port.sv : register port, reg_clk side of the handshake
// ============================================================================

module olt_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        port_req,
  output logic        port_write,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  // --------------------------------------------------------------------------
  // Core acknowledge and busy
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic busy_sync;

  olt_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in ({core_busy, core_ack}),
    .sync_out ({busy_sync, ack_sync})
  );

  // --------------------------------------------------------------------------
  // Quiet time before a transfer
  // --------------------------------------------------------------------------

  // The request to the core stays low for at least 8 cycles between two
  // transfers and after reset. This covers the busy level's round trip, so a
  // request that the core takes late is seen as busy before the next starts.
  logic [2:0] quiet_count;
  logic       quiet;

  assign quiet = quiet_count == 3'd7;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (port_req) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   start;
  logic   answered;

  assign start    = state == IDLE && reg_req && quiet && !busy_sync && !ack_sync;
  assign answered = state == REQUEST && ack_sync;

  // The request level follows reg_req until it falls, so a core reset during
  // the acknowledge serves the request again.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      port_req <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state    <= REQUEST;
          port_req <= 1'b1;
        end
        REQUEST: begin
          if (answered) begin
            state   <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state    <= IDLE;
            port_req <= 1'b0;
            reg_ack  <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Payload and read data
  // --------------------------------------------------------------------------

  // The payload has no reset. It is loaded one cycle before the request
  // rises and holds until the next transfer, so a write that the core takes
  // keeps its own address and data through a reset of this domain.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (answered) begin
      reg_rdata <= core_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Output timing check
  // --------------------------------------------------------------------------

  // The processor samples the port on reg_clk, so it changes only at an edge
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge reg_clk) begin
    edge_time = $realtime;
  end

  always @(reg_ack or reg_rdata) begin
    if ($realtime != edge_time) begin
      $error("%m: register port changed at %0t, between reg_clk edges", $realtime);
    end
  end
`endif

endmodule
