part_eco_02: B0 of part_route_07
================================

``make eco-part`` ran on the routed part_route_07 with the parasitics of
its whole sign-off run, 4 threads. The partition now keeps 7.6 ps of hold at
its ports under the A0 uncertainty, so under B0's 10 ps the ECO's timer
read 3.5 ps at FF before repair and had little to do:

::

   ECO start fast setup_wns_ps 290.8 setup_tns_ps 0.0 hold_wns_ps 3.5 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 290.8 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   ECO instances added 6 (0.02% of 34572, limit 5.0%) resized 1
   ECO largest legalization move 0.000 um at none

``make signoff-part-b0`` then gave SIGNOFF FAIL on the record check alone:
the share of added cells (0.017%) no longer matched the 0.078% that
runs/signoff.csv held from part_eco_01. We ran the whole B0 configuration
again with ``--record`` (3 jobs), which gave SIGNOFF PASS with the record
check not applicable, and wrote the new figures, and ``make views-part-b0``
wrote the views for the B0 top, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - part_eco_01 (on part_route_06)
     - part_eco_02 (on part_route_07)
   * - cells added / resized / moved
     - 27 / 4 / 0
     - 6 / 1 / 0
   * - hold at FF, 10 ps uncertainty
     - +6.0 ps
     - +5.3 ps
   * - setup at SS
     - +107.1 ps
     - +108.6 ps
   * - worst data transition at SS
     - 112.2 ps
     - 107.9 ps (120 ps limit)
   * - equiv and frozen
     - pass
     - pass

Not run on this B0 layout: the scan shift and reset simulations and the
project's ratio and grid checks.

Rebuilt on a new build machine
------------------------------

On the rebuilt part_route_07 (commit f3623a3), ``make eco-part`` with 4
threads again added 6 cells and resized 1, moved none, and was proved
equal to A0. The whole B0 run (4 jobs, 44 minutes) gave SIGNOFF PASS with
30 checks passed, the record check among them, hold +5.3 ps at FF, setup
+108.6 ps at SS and a worst data transition of 107.9 ps. The scan shift
(two chains of 2,712 flops), the reset from unknown state, the grid check
against the A0 start and the ratio check passed on the B0 layout, and
``make views-part-b0`` wrote the views for the B0 top.
