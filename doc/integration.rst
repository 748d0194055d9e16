=============================
Ikaria-PF integration notes
=============================

Ikaria-PF is a hardened block of about 441.4 x 882.9 um (top_place_02, an estimate until RTL freeze),
taller than wide, that sits with the cores' L2 controllers to its north and
south, the eight L3 slices to its east and the register master to its
west. Cores 0 to 3 connect on
the north edge, cores 4 to 7 on the south edge, the slices on the east edge,
and the registers, clock, reset and scan on the west edge. Signals are
described in *Ikaria-PF ports, registers and timing*, and the floorplan and
clocking in *Ikaria-PF design plan*. These notes give what the neighbouring
blocks and the chip's floorplan must keep.

Port rules
==========

The block's visibility rules hold only if its neighbours keep the rules
below. The testbench drives the ports by the same rules.

Cores
-----

* A core presents the victim of a valid line no later than the fill notice
  that displaces that line. The block moves no notice to the tag update
  while the core has a victim beat presented and not accepted.
* A core sends no install notice of a line while its own victim of that
  line waits at the port.
* A core sends a line's install notice with its miss request, before the L3
  can hand it the line.
* A core sends a notice only while it holds a credit. After a core-domain
  reset it holds none, and the block returns eight, one a cycle, once the
  tag sweep ends.
* A victim is four beats with address and dirty held for all four, and a
  core does not interleave lines. Gaps between beats are allowed.
* A core may hold ``coreK_bp_ready`` at 0 for any time. Its back-probes
  then wait in its queue, and the block stops accepting lookups once that
  queue cannot take every lookup in flight.

L3 slices
---------

* Lookups use valid and ready. Each slice port has a two-entry input
  buffer and holds ``l3sJ_lk_ready`` at 1 while it has room. The block
  broadcasts one lookup a cycle over all slices, answers a slice's lookups
  in the order they were accepted, and returns each lookup's id in its
  response.
* A slice names in ``l3sJ_lk_src`` the core whose miss the lookup serves.
  That core is never back-probed by the lookup, and its in-flight bit is
  still reported.
* A response (``l3sJ_lr_valid``) has no ready. The slice takes it in any
  cycle, one for every lookup accepted.
* A slice may hold ``l3sJ_vic_ready`` at 0 for any time. Only lines for
  that slice wait.

Resets
------

* ``rst_n`` is asserted only together with the cores' and slices' interface
  resets, for at least four cycles. The block drops every accepted transfer
  and the neighbours expect none of them, and credits return to their reset
  count on both sides.
* ``reg_rst_n`` may be asserted alone. Core traffic goes on.
* The ports accept again at most 264 cycles after the first edge at which
  the ``rst_n`` synchronizer samples 1.

Pin order
=========

Pins are grouped by interface in the order that the neighbours use. Along
every edge the pins are listed in the direction in which bus bits ascend,
west to east on the north and south edges and south to north on the east
and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - groups, in order along the edge
     - span
   * - north
     - M5
     - core 0 westmost, then cores 1, 2 and 3
     - over the partition column
   * - south
     - M5
     - core 4 westmost, then cores 5, 6 and 7
     - over the partition column
   * - east
     - M4, M6 alternating
     - slice 7 southmost up to slice 0 northmost
     - the middle 70% of the edge
   * - west
     - M4
     - scan and test, then clock and reset, then AXI4-Lite, from the south
     - centred on the edge, 2 um apart, except the partitions' scan pins

Within a core's group the ports follow each other as ``vic_valid``,
``vic_ready``, ``vic_addr``, ``vic_dirty``, ``vic_data``, ``fill_valid``,
``fill_set``, ``fill_way``, ``fill_tag``, ``fill_install``,
``fill_credit``, ``bp_valid``, ``bp_ready``, ``bp_addr`` and ``bp_perr``.
Within a slice's group they follow as ``lk_valid``, ``lk_ready``,
``lk_addr``, ``lk_id``, ``lk_src``, ``lr_valid``, ``lr_id``, ``lr_probed``,
``lr_inflight``, ``vic_valid``, ``vic_ready``, ``vic_addr``, ``vic_dirty``,
``vic_src``, ``vic_data`` and ``vic_last``. The west edge holds
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, then ``clk``,
``rst_n``, ``reg_rst_n``, ``reg_phase``, then the write address, write
data, write response, read address and read data channels. Each group
shares its edge's span in proportion to its pins, with a 2 um gap between
groups, and its pins are spread evenly over its share.

The 32 scan pins of the partitions' chains (``scan_in[15:0]`` and
``scan_out[15:0]``) stand on the west edge beside their partition's row
instead, because they carry the core ports' budget, and the other 116 west
pins are centred. Every partition row stands unmirrored, because a
mirrored copy's 180 M4 pins lie 8 nm off the top's M4 tracks, where no wire
may run (top_route_01).

The order is generated from the top's port list by
``scripts/top_pin_order.py``, which also checks the pin count of each edge.

Power and bumps
===============

