part_eco_01: the B0 ECO on the routed partition, and a first run at the top
==========================================================================

B0 raises the hold uncertainty from 5 to 10 ps at every corner and lowers
the data-net transition limit from 160 to 120 ps. The ECO stage (``make
eco-part``, ``make eco-top``) runs ``eco/eco.tcl`` on a copy of a level's
routed A0 database, in a build folder of its own, and writes the B0
database, DEF, netlist and SDC. It then proves the B0 netlist equal to the
A0 netlist, register by register (``make equiv-part-b0``,
``equiv-top-b0``).

We ran it on three partitions and one top:

* part_route_05 (RTL 00297a0), in ``build/part``, with its sign-off
  parasitics. Runs t2 and t3 of sign-off judged it.
* part_route_06 (RTL c953d17, with ``lk_own``), the signed-off A0 of the
  current RTL, read from the build folder that made it (``make eco-part
  PART_BUILD=... ECO_SIGNOFF_RUNS=...``). Run t5 and then the whole B0 run
  judged it, and this is the B0 partition of record.
* A trial A0 of RTL c953d17 that we laid out in ``build/eco_part/a0_trial``
  to try the stage on a new database before part_route_06 was at hand. It
  showed the setup fault below, and that parasitics extracted in the
  session gave way to the global route's estimate once the incremental
  route began, so they are now written and read back as SPEF. It was not
  signed off.
* top_route_02 in ``build/top``, whose detailed route closed, with the B0
  partition's views.

How the ECO works
-----------------

The session reads sign-off's SPEF of the A0 layout before the B0
constraints, because the port budgets count from the mean clock arrival that
the SDC works out as it is read. Read the other way round, the timer put
that arrival 3.8 ps late at FF, and the worst port path read that much
better than sign-off reads it. Where sign-off's parasitics are older than
the layout, the router's own extraction stands in, written and read back as
SPEF.

Every clock net and its driver are held as they are, and the fill is taken
out. Transition is repaired 5% inside its limit and hold to 6 ps past the
uncertainty, as in A0, and setup only where those repairs broke it. Cells of
the start that kept their master are locked while the new and resized cells
are legalized. A resized cell that had to move gets its first master and
place back and is held, and the repairs run again. The nets of changed
cells are routed again from an incremental global route, and the fill goes
back in.

Cause and fix
-------------

Both A0 partitions were repaired to 120 ps transition and to 6 ps past the
5 ps uncertainty, so B0 met its transition limit as it stood and only hold
needed work. On part_route_06 sign-off had read +3.2 ps of hold at FF
under 5 ps. Under 10 ps the ECO's timer read -1.6 ps, and 30 ends lay under
the 6 ps margin:

::

   ECO start fast setup_wns_ps 292.5 setup_tns_ps 0.0 hold_wns_ps -1.6 hold_tns_ps -2.4
   ECO repaired slow setup_wns_ps 106.6 setup_tns_ps 0.0 hold_wns_ps 22.5 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 292.5 setup_tns_ps 0.0 hold_wns_ps 6.2 hold_tns_ps 0.0
   ECO cells added 27 resized 4 moved 0 removed 0 put_back 0 nets_rerouted 62

Three faults of the stage were found and mended on the way:

* On part_route_05 the first hold repair padded every end that it could
  improve, not only those under the margin. It added 859 hold buffers and
  resized 42 cells for +12.8 ps. Kept to the ends under the margin, it added
  one buffer and resized one cell for +6.1 ps.
* On the trial A0 the setup repair, called with no end failing, sized 3,887
  cells across the block, most of them on paths that met. Setup is now
  repaired only where it fails, and then only on the failing paths.
* On the top, legalization moved three resized cells, one of them a
  crossbar flop, by up to 0.54 um, and sign-off's frozen check failed on
  them (``placement: 3 changes``). Such cells are now put back.

A second run of ``make eco-part`` on each A0 partition gave the same DEF,
byte for byte, so the stage reruns without hand steps.

Partition results
-----------------

.. list-table:: Sign-off figures, A0 (part_route_06) and B0 (the whole B0 run)
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - hold uncertainty / data transition limit
     - 5 ps / 160 ps
     - 10 ps / 120 ps
   * - setup slack at SS
     - +107.1 ps
     - +107.1 ps
   * - hold slack at FF / TT / SS
     - +3.2 / +5.3 / +9.0 ps
     - +6.0 / +11.6 / +20.7 ps
   * - worst data slew at SS
     - under 160 ps
     - 112.2 ps (``u_update.g_bank[1].tag_r[25]/SE``)
   * - standard cells / cell area
     - 34,595 / 4,890.5 um2
     - 34,622 / 4,892.1 um2
   * - cells added / resized / moved / removed
     -
     - 27 / 4 / 0 / 0 (0.078% added, limit 5%)
   * - hold-buffer area / SLVT share (``make ratios-part``)
     - 3.95% / 0.24%
     - 3.98% / 0.24%
   * - clock slew at TT / clock skew / port skew
     - 44.8 / 44.3 / 16.0 ps
     - 44.8 / 44.3 / 16.0 ps
   * - power / static drop
     - 66.2 mW / 0.22%
     - 66.2 mW / 0.22%

