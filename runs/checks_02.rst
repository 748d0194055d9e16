checks_02: the project's layout checks on top_route_03
=======================================================

``make layout-checks`` ran on the copies that the whole sign-off run of
top_route_03 exported (final netlist, DEF and parasitics at SS and FF), with
the partition of part_route_06 and its own sign-off parasitics, and with the
top's abstract of the same layout. The M7 check first failed as not run,
because the abstract had not been copied beside the run's files, and passed
once it was.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: setup -21.90 ps at SS in the functional mode (TNS -42.59 ps),
       at the outputs ``l3s7_lr_probed[5]`` and ``l3s6_lr_probed[5]``
       against their port budgets; hold +4.58 ps at FF; paths through the
       partitions' pins +82.10 ps setup at SS and +4.58 ps hold at FF;
       every partition in place +82.1 to +106.6 ps
   * - clock skew, top
     - PASS: the top's 17,549 registers spread 97.4 ps at SS and 85.9 ps at
       FF; each partition's registers 44.4 ps at SS; the partitions are
       0.1 to 36.5 ps early against the top's registers, within the 40 ps
       of their port budgets
   * - clock skew, partition
     - PASS: 44.4 ps over its registers and 19.1 ps over its SRAMs at SS
   * - ratios, top
     - PASS: hold buffers 6.40% of the cell area, SLVT 14.89% of the cells,
       utilization 63.84%
   * - ratios, partition
     - PASS: hold buffers 3.95%, SLVT 0.24%, utilization 57.03%
   * - M7 reservation
     - PASS: all 2,403 reserved tracks blocked in the DEF, and clear of
       167,094 other M7 shapes and of the abstract's pins and obstructions

The two missing outputs leave the response merge's ``lr_probed`` register
for slices 6 and 7, whose pins lie at the south end of the east edge. The
script takes each port's reference clock arrival from the registers of the
whole flat design, which is known to differ from sign-off's by up to
18.4 ps on port paths (checks_01). Sign-off's own timing check of the same
layout judges these ports against the same budgets; its result is in the
README once the run has finished.
