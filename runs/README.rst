====
Runs
====

One row for each run that reached a stage, newest last. Slacks are setup at
SS in the functional mode. Synthesis gives two setup figures: the estimate of
the layout, which buffers wide nets, and the plain timing report, which does
not. Hold is not timed before the clock tree. The records beside this file
give the reports, the diagnosis and what was not checked.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - part_synth_01a
     - pf_part
     - ca63e68
     - synthesis
     - 23,561
     - 3,500.6
     - +4.4 est., -180.9 rep.
     - -34,051 rep.
     - n.t.
     - n.a.
     - n.a.
   * - part_synth_01b
     - pf_part
     - 3881fc3
     - synthesis
     - 22,991
     - 3,477.1
     - +4.0 est., -12.3 rep.
     - -67 rep.
     - n.t.
     - n.a.
     - n.a.
   * - part_synth_01c
     - pf_part
     - 190744b
     - synthesis, equivalence proved
     - 23,059
     - 3,444.4
     - +3.0 est., +20.1 rep.
     - 0
     - n.t.
     - n.a.
     - n.a.
   * - part_place_01
     - pf_part
     - 190744b
     - detailed placement, global route
     - 29,140 and 4,501 taps
     - n.r.
     - +83.4 placed, -32.8 on global route
     - 0 placed, -74.5 on global route
     - +23.0 SS, +7.6 FF, ideal clocks
     - 20 gcell edges over derated capacity
     - n.a.
   * - top_synth_01a
     - pf_top
     - 6c56fbe
     - synthesis
     - 56,610
     - 10,196.1
     - +3.0 est., -72.7 rep.
     - -621 rep.
     - n.t.
     - n.a.
     - n.a.
   * - top_synth_01b
     - pf_top
     - b44a3bf
     - synthesis
     - 50,121
     - 8,894.8
     - +8.9 est., -41.1 rep.
     - -1,217 rep.
     - n.t.
     - n.a.
     - n.a.
   * - top_place_01
     - pf_top
     - b44a3bf
     - placement
     - 81,547 (all standard cells, taps apart)
     - 13,804.6
     - -143.7
     - -2,780
     - n.t.
     - 58,762 gcell edges short (global route before the clock tree)
     - n.a.
   * - top_place_02
     - pf_top
     - b44a3bf
     - placement
     - 81,512 (all standard cells, taps apart)
     - 14,180.2
     - +66.2
     - 0
     - n.t.
     - 5,470 gcell edges short (global route before the clock tree)
     - n.a.
   * - part_place_02
     - pf_part
     - f9c269f
     - detailed placement, global route
     - 28,798 and 4,501 taps
     - 4,394.4
     - +27.5 placed, -15.3 on global route
     - 0 placed, -40.3 on global route
     - +22.9 SS, +5.5 FF, ideal clocks
     - 28 gcell edges over derated capacity
     - n.a.
   * - top_synth_02
     - pf_top
     - 5e93486
     - synthesis
     - 45,627
     - 8,357.3
     - +4.4 est., -112.9 rep.
     - -556 rep.
     - n.t.
     - n.a.
     - n.a.
   * - top_place_03
     - pf_top
     - 5e93486
     - placement
     - n.r.
     - n.r.
     - -945.9
     - -1,988,844
     - n.t.
     - n.r.
     - n.a.
   * - part_place_03
     - pf_part
     - 4b1655b
     - detailed placement, global route, equivalence proved
     - 30,498 and 4,501 taps
     - 4,615.0
     - +47.0 placed, +48.2 on global route
     - 0
     - +22.7 SS, +3.6 FF, ideal clocks
     - 29 gcell edges over derated capacity
     - n.a.
   * - top_place_04
     - pf_top
     - 8f70381
     - placement
     - 76,561 (all standard cells, taps apart)
     - 13,542.6
     - +43.3
     - 0
     - n.t.
     - n.r.
     - n.a.
   * - part_route_01
     - pf_part
     - 4b1655b
     - routed, GDS, views; sign-off failed (structure, electrical, record)
     - 34,003 and 4,501 taps
     - 4,871.2
     - +127.1 sign-off
     - 0
     - +10.6 FF sign-off
     - 18 gcell edges over derated capacity, none short
     - 0 sign-off
   * - part_route_02
     - pf_part
     - 4b1655b
     - routed, GDS, views; SIGNOFF PASS
     - 34,052 and 4,501 taps
     - 4,875.1
     - +125.7 sign-off
     - 0
     - +10.6 FF sign-off
     - 9 gcell edges over derated capacity, none short
     - 0 sign-off
   * - part_route_03
     - pf_part
     - 4b1655b
     - routed, GDS, views; SIGNOFF PASS
     - 33,059 and 4,501 taps
     - 4,737.8
     - +123.3 sign-off
     - 0
     - +10.0 FF sign-off
     - 10 gcell edges over derated capacity, none short
     - 0 sign-off
   * - part_route_04
     - pf_part
     - 4b1655b
     - routed, GDS, views; sign-off failed on the new send_order bench run
     - 35,197 and 4,501 taps
     - 4,962.2
     - +136.1 sign-off
     - 0
     - +11.4 FF sign-off
     - n.r.
     - 0 sign-off
   * - part_route_05
     - pf_part
     - 00297a0
     - routed, GDS, views; SIGNOFF PASS
     - 33,975 and 4,501 taps
     - 4,844.3
     - +110.1 sign-off
     - 0
     - +5.5 FF sign-off (+11.2 between registers)
     - 20 gcell edges over derated capacity, none short
     - 0 sign-off
   * - top_cts_01
     - pf_top
     - 42b9463
     - clock tree, timing repair at SS setup and FF hold
     - n.r.
     - n.r.
     - +10.5
     - 0
     - +10.0 FF, 10 ps margin
     - n.a.
     - n.a.
   * - top_route_01
     - pf_top
     - 42b9463
     - routed, not closed; GDS with the partitions merged
     - 115,465 and 22,320 taps
     - 16,593.2
     - -230.7 on global route
     - -8,113 on global route
     - +10.0 FF on global route
     - 118 gcell edges over derated capacity, none short
     - 4,827 router violations
   * - part_eco_01
     - pf_part
     - c953d17
     - B0 ECO on part_route_06; SIGNOFF PASS
     - 34,622 and 4,501 taps
     - 4,892.1
     - +107.1 sign-off
     - 0
     - +6.0 FF sign-off, 10 ps uncertainty
     - n.r.
     - 0 sign-off
   * - part_eco_01
     - pf_top
     - c953d17
     - B0 ECO on top_route_02; sign-off timing, electrical failed
     - 103,974 (all standard cells, taps apart)
     - n.r.
     - +14.0 sign-off
     - 0
     - +0.3 FF sign-off, 10 ps uncertainty
     - n.r.
     - n.t.
   * - part_route_06
     - pf_part
     - c953d17
     - routed, GDS, views; SIGNOFF PASS
     - 34,595 and 4,501 taps
     - 4,890.5
     - +107.1 sign-off
     - 0
     - +3.2 FF sign-off (+11.5 between registers)
     - 7 gcell edges over derated capacity, none short
     - 0 sign-off
   * - top_route_02
     - pf_top
     - c953d17
     - routed clean, repaired on extracted wires; GDS with the partitions
       merged, abstract
     - 102,118 and 22,320 taps
     - 15,373.6
     - +49.3 sign-off (+7.7 on global route)
     - 0
     - +9.75 FF sign-off, 10 ps margin
     - 175 tracks over derated capacity after the tree, none short
     - 0 router violations
   * - top_synth_03b
     - pf_top
     - d5f61d0
     - synthesis
     - 45,669
     - 8,482.6
     - +2.2 est., -132.1 rep.
     - -2,507 rep.
     - n.t.
     - n.a.
     - n.a.
   * - top_route_03
     - pf_top
     - d5f61d0
     - routed clean, repaired on extracted wires; GDS with the partitions
       merged
     - 104,518 and 22,320 taps
     - 15,630.5
     - +20.6 final report (-42.2 on global route)
     - 0
     - +10.13 FF final report, 10 ps margin
     - n.r.
     - 0 router violations
   * - top_route_04
     - pf_top
     - d5f61d0
     - routed clean, GDS; a tie cell for each constant output, partition
       supply straps in pieces in its abstract
     - 100,434 and 22,320 taps
     - 15,246.4
     - +50.16 final report (-2.9 on global route)
     - 0
     - +11.24 FF final report, 10 ps margin
     - n.r.
     - 0 router violations
   * - top_route_05
     - pf_top
     - d5f61d0
     - routed clean, GDS; probe nets that lead away from the core's edge
       left out of the feedthrough chains
     - 101,350 and 22,320 taps
     - 15,247.2
     - +53.32 final report (+1.7 on global route)
     - 0
     - +10.35 FF final report, 10 ps margin
     - n.r.
     - 0 router violations
   * - part_route_07
     - pf_part
     - c953d17
     - routed, GDS, views; SIGNOFF PASS; no V4 supply via at the SRAM pin
       edges
     - 34,572 and 4,501 taps
     - 4,889.7
     - +108.6 sign-off
     - 0
     - +7.6 FF sign-off
     - n.r.
     - 0 sign-off; 0 M4.S.2 over the whole GDS
   * - part_eco_02
     - pf_part
     - c953d17
     - B0 ECO on part_route_07; SIGNOFF PASS
     - 34,578 and 4,501 taps
     - 4,890.0
     - +108.6 sign-off
     - 0
     - +5.3 FF sign-off, 10 ps uncertainty
     - n.r.
     - 0 sign-off
   * - top_route_07a
     - pf_top
     - 9355b70
     - tree step; slots among the east units at 30%
     - n.r.
     - n.r.
     - -196.2 tree step (-200.1 placed)
     - -11,760.4 tree step
     - +1.5 FF tree step
     - trial route congested
     - n.a.
   * - top_route_07b
     - pf_top
     - 9355b70
     - global route stopped; slot bands at 50%, east units at 30%
     - n.r.
     - n.r.
     - +3.7 tree step (-204.6 placed)
     - 0 tree step
     - +10.0 FF tree step
     - 127,825 tracks over after 10 passes
     - n.a.
   * - top_route_07
     - pf_top
     - 9355b70
     - routed clean, GDS; slot bands at 50%, east units at 15%
     - 167,559 and 22,320 taps
     - 25,924.6
     - +16.2 sign-off (+2.37 final report, -58.3 on global route)
     - 0 final report
     - +8.9 FF sign-off
     - 1,631 tracks over after 26 passes, none short
     - 0 router violations, 0 in sign-off's DRC
   * - top_route_07 B0
     - pf_top
     - 9355b70
     - B0 ECO; equal to A0; sign-off not run
     - 167,559 start, 870 added, 455 resized
     - n.r.
     - +1.4 in the ECO's session
     - 0
     - +6.1 FF in the ECO's session, 10 ps uncertainty
     - n.r.
     - n.t.
   * - top_route_08a
     - pf_top
     - 9355b70
     - routed clean, before the outputs' extra hold margin; database lost
       with its build machine
     - 144,968 and 22,320 taps
     - n.r.
     - +13.82 final report
     - 0 final report
     - +10.07 final report; +0.56 FF in flat timing at the slice outputs
     - n.r.
     - 0 router violations
   * - top_route_08
     - pf_top
     - 9355b70
     - routed clean, GDS; first whole sign-off run stopped after electrical
       failed on 2 pins
     - 145,358 and 22,320 taps
     - 23,194.2
     - +12.0 in the final repair's session (+13.99 routed repair)
     - 0
     - +3.5 FF sign-off
     - 4,774 tracks over on 4,303 gcell edges, none short
     - 0 router violations
   * - top_route_08, repaired
     - pf_top
     - 9355b70
     - final repair: 2 buffers added, 2 repeaters resized, none moved;
       whole sign-off run passed 20 checks, no verdict at this commit
     - 145,360 and 22,320 taps
     - n.r.
     - +21.7 sign-off
     - 0
     - +3.5 FF sign-off
     - n.a.
     - 0 router violations, 0 in sign-off's DRC (875 windows)
   * - top_eco_01
     - pf_top
     - 9355b70
     - B0 ECO on top_route_08 with its final repair, two rounds; equal to
       A0; two whole B0 runs stopped by the machine's memory limit beside
       the A0 run
     - 145,360 start, 1,160 and 266 added, 562 and 234 resized
     - n.r.
     - -24.1 sign-off after the first round; +2.1 in the second round's
       session
     - 0
     - +6.1 FF in the second round's session, 10 ps uncertainty
     - n.a.
     - 0 router violations
   * - part_route_08
     - pf_part
     - e23054a
     - routed, GDS, views; SIGNOFF PASS (28 checks)
     - 34,375 and 4,501 taps
     - 4,755.2
     - +98.1 sign-off
     - 0
     - +11.1 FF sign-off
     - n.r.
     - 0 sign-off (70 of 350 windows)
   * - part_eco_03
     - pf_part
     - e23054a
     - B0 ECO on part_route_08; SIGNOFF PASS (29 checks)
     - 1 added, none moved
     - 4,755.2
     - +98.1 sign-off
     - 0
     - +6.1 FF sign-off, 10 ps uncertainty
     - n.a.
     - 0 router violations
   * - top_route_09
     - pf_top
     - e23054a
     - routed clean, GDS; final repair with seven east clock nets buffered;
       whole sign-off run: electrical failed on 2 pins (162.9 and 161.6 ps
       against 160)
     - 149,421 and 22,320 taps
     - n.r.
     - +3.8 in the final repair's session; +9.2 sign-off parasitics
     - 0
     - +2.5 FF in the session; +1.1 FF sign-off parasitics
     - 1,763 tracks over on 1,661 gcell edges, none short
     - 0 router violations
   * - top_route_10
     - pf_top
     - e23054a
     - top_route_09 rebuilt; closing repair on sign-off's parasitics (54
       added); whole run: every check passed but clocks (port skew 64.9 ps
       at SS, 63.2 ps at FF against 58.8)
     - 149,475 and 22,320 taps
     - n.r.
     - +9.2 sign-off parasitics before the closing repair, +0.3 in its session
     - 0
     - +3.2 FF in the closing repair's session
     - 1,763 tracks over on 1,661 gcell edges, none short
     - 0 router violations
   * - part_eco_04
     - pf_part
     - e23054a
     - B0 ECO on the rebuilt part_route_08: nothing to repair; whole run
       27 passed, frozen and goals failed (B0 equals A0)
     - 0 added
     - 4,755.2
     - +98.1 sign-off
     - 0
     - +6.1 FF sign-off, 10 ps uncertainty
     - n.a.
     - n.a.
   * - top_eco_02
     - pf_top
     - e23054a
     - B0 ECO on top_route_10, two rounds (3,167 added, 2.12%, none
       moved); first round's timing checks: 80 pins over 120 ps
     - 152,642
     - n.r.
     - +6.0 sign-off after round 1; +2.5 in round 2's session
     - 0
     - +3.5 FF sign-off after round 1; +6.1 in round 2's session
     - n.a.
     - 0 router violations
   * - part_route_09
     - pf_part
     - dd38b7b
     - routed, GDS, views; no reset register of its own; SIGNOFF PASS (28
       checks)
     - 33,430 and 4,501 taps
     - 4,844.2
     - +103.5 sign-off
     - 0
     - +10.9 FF sign-off
     - n.r.
     - 0 sign-off
   * - part_eco_05
     - pf_part
     - dd38b7b
     - B0 ECO on part_route_09; SIGNOFF PASS (29 checks)
     - 3 added, 1 resized, none moved
     - 4,844.4
     - +103.5 sign-off
     - 0
     - +6.4 FF sign-off, 10 ps uncertainty
     - n.a.
     - 0 sign-off
   * - top_route_11
     - pf_top
     - e10be6d
     - routed, final repair; set aside (netlist changed throughout, global
       route overflow, -54.9 ps at SS on sign-off's parasitics)
     - 156,539 at the final repair
     - n.r.
     - -54.0 sign-off parasitics at the closing repair's start
     - -1,203
     - +3.1 FF in the repair's session
     - 12,103 tracks over, none short
     - 0 router violations
   * - top_route_12
     - pf_top
     - dd38b7b
     - routed with the port-skew step, closing repair; whole run: 27
       passed, slack (-0.6 ps) and clocks (late port skew 76.5 ps at SS)
       failed
     - 142,906 and 22,320 taps
     - 22,688.6
     - -0.6 sign-off
     - -0.6
     - +3.1 FF sign-off
     - 283 tracks over, none short
     - 0 sign-off
   * - top_eco_03
     - pf_top
     - dd38b7b
     - B0 ECO on top_route_12, three rounds (3,008 added, 2.10%, none
       moved); after the third, timing checks alone: electrical passes,
       setup -0.2 ps at one endpoint
     - 145,914
     - n.r.
     - -0.2 sign-off after round 3
     - -0.2
     - +6.0 FF sign-off after round 3
     - n.a.
     - 0 router violations
   * - part_route_10
     - pf_part
     - ed86bb2
     - routed, GDS, views; hold count restarts on any cycle without a
       lookup; SIGNOFF PASS (28 checks)
     - 35,763 and 4,501 taps
     - 4,946.9
     - +104.5 sign-off
     - 0
     - +9.1 FF sign-off
     - n.r.
     - 0 sign-off
   * - part_eco_06
     - pf_part
     - ed86bb2
     - B0 ECO on part_route_10; SIGNOFF PASS (29 checks)
     - 1 added, 1 resized, none moved
     - 4,946.9
     - +104.5 sign-off
     - 0
     - +6.0 FF sign-off, 10 ps uncertainty
     - n.a.
     - 0 sign-off
   * - part_route_11
     - pf_part
     - ed86bb2
     - routed, GDS, views; SRAM clock buffers on feed buffers of their own;
       no clock-path pin over 80 ps; SIGNOFF PASS (28 checks)
     - 34,445 and 4,501 taps
     - 4,891.1
     - +103.2 sign-off
     - 0
     - +3.3 FF sign-off
     - n.r.
     - 0 sign-off
   * - part_eco_07
     - pf_part
     - ed86bb2
     - B0 ECO on part_route_11; SIGNOFF PASS (29 checks)
     - 22 added, 3 resized, none moved
     - 4,892.4
     - +103.3 sign-off
     - 0
     - +6.7 FF sign-off, 10 ps uncertainty
     - n.a.
     - 0 sign-off
   * - top_route_13
     - pf_top
     - ed86bb2
     - routed with useful skew for port registers in the final repair,
       closing repair; whole run: slack and clocks fail only on stale pending rows, every other check that ended passes
     - 145,459 and 22,320 taps
     - 23,001.6
     - +1.3 sign-off
     - 0
     - +2.0 FF sign-off
     - 1,243 tracks over after the repairs
     - 0 sign-off
   * - top_eco_04
     - pf_top
     - ed86bb2
     - B0 ECO on top_route_13, two rounds (2,155 added, 1.48%, none
       moved); after the second, timing checks alone: slack and
       electrical pass
     - 147,614
     - n.r.
     - +7.6 sign-off after round 2
     - 0
     - +5.8 FF sign-off after round 2
     - n.a.
     - 0 router violations
   * - top_route_14
     - pf_top
     - ed86bb2
     - on part_route_11's views; at a 50 ps tree aim the final repair
       stopped; at 35 ps routed, closing repair, GDS, abstract; sign-off's
       timing and electrical checks alone pass
     - 141,263 and 22,320 taps
     - 22,892.2
     - +19.1 sign-off (-158.0 placed)
     - 0
     - +2.8 FF sign-off
     - n.r.
     - 0 (router)

Cells are logic cells without macros, buffers and ties, as sign-off's size
check counts them, except for the placed and routed runs, which count all
standard cells (fill aside) and the taps. n.t. is not timed, n.a. not
applicable at that stage, n.r. not recorded. The N_INFLIGHT trials of
part_synth_01c are in its record.
