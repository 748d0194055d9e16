top_place_01: first placement of the top
========================================

The top's netlist of run top_synth_01b (RTL b44a3bf, 50,748 standard cells,
18,569 flops, the partitions as black boxes) was taken through floorplan,
grid, pins, scan swap, global placement with scan stitching, repair and
detailed placement (``make place-top``). The partition is represented by the
abstract and slow view of its placed layout (part_place_01), 345.384 x 91.8
um. Timing is read at SS (0.63 V, 100 C) with the functional SDC: 35 ps
setup uncertainty, 5% derates, ideal clocks, wires estimated from placement.

Floorplan
---------

* Outline 421.416 x 841.320 um: west column 15.984, partition column
  345.384, east column 60.048 um; north and south strips 12.048 and 11.848 um;
  channels 11.880 um (11.744 um between u_part3 and u_part7). Core 1.08 um
  inside the die.
* Partitions u_part0 to u_part3 (R0) and u_part7 to u_part4 (MX) from the
  north. R0 copies have every pin on track; mirrored copies keep M5 and M6 on
  track and put all 180 M4 pins off the M4 tracks, since M4 and M6 cannot
  both be on track under MX.
* Pins: 1,016 north (M5), 1,016 south (M5), 2,992 east (M4 and M6
  alternating, over the middle 70% of the edge), 148 west (M4). The 32
  partition scan pins stand beside their partition's scan pins; the other
  116 west pins are centred on the die.
* M7: 2,195 of 6,585 tracks carry the fabric's blockage (every third, over
  the whole height), which leaves 4,390 tracks (66.7%).
* Grid: M1/M2 rails, M5/M6 straps over the top's rows, M7 single-width
  straps (VDD and VSS every 5.76 um, each between two reserved tracks), M8
  straps 1.6 um every 10.8 um, and M9 straps only under the bump pads, four
  of 1.6 um under each 16 um pad of its own rail. The partitions' M6 pins
  take 1,020 V6 stacks a net from the M7 straps.

Placement
---------

The east units (arbiter, broadcast, response merge, crossbar) stand
together in a region at mid-height of the east column, because each of
them joins every slice to every partition in one cycle. Registers wired to
one slice's ports stand in a 12 um lane beside that slice's pins, with the
logic between the port and the register. Probe issue K stands in the strip
beside core K's back-probe pins, and the register units in the west
column. Logic cells of the flattened netlist, and buffers from repair, join
a region through their connections.

Each core wire that crosses partitions gets a repeater (BUFx6f) in every
channel it reaches, under its pin, and the runs between channels are kept
on M7. Without them, repair split the runs by length and legalizing moved
its buffers off the partitions into the east column.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells / taps / feedthrough repeaters
     - 81,547 / 17,264 / 3,060
   * - standard cell area
     - 13,804.6 um2
   * - SLVT share of cells
     - 17.8%
   * - scan flops / plain flops / clock gates
     - 18,567 / 2 (synchronizer first stages) / 121
   * - scan chains 16 / 17
     - 9,733 / 8,834 flops
   * - setup WNS / TNS at SS, placed
     - -143.7 ps / -2,779.8 ps (102 endpoints)
   * - the same with the repair settings proposed for tools/
     - -111.1 ps / -817.4 ps (13 endpoints)
   * - cell use of the east region at the floorplan / of the west column,
       strips and channels placed
     - 50% / 14%, 24%, 1 to 4%
   * - global route of the placement, vertical demand in the east column
     - mean 51%, 95th percentile 134%, worst 241%
   * - global route, horizontal demand in the channels
     - 95th percentile 5 to 55%, worst 134% at the east ends
   * - global route, M7 demand over the partitions
     - 95th percentile at most 51%, worst 168% beside the east column

The failing endpoints, by start and end::

    l3sK_vic_ready -> u_vic_xbar     33 endpoints   -143.7 ps
    u_vic_xbar     -> u_vic_xbar     15 endpoints   -108.3 ps
    u_part4        -> u_lk_arb        1 endpoint     -60.8 ps
    u_part4        -> u_vic_xbar     53 endpoints    -44.4 ps

The worst path takes a slice's ready from its pin to the crossbar's control
at mid-height and through 11 more levels to the slot and head state; the
second runs 28 levels from a slice's current source to the slot flags. Both
are single-cycle paths of the crossbar's RTL; a register on each slice's
ready and a grant computed a cycle ahead would take them off the clock. The
global route shows the same unit: its 8 x 300 input and 8 x 300 output
wires meet in the east column at mid-height, where the column has about
3,500 vertical tracks.

The M7 reservation check (``make check-top-m7``) passes on the placed DEF and
fails, as it must, on a copy without one blockage and on a copy with an M7
strap on a reserved track. The feed-point generator fails on a bump plan
that puts one rail's pad over the other rail's straps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - units fenced by name only; the scan swap lost the flops' clocks, so
       register paths went untimed
     - -261.5
     - -1,121.7
   * - clocks kept, partition scan pins beside the partitions
     - -1,089.1
     - -1,689,465
   * - crossbar alone at mid-height, the other east units above and below
     - -1,923.7
     - -451,356
   * - all east units together at mid-height
     - -395.2
     - -115,065
   * - crossing wires kept to their channel repeaters
     - -395.0
     - -112,410
   * - setup repair after legalization
     - -362.5
     - -38,693
   * - slice port registers in lanes beside their pins
     - -136.6
     - -4,197
   * - logic between a slice's ports and its registers in the lane
     - -132.9
     - -4,735
   * - slice pins over the middle 70% of the edge, reset distribution
       registers with their loads
     - -143.7
     - -2,780

Not checked
-----------

* Hold, the clock tree, detailed routing, drop and the shift mode were not
  run. The global route ran ahead of the clock tree, with the clock as one
  net.
* The early sign-off run on the placed DEF (``signoff run signoff/pf_top.toml
  --early``) could not read the DEF: the configuration names no LEF for
  pf_part yet, so every check after lock failed with ODB-0158. With the
  partition's LEF and slow view added in a trial copy of the configuration,
  placement, exceptions and constrained passed, and sdc failed only because
  the partition then had a single (typical) view.
* The partition's views come from its placement, not its routed layout.
