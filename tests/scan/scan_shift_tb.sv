// -----------------------------------------------------------------------------
// scan_shift_tb.sv: shift mode flush of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int PATTERN = 64;

  logic               shift_clock = 1'b0;
  logic               scan_en     = 1'b1;
  logic [CHAINS-1:0]  scan_in     = '0;
  wire  [CHAINS-1:0]  scan_out;

  `include "scan_shift_dut.svh"

  // Both clocks at the 100 MHz shift rate
  always #5 shift_clock = ~shift_clock;

  logic [PATTERN-1:0] pattern [CHAINS];
  int                 wrong   [CHAINS];
  int                 total;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      wrong[chain]   = 0;
    end

    // Bit k enters at the edge after cycle k and leaves the last flop
    // chain_length cycles later, inverted once per inverting stage
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - chain_length(chain);
        if (position >= 0 && position < PATTERN)
          if (scan_out[chain] !== (pattern[chain][position] ^ chain_inverted(chain)))
            wrong[chain]++;
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d shifts %0d wrong %0d", chain, chain_length(chain), wrong[chain]);
      total += wrong[chain];
    end
    if (total == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
