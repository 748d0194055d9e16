top_eco_03: B0 of top_route_12
==============================

``make eco-top`` (4 threads) on the A0 database of top_route_12, with the
B0 partition's views (part_eco_05), then ``make gds-top-b0`` and, after
each round, a run of sign-off's parasitics, slack and electrical checks
alone on its DEF (``make retime-top-b0`` with those checks, 3 jobs, about
23 minutes each), whose parasitics the next round (``make eco-top-round2``)
read. Each round ended EQUIVALENT to the A0 netlist (``make
equiv-top-b0``) and moved none of A0's cells.

.. list-table::
   :header-rows: 1

   * - round
     - parasitics read
     - cells added, resized
     - sign-off's timing checks after the round
   * - 1
     - its own extraction (the A0 whole run had not read this DEF)
     - 2,703, 546
     - setup -0.6 ps at SS (1 endpoint), hold +2.6 ps at FF; 70 pins over 120 ps at
       SS, worst 137.9 ps at ``feed_u_part3_vic_data_68_0/A``
   * - 2
     - round 1's timing run
     - 304, 182
     - setup -0.2 ps at SS (1 endpoint), hold +6.0 ps at FF; 1 pin over,
       120.1 ps at ``feed_u_part4_vic_addr_4_0/A``
   * - 3
     - round 2's timing run
     - 1, 1
     - setup -0.2 ps at SS (the same endpoint), hold +6.0 ps at FF;
       electrical 13 of 13

The three rounds add 3,008 cells, 2.10% of A0's 142,906. The only
setup miss is A0's own: ``l3s7_vic_ready`` to
``u_vic_xbar.offer_slice[4][0]``, which no round could size without moving
a cell. The excerpt of the last timing run is
``runs/excerpts/pf_top_b0_timing.txt``. No whole B0 run of the top was
made. The grid is unchanged (``make grid-top-b0``, GRID PASS); the B0
top's other own checks (ratios, scan, four-state reset,
flat timing) were not run on this layout.
