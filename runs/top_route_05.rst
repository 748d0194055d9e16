top_route_05: the top's drop, constant outputs and probe feedthroughs
=====================================================================

The top was laid out twice more on RTL d5f61d0 (the synthesis of
top_synth_03), from the floorplan to GDS on 8 cores, about 15 minutes each,
with the partition of part_route_06. top_route_04 took two fixes for the
misses of top_route_03's whole sign-off run, and top_route_05 a third for a
miss that top_route_04 showed.

Static drop (top_route_04)
--------------------------

On top_route_03 the drop read 7.08% on VDD and 7.12% on VSS, both at the
centre of a partition. The analysis hangs a hardened block's whole current
on the centres of its pin shapes, and each partition's supply pins were 17
whole M6 straps, 345 um long. The 95 mA of a partition so ran along its own
straps to 17 points. The M6 segments next to each centre carried 3 to
4.7 mA, and the nearest M6-M7 vias about 3 mA each from the single-width M7
straps, while a partition's cells really draw their current at every M5
strap of its own grid.

The abstract now gives each M6 strap in 128 pieces of the M5 strap pitch
(2.7 um), which overlap by 0.2 um so that every M7 strap of the top
crosses one piece whole (e3f5030). The union of the pieces is the strap,
the Liberty views came out byte for byte the same, and the top's grid got
the same 26,940 M6-M7 via arrays as before. The partition's own analysis
feeds it over its whole M6 pins, so the two levels still add.

.. list-table::
   :header-rows: 1

   * - static drop from the bump points
     - top_route_03 (whole run)
     - top_route_04 (top_checks04)
   * - VDD
     - 7.08%, 49.5 mV at ``u_part1``
     - 0.68%, 4.74 mV at a channel cell (155.4, 149.9 um)
   * - VSS
     - 7.12%, 49.8 mV at ``u_part4``
     - 0.68%, 4.75 mV

Constant outputs (top_route_04)
-------------------------------

Synthesis drove the 24 constant slice address bits and two scan outputs
from one tie cell of each value, through a buffer at each port, so that
one tie net ran along the east edge, and 13 outputs were over the 160 ps
slew limit. The floorplan hook now gives each such port buffer a tie cell
of its own (7c094ea, 26 ports), with instance and net names that differ.
Sign-off's electrical check on top_route_04 found none of them over the
limit. On the global routes, the repair ended at -2.9 ps against -42.2 ps
on top_route_03, and the final report gave +50.16 ps setup and +11.24 ps
hold.

Probe feedthroughs (top_route_05)
---------------------------------

top_route_04 had one pin over the slew limit, ``_073948_/A`` at 195.4 ps
(SS), on ``probe_inflight`` of ``u_part7``. The feedthrough hook had chained
it through the channels towards the core's edge (south), while its load
sat in the middle channel to the north, so the last link ran 306 um back
up from the lowest channel, held by dont_touch. The hook now leaves a
partition pin unchained when its far end lies on the other side of the
partition's outer edge (83d3eb4). Nine probe nets of ``u_part5`` and
``u_part7`` are now unchained, and 4,064 repeaters stay (4,080 before).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_03
     - top_route_04
     - top_route_05
   * - setup at SS on global routes, after their repair (ps)
     - -42.2
     - -2.9
     - +1.7
   * - setup at SS / hold at FF in the final report (ps)
     - +20.60 / +10.13
     - +50.16 / +11.24
     - +53.32 / +10.35
   * - data pins over 160 ps in the final report
     - 13
     - 1
     - 0
   * - standard cells / cell area (um2)
     - 104,518 / 15,630.5
     - 100,434 / 15,246.4
     - 101,350 / 15,247.2
   * - hold buffers, share of the cell area
     - 6.40%
     - 6.42%
     - 6.89%
   * - SLVT share of cells
     - 14.89%
     - 13.19%
     - 13.57%
   * - utilization of the core
     - 63.84%
     - 63.75%
     - 63.75%

Cell figures come from ``scripts/layout_ratios.py`` on each flow's final
DEF (RATIOS PASS). The router's own extraction puts up to 15 clock buffer
inputs of the east and west taps at 80 to 93 ps in the final reports of
both runs, while sign-off's extraction judges them.