The whole run (``--record``, 4 jobs, under the sign-off lock, 25 minutes)
passed:

::

   PASS  equiv        6 of 6 items passed, 93 s
   PASS  frozen       7 of 7 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 682 s
   PASS  slack        36 of 36 items passed, 682 s
   PASS  bench        15 of 15 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pf_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv`` under ``pf_part_b0``.
The B0 views for the top (``make views-part-b0``) give the same mean clock
arrivals as part_route_06's, 203.6, 152.8 and 124.7 ps at SS, TT and FF.

The project's own checks on the B0 partition:

* Scan shift through both chains (2,712 flops each) and the four-state
  reset simulation pass on the B0 netlist (``make scan-part-b0
  xreset-part-b0``).
* ``make grid-part-b0`` finds every supply wire, via and pin as in A0, and
  ``make test-grid-part-b0`` saw it fail on a copy with one M6 strap moved by
  a track.
* ``make test-equiv-part-b0`` saw the equivalence check fail on a copy of
  the B0 netlist with one AND gate turned into an OR.

On part_route_05 the ECO added one hold buffer and resized one cell, for
+6.1 ps of hold at FF and +110.1 ps of setup. Runs t2 and t3 passed timing,
logic, layout, DRC and LVS there, but for sdc, power and ir, which the new
``lk_own`` port of the constraints and bench stopped on that older database.

Top results
-----------

The top's ECO (``make eco-top``, then ``make gds-top-b0``) ran on the
routed top of top_route_02 after its repair on extracted wires, as it stood
in ``build/top`` at 16:05, with the B0 partition's views. No sign-off run
had read that layout, so the ECO timed it on the router's own extraction,
on which 449 pins of A0 lay over the B0 limit of 120 ps:

::

   ECO start slow setup_wns_ps 9.2 setup_tns_ps 0.0 hold_wns_ps 25.0 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 253.5 setup_tns_ps 0.0 hold_wns_ps 6.0 hold_tns_ps 0.0
   ECO start slew_violations 449
   ECO repaired slow setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 25.0 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 253.5 setup_tns_ps 0.0 hold_wns_ps 6.2 hold_tns_ps 0.0
   ECO cells added 409 resized 386 moved 0 removed 0 put_back 0 nets_rerouted 1373

The 409 new cells are 0.39% of the start's 103,565. The router closed the
changed nets with no violation, and ``make equiv-top-b0`` proved the B0 top
netlist equal to the routed A0 netlist. Scan shift through every chain and
the four-state reset simulation pass on the B0 netlists of both levels
(``make scan-top-b0 xreset-top-b0``), and ``make grid-top-b0`` finds every
supply wire, via and pin as in A0.

.. list-table:: Sign-off runs of the B0 top
   :header-rows: 1

   * - run
     - ECO
     - result
   * - t1 (``--only frozen``)
     - first, before moved cells were put back
     - frozen failed: ``placement: 3 changes``
   * - t2 (timing, logic and layout checks)
     - second, with the put-back
     - frozen, equiv, rtl, structure, crossings, placement, grid, macros and
       corners passed; 235 pins over 120 ps at SS, worst 277.6 ps; setup
       -1.3 ps at SS on one path; size failed on the routed A0 netlist as
       files.synth (62,284 cells against 48,000), since mended
   * - t3 (size, equiv, frozen, electrical, slack)
     - third, with estimates on changed nets
     - size passed; slack passed with setup +14.0 ps at SS and hold
       +0.3 ps at FF; 215 pins over 120 ps at SS, worst 253.7 ps; equiv and
       frozen could not read the netlists (below)

Most of the pins over the limit in t3 are the inputs of the ECO's own load
buffers (``load_slew388*``) and crossbar flops. The session read those
nets within the limit, so its parasitics of the changed nets fall far short
of sign-off's extraction. The top needs sign-off's parasitics of its A0
layout, which ``make signoff`` provides by running the top's A0 sign-off
first, and probably a repair round on extracted wires after the ECO's
route. That is the next work.

What failed or went unchecked
-----------------------------

* The B0 top is not signed off. It fails electrical as above, with its
  figures in ``signoff/pending``.
* In t3, equiv and frozen stopped in sign-off's netlist reader: the netlist
  written from the A0 top names each tie cell of ``l3sJ_vic_addr[2:0]``
  like its own net (``tie_l3s0_vic_addr_0``), which the reader refuses
  (``Failed to detect width for identifier``). The start, which is A0's own
  layout, fails in the same way, so A0's sign-off will meet it too.
* Hold at FF in t3 is +0.3 ps, which leaves the top no margin for flat
  timing.
* The B0 partition was made from part_route_06's database in the build
  folder of that run, since ``build/part`` still held part_route_05.
  ``make eco-part`` reads ``build/part`` by default and will make the same
  B0 once the A0 partition is rebuilt there.
* The DRC deck ran on a sample of windows, and this record does not show
  whether the new buffers lie in one of them.
* No whole sign-off run was made of the B0 top, and the B0 views of the
  top (abstract and Liberty) are not written.
* The top's ECO passes the A0 top's detailed-route stop file to the router,
  so a stop file left in ``build/top`` also ends the ECO's route.
