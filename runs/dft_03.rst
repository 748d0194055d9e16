dft_03: scan shift and reset on the routed top of top_route_05
==============================================================

The scan and reset benches of dft_02 ran again, unchanged in method, on the
final netlist of top_route_05 (sha1 8b1a6efa), with the eight partition
instances linking the final netlist of part_route_06 (sha1 d2e3da53), by
``make scan-top xreset-top``. The same benches had passed on top_route_04.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - shift
     - reset
   * - top
     - 16 partition chains of 2,712, chains 16 and 17 of 9,007 and 8,617
     - 61,016
     - all 18 exact, 0 wrong, 0 unknown
     - 0 of 58 control outputs unknown; ports ready at R+261 (bound 264)

The top's own flops are split between its two chains by location, so the
lengths differ from top_route_02 (8,824 and 8,800) at the same total. The
partition was not run again, since its netlist is that of dft_02. The
benches' own tests were not run again here.
