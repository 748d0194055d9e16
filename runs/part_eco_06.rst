part_eco_06: B0 of part_route_10
================================

``make eco-part`` (4 threads) on part_route_10, with the parasitics of
sign-off's run on its final DEF. Under B0's 10 ps of hold uncertainty they
give +4.1 ps at FF, under the ECO's 6 ps margin, so the script repaired
hold:

::

   ECO start slow setup_wns_ps 101.2 setup_tns_ps 0.0 hold_wns_ps 22.3 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 285.6 setup_tns_ps 0.0 hold_wns_ps 4.1 hold_tns_ps 0.0
   ECO cells added 1 resized 1 moved 0 removed 0 put_back 0 nets_rerouted 4

The B0 netlist is equal to A0's (``make equiv-part-b0``, EQUIVALENT, mode
strict), and the grid is unchanged (``make grid-part-b0``, GRID PASS:
115,867 special wires and vias before and after).

The whole B0 run (``signoff run signoff/pf_part_b0.toml --record``, 4 jobs)
gave SIGNOFF PASS with 29 checks: setup +104.5 ps at SS, hold +6.0 ps at
FF, none of A0's cells moved, 0.003% of cells added
(``runs/excerpts/pf_part_b0_signoff.txt``). A first whole run failed design
(13 bench runs against the specification's 12, before the hold tests joined
existing entries in 7de0d4f) and record (part_eco_05's figures).
``make views-part-b0`` wrote the views that the B0 top reads, and ``make
handoff-pf_part_a0 handoff-pf_part_b0`` built both partition hand-off
folders from these runs.
