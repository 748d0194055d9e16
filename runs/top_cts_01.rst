top_cts_01: the top's clock tree
================================

The clock tree of the top was built on the placement of the top's netlist
(RTL 42b9463) in the final floorplan of top_route_01 (100 um east column,
unmirrored rows, placement density 0.40), with the routed partition's views
that read its sign-off parasitics (insertion delay 235.9 ps at the clock
pin's slew, slow corner), by ``make cts-top`` with 4 cores. Timing is read at SS for setup and FF for hold, with propagated
clocks and wires estimated from placement.

The tree as built
-----------------

The clock pin stands at mid-height of the west edge. A root buffer at the
pin feeds the west column's tap and a trunk of BUFx16f stations along the
channel between ``u_part3`` and ``u_part7``. Where the trunk passes the
partitions' clock pins (x = 198.4 um, on their north edges), a spine runs north and south on M7
with a station in every channel that a clock pin faces, and ends at the
taps of the north and south strips. The trunk ends at the tap of the east
units. Each partition pin has a tap of its own beside its station. The tree
builder makes only the trees below the four region taps and the 121 clock
gates, and the trunk is dont_touch.

A balance step then pads the taps with BUFx2 cells, one at a time, until the
mean arrival at every region's registers is within half a pad of the latest
region, and each partition pin arrives earlier by the partition's insertion
delay, read from the ``max_clock_tree_path`` arc of its slow Liberty.

What decided it
---------------

The trials below ran as scratch sessions on the placement of the earlier
netlist (RTL 5e93486), whose clock network is the same. The stock tree, with
the partitions' pins left out, reached the 17,447 registers through 19 levels, 563 to 678 ps late,
with 1,670 buffers, 80 mm of clock wire and up to 139 ps of slew at a
register. The registers lie in the west column, in both strips 880 um apart
and in the east column, and the builder found no trunk of its own.

With the trunk drawn, two faults remained:

* Given the tap nets and gate nets as its only nets, the builder did not
  balance the gated branches against the plain ones: the east registers
  ranged from 430 to 795 ps. Built without a net list, and stopped by the
  dont_touch trunk, it balances them (468 to 525 ps).
* The crossbar's leaf buffers stood at the die edge, up to 35 um from their
  registers, with 130 ps of slew. The placement's regions act as fences, and
  the buffers that the builder adds belong to no group, so they were kept
  out of the east region. The regions are now dropped before the tree, and
  every later step only legalizes in place. The slew fell to 51 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (scratch, 5e93486)
     - drawn trunk, balanced (8f70381)
   * - latency at the top's registers, min to max
     - 563.1 to 678.4 ps
     - 560.5 to 640.0 ps
   * - mean arrival, west / east / north / south taps
     - not balanced
     - 609.6 / 597.9 / 599.4 / 591.3 ps
   * - arrival at the partition pins
     - not built
     - 360.8 to 380.9 ps (aim 368.7)
   * - largest slew at a register
     - 139.2 ps
     - 50.4 ps
   * - setup WNS / TNS at SS after repair
     - n.r.
     - +10.5 / 0 ps
   * - hold WNS at FF after repair (10 ps margin)
     - n.r.
     - +10.0 ps, 5,276 hold buffers

Before the balance, the west column's registers were 287 ps earlier than
the aim and took 15 pads. The partition taps took 0 to 8 pads, u_part3 and
u_part7 most, since they are nearest the trunk. With the partition's earlier
views (insertion 169.6 ps) the aim was 538.6 ps, and the new views moved
every region's tap 3 to 5 pads later. Setup repair after the tree started
from -234.2 ps at the probe queues' space registers (``u_probe3``), on paths
from the cores' ``bp_ready`` ports, and removed 9,976 buffers and added
17,611. Most hold buffers went on scan links between neighbouring flops of
the crossbar.

Not checked
-----------

* Slews are estimates on placement wires with clock wires priced on M5.
  Sign-off's 60 ps at the typical corner and 80 ps at every corner are
  judged on the routed top only.
* The pads come in steps of about 22 ps, so a region can end up to 11 ps
  from the aim.
* Flat timing across the partitions was not run here. The partition's
  views now take its sign-off parasitics and give 235.9 ps of insertion,
  where the views of its own flow gave 169.6 ps and the project's clock
  skew check (checks_01) had measured 212.5 ps to its registers.
