part_eco_03: B0 of part_route_08
================================

``make eco-part`` (3 threads) ran on the routed part_route_08 with its own
extraction, because the A0 whole run was still going when it started. Under
B0's 10 ps of hold uncertainty the timer read +6.0 ps at FF before repair:

::

   ECO start fast setup_wns_ps 281.2 setup_tns_ps 0.0 hold_wns_ps 6.0 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 281.2 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0
   ECO instances added 1 (0.00% of 34375, limit 5.0%) resized 0
   ECO largest legalization move 0.000 um at none

The B0 netlist was proved equal to the A0 netlist (``make equiv-part-b0``,
EQUIVALENT). The router's three markers between back-to-back tag macros are
those of every partition layout. The whole B0 run (``signoff run
signoff/pf_part_b0.toml --record``, 4 jobs, 40 minutes) gave SIGNOFF PASS
with 29 checks, and ``make views-part-b0`` wrote the views for the B0 top.

.. list-table::
   :header-rows: 1

   * - figure
     - part_eco_02 (on part_route_07)
     - part_eco_03 (on part_route_08)
   * - cells added / resized / moved
     - 6 / 1 / 0
     - 1 / 0 / 0
   * - hold at FF, 10 ps uncertainty
     - +5.3 ps
     - +6.1 ps
   * - setup at SS
     - +108.6 ps
     - +98.1 ps
   * - worst data transition at SS
     - 107.9 ps
     - 108.8 ps (120 ps limit)
   * - equiv and frozen
     - pass
     - pass

The scan shift (two chains of 2,712 flops), the reset from unknown state,
the grid check against the A0 start and the ratio check (hold buffers
3.17%, SLVT 2.51% of cells) pass on the B0 netlist and DEF. The excerpt is
``runs/excerpts/pf_part_b0_signoff.txt``.