* Both rails come from the chiplet's micro-bumps on M9, each rail on its own
  50 um grid with 16 um pads. VDD pads are centred at (25 + 50i, 25 + 50j)
  um from the outline's south-west corner and VSS pads at (50 + 50i,
  50 + 50j) um, half a pitch away in both directions. The outline holds 136
  VDD and 128 VSS pads.
* Under each pad the block has four M9 straps of its own net. M8 spreads the
  current across the outline, and M7 straps between the reserved tracks
  carry it down to the partitions' M6 power pins.
* The static drop inside the block is at most 3% per rail, 0.5% inside a
  partition and 2.5% at the top, measured from the pads. The drop outside
  the pads belongs to the chiplet.
* The specification assumes 4 mW for each tag macro and 3 mW for each
  victim SRAM, 280 mW in all. The logic's power is not yet measured.

M7 reservation
==============

The chiplet's core-to-core fabric keeps one M7 track in three over the
whole outline. The block's reserved tracks are track 0 of its M7 grid and
every third after it, centred at x = 0.016 + 0.192n um from the outline's
west edge, since the grid starts at 0.016 um with a 0.064 um pitch. The
chiplet must use the same phase. In top_place_01 the blockages cover 2,195
of the 6,585 M7 tracks, and ``make check-top-m7`` checks a placed DEF for
them. The block places a routing blockage one
wire wide on each of those tracks over the full height, routes no signal,
strap or via on them, and its abstract leaves them free for the fabric.
The two tracks in between carry the block's own M7: core traffic north and
south over the partitions, and single-width power straps. M8 and M9 carry
power only.

Register clock and reg_phase
============================

The AXI4-Lite port runs on ``clk_reg``, 425 MHz, which the block makes from
``clk`` by a clock gate enabled every other cycle. ``reg_phase`` is a
``clk`` output that is high in the core cycle that ends with a rising edge
of ``clk_reg``. The register master derives its own 425 MHz clock from
``clk`` and aligns it to ``reg_phase``: the ``clk`` edge at the end of a
cycle with ``reg_phase`` high is a rising edge of both register clocks.
``reg_phase`` has the core ports' 470 ps budget, and the AXI4-Lite ports
have 1,180 ps against ``clk_reg``.

While the synchronized ``reg_rst_n`` is asserted, ``reg_phase`` stays 1 and
``clk_reg`` runs at the core clock's rate, so that every register of the
domain takes its synchronous reset. The register master ignores
``reg_phase`` during its own reset and aligns its divider once
``reg_phase`` alternates.

Scan
====

* ``scan_en``, ``test_mode``, ``scan_in[17:0]`` and ``scan_out[17:0]`` are
  on the west edge. Shift runs at 100 MHz on ``clk``, with the register
  clock gate forced on.
* Chains 2K and 2K+1 run through the partition of core K, and chains 16 and
  17 through the top's own flops. A partition chain holds 2,667 flops
  (part_place_01), and chains 16 and 17 hold 9,733 and 8,834 flops
  (top_place_01), so a load takes about 97 us at 100 MHz.
* In functional operation ``scan_en`` and ``test_mode`` are 0 and
  ``scan_out`` is not defined.
* After scan the core domain must be reset with ``rst_n``, which sweeps the
  tag macros again.

Hand-off views
==============

The Makefile builds the views below from the repository, and none of them
is committed. The partition's are built from its signed-off layout; the
top's come from a layout whose routing is not clean yet (top_route_01), so
they are working views, not the hand-off.

.. list-table::
   :header-rows: 1

   * - view
     - target and file
     - status
   * - partition GDS, LEF
     - ``make views-part``: ``build/part/pf_part.gds``, ``pf_part.lef``;
       the LEF gives each M6 supply strap in pieces of 2.7 um, so that a
       drop analysis spreads the partition's current along it
     - from part_route_06, SIGNOFF PASS
   * - partition Liberty at SS, TT and FF
     - ``make views-part``: ``build/part/pf_part_slow.lib``,
       ``pf_part_typical.lib``, ``pf_part_fast.lib``, each written with one
       corner loaded, from the sign-off parasitics and an SDC without
       driving cells
     - from part_route_06
   * - top GDS with the partitions merged
     - ``make gds-top``
     - from top_route_05, routed with no router violation
   * - top LEF, the M7 reservation left free
     - ``make abstract-top``: ``build/top/views/pf_top.lef``
     - from top_route_05; all 2,403 reserved tracks open
   * - top Liberty at SS, TT and FF
     - ``make views-top``: ``build/top/views/pf_top_slow.lib``,
       ``pf_top_typical.lib``, ``pf_top_fast.lib``, each with one corner
       loaded, from the router's own extraction
     - from top_route_05; not yet from sign-off's parasitics
   * - netlist and SPEF of both levels
     - the whole sign-off run of each level writes ``layout/final.v`` and
       ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef`` under
       ``build/signoff/NAME``
     - partition from part_route_06; top from top_route_05
   * - SDC
     - ``constraints/``, by level and mode (functional and shift)
     - in the repository
