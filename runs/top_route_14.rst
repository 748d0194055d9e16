top_route_14: the top on part_route_11's views (stopped in the final repair)
===========================================================================

The partition was laid out again (part_route_11) so that no clock-path pin
is over 80 ps, and its views moved by about a picosecond (mean clock
arrival 198.8 / 149.6 / 122.3 ps against 197.6 / 148.7 / 121.5). The top
was laid out again on them, from the same RTL (ed86bb2), constraints and
flow as top_route_13, on commit cdf3aa6. It did not reach a final
database: the final repair stops. The top's figures elsewhere remain those
of top_route_13, on part_route_10's views.

Steps
-----

``make synth-top`` (71,917 logic cells, as before), ``make place-top`` with
TOP_CORES 7, ``make cts-top grt-top route-top final-top`` with 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_13
     - top_route_14
   * - placed, setup at SS
     - -61.8 ps
     - -158.0 ps (``l3s0_vic_ready`` into ``u_vic_xbar.offer_slice[0][2]``)
   * - after the tree (tree step's estimate)
     - -71.5 ps, hold +9.4 ps
     - +3.3 ps, hold +9.9 ps; regions balanced to 531 to 545 ps at SS
   * - final repair, start (router's extraction)
     - not kept
     - setup -21.1 ps at SS, hold +9.9 ps at FF, 16 transition misses
   * - final repair, first pass
     - passed
     - 7 clock buffers added for clock-net transition misses, 46 port-skew
       and 4 setup-skew buffers; +0.4 ps / +3.2 ps before routing; after
       routing, hold -37.1 ps at FF on 20,451 ends (total -362.7 ns)
   * - final repair, second pass
     - passed
     - stopped: three cells of the start (``rebuffer501675``,
       ``rebuffer524924``, ``hold565255``) left a row up over other cells
       after 302 unchanged cells were put back (DPL-0033)

Cause of the hold misses
------------------------

All but three of the 20,451 ends are crossbar registers fed by the
partitions' ``l3v_*`` outputs (1,940 to 2,756 from each partition). The
worst (``u_part4/l3v_addr[36]`` into ``u_vic_xbar.g_part[4].g_slot[0]``)
has its capturing clock through three of the first pass's clock buffers in
a row on the east region's tree (``eco_clock_slew614175``, ``614179``,
``614177``, 14 to 26 ps each), so that the crossbar register is clocked at
463.9 ps at FF against the partition's 188.7 ps pin and 215.3 ps clock to
output. The east tree's own buffers drive long nets there (62.3 and 58.5
ps for two of its stages at FF), which is where the transition misses
were. The mean clock arrival of the port registers moved from 565.7 to
594.8 ps at SS between the estimate and the routed extraction.

Two changes to the ECO were tried on this layout and not kept, since each
ended in another of its stops:

* legalizing the three cells off their rows once more with the new cells:
  the second pass then added 8,195 cells for hold, over the bound of 7,328
  (5%, FLW-0960);
* sizing up the tree's own clock buffers (to BUFx24) instead of adding a
  buffer behind them: 2,808 cells added, 375 resized, 140 moved, and the
  run stopped on two cells of the start that legalization had moved
  (FLW-0962).

What this leaves open
---------------------

The top is not laid out on the current partition. Its clock tree on the
east region needs its transition misses mended where the tree is built,
without stages added after it; that was not done. The own transition
check (``make transition-top``) has not been run on any top layout, so the
top's clock-path transitions against 80 ps are not measured.
