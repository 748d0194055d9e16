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

Not checked here: sign-off's own timing and electrical checks on this
layout (a whole run was started on it, see the README for its state),
flat timing, clock skew and the M7 check on sign-off's copies, and the
scan and reset simulations of this netlist.
