top_route_02: the top routes clean
==================================

The top's netlist of RTL c953d17 (45,612 logic cells, with ``l3sJ_lk_src``
and ``lk_own``) was laid out with the partition's views of part_route_06 by
``make place-top cts-top grt-top route-top final-top gds-top abstract-top``
on 8 cores, into ``build/top``, in about 15 minutes. Detailed routing
closed with no violation in 102 s. The layout meets setup at SS and hold at
FF on the global routes and again on extracted wires. The trials top_t7 to
top_t14 ran on the netlist and views of top_route_01 (RTL 42b9463,
part_route_05), top_t15 and top_t18 on those of this run, each in a build
folder of its own (``build/top_tN``).

Why the global routes cost 240 ps
---------------------------------

The crossbar's own paths met timing on the placement and lost 240 ps on the
global routes of top_route_01. Its repair after the global route went from
-499.6 ps to -41.2 ps, then the hold buffers and the rerouting of every net
that it touched took it back to -230.7 ps.

Layer assignment was not the cause. With the extraction rules loaded, so
that the estimates foretell extraction, the same global routes read
-168.9 ps instead of -179.3 ps (top_t7). The wires were too long. On the
worst paths of top_route_01 the router's own breakdown gave 3.5 to 25.7
times the distance between the registers in wire (``line_part[7]``, 22 um
apart, had 568 um), at 1,300 to 1,900 ps per mm against some 320 ps on the
best layers. One net of the worst path, ``_034072_``, joins two cells 38 um
apart in the middle channel's mouth. Its global route took 350 um, 95 um of
them on M7, up over ``u_part3`` to the next channel and back, because the
channel's horizontal tracks at the partition edge were full.

That edge is where each partition's 360 east pins (M4 and M6) turn onto the
vertical layers, and the east units' region began 1.08 um from it. The
crossbar's cells stood against the pins, and 96 of them had spilled into
the middle channel. In the routed DEF of top_route_01, 556 nets crossed the
channel's mouth horizontally, 182 to cells in the channel and 371 that left
the east column and came back. The global route put 142% of what detailed
routing can fill there, and 4,300 of the 4,827 router violations stayed
there.

The fix
-------

The east units' region now starts 6.5 um east of the partitions
(``TOP_EAST_GAP``). The strip holds no cell and gives the turning wires some
380 vertical tracks on M3, M5 and M7, about one for each east pin of a
partition. The region keeps its 30% density and grows to 243 um high.

* The global route after the tree left 49 tracks over the derated capacity
  on the old RTL (top_t13) and 175 on the new, against 5,184, and its
  tightest place fell from 142% to 117%.
* Setup after the tree read -142.7 ps on the global routes before their
  repair and +18.1 ps after it, +7.7 ps once the repaired nets were routed
  again.
* Detailed routing went from 27,231 violations to none in 20 iterations.

Hold buffers
------------

In top_route_01, 4,404 ends missed the 10 ps hold margin on the global
routes before repair. 2,825 were paths from a partition into the crossbar
(median -26 ps, worst -67.5 ps), which need three to six buffers each, and
1,122 were scan links, 1,039 of them between crossbar flops, all on
different clock leaves, 4.5 to 9 ps short, which need one.

The partition paths failed because the east units' tree comes later on the
global routes than on the placement, and by more than the partition pins.
The trunk's last run to the east tap (``clock_trunk_east_out``) went round
the same jam: 26 fF on the placement and 44 fF on the global routes, which
made the east tap 46 ps later at FF, and 221 um of routed wire for 170 um
between its ends. On top_t7 the east tap came 46.5 ps later at SS and the
partition pins 8.7 and 11.9 ps. With the strip the run is routed with
157 um, the distance between its ends, and the east tap comes 29.6 ps
later at SS, the pins of ``u_part3`` and ``u_part7`` 8.8 and 11.5 ps. The
misses before the repair fell to 1,833, 850 of them from the partitions
(worst -20.3 ps), and the repair added 7,243 hold buffers instead of
17,615.

