part_route_06: the partition with own lookups
=============================================

A lookup now names the core whose miss it serves, and the partition of that
core gives no probe for it (``lk_own``, RTL commit c953d17 on main). Before
this change every miss lookup back-probed the core that had asked for the
line, because that core's install notice or tag matched, and the slice and
the core then waited on each other. The rule is specified in *Ikaria-PF
ports, registers and timing*, section "Lookups and back-probes".

In the partition, ``lk_own`` is registered with ``lk_valid`` and
``lk_addr``, and cycle 3 loads a qualifier that is 1 only for a valid
lookup of another core. The probe terms of cycle 4 (``lk_probed``,
``probe_hit``, ``probe_perr`` and ``evt_probe``) take that qualifier in
place of the valid bit, so cycle 4 gains no gate. The parity event reads a
result register of its own with the unmasked parity, so an own lookup
still logs its error. That is three flops more. Masking the terms inside
cycle 4 instead gave 26,140 logic cells and a synthesis estimate of +2.6
ps, against 25,315 and +4.0 ps for the qualifier.

The partition was synthesized from that RTL and laid out with the flow of
part_route_05, unchanged apart from ``lk_own`` in the functional SDC and
the pin plan (``make synth-part place-part layout-part``, 4 threads). Then
came the whole sign-off run with the partition bench that drives
``lk_own`` (commit f48c724), and ``make views-part``.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_05 (RTL 00297a0)
     - part_route_06 (RTL c953d17)
   * - logic cells after synthesis
     - 25,202
     - 25,315
   * - scan flops, chain lengths
     - 5,421
     - 5,424, 2,712 and 2,712
   * - setup WNS at SS, placed / on global-route wires
     - +95.5 / +70.2 ps
     - +30.0 / +54.0 ps
   * - setup WNS at SS, routed (the flow's timing)
     - +103.0 ps
     - +101.0 ps
   * - hold WNS at FF, routed (the flow's timing)
     - +10.0 ps
     - +5.9 ps
   * - standard cells / cell area, routed
     - 33,975 / 4,844.3 um2
     - 34,595 / 4,890.5 um2
   * - hold buffers, routed
     - 2,465, 3.12% of cell area
     - 2,976, 3.95%
   * - data pins over 120 ps at SS
     - 0
     - 0
   * - worst clock pin slew at SS (the flow's timing)
     - 57.2 ps
     - 55.8 ps
   * - SLVT share
     - 0.2%
     - 0.2%

The placed slack fell to +30.0 ps on a path that the change does not
touch, from the victim buffer's output register to the westmost bank's
update (``u_buffer.ob_entry[1]`` to ``u_update.g_bank[0].tag_r[4]``). The
tree step repaired it (+99.8 ps after the tree). The global route leaves 7
gcell edges over derated capacity, all with free tracks, and the router's
own checker again counts 3 M4 spacing markers between back-to-back tag
macros, as in part_route_01.

Sign-off run
------------

The whole run (``--record``, 4 jobs, 32 minutes) passed. The bench now has
directed own lookups in its seed 8 run and lines done out of send order in
its seed 10 run.

::

   PASS  slack        36 of 36 items passed, 622 s
   PASS  bench        15 of 15 items passed, 947 s
   PASS  clocks       10 of 10 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1532 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1909 s
   SIGNOFF PASS pf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - part_route_05
     - part_route_06
   * - setup slack at SS
     - +110.1 ps
     - +107.1 ps
   * - hold slack at FF
     - +5.5 ps
     - +3.2 ps
   * - clock skew / port skew
     - 26.0 / 13.0 ps
     - 44.3 / 16.0 ps
   * - clock slew at TT
     - 45.6 ps
     - 44.8 ps
   * - mean clock arrival at SS
     - 224.6 ps
     - 217.3 ps
   * - static drop / power
     - 0.21% / 66.2 mW
     - 0.22% / 66.2 mW
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%

The worst setup path is the read-modify-write of bank 1
(``rd_out[109]`` to ``wd_in[119]`` of ``u_ways_high``). The worst hold path
at FF starts at a port again, ``vic_data[15]`` into
``u_intake.data_q[15]`` at +3.2 ps. Between registers the worst hold at FF
is +11.5 ps, read in our own timing session from sign-off's FF parasitics.
That session gives +2.2 ps on the same port path, about a picosecond below
sign-off's timer.

The views of the top (``build/part``) were written from this run's
parasitics. The mean clock arrival at the registers is 203.6 ps at SS,
152.8 ps at TT and 124.7 ps at FF, 7.1 ps earlier at SS than the views of
part_route_05, so the top's clock balance must read the new slow view when
the top is laid out again. ``make test-part-views`` refused the DEF that no
run read.

Weak points and what was not checked
------------------------------------

* Hold at the ports keeps 3.2 ps at FF, 2.3 ps less than part_route_05.
  Flat timing at the top times these ports against the top's own
  registers, so the margin that counts there is the one between registers.
* Sign-off's clock skew figure is 44.3 ps over the 40 ps that the tree
  builder was held to. No check bounds it, and the port registers stay
  within 16.0 ps of the mean arrival (the bar is 58.8 ps).
* On the router's own extraction, four clock buffer inputs are at 81 to 84
  ps at SS, over the SDC's 80 ps: ``clkbuf_leaf_15_clk``,
  ``clkbuf_leaf_16_clk``, ``sram_clock_buffer_2`` and
  ``sram_clock_buffer_3``. All four hang on ``clknet_4_0__f_clk``, which
  also feeds the clock buffers of the other two SRAMs of banks 0 and 1.
  Sign-off's electrical check on its own parasitics finds no pin over.
* Not run on this layout: the project's scan shift and reset simulations,
  the clock skew script, flat timing with the top, the layout ratios and
  the M7 check. Their records (dft_01, checks_01) are still those of
  part_route_05.
* The top was synthesized with ``l3sJ_lk_src`` (45,612 logic cells against
  45,419 before and the bound of 48,000), but not laid out again. Its
  synthesis estimate is now led by the arbiter's issue loop at +2.8 ps.
