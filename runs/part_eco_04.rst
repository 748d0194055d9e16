part_eco_04: B0 of the rebuilt part_route_08
============================================

``make eco-part`` (4 threads) on the rebuilt part_route_08, with the
parasitics of its A0 whole run (SIGNOFF PASS, 28 checks). Under B0's 10 ps
of hold uncertainty sign-off's parasitics give +6.1 ps at FF, over the
ECO's 6 ps margin, and no pin over 114 ps, so the script changed nothing:

::

   ECO start slow setup_wns_ps 96.6 setup_tns_ps 0.0 hold_wns_ps 22.4 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 280.8 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   ECO start slew_violations 0
   ECO instances added 0 (0.00% of 34375, limit 5.0%) resized 0

The B0 DEF equals the A0 start byte for byte (``cmp``), and ``make
equiv-part-b0`` gives EQUIVALENT. (part_eco_03 added one cell because it
ran on its own extraction, which read +6.0 ps.)

The whole B0 run (``signoff run signoff/pf_part_b0.toml --record``, 4
jobs, 18 minutes) passed 27 checks, setup +98.1 ps and hold +6.1 ps among
them, and failed two:

::

   error run: frozen.start is the final layout itself
   error eco_added_pct: this run measured no figure cells_added

Sign-off does not compare a layout with an identical start, and so
measures no cells added. Both are ``tool:`` rows in ``signoff/pending``,
with the DEF comparison and the equivalence check standing in. ``make
views-part-b0`` wrote the views that the B0 top reads.
