// ============================================================================
// olt_multiplier.sv : sequential radix-4 Booth multiplier, 64 x 20
// ============================================================================

module olt_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               short_run,
  input  logic signed [63:0] wide,
  input  logic signed [19:0] narrow,
  output logic               done,
  output logic [65:0]        high,
  output logic [19:0]        low
);

  // A full run takes ten digits and leaves the product in {high, low}.
  // A short run takes six digits for a narrow operand below 2^11 and leaves
  // the product in {high, low[19:8]}.

  logic [20:0] digits;
  logic [3:0]  remaining;
  logic        running;

  // --------------------------------------------------------------------------
  // Booth digit and partial sum
  // --------------------------------------------------------------------------

  logic [65:0] multiple;
  logic        negate;
  logic [65:0] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [66:0] sum_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    negate = 1'b0;
    unique case (digits[2:0])
      3'b001,
      3'b010: multiple = {{2{wide[63]}}, wide};
      3'b011: multiple = {wide[63], wide, 1'b0};
      3'b100: begin
        multiple = {wide[63], wide, 1'b0};
        negate   = 1'b1;
      end
      3'b101,
      3'b110: begin
        multiple = {{2{wide[63]}}, wide};
        negate   = 1'b1;
      end
      default: multiple = '0;
    endcase

    // The carry enters as the lowest bit so that one prefix adder is built.
    sum_carry = {high, 1'b1} + {negate ? ~multiple : multiple, negate};
    sum       = sum_carry[66:1];
  end

  // --------------------------------------------------------------------------
  // Shift and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits    <= '0;
      remaining <= '0;
      running   <= 1'b0;
      done      <= 1'b0;
      high      <= '0;
      low       <= '0;
    end else if (start) begin
      digits    <= {narrow, 1'b0};
      remaining <= short_run ? 4'd6 : 4'd10;
      running   <= 1'b1;
      done      <= 1'b0;
      high      <= '0;
      low       <= '0;
    end else if (running) begin
      digits    <= {{2{digits[20]}}, digits[20:2]};
      remaining <= remaining - 4'd1;
      running   <= remaining != 4'd1;
      done      <= remaining == 4'd1;
      high      <= {{2{sum[65]}}, sum[65:2]};
      low       <= {sum[1:0], low[19:2]};
    end else begin
      done <= 1'b0;
    end
  end

endmodule
