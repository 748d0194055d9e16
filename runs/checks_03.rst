checks_03: the project's layout checks on top_route_05
=======================================================

``make layout-checks`` ran on the copies that the whole sign-off run of
top_route_05 exported (final netlist, DEF and parasitics at SS and FF), with
the partition of part_route_06 and its own sign-off parasitics. The M7
check first read the abstract of top_route_04, which had been copied with
the layout, and was run again with the abstract of top_route_05. Both
passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: hold -4.42 ps at FF (TNS -13.40 ps) at
       ``u_probe6.write_ptr[0]`` and four more registers of the probe
       queues; setup +69.14 ps at SS; paths through the partitions' pins
       +89.02 ps setup at SS and +11.64 ps hold at FF; every partition in
       place at least +95.2 ps setup and +11.54 ps hold
   * - clock skew, top
     - PASS: the top's 17,549 registers spread 131.6 ps at SS and 85.7 ps
       at FF; each partition's registers 44.4 ps at SS; the partitions are
       14.2 to 39.3 ps early at SS, and 10.2 to 24.5 ps at FF, against the
       top's registers, within the 40 ps of their port budgets
   * - clock skew, partition
     - PASS: 44.4 ps over its registers and 19.1 ps over its SRAMs at SS
   * - ratios, top
     - PASS: hold buffers 6.89% of the cell area, SLVT 13.57% of the cells,
       utilization 63.75%
   * - ratios, partition
     - PASS: hold buffers 3.95%, SLVT 0.24%, utilization 57.03%
   * - M7 reservation
     - PASS: all 2,403 reserved tracks blocked in the DEF, and clear of
       133,055 other M7 shapes and of the abstract's pins and obstructions

The worst hold path starts at the input ``core6_bp_ready``. The script
refers an input's delay to another clock arrival than sign-off's port
budgets do, as it did for the setup miss of checks_02 at the
``lr_probed`` outputs, which is gone here. Sign-off's slack check of the
same layout gives this path +9.4 ps (``timing/func/FF/hold.rpt`` of the
whole run). The miss stays listed as ``flat_timing`` in the open items.

The top's own registers spread 34 ps more at SS than on top_route_03
(97.4 ps). The spread is within the check, and it was not looked into.
