top_place_02: a wider east column
=================================

Run top_place_01 missed the placed setup target by 85 ps, and its global
route asked up to 241% of the east column's vertical tracks where the
crossbar's buses meet. The east column holds the arbiter, the crossbar and
the slice port registers, about 35,000 of the top's 50,000 cells, where the
plan had sized it for a top of 16,000. We widened it from 60 to 80 um and let
the north and south strips take the height that keeps the outline at 2:1.
Netlist, partition views, constraints and every other setting are those of
top_place_01.

Floorplan
---------

* Outline 441.396 x 882.900 um (2.0003:1): west column 15.984, partition
  column 345.384, east column 80.028 um; strips 32.700 (north) and 32.648 um
  (south); channels 11.880 um.
* The east units' region is 63.6 x 180.4 um at mid-height (263 um tall in
  top_place_01), and the slice pins span the middle 70% of the east edge
  (132 to 750 um).
* M7: 2,299 of 6,897 tracks reserved, 4,598 usable (66.7%).
* Bump pads on the larger outline: 153 VDD and 136 VSS, 4,624 feed points in
  ``flow/pf_top/power_sources.toml``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_01
     - top_place_02
   * - outline (um)
     - 421.4 x 841.3
     - 441.4 x 882.9
   * - setup WNS / TNS at SS, placed
     - -143.7 / -2,779.8 ps
     - +66.2 / 0 ps
   * - standard cells / cell area
     - 81,547 / 13,804.6 um2
     - 81,512 / 14,180.2 um2
   * - SLVT share of cells
     - 17.8%
     - 15.8%
   * - east column vertical demand, mean / 95th percentile / worst
     - 51% / 134% / 241%
     - 35% / 107% / 181%
   * - gcell edges short of free tracks (global route)
     - 58,762
     - 5,470
   * - tracks over 115% of capacity (global route)
     - 344,821
     - 66,609

The worst placed path is still the crossbar's: a slice's ready to the
state of a partition head::

    l3s4_vic_ready -> u_vic_xbar.head_busy[7]   +66.2 ps
    u_part1        -> u_vic_xbar                +73.2 ps
    u_part4        -> u_vic_xbar                +74.9 ps

The shorter crossbar region brought the slot, head and grant logic closer
together, and the wider column gave its buses a third more vertical tracks.
The global route still overflows beside the partitions' east pins at
mid-height (up to 281% near 358, 448 um), where the l3v buses of u_part3 and
u_part7 enter the crossbar region, so detailed routing is not expected to
close without a change there.

The M7 reservation check passes on this placement, and the channel report
gives the strips 9% cell use and the channels 1 to 4%.

Not checked
-----------

* Hold, the clock tree, detailed routing, drop and the shift mode were not
  run; the global route ran ahead of the clock tree.
* The 80 um east column departs from the plan's 60 um and makes the outline
  10% larger; the plan's floorplan section still gives 422 x 844 um.
* The early sign-off run with the project's configuration still stops at
  reading the DEF, since the configuration names no LEF for pf_part.
