function_04: five crossbar slots against stalled slices
=======================================================

The crossbar now has five line slots for each partition, keeps the
partition's two credits at its free slots, gives each partition its own
ready per slice, and lets no slice take a last beat of a partition while
one of that partition's done reports waits (RTL 9355b70). The change was
reviewed before its RTL was written; the six findings and the runs that
cover them are in *Ikaria-PF design review*, section "Crossbar slots".

Bench runs
----------

The bench list keeps its 12 entries, the most that sign-off takes. The
stall runs share one entry, ``+test=slice_stall,slice_stall_two,
slice_stall_midline +seed=1 +seed_count=16``, in which ``slice_stall``
repeats on seeds 1 to 16 with a reset between seeds.

.. list-table::
   :header-rows: 1

   * - run
     - RTL d5f61d0 (two slots)
     - RTL 9355b70 (five slots)
   * - ``slice_stall``, seeds 1 to 16, rate over the 400 stalled cycles
     - 7.095 to 7.843, every seed fails
     - 8.000 on every seed
   * - lowest 40-cycle rate in that window
     - 6.000 (seed 8) to 7.600 (seed 6)
     - 8.000 on every seed
   * - ``slice_stall_two`` (two slices, 76 cycles)
     - 8.000
     - 8.000
   * - ``slice_stall_midline`` (one slice at a time stopped inside a line)
     - 7.142, fails
     - 8.000
   * - ``slice_stall_midline_three`` (three at once, the documented limit)
     - not run
     - passes its entry rule; 7.947, 19 refused cycles on seed 5
   * - ``slice_busy_then_stalled`` (review finding X1)
     - not run
     - 1.000 beats a cycle for the chosen core, seeds 1 to 16
   * - ``landing_order`` (review finding X3)
     - not run
     - every line in acceptance order, seeds 1 to 16
   * - workload, ``stride2k``, ``stride4k``
     - 8.000
     - 8.000, lookup rate 1.000, probe latency 6

Every run of the list passes on 9355b70 in the simulator of tools/ and in
sign-off's bench check (22.8 s of simulation against its 40 s). A
bench assertion now fails any lookup that still sees a line in flight seven
or more cycles after its slice took the last beat (the bound of
*Ikaria-PF ports, registers and timing*, section "Visibility"). Cut to four
cycles (``tests/cases/bench_done_bound_cut.run``) it fails on
``capacity,done_per_line`` seed 12, as it must.

Protocol model
--------------

``make model`` (rumur, 2 threads) with the crossbar's slots and credit rule
in the message model passes its four runs, and all 19 copies with one rule
turned off fail, the new ``messages_credit_past_slots`` among them (after
131 states). The whole target took 5 minutes 33 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
   * - ``messages_pair``
     - 1,376,442
     - 67 s
   * - ``messages_deep`` (2 credits, 3 slots)
     - 624,187
     - 31 s
   * - ``pipeline_entries``
     - 1,935,672
     - 66 s
   * - ``pipeline_credits``
     - 2,779,332
     - 74 s

Weak points
-----------

* With two or more slices stalled, a partition can lose all five slots, and
  the specification allows its other lines to wait. The guarantee is for
  one stalled slice.
* The 20-entry threshold at which a core may wait rests on a 32-cycle
  allowance for writing a delivered line's removal, which the plan derives
  and only the stall runs check. The specification bounds no removal time.
* ``slice_busy_then_stalled`` checks the rate only: the number of lines
  that the crossbar holds is not seen at the top's ports.
