checks_04: the project's layout checks on part_route_07 and top_route_07
========================================================================

``make layout-checks`` on the exports of the whole sign-off runs of
part_route_07 and top_route_07 (run folders linked side by side), 394 s:
4 checks pass, 2 fail. The partition's ratio and skew checks also ran on
their own before the top's run ended, with the same results.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing
     - PASS
     - setup +8.73 ps at SS, hold +8.43 ps at FF (functional mode); paths
       through the partitions' pins +17.58 ps setup and +19.84 ps hold; port
       paths +8.73 / +14.93 ps; shift mode +553.35 / +8.43 ps
   * - clock skew, partition
     - PASS
     - 44.7 ps over its registers, 20.3 ps over its SRAMs at SS
   * - clock skew, top
     - FAIL
     - the top's registers spread 111.2 ps at SS (131.6 ps on
       top_route_05); the partitions are clocked 44.1 to 64.9 ps ahead of
       the top's registers at SS and 51.1 to 59.3 ps at FF for five of
       them, beyond the 40 ps of their port budgets
   * - ratios, partition
     - PASS
     - SLVT 0.23% of cells, hold buffers 3.92% of cell area
   * - ratios, top
     - FAIL
     - SLVT 21.31% of cells; hold buffers 12.79% of cell area (38,119
       buffers: 19,713 BUFx2 and 18,403 BUFx4), over the 10% limit
   * - M7 reservation
     - PASS
     - all 2,403 reserved tracks blocked in the DEF and open in the
       abstract; 229,014 M7 shapes and 2,723 abstract shapes checked

Hold buffers
------------

top_route_05 used 6.89% of its cell area for hold buffers. The slot bands
put 20,480 slot data registers within a few microns of the partition pins
that load them, so the partition's clock-to-output no longer meets their
hold with wire delay to spare, and the tree step's hold repair inserted
27,256 buffers in one pass, with 9,974 more in a second. A trial that
freed the delay cells HB1xp67 to HB4xp67 from the tree step on, as the
partition's flow does, still took 11.09% of the cell area at the global
route (31,046 buffers at the tree step), and was not routed. The next
trials are a band set off from the partition's edge by the wire that the
hold needs, or slot registers clocked earlier than the partitions' output
registers; neither was tried.

Skew
----

The balance step aims each partition's clock pin at the top's aim less the
partition's longest clock path in its slow view (244.4 ps), while the
views put the partition's registers at a mean of 203.8 ps, so the
partitions stand about 40 ps ahead by construction. The top's registers
arrive at a mean of 570.9 ps in the flat design against the aim of 612.6
ps that the flow's tree step used. Flat timing passes, so the early
partitions cost no slack on this layout, but the port budgets of the
partition assume at most 40 ps. Not looked into further: the difference
between the tree step's estimate and sign-off's arrivals.

Register pairs that matter, at SS (skew is capture less launch):

.. list-table::
   :header-rows: 1

   * - pairs
     - skew (ps)
     - worst setup slack (ps)
   * - slice ports, in
     - -32.9 to +38.3
     - +8.7 (``l3s7_vic_ready`` to ``u_vic_xbar.credits[3][1]``)
   * - crossbar to slice port registers
     - -50.5 to +59.5
     - +75.3
   * - arbiter to broadcast
     - -11.5 to +26.2
     - +103.8
   * - broadcast to partition pins
     - -86.5 to -21.2
     - +212.6
   * - core ports north, in
     - -75.7 to -41.2
     - +70.0
