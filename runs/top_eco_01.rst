top_eco_01: B0 on the final A0 layouts of both levels
=====================================================

The B0 stepping raises the hold uncertainty from 5 to 10 ps at SS and FF
and lowers the data transition limit from 160 to 120 ps, with the macros,
pins, power grid and clock tree frozen and at most 5% more instances. This
record gives B0 of both levels on the final A0 layouts: the partition's
part_route_07 and the top's top_route_08 with its final repair (commit
9932c90).

Runs
----

* Partition: ``make eco-part`` (4 threads) on the A0 database, reading the
  parasitics of the A0 whole run, then the whole B0 run ``make
  signoff-part-b0`` (4 jobs) and ``make views-part-b0``.
* Top: ``make eco-top`` (4 threads) on the A0 database of top_route_08,
  reading the B0 partition's views and the parasitics of a run of the A0
  top's parasitics check alone, which read the same DEF as the whole A0
  run, then ``make gds-top-b0``.
* A first B0 top, made the same way from top_route_08 before its final
  repair, added 1,161 cells and resized 563, and was dropped with the
  repair.

Two whole B0 runs of the top, one on each B0 top, were stopped by the
machine's memory limit beside the A0 top's whole run. The run's own
process held 21.9 GB and 19.3 GB when it was stopped, after its frozen
check had passed, and the A0 run beside it about 14 GB. The B0 top has no
whole run yet. A run of its timing checks alone (parasitics, slack,
electrical, corners, clocks) went beside the A0 run instead.

The ECO frees the feedthrough repeaters and their nets (``feed_*``), which
the A0 flow holds as dont_touch so that its repairs keep each M7 run whole.
Neither the macros, the pins, the grid nor the clock tree are touched.

::

   ECO start fast setup_wns_ps 242.6 setup_tns_ps 0.0 hold_wns_ps -1.5 hold_tns_ps -10.5
   ECO start slew_violations 274
   ECO freed cells 4056 nets 5829
   ECO repaired slow setup_wns_ps 0.6 setup_tns_ps 0.0 hold_wns_ps 17.8 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 242.6 setup_tns_ps 0.0 hold_wns_ps 6.0 hold_tns_ps 0.0
   ECO cells added 1160 resized 562 moved 0 removed 0 put_back 120 nets_rerouted 3098
   ECO instances added 1160 (0.80% of 145360, limit 5.0%) resized 562
   ECO largest legalization move 15.066 um at hold650008
   ECO freed cells resized 6, freed nets changed 144
   EQUIVALENT (mode strict)

The top's hold misses under B0 are the partition-6 victim data into its
crossbar slots (-1.5 ps at FF), the same paths that flat timing of A0 reads
at +3.40 ps with 5 ps of uncertainty. The slew count is of pins over the
ECO's aim of 114 ps (5% inside the limit). The largest move is of a new
hold buffer, placed 15.1 um from where the repair put it because the rows
there are full; no cell of the A0 layout moved. The hold and transition
repairs broke setup at three ends (-31.4 ps at ``u_part7/fill_set[0]``),
which the setup repair brought to +10.8 ps. Three rounds then put 120
resized cells of the start back, where legalization would have moved
them, and setup at SS ended at +0.6 ps on the ECO's own timing. Which path
holds that figure was not read in the ECO's session; the B0 run times it.

Sign-off timing of the first round
----------------------------------

A run of sign-off's parasitics, slack, electrical, corners and clocks
checks alone on the B0 top (``signoff run signoff/pf_top_b0.toml --only
...``, 2 jobs) gives what the ECO's session did not see:

::

   FAIL  electrical   7 of 13 items passed, 2899 s
           fail slew/func/SS: 25 pins over; worst load_slew649602/A 0.1795 ns (at most 0.12), _103965_/A2 0.173 ns (at most 0.12)
   FAIL  slack        35 of 36 items passed, 2918 s
           fail setup/func/SS: -0.024064 ns (at least 0), u_vic_xbar.offer_view[2][2]$_DFF_P_/QN to u_vic_xbar.g_out[7].data_n[244]$_DFF_P_/D; 2 of 64979 endpoints miss, by 0.04488 ns in all

Hold passes at every corner. The 25 pins over 120 ps belong to 23 cells,
10 of which the ECO added. The ECO's session times the nets that it
changes on global-route estimates, and those read short of the routed
wires here; which of the other 13 cells' nets the ECO changed was not
read. The ECO now has a second round (``make eco-top-round2``), which
starts from the first round's result and reads the parasitics of such a
run.

Second round
------------

``make eco-top-round2`` (3 threads) ran on the first round's result. The
run of sign-off's timing checks had not ended by then, so the guard found
no run that had read the DEF, and the ECO extracted the routed B0 top in
its own session, as it does without such a run.

::

   ECO start slow setup_wns_ps -45.5 setup_tns_ps -127.2 hold_wns_ps 19.6 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 243.3 setup_tns_ps 0.0 hold_wns_ps 1.6 hold_tns_ps 0.0
   ECO repaired slow setup_wns_ps 2.1 setup_tns_ps 0.0 hold_wns_ps 19.6 hold_tns_ps 0.0
   ECO repaired fast setup_wns_ps 243.4 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   ECO cells added 266 resized 234 moved 0 removed 0 put_back 5 nets_rerouted 840
   [INFO DRT-0199]   Number of violations = 0.
   EQUIVALENT (mode strict)

The extraction read setup 21 ps worse than sign-off's (-45.5 against
-24.1 ps) and hold at FF 1.6 ps, under the 6 ps margin. With both rounds
the B0 top has 146,786 cells, 1,426 more than A0 (0.98%), none of A0's
moved, hold buffers 5.20% of the cell area and SLVT 28.35% of the cells.
Its grid is unchanged, and the scan shift and reset simulations pass on its
netlist.

The run of sign-off's timing checks on the second round's result had
written its timing reports but not yet its verdicts at the commit of this
record. Its reports give setup +11.7 ps at SS and hold +5.6 ps at FF, both
met, and 38 pins over 120 ps at SS, the worst 224.9 ps at the input of a
buffer that the second round added (``load_slew650444``), against 25 pins
and 179.5 ps after the first round. The transition repair does not
converge this way: each round times the nets that it changes on
global-route estimates, and its new buffers' routed inputs come out
longer. The next step is a repair loop on the routed wires within one
session (repair, route, extract, repair again), as the A0 flow's routed
repair does, before another whole B0 run.

That run then ended: slack passed 36 of 36 items and electrical failed
(``SIGNOFF FAIL pf_top_b0``, 3 passed, electrical failed, the other checks
not run, as asked).
