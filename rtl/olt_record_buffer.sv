// ============================================================================
// olt_record_buffer.sv : lag sums of one record and its burst
// ============================================================================

module olt_record_buffer
  import olt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               capture,
  input  logic [3:0]         capture_word,
  input  logic [SUM_W-1:0]   capture_data,
  output logic [SUM_W-1:0]   prompt_in_phase,
  output logic [SUM_W-1:0]   prompt_quadrature,

  input  logic               post,
  input  logic               active,
  input  logic [31:0]        header,
  input  logic [31:0]        status,
  input  logic [31:0]        model_phase,
  input  logic [31:0]        unwrapped_phase,
  output logic               pending,

  output logic               rec_req,
  input  logic               rec_grant,
  output logic               rec_valid,
  output logic [31:0]        rec_data
);

  localparam int SUMS = 2 * LAGS;

  logic [SUMS-1:0][SUM_W-1:0] sums;

  // --------------------------------------------------------------------------
  // Lag sums from the dump
  // --------------------------------------------------------------------------

  for (genvar word = 0; word < SUMS; word++) begin : g_sum
    olt_gated_register #(
      .WIDTH (SUM_W)
    ) u_sum (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (capture && capture_word == 4'(word)),
      .data      (capture_data),
      .value     (sums[word])
    );
  end

  assign prompt_in_phase   = sums[2 * PROMPT_LAG];
  assign prompt_quadrature = sums[2 * PROMPT_LAG + 1];

  // --------------------------------------------------------------------------
  // Beat select
  // --------------------------------------------------------------------------

  logic [3:0]  beat;
  logic [31:0] beat_data;

  always_comb begin
    beat_data = '0;
    unique case (beat)
      4'd0:    beat_data = header;
      4'd1:    beat_data = status;
      4'd2:    beat_data = model_phase;
      4'd3:    beat_data = unwrapped_phase;
      default: begin
        for (int word = 0; word < SUMS; word++) begin
          if (beat == 4'(word + 4) && active) begin
            beat_data = 32'(signed'(sums[word]));
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Burst after the grant
  // --------------------------------------------------------------------------

  logic sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_req   <= 1'b0;
      sending   <= 1'b0;
      beat      <= '0;
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      if (post) begin
        rec_req <= 1'b1;
      end else if (rec_grant) begin
        rec_req <= 1'b0;
      end

      if (rec_grant && rec_req) begin
        sending   <= 1'b1;
        beat      <= 4'd1;
        rec_valid <= 1'b1;
        rec_data  <= header;
      end else if (sending) begin
        rec_valid <= 1'b1;
        rec_data  <= beat_data;
        beat      <= beat + 4'd1;
        sending   <= beat != 4'(RECORD_BEATS - 1);
      end else begin
        rec_valid <= 1'b0;
        rec_data  <= '0;
        beat      <= '0;
      end
    end
  end

  assign pending = rec_req | sending;

endmodule
