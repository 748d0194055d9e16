checks_01: own layout checks on the first routed partition
==========================================================

Sign-off judges each level on its own and the top against the partition's
Liberty view, so it sees neither the paths inside and across the blocks
together nor several of the specification's targets. We wrote checks of our
own for these (``make layout-checks``, reports in ``build/checks/``) and ran
them on the routed partition of part_route_02, as its passing sign-off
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
     - 5,429
     - 5,429
   * - insertion delay, all pins (ps)
     - 193.5 to 258.9
     - 116.4 to 155.6
   * - insertion delay, the nine SRAMs (ps)
     - 206.2 to 258.9
     - 124.8 to 153.3
   * - mean arrival, registers / SRAMs (ps)
     - 223.7 / 233.3
     - 134.5 / 139.3
   * - spread of arrivals, registers (ps)
     - 27.8
     - 19.9
   * - spread of arrivals, all pins (ps)
     - 29.4
     - 19.9
   * - spread of arrivals, SRAMs (ps)
     - 19.5
     - 9.6

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - standard cells, taps and fill apart
     - 34,052, 4,875.1 um2
     -
   * - utilization
     - 56.98%
     - none after routing
   * - SLVT share
     - 0.15% (50 cells)
     - at most 35%
   * - hold buffers
     - 3,712 cells, 319.1 um2, 6.55%
     - at most 10%

Arrivals count from the partition's clock port, with the 5% derates. The
SRAMs sit 9.6 ps later on average than the registers at SS and 4.8 ps at
FF. Over the registers alone our figures agree with sign-off's, which
leaves the SRAMs out: a mean arrival of 223.8 ps at SS and 134.5 ps at FF,
and a skew of 27.7 ps. The cell area, the utilization (56.98%) and the
hold-buffer area (6.55%) agree with the sign-off run and part_route_02. A
first version of the ratio check divided by the rows' extent, which stops
one row short of the core, and read 57.14%.

On part_route_01, which failed sign-off on the scan enable's slew, the
same checks passed with a spread of 29.1 ps at SS and 20.5 ps at FF, 34,003
cells, 0.12% SLVT and the same 3,712 hold buffers.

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
  well. The timer still warns that it leaves out the partition's port nodes
  (STA-7714), and that the loads of the 692 port nets are not joined to
  their drivers by resistors (STA-3192), so the partition's wire from a pin
  to its first cell counts as capacitance alone. Each of those nets reaches
  one buffer, with a median of 0.4 fF and at most 7.2 fF of wire at SS, so
  the resistance left out is worth well under a picosecond.
* A trial of ``clock-skew-top`` on the top's clock-tree database
  (``4_cts.odb`` of the top's flow, with wires estimated from the
  placement) and the routed partition of part_route_02 put every partition
  53.0 to 63.9 ps late at SS and 31.0 to 46.1 ps late at FF against the mean
  of the top's own 17,498 registers. That is over the 40 ps that the
  partition's port budgets allow. The top's tree reaches the partitions'
  clock pins at 319 to 380 ps at SS, and the partition adds its own mean of
  224 ps. The routed top will show whether the gap stays.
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

``flat-timing``, ``clock-skew-top``, ``ratios-top``, ``m7-top-routed`` and
their tests did not run on the design, because the top has no routed
layout, sign-off run or abstract yet. The typical corner is not measured by
these checks.
