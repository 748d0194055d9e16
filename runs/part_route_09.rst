part_route_09: the partition without its own reset register
===========================================================

The partition now takes ``rst_n`` straight from the top's distribution
register (commit dd38b7b, record function_06), so 26,303 cells remain at
synthesis against 26,621. It was laid out again from an empty build folder
with the flow of part_route_08 unchanged.

Steps
-----

``make synth-part``, ``make place-part layout-part`` (8 threads, 4 minutes
to the final report), a run of sign-off's parasitics check alone (3
minutes), ``make views-part``, and the whole run (``signoff run
signoff/pf_part.toml --record``, 4 jobs, 17 minutes, beside the top's
layout).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_08 (RTL e23054a)
     - part_route_09 (RTL dd38b7b)
   * - sign-off verdict
     - PASS (28 checks)
     - PASS (28 checks)
   * - setup at SS, sign-off
     - +98.1 ps
     - +103.5 ps
   * - hold at FF, sign-off
     - +11.1 ps
     - +10.9 ps
   * - flow's final report, setup SS / hold FF
     - +81.0 / +11.3 ps
     - +98.5 / +9.6 ps
   * - synthesized cells (sign-off's count)
     - 26,621
     - 26,303
   * - standard cells / cell area
     - 34,375 / 4,755.2 um2
     - 33,430 / 4,844.2 um2
   * - hold buffers (flow summary)
     - 2,302, 3.17%
     - 1,603, 2.05%
   * - static drop / power
     - 0.28% / 66.1 mW
     - 0.24% / 66.1 mW
   * - clock skew / port skew / clock slew
     - 24.5 / 14.4 ps / n.r.
     - 25.7 / 14.0 / 42.1 ps
   * - mean clock arrival of the views, SS / TT / FF
     - 200.2 / 150.2 / 122.8 ps
     - 201.8 / 151.3 / 123.4 ps
   * - coverage, lines / branches; mutants
     - 100% / 99.5%; 30 of 30
     - 100% / 99.5%; 100%

The reset input now reaches every register through the synchronous reset
logic in one cycle from the top's register; the partition's input budget
for ``rst_n`` is that of its other top-side inputs, and setup passes with
the margin above. The four-state reset and scan shift simulations of the
routed netlist pass (``make xreset-part scan-part``: no unknown control
output, ports ready 255 edges after the release).
