// ============================================================================
// olt_multiplier.sv : sequential radix-4 Booth multiplier, 64 x 20
// ============================================================================

module olt_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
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
  // the product in {high, low[19:8]}. The wide operand is taken in the cycle
  // after the start, and every digit takes two cycles, low half then high
  // half.

  logic [20:0] digits;
  logic [3:0]  remaining;
  logic        running;
  logic        loading;
  logic        upper;
  logic        carry;
  logic [63:0] operand;

  olt_gated_register #(
    .WIDTH (64)
  ) u_operand (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (loading),
    .data      (wide),
    .value     (operand)
  );

  // --------------------------------------------------------------------------
  // Booth digit on the current half
  // --------------------------------------------------------------------------

  // One adder serves both halves. The window holds the operand bits that
  // the half needs for a single multiple in [33:1] and a double in [32:0].

  logic [33:0] window;
  logic [32:0] multiple;
  logic [32:0] addend;
  logic        negate;
  logic        carry_in;

  assign window = upper ? {{2{operand[63]}}, operand[63:32]} : {operand[32:0], 1'b0};

  always_comb begin
    negate = 1'b0;
    unique case (digits[2:0])
      3'b001,
      3'b010: multiple = window[33:1];
      3'b011: multiple = window[32:0];
      3'b100: begin
        multiple = ~window[32:0];
        negate   = 1'b1;
      end
      3'b101,
      3'b110: begin
        multiple = ~window[33:1];
        negate   = 1'b1;
      end
      default: multiple = '0;
    endcase
  end

  assign addend   = upper ? high[65:33] : high[32:0];
  assign carry_in = upper ? carry : negate;

  // The carry enters as the lowest bit so that the half is one adder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {1'b0, addend, 1'b1} + {1'b0, multiple, carry_in};

  // --------------------------------------------------------------------------
  // Shift and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits    <= '0;
      remaining <= '0;
      running   <= 1'b0;
      loading   <= 1'b0;
      upper     <= 1'b0;
      carry     <= 1'b0;
      done      <= 1'b0;
      high      <= '0;
      low       <= '0;
    end else if (start) begin
      digits    <= {narrow, 1'b0};
      remaining <= short_run ? 4'd6 : 4'd10;
      running   <= 1'b1;
      loading   <= 1'b1;
      upper     <= 1'b0;
      done      <= 1'b0;
      high      <= '0;
      low       <= '0;
    end else if (loading) begin
      loading <= 1'b0;
    end else if (running && !upper) begin
      high[32:0] <= total[33:1];
      carry      <= total[34];
      upper      <= 1'b1;
    end else if (running) begin
      digits    <= {{2{digits[20]}}, digits[20:2]};
      remaining <= remaining - 4'd1;
      running   <= remaining != 4'd1;
      done      <= remaining == 4'd1;
      upper     <= 1'b0;
      high      <= {{2{total[33]}}, total[33:1], high[32:2]};
      low       <= {high[1:0], low[19:2]};
    end else begin
      done <= 1'b0;
    end
  end

endmodule
