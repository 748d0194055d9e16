function_06: the core ports at the first edge after a four-cycle reset
======================================================================

With the register-port repair of e23054a the partitions took their reset
one edge after the top's core-domain logic. After a reset of the shortest
allowed length (``rst_n`` sampled 0 at A to A+3, so R = A+4) their core
ports still showed their values from before the reset at A+5, the first
edge at which a core out of reset can sample them: ``coreK_vic_ready`` was
1 there, so a core's first victim beat was accepted and then dropped, and
a fill credit due at that edge reached a core that had just cleared its
count, which then held nine credits for eight notice slots.

Cause and repair
----------------

``pf_reset`` had delayed every core-domain reset by one edge, and
``pf_part`` registered its ``rst_n`` once more, so the partitions were reset
from A+5. A first repair (e10be6d) drove the partitions' distribution
register from the synchronizer output instead. It met the port rules, but
changed the top's netlist, which then placed and routed far worse
(top_route_11). The repair that stands (dd38b7b) keeps ``pf_reset`` as it was
and removes the partition's own reset register: the partitions and the
top's core-domain logic are both reset from A+4, every core and slice port
output is 0 from A+5, and the register port's last handshake stays at A+3.
The sweep ends one edge earlier than before (``init_busy`` at S+255,
``coreK_vic_ready`` at R+258, ``l3sJ_lk_ready`` at R+260, all within R+264).

Test
----

``core_reset_edges`` in the top bench holds ``rst_n`` low for exactly four
cycles, with every core offering a victim beat and every slice a lookup
for A+5, and then places a notice so that its credit falls due at each edge
from A to A+6. From A+5 until the sweep ends no core or slice output may be
1, each offer must be taken at the first ready edge after the sweep, and
each core must count exactly eight credits. The bench's other checks skip
the reset's lag window, which is why the fault had passed them; this check
watches that window edge by edge. The test runs in the entry ``+test=regs,
diag_held_notice,reset_register_race,core_reset_edges +seed=10``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset_edges``
     - whole seed-10 entry
   * - e3eb055 (partition reset register)
     - BENCH FAIL, 70 errors: ``vic_ready`` 1 at A+5 in all eight
       partitions, core 5 holding nine credits
     - not run
   * - e10be6d
     - BENCH PASS
     - BENCH PASS, 27,622 edges
   * - dd38b7b
     - BENCH PASS (``vic_ready`` sampled 1 from A+263, ``lk_ready`` from
       A+265; eight credits for every spacing)
     - BENCH PASS, 27,630 edges

Every other run of both benches passes on dd38b7b (``make bench``, ``make
bench-part``). The partition bench now expects ``init_busy`` to fall at
S+255, and the four-state reset simulation of the routed partition sees its
ports ready 255 edges after the release.

Not checked
-----------

* The other tests of the top bench still skip the eight edges after A, so
  only the resets that ``core_reset_edges`` watches are checked edge by edge.
* The partition bench keeps its lag window of four edges after its own
  ``rst_n`` falls; the partition's outputs at the edge after it samples
  ``rst_n`` low are checked only through the top.
