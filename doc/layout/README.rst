Layout pictures
===============

The pictures here are drawn by ``make picture-part`` from the placed
partition's DEF and committed with it. They show run part_place_01.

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
