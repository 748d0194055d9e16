checks_01: own layout checks on the routed partition and top
============================================================

Sign-off judges each level on its own and the top against the partition's
Liberty view, so it sees neither the paths inside and across the blocks
together nor several of the specification's targets. We wrote checks of our
own for these (``make layout-checks``, reports in ``build/checks/``) and ran
them on the routed partition of part_route_05 and the routed top of
top_route_01, as their sign-off runs exported them (``layout/final.v``,
``layout/final.def`` and ``parasitics/SS.spef`` and ``FF.spef`` under
``build/signoff/pf_part`` and ``pf_top``). On the partition every check
passes. On the top, flat timing, the hold-buffer area and the M7
blockages of the DEF fail.

How the checks work
-------------------

* ``flat-timing`` links the top's final netlist with the partition's, reads
  the partition's parasitics at each of ``u_part0`` to ``u_part7`` and the
  top's own, and times the top's constraints of each mode. Every mode and
  corner (func and shift, SS and FF) is a session of its own with only that
  corner's Liberty loaded. The SRAMs keep the 10% derate of their
  typical-only views. It reports WNS and TNS, the worst paths through a pin
  of a partition instance, and the worst slack at the data pins of each
  level. It fails on negative slack, on a missing session, on a loaded net
  without parasitics and when no path crosses a partition edge. The
  extraction writes the two scan-out nets of the partition with bare
  brackets inside their names (``scan_out[0]_chain``), which find no net
  when read at an instance, so every session reads copies of the
  parasitics with those brackets escaped.
* ``clock-skew-part`` and ``clock-skew-top`` take the early and late arrival
  of the rising clock edge at every clock pin of a register or SRAM, clock
  gates left out, in the functional mode at SS and FF. The partition is
  measured alone, the top with its partitions in place, which gives the
  top's own registers, the insertion delay at each partition's clock pin
  and every partition's registers in one session. They fail on a pin
  that no clock reaches, on an SRAM off the tree and, flat, on a partition
  whose mean arrival is more than 40 ps from the mean of the top's own
  registers, the skew between the levels that the partition's port budgets
  allow.
* ``ratios-part`` and ``ratios-top`` read the routed DEF with the cells'
  LEFs. Utilization counts cells, taps, SRAMs and partitions over the core,
  the die less the rows' margin on every side. The SLVT share counts
  standard cells without taps, fill and decap. Hold buffers are the cells
  named ``hold*``, as the router's hold repair names them, against the area
  of those standard cells. They fail over 35% SLVT,
  over 10% hold-buffer area, or when no cell carries a hold buffer's name.
* ``m7-top-routed`` holds the routed top's DEF and its abstract LEF to the
  fabric's reserved M7 tracks, with ``scripts/top_m7_check.py``, which now
  also reads routed wiring and the abstract.

Every target fails as not run when an input is missing. Each has a
``test-`` twin that edits a copy of its input with a case from
``tests/cases/checks_*`` and passes only when the check then fails for that
reason.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clock pins (registers and SRAMs)
     - 5,430
     - 5,430
   * - insertion delay, all pins (ps)
     - 190.9 to 260.5
     - 115.4 to 159.3
   * - insertion delay, the nine SRAMs (ps)
     - 190.9 to 241.6
     - 115.4 to 150.0
   * - mean arrival, registers / SRAMs (ps)
     - 224.5 / 217.8
     - 136.0 / 133.1
   * - spread of arrivals, registers (ps)
     - 26.1
     - 22.2
   * - spread of arrivals, all pins (ps)
     - 35.7
     - 24.5
   * - spread of arrivals, SRAMs (ps)
     - 18.2
     - 16.0

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - standard cells, taps and fill apart
     - 33,975, 4,844.3 um2
     -
   * - utilization
     - 56.88%
     - none after routing
   * - SLVT share
     - 0.23% (78 cells)
     - at most 35%
   * - hold buffers
     - 2,465 cells, 151.2 um2, 3.12%
     - at most 10%

