part_route_10: the partition with the new hold count
====================================================

The partition's hold count now restarts on any cycle without a lookup of
the bank (commit ed86bb2, record function_07). It was synthesized and laid
out again with the flow of part_route_09 unchanged: 26,452 cells at
synthesis against 26,303.

Steps
-----

``make synth-part``, ``make place-part layout-part`` (8 threads, about two
minutes to the final report), a run of sign-off's parasitics check alone,
``make views-part`` (one session a corner), and the whole run (``signoff
run signoff/pf_part.toml --record``, 4 jobs, 23 minutes, beside the top's
layout) on 7de0d4f, whose bench entries are those of this commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_09 (RTL dd38b7b)
     - part_route_10 (RTL ed86bb2)
   * - sign-off verdict
     - PASS (28 checks)
     - PASS (28 checks)
   * - setup at SS, sign-off
     - +103.5 ps
     - +104.5 ps
   * - hold at FF, sign-off
     - +10.9 ps
     - +9.1 ps
   * - flow's final report, setup SS / hold FF
     - +98.5 / +9.6 ps
     - +90.9 / +7.8 ps
   * - synthesized cells (sign-off's count)
     - 26,303
     - 26,452
   * - standard cells / cell area
     - 33,430 / 4,844.2 um2
     - 35,763 / 4,946.9 um2
   * - hold buffers (flow summary)
     - 1,603, 2.05%
     - 3,266, 4.28%
   * - static drop / power
     - 0.24% / 66.1 mW
     - 0.34% / 66.2 mW
   * - clock skew / port skew / clock slew, sign-off
     - 25.7 / 14.0 / 42.1 ps
     - 35.2 / 25.0 / 45.3 ps
   * - mean clock arrival of the views, SS / TT / FF
     - 201.8 / 151.3 / 123.4 ps
     - 197.6 / 148.7 / 121.5 ps
   * - coverage, lines / branches; mutants
     - 100% / 99.5%; 100%
     - 100% / 99.5%; 100%

The hold buffers doubled with the same flow and a netlist that differs in a
few gates of the hold count: placement came out different, and the hold
repair into the tag SRAMs' pins took more buffers. The figure stays well
under the specification's 10%; its cause was not looked into further.

An earlier whole run of this layout, before the bench entries were merged
into twelve, failed only ``record`` (cell area 4,946.9 um2 against the
recorded 4,844.2); the run above recorded the new figures.

Rebuilt on a new build machine
------------------------------

The build machine was replaced, and the partition was built again from an
empty build folder on a0ce94f with the same steps and thread counts (8
threads for the layout, sign-off's parasitics check alone, ``make
views-part``, then the whole run with 4 jobs and ``--record``). The flow's
final report gave the same figures (+90.9 ps setup at SS, +7.8 ps hold at
FF, 35,763 cells, 4,946.9 um2), the views the same mean clock arrivals
(197.6 / 148.7 / 121.5 ps), and the whole run SIGNOFF PASS with 28 checks
and the same recorded figures (setup +104.5 ps, hold +9.1 ps), so
``runs/signoff.csv`` did not change.
