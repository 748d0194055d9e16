part_route_05: the partition on the victim buffer's send-order fix
==================================================================

The victim buffer no longer takes a line in the cycle after its output
buffer gives one up (commit 00297a0), which the partition bench's new
``send_order`` run needs. The partition was synthesized from that RTL,
placed, and laid out with the flow of part_route_04 (``make synth-part
place-part layout-part``, then the whole sign-off run and ``make
views-part``).

The first layout of this netlist left six SRAM clock buffers at 84 ps on
their outputs, over the 80 ps clock limit. Each SRAM's buffer had taken the
cell of its nearest leaf, which here was too weak for the macro's 25 fF
clock pin. The SRAM buffers are now the strongest cell of the tree
(BUFx12f), and the tree step was run again. Their edge then comes a few ps
before the leaves', which helps hold at the SRAM inputs and the read path
of the lookup's cycle 4.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_04 (RTL 4b1655b)
     - part_route_05 (RTL 00297a0)
   * - logic cells after synthesis
     - 25,437
     - 25,202
   * - setup WNS at SS, placed / on global-route wires
     - +47.0 / +48.2 ps
     - +95.5 / +70.2 ps
   * - setup WNS at SS, routed (the flow's timing)
     - +126.9 ps
     - +103.0 ps
   * - hold WNS at FF, routed (the flow's timing)
     - +7.3 ps
     - +10.0 ps
   * - standard cells / cell area, routed
     - 35,197 / 4,962.2 um2
     - 33,975 / 4,844.3 um2
   * - hold buffers, routed
     - 3,443, 4.54% of cell area
     - 2,465, 3.12%
   * - data pins over 120 ps at SS
     - 0
     - 0
   * - worst clock pin slew at SS (the flow's timing)
     - 61.1 ps
     - 57.2 ps
   * - SLVT share
     - 0.8%
     - 0.2%

The routed rows of the bank channels are 53 to 60% full and those of the
victim column 58%.

Sign-off run
------------

The whole run (``--record``, 4 jobs, 29 minutes) passed, the bench,
coverage and mutant checks among them:

::

   PASS  electrical   13 of 13 items passed, 696 s
   PASS  slack        36 of 36 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 712 s
   PASS  bench        15 of 15 items passed, 1187 s
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1710 s
   SIGNOFF PASS pf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - part_route_04
     - part_route_05
   * - setup slack at SS
     - +136.1 ps
     - +110.1 ps
   * - hold slack at FF
     - +11.4 ps
     - +5.5 ps
   * - clock skew / port skew
     - 25.5 / 11.2 ps
     - 26.0 / 13.0 ps
   * - clock slew at TT
     - 42.7 ps
     - 45.6 ps
   * - mean clock arrival at SS
     - 223.5 ps
     - 224.6 ps
   * - static drop / power
     - 0.26% / 66.4 mW
     - 0.21% / 66.2 mW
   * - mutants caught, all / control
     - not run to the end
     - 96.7% / 100%

The worst hold paths at FF start at input ports (``scan_in[0]`` at +5.5 ps,
``vic_data[14]`` at +8.4 ps), whose budget counts from the register that
stands nearest the mean clock arrival. On sign-off's parasitics the
capturing registers of these two ends sit 14 to 25 ps after that register,
while the flow, on the router's extraction, timed every end at +10.0 ps or
more, so these port ends kept less of the 6 ps repair margin than the flow
showed. The worst path between registers keeps +11.2 ps. Flat timing at the top times the ports against the top's own
registers, so the margin that it needs inside the block is the latter.

The views of the top (``build/part``) were written from this run's
parasitics: the mean clock arrival at the registers is 210.7 ps at SS,
158.4 ps at TT and 129.5 ps at FF. ``make test-part-views`` refused the DEF
that no run read.