Arrivals count from the partition's clock port, with the 5% derates. The
SRAMs' own clock buffers are now the tree's strongest cell, and the SRAMs
sit 6.7 ps earlier on average than the registers at SS, which widens the spread from 26.1 ps over the
registers to 35.7 ps over all clock pins. Over the registers alone our
figures agree with sign-off's, which leaves the SRAMs out: a mean arrival
of 224.5 ps at SS and 136.0 ps at FF (sign-off 224.6 and 136.0 ps), and a
skew of 26.1 ps (sign-off 26.0 ps). The cell area,
the utilization (56.88%) and the hold-buffer area agree with the sign-off
run and part_route_05. The hold buffers are the kit's delay cells (2,074
HB1xp67, 284 HB2xp67, 96 HB3xp67 and 11 HB4xp67). A first version of the
ratio check divided by the rows' extent, which stops one row short of the
core, and read 0.16 points high.

The same checks passed on the earlier layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_01
     - part_route_02
     - part_route_03
     - part_route_05
   * - spread of arrivals, all pins, SS / FF (ps)
     - 29.1 / 20.5
     - 29.4 / 19.9
     - 28.2 / 19.1
     - 35.7 / 24.5
   * - SLVT share
     - 0.12%
     - 0.15%
     - 1.44%
     - 0.23%
   * - hold buffers
     - 3,712, 6.55%
     - 3,712, 6.55%
     - 2,653, 3.54%
     - 2,465, 3.12%

Top results
-----------

The routed top of top_route_01 was checked as its whole sign-off run
exported it (``build/signoff/pf_top``), with the partition of part_route_05
and the top's abstract from ``build/top/views``. A flat session took 40 to
45 s on two threads, and the whole ``make layout-checks`` 5 min 7 s.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS / TNS
     - worst crossing setup / hold
   * - func, SS
     - -59.34 / -311.52
     - -1.06 / -1.27
     - -14.39 / +42.21
   * - func, FF
     - +225.77 / 0
     - -9.72 / -103.30
     - +317.95 / +16.58
   * - shift, SS
     - +540.97 / 0
     - -1.06 / -1.27
     - +5,352.99 / +42.21
   * - shift, FF
     - +572.24 / 0
     - -9.72 / -103.30
     - +5,611.95 / +16.58

Flat timing fails. Both misses lie in the top's own crossbar:

::

   u_vic_xbar.g_out[3].data_n[240]$_DFF_P_/D   1672.5 1731.8  -59.3 (VIOLATED)   func SS setup
   u_vic_xbar.done_entry[0][1]$_DFFE_PP_/D       377.8  368.0   -9.7 (VIOLATED)   func FF hold

The worst crossing path runs from a partition's victim address into the
crossbar and misses setup at SS by 14.4 ps:

::

   -14.39  u_part3/u_buffer.l3v_addr[1]$_DFF_P_/QN -> u_vic_xbar.offer_slice[3][0]$_DFFE_PP_/D

In place the partitions meet timing with room: setup +110.08 ps at SS
against +110.06 ps in their own run, and hold +11.14 ps at FF against
+5.54 ps, where their own run times the ports against the budgets. Every
loaded net carries parasitics.

The partitions sit 13.2 to 36.7 ps early at SS and 12.8 to 31.4 ps early
at FF against the mean of the top's own 17,498 registers, inside the 40 ps
of their port budgets, so ``clock-skew-top`` passes. The top's tree reaches
the partitions' clock pins at 273.7 to 342.3 ps at SS. Its own registers
spread over 140.2 ps at SS (432.1 to 647.6 ps) and 93.7 ps at FF, and the
77 registers on ``clk_reg`` over 4.0 ps.

.. list-table:: Ratios of the routed top
   :header-rows: 1

   * - figure
     - result
     - target
   * - standard cells, taps and fill apart
     - 115,465, 16,593.2 um2
     -
   * - utilization
     - 64.07%
     - none after routing
   * - SLVT share
     - 15.19% (17,544 cells, 11.61% of the area)
     - at most 35%
   * - hold buffers
     - 22,856 cells, 1,891.1 um2, 11.40%
     - at most 10%

The hold buffers miss their limit (``MISS hold-buffer area 11.40% over
10%``), as top_route_01 also found.

The M7 check fails on the DEF:

::

   FAIL: 2403 reserved tracks carry no blockage, first at x 0.016 um

