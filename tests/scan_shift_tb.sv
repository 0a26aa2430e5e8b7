// ============================================================================
// scan_shift_tb.sv : shift-mode pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD  = 40.0;
  localparam int  HEADER  = 4;
  localparam int  BYTES   = 8;
  localparam int  PATTERN = HEADER + 8 * BYTES;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  // Generated per level: CHAINS, LONGEST and length_of()
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + PATTERN + 8;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) begin
    clk     = ~clk;
    reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // 0, 1, 1, 0, then bytes that count up from 8k, LSB first
  function automatic logic pattern_bit(int chain, int index);
    logic [3:0] header;
    logic [7:0] count;
    header = 4'b0110;
    if (index < HEADER) begin
      return header[index];
    end
    count = 8'(8 * chain + (index - HEADER) / 8);
    return count[(index - HEADER) % 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and record
  // ---------------------------------------------------------------------------

  logic stream [0:CHAINS-1][0:CYCLES-1];

  int errors;
  int observed;
  bit aligned;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    // After rising edge n the output shows the bit applied before edge n - LENGTH + 1
    for (int edge_count = 1; edge_count < CYCLES; edge_count++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][edge_count] = scan_out[chain];
        scan_in[chain] = edge_count < PATTERN ? pattern_bit(chain, edge_count) : 1'b0;
      end
    end

    // ---------------------------------------------------------------------------
    // Arrival of the pattern
    // ---------------------------------------------------------------------------

    errors = 0;
    $display("chain  length  observed  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed = -1;
      for (int offset = 1; offset + PATTERN <= CYCLES && observed < 0; offset++) begin
        aligned = 1'b1;
        for (int index = 0; index < PATTERN && aligned; index++) begin
          if (stream[chain][offset + index] !== pattern_bit(chain, index)) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          observed = offset;
        end
      end
      if (observed == length_of(chain)) begin
        $display("%5d  %6d  %8d  PASS", chain, length_of(chain), observed);
      end else begin
        $display("%5d  %6d  %8d  FAIL", chain, length_of(chain), observed);
        errors++;
      end
    end

    $display("%0d chains, %0d shift cycles", CHAINS, CYCLES);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
