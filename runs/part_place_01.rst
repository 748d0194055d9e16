part_place_01: first placement of the partition
================================================

The first synthesized netlist of ``pf_part`` (23,072 cells, 5,334 flops, 54
clock gates, RTL of commit 190744b) was taken through floorplan, grid, pins,
scan swap, a first placement with scan stitching, the timing-driven global
placement and the first detailed placement (``make place-part``). Timing is
read at SS (0.63 V, 100 C) with the functional SDC: 35 ps setup uncertainty,
5% derates on cells and nets, 10% on the typical-only SRAMs, ideal clocks.

Settings
--------

* Die 345.384 x 91.8 um, core 344.304 x 90.72 um. The width is the netlist's
  16,236 um2 (macros included) at 52% utilization and is now fixed in the
  config for the top.
* Tag row at the west edge: four MY/R0 pairs with 12.008 um pin channels,
  pairs back to back. Victim buffer MY in the south-east with a 20 um column
  to the east edge.
* Rails on M1/M2, M5 straps every 2.7 um, M6 straps every 5.4 um (pins).
  Taps every 25 um, rows cut 1 um from the macros.
* Placement density 0.60, timing- and routability-driven.
* Two scan chains of 2,667 flops, each a loop from the west edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization, netlist at floorplan
     - 52.0%
   * - utilization, placed (cells, taps, macros over the core)
     - 55.2%
   * - standard cells / taps
     - 29,140 / 4,501
   * - scan flops / plain flops / clock gates
     - 5,334 / 0 / 54
   * - setup WNS / TNS at SS, placed
     - +83.4 ps / 0
   * - setup WNS at FF, placed
     - +347.8 ps
   * - hold WNS at SS / FF, ideal clocks
     - +23.0 / +7.6 ps
   * - shift mode setup WNS at SS
     - +5,478 ps
   * - fill of the bank channels / victim column / east logic
     - 40 to 46% / 55% / 22%
   * - global route of the placed design
     - 20 gcell edges over the derated capacity, all with free tracks
   * - setup WNS / TNS at SS on global-route wires
     - -32.8 / -74.5 ps
   * - static drop, VDD / VSS (default activity, SRAMs at 4 and 3 mW)
     - 0.34% / 0.23%

The floorplan and scan check (``make check-part-floorplan``) passes, and each
of its three cases under ``tests/cases`` fails it as expected. The early
sign-off run on the placed DEF passed lock, placement (taps), exceptions,
constrained and sdc (SIGNOFF PARTIAL, the best verdict of an early run).

The worst placed endpoints are the tag macros' write data of bank 2, one
read-modify-write through the merge logic in the channel::

    g_bank[2].u_bank.u_ways_high.u_macro/wd_in[115] (fakeram_256x128) 1091.0 1007.6   83.4 (MET)
    u_lookup.evt_perr$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1112.1 1016.5   95.6 (MET)

Grid
----

With M5 straps every 5.4 um, as the platform's grid has them, the static drop
read 0.69% on VDD and 0.51% on VSS, over the partition's 0.5% share. The worst
cells sat in a cluster of repeaters 2 to 3 um of rail from the nearest strap.
The rails are 18 nm wide, so the run along them dominates, and halving the
strap pitch quarters it.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - worst drop VDD / VSS
     - placed WNS
     - edges over derated capacity
   * - 5.4 um
     - 0.69% / 0.51%
     - +94.3 ps
     - 15
   * - 2.7 um
     - 0.34% / 0.23%
     - +83.4 ps
     - 20

We kept 2.7 um. The straps take 12% of the M5 tracks, and the channels'
congestion did not change.

Placement density
-----------------

The channels fill to about 40% whatever the target, because their logic is
tied to the macro pins, while the east logic fills 22% of its rows. A target
of 0.50 in place of 0.60 spread the east logic further, lost 31 ps of placed
slack and left more gcell edges over capacity (59 against 15), so we kept
0.60. The 60% cap leaves every bin at least 40% free for the clock tree, the
hold buffers at the SRAM pins (276 inputs a channel, room for five buffers
each is about 120 um2, 13% of a channel) and the 5% of the ECO.

Of the 20 gcell edges over the derated capacity, 16 lie in the bank channels,
each by one track, mostly in the lower half next to the read data pins. We
tried a 45% density cap over the channels during global placement, to move
that logic up toward the write data pins. It pushed a third of it out of the
channels instead, and everything got worse, so no cap is set.

.. list-table::
   :header-rows: 1

   * - channels
     - channel fill
     - placed WNS
     - edges over derated capacity
     - WNS / TNS on global-route wires
   * - free
     - 40 to 46%
     - +83.4 ps
     - 20
     - -32.8 / -74.5 ps
   * - capped at 45%
     - 28 to 29%
     - +2.7 ps
     - 956
     - -92.1 / -1,028.5 ps

Open points
-----------

* On global-route wires five bits of ``u_update.diag_rdata`` miss by up to
  32.8 ps. The diagnostic way select runs across all four banks in one cycle
  into registers at the west edge. The fix belongs in the RTL: a register
  on each bank's selected way, one cycle ahead of the bank mux, which the
  specification's 64-cycle answer allows. The path is +107 ps placed.
* The tightest routing spots (108% of what detailed routing can fill) lie in
  the bank channels and in the 3.3 um strips below the macro row, which carry
  the east-west wires under the macros.
* One M5 strap straddles the west edge of bank 3's east macro and lands no
  vias there (110 PDN-0110 warnings); the macro's other straps feed it.
* Not run here: clock tree, hold repair, detailed routing and sign-off's
  drop with the workload's activity.
