checks_09: own checks on part_route_11 and part_eco_07
======================================================

The project's own checks on the layouts of part_route_11 and its B0
part_eco_07, as their whole sign-off runs exported them, with those runs'
parasitics, and on top_route_14, as its run of sign-off's lock,
parasitics, slack, clocks and electrical checks exported it. No B0 top was
made on top_route_14, so the B0 top's checks were not run.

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

The top, read flat with each partition's parasitics at its instance
(``make transition-top``), passes all six sessions: no pin over its limit,
the slowest clock edge 79.9 ps at SS and 76.7 ps at TT and FF, at
``clkbuf_3_0_0_clock_tap_east_out/A`` on the east region's tree; 83,651
clock-network pins. Its first run stopped in every session on the
partition instances' hierarchical pins and failed, as not ended; the
script now skips them (d4dd863).

``make test-transition-part``: the slow parasitics with 1 pF on the clock
root net fail with 7 pins over, 7 on clock paths (worst
``clkbuf_1_0_0_clk/A``, 3,079.2 ps), and a log cut short fails as not
ended; both as they must. ``make test-transition-top``: the same case read at every partition
instance of the flat top fails with 56 pins over, all on clock paths
(worst ``u_part2/clkbuf_1_0_0_clk/A``, 3,079.4 ps), as it must.

Other checks
------------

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
   * - flat timing (``make flat-timing``)
     - PASS
     - func: setup +18.01 ps at SS, hold +2.76 ps at FF over all paths;
       across partition edges +42.39 ps setup at SS and +2.76 ps hold at
       FF; every partition's data pins meet setup by 42.4 ps at SS
   * - clock skew, top (``make clock-skew-top``)
     - PASS
     - the top's registers 450.8 to 670.9 ps at SS, mean 544.3 ps, spread
       137.1 ps; the partitions' register means 517.1 to 546.3 ps
   * - ratios, top (``make ratios-top``)
     - PASS
     - hold buffers 4.40% of cell area (12,995 cells), SLVT 35,711 of
       141,263 cells (25.28%)
   * - M7 reservation of the routed top (``make m7-top-routed``)
     - PASS
     - 2,403 reserved tracks blocked in the DEF and open in the abstract
   * - scan shift and reset, top (``make scan-top xreset-top``)
     - PASS
     - 18 chains, the longest of 15,647 flops, shift exactly; 0 of 58
       control outputs unknown, ports ready 260 edges after the release
       (bound 264)
