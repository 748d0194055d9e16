checks_09: own checks on part_route_11 and part_eco_07
======================================================

The partition's own checks on the layouts of part_route_11 and its B0
part_eco_07, as their whole sign-off runs exported them, with those runs'
parasitics. The top was not laid out on this partition (top_route_14), so
none of the checks that read the top ran: flat timing, the top's clock
skew, transition and ratios, and the M7 reservation keep their checks_08
figures, which are of top_route_13 on part_route_10.

Maximum transition (new)
------------------------

``make transition-part`` times every pin against the limits that each
mode's constraints set, the 80 ps limit on clock paths among them, one
session a mode and corner (func and shift, SS, TT and FF) on sign-off's
parasitics, and fails on any pin over, on an unparsed report line, on a
session that did not end and on loaded nets without parasitics.
``make transition-part-b0`` does the same with the B0 modes' constraints.

.. list-table::
   :header-rows: 1

   * - layout
     - verdict
     - figures
   * - part_route_10 (rebuilt from 421140f, sign-off's parasitics check
       alone)
     - FAIL, 6 of 6 sessions
     - 8 pins over in each session, all on clock paths: worst
       ``sram_clock_buffer_0/A`` 114.8 ps at SS, 107.4 ps at TT,
       ``clkbuf_leaf_19_clk/A`` 107.2 ps at FF
   * - part_route_11
     - PASS, 6 sessions
     - no pin over; slowest clock edge 62.1 ps at SS (register clock pins of
       ``u_update``), 51.4 ps at TT and 49.5 ps at FF
       (``sram_clock_feed_3/A``); 6,048 clock-network pins
   * - part_eco_07 (B0 modes)
     - PASS, 6 sessions
     - the same figures

``make test-transition-part``: the slow parasitics with 1 pF on the clock
root net fail with 7 pins over, 7 on clock paths (worst
``clkbuf_1_0_0_clk/A``, 3,079.2 ps), and a log cut short fails as not
ended; both as they must. ``make test-transition-top`` was not run (no
routed top).

Other checks of the partition
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - clock skew, partition (``make clock-skew-part``)
     - PASS
     - registers 186.5 to 242.3 ps at SS, mean 212.5 ps, spread 20.6 ps;
       the nine SRAMs' mean 199.0 ps; 17.7 ps spread over all sinks at FF
   * - ratios, partition (``make ratios-part``)
     - PASS
     - hold buffers 1,707 cells, 2.19% of cell area; SLVT 283 of 34,445
       cells (0.82%)
   * - scan shift, A0 and B0 (``make scan-part scan-part-b0``)
     - PASS
     - 2 chains of 2,711 and 2,712 flops shift exactly
   * - four-state reset, A0 and B0 (``make xreset-part xreset-part-b0``)
     - PASS
     - 0 of 15 control outputs unknown; ports ready 255 edges after the
       release (bound 255)
   * - B0 equivalence and grid (``make equiv-part-b0 grid-part-b0``)
     - PASS
     - EQUIVALENT (mode strict); 115,867 supply wires and vias unchanged
