dft_04: scan shift and four-state reset on part_route_07 and top_route_07
=========================================================================

``make scan-part xreset-part`` on the final netlist of part_route_07, and
``make scan-top xreset-top`` on the final netlist of top_route_07 with that
partition's netlist in its eight instances, in the simulator of tools/.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - chains, each shifting exactly
     - 2 of 2 (2,712 flops each)
     - 18 of 18: 16 in the partitions (2,712 each) and 2 of the top's own
       (15,644 and 15,620)
   * - scan flops on chains
     - 5,424 of 5,424
     - 74,656 of 74,656 (61,016 on top_route_05)
   * - control outputs unknown after reset
     - 0 of 15
     - 0 of 58
   * - ports ready after the tag sweep
     - edge 256 (bound 256)
     - edge 261 (bound 264)

The top's own flops grew by 13,640 with the crossbar's five slots, so its
two chains are 5.8 times as long as a partition's. At the 100 MHz shift
clock one load takes 156 us, which the specification does not bound.
