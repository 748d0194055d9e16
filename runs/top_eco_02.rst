top_eco_02: B0 of top_route_10
==============================

``make eco-top`` (5 threads) on the A0 database of top_route_10, with the
B0 partition's views (part_eco_04), then ``make gds-top-b0``, a run of
sign-off's parasitics, slack and electrical checks alone on the first
round's DEF (``build/signoff/pf_top_b0_timing``, 3 jobs), and ``make
eco-top-round2`` on that run's parasitics.

First round, on its own extraction (the A0 whole run had not ended):

::

   ECO start fast setup_wns_ps 232.0 setup_tns_ps 0.0 hold_wns_ps -1.8 hold_tns_ps -504.7
   ECO start slew_violations 569
   ECO routed_pass1 slow setup_wns_ps -33.8 setup_tns_ps -124.4 hold_wns_ps 20.8 hold_tns_ps 0.0
   ECO routed_pass1 slew_violations 49
   ECO routed_pass2 slow setup_wns_ps 2.5 setup_tns_ps 0.0 hold_wns_ps 20.8 hold_tns_ps 0.0
   ECO routed_pass2 slew_violations 5
   ECO instances added 2875 (1.92% of 149475, limit 5.0%) resized 812

Equal to A0 (``make equiv-top-b0``, EQUIVALENT). Sign-off's timing checks
on it: slack 36 of 36 (setup +6.0 ps at SS, hold +3.5 ps at FF), and
electrical failed with 80 pins over 120 ps at SS (worst 146.2 ps at
``feed_u_part1_vic_data_68_0/A``), all at inputs of feedthrough repeaters
and the buffers after them.

Second round, on those parasitics:

::

   ECO start slow setup_wns_ps 6.2 setup_tns_ps 0.0 hold_wns_ps 20.8 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 228.0 setup_tns_ps 0.0 hold_wns_ps 3.5 hold_tns_ps 0.0
   ECO start slew_violations 80
   ECO routed_pass1 slow setup_wns_ps -1.9 setup_tns_ps -1.9 hold_wns_ps 20.8 hold_tns_ps 0.0
   ECO routed_pass2 slow setup_wns_ps 2.5 setup_tns_ps 0.0 hold_wns_ps 20.8 hold_tns_ps 0.0
   ECO routed_pass2 fast setup_wns_ps 231.0 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   ECO routed_pass2 slew_violations 0
   ECO instances added 292 (0.19% of 152350, limit 5.0%) resized 193

Equal to A0 again (EQUIVALENT). The two rounds add 3,167 cells, 2.12% of
A0's 149,475, and move none of A0's.

Sign-off's parasitics, slack and electrical checks alone on the second
round's DEF (``build/signoff/pf_top_b0_timing2``, 3 jobs,
``runs/excerpts/pf_top_b0_timing.txt``): slack 36 of 36 (setup +12.2 ps at
SS, hold +5.8 ps at FF), electrical 11 of 13, with 3 pins over 120 ps at
SS (worst 126.3 ps at ``_088970_/A1``, then ``_088970_/C`` at 123.4 ps).
No whole B0 run of the top was made.
