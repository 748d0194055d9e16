part_route_07: the partition with its SRAM pin edges clean
==========================================================

The top's whole sign-off run on top_route_05 found 82 markers of M4.S.2
(40 nm between M4 tips on one track) at x 17.2 um in each partition, on the
pin edge of the first tag SRAM (``g_bank[0].u_bank.u_ways_high``, mirrored).
The partition's own run drew 70 of its 350 windows and met none of them.

Diagnosis
---------

We ran the M4 rules of the flow's own deck over the whole partition GDS of
part_route_06, outside sign-off. They give 33 pairs of M4.S.2 edges, all at
x 17.20 and 17.24 um, and none elsewhere. The shapes at one of them:

::

   M5 strap (VSS)          x 17.136 to 17.256, over the macro's pin edge
   V4 onto the SRAM's bar  x 17.162 to 17.186
   its M4 landing          x 17.151 to 17.197, y 3.924 to 3.948
   router wire on the pin  x 17.236 to 18.168, y 3.936 to 3.960

The SRAM's M4 supply bars end 48 nm inside its edge, and its signal pins
are 24 nm squares at the edge, on the same rows as the bars. Where a core
strap of M5 crosses the macro within a few tens of nanometres of the pin
edge, the grid drops a V4 onto the end of every bar, and the via's M4
landing comes 39 nm from the wire that the router lays over the pin square.
Only two macros have a strap there: the first (at the partition's west
edge) and the east macro of bank 3. The second had no wire close enough to
a via to break the rule.

Fix
---

A hook after the grid (``flow/pf_part/post_pdn.tcl``, commit c7574a6)
removes the V4 supply vias within 0.2 um of an SRAM's pin edge: 110 on
``g_bank[0]`` and 109 on ``g_bank[3].u_bank.u_ways_low``. Each bar keeps
its vias under the other straps, 2.7 um apart. The same commit repairs hold
12 ps past the uncertainty instead of 6, for the port hold that the partition
keeps for B0.

The partition was laid out again from the same netlist (``make place-part
layout-part``, 4 threads, RTL unchanged since c953d17), signed off in a
whole run (4 jobs), and its views were written one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_06
     - part_route_07
   * - M4.S.2 markers, M4 rules of the flow's deck on the whole GDS
     - 66 edges (33 pairs), at the first SRAM's pin edge
     - 0
   * - sign-off verdict
     - PASS
     - PASS (29 checks)
   * - setup slack at SS
     - +107.1 ps
     - +108.6 ps
   * - hold slack at FF (worst, a port path)
     - +3.2 ps (``vic_data[15]``)
     - +7.6 ps (``l3v_done_entry[4]``)
   * - standard cells / cell area
     - 34,595 / 4,890.5 um2
     - 34,572 / 4,889.7 um2
   * - hold buffers (flow summary)
     - 2,976, 3.95%
     - 2,945, 3.92%
   * - static drop / power
     - 0.22% / 66.2 mW
     - 0.22% / 66.2 mW
   * - clock skew / port skew
     - 44.3 / 16.0 ps
     - 44.7 / 16.1 ps
   * - mean clock arrival of the views, SS / TT / FF
     - 203.6 / 152.8 / 124.7 ps
     - 203.8 / 152.9 / 124.8 ps

Coverage (587 of 587 lines, 202 of 203 branches), mutants (30 of 30, 20 of
20), the bench, gate-level simulation, equivalence, LVS and the drop all
pass as before. Sign-off's DRC again drew 70 of 350 windows.

Weak points and what was not checked
------------------------------------

* The diagnosis ran only the deck's M4 rules over the whole GDS. A run of
  its metal rules stopped on M3 after 45 minutes, and the whole deck on the
  partition did not end within an hour, so the other rules were read only
  in sign-off's windows. The M4 rules also count M4.S.3, S.4 and S.5 edges
  (67, 35 and 3,280 on this layout, 126, 32 and 3,622 on part_route_06),
  which sign-off counts among the rules that stock blocks break too.
* The higher hold margin bought 4.4 ps at the worst port, and the flow's
  summary counts about the same number of hold buffers, so the margin did
  not reach the port paths as the setting suggests. This was not looked
  into further.

Rebuilt on a new build machine
------------------------------

The build folder was lost with the machine, so the partition was laid out
again from an empty folder on commit f3623a3 (``make synth-part``, ``make
place-part layout-part`` with 4 threads, then ``make views-part``). The
layout took 4 minutes. Its figures equal those above: setup +101.5 ps and
hold +10.6 ps at the flow's final report, 34,572 cells, 2,945 hold buffers
(3.92%), the same three markers of the router between the back-to-back tag
macros, and views with a mean register arrival of 203.8, 152.9 and 124.8 ps.
The views were written from a run of sign-off's parasitics check alone,
which took 6 minutes, and the whole run followed on 4 jobs in 39 minutes:

::

   PASS  slack        36 of 36 items passed, 776 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 2346 s
   SIGNOFF PASS pf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +108.6 ps at SS and hold +7.6 ps at FF, as before, and the views
written from the whole run's parasitics equal those of the first run. The
excerpt is ``runs/excerpts/pf_part_signoff.txt``.
