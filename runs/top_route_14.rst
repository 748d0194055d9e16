top_route_14: the top on part_route_11's views
==============================================

The partition was laid out again (part_route_11) so that no clock-path pin
is over 80 ps, and its views moved by about a picosecond (mean clock
arrival 198.8 / 149.6 / 122.3 ps against 197.6 / 148.7 / 121.5). The top
was laid out again on them, from the same RTL (ed86bb2), constraints and
flow as top_route_13. With the tree builder aimed at 50 ps, as before, the
final repair stopped; aimed at 35 ps (commit f93707f, ``tools/tools.mk``)
it completed, and the closing repair too.

Steps
-----

``make synth-top`` (71,917 logic cells, as before), ``make place-top`` with
TOP_CORES 7, ``make cts-top grt-top route-top final-top`` with 8 (first at
the 50 ps aim, then again from the tree at 35 ps on the same placement),
``make closing-repair-top`` (8 threads, 8 sign-off jobs), ``make gds-top
abstract-top``, then sign-off's lock, parasitics, slack, clocks and
electrical checks alone (``--only``, 12 jobs); all but clocks had ended
when this record was written. No whole run.

First layout: tree builder aimed at 50 ps
-----------------------------------------

Placed at -158.0 ps of setup at SS (``l3s0_vic_ready`` into
``u_vic_xbar.offer_slice[0][2]``; top_route_13: -61.8 ps); after the tree
+3.3 ps and +9.9 ps of hold in the tree step's estimate. The final repair
started at -21.1 ps at SS with 16 clock-path pins over 80 ps in the
router's extraction, all on the east region's tree (worst
``clkbuf_2_1_0_clock_tap_east_out/A``, 145.9 ps). Its first pass added 7
clock buffers for them, and after routing held hold -37.1 ps at FF on
20,451 ends (-362.7 ns in all). All but three of those ends are crossbar
registers fed by the partitions' ``l3v_*`` outputs: the worst one's clock
passed three of the new buffers in a row (14 to 26 ps each), so that it
was clocked at 463.9 ps at FF against the partition's 188.7 ps pin and
215.3 ps clock to output. The second pass stopped on three cells of the
start left a row up over other cells (DPL-0033).

Two changes to the ECO were tried and not kept, since each ended in
another of its stops: legalizing those cells again with the new cells
(8,195 cells added for hold, over the bound of 7,328), and sizing the
tree's own clock buffers up instead of adding buffers (140 cells moved,
two of them unchanged cells of the start, FLW-0962).

Second layout: tree builder aimed at 35 ps
------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_13
     - top_route_14
   * - placed, setup at SS
     - -61.8 ps
     - -158.0 ps
   * - after the tree (estimate)
     - -71.5 ps, hold +9.4 ps
     - +1.3 ps, hold +9.7 ps; regions balanced to 540 to 549 ps at SS
   * - final repair, start (router's extraction)
     - n.r.
     - 8 clock-path pins over 80 ps (16 at the 50 ps aim)
   * - final repair, first pass after routing
     - n.r.
     - setup -10.1 ps at SS, hold -34.8 ps at FF (-93.8 ns in all)
   * - final repair, end
     - -14.4 ps
     - 2,192 cells added (1.58%), 31 resized, 6 moved; setup +3.2 ps at SS,
       hold +2.0 ps at FF, no transition miss
   * - closing repair on sign-off's parasitics
     - 518 added, 40 resized, 9 moved; -5.6 ps at the end
     - start +18.3 ps at SS, hold -4.6 ps at FF (-687.7 ps in all), 4
       transition misses, port registers -54.4 to +61.6 ps about the mean
       at SS; 523 added, 9 resized, 2 moved; end +5.4 ps at SS, +3.3 ps at
       FF, no transition miss
   * - detailed route
     - 0 violations
     - 0 violations
   * - sign-off, setup at SS / hold at FF
     - +1.3 / +2.0 ps
     - +19.1 ps (``l3s3_vic_ready`` into ``u_vic_xbar.offer_slice[5][2]``)
       / +2.8 ps (``u_part5`` into ``u_vic_xbar.g_part[5].g_slot[0]``);
       slack 36 of 36
   * - sign-off's clocks and electrical checks
     - clocks failed on stale pending rows only; electrical 13 of 13
     - clocks had not ended when this record was written (about 30
       minutes after slack); electrical 13 of 13. The final repair's own
       extraction puts the port registers -46.5 to +66.5 ps about the mean
       at SS, over the 58.8 ps port-skew bound on the late side
   * - own transition check (``make transition-top``)
     - not run
     - no pin over in 6 sessions; slowest clock edge 79.9 ps at SS, 76.7 ps
       at TT and FF (``clkbuf_3_0_0_clock_tap_east_out/A``)

What is open
------------

* No whole sign-off run of this layout; its drc, lvs, ir, bench, mutants
  and the rest were not run on it.
* The tree builder's estimate of the east region's long nets stays far
  below the router's extraction; at 35 ps the final repair still added
  clock buffers there, and its first pass still missed hold from the
  partitions into the crossbar, which the second pass mended with about
  1,800 hold buffers.
* The B0 top was not made on this layout, and neither were the top's
  timing views and hand-off folders.
