// Reset of a netlist from unknown state, with every control output checked for X and Z.
`timescale 1ns/1ps

module pf_xreset_tb;

  localparam real PERIOD_NS    = 1.176;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESET_LAG    = 8;     // edges until the reset has reached every output
  localparam int  IDLE_CYCLES  = 256;
  localparam int  REPORT_LIMIT = 10;

`ifdef DFT_TOP
  // Ports accept from R+264 at the latest, R being the first edge at which
  // the reset synchronizer samples rst_n as 1.
  localparam int SWEEP_BOUND = 264;
`else
  // init_busy falls at S+255, S being the edge at which the partition
  // samples rst_n as 1.
  localparam int SWEEP_BOUND = 255;
`endif

`include "pf_dft_dut.svh"

  int unknown_at_start;
  int unknown_in_reset;
  int unknown_in_sweep;
  int unknown_after;
  int open_in_reset;
  int ready_edge;
  bit failed;

  function automatic bit all_ready();
`ifdef DFT_TOP
    return {core0_vic_ready, core1_vic_ready, core2_vic_ready, core3_vic_ready,
            core4_vic_ready, core5_vic_ready, core6_vic_ready, core7_vic_ready} === 8'hff
           && {l3s0_lk_ready, l3s1_lk_ready, l3s2_lk_ready, l3s3_lk_ready,
               l3s4_lk_ready, l3s5_lk_ready, l3s6_lk_ready, l3s7_lk_ready} === 8'hff;
`else
    return init_busy === 1'b0 && vic_ready === 1'b1;
`endif
  endfunction

  initial begin
    unknown_in_reset = 0;
    unknown_in_sweep = 0;
    unknown_after = 0;
    open_in_reset = 0;
    ready_edge = -1;

    // RESET
    // Inputs are idle from the start and every flop starts unknown.
    rst_n = 1'b0;
`ifdef DFT_TOP
    reg_rst_n = 1'b0;
`endif
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Every control output comes from a flop, so all must be unknown before
    // the first edge. Otherwise the simulator did not start the flops at X
    // and the run proves nothing.
    #(PERIOD_NS / 4);
    unknown_at_start = unknown_controls("start", 0);

    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_LAG) begin
        unknown_in_reset += unknown_controls($sformatf("reset cycle %0d", cycle), REPORT_LIMIT);
        if (accepting !== '0) begin
          $display("reset cycle %0d: a ready or credit output is %b, not 0", cycle, accepting);
          open_in_reset++;
        end
      end
    end
    rst_n = 1'b1;
`ifdef DFT_TOP
    reg_rst_n = 1'b1;
`endif

    // SWEEP AND IDLE
    // The first rising edge after the release is edge 0, where the release
    // is first sampled. Each check below sees the outputs of the edge just
    // passed.
    for (int edge_count = 0; edge_count < SWEEP_BOUND + IDLE_CYCLES; edge_count++) begin
      @(negedge clk);
      if (ready_edge < 0 && all_ready()) begin
        ready_edge = edge_count;
      end
      if (edge_count < SWEEP_BOUND) begin
        unknown_in_sweep += unknown_controls($sformatf("sweep edge %0d", edge_count), REPORT_LIMIT);
      end else begin
        unknown_after += unknown_controls($sformatf("idle edge %0d", edge_count), REPORT_LIMIT);
      end
    end

    // RESULTS
    failed = unknown_at_start != CONTROLS || unknown_in_reset > 0 || open_in_reset > 0 || unknown_in_sweep > 0 || unknown_after > 0
             || ready_edge < 0 || ready_edge > SWEEP_BOUND;
    $display("START: %0d of %0d control outputs unknown before the first edge", unknown_at_start, CONTROLS);
    $display("RESET %0d cycles: %0d unknown control outputs, %0d readies or credits not 0, from edge %0d on",
             RESET_CYCLES, unknown_in_reset, open_in_reset, RESET_LAG);
    $display("SWEEP: %0d unknown control outputs, ports ready at edge %0d after the release (bound %0d)",
             unknown_in_sweep, ready_edge, SWEEP_BOUND);
    $display("IDLE %0d cycles: %0d unknown control outputs among %0d", IDLE_CYCLES, unknown_after, CONTROLS);
    if (failed) begin
      $error("unknown or open control outputs after reset");
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
