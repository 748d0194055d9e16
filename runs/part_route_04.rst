part_route_04: repairs to the B0 transition limit
=================================================

The delay cells of part_route_03 halved the hold-buffer area, but their
output edges are slow: at SS 762 of their outputs lay between 120 and 160
ps, inside the specification's limit and over the 120 ps that the B0 change
sets for data nets. The ECO would have had to replace or buffer each of
them, within its 5% of added instances and with hold uncertainty 5 ps
higher at the same time. The routed partition of part_route_02, with plain
hold buffers, had 35 such pins.

The tree step now sets the design's data transition limit to 120 ps once
the constraints are read again, so that every later repair, the hold repair
among them, works to the B0 limit and uses a delay cell only where its edge
stays inside it (flow of commit 8f8d7a6). The views no longer read the
layout's own SDC but a copy of the mode's constraints without driving
cells, so that the top still sees the specification's 160 ps at the
partition's pins. The layout was rebuilt from the placed partition
(``make layout-part``).

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_02 (plain buffers)
     - part_route_03 (delay cells)
     - part_route_04 (delay cells, 120 ps)
   * - data pins over 120 ps at SS, routed
     - 35
     - 770
     - 0
   * - hold buffers, routed
     - 3,712, 6.55% of cell area
     - 2,653, 3.54%
     - 3,443, 4.54%
   * - standard cells / cell area, routed
     - 34,052 / 4,875.1 um2
     - 33,059 / 4,737.8 um2
     - 35,197 / 4,962.2 um2
   * - setup WNS at SS, routed (the flow's timing)
     - +121.3 ps
     - +119.2 ps
     - +126.9 ps
   * - hold WNS at FF, routed (the flow's timing)
     - +9.3 ps
     - +8.5 ps
     - +7.3 ps
   * - SLVT share
     - 0.1%
     - 1.4%
     - 0.8%

The pins over 120 ps were counted on the routed and extracted partition at
SS with the test controls free. The 2,138 cells more than in part_route_03
are mostly buffers on nets that the tighter limit now covers. Of the hold
buffers, 315 stand in 272 chains that end at SRAM inputs, 835 in 442 chains
that end at flops and the rest ahead of logic. The routed rows of the bank
channels are 54 to 63% full, those of the victim column 63%.

Sign-off run
------------

The whole run (``--record``) passed every layout, timing and electrical
check on this partition, with setup slack +136.1 ps at SS, hold slack +11.4
ps at FF, clock skew 25.5 ps, port skew 11.2 ps, clock slew 42.7 ps at TT
and a static drop of 0.26%. It still ended in SIGNOFF FAIL, on the bench,
gatesim and mutants checks, because the partition bench had meanwhile
gained a ``send_order`` run (commit bd323a7) that the RTL of this netlist
fails:

::

   FAIL  bench        14 of 15 items passed, 1105 s
           fail run/test=send_order,seed=9: BENCH FAIL, after: ERROR edge 5865: line 350be62231 (entry 24) starts at edge 5864 ahead of the older line 304ed23561 of slice 1
   FAIL  gatesim      23 of 24 items passed, 1351 s
   SIGNOFF FAIL pf_part (not signed off): 25 passed; failed: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The victim buffer's fix (commit 00297a0) came after the run started, so the
partition was synthesized, placed and laid out again in part_route_05.

Views and the clock's insertion delay
-------------------------------------

The top balances its tree to the insertion delay of the partition's slow
view, and the flat timing of the top found the partitions' registers 212.5
ps after their clock pin against the 167 to 190 ps of that view. The views
of part_route_01 to part_route_03 were written on the router's own
extraction. In one session at SS with the same constraints, no driving
cell at the clock port and the same timer, the late clock arrival at the
registers averages 151.2 ps on that extraction and 226.4 ps on the
parasitics of the sign-off run. Data paths differ far less, since both ends
of most paths share the tree.

The views are therefore written after the partition's sign-off run, from
its parasitics of each corner, and ``make views-part`` stops unless that run
read the very DEF of the layout (``make test-part-views`` feeds the guard a
DEF that no run read, and it refused it). On this partition the slow view's
latest clock tree path became 232.3 to 255.4 ps over its input slew range,
where it had been 166.7 to 189.8 ps. The new views put the mean clock
arrival at the registers, midway between early and late as the port
budgets count it, at 209.8 ps at SS, 157.1 ps at TT and 127.9 ps at FF.
