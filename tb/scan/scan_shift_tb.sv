// ============================================================================
// scan_shift_tb.sv : shift a random stream through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, polarity, clocks and the pattern length come from the
  // chain trace of the netlist under test
  `include "scan_chains.svh"

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned checked [CHAINS];
  int unsigned misses  [CHAINS];
  bit          done    [CHAINS];

  `include "scan_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock runs at the shift rate from its own port, each with a phase
  // of its own so that no chain leans on another clock's edges
  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      #(PHASE_NS[index] + PERIOD_NS / 2);
      forever begin
        clock[index] = 1'b1;
        #(PERIOD_NS / 2);
        clock[index] = 1'b0;
        #(PERIOD_NS / 2);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // The input changes and the output is sampled on the falling edge of the
  // chain's clock, so the bit sent before a rising edge leaves the chain
  // LENGTH falling edges later
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit          sent [SHIFTS];
    int unsigned state;
    logic        expected;

    initial begin
      state = 32'h9e37_79b9 ^ (SEED * 32'h0001_0003) ^ (chain * 32'h2545_f491);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge clock[CLOCK_OF[chain]]);
        if (shift >= LENGTH[chain]) begin
          expected = sent[shift - LENGTH[chain]] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (misses[chain] < 4) begin
              $display("MISS chain %0d shift %0d: scan_out %b, expected %b",
                       chain, shift, scan_out[chain], expected);
            end
            misses[chain]++;
          end
        end

        // xorshift32
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[shift] = state[0];
        scan_in[chain] <= state[0];
      end
      done[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failed;

    wait (done.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  %s  checked %5d  misses %5d  %s  %s",
               chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "true     ",
               checked[chain], misses[chain],
               (misses[chain] == 0 && checked[chain] > LENGTH[chain]) ? "PASS" : "FAIL",
               CLOCK_NAME[CLOCK_OF[chain]]);
      if (misses[chain] != 0 || checked[chain] <= LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // A stopped clock would leave the verdict waiting
  initial begin
    #((SHIFTS + 4) * PERIOD_NS);
    $display("SCAN SHIFT FAIL: time-out after %0d periods", SHIFTS + 4);
    $error("scan shift time-out");
    $finish;
  end

endmodule
