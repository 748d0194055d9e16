// Scan shift through every chain of a netlist, starting from unknown flops.
`timescale 1ns/1ps

module pf_scan_tb;

  localparam real PERIOD_NS = 10.0;   // shift clock, 100 MHz
  localparam int  MARGIN    = 64;     // bits shifted out beyond two chain lengths
  localparam int  REPORT_LIMIT = 5;

`include "pf_dft_dut.svh"
`include "scan_chains.svh"

  // PATTERN
  // Each chain gets its own sequence of 64-bit blocks: alternating bits, a
  // walking one, a walking zero and a pseudo-random block in turn. The random
  // blocks keep the sequence from matching itself under any short shift.
  function automatic logic pattern_bit(int chain, int cycle);
    int block = cycle / 64;
    int offset = cycle % 64;
    logic [31:0] state;
    case (block % 4)
      0: return offset[0];
      1: return offset == (block / 4 + chain) % 64;
      2: return offset != (block / 4 + 3 * chain) % 64;
      default: begin
        state = 32'h9e37_79b9 ^ (32'(chain) << 16) ^ 32'(cycle);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state[7];
      end
    endcase
  endfunction

  // SHIFT
  int longest;
  int cycles;
  int first_known [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int wrong [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      longest = SCAN_LENGTH[chain] > longest ? SCAN_LENGTH[chain] : longest;
      first_known[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;
    $display("Shifting %0d cycles through %0d chains, the longest of %0d flops", cycles, SCAN_CHAINS, longest);

    rst_n = 1'b1;
`ifdef DFT_TOP
    reg_rst_n = 1'b1;
`endif
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[SCAN_PORT[chain]] = pattern_bit(chain, 0);
    end

    // Cycle n is the time between the nth and the next rising edge. The bit
    // driven in cycle n must come out in cycle n plus the chain's length.
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[SCAN_PORT[chain]];
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = cycle;
        end
        if (cycle >= SCAN_LENGTH[chain]) begin
          expected = pattern_bit(chain, cycle - SCAN_LENGTH[chain]) ^ SCAN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end else if (seen !== expected) begin
            if (wrong[chain] < REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out[%0d] is %b, expected %b",
                       chain, cycle, SCAN_PORT[chain], seen, expected);
            end
            wrong[chain]++;
          end
        end
        scan_in[SCAN_PORT[chain]] = pattern_bit(chain, cycle);
      end
    end

    // RESULTS
    failed = 0;
    begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        bit pass;
        pass = first_known[chain] == SCAN_LENGTH[chain] && wrong[chain] == 0 && unknown[chain] == 0
               && checked[chain] > SCAN_LENGTH[chain];
        $display("CHAIN %0d port %0d length %0d inverting %0d: first known bit in cycle %0d, %0d bits checked, %0d wrong, %0d unknown: %s",
                 chain, SCAN_PORT[chain], SCAN_LENGTH[chain], SCAN_INVERTS[chain], first_known[chain],
                 checked[chain], wrong[chain], unknown[chain], pass ? "PASS" : "FAIL");
        failed += pass ? 0 : 1;
      end
      if (failed > 0) begin
        $error("%0d of %0d chains failed", failed, SCAN_CHAINS);
        $display("SCAN FAIL");
      end else begin
        $display("SCAN PASS");
      end
    end
    $finish;
  end

endmodule
