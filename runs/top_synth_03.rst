top_synth_03: the crossbar's lost done report
=============================================

The top bench run ``capacity,done_per_line`` (seed 12) failed on RTL
c953d17, and random traffic showed the same leak in ``capacity`` on seed 23
(function_02). We mended the crossbar in 54fd735 on branch xbar5 (d5f61d0
on main, with the same RTL) and synthesized the top on both sides of the
change: top_synth_03a on 40d0d2c, whose RTL is that of c953d17, and
top_synth_03b on 54fd735. Both ran with ``make synth-top`` on
the same scripts, each in a build folder of its own.

Cause
-----

Each slice port of ``pf_vic_xbar`` holds one done report. When three or four
slices take last beats of one partition at one edge, the reports leave one a
cycle in slice order, so the third and fourth wait two and three cycles. A
port needs only two edges to take the first and last beat of its next line.
If that line came from another partition, its last beat loaded
``done_src`` and ``done_entry`` over the waiting report, and the first
line's done never reached its partition. Its entry stayed in flight for
good, and after eight such groups core 0 could place only 20 lines in the
table instead of 28.

Fix
---

A port now takes no second beat while its report waits (``report_waits``,
``done_wait`` set and ``done_pick`` clear). The term is built from two
registers and gates ``take_second`` and the matching ``moved`` term, so a
port never holds more than one report, and each report waits only for
those of lower slices. The line's first beat is already at the slice, and its
last beat follows as soon as the report leaves. The specification's
visibility rules now say that the port may hold that last beat back for up
to seven cycles. No file of the partition changed.

A deeper report queue would have put more logic behind the slices' ready,
which already drives ``done_pick``, so we did not try it. We also tried
telling the heads about a waiting report (in ``open`` and in the choice of
an owed second beat, top_synth_03c) and three other ways of writing the
same gate (a register for the flag in top_synth_03d, a mask on
``line_part`` in top_synth_03e and a ``second_open`` select in
top_synth_03f). Synthesis
answers each small change with a different structure, and none of them beat
the plain gate:

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - estimated slack (ps)
     - plain report WNS / TNS (ps)
   * - top_synth_03c (heads told)
     - 45,716
     - 0.0
     - -197.2 / -6,271.3
   * - top_synth_03d (flag register)
     - 48,622
     - +7.1
     - -115.9 / -983.7
   * - top_synth_03e (mask on ``line_part``)
     - 49,405
     - +0.8
     - -86.7 / -799.4
   * - top_synth_03f (``second_open``)
     - 48,336
     - +1.7
     - -112.7 / -577.2

The last three are over the size bound of 48,000.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (top_synth_03a, 40d0d2c)
     - after (top_synth_03b, 54fd735)
   * - logic cells (bound 48,000)
     - 45,612
     - 45,669
   * - flops / clock gates
     - 17,626 / 129
     - 17,626 / 129
   * - cell area (um2)
     - 8,479.1
     - 8,482.6
   * - estimated slack (ps)
     - +2.8
     - +2.2
   * - worst estimated crossbar path (ps)
     - +8.7
     - +4.9
   * - plain report WNS / TNS (ps)
     - -84.3 / -2,625.6
     - -132.1 / -2,506.7
   * - endpoints below zero in the plain report
     - 74
     - 79
   * - top bench runs passing in sign-off
     - 10 of 12 (function_02)
     - 11 of 12 (xbar5_bench, xbar5_bench2)
   * - ``slice_stall`` (victim beats a cycle)
     - 7.675 (function_02)
     - 7.675 (xbar5_bench2)

Both estimates are led by the arbiter's issue loop
(``u_lk_arb.in_flight[1]`` to ``u_lk_arb.in_flight[2]`` after the fix),
which the change does not touch. The crossbar's worst estimated path moved
from ``offer_second[0]`` into ``offer_slice[4][4]`` to ``offer_slice[1][6]``
into the clock gate of slice 6's output register. The worst plain path
still runs from a slice's ready into the partition head's offer::

    Endpoint u_vic_xbar.offer_slice[4][0]$_DFFE_PP_/D, slack -132.0880, from l3s4_vic_ready

against ``l3s6_vic_ready`` into ``offer_slice[6][2]`` at -84.3 ps before. The
plain report buffers no wide net, and the path has 12 cells against 10, with
two nets of 11 and 13 loads that the estimate buffers.

The early sign-off run on the netlist of top_synth_03b
(``build/signoff/pf_top.early``) passes lock, exceptions, sdc and
constrained, as on top_synth_01. As there, the partitions have no Liberty in
that build, so paths through them were not judged.

The top bench ran in sign-off with ``--only bench`` on four cores
(``xbar5_bench``, 1,048 s). Every run passes except ``slice_stall``, which
still gives 7.675 victim beats a cycle on seed 4. ``capacity,done_per_line``
now passes, with every core taking 28 lines in each round and core 0 taking
28 after the groups. The check then asked for that run's pending row to be
removed, and we removed it::

    FAIL  bench        14 of 16 items passed, 1048 s
            fail pending/run/test=capacity,done_per_line,seed=12: nothing fails under the pending row pf_top:bench:run/test=capacity,done_per_line,seed=12: remove the row

With the row gone, the same check leaves only ``slice_stall`` open
(``xbar5_bench2``, 1,182 s)::

    OPEN  bench        14 of 15 items passed, 1182 s
            fail run/test=slice_stall,seed=4: BENCH FAIL, after: ERROR edge 660: core 4 stalled, 27 of its lines undelivered, with only these slices stalled: 3

In the simulator alone, ``capacity`` on seeds 23 and 41 and
``capacity,done_per_line`` on seeds 12, 40 and 43 pass on 54fd735.

Not checked
-----------

* The top was not laid out again. The ready paths were the top's worst
  after placement (+43.9 to +67.8 ps on top_place_04), and the plain report
  has them 48 ps worse at the worst endpoint, so the next placement must
  show whether that margin holds.
* No equivalence check was run at the top, as on top_synth_01.
* The seven-cycle bound is not proved. A lower slice that takes another
  last beat of the same partition while a report waits would report first
  and delay the waiting one further. The bench's visibility checks did not
  fire in any run.
* top_synth_03c to top_synth_03f were never committed. Their RTL and
  netlists were kept only in ``build/``.