We also stitched the scan chains again after the tree, one clock leaf after
another. That removed about 3,000 hold buffers at the tree, but made the
scan links 2.3 times as long (27,204 to 61,982 um), doubled the overflow of
the jammed floorplan (top_t9) and left setup at -34.8 ps on the new one
(top_t15). The hold share is under the limit without it, so the committed
flow keeps the stitch by place.

The repair on extracted wires
-----------------------------

A clean route now goes through the router's repair on extracted wires
(``route_post.tcl``, command in ``tools/``). Three things came up on the
way.

* The route read +47.65 ps setup and +9.945 ps hold, one end short of the
  10 ps margin. With its defaults the repair also padded the ends that met
  the margin and added 2,995 buffers. It now mends only the ends that miss.
* Sign-off's electrical check found 1,498 pins over the 160 ps slew limit at
  SS, nearly all on the scan-enable tree (worst 338 ps at
  ``u_vic_xbar.held[7][2]/SE``). The constraints hold ``scan_en`` and
  ``test_mode`` constant, and no repair looks at a tree behind a constant.
  The repair now runs with both constants lifted and keeps 10% of the slew
  limit in hand. It added 151 buffers for slew, most of them on that tree.
* Flat timing (below) missed hold at FF by 6.0 ps and 2.4 ps on two inputs
  into the probe queues (``core6_bp_ready``, ``core4_bp_ready``). The port
  budgets count from the mean clock arrival, and flat timing takes the
  partitions' own registers into that mean, which at FF put the reference
  at 304.4 ps against the 317.5 ps that sign-off reads with the
  partition's Liberty view. For the repair, every input's earliest arrival
  now comes 15 ps sooner than its budget says (``TOP_PORT_HOLD_MARGIN``),
  which cost 28 hold buffers.

After the repair the route read +40.12 ps setup and +10.19 ps hold with
the 15 ps on the inputs. The final report reads +38.50 ps at SS and
+10.63 ps at FF.

Other trials
------------

All on the old RTL, with placement density 0.40, from placement to the
global route's repair. Hold buffers are shares of the cell area.

.. list-table::
   :header-rows: 1

   * - run
     - change from top_route_01
     - tracks over derated capacity, first route
     - where
     - setup after repair (ps)
     - hold buffers
   * - top_route_01
     - none
     - 5,184
     - middle channel's mouth
     - -230.7
     - 11.40%
   * - top_t10
     - soft blockages over the last 20 um of every channel
     - 10,228
     - south ends of the slice lanes
     - -187.8
     - 7.87%
   * - top_t7
     - blockages and scan stitch by clock leaf
     - 15,521
     - south ends of the slice lanes
     - -168.5
     - 3.59%
   * - top_t9
     - scan stitch by clock leaf
     - 10,285
     - mouth and slice lanes
     - -272.5
     - 7.32%
   * - top_t12
     - global-route capacity cut by 0.9 on M2 to M6 over the channel mouths
     - 18,879
     - east of the mouth
     - -170.1
     - 9.80%
   * - top_t13
     - 6.5 um strip
     - 49
     - nowhere above 116%
     - +9.2
     - 5.66%
   * - top_t14
     - strip, blockages and stitch by leaf
     - 324
     - east column
     - -16.7
     - 8.82%

The channel blockages emptied the mouth but moved the jam to the slice
lanes' south ends, and detailed routing on top_t7 was still at 27,592
violations after four iterations (18 minutes), when we stopped it. Its
partial route, extracted, read -41.2 ps where its global routes had read
-168.5 ps. The capacity cut only pushed the wires against the partition
edge. A region that spans the slice lanes (top_t8) pulled the crossbar
into the middle channel (422% at one gcell) and was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_01
     - top_route_02
   * - RTL, partition views
     - 42b9463, part_route_05
     - c953d17, part_route_06
   * - tracks over derated capacity after the tree
     - 5,184
     - 175
   * - setup WNS / TNS at SS on global routes after repair (ps)
     - -230.7 / -8,113
     - +7.7 / 0
   * - hold buffers added on global routes
     - 17,615
     - 7,243
   * - detailed-route violations
     - 4,827 (stopped at 16 minutes)
     - 0
   * - setup at SS / hold at FF in the final report (ps)
     - not extracted
     - +38.50 / +10.63
   * - standard cells (taps and fill apart) / cell area
     - 115,465 / 16,593.2 um2
     - 102,118 / 15,373.6 um2
   * - hold buffers (``make ratios-top``)
     - 22,856, 11.40%
     - 11,388, 930.3 um2, 6.05%
   * - SLVT share of cells
     - 15.19%
     - 15.46%
   * - blockages of reserved M7 tracks in the final DEF
     - none
     - 2,403 (``make m7-top-routed`` passes)

