checks_08: own checks on part_route_10 and top_route_13
=======================================================

``make layout-checks`` and ``make test-layout-checks`` on the layouts as the
whole sign-off runs of part_route_10 and top_route_13 exported them, with
their parasitics (the top's flat timing and clock skew read the top run's
parasitics as soon as they were written, while that run went on), after
``make abstract-top``; then ``make scan-part xreset-part scan-top
xreset-top`` on the routed netlists, and ``make grid-part-b0
scan-part-b0 xreset-part-b0`` on part_eco_06 and ``make grid-top-b0
scan-top-b0 xreset-top-b0`` on top_eco_04.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - PASS
     - func SS setup +1.39 ps over all paths, +3.08 ps from the ports
       (``l3s0_vic_ready`` into the crossbar's credit register); hold +2.01
       ps at FF on a path across a partition's edge; every partition's data
       pins meet setup by 34.8 ps or more at SS and hold by 11.9 ps or more
       at FF (top_route_12: -12.09 ps setup, FAIL)
   * - clock skew, partition
     - PASS
     - register spread 30.3 ps at SS, 35.1 ps over all sinks at FF
   * - clock skew, top
     - PASS (the check fails on an unclocked or untraced sink, not on a
       spread)
     - the top's registers 436.3 to 626.7 ps at SS, mean 529.1 ps, spread
       113.4 ps (145.9 ps on top_route_12); the partitions' register means
       521.8 to 539.1 ps
   * - ratios, partition
     - PASS
     - hold buffers 4.28% of cell area, SLVT 799 of 35,763 cells (2.23%)
   * - ratios, top
     - PASS
     - hold buffers 5.34% of cell area, SLVT 28,747 of 145,459 cells
       (19.76%)
   * - M7 reservation of the routed top
     - PASS
     - 2,403 of 7,209 tracks reserved and open in the abstract, 246,091
       other M7 shapes checked
   * - the checks' tests on bad inputs
     - each of the six fails on its bad copy, as it must
     - ``make test-layout-checks``: 6 passed, 0 failed
   * - scan shift, partition and top
     - PASS
     - 2 chains (the longest 2,712 flops, 5,423 in all); 18 chains (the
       longest 15,641, 74,649 flops in all)
   * - four-state reset, partition and top
     - PASS
     - 0 of 15 and 0 of 58 control outputs unknown; ports ready 255 and 260
       edges after the release (bounds 255 and 264)
   * - B0 grid, partition and top
     - PASS
     - supply wires, vias and pins unchanged
   * - B0 scan shift and four-state reset, partition and top
     - PASS
     - the same chains, control outputs and ready edges as A0's

The flat check lists 3,456 drivers without parasitics and with no loads, as
on earlier layouts.
