function_02: the review's cases R14 to R18 on the RTL with the lookup's requester
===================================================================================

The design review's cases R14 to R18 each have a directed test now, and the
top bench models the slices' and cores' side of the rules for slices and
cores in the specification. The runs below are on RTL c953d17, in which every
lookup carries its requester, with the benches as of commit b4a3a99.

The partition bench drives ``lk_own`` on every lookup, and in traffic a
quarter of the lookups are own. The top bench drives ``l3sJ_lk_src`` on every
lookup. A lookup of a line that a core holds serves that core in about half
the cases, so own tags and other cores' tags are both found. A bench run may
name several tests with commas between them, and each test starts from its
own reset, so both benches stay at twelve runs.

The top bench keeps one miss for each lookup and ends it as a slice would: from
a probed core that holds the line, from a victim in flight, from a victim that
reached the slice since the miss, or from memory. When every probed core
answers "not held" it repeats the lookup once. A core answers "not held" only
once its victim's first beat is taken. Every memory read is checked against
what the cores have done: no core other than the requester may hold the line
since before the miss, and no victim of the line may be on its way or have
reached the slice since the miss.

Directed runs
-------------

.. list-table::
   :header-rows: 1

   * - case
     - test and run
     - what it checks
     - RTL c953d17
   * - R14
     - ``own_lookups``: partition run ``victim_timing,own_lookups`` (seed
       8), top run ``parity,own_lookups`` (seed 8)
     - the requester's notice and tag probe nothing, another holder is
       probed, a parity error in the requester's set counts in
       ``evt_perr``, ``PERRS_2`` and ``ERR_LOG`` without a probe, and the
       requester's own victim of the line is reported in flight
     - pass: 48 own lookups finding the line, 4 with a parity error and 20
       with the core's own victim in flight at the partition, and 22, 2 and
       3 at the top
   * - R15
     - ``waiting_lookup``: top run ``bp_backpressure,waiting_lookup`` (seed
       11)
     - a full probe queue stops the arbiter, the lookup waits in its input
       buffer, and the holder's victim reaches the slice meanwhile
     - pass: 4 of 4 responses empty, each miss ended from the victim
   * - R16
     - ``probe_crossing``: top run ``victim_timing,probe_crossing`` (seed 7)
     - victims of core 3 taken at B+3 to B+6, with the slice stalled and
       ready; two false parity hits
     - pass: 8 crossed back-probes, the repeat found 4 victims in flight
       and 4 arrived, and both false hits read memory after two responses
   * - R17
     - every run of both benches, with resets in ``resets`` (seed 9) and
       ``sweep`` (seed 5)
     - no credit before ``vic_ready`` rises after a reset, never more than
       eight credits beyond the notices, and no notice without a credit
       (an assertion on the port's own count)
     - pass
   * - R18
     - ``done_per_line``: top run ``capacity,done_per_line`` (seed 12), and
       ``done_order`` in partition run ``capacity,done_order`` (seed 10)
     - X in flight while Y is done, groups of two to four last beats of one
       partition at one edge (48 lines), then 28 lines with every slice
       stalled
     - partition passes (91 dones ahead of an older line, 28 lines in
       every round). Top fails for groups of three and four (below)

R14 on the earlier RTL
----------------------

On the RTL before c953d17 (0286b9e), with copies of the benches that leave
out the new port, the directed runs fail as the case predicts. The
partition's own lookups hit and probe its core, and the top probes the
requester:

::

   ERROR edge 364: own lookup 1e222c7e1d (L 361) must neither hit nor probe: hit 1 perr 0 probed 0 inflight 1
   own lookups: 80, 48 finding the line, 4 a parity error, 20 its own victim in flight
   SUMMARY test=victim_timing,own_lookups seed=8 edges=1874 lookups=156 results=156 probed=92 ... errors=76
   ERROR edge 1410: lookup 2a3b926805 (E0 1403) probed 04 inflight 00, the case needs probed 00, in flight 00 and neither 04
   ERROR edge 1410: lookup 2a3b926805 (E0 1403 B 1403) probes core 2, the core that asked for it
   SUMMARY test=parity,own_lookups seed=8 edges=2820 lookups=62 responses=62 ... probes=62 ... errors=54

On c953d17 the same runs pass, with 40 probed results instead of 92 at the
partition and 30 probes instead of 62 at the top.

A lost done in the crossbar
---------------------------

Each slice port of ``rtl/pf_vic_xbar.sv`` keeps one waiting done report.
When three or four slices take last beats of one partition at one edge, the
reports leave one a cycle in slice order, so the last waits two or three
cycles. If that slice takes the last beat of another partition's line in the
meantime, the new report is loaded over the waiting one, and the first line's
done never reaches its partition. Its entry stays in flight for good: every
later lookup of the line reports it in flight, and the partition has one
entry less. The second report of a pair waits one cycle, which is shorter
than any next line takes, so pairs pass.

The directed groups hold the other slices' last beats past seven cycles and
let them go as the highest slice takes core 0's last beat, with a line of
core 5 right behind it. All 8 groups of three and four lose an entry:

::

   ERROR edge 22942: lookup 3d2fa0af24 (E0 22935) probed 00 inflight 01, the case needs probed 00, in flight 00 and neither 01
   48 lines of core 0 reached their slices two to four at one edge
   ERROR edge 24161: after the groups: core 0 took 20 lines with every slice stalled, not 28

We first met it in random traffic. The capacity test with seed 23 had three
lines of core 7 reach slices 0, 3 and 4 at one edge, and slice 4 took core
2's last beat two edges later. Partition 7 then took 27 lines with every
slice stalled. A fix needs the RTL: a report queue at each slice port, or a
port that holds off the next last beat while its report waits. The run stays
in as a miss in ``signoff/pending``.

The bench's own cores
---------------------

The memory check found two places where the bench's cores broke the port
rules, in a sweep of ``l3_stall`` seeds (32, 34 and 43). A notice could fill
a way that a victim had emptied before that victim was offered, and a core
could give up a line before its own install notice had gone out. In both the
slice read memory while the line was with the core. The reference model
allows either outcome, so no earlier check saw them. Both are mended in
``tb/pf_tb_pkg.sv``, and the sweep passes.

Checks seen to fail
-------------------

Each new check was run once on a bad input. The RTL mutants are copies of
c953d17 with the one change shown.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - run
     - first line
   * - requester never probed
     - RTL 0286b9e
     - ``victim_timing,own_lookups``, ``parity,own_lookups``
     - above
   * - slice's compare and stale memory
     - bench copy whose slices compare victims only after the response
     - ``waiting_lookup`` seed 11
     - ``slice 2 reads stale memory for 3aa1d6476a (miss at 408): the
       victim of core 5 reached it at 420``
   * - repeat finds the crossing victim, stale memory
     - ``lk_inflight`` held at 0 in ``pf_lookup``
     - ``probe_crossing`` seed 7
     - ``repeated lookup of 312b106d3b (B 709) sees the victim of core 3
       neither in flight nor arrived``
   * - no credit before ``vic_ready``
     - ``send_credit`` without ``init_done_next`` in ``pf_fill_queue``
     - ``resets`` seed 9, partition ``sweep`` seed 5
     - ``core 0 fill_credit before vic_ready rose after the reset``
   * - eight credits beyond the notices
     - ``credits`` reset to 9 in ``pf_fill_queue``
     - partition ``workload`` seed 1
     - ``9 credits returned since the reset for 0 notices``
   * - notice only on a credit (assertion)
     - bench copy whose core ignores its credits
     - partition ``credits`` seed 4, top ``regs`` seed 10
     - ``the core sent a notice without a credit``
   * - done per line, no entry lost
     - ``done_entry_q`` bit 0 held at 0 in ``pf_inflight``
     - partition ``done_order`` seed 10
     - ``lookup ... inflight 0, the line is still on its way``
   * - last beats at one edge
     - simultaneous dones of one partition not spread over cycles in
       ``pf_vic_xbar``
     - ``done_per_line`` seed 12
     - ``lookup ... probed 00 inflight 01, the case needs ... neither 01``

The repeat check did not fire on its mutant at first, because a slice's miss
started with unknown bits in its arrival and crossing masks. They now start
cleared, and the line above is from the mended bench.

Sign-off
--------

Sign-off's function checks ran on c953d17 with ``--only
lock,design,bench,coverage,mutants`` and four cores, one level after the
other (``part_function`` and ``top_function``).

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - bench runs
     - 12 of 12 pass (0.8 s of simulation)
     - 10 of 12 pass (10.3 s of simulation); ``slice_stall`` (7.675 beats
       a cycle) and ``capacity,done_per_line`` fail
   * - lines covered
     - 587 of 587 (100%)
     - not measured, the check stops at ``slice_stall``; 1,194 of 1,195
       (99.9%) without the failing runs
   * - branches covered
     - 202 of 203 (99.5%)
     - not measured; 389 of 392 (99.2%) without the failing runs
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic
     - not run; 29 of 30, and 20 of 20 in control logic, without the
       failing runs

The partition's one branch not reached is still the else arm at
``rtl/pf_inflight.sv`` line 344. The top's checks were run again on a
scratch copy of its configuration in ``build/``, whose bench list leaves out
``slice_stall`` and runs ``capacity`` without ``done_per_line``
(``top_function_scratch``, 11 runs, 9.4 s of simulation). It misses the same
branch, the carry into the high half of a counter in ``rtl/pf_regs.sv`` line
167, and the default of the register state machine at line 424. The one
surviving mutant is again ``test_mode`` stuck at 0 at the register clock
gate's test enable, which shows only in a test mode that the specification
leaves undefined. Sign-off's lines from the three runs, each after its run's
name:

::

   part_function  coverage lines pass 100 % (at least 90), 587 of 587 covered
   part_function  mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   part_function  mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   top_function   OPEN  bench        13 of 15 items passed, 2184 s
   top_function   OPEN  mutants      0 of 1 items passed, 3219 s
   top_function_scratch  coverage pass 99.916 % (at least 90), 1194 of 1195 covered; not rtl/pf_regs.sv:424
   top_function_scratch  mutants pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)

Not checked
-----------

* The top's coverage and mutants need every bench run to pass, so
  ``slice_stall`` and ``capacity,done_per_line`` keep them open.
* ``make bench`` and ``make bench-part`` still run the old test lists of
  ``mk/sim.mk``, so they run none of the new tests.
* The seed sweeps were run in the simulator, not in sign-off: top seeds 40
  to 45 of ten tests and partition seeds 20 to 24 of eight tests, all on
  c953d17 and all passing.
* The mutants and bench copies of the table above were kept only in
  ``build/``. Each is the one change that the table gives.
