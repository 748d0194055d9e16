part_route_03: hold repair with the delay cells
===============================================

In part_route_02 hold repair took 3,712 buffers, 6.55% of the cell area,
against the specification's 10%. The B0 change adds 5 ps of hold
uncertainty at both corners and must keep within the same 10%, so A0 should
leave it room. Of those buffers 780 stood at SRAM inputs, 1,026 before flops
and the rest ahead of logic.

The platform's list of barred cells takes every cell whose name holds
``xp``, which also bars the hold buffers HB1xp67 to HB4xp67. The stages after
placement now get a list that names the other small cells alone, so that
hold repair may use them, while placement keeps the stock list (flow of
commit c103521, ``PART_LATE_DONT_USE`` in ``mk/part.mk``). Everything else
is as in part_route_02, and the layout was rebuilt from the placed
partition (``make layout-part``).

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_02
     - part_route_03
   * - hold buffers after the tree step
     - 2,577, 4.44% of cell area
     - 1,472, 2.28%
   * - hold buffers, routed
     - 3,712, 6.55%
     - 2,653, 3.54%
   * - standard cells / cell area, routed
     - 34,052 / 4,875.1 um2
     - 33,059 / 4,737.8 um2
   * - setup WNS at SS, routed (the flow's timing)
     - +121.3 ps
     - +119.2 ps
   * - hold WNS at FF, routed (the flow's timing)
     - +9.3 ps
     - +8.5 ps
   * - SLVT share
     - 0.1%
     - 1.4%
   * - sign-off setup slack at SS / hold slack at FF
     - +125.7 / +10.6 ps
     - +123.3 / +10.0 ps
   * - sign-off clock skew / port skew / clock slew at TT
     - 27.7 / 11.5 / 42.3 ps
     - 24.6 / 11.0 / 42.6 ps
   * - sign-off static drop / power
     - 0.23% / 66.4 mW
     - 0.23% / 66.1 mW

Each delay cell gives about twice the delay of a BUFx2 for its area, so the
hold-buffer area fell by nearly half. The routed rows of the bank channels
are 52 to 60% full and those of the victim column 60%, which leaves room
for the 5% of cells that the B0 change may add.

The whole sign-off run (``--record``, 4 jobs, 26 minutes) passed again and
wrote the partition's new row of ``runs/signoff.csv``:

::

   PASS  electrical   13 of 13 items passed, 712 s
   PASS  slack        36 of 36 items passed, 713 s
   PASS  clocks       10 of 10 items passed, 954 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF keeps 10.0 ps past the 5 ps uncertainty, which covers the 4 to 6
ps by which flat timing at the top reads a block's hold worse. The SRAM
paths remain estimates on the macros' typical views.

The delay cells' slow edges leave 770 data pins between 120 and 160 ps at
SS, over the B0 change's limit, which part_route_04 mends.
