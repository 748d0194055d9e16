function_01: benches, coverage and mutants on the frozen RTL
============================================================

The partition bench's ``send_order`` run (seed 9) had found one line of a
slice leaving ahead of an older line of the same slice under random slice
back-pressure. The output buffer gave up entry 8 of slice 1 for an older
line of slice 0, and in the next cycle took entry 24 of slice 1 from a
choice registered while entry 8 was still hidden from it. Commit 00297a0
takes no line in the cycle after a give-up, so that the given-up line
competes again. The runs below are on that RTL.

Sign-off's function checks were run on commit 00297a0 with ``--only``:
``coverage,mutants`` at the partition (3 cores), and ``lock,design,bench``
(``make quick-top``) and ``lock,design,bench,coverage`` at the top.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - bench runs
     - 12 of 12 pass, ``send_order`` seeds 1 to 13 too
     - 11 of 12 pass, ``slice_stall`` fails (7.830 beats a cycle on its
       seed 4)
   * - lines covered
     - 582 of 582 (100%)
     - not measured: the check stops on the failing run
   * - branches covered
     - 202 of 203 (99.5%)
     - not measured
   * - mutants caught
     - 29 of 30, and 20 of 20 in control logic
     - not run: needs every run to pass

The one branch that no run reaches is the else arm at
``rtl/pf_inflight.sv`` line 344. Sign-off's own lines:

::

  coverage lines pass 100 % (at least 90), 582 of 582 covered
  coverage branches pass 99.507 % (at least 90), 202 of 203 covered
  mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The top's workload run gives ``lookup_rate`` 1.000, ``victim_rate`` 8.000
and ``probe_latency`` 6, and both stride runs 1.000 and 8.000. Its coverage
check ended as an error on ``slice_stall`` seed 4 (24 minutes with the
bench, on a loaded machine), so the top's coverage and mutant checks stay
open until that run passes.

The partition bench then gained a case for the send queue (commit
a111828), in which the only line of a slice waits at each place of the
queue while a later line of that slice comes in. The same checks in the CI
rehearsal on commit 59b94dc (``make function-part``, 4 cores, 199 s) give
100% of lines and 99.5% of branches again, and 30 of 30 mutants and 20 of
20 in control logic.
