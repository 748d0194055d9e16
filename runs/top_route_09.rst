top_route_09: the top on the repaired register-port RTL
=======================================================

The top's RTL changed at the register port (commit e23054a, record
function_05): ``pf_reset`` delays the distributed core reset by one edge
and gives the synchronizer output to ``pf_regs``, whose slave raises ready
only while it is 1. The partition views are those of part_route_08. The
top was laid out from an empty build folder with the flow of top_route_08,
and the final stage's repair was extended (commit 8f094b6).

Layout
------

``make synth-top``, ``make place-top`` with TOP_CORES 7, then ``make
cts-top grt-top route-top final-top gds-top`` with TOP_CORES 8 (7 and 16
minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_08
     - top_route_09
   * - placed, setup at SS
     - -232.7 ps
     - -343.2 ps (the crossbar's slot view to its output data)
   * - after the tree
     - -48.5 ps
     - -78.2 ps (``l3s7_vic_ready`` to the crossbar's slice offer)
   * - global route overflow
     - 4,774 tracks on 4,303 gcell edges, none short
     - 1,763 tracks on 1,661 gcell edges, none short
   * - routed repair, router's extraction
     - +13.99 ps setup, +10.05 ps hold, 9 pins at or over a limit
     - -2.16 ps setup, +10.08 ps hold, 7 pins at or over a limit
   * - detailed route
     - 0 violations
     - 0 violations

::

   Clock balance: aim 556.0 ps at the top's registers, 355.8 ps at the partition pins (register arrival 200.2 ps after the pin)
   Clock region west : 229.7 ps before, 559.8 ps after 18 pads
   Clock region east : 556.0 ps before, 554.1 ps after 0 pads
   Clock region north: 471.4 ps before, 546.9 ps after 4 pads
   Clock region south: 499.8 ps before, 556.4 ps after 3 pads

Final repair
------------

The seven pins over a limit were all on the clock, which no repair
touches: inputs of the east tree's upper buffers at 82.5 to 124.6 ps
against 80 ps at SS. Their nets run 100 to 150 um between buffers and were
routed partly on M3 and M4 (``clknet_1_0_0_clock_tap_east_out``: 152.8 um
of wire, 23.7 fF, one load 114 um from its BUFx12f driver). The first
final repair, which did not touch clock nets, changed nothing.

The ECO script now buffers such clock nets halfway, with the tree's own
cell, and repairs again on its own extraction of the routed result (commit
8f094b6). The first try, with hold repaired only to 0 ps and two passes,
left -0.1 ps of hold at FF on a separate extraction, so the final repair
now repairs hold to 3 ps in up to three passes:

::

   ECO start slow setup_wns_ps 4.5 setup_tns_ps 0.0 hold_wns_ps 25.8 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 233.5 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   ECO start slew_violations 7
   ECO clock nets buffered 7
   ECO routed_pass1 slow setup_wns_ps -15.3 setup_tns_ps -22.9 hold_wns_ps 16.7 hold_tns_ps 0.0
   ECO routed_pass1 fast setup_wns_ps 241.3 setup_tns_ps 0.0 hold_wns_ps -8.8 hold_tns_ps -3767.0
   ECO cells added 1241 resized 77 moved 0 removed 0 put_back 18 nets_rerouted 2543
   ECO routed_pass2 slow setup_wns_ps 3.8 setup_tns_ps 0.0 hold_wns_ps 16.7 hold_tns_ps 0.0
   ECO routed_pass2 fast setup_wns_ps 241.3 setup_tns_ps 0.0 hold_wns_ps 2.5 hold_tns_ps 0.0
   ECO routed_pass2 slew_violations 0
   ECO pass 3 starts with 0 slew misses, hold 2.5 ps, setup 3.8 ps

The buffers made part of the east tree later, and the first pass's routed
result missed setup and hold, which the second pass repaired with 1,241
cells (0.84%), none of the layout's moved. The third pass found nothing to
do. The DEF was written again with the M7 reservation and the GDS merged.

Own checks
----------

On the netlist and DEF that sign-off exported and on its parasitics (record
checks_06): flat timing passes (setup +8.69 ps at SS, hold +1.05 ps at FF
at the top's own data pins, +3.01 ps through the partitions' pins), the
ratios pass (hold buffers 6.73% of the
cell area, SLVT 18.86% of cells), the M7 reservation and its test pass,
and the scan shift (18 chains) and the four-state reset pass on the routed
netlist. The clock skew check fails at FF: with the east tree's mean now at
382.5 ps from the port against 322 to 342 ps for the other branches, the
partitions are clocked 8.4 to 27.6 ps ahead of the top's registers at SS and
28.1 to 43.3 ps ahead at FF, where the check allows 40 ps (``u_part6``
-43.3 ps, ``u_part7`` -39.2 ps). Flat timing across the partition edges is
met, so the miss is against the partitions' port budgets, not a failing
path.

Whole sign-off run
------------------

The whole run (``signoff run signoff/pf_top.toml --record``, 9 jobs) began
at 04:37 on the layout above and failed one check once its timing sessions
had ended:

::

   FAIL  electrical   11 of 13 items passed, 6985 s
           fail slew/func/SS: 2 pins over; worst _088970_/A2 0.1629 ns (at most 0.16), feed_u_part4_vic_data_116_0/A 0.1616 ns (at most 0.16)
   PASS  slack        36 of 36 items passed, 6998 s

Both pins met the limit on the final repair's own extraction. Sign-off's
extraction of the exported layout gives the same total capacitance and
resistance on such nets (``net305``: 30.4 against 30.0 fF, 2,502 against
2,484 ohm) but a coarser network with coupling capacitance, and its
slews come out higher: on the B0 top it read 85 pins over 120 ps where the
ECO's own extraction read none. Giving the cut layers the platform's via
resistances before the ECO's extraction changed none of its figures, and
was dropped.

Closing repair
--------------

The ECO script ran once more on this very layout, under the A0
constraints, reading the whole run's own parasitics (the run had read the
same DEF; the file was taken before the run's report was written), as
``make final-repair-top`` does once a sign-off run of the routed DEF
exists. Its first pass repaired on sign-off's parasitics, the next two on
its own extraction of the routed result:

::

   ECO start slow setup_wns_ps 9.2 setup_tns_ps 0.0 hold_wns_ps 25.5 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 227.0 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0
   ECO start slew_violations 5
   ECO clock nets buffered 2
   ECO routed_pass1 slow setup_wns_ps -0.7 setup_tns_ps -0.7 hold_wns_ps 25.8 hold_tns_ps 0.0
   ECO routed_pass1 fast setup_wns_ps 229.7 setup_tns_ps 0.0 hold_wns_ps -0.3 hold_tns_ps -0.3
   ECO instances added 54 (0.04% of 149421, limit 5.0%) resized 8
   ECO routed_pass2 slow setup_wns_ps 0.3 setup_tns_ps 0.0 hold_wns_ps 25.8 hold_tns_ps 0.0
   ECO routed_pass2 fast setup_wns_ps 229.7 setup_tns_ps 0.0 hold_wns_ps 3.2 hold_tns_ps 0.0
   ECO pass 3 starts with 0 slew misses, hold 3.2 ps, setup 0.3 ps

It added 54 cells and resized 8, moved none, and rerouted 78 nets clean.
The DEF was written again with the M7 reservation and the GDS merged.
