top_route_11: the top on e10be6d, set aside
===========================================

The first repair of the core-reset edges (e10be6d) changed one register's
input in ``pf_reset``. The top was synthesized again and laid out with the
flow of top_route_10 (``make place-top`` with TOP_CORES 8 and again with 7,
which gave the same placement, then the later stages with 8).

The new netlist differs throughout, not only at the reset: synthesis
reported -127.1 ps of worst slack against -74.1 ps for e3eb055, and 71,818
logic cells against 72,084. Placement then packed the crossbar's output
multiplexers against the west side of the east region, and global routing
overflowed on M2 and M3 there, between the east units and the slot bands
of ``u_part3`` and ``u_part7`` (x 360 to 480 um, y 400 to 500 um).

.. list-table::
   :header-rows: 1

   * - stage
     - e3eb055 (top_route_10's netlist, laid out again)
     - e10be6d
   * - placed, setup at SS
     - -343.2 ps
     - -77.2 ps
   * - after the tree
     - -78.2 ps
     - -6.5 ps
   * - global route overflow
     - 1,763 tracks
     - 12,103 tracks (tightest 121% at 398, 453 um)
   * - routed repair, router's extraction
     - -2.2 ps (top_route_09)
     - -49.6 ps
   * - final repair on sign-off's parasitics
     - +9.2 ps at its start (top_route_10)
     - -54.0 ps at its start, -54.9 ps after three passes

The worst paths run from ``l3sJ_vic_ready`` into the crossbar's slice offer
registers (``u_vic_xbar.offer_slice``); the repairs could not recover them
on the congested wires. Two placement trials on this netlist, judged at
global route, did not help: slot bands at 40% density instead of 50% left
10,614 tracks of overflow and -58.8 ps after the tree, and the east region
at 10% instead of 15% gave 50,599 tracks and -271.3 ps.

The repair that stands (dd38b7b) reaches the same reset edges in the
partition instead, and leaves the top's RTL as it was; its netlist is
identical to that of e3eb055 (``cmp``). The layout is top_route_12.

This run also first used the final repair's port-skew step and met a
placement check failure in the repair's second pass (a resized cell
overlapping a neighbour put back in its place), which 9e1615f mends.
