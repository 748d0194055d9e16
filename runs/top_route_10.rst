top_route_10: top_route_09 rebuilt, with the closing repair
===========================================================

Every level was built again from an empty build folder on commit 1cc10eb
(RTL e23054a), with the flow of top_route_09. The partition came out as
part_route_08 did, figure for figure (whole run SIGNOFF PASS, 28 checks,
setup +98.1 ps, hold +11.1 ps), and the top's final stage as top_route_09's
did (1,241 cells added, seven east clock nets buffered, 0 router
violations).

Closing repair
--------------

top_route_09's whole run failed transition on two pins, 162.9 and 161.6 ps
against 160, which the final repair's own extraction read under the limit.
Here sign-off's parasitics check ran alone on the final DEF first
(``signoff run signoff/pf_top.toml --only lock,parasitics``, 8 jobs, 22
minutes), and the final repair ran again on that run's parasitics
(``make final-repair-top``); both are now the step ``make
closing-repair-top``. On sign-off's parasitics the repair read:

::

   ECO start slow setup_wns_ps 9.2 setup_tns_ps 0.0 hold_wns_ps 25.5 hold_tns_ps 0.0
   ECO start fast setup_wns_ps 227.0 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0
   ECO start slew_violations 5
   ECO clock nets buffered 2
   ECO routed_pass2 slow setup_wns_ps 0.3 setup_tns_ps 0.0 hold_wns_ps 25.8 hold_tns_ps 0.0
   ECO routed_pass2 fast setup_wns_ps 229.7 setup_tns_ps 0.0 hold_wns_ps 3.2 hold_tns_ps 0.0
   ECO instances added 54 (0.04% of 149421, limit 5.0%) resized 8
   ECO pass 3 starts with 0 slew misses, hold 3.2 ps, setup 0.3 ps

It added 54 cells, resized 8 and moved none; the rerouted nets ended with
0 violations, and the DEF was written again with the 2,403 M7 blockages.

Whole sign-off run
------------------

``signoff run signoff/pf_top.toml --record`` (9 jobs, beside the B0 ECO
and its timing runs) on the repaired layout. The excerpt is
``runs/excerpts/pf_top_signoff.txt``. Electrical now passes, 13 of 13
items. Every check passed except clocks, on port skew:

::

   FAIL  clocks       14 of 16 items passed, 8420 s
           fail port_skew/func/FF/clk: 0.06316 ns (at most 0.0588), u_reg_clock.phase$_DFF_P_/CLK at 0.311, mean 0.3742; 1 of 4355 port registers over
           fail port_skew/func/SS/clk: 0.064919 ns (at most 0.0588), u_probe2.write_ptr[0]$_DFFE_PP_/CLK at 0.5031, mean 0.568; 89 of 4355 port registers over

The trunk aims each partition by its registers' mean arrival, and the
window that port skew measures is set by the top's own earliest port
registers (the register clock's phase flop and the probe queues' write
pointers), which the tree clocks 57 to 65 ps before the mean. Both rows
are in ``signoff/pending``; the FF row was not listed when the run began,
so the run's verdict is FAIL, not OPEN.
