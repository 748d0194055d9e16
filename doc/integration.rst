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
* A beat once offered stays offered, with the same address, dirty and data,
  until it is accepted.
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
* A slice may hold ``l3sJ_vic_ready`` at 0 for any time. Lines for a
  stalled slice wait. While two or more slices are stalled, or a core's
  in-flight entries are full, its lines for other slices may also wait.

Resets
------

* ``rst_n`` is asserted only together with the cores' and slices' interface
  resets, for at least four cycles. The block drops every accepted transfer
  and the neighbours expect none of them, and credits return to their reset
  count on both sides.
* ``reg_rst_n`` may be asserted alone, and is asserted for at least four
  cycles. Core traffic goes on.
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
* After scan both domains must be reset, with ``rst_n`` and
  ``reg_rst_n``. ``rst_n`` sweeps the tag macros again.

Hand-off views
==============

``make handoff`` collects the views of each level and revision into one
folder under ``build/handoff``: ``pf_part_a0``, ``pf_part_b0``,
``pf_top_a0`` and ``pf_top_b0``. None of them is committed. Every file comes
from the level's routed layout and its whole sign-off run, and the target
refuses a layout whose DEF or GDS that run did not read. The folder of the
sign-off runs is ``HANDOFF_RUNS`` (``build/signoff`` unless given). The
views themselves are written beforehand by ``make views-part``,
``views-top`` and ``abstract-top``, and by their B0 twins ``views-part-b0``,
``views-top-b0`` and ``abstract-top-b0``. ``make signoff`` runs all of
these in order.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source and corner
     - checked by ``make handoff``
     - not checked there
   * - GDS
     - ``LEVEL.gds``
     - the layout's GDS; the top's with the partition merged
     - its SHA-256 is among the inputs of the level's sign-off run
     - DRC and LVS, which only that run judges; its verdict is printed
   * - LEF abstract
     - ``LEVEL.lef``
     - the partition's with each M6 supply strap in pieces of 2.7 um; the
       top's with the reserved M7 tracks open
     - nothing
     - pins and obstructions against the GDS; the M7 reservation of the
       top's abstract is checked by ``make layout-checks`` for A0 only
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one session a corner (SS, TT, FF) with the sign-off run's SPEF of
       that corner and the functional constraints without
       ``set_driving_cell``
     - nothing; when the views are written, their target checks that the
       run read the layout's DEF
     - the models against flat timing; the shift mode, which has no model
   * - netlist
     - ``LEVEL.v``
     - the netlist that the sign-off run exported from the DEF
     - it reads and links in the SDC check below
     - equivalence, which the sign-off run judges
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off run's extraction of each corner; ASAP7 has one set of
       RC rules, so the three files are the same extraction
     - nothing
     - nothing
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints of the revision, written out resolved by the
       timer at SS with the netlist, the kit's Liberty, the partition's slow
       view at the top, and the SS SPEF
     - it sources no other file; in a session with the hand-off netlists
       (the top's with the partition's) and the kit's SS Liberty alone, it
       reads with no warning or error and no unmatched object, and
       ``check_setup`` finds there exactly what it finds with the project's
       constraints of the mode
     - that it times exactly as the project's constraints do; reading with
       the TT and FF Liberty

``SHA256SUMS`` in each folder lists the views, and ``logs/`` holds the
sessions that wrote and read the SDC files.

The project's constraints take their port budgets from the mean clock
arrival at the registers, through a procedure file of the sign-off command. The
hand-off SDC carries the result instead, as ``-reference_pin`` on each port
delay: the clock pin of the register nearest the mean arrival at SS. Every
other value is as the constraints give it. The written reasons for the
timing exceptions stand in the project's constraints, since the written
file carries no comments. ``check_setup`` finds
nothing on the partition. On the top it lists the two reset inputs, which
have a delay bound and no input delay, the 19 unread AXI4-Lite write
inputs and the first stages of the two reset synchronizers, as with the
project's constraints. The check session uses the layout checks' timer, because plain OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, and so leaves the gated
registers of the shift mode untimed. ``make test-handoff-sdc`` sees the
check fail on two copies of the partition's functional SDC, one with a port
load on a port that does not exist and one that sources a file.

The top's Liberty views were written from the router's own extraction up
to top_route_05. From its whole sign-off run's SPEF they give a mean clock
arrival at the top's registers of 530.4 ps at SS, 406.2 ps at TT and
334.7 ps at FF.

We built ``pf_part_a0`` and ``pf_part_b0`` from the whole sign-off runs of
part_route_07 and part_eco_02 on the rebuilt layouts of commit f3623a3,
and every SDC of both passed the check. ``pf_top_a0`` and ``pf_top_b0``
wait for the whole sign-off runs of the top and of its B0.
