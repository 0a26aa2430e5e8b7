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
  // Iteration
  // --------------------------------------------------------------------------

  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;
  logic [19:0]        z_step;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign z_step    = {2'd0, angle};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      running   <= 1'b0;
      done      <= 1'b0;
    end else if (start) begin
      iteration <= '0;
      running   <= 1'b1;
      done      <= 1'b0;
      if (in_phase[21]) begin
        x <= -(25'(in_phase));
        y <= -(25'(quadrature));
        z <= 20'h80000;
      end else begin
        x <= 25'(in_phase);
        y <= 25'(quadrature);
        z <= '0;
      end
    end else if (running) begin
      if (!y[24]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + z_step;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - z_step;
      end
      iteration <= iteration + 4'd1;
      running   <= iteration != 4'd15;
      done      <= iteration == 4'd15;
    end else begin
      done <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding to 2^-16 cycle
  // --------------------------------------------------------------------------

  // The four fraction bits below the result are dropped by design.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] z_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign z_rounded = z + 20'd8;
  assign residual  = z_rounded[19:4];

endmodule
