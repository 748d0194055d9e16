checks_06: the project's own checks on the layouts of RTL e23054a
=================================================================

``make layout-checks`` ran on the exports of the whole sign-off runs of
part_route_08 and of top_route_09 with its final repair, whose parasitics
and netlist were written before the top run's later checks ended (586 s,
4 of 6 passed, then 5 of 6 once the top's abstract was written). The scan,
reset, ratio and grid checks of B0 ran on the B0 layouts of part_eco_03 and
top_eco_02.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing, A0
     - PASS
     - setup +8.69 ps at SS; hold +1.05 ps at FF at the top's own data
       pins; through the partitions' pins +35.77 ps setup and +3.01 ps
       hold; shift mode +551.44 / +1.05 ps
   * - clock skew, partition
     - PASS
     - 24.5 ps over its registers at SS, 12.3 ps over its SRAMs
   * - clock skew, top
     - FAIL
     - the partitions' registers 8.4 to 27.6 ps ahead of the top's at SS
       and 28.1 to 43.3 ps ahead at FF, against 40 ps (``u_part6`` -43.3,
       ``u_part7`` -39.2 ps at FF); the east tree's sinks average 382.5 ps
       from the port against 322.4 to 342.0 ps for the other branches
   * - ratios, partition A0 / B0
     - PASS
     - SLVT 2.51% of cells; hold buffers 3.17% of cell area in both
   * - ratios, top A0
     - PASS
     - SLVT 18.86% of cells; hold buffers 6.73% of cell area
   * - M7 reservation
     - PASS
     - every reserved track blocked in the DEF and open in the abstract
   * - scan shift, A0 of both levels and B0 of the partition
     - PASS
     - 2 chains of 2,712 flops in the partition, 18 chains at the top,
       each shifts exactly on the routed netlist
   * - reset from unknown state, A0 of both levels and B0 of the partition
     - PASS
     - 0 of 15 control outputs unknown in the partition, 0 of 58 at the
       top; the ports are ready at edge 261 after the release (bound 264)
   * - B0 grid frozen, partition
     - PASS
     - supply wires, vias and pins unchanged
   * - B0 equivalence, partition
     - PASS
     - the B0 netlist proved equal to its A0 start

Weak points and what was not checked
------------------------------------

* The clock skew miss comes from the final repair's seven buffers in the
  east clock tree, which hold 26,457 of the top's 31,190 sinks. Flat timing
  across the partition edges is met with the real skew, so the miss is
  against the 40 ps that the partition's port budgets assume, and no path
  fails. The layout was kept, since its whole sign-off run was under way.
* Hold at the top's data pins is +1.05 ps at FF in flat timing, the
  thinnest figure of A0.
