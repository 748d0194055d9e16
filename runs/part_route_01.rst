part_route_01: first routed partition and its first whole sign-off run
======================================================================

The placed partition of part_place_03 (RTL of commit 4b1655b) was taken
through the clock tree, global and detailed routing, fill, the final report
and the GDS, and its views for the top were written from the routed
database (``make cts-part grt-part route-part final-part views-part``,
flow of commit 2e60ae1, 4 cores). Each stage took under two minutes. The
whole sign-off run that followed failed on three checks, and part_route_02
mends two of them.

Clock tree
----------

* The tree is built of LVT buffers alone (BUFx4, BUFx8, BUFx12f), so that
  every net of it carries the clock upright. The tree builder is held to
  40 ps of skew and aims at 65 ps of slew at the register clock pins at SS
  (``tools/tools.mk``), which keeps the typical corner under sign-off's
  60 ps.
* Clock wires are estimated on M5, where the trunks run.
* The nine SRAM clock pins are taken off the clock net before the tree is
  built, so that the macros get no tree of their own. Afterwards each gets a
  buffer of its own beside its pin, of the same cell as the nearest leaf
  buffer and fed from the net that feeds that leaf, 5.8 to 38.9 um away.
* The 50 clock gates keep ``scan_en`` as their test enable, and the tree
  balances the gated branches against the free ones.

The tree has 219 buffers in up to 8 levels for 5,420 flops and 50 gates, plus
the nine SRAM buffers.

Repair
------

After the tree the functional SDC is read again, so that the port budgets
count from the mean clock arrival of the built tree, and setup and hold are
repaired at SS and FF together, hold to 6 ps past the 5 ps uncertainty. That
margin is kept because flat timing at the top reads hold inside a block 4 to
6 ps worse than the block alone. Shift mode is then timed in a session of its
own with the shift SDC, and its hold repair found nothing to do. Repair on
global-route wires added 1,135 hold buffers to the 2,577 of the tree step.

Of the 3,712 hold buffers, 780 stand in 417 chains that end at SRAM inputs,
1,026 in 435 chains that end at flops, and the rest ahead of logic.

Results
-------

.. list-table:: Partition by stage (the flow's own timing, SS for setup and FF for hold)
   :header-rows: 1

   * - figure
     - placed (part_place_03)
     - clock tree
     - global route
     - routed, extracted
   * - setup WNS at SS
     - +47.0 ps
     - +71.3 ps
     - +114.5 ps
     - +122.6 ps
   * - hold WNS at FF
     - +3.6 ps (ideal clocks)
     - +6.8 ps
     - +8.4 ps
     - +9.0 ps
   * - standard cells, taps and fill aside
     - 30,498
     - 32,849
     - 34,003
     - 34,003
   * - cell area
     - 4,615.0 um2
     - 4,741.1 um2
     - 4,871.2 um2
     - 4,871.2 um2
   * - hold-buffer area
     - none
     - 4.44%
     - 6.55%
     - 6.55%
   * - worst clock pin slew at SS
     - n.a.
     - 64.5 ps
     - 69.0 ps
     - 61.1 ps

Global routing left 18 gcell edges over the derated capacity, all with free
tracks, as at placement. Detailed routing ended with 312,385 um of wire and
375,558 vias. The SLVT share stayed at 0.1% of cells.

Sign-off run
------------

``signoff run signoff/pf_part.toml`` on the routed DEF and GDS gave SIGNOFF
FAIL after 24 minutes:

::

   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   7 of 13 items passed, 642 s
           fail slew/func/SS: 416 pins over; worst u_update.g_bank[0].tag_r[22]$_DFF_P_/SE 0.4492 ns (at most 0.16), load_slew9375/A 0.4492 ns (at most 0.16)
   PASS  slack        36 of 36 items passed, 643 s
   PASS  routing      6 of 6 items passed, 744 s
   PASS  clocks       10 of 10 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1396 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pf_part: run once with --record, and commit it

Every other check passed, among them lvs, gatesim, equiv, mutants, ir and
power. The run's figures: setup slack +127.1 ps at SS, hold slack +10.6 ps
at FF, clock skew 27.8 ps, port skew 11.1 ps, clock slew 43.2 ps at TT,
latency 224 ps at SS, static drop 0.23%.

* ``test_mode`` reaches no logic in the partition, because its clock gates
  take ``scan_en`` as test enable. It is now listed under ``[[allow]]`` with
  that reason.
* The 416 pins over the slew limit are the scan enable's: 5,420 flop and 50
  gate pins with their buffers, up to 449 ps at SS and 211 ps at FF. Both
  SDCs hold ``scan_en`` by case analysis, and the router's repair of slew
  passes over such nets, while sign-off reads their slew all the same.
  part_route_02 repairs that net with the test controls free.
* The record check needs a row in ``runs/signoff.csv``, which the next whole
  run writes.

Not judged here
---------------

The router's own checker counts 3 M4 spacing markers where the back-to-back
tag macros stand 0.020 um apart, against the 0.072 um that wide M4 needs
between their full-size obstructions, and another 1,314 between each
macro's M4 supply bars and its neighbour's obstruction. Sign-off's routing
check, which runs its own checker, passed, and the macros have no layout in
the GDS. A gap of 0.074 um (one site more) would clear the rule but is
outside what the floorplan check allows between back-to-back pairs (0.06
um), so we left the floorplan as it is.
