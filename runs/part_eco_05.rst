part_eco_05: B0 of part_route_09
================================

``make eco-part`` (4 threads) on part_route_09, with the parasitics of
sign-off's parasitics check on its final DEF. Under B0's 10 ps of hold
uncertainty they give +5.8 ps at FF, under the ECO's 6 ps margin, so the
script repaired hold:

::

   ECO start slow setup_wns_ps 103.2 setup_tns_ps 0.0 hold_wns_ps 28.5 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 281.7 setup_tns_ps 0.0 hold_wns_ps 5.8 hold_tns_ps 0.0
   ECO start slew_violations 0
   ECO cells added 3 resized 1 moved 0 removed 0 put_back 0 nets_rerouted 8

The B0 netlist is equal to A0's (``make equiv-part-b0``, EQUIVALENT), and
the grid is unchanged (``make grid-part-b0``, GRID PASS).

The whole B0 run (``signoff run signoff/pf_part_b0.toml --record``, 3
jobs, beside the top's whole run) gave SIGNOFF PASS with 29 checks:
setup +103.5 ps at SS, hold +6.4 ps at FF, frozen 7 of 7 (none of A0's
cells moved), goals 4 of 4 with 0.009% of cells added
(``runs/excerpts/pf_part_b0_signoff.txt``). A first whole run without
``--record`` had failed only the record check, on the figures of
part_eco_04 in ``runs/signoff.csv``.

Since B0 now differs from A0, sign-off's frozen check runs, and the two
``tool:`` rows that part_eco_04 needed (an unchanged layout refused as its
own start) passed with a note in this run and were taken out of
``signoff/pending`` after it. ``make views-part-b0`` wrote the views that
the B0 top reads, from the first run's parasitics of the same DEF.
