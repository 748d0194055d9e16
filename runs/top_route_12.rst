top_route_12: the top on dd38b7b, with the port-skew step
=========================================================

The top's RTL equals e3eb055 and its netlist is identical to top_route_10's
(``cmp``). The partition's views changed with part_route_09 (the partition
lost its reset register, and its timing arcs moved by a few picoseconds),
so placement, which is driven by timing, came out different.

Steps
-----

``make place-top`` with TOP_CORES 7, then ``make cts-top grt-top route-top
final-top`` with 8 (about 25 minutes), ``make closing-repair-top`` (sign-off's
parasitics check alone, 8 jobs, 22 minutes, then the final repair on its
parasitics), ``make gds-top``, and the whole run (``signoff run
signoff/pf_top.toml --record``, 9 jobs).

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_10
     - top_route_12
   * - placed, setup at SS
     - -343.2 ps
     - -203.1 ps
   * - after the tree
     - -78.2 ps
     - -49.6 ps
   * - global route overflow
     - 1,763 tracks
     - 283 tracks
   * - routed repair, router's extraction
     - -2.2 ps
     - -8.6 ps, 11 pins at or over a limit
   * - detailed route
     - 0 violations
     - 0 violations
   * - final repair (own extraction)
     - 1,241 added, 7 clock nets buffered
     - 905 added, 29 resized, 7 clock nets buffered, 11 leaf nets of port
       registers buffered
   * - closing repair (sign-off's parasitics)
     - start +9.2 ps setup, end +0.3 ps in its session
     - start -12.1 ps setup, 28 added, 2 more leaf nets buffered, end -8.8
       ps in its session

::

   Clock balance: aim 536.2 ps at the top's registers, 334.4 ps at the partition pins (register arrival 201.8 ps after the pin)
   ECO start port_skew slow mean_ps 532.5 earliest_ps -39.2 latest_ps 76.6 port_registers 4355 first u_resp_merge.lr_valid[6]$_DFF_P_/CLK
   ECO start port_skew fast mean_ps 350.0 earliest_ps -43.2 latest_ps 58.3 port_registers 4355 first u_reg_clock.phase$_DFF_P_/CLK

Port skew
---------

The new step did what it was for: on sign-off's parasitics no port
register is more than 43.2 ps before the mean at either corner (64.9 ps on
top_route_10). The window now fails on the late side instead. The final
repair's transition step put three buffers in a row in front of the
registers of crossbar output 6 (``u_vic_xbar.g_out[6]``): one on the net
into its line clock gate, one halfway along the gate's output net, and, in
the second pass, one more on the new net behind it. Those 30 registers are
clocked 59 to 82 ps after the mean in the repair's own extraction, and
76.6 ps after it on sign-off's parasitics. The repair must not stack
clock buffers on one path, and a leaf buffer cannot move a register
earlier; both are open.

Setup
-----

The worst setup path is again a slice's ready into the crossbar's offer
registers: ``l3s7_vic_ready`` to ``u_vic_xbar.offer_slice[4][0]``, -0.6 ps
at SS in the whole run, the only endpoint that misses. The input's budget
leaves about 55% of the period to the logic, and the closing repair, which
may not move a cell of the layout, found nothing to size on it.

Whole sign-off run
------------------

``signoff run signoff/pf_top.toml --record`` (9 jobs, 3.6 hours, beside the
B0 rounds): SIGNOFF FAIL, 27 checks pass and two fail
(``runs/excerpts/pf_top_signoff.txt``):

::

   FAIL  slack        35 of 36 items passed, 5327 s
           fail setup/func/SS: -0.000566 ns (at least 0), l3s7_vic_ready to u_vic_xbar.offer_slice[4][0]$_DFFE_PP_/D; 1 of 64981 endpoints miss
   FAIL  clocks       14 of 17 items passed, 10106 s
           fail port_skew/func/TT/clk: 0.064204 ns (at most 0.0588), u_vic_xbar.g_out[6].addr_n[9]$_DFF_P_/CLK at 0.4803, mean 0.4161; 30 of 4355 port registers over
           fail port_skew/func/SS/clk: 0.076496 ns (at most 0.0588), u_vic_xbar.g_out[6].addr_n[9]$_DFF_P_/CLK at 0.6088, mean 0.5323; 30 of 4355 port registers over

Port skew at FF passed, so its pending row was stale in this run and was
replaced after it by rows for SS, TT and the setup miss. Hold +3.1 ps at
FF, electrical 13 of 13, static drop 0.78% at 585.6 mW, clock slew
38.5 ps, drc, lvs and routing pass. One mutant survives, as on
top_route_08 (``test_mode`` stuck at 0 at the register clock gate's test
enable).
