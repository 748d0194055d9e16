checks_07: own checks on part_route_09 and top_route_12
=======================================================

``make layout-checks`` on the layouts as the whole sign-off runs of
part_route_09 and top_route_12 exported them, with their parasitics, and
``make scan-part xreset-part scan-top xreset-top grid-part-b0 grid-top-b0``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - FAIL
     - func SS setup -12.09 ps on a top port path (sign-off reads -0.6 ps
       for the top alone), hold +2.89 ps at FF; every partition's data pins
       meet setup by 16.4 ps or more and hold by 10.9 ps or more
   * - clock skew, partition
     - PASS
     - register spread 25.7 ps at SS
   * - clock skew, top
     - PASS (the check fails on an unclocked or untraced sink, not on a
       spread)
     - the top's registers 455.8 to 683.0 ps at SS, mean 532.5 ps, spread
       145.9 ps; the partitions' register means 506.8 to 538.2 ps
   * - ratios, partition
     - PASS
     - hold buffers 2.05% of cell area, SLVT 448 of 33,430 cells
   * - ratios, top
     - PASS
     - hold buffers 4.16% of cell area, SLVT 30,454 of 142,906 cells
   * - M7 reservation of the routed top
     - PASS (after ``make abstract-top``; not run in ``make layout-checks``,
       which came first)
     - 2,403 of 7,209 tracks reserved and open in the abstract, 246,715
       other M7 shapes checked
   * - scan shift, partition and top
     - PASS
     - 2 chains (the longest 2,712 flops); 18 chains (the longest 15,666)
   * - four-state reset, partition and top
     - PASS
     - 0 of 15 and 0 of 58 control outputs unknown; ports ready 255 and 260
       edges after the release
   * - B0 grid, partition and top
     - PASS
     - supply wires, vias and pins unchanged

The flat check also lists 3,540 drivers without parasitics and with no
loads, as on earlier layouts. The top's registers spread widely because the
final repair stacked clock buffers in front of some of the east units'
registers (top_route_12).
