Layout pictures
===============

The pictures here are drawn by ``make picture-part`` and ``make
pictures-top`` from the placed DEF of each level and committed with it. The
partition's show run part_place_01 and the top's run top_place_02.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pf_part_placed.png``
     - placed partition: the tag row of four banks in the west, each pair
       around its pin channel, the in-flight table and intake in the middle
       of the east logic, the victim buffer in the south-east
   * - ``pf_part_density.png``
     - placement density of the same run, macros counted as full
   * - ``pf_top_place.png``
     - placed top of run top_place_02: the column of eight partitions, the
       east units at mid-height of the 80 um east column, the probe queues
       in the north and south strips
   * - ``pf_top_grid.png``
     - the top's power grid of the same run
