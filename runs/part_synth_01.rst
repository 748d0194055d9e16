part_synth_01: first synthesis of the partition at full size
=============================================================

``pf_part`` was synthesized alone at N_INFLIGHT 32 with the 1.176 ns clock of
the functional SDC (``make synth-part``), on the slow-corner libraries with
RVT first, LVT and SLVT beside it. Every register keeps its RTL name and
polarity, and flops without a scan twin are barred. The same scripts were run
on three commits of the partition's RTL as it was brought to the clock, and
on the last one with N_INFLIGHT set from 24 to 30 by a parameter override.

Results
-------

Cells are those of the netlist without the nine SRAM macros. Logic cells
leave out buffers and ties, as the sign-off size check counts them (22,991 by
both counts on commit 3881fc3). The estimated slack is the synthesis estimate
of the layout, with wide nets buffered and a clock tree. The reported slack is
the plain timing report of the netlist, where those nets drive their loads
unbuffered.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - N_INFLIGHT
     - logic cells
     - flops
     - cell area (um2)
     - estimated slack (ps)
     - reported WNS / TNS (ps)
   * - part_synth_01a
     - ca63e68
     - 32
     - 23,561
     - 5,229
     - 3,500.6
     - +4.4
     - -180.9 / -34,051
   * - part_synth_01b
     - 3881fc3
     - 32
     - 22,991
     - 5,440
     - 3,477.1
     - +4.0
     - -12.3 / -67
   * - part_synth_01c
     - 190744b
     - 32
     - 23,059
     - 5,334
     - 3,444.4
     - +3.0
     - +20.1 / 0
   * - part_synth_01c, N 30
     - 190744b
     - 30
     - 22,640
     - 5,216
     - 3,372.5
     - +1.5
     - +12.5 / 0
   * - part_synth_01c, N 28
     - 190744b
     - 28
     - 21,971
     - 5,098
     - 3,289.5
     - +4.9
     - -73.1 / n.r.
   * - part_synth_01c, N 26
     - 190744b
     - 26
     - 21,500
     - 4,980
     - 3,213.9
     - +0.3
     - -9.4 / n.r.
   * - part_synth_01c, N 24
     - 190744b
     - 24
     - 20,948
     - 4,862
     - 3,137.5
     - +0.6
     - -23.5 / n.r.

The macros add 12,524.9 um2. SLVT cells are 1.6% of the standard cells and
LVT 1.6% on part_synth_01c, far under the 35% limit. All runs take 15 to 20
seconds on four threads.

Size
----

Each in-flight entry costs about 265 cells (59 flops and their match and
queue logic), so the partition goes from 20,948 to 23,059 cells over the
accepted range. N_INFLIGHT 28 gives 21,971 cells, the nearest to the planned
22,000. The counts move by a few hundred cells from one build to the next
(part_synth_01a gave 23,136 cells in an earlier build with false paths on
the scan ports), so the choice between 28 and 30 rests on more than the count.

Timing
------

On part_synth_01a the worst reported path ran from the intake's address
register through the cut-through decision to a select of 132 loads, and on to
the write data of the victim SRAM (-180.9 ps). The RTL of 3881fc3 and
190744b shortened the control paths. On part_synth_01c the estimate leaves
3.0 ps, and the four worst estimated paths are the tag update's
read-modify-write:

::

  Path from g_bank[0].u_bank.u_ways_high.u_macro/rd_out[107]
         to g_bank[0].u_bank.u_ways_high.u_macro/wd_in[118]: slack 2.968
     239.800  fakeram_256x128 (clock to output, with the 10% derate)
     462.778 .. 814.026  FAx1 x4 (parity of a way)
     918.022  AO22x2, 30 loads
    1085.183  AO32x1 into wd_in, needed at 1088.151

  Path from u_update.bypass_select[2]$_DFF_P_/QN
         to g_bank[2].u_bank.u_ways_high.u_macro/wd_in[116]: slack 3.360

The word read from a tag macro goes through the bypass select, the parity
check of each way and the removal match, and back into the same macro's
write data within one cycle. Placement reads these paths with real wires
for the first time, and they are the first to watch.

Equivalence and constraints
---------------------------

The netlist of part_synth_01c is proved equal to the RTL (``make eq-part``)
in 15 seconds: equivalent, with registers free and the nine macros compared at
their pins. The reference holds one x, the hold arm of a register enable in
the victim buffer, and a read before a write in one block of
``pf_inflight`` (line 283), where a simulation reads the old value and the
netlist the new one. The proof says that the netlist does what the RTL says
when synthesized; the bench, which simulates the old value, may still
differ. A copy of the netlist with one AND2 changed to an OR2 fails the same
script with exit 1.

The early sign-off run on this netlist passes lock, sdc, constrained and
exceptions in both modes. A first version of the SDC had false paths on the
scan ports, which matched no path before the chains are stitched and would
have left the scan input without a bound afterwards; the ports now take the
core pins' budget instead.

Not checked
-----------

* Hold is not timed in synthesis.
* The slacks are estimates with ideal clocks; only the placed and routed
  partition gives real figures.
* The bench does not pass yet on this RTL (seven of eight runs fail in the
  sign-off bench check), so no netlist has been simulated.
