top_route_13: the top on ed86bb2, with useful skew in the final repair
=====================================================================

The arbiter's gap rule changed (ed86bb2, record function_07), so the top
was synthesized again: 71,917 logic cells and -109.5 ps of worst slack in
synthesis's own report, against 72,084 and -74.1 ps for e3eb055. The
partition's views are those of part_route_10.

Steps
-----

``make synth-top``, ``make place-top`` with TOP_CORES 7, ``make cts-top
grt-top route-top final-top`` with 8, ``make closing-repair-top`` (sign-off's
parasitics check alone, 8 jobs, then the final repair again on its
parasitics, 4 threads), ``make gds-top abstract-top``, and the whole run
(``signoff run signoff/pf_top.toml --record``, 9 jobs).

The layout was first made on 7de0d4f. That machine was replaced before the
whole run ended, and the top was built again from an empty build folder on
a0ce94f (the same RTL, constraints and flow), with the same steps and
thread counts, after the partition of part_route_10 had been rebuilt. Every
figure below came out the same in both builds (placed -61.84 ps, the final
stage's repair ending at -14.4 ps, the closing repair's 518 added, 40
resized and 9 moved ending at -5.6 ps), and the routed picture drawn from
the new final DEF is byte for byte the one drawn from the first. The whole
run below is that of the second build.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_12
     - top_route_13
   * - placed, setup at SS
     - -203.1 ps
     - -61.8 ps
   * - after the tree
     - -49.6 ps
     - -71.5 ps (hold +9.4 ps)
   * - global route
     - tightest 115% at (402, 446) um, 4.3% of the die over 100%
     - tightest 115% at (401, 451) um, 4.4% of the die over 100%; 1,243
       tracks over after the repairs
   * - routed repair, router's extraction
     - -8.6 ps
     - -20.2 ps at ``u_vic_xbar.credits[0][1]``
   * - detailed route
     - 0 violations
     - 0 violations

Unlike top_route_11, the new netlist did not crowd the east column: global
routing looks as it did on top_route_12.

Setup into the crossbar
-----------------------

Every repair left the same endpoints: the crossbar's head registers of the
outer partitions (``offer_slice``, ``offer_view``, ``offer_second``,
``offer_valid``, ``credits``, ``started`` of partitions 0 and 5), fed from
``l3sJ_vic_ready``. The slice pins take the middle of the east edge, the
path crosses a third of the die's height through three repeaters, and the
registers are clocked 40 to 48 ps before the mean that the port budget
counts from. The final repair (own extraction of the routed result, three
passes) was tried in this order, each from the same routed database:

.. list-table::
   :header-rows: 1

   * - final repair
     - setup at SS after three passes
     - what it showed
   * - port-skew aim 40 ps, BUFx4f for every group
     - -9.5 ps
     - groups of up to 44 registers behind one BUFx4f missed the clock
       transition limit (88 pins), and a second buffer went behind two of
       them; the late clock helped those registers' setup
   * - aim 50 ps, a buffer for each failing register
     - -23.8 ps
     - one BUFx4f gives 12 to 15 ps, less than the misses
   * - aim 50 ps, no skew step
     - -30.5 ps
     - setup repair alone recovers nothing on these paths
   * - aim 40 ps, groups of more than eight on BUFx12f
     - -32.9 ps
     - the stronger cell leaves the registers early
   * - the committed step (1fed3ba): aim 40, sized groups, failing port
       registers given buffers by leaf group while their launch paths keep
       5 ps, sized-up cells may move
     - -14.4 ps
     - 8 groups buffered in the first pass, 15 in the second
   * - trial, clock nets routed on M5 to M7 only
     - -21.1 ps
     - the same four clock nets still missed transition; not taken

The ECO's own extraction reads setup 12 to 20 ps worse than sign-off's on
this layout. The closing repair started on sign-off's parasitics at +3.2 ps
of setup and -6.4 ps of hold at FF (1,162 ps total), added 518 cells, sized
40, moved 9 of them by up to 12.2 um, and ended at +3.3 ps of hold and -5.6
ps of setup in its own extraction. Its port-skew step buffered 14 groups.

Whole run
---------

The whole run (9 jobs, from 06:34) passed every design check: size, design, structure, equiv,
placement, crossings, rtl, bench (15 of 15), grid, coverage, gatesim,
macros, power, parasitics, electrical (13 of 13, worst data transition
144.5 ps against 160), corners, mutants, drc (875 windows, 16,258 s),
exceptions, constrained, sdc, ir (0.60% on VDD, 0.76% on VSS), lvs,
routing, levels and goals. Its verdict is SIGNOFF FAIL, 27 checks passed,
slack and clocks failed, and it recorded its figures in
``runs/signoff.csv``.

Two checks failed, and only on ``signoff/pending``: slack and clocks found
nothing failing under three rows that top_route_12 had left (its setup miss
and its late port skew at SS and TT). Sign-off reads the rows when the run
starts, so removing them during the run did not change its verdict.

::

   FAIL  slack        36 of 37 items passed, 9596 s
           fail pending/setup/func/SS: nothing fails under the pending row pf_top:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 18 items passed, 17998 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row pf_top:clocks:port_skew/func/SS/clk: remove the row
           fail pending/port_skew/func/TT/clk: nothing fails under the pending row pf_top:clocks:port_skew/func/TT/clk: remove the row

With the rows removed, a run of the lock, parasitics and slack checks alone
(``--out build/signoff/pf_top_slack``, 2 jobs) passed 36 of 36: setup +1.3
ps at SS (``u_vic_xbar.offer_view[0][3]`` to ``g_out[2].data_n[35]``;
``l3s0_vic_ready`` to ``credits[0][1]`` at +6.3 ps), hold +2.0 ps at FF
(``u_part2`` into a line slot of the crossbar). The clocks check was not
run again. The top is therefore not signed off until a whole run without
those rows passes.

The mutant check passed its thresholds with two survivors. One is
``test_mode`` at the register clock gate, as on earlier runs. The other is
new: in ``u_part5``, ``lookup_here[3]`` stuck at 0 in the hold count's
restart term, so that bank 3 of that partition never asks for a hold. The
top bench's hold tests give every partition updates for the bank, and the
other partitions' gaps then serve partition 5 too. The top bench test
``hold_alone`` was written for it afterwards (function_07).
