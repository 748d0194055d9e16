Layout pictures
===============

The pictures here are drawn from the DEF of each level and committed with
it: ``make picture-part`` and ``make pictures-top`` from the placed DEF,
``make picture-part-routed`` and ``make pictures-top-routed`` from the
routed one. Each row names its run.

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
   * - ``pf_part_routed.png``
     - routed partition of run part_route_11, the layout that passes its
       whole sign-off run
   * - ``pf_top_routed.png``
     - routed top of run top_route_14 (with its closing repair) with the
       partitions as blocks and their M7 crossings, routing clean
   * - ``pf_top_routed_detail.png``
     - the east column of the same run at mid-height, where the middle
       channel meets it, with the free strip beside the partitions
