top_route_08: the top's clock balanced on the extracted trunk
=============================================================

top_route_07 passed every timing check of its whole sign-off run but port
skew, and the layout checks found the partitions clocked 44 to 65 ps ahead
of the top's registers and 12.79% of the cell area in hold buffers. This
run lays the top out again from the same netlist and placement with three
changes to the clock and route steps (commits c60c21c, 070eb8d and
f3623a3).

Causes
------

* The balance step aimed each partition's clock pin by the longest clock
  path of the partition's slow view (244.4 ps), where the partition's
  registers arrive on average 203.8 ps after the pin. The partitions'
  registers therefore came about 40 ps early by construction.
* The tree step balances the drawn trunk's branches on its placement
  estimate. Extraction of top_route_07 read each branch 3 to 47 ps earlier
  than that estimate (north 46.7 ps, east 3.0 ps), because the branches'
  long M5 and M6 runs differ in how much of their length the estimate
  overcounts. The north strip's probe queues were so clocked about 70 ps
  ahead of the top's mean, which is the port skew that failed.
* After the global route, the estimates set the clock wires to M5's
  values. The east column's leaf nets then read 103 ps later than
  extraction, and hold repair padded 27,809 ends against skew that the
  routed layout does not have.

Fixes
-----

* The partition views step writes the mean register arrival beside each
  view (``pf_part_slow.clock``), and the balance aims the partition pins at
  the top's register aim less that mean.
* ``flow/pf_top/clock_offsets.tcl`` holds each branch's offset, written by
  ``make top-clock-offsets`` from the tree step's estimate and the sign-off
  parasitics of top_route_07, and the balance subtracts it from the
  estimate of that branch. The offsets move by 10 to 25 ps from one
  layout to the next, which the balance's aim of the top's mean absorbs.
* The estimates after the global route read the platform's extraction
  rules, which came within 24 ps of sign-off's extraction in every region.
* The routed repair gives the top's outputs the same 15 ps of extra hold
  as its inputs. A first route with the two changes above (not kept)
  met hold by only 0.56 ps at FF in flat timing on the slice ports'
  output registers.

Layout
------

``make place-top`` with TOP_CORES 7, then ``make cts-top grt-top route-top
final-top gds-top`` with TOP_CORES 8, on commit f3623a3, from an empty build
folder. The placement is that of top_route_07 iteration for iteration
(-232.7 ps and -39,554.4 ps placed), and the layout took 7.5 and 15.5
minutes.

::

   Clock balance: aim 550.7 ps at the top's registers, 346.9 ps at the partition pins (register arrival 203.8 ps after the pin)
   Clock region west : 230.8 ps before, 543.0 ps after 17 pads
   Clock region east : 550.7 ps before, 548.8 ps after 0 pads
   Clock region north: 464.0 ps before, 557.5 ps after 5 pads
   Clock region south: 497.9 ps before, 554.4 ps after 3 pads
   [INFO RSZ-0046] Found 315 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5641 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0911] Round 3 kept: setup slack 13.988, total 0.000, hold slack 10.053, pins at or over limits 9.

The tree step ended at -48.5 ps of setup, the global route at -3.1 ps, and
the routed repair at +13.99 ps of setup and +10.05 ps of hold on the
router's extraction, with 2,690 hold buffers added after the route.

First sign-off run
------------------

The whole run (``signoff run signoff/pf_top.toml --record``, 8 jobs) began
at 12:36 beside the partition's runs and the B0 top's. At 15:30 it had
passed lock, size, design, structure, equiv, bench (15 of 15), placement,
coverage, crossings, rtl, grid, gatesim (24 of 24), macros, power,
parasitics, slack (36 of 36) and corners, and failed one check:

::

   FAIL  electrical   11 of 13 items passed, 9355 s
           fail slew/func/SS: 2 pins over; worst _077708_/A1 0.1686 ns (at most 0.16), _077708_/A2 0.1649 ns (at most 0.16)

Its DRC had drawn 201 of 875 windows. The run was stopped there, since the
layout had to change, and its folder was kept for this record.

The two pins are the inputs of one OA211 in the east column at y = 338 um,
driven by the last repeaters of u_part7's ``probe_hit`` and ``probe_perr``
runs, which stand in the channel at y = 154 um. The feedthrough step chose
the channels by where the far loads stood when it ran, and the placer then
moved the loads 184 um back up the column. The repeaters and their nets are
dont_touch in the A0 flow, so that no repair splits an M7 run, and the
routed repair, which counted 9 pins at or over a limit at its end, could
not mend them.

Final repair
------------

The final stage now ends with the ECO script on the routed database
(``make final-repair-top``, commit 9932c90): the A0 constraints, the
feedthrough repeaters and their nets freed, no cell of the layout moved,
hold repaired only where the repair breaks it, and the parasitics of the A0
sign-off parasitics run of the same DEF.

::

   ECO start slow setup_wns_ps 12.0 setup_tns_ps 0.0 hold_wns_ps 22.8 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 242.6 setup_tns_ps 0.0 hold_wns_ps 3.5 hold_tns_ps 0.0
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   ECO cells added 2 resized 2 moved 0 removed 0 put_back 0 nets_rerouted 6
   ECO freed cells resized 2, freed nets changed 4
   [INFO DRT-0199]   Number of violations = 0.

The ECO's own count of pins over a limit, taken with the test controls
held at 0, went from 10 to 8. The repair runs with them free and found
only the two above. Which pins the other 8 are was not read here; the
second sign-off run judges them. The GDS was written
again from the repaired DEF, and the whole run was started again on it.

Second sign-off run
-------------------

The whole run of the repaired layout (``signoff run signoff/pf_top.toml
--record``, 11 jobs) began at 15:32, alone at first and later beside the
B0 top's runs. It passed, among others:

::

   PASS  electrical   13 of 13 items passed, 6098 s
   PASS  parasitics   3 of 3 items passed, 6104 s
   PASS  slack        36 of 36 items passed, 6115 s
   PASS  corners      11 of 11 items passed, 6120 s
   PASS  mutants      2 of 2 items passed, 7546 s
           note: survivor 15 (all): rtl/pf_reg_clock.sv:28: u_part0.test_mode stuck at 0 in 'scan_en | test_mode', in the logic of u_reg_clock.u_gate.test_enable

The benches caught 29 of the 30 mutants drawn over all modules (one more
proved equivalent and one set aside by rule) and 20 of 20 in control logic.
The survivor holds ``test_mode`` at 0 at the register clock gate's test
enable, a case that the specification leaves undefined (``test_mode`` 1
with ``scan_en`` 0). The two survivors of top_route_07's draw are caught
now.

At 19:07, 3 h 35 min in, the run had also passed DRC (3 of 3, 875
windows, 12,743 s), and its clock audit sessions at SS had run for almost
two hours without an end. Its clocks, routing, LVS, drop, exceptions,
constrained, sdc, levels and goals checks had not reported at the
commit of this record, so this layout has no verdict yet. The console
output up to then is ``runs/excerpts/pf_top_signoff.txt``.
