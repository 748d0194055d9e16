function_07: hold gaps out of phase
===================================

With lookups of one tag bank in every cycle, the partitions' hold counts
could drift two edges apart. A bank's count restarted only on its own read
or write or on its partition's pulse, and every ``lk_hold`` set the
arbiter's gap to two cycles again. When seven partitions pulsed at edge H
and the eighth at H+2, the arbiter emptied four broadcast cycles in a row.
The banks that read and wrote in the first pair were still loading their
next operation in the second, so those two cycles gave them nothing,
although updates waited. The late partition's update was split across the
two pairs, so its count restarted two edges after the others' and it stayed
behind. In 6,000 cycles of such a load there were 407 gaps instead of about
240, and the lookup rate fell from 0.920 to 0.864; random seeds showed it
for about one seed in a hundred.

Repair (ed86bb2)
----------------

* ``pf_tag_update``: a cycle in which the bank has no lookup restarts its
  count, as its own read or write does. A gap therefore restarts every bank
  of every partition in the same cycle.
* ``pf_lk_arb``: a request that comes while no gap is in progress empties
  the next two broadcast cycles. Requests that come during them, or in the
  cycle after, share that gap: they were raised (at H+1 to H+3 against H)
  before the gap reached their banks, and the gap serves them.

Tests
-----

``hold_gap_phase`` (top bench, ``+test=hold_gap_phase +seed=13``): lookups
of bank 3 take every broadcast cycle, every core spends all its credits on
bank-3 install notices, so each credit is one bank-3 update, and in each of
ten rounds one core's notices start two edges after the others' (one and
three edges in the last two rounds). Every gap must be two cycles long and
give each waiting bank one update.

``hold_restart`` (partition bench, ``+test=hold_restart +seed=13``): with
notices waiting and lookups of the bank at every edge, holds come 20 edges
apart; one free edge while the write waits restarts the count (hold 21
edges after it); and a free edge in which the bank cannot read, because its
next notice is still loading after a write, restarts it too.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hold_gap_phase``
     - ``hold_restart``
   * - 1a33de6
     - BENCH FAIL for seeds 1 to 24: at a lag of two edges a four-cycle gap
       whose second pair gave no core an update; 61 gaps, 9 not of two
       cycles, lookup rate 0.911
     - BENCH FAIL for seeds 1 to 24: the hold one edge early in each of
       four rounds (the loading edge not counted as a restart)
   * - ed86bb2
     - BENCH PASS for seeds 1 to 24: 60 gaps, all of two cycles, 50
       updates a partition, lookup rate 0.924
     - BENCH PASS for seeds 1 to 24

On ed86bb2 every run of both benches passes (``make bench``: 13 runs,
``make bench-part``: 13 runs). Each bench then had one run more than the
specification's twelve, and sign-off's design check failed on it, so each
new test joined an existing entry (7de0d4f): ``+test=hold,hold_restart
+seed=3`` in the partition's list and ``+test=notice_visibility,hold_gap_phase
+seed=6`` in the top's. Both entries pass, and sign-off's bench check of the
partition passes all its runs in part_route_10's whole run. ``make model`` passes both protocol models at
both sizes, with the pipeline model's hold count changed to the new rule,
and catches every switched-off design rule.

Known limits of the tests: ``hold_gap_phase`` sees the partitions' phase
only through the ports, so the late partition's request is inferred from
the gap lengths of the old RTL; the waiting updates are install notices
only, not removals or diagnostic reads.

A lone hold
-----------

Sign-off's mutant check in top_route_13's whole run left one control mutant
alive: ``lookup_here[3]`` stuck at 0 in the hold count's restart term of
``u_part5``, so that bank 3 of that partition counts every cycle as
progress and never asks for a hold. In ``hold_gap_phase`` every partition
has bank-3 updates waiting, and the other partitions' gaps serve partition 5
too.

``hold_alone`` (top bench, joined to the entry ``+test=notice_visibility,
hold_gap_phase,hold_alone +seed=6``) takes every core in turn: lookups of
bank 3 take every broadcast cycle while only that core has one notice of
bank 3 waiting (an install, then the invalidate of the same line). Its own
partition must hold, the arbiter must open one two-cycle gap a notice,
``HOLDS`` must count two, and each credit must come back within 32 cycles
of the notice (about 28 edges to the write, then the credit registers).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hold_alone``
   * - ed86bb2
     - passes: every credit after 30 cycles, two gaps and ``HOLDS`` 2 for
       each core; the whole entry passes, and so do the other eleven
       entries of ``make bench``
   * - ed86bb2 with the fault forced in ``u_part5`` (a scratch copy, not
       kept)
     - fails at core 5: no credit 120 cycles after its lone notice, no gap,
       ``HOLDS`` unchanged
   * - the same fault in any other partition
     - fails at that partition's core in the same way (each of the eight
       tried); the old entry without ``hold_alone`` passes with the fault
       in ``u_part5``, as sign-off's mutant check found

The entry takes 6,521 edges in the simulator (4,556 before), well under the
longest entries' 25,000 to 28,000; its time in sign-off's own simulator
against the bench's 40-second limit was not measured.

Sign-off's mutant check has not been run again with this test.
