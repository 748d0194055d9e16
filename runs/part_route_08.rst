part_route_08: the partition on the repaired register-port RTL
==============================================================

The partition's RTL changed for the diagnostic read (commit e23054a, record
function_05): the read counts only the notices of its bank released to the
tag update, the fill queue gives the count of held notices, and the
partition's ``inject_q`` register takes the reset. The partition was laid
out again from an empty build folder with the flow of part_route_07
unchanged.

Steps
-----

``make synth-part``, ``make place-part layout-part`` (8 threads, 4 minutes
to the final report), a run of sign-off's parasitics check alone (6
minutes), ``make views-part``, and the whole run (``signoff run
signoff/pf_part.toml --record``, 4 jobs, 37 minutes, beside the top's
layout).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_07 (RTL 9355b70)
     - part_route_08 (RTL e23054a)
   * - sign-off verdict
     - PASS (28 checks)
     - PASS (28 checks)
   * - setup at SS, sign-off
     - +108.6 ps
     - +98.1 ps
   * - hold at FF, sign-off
     - +7.6 ps
     - +11.1 ps
   * - flow's final report, setup SS / hold FF
     - +101.5 / +10.6 ps
     - +81.0 / +11.3 ps
   * - synthesized cells (sign-off's count)
     - n.r.
     - 26,621
   * - standard cells / cell area
     - 34,572 / 4,889.7 um2
     - 34,375 / 4,755.2 um2
   * - hold buffers (flow summary)
     - 2,945, 3.92%
     - 2,302, 3.17%
   * - static drop / power
     - 0.22% / 66.2 mW
     - 0.28% / 66.1 mW
   * - clock skew / port skew
     - 44.7 / 16.1 ps
     - 24.5 / 14.4 ps
   * - mean clock arrival of the views, SS / TT / FF
     - 203.8 / 152.9 / 124.8 ps
     - 200.2 / 150.2 / 122.8 ps
   * - coverage, lines / branches
     - 587 of 587 / 202 of 203
     - 100% / 99.5%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 100% / 100%

Sign-off's DRC drew 70 of the 350 windows and found nothing, and the
router left the same three markers between the back-to-back tag macros
that every partition layout has. The excerpt is
``runs/excerpts/pf_part_signoff.txt``.

Not checked
-----------

The M4 rules of the flow's deck were not run over the whole GDS this time;
only sign-off's windows judged it.