Checks of top_route_04
----------------------

``signoff run --only`` on copies of top_route_04 (out folder
``top_checks04``, 4 threads) passed lock, size, structure, placement, grid,
power, macros, parasitics, corners and slack (36 of 36), and gave the drop
above. Electrical failed only on ``_073948_/A`` (195.4 ps at SS, 183.3 at
TT, 178.0 at FF). Its ir check failed on the pending row of the old drop,
under which nothing failed any more. The run was stopped before routing,
clocks and lvs, since top_route_05 replaced the layout.

Whole sign-off run
------------------

``signoff run signoff/pf_top.toml -j 12 --record`` ran from 22:03 to 00:02
on copies of this layout's files, with the partition views of
part_route_06, on commit f610d65 (``runs/excerpts/pf_top_signoff.txt``).
It is the top's first whole run to reach a verdict: SIGNOFF FAIL, on drc
alone. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, crossings, placement, rtl,
       grid, macros, power, parasitics, corners, lvs, clocks, constrained,
       sdc, routing, levels, goals
     - pass
   * - slack
     - pass, 36 of 36: setup +58.5 ps at SS and hold +9.4 ps at FF in the
       functional mode, port budgets included; shift mode +552.1 ps and
       +9.4 ps
   * - electrical
     - pass, 13 of 13: no pin over 160 ps at any corner
   * - ir
     - pass: 0.65% on VDD (4.52 mV) and 0.68% on VSS (4.79 mV) at
       578.6 mW from the 2,592 bump points, against 2.5%
   * - bench, coverage, mutants, gatesim
     - open, on ``slice_stall`` alone (listed; see function_03)
   * - drc
     - fail, 131 markers in two rules that stock blocks do not break, on
       875 of the die's 4,371 windows: 82 of M4.S.2 (M4 spacing, 40 nm)
       and 49 of V7.M7.EN.1 (V7 end enclosure by M7, 11 nm); 408,327
       markers in 13 stock rules are not judged

The 82 spacing markers lie at x 33.18 to 33.22 um, 17.2 um into each of the
eight partitions, in steps of 2.3 um on the pin edge of the first tag SRAM
(``g_bank[0]`` ways_high, flipped). They belong to the partition's own
layout, whose whole run drew 70 of its 350 windows and met none of them.
The 49 enclosure markers lie at y 921.84 um along the north edge. The top
grid's M7 straps end at 921.88 um, the north edge of the core, where the
last M8 strap (920.28 to 921.88 um) ends too, so the top row of M7-M8 vias
has no end enclosure on M7. Both are listed and neither is fixed yet.

The project's own checks of this run's copies are in checks_03, and its
scan and reset simulations in dft_03.

The B0 ECO on this layout
-------------------------

``make eco-top`` ran on this layout with the parasitics of the whole run
above, after the B0 partition's views had been written again with the
pieced supply pins (``make views-part-b0``). It added 111 cells and resized
123 (0.11% of the instances, against 5%), moved none, and routed with no
violation; the B0 netlist was proved equal to the A0 netlist (``make
equiv-top-b0``). ``signoff run signoff/pf_top_b0.toml --only
lock,frozen,placement,parasitics,slack,electrical,routing`` (out folder
``top_b0_05``) and ``--only equiv`` then gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, parasitics, equiv
     - pass
   * - frozen
     - 7 of 8 items pass; the eighth was the open item of the earlier tie
       names, under which nothing fails any more (the row is gone)
   * - slack
     - pass, 36 of 36: setup +38.9 ps at SS, hold +6.2 ps at FF under 10 ps
       hold uncertainty
   * - electrical
     - open: 67 pins over 120 ps at SS (47 at TT, 43 at FF), worst 143.7 ps
       at ``feed_u_part5_vic_data_25_0/A``

All but two of the pins over the limit are inputs of feedthrough
repeaters. Their runs are dont_touch in A0, so the ECO neither resizes
their drivers nor splits the runs; the next round has to free them for
sizing. A first ECO run, started before the whole run had written its
report, extracted its own parasitics (140 cells added) and was replaced.
The B0 top's DRC, LVS, drop and function checks were not run.
