top_place_04: crossbar with registered head offers
==================================================

The top was synthesized from the RTL of commit 8f70381 and placed with the
floorplan and settings of top_place_02 (``make synth-top place-top``, 3
cores). The partition views are its LEF and slow Liberty from ``make
abstract-part``. Timing is read at SS with ideal clocks.

Cause and fix
-------------

In top_place_03 a partition's head was shared by all slices and freed
between the two beats of a line, so one slice's choice of a second beat
depended in the same cycle on another slice's output register and ready.
With the slice lanes spread over 600 um of the east column that path carried
about 1.4 ns of wire and buffers.

Each head now registers its offer a cycle ahead: the beat, its slot and the
slice it is for. A slice moves a beat on its own registers, its own ready and
the registered offers and last-beat flags of the partitions, and reads no
other slice's state. The ready of the slice that took an offer only selects
between two next offers that the head has prepared without it. The head is
still free between the beats of a line, the credit loop stays at 6 cycles,
and nothing at the ports changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_03 (5e93486)
     - top_place_04 (8f70381)
   * - logic cells after synthesis
     - 45,627
     - 45,445
   * - flops
     - 17,447
     - 17,575
   * - synthesis estimate / plain report
     - +4.4 / -112.9 ps
     - +4.0 / -97.1 ps
   * - standard cells placed, taps apart / cell area
     - n.r.
     - 76,561 / 13,542.6 um2
   * - SLVT share of placed cells
     - n.r.
     - 17.7%
   * - setup WNS / TNS at SS, placed
     - -945.9 / -1,988,844 ps
     - +43.3 / 0 ps

The crossbar alone, synthesized with a 1.176 ns clock, has 29,782 logic
cells and 11,808 flops. The worst placed paths start at the ready inputs
of the cores and slices::

    core7_bp_ready -> u_probe7.space[3]                +43.3
    l3s7_vic_ready -> u_vic_xbar.second_due[7]         +43.9
    l3s4_vic_ready -> u_vic_xbar.done_pick[4]          +61.4
    l3s7_vic_ready -> u_vic_xbar.offer_slice[6][4]     +67.8

None of the 20 worst paths of the core clock ends at a slice data register.
Two pins exceed the 160 ps slew limit after the placement's repair, both on
the buffered ``lk_inflight`` output of ``u_part7`` (364 ps at
``load_slew284632/A``).

Bench
-----

The top bench passes every run on seeds 1 to 4, with the workload at 8.000
victim beats a cycle, except ``slice_stall``. That run gives the same rates
as on 5e93486: 7.638, 7.695, 7.832 and 7.830 on seeds 1 to 4, and 7.330 to
7.675 on seeds 5 to 8. The quick sign-off run (``make quick-top``) passes
lock and design, and its bench check passes 14 of 15 items, the failing one
being ``slice_stall`` on seed 4, which ``signoff/pending`` lists::

    OPEN  bench        14 of 15 items passed, 464 s
    figures: bench_lookup_rate=1 bench_victim_rate=8 bench_probe_latency=6

The stalled port holds the first beat of a line whose second beat keeps its
slot, and lines that waited for that slice, or were sent before its ready
fell, keep theirs. One to four partitions are caught in seeds 1 to 8, and
each then runs on one slot. A trial (not kept) parked the held line's second
beat in one shared register shown through head 0. It passed seeds 3 and 4
only, since the waiting lines still hold their slots, and took synthesis to
49,911 logic cells, over the bound of 48,000. The ``pf_top:bench`` row in
``signoff/pending`` stays.

Not checked
-----------

* Global route, clock tree and hold were not run.
* The top's mutant check is still left out while ``slice_stall`` fails.
