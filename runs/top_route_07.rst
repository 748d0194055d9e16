top_route_07: the top with five crossbar slots a partition
==========================================================

The crossbar now holds five line slots for each partition and keeps the
partition's credits at its free slots (RTL 9355b70, *Ikaria-PF design plan*,
section "Crossbar slots"). Synthesis gives 71,879 logic cells and
13,899.2 um2, against 45,669 and 8,482.6 um2 before, and 31,266 flops. The
top was laid out from that netlist with the partition of part_route_07 and
the top grid of d566baa, whose M7 straps run on to the die's edge.

Floorplan trials
----------------

The 24 added slots doubled the east units' cell area. The first placement,
with the flow as it stood (every slot among the east units at 30% density),
grew their region to 516 um of the column and lost 200 ps. We placed nine
variants, each from the same netlist on 6 or 7 threads, and took each that
looked promising through the tree step or a trial global route.

.. list-table::
   :header-rows: 1

   * - trial
     - slots
     - east units' region
     - placed WNS / TNS (ps)
     - tree step WNS (ps)
     - global route
   * - a
     - with the east units
     - 30%, y 203 to 720 um
     - -200.1 / -7,510.6
     - -196.2
     - trial route congested, no warning of a failing route
   * - d1
     - with the east units
     - 38%, y 258 to 665 um
     - -130.1 / -18,962.3
     - -80.1
     - 85,807 tracks over after 11 passes, stopped
   * - d2
     - with the east units
     - 45%, y 289 to 634 um
     - -142.8 / -8,405.2
     - -161.5
     - not run
   * - c
     - bands stacked at mid-height, 50%
     - 30%, y 409 to 514 um
     - -1,341.9 / -2,513,509
     - not run
     - not run
   * - b
     - a band beside each row, 50%
     - 30%, y 382 to 541 um
     - -204.6 / -3,338.8
     - +3.7
     - 188% of the tracks asked for at (426.4, 383.0) um; 127,825 tracks
       over after 10 passes, stopped
   * - T1
     - a band beside each row, 30%
     - 20%, y 280 to 643 um
     - -666.2
     - -424.5
     - 773,425 tracks over at first, stopped
   * - T2
     - a band beside each row, 40%
     - 15%, y 278 to 645 um
     - -633.1
     - -273.0
     - 694,866 tracks over at first, stopped
   * - R2
     - a band beside each row, 50%
     - 20%, y 342 to 581 um
     - -478.2 / -42,110.9
     - not run
     - 164% of the tracks asked for at (394.4, 460.6) um
   * - R1 (top_route_07)
     - a band beside each row, 50%
     - 15%, y 302 to 621 um
     - -232.7 / -39,554.4
     - -1.8
     - converges: 1,631 tracks over after 26 passes, none short; -58.3 ps

With every slot among the east units (a, d1, d2), the arbiter, the done
reports and the head offers spread over the taller region, and the tree
step could not repair them. A band beside each partition's row (b) holds
that partition's slots and the ten-to-one select of its head, found by name
and by connection (``flow/pf_top/regions.tcl``, e9853cb), so that the flight
from the partition's pins to its slots is a whole cycle between registers
and only the selected beat goes on to mid-height. The tree step then met
timing. What stayed at mid-height is mostly the slice multiplexers, which
take a beat from every band, and their region was sized by their cells: at
30% and 20% it asked for far more vertical tracks at its edges than the
column has. At 15% (R1, cf16987) it spans the slice lanes and the global
route converges. Bands at lower density (T1, T2) made the east units'
region narrower and placed far worse. The placed figures before the tree
step mislead here: R1 placed 28 ps worse than b and ended the tree step
5.5 ps behind it.

The placement timing of the grid trial on RTL d5f61d0 is in the grid
section below.

Grid
----

* M7 straps run on to the die's edge (d566baa), so the last V7 row under
  the north M8 strap has its M7 end enclosure (V7.M7.EN.1, 49 markers on
  top_route_05). A first fix lowered the M8 straps by 0.2 um instead. The
  grid generator then trimmed the M7 straps to the last via row as before,
  so that change was dropped.
* The trial top_route_06 of the last session, with the M7 straps to the
  die's edge, placed at -103 ps against -8.6 ps on top_route_05. The same
  netlist placed at -57.5 ps with only the M8 straps lowered, at 4 and at
  8 threads. In both logs the global placement is identical, iteration for
  iteration, through the first routability estimate, and departs at the
  second (top 1% at 5.760, 5.733 and 5.770 of the target for the three
  grids). Any change of the routing resources at the die's edge, even the
  V7 landings moving along unchanged M7 straps, so sends the
  routability-driven placement down another path. The grid itself does not
  cost timing.

Layout
------

``make place-top cts-top grt-top route-top final-top gds-top`` with
TOP_CORES 7, then 8 from the global route on, about 25 minutes to GDS. The
detailed route ended with no violation, and the final report gives +2.37 ps
of setup.

Sign-off
--------

The whole run (``signoff run signoff/pf_top.toml --record``, 10 jobs) began
at 06:43. A first run at 12 jobs was stopped at 06:39 by the machine's
memory limit, with another sign-off run beside it; it had passed the
checks up to ``grid``. At the commit of this record the second run had
passed:

::

   PASS  lock, size, structure, design, equiv, crossings, rtl, placement, grid
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 9140 s
   PASS  exceptions, constrained (19 of 19), sdc (22 of 22), power (3 of 3)
   FAIL  clocks       15 of 16 items passed, 10870 s
           fail port_skew/func/SS/clk: 0.070307 ns (at most 0.0588),
           u_probe2.space[2]$_DFF_P_/CLK at 0.5005, mean 0.5708;
           39 of 4355 port registers over

The drop, routing, LVS, levels and goals were still running, and the run
had no verdict. The port registers that lie over are in the north strip's
probe queues, which hang on the north tap; checks_04 finds that tap about
38 ps ahead of the south one, and the slot bands moved the top's mean
arrival later.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_05
     - top_route_07
   * - logic cells at synthesis
     - 45,669
     - 71,879
   * - standard cells / cell area
     - 101,350 / 15,247.2 um2
     - 167,559 / 25,924.6 um2
   * - setup at SS, sign-off
     - +58.5 ps
     - +16.2 ps (``l3s7_vic_ready`` to ``u_vic_xbar.credits[3][1]``)
   * - hold at FF, sign-off
     - +9.4 ps
     - +8.9 ps
   * - DRC (sign-off's windows)
     - 82 M4.S.2, 49 V7.M7.EN.1
     - none
   * - mutants caught, all / control
     - not judged (a bench run failed)
     - 29 of 30 / 18 of 20
   * - hold buffers (checks_04)
     - 6.89%
     - 12.79%
   * - SLVT (checks_04)
     - 13.57%
     - 21.31%

Weak points and what was not checked
------------------------------------

* The hold buffers take 12.79% of the cell area, over the 10% limit, and
  the partitions are clocked 44 to 65 ps ahead of the top's registers
  (checks_04).
* Setup keeps 16.2 ps, against 58.5 ps on top_route_05, on the slice-ready
  paths into the crossbar's credit and offer registers.
* Two control mutants survive the bench: the crossbar's credit count with
  its reset inverted, and the partition's output-buffer word read stuck at
  0. The bench has no test that finds them yet.
* The top's Liberty views and hand-off were not made from this run.
