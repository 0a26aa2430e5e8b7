// ============================================================================
// olt_cordic.sv : vectoring CORDIC for the prompt residual phase
// ============================================================================

module olt_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [21:0] in_phase,
  input  logic signed [21:0] quadrature,
  output logic               done,
  output logic [15:0]        residual
);

  // x and y grow to 2.33 * 2^21 at most. Only z[19:0] reaches the result,
  // so z wraps at 20 bits.
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic [19:0]        z;
  logic [3:0]         iteration;
  logic               running;
  logic               flipping;

  // --------------------------------------------------------------------------
  // Angle table, 2^-20 cycle
  // --------------------------------------------------------------------------

  logic [17:0] angle;

  always_comb begin
    unique case (iteration)
      4'd0:    angle = 18'd131072;
      4'd1:    angle = 18'd77376;
      4'd2:    angle = 18'd40884;
      4'd3:    angle = 18'd20753;
      4'd4:    angle = 18'd10417;
      4'd5:    angle = 18'd5213;
      4'd6:    angle = 18'd2607;
      4'd7:    angle = 18'd1304;
      4'd8:    angle = 18'd652;
      4'd9:    angle = 18'd326;
      4'd10:   angle = 18'd163;
      4'd11:   angle = 18'd81;
      4'd12:   angle = 18'd41;
      4'd13:   angle = 18'd20;
      4'd14:   angle = 18'd10;
      default: angle = 18'd5;
    endcase
  end

  // --------------------------------------------------------------------------
  // One adder for each of x, y and z
  // --------------------------------------------------------------------------

  // A negative prompt is loaded with x and y swapped, and the flip cycle
  // then negates both through the iteration adders with the shift at zero.

  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;
  logic               x_subtract;
  logic               y_subtract;
  logic [24:0]        x_base;
  logic [24:0]        y_base;
  logic [24:0]        x_next;
  logic [24:0]        y_next;
  logic [19:0]        z_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        x_total;
  logic [25:0]        y_total;
  logic [20:0]        z_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_shifted  = x >>> iteration;
  assign y_shifted  = y >>> iteration;
  assign x_subtract = flipping || y[24];
  assign y_subtract = flipping || !y[24];
  assign x_base     = flipping ? '0 : x;
  assign y_base     = flipping ? '0 : y;

  // The carry enters as the lowest bit so that each update is one adder.
  assign x_total = {x_base, 1'b1} + {y_shifted ^ {25{x_subtract}}, x_subtract};
  assign y_total = {y_base, 1'b1} + {x_shifted ^ {25{y_subtract}}, y_subtract};
  assign z_total = {z, 1'b1} + {{2'd0, angle} ^ {20{y[24]}}, y[24]};
  assign x_next  = x_total[25:1];
  assign y_next  = y_total[25:1];
  assign z_next  = z_total[20:1];

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------

  // z starts 8 above its true value so that the top 16 bits come out
  // rounded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      running   <= 1'b0;
      flipping  <= 1'b0;
      done      <= 1'b0;
    end else if (start) begin
      iteration <= '0;
      running   <= 1'b1;
      flipping  <= in_phase[21];
      done      <= 1'b0;
      if (in_phase[21]) begin
        x <= 25'(quadrature);
        y <= 25'(in_phase);
        z <= 20'h80008;
      end else begin
        x <= 25'(in_phase);
        y <= 25'(quadrature);
        z <= 20'h00008;
      end
    end else if (flipping) begin
      x        <= x_next;
      y        <= y_next;
      flipping <= 1'b0;
    end else if (running) begin
      x         <= x_next;
      y         <= y_next;
      z         <= z_next;
      iteration <= iteration + 4'd1;
      running   <= iteration != 4'd15;
      done      <= iteration == 4'd15;
    end else begin
      done <= 1'b0;
    end
  end

  assign residual = z[19:4];

endmodule
