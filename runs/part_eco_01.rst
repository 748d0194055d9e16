part_eco_01: the B0 ECO on the routed partition
===============================================

B0 raises the hold uncertainty from 5 to 10 ps at every corner and lowers
the data-net transition limit from 160 to 120 ps. We ran the ECO stage
(``make eco-part``) on the routed A0 partition of part_route_05 (RTL
00297a0), with the A0 sign-off run's parasitics, and judged the result with
sign-off's timing, logic and layout groups (run t2) and its decks (run t3).

The ECO works on a copy of the A0 database in ``build/eco_part``. It reads
sign-off's SPEF before the B0 constraints, because the port budgets count
from the mean clock arrival that the SDC works out as it is read. Read the
other way round, the timer put that arrival 3.8 ps late at FF, and the worst
port path read that much better than sign-off reads it. The clock network is
held as it is and the fill is taken out. Transition and then hold are
repaired, hold to 6 ps past the 10 ps uncertainty, and setup is checked.
Only new and resized cells are legalized, and only their nets are routed
again.

Cause and fix
-------------

A0 was already repaired to 120 ps transition and to 6 ps past the 5 ps
uncertainty, so B0 met its transition limit as it stood. Under 10 ps of
uncertainty the worst hold path at FF kept +0.7 ps (the ECO's timer on
sign-off's parasitics), ``scan_in[0]`` into ``u_update.diag_rdata[7]``,
which sign-off had read at +5.5 ps under A0's 5 ps.

The first ECO round padded every end that the repair could improve, not only
those under the margin. It added 859 hold buffers and resized 42 cells for
a worst hold of +12.8 ps. We kept the repair to the ends under the margin.
It then found 2 ends, added one hold buffer and resized one input buffer:

::

   ECO start fast setup_wns_ps 291.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0
   ECO start slew_violations 0
   ECO repaired slow setup_wns_ps 110.1 setup_tns_ps 0.0 hold_wns_ps 24.0 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 291.6 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   ECO cells added 1 resized 1 moved 0 removed 0 nets_rerouted 4

The router left the same three spacing markers between back-to-back tag
macros that it leaves in A0, which sign-off's routing check does not count.
The B0 netlist was proved equal to the A0 netlist, register by register
(``make equiv-part-b0``). Two later runs of ``make eco-part`` from a clean
folder gave the same DEF, byte for byte.

Results
-------

.. list-table:: Sign-off figures, A0 (part_route_05) and B0 (runs t2 and t3)
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - hold uncertainty / data transition limit
     - 5 ps / 160 ps
     - 10 ps / 120 ps
   * - setup slack at SS
     - +110.1 ps
     - +110.1 ps
   * - hold slack at FF
     - +5.5 ps
     - +6.1 ps
   * - hold slack at SS / TT
     - +21.2 / +12.6 ps
     - +24.0 / +14.3 ps
   * - worst data slew at SS
     - under 120 ps
     - 99.6 ps (``u_update.compare_update[0]/SE``)
   * - standard cells / cell area
     - 33,975 / 4,844.3 um2
     - 33,976 / 4,844.3 um2
   * - cells added / resized / moved / removed
     -
     - 1 / 1 / 0 / 0 (0.003% added, limit 5%)
   * - hold-buffer area / SLVT share (``make ratios-part`` on the B0 DEF)
     - 3.12% / 0.23%
     - 3.12% / 0.23%
   * - clock slew at TT / clock skew
     - 45.6 / 26.0 ps
     - 45.6 / 26.0 ps

Run t2 (``--only timing,logic,layout``, ``build/signoff/pf_part_b0_t2``)
passed size, structure, equiv, rtl, frozen (every kept kind with 0
changes), crossings, placement, macros, grid, routing, parasitics,
electrical, slack, corners, clocks, constrained and exceptions. Run t3
(``--only decks``) passed both decks:

::

   PASS  lvs          7 of 7 items passed, 163 s
   PASS  drc          3 of 3 items passed, 968 s
           note: the deck ran on 70 of the die's 350 windows; --seed draws others

The project's own checks on B0:

* Scan shift through both chains (2,710 and 2,711 flops) and the four-state
  reset simulation pass on the B0 netlist (``make scan-part-b0
  xreset-part-b0``).
* ``make grid-part-b0`` finds all 116,086 supply wires and vias and both
  supply pins as in A0. ``make test-grid-part-b0`` saw it fail on a copy with
  one M6 strap moved by a track.
* ``make test-equiv-part-b0`` saw the equivalence check fail on a copy of
  the B0 netlist with one AND gate turned into an OR.
* ``make views-part-b0``, pointed at run t2's parasitics, wrote the B0
  views with the same mean clock arrivals as A0's (210.7, 158.4 and 129.5 ps
  at SS, TT and FF).

What failed or went unchecked
-----------------------------

* While these runs went on, the RTL and constraints gained the lookup's
  requester port ``lk_own`` (c953d17, a1e9754), which the A0 database
  lacks. Run t2 therefore failed sdc (``constraints/pf_part_func.sdc:32:
  port 'lk_own' not found``), and power and ir, whose bench does not build
  against this netlist (``Pin not found: 'lk_own'``). These stand in
  ``signoff/pending`` until the ECO runs on the A0 partition rebuilt from
  the new RTL.
* No whole sign-off run was made of B0, so bench, gatesim, coverage,
  mutants, goals (the 5% limit on added cells among them) and record are not
  judged, and ``runs/signoff.csv`` has no B0 rows yet.
* The DRC deck ran on a sample of windows, and this record does not show
  whether the one new buffer lies in one of them.
* The top's ECO (``make eco-top``) has not run. It refuses the A0 top while
  that top's detailed route ends with violations (4,827 in top_route_01).