The final report no longer decides the DEF. It deletes every routing
obstruction before it writes the DEF, and it stops at extraction when the
route is not clean, so ``make final-top`` now writes the DEF again from the
final database with the M7 reservation laid anew, whether or not the report
passed (``flow/pf_top/final_def.tcl``). On the DEF of top_route_01 that
step gave 2,403 blockages and the M7 check passed.

Sign-off and own checks
-----------------------

Sign-off ran from a scratch copy of ``signoff/pf_top.toml`` that reads the
partition views of part_route_06 (see below), with ``--only`` into
``build/signoff/top_t19``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass
   * - placement
     - pass
   * - parasitics, corners
     - pass
   * - slack
     - pass, 36 of 36: setup +49.3 ps at SS and hold +9.75 ps at FF in the
       functional mode
   * - electrical
     - fail: 13 pins over the 160 ps slew limit at SS, all constant
       outputs (below)
   * - routing, clocks
     - not finished when this record was written (clocks' audit at SS had
       run 15 minutes)

Flat timing (``make flat-timing`` on the parasitics of that run and of
part_route_06's sign-off run) passes: setup +66.05 ps at SS and hold
+4.68 ps at FF in both modes, +93.46 ps and +6.53 ps on the paths through a
partition's pins. Before the 15 ps on the inputs it missed hold by 6.0 ps
(layout before that change, sign-off run ``build/signoff/top_t16``).

Constant outputs
----------------

The electrical check still finds 13 of the slices' constant address bits
(``l3sJ_vic_addr[2:0]``) over the slew limit at SS, worst 196.7 ps at
``l3s6_vic_addr[0]``. Synthesis drives all 24 from one tie cell of each
value, and the repair's buffers behind those ties run along 300 um of the
east edge. A tie of its own at each port's pin, placed after the global
placement, cleared those 13 pins. But the new placement changed the repair
on global routes, which ended at -34.1 ps of setup instead of +7.7 ps. A
last setup repair after it ended at -56.1 ps, and at -33.8 ps when limited
to the cells of failing paths (trial top_t18). The layout with that last
repair had four other pins over the limit, worst 225.1 ps (sign-off out
folder ``build/signoff/top_t18``). The committed flow leaves the ties as
they are until the repair on global routes holds.

Failed or not checked
---------------------

* Sign-off's electrical check fails on the 13 constant outputs above.
* Sign-off's routing and clock checks had not given a verdict when this was
  written. The router's own check and the final report's extraction found
  no violation, open or short.
* The repair on global routes is not stable. On the same netlist, a
  placement changed only by 22 tie cells took its end from +7.7 ps to
  -34.1 ps, so the +7.7 ps of this run is no margin against such changes.
* ``build/part`` still holds the views of part_route_05, which lack
  ``lk_own``, and ``signoff/pf_top.toml`` reads them. Our sign-off checks
  ran from a scratch copy of it that reads the views of part_route_06
  (``build/top_t16/pf_top_views.toml``), with ``--only``. No whole run has
  judged this layout.
* The ratio and M7 checks read the flow's DEF and abstract in ``build/top``,
  not a sign-off run's copy.
* The east units' tree still comes 29.6 ps later at SS on the global routes
  than on the placement, against some 10 ps at the partition pins, so the
  repair on global routes pads the paths from the partitions. A balance on
  global-route clock wires would end that.
* The 15 ps on the inputs stands in for a clock balance that also holds at
  FF. The partitions' registers come earlier at FF than the top's, because
  the tree is balanced at SS.
* The stitch by clock leaf is left out. Its cost in wire was judged on the
  global route alone, never by detailed routing.
* The 6.5 um strip, the 243 um region and the routed repair are new to the
  design plan and the integration notes.
