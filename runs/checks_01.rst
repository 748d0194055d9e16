checks_01: own layout checks on the first routed partition
==========================================================

Sign-off judges each level on its own and the top against the partition's
Liberty view, so it sees neither the paths inside and across the blocks
together nor several of the specification's targets. We wrote checks of our
own for these (``make layout-checks``, reports in ``build/checks/``) and ran
them on the routed partition of part_route_05, as its passing sign-off
run exported it (``build/signoff/pf_part``: ``layout/final.v``,
``layout/final.def`` and ``parasitics/SS.spef`` and ``FF.spef``). The top is
not routed yet, so the checks that need it did not run.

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
  without parasitics and when no path crosses a partition edge.
* ``clock-skew-part`` and ``clock-skew-top`` take the early and late arrival
  of the rising clock edge at every clock pin of a register or SRAM, clock
  gates left out, in the functional mode at SS and FF. The partition is
  measured alone, the top with its partitions in place. They fail on a pin
  that no clock reaches, on an SRAM off the tree and, flat, on a partition
  whose mean arrival is more than 40 ps from the mean of the top's own
  registers, the skew between the levels that the partition's port budgets
  allow.
* ``ratios-part`` and ``ratios-top`` read the routed DEF with the cells'
  LEFs. Utilization counts cells, taps and SRAMs over the core, the die less
  the rows' margin on every side. The SLVT share counts standard cells
  without taps, fill and decap. Hold
  buffers are the cells named ``hold*``, as the router's hold repair names
  them, against the area of those standard cells. They fail over 35% SLVT,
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

Routed top, before sign-off
---------------------------

The top's first routed layout (flow of commit 1aab724, ``6_final.def`` in
``build/top``) has no sign-off run yet, so we ran the ratio and M7 scripts
on the flow's own DEF, outside their make targets.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - standard cells, taps and fill apart
     - 96,136, 14,891.5 um2
     -
   * - utilization
     - 63.67%
     - none after routing
   * - SLVT share
     - 16.65% (16,006 cells, 12.78% of the area)
     - at most 35%
   * - hold buffers
     - 10,344 cells, 851.3 um2, 5.72%
     - at most 10%
   * - reserved M7 tracks with a blockage in the DEF
     - 0 of 2,403
     - all

The M7 check fails:

::

   FAIL: 2403 reserved tracks carry no blockage, first at x 0.016 um

The stock final report deletes every routing obstruction before it writes
``6_final.def``. The database ``6_final.odb`` still holds the 2,403
obstructions, and the sign-off run's export of the DEF has none either. The
routing itself keeps clear of the reserved tracks: none of the 174,964 M7
shapes of the final DEF comes within spacing of one. The top's flow must
put the blockages back into the DEF that sign-off and the hand-off read.

``test-ratios-top`` failed the SLVT and hold cases with 100.00% each on
the same DEF. Flat timing and the top's skew could not be measured on this
layout. The router left 86,182 violations, and the extraction stops on
13,425 faults of the layout, so there are no parasitics.

Tests
-----

On the same inputs ``test-clock-skew-part`` tied the victim SRAM's clock
pin to 0 in a copy of the netlist, and the check failed with
``MISS SS: 1 clock pins see no rising clock edge, first
u_buffer.u_lines.u_macro/clk``. ``test-ratios-part`` swapped every cell for
its SLVT twin in one copy of the DEF and named every cell ``hold_*`` in
another, and the check failed with 100.00% in each.

The flat and top tests were run only on a trial layout: the top's current
placement with a clock tree of our own and no parasitics of its own, linked
with the routed partition of part_route_01 and its parasitics. Flat timing
on it took 36 s and 1.8 GB a session on two threads. With 2 pF added on the partition's ``lk_probed``
output the check failed at SS with a crossing path from
``u_part3/u_lookup.lk_probed`` to ``u_resp_merge.probed[3]`` at -6,841 ps,
and with 1 pF on the partition's clock root the skew check found
``u_part0`` 1,001 ps late against the top's registers. These trial figures
show only that the checks react. They are not results of the design.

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
  top decides.
* In a flat session the top's constraints choose their reference pin for
  the port budgets among all registers, the partitions' included, where
  sign-off of the top chooses among the top's own. Paths from the top's
  ports into a partition are therefore timed against a later reference,
  by the gap between the two means that ``clock-skew-top`` prints.
* An abstract written with every used layer blocked covers M7 with one
  rectangle. On a trial abstract of the placed top the M7 check found all
  2,299 reserved tracks obstructed. The top's views now open them again
  with ``scripts/top_abstract_m7.py``, and ``m7-top-routed`` reads the
  result.

Not run
-------

``flat-timing`` and ``clock-skew-top`` and their tests did not run on the
design, because the top has no sign-off run and its routed layout gives no
parasitics yet. ``ratios-top`` and ``m7-top-routed`` ran only as scripts on
the flow's DEF, and the top's abstract, which ``m7-top-routed`` also reads,
is not built yet. The typical corner is not measured by these checks.
