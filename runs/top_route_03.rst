top_route_03: the top with the crossbar's done reports fixed
=============================================================

The top was laid out again on RTL d5f61d0, in which a slice port takes no
new last beat while its done report waits (top_synth_03), with the
committed flow of 72f927d and the partition views of part_route_06. ``make
synth-top`` and ``make place-top cts-top grt-top route-top final-top
gds-top`` ran on 8 cores into a build folder of their own, from synthesis
to GDS in 10 minutes. The flow is that of top_route_02, unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_02 (c953d17)
     - top_route_03 (d5f61d0)
   * - logic cells (synthesis)
     - 45,612
     - 45,669
   * - setup at SS on global routes, after their repair (ps)
     - +7.7
     - -42.2
   * - detailed-route violations
     - 0
     - 0 (24,174 after the first iteration)
   * - setup at SS / hold at FF in the final report (ps)
     - +38.50 / +10.63
     - +20.60 / +10.13
   * - standard cells (taps and fill apart) / cell area (um2)
     - 102,118 / 15,373.6
     - 104,518 / 15,630.5
   * - hold buffers, share of the cell area
     - 11,388, 6.05%
     - 12,223, 6.40%
   * - SLVT share of cells
     - 15.46%
     - 14.89%
   * - utilization of the core
     - n.r.
     - 63.84%

The hold-buffer and SLVT figures of top_route_03 come from
``scripts/layout_ratios.py`` on the flow's final DEF (RATIOS PASS), not on
a sign-off run's copy.

The global route's repair left setup at -42.2 ps, against +7.7 ps on
top_route_02, and the repair on extracted wires after the clean route took
it to +20.6 ps. Synthesis had already shown the slice-ready paths into the
heads 48 ps worse in its plain report (top_synth_03), so the margin of the
global-route stage is gone, and the flow relies on the repair after the
route. Its result becomes the top's layout in ``build/top``.

Whole sign-off run
------------------

``signoff run signoff/pf_top.toml -j 8 --record`` started at 18:09 on
copies of this layout's files. An earlier whole run on this layout and one
on top_route_02 had been stopped when the build disk filled, which made
the DRC step fail to write its windows. The new run had judged these
checks by 20:10 (``runs/excerpts/pf_top_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, crossings, placement, rtl,
       grid, macros, power, parasitics, corners, lvs
     - pass
   * - slack
     - pass, 36 of 36: setup +56.9 ps at SS, hold +10.1 ps at FF in the
       functional mode, port budgets included
   * - bench, coverage, mutants
     - open, on ``slice_stall`` alone (listed)
   * - gatesim
     - fail: the synthesized and final netlists fail ``slice_stall`` as
       the RTL does, and pass the other 11 runs; now listed
   * - electrical
     - open: 13 constant ``l3sJ_vic_addr`` outputs over 160 ps at SS,
       worst 204.8 ps (listed)
   * - ir
     - fail: static drop 7.08% on VDD (49.5 mV over ``u_part1``) and
       7.12% on VSS (49.8 mV over ``u_part4``) from the 2,592 bump points,
       against 2.5%; now listed

DRC had checked 223 of its 875 windows by 20:10, at about five a minute,
and routing, clocks and levels were still to come, so this run gives no
verdict within the session. The drop is the new finding. Both worst points
lie over partitions, where the top's grid feeds each partition's straps,
and its cause has not been looked into yet.

The B0 ECO on this layout
-------------------------

``make eco-top`` ran on this layout with the parasitics of the run above.
It added 313 cells and resized 316 (0.25% of the instances, against 5%),
moved none, routed with no violation, and the B0 netlist was proved equal
to the A0 netlist (``make equiv-top-b0``). Sign-off's parasitics, slack and
electrical checks of ``signoff/pf_top_b0.toml`` (out folder
``build/signoff/top_b0_03``) then gave setup +27.5 ps at SS and hold +5.6 ps
at FF under 10 ps hold uncertainty, and 127 pins over the 120 ps transition
limit at SS (78 at TT, 64 at FF), worst 209.8 ps at ``l3s6_vic_addr[0]``,
the constant outputs of the A0 miss among them. On top_route_02 with the
router's own extraction it had left 215.

Not checked here: the scan and reset simulations of this netlist, and the
B0 top's other sign-off checks.
