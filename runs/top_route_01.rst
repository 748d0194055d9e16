top_route_01: routing the top
=============================

The top's netlist (RTL 8f70381, then 42b9463 with the register responses
reset, 45,445 logic cells) was placed, given its clock tree (top_cts_01)
and routed with the routed partition's views, by ``make place-top cts-top
grt-top route-top`` with 4 cores. It took three changes of the floorplan
before the global route after the tree closed, one change of the router's
repair and two of the placement before detailed routing came near closing.
The trials below each ran from placement on, in build folders of their own,
several of them side by side.

The slice pins
--------------

With the floorplan of top_place_02 (80 um east column, slice pins over the
middle 70% of the east edge), the global route after the tree left 12,245
gcell edges short of what detailed routing can fill, all in the east column
between 300 and 550 um, mostly on M3. The router put 3% of the die over
what detailed routing can fill, up to 171% near (358.0, 523.3) um, and
counted 7,262 nets that must cross the edge of the area from (360.2, 447.4)
to (441.4, 515.9) um against 6,749 tracks across it (the router's lines are
in ``tools/excerpts/top_route.txt``).

Every partition's head reaches every slice's output register, and those
registers stand in lanes beside their slice's pins. With the pins spread
over 618 um, the heads' buses ran up and down the 80 um column to the far
lanes, beside the partitions' own buses coming in from above and below.
With the slice pins over the middle 35% of the edge (309 um, the lanes
level with the east units) the same run left 13 edges short. Spreads of 25%
and 20%, and a lower density of the east units' region, were worse.

Mirrored partitions
-------------------

Detailed routing then stopped before it began, with no access point for
720 partition pins, the first of them ``u_part4/lk_inflight``.

The rows of cores 4 to 7 were mirrored so that their core pins faced south.
A mirrored copy can keep only one of M4 and M6 on the top's tracks, and the
partition's 180 M4 pins of each copy lay 8 nm off the M4 grid. M4 takes
wires on its tracks alone (RIGHTWAYONGRIDONLY in the technology LEF), so no
wire could reach them, and extra tracks through the pins did not help the
detailed router. Every row now stands unmirrored, and the wires of cores 4
to 7 cross their own partition too, on M7, with a repeater in the channel
above it (4,080 feedthrough repeaters in all, 3,060 before).

The router's crosstalk cures
----------------------------

The repair after the global route put 51,851 buffers on 45,451 nets and
brought the overflow back. These are the place-and-route program's cures of
nets that neighbours may disturb, which no limit of the specification asks
for. With them off (``tools/top_layout.tcl``), the same repair put 4,317
buffers on 4,218 nets.

The east column
---------------

Unmirrored, with 80 um of east column, the global route still left 4,218
edges short, and the first iterations of detailed routing stayed near
298,000 violations, so that run was stopped. Widening the east column to
100 um, with the outline kept at 2:1 (461.4 x 922.9 um, the strips taking
the height), closed the global route: no edge short, and no congestion
warning after the repair.

Density in the east column
--------------------------

The global route is not the whole story. On the 100 um column the detailed
router began at 196,717 violations, fell to 50,297, and gave up after nine
rounds at 86,182, 50,000 of them in the east column between 400 and 500 um,
since the count had risen again from 50,297 to 100,463 in six passes.

The crossbar is mostly muxes (OA222, OA332) whose select and data nets
fan out to 20 to 30 of them, and whose pins lie close together. A free site
on either side of every cell, with the east units spread to 30% of their
region, took the first pass to 42,494 and the route to 9,757 violations.
Two free sites made it worse (254,078 at the first pass), and so did the
lower region density without the padding (210,036).

