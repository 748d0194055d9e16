part_eco_07: B0 of part_route_11
================================

``make eco-part`` (4 threads) on part_route_11, with the parasitics of
sign-off's whole run on its final DEF. Under B0's 10 ps of hold uncertainty
they give -1.9 ps at FF (the input-port paths of part_route_11), so the
script repaired hold:

::

   ECO start slow setup_wns_ps 101.4 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 278.2 setup_tns_ps 0.0 hold_wns_ps -1.9 hold_tns_ps -3.5
   ECO repaired fast setup_wns_ps 278.2 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0
   ECO cells added 22 resized 3 moved 0 removed 0 put_back 0 nets_rerouted 50

The router left the three M4 spacing markers of part_route_11 along the
supply straps over the macros, and no other. The B0 netlist is equal to
A0's (``make equiv-part-b0``, EQUIVALENT, mode strict), and the grid is
unchanged (``make grid-part-b0``, GRID PASS).

The whole B0 run (``signoff run signoff/pf_part_b0.toml --record``, 4 jobs,
about 30 minutes beside the top's layout) gave SIGNOFF PASS with 29 checks:
setup +103.3 ps at SS, hold +6.7 ps at FF, none of A0's cells moved and the
clock tree unchanged, 0.064% of cells added
(``runs/excerpts/pf_part_b0_signoff.txt``). ``make transition-part-b0``
passes all six sessions with the B0 modes' constraints: no pin over its
limit, the slowest clock edge 62.1 ps at SS. ``make views-part-b0`` wrote
the views that the B0 top reads.

Not run on this layout: the scan shift and four-state reset simulations of
the B0 netlist, and the hand-off folders.
