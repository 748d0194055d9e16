checks_05: the project's own checks on the final layouts of both revisions
==========================================================================

``make layout-checks`` ran on the exports of the whole sign-off run of
part_route_07 and of the whole run of top_route_08 with its final repair,
whose parasitics and netlist were written before the run's later checks
ended (560 s, 6 of 6 pass). The scan, reset, ratio and grid checks of B0
ran on the B0 layouts of top_eco_01.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing, A0
     - PASS
     - setup +11.47 ps at SS (``l3s3_vic_ready`` to the crossbar's slice
       offer); hold +3.40 ps at FF (partition 6's victim data into its
       crossbar slots); through the partitions' pins +91.98 ps setup and
       +3.40 ps hold; shift mode +553.30 / +3.40 ps
   * - clock skew, partition
     - PASS
     - 44.7 ps over its registers, 20.3 ps over its SRAMs at SS
   * - clock skew, top
     - PASS
     - the top's registers spread 77.9 ps at SS (111.2 ps on
       top_route_07); the partitions' registers -2.6 to +25.5 ps against
       the top's at SS and -19.6 to +4.9 ps at FF (44.1 to 64.9 ps early
       on top_route_07)
   * - ratios, partition A0 / B0
     - PASS
     - SLVT 0.23% of cells; hold buffers 3.92% / 3.93% of cell area
   * - ratios, top A0 / B0
     - PASS
     - SLVT 28.73% / 28.41% of cells; hold buffers 4.98% / 5.18% of cell
       area (12.79% on top_route_07); the B0 figures from the ECO's DEF
   * - M7 reservation
     - PASS
     - all 2,403 reserved tracks blocked in the DEF and open in the
       abstract of the repaired top
   * - scan shift, A0 and B0 of both levels
     - PASS
     - 2 chains of 2,712 flops in the partition and 18 chains at the top
       shift exactly, on the routed netlists of each revision
   * - reset from unknown state, A0 and B0 of both levels
     - PASS
     - no control output unknown: 0 of 15 in the partition, 0 of 58 at
       the top
   * - B0 grid frozen, both levels
     - PASS
     - supply wires, vias and pins unchanged (115,867 and 525,829 special
       shapes)
   * - B0 equivalence, both levels
     - PASS
     - each B0 netlist proved equal to its A0 start; a copy with one gate
       swapped fails the partition's proof, as it must

Each check's test on a bad input (``make test-layout-checks`` and the
``test-`` targets of the B0 checks) was run on these layouts only for the
ratios, the M7 check, the B0 grid and the B0 equivalence; the tests of
flat timing and skew were last run in checks_04.

Weak points and what was not checked
------------------------------------

* Hold through the partitions' pins is +3.40 ps at FF in flat timing, the
  thinnest figure of A0. B0's 10 ps of uncertainty is met there by the B0
  ECO's hold repair, which padded these paths to +6.0 ps on the partition
  views; flat timing of B0 was not run.
* The B0 ratios come from the ECO's DEF, not from a B0 sign-off export.