The flow's final report stops at its own extraction, on 1,274 faults of
the layout, before the hook that lays the blockages again, so the DEF that
sign-off reads has none. The wiring and the abstract are clean: none of
the 190,116 M7 shapes of the DEF and none of the 2,403 M7 obstructions of
the abstract comes within spacing of a reserved track, which we found with
the script's functions outside the target, since the target stops at the
blockages.

The first routed top of the morning (flow of commit 1aab724) gave 16.65%
SLVT and 5.72% hold buffers, and the same missing blockages. It had no
parasitics, since its router left 86,182 violations.

Tests
-----

On part_route_05 ``test-clock-skew-part`` tied the victim SRAM's clock
pin to 0 in a copy of the netlist, and the check failed with
``MISS SS: 1 clock pins see no rising clock edge, first
u_buffer.u_lines.u_macro/clk``. ``test-ratios-part`` swapped every cell for
its SLVT twin in one copy of the DEF and named every cell ``hold_*`` in
another, and the check failed with 100.00% in each.

On top_route_01 with part_route_05, 2 pF added on the partition's
``lk_probed`` output failed flat timing at SS with a crossing path from
``u_part6/u_lookup.lk_probed`` to ``u_resp_merge.probed[6]`` at
-2,963.81 ps, and 1 pF on the partition's clock root put ``u_part0``
1,161.4 ps late against the top's registers. ``test-ratios-top`` failed
both cases with 100.00%. ``test-m7-top-routed`` could not run, because the
DEF has no blockage for its case to remove, and it fails for that reason.

Also found
----------

* Flat parasitics join across the partition pins. On the trial layout
  200 fF and 2 kOhm put on a top net into ``u_part0/lk_valid`` and on the top
  net out of ``u_part0/lk_probed`` cut the slack of the two flat paths by
  971 and 916 ps, and the top's driver saw the partition's own wire as
  well. The timer still warns that it leaves out the partition's port
  nodes, and that the loads of the 692 port nets are not joined to their
  drivers by resistors, so the partition's wire from a pin to its first
  cell counts as capacitance alone. Each of those nets reaches
  one buffer, with a median of 0.4 fF and at most 7.2 fF of wire at SS, so
  the resistance left out is worth well under a picosecond.
* Two trials of ``clock-skew-top`` ran on the top's clock-tree and
  global-route databases (RTL 8f70381) with the routed partition of
  part_route_03, the top's wires estimated from the placement and from the
  global routes. In the flat design a partition's registers sit 212.5 ps
  after its clock pin at SS and 129.0 ps at FF on average, in every
  partition and in both trials. The partition's slow Liberty gives 167 to
  190 ps for that insertion (``max_clock_tree_path``), and the top's
  balance aims at it. The 223.4 ps of the partition's own run include the
  driving cell that its constraints put on the clock port. On placement
  wires the partitions came out 37.2 to 54.9 ps late at SS against the mean
  of the top's own 17,498 registers, seven of them over the 40 ps that the
  partition's port budgets allow. On global-route wires they were within
  13 ps, but the top's own registers then spread over 179 ps. The routed
  top of top_route_01 aims at 235.9 ps, from views made on sign-off's
  parasitics, and its partitions came out 13 to 37 ps early.
* In a flat session the top's constraints choose their reference pin for
  the port budgets among all registers, the partitions' included, where
  sign-off of the top chooses among the top's own. Paths from the top's
  ports into a partition are timed against another reference, by the gap
  between the two means that ``clock-skew-top`` prints. On top_route_01
  at SS the mean over all registers is 527.3 ps against 545.7 ps over the
  top's own, so in the flat run the ports' data comes 18.4 ps earlier than
  in the top's sign-off, which makes the flat run that much optimistic for
  setup and pessimistic for hold on port paths alone.
* An abstract written with every used layer blocked covers M7 with one
  rectangle. On a trial abstract of the placed top the M7 check found all
  2,299 reserved tracks obstructed. The top's views now open them again
  with ``scripts/top_abstract_m7.py``, and ``m7-top-routed`` reads the
  result.

Not run
-------

``test-m7-top-routed`` did not run, as said above. The top's abstract was
checked only outside the target. The typical corner is not measured by
these checks, and the top's own sign-off run had not finished when they
ran, so its slack is not set beside the flat figures here.