Of the 11,458 violations left with one site of padding and the new
partition views, 9,700 lay in a box of 20 x 30 um where the middle channel
meets the east column. That box held 2,299 cells at 57% of its area: the
crossbar's muxes and 661 of their repair buffers, which the placer had
pulled into the channel's mouth between ``u_part7`` and ``u_part3``, where
only the channel's 12 um of rows have room and the partitions block M1 to
M6 above and below. A global placement target of 0.40 in place of 0.55 left
7,554 after four passes, still mostly there, and soft placement blockages
now keep the placer out of all seven channels.

.. list-table:: Global route after the tree (RTL 8f70381)
   :header-rows: 1

   * - east column, slice pins, rows
     - placed WNS (ps)
     - WNS after the tree (ps)
     - gcell edges short (router's estimate of detailed routing)
   * - 80 um, 70%, mirrored
     - +11.7
     - +10.6
     - 12,245
   * - 80 um, 35%, mirrored
     - +29.8
     - +6.9
     - 13
   * - 80 um, 35%, unmirrored
     - +4.3
     - +4.6
     - 4,218
   * - 100 um, 35%, unmirrored
     - +3.3
     - +7.0
     - 0

The routed top
--------------

The last run, on the committed flow, placed with +3.5 ps of setup slack,
met setup by 10.5 ps and hold by 10.0 ps after the tree, and left 118 gcell
edges over the derated capacity after the global route, with no warning of
congestion beyond what detailed routing can fill. Detailed routing went from
42,400 violations to 4,827 in 16 minutes and was stopped then, to leave time
for sign-off. The flow's detailed-route step then ended on the unrouted
nets that the stopped router left.

4,300 of the 4,383 markers in its report lie in the 20 x 20 um where the
middle channel meets the east column, the same place as before. A trial with
soft placement blockages over the last 20 um of every channel (placement
density 0.55) emptied that place, and left its markers at the south end of
the slice lanes instead. The next run combines those blockages with the
density of 0.40.

.. list-table:: The routed top (last run)
   :header-rows: 1

   * - figure
     - value
   * - standard cells (taps and fill apart) / cell area
     - 115,465 / 16,593.2 um2
   * - taps
     - 22,320
   * - setup WNS / TNS at SS, global-route wires after repair
     - -230.7 / -8,113 ps
   * - hold WNS at FF, after the tree / after the global route
     - +10.0 / +10.0 ps
   * - hold buffers
     - 22,856 cells, 1,891.1 um2, 11.40% of the cell area
   * - SLVT share of cells
     - 15.19%
   * - detailed-route violations left
     - 4,827
   * - layout faults that stop extraction (RCX-0577)
     - 1,274

Sign-off
--------

The whole sign-off run (``signoff run signoff/pf_top.toml -j 4``, out
folder ``build/signoff/pf_top``) started on this layout at 11:30 and had
passed lock, size, design, structure, crossings, equivalence, placement and
the comparison with the RTL 44 minutes later (``runs/excerpts/pf_top_signoff.txt``).
The final netlist is proved equal to the synthesized one and to the RTL
once scan stitching keeps the tie cell of the slices' constant-low address
bits, which it had removed with the scan outputs' tie in the run before.
The run was stopped after 51 minutes, with function, macros, grid,
routing, power, drop, the decks, timing and levels not yet judged, so this
layout has no verdict of sign-off.

Failed or not checked
---------------------

* The route does not close, so the final report could not extract the
  layout and gives no routed timing, and the final DEF lacks the M7
  blockages, which its last hook lays again only after the extraction.
* Hold buffers take 11.40% of the cell area, over the specification's 10%.
  17,615 of them came from the repair after the global route, most of them
  on scan links between neighbouring flops of the crossbar, where the
  global-route wires spread the tree's leaves further than the placement's
  estimate did.
* The 100 um east column, the unmirrored lower rows and the slice pins over
  35% of the east edge depart from the design plan and the integration
  notes, which still describe the 80 um column, mirrored rows and 70%.
* Setup on global-route wires misses by 230.7 ps, from the head offers to a
  slice's last-beat register (``u_vic_xbar.offer_slice[3][7]`` to
  ``u_vic_xbar.last_out[6]``).
