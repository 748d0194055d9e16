top_eco_04: B0 of top_route_13
==============================

``make eco-top`` (4 threads) on the closed A0 database of top_route_13,
with the B0 partition's views (part_eco_06), then ``make gds-top-b0`` and,
after each round, a run of sign-off's parasitics, slack and electrical
checks alone on its DEF (``make retime-top-b0`` with those checks, 3 jobs
after the first round and 6 after the second, about 43 minutes each beside the
A0 whole run), whose parasitics the next round (``make eco-top-round2``)
read. The first round read its own extraction, because the A0 whole run
had not yet ended. Each round ended EQUIVALENT to the A0 netlist (``make
equiv-top-b0``, mode strict) and moved none of A0's cells.

.. list-table::
   :header-rows: 1

   * - round
     - parasitics read
     - cells added, resized
     - sign-off's timing checks after the round
   * - 1
     - its own extraction
     - 1,454, 478
     - setup +4.8 ps at SS, hold -2.7 ps at FF (62 endpoints, into the
       crossbar's line slots from ``u_part2``); 72 pins over 120 ps at SS,
       worst 165.1 ps at ``load_slew574252/A``
   * - 2
     - round 1's timing run
     - 701, 153
     - setup +7.6 ps at SS, hold +5.8 ps at FF; electrical 13 of 13, worst
       117.3 ps at ``feed_u_part4_vic_data_43_0/A`` against 120

The two rounds add 2,155 cells, 1.48% of A0's 145,459 (the specification
allows 5%). The worst setup path is A0's own, ``l3s0_vic_ready`` to
``u_vic_xbar.credits[0][1]``.

In the first round, the second pass's routing left three crossbar output
registers of bit 199 (``u_vic_xbar.g_out[0].data_n[199]`` and those of
outputs 3 and 1) at -72.3, -34.0 and -27.2 ps in the ECO's own extraction,
after a detailed route that took five tries to end clean; the third pass
repaired them (-0.7 ps estimated), and sign-off's timing of the round's
result reads +4.8 ps. The cause in the second pass's routing was not looked
into further.

The excerpt of the last timing run is ``runs/excerpts/pf_top_b0_timing.txt``.
No whole B0 run of the top was made: it takes about three and a half hours
here, and it could not run beside the A0 whole run, whose main process
holds 14 GB of the machine's 47 (two earlier B0 runs beside an A0 run were
stopped by the memory limit, top_eco_01).

The grid is unchanged (``make grid-top-b0``, GRID PASS), the scan chains
shift exactly and no control output is unknown after reset in the routed B0
netlist (``make scan-top-b0 xreset-top-b0``, checks_08), and ``make
abstract-top-b0`` wrote the B0 abstract. The B0 top's ratios and flat
timing read its whole run and were not run.
