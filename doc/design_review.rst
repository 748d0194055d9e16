=========================
Ikaria-PF design review
=========================

Before design work started, the first plan was checked against the
requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. Each is a row below, with the fix
now in the design plan and the test or run that covers it.

Severity is one of four grades. A *function* fault gives a wrong result at
a port, and *sign-off* means that a target or a sign-off check would fail.
*Rework* means that the floorplan or the RTL would have to be redone late in
the schedule, and *minor* is a wrong estimate with no effect on the result.

Findings
========

Bench runs are those of the top testbench (``tb/pf_top_tb.sv``). The model
runs are described under `Protocol models`_ below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Core 2's in-flight table is full, so victim X waits at the port. The
       fill notice that replaces X's way is accepted on its credit and
       overwrites X's tag. A lookup of X finds neither tag nor entry, and the
       slice reads stale memory.
     - function
     - A core presents a victim no later than the notice that displaces it
       (port rule). The partition moves no notice to the tag update while a
       victim beat is presented and not accepted.
     - bench ``l3_stall``: L3 stalled, table full, notices displacing the
       waiting lines, and every lookup of those lines must probe. Models
       ``messages_no_notice_hold`` and ``pipeline_no_notice_hold``.
   * - R2
     - Slice 5 hands line Y to core 2. Y's install notice waits behind the
       updates of a busy bank, and a lookup of Y in that window reports Y
       absent.
     - function
     - Lookups match the pending install notices (8 at most) as they match
       in-flight entries. The install notice goes with the miss request
       (port rule).
     - bench ``notice_visibility``: lookups of Y in every cycle after its
       notice, with the bank kept busy. Model ``messages_no_install_match``.
   * - R3
     - The in-flight match ran a cycle ahead of the merge, so a victim
       allocated in the lookup's cycle 3 was missed. The core was probed for
       a line it had handed over, and the slice got no in-flight bit.
     - function
     - Cycle 4 also compares the lookup with the entry allocated and the
       notice accepted in cycle 3.
     - bench ``victim_timing``: a victim's first beat in each cycle from the
       lookup's cycle 1 to cycle 5. Model ``pipeline_no_cycle3_merge``.
   * - R4
     - With the bank taken from A[4:3], 2 KB and 4 KB strides put every
       lookup on one bank. Lookups took every cycle, and updates waited 32
       cycles for a hold, past the credit loop.
     - rework
     - Bank A[4:3] ^ A[6:5] ^ A[8:7], so strides rotate over the banks, and
       a hold after a bounded wait (now 20 cycles, see `Hold threshold`_).
     - bench ``stride2k`` and ``stride4k``: lookup and victim rates. The
       pipeline model checks that one hold gap always writes the oldest
       update.
   * - R5
     - The victim path had no headroom. Every stage ran at 100% and lines
       left oldest first, so head-of-line blocking held random traffic near
       4.9 beats a cycle against 8, and one stalled slice stopped every core.
     - sign-off
     - 256-bit lines in two beats from partition to slice, the oldest line
       whose slice is ready goes first, and cut-through from the intake.
     - bench ``workload`` (``victim_rate`` at least 8) and ``slice_stall``
       (one slice stalled for 400 cycles while the others drain).
   * - R6
     - A removal erased a parity error. A way whose upset tag equals the
       removed tag was cleared and then read as clean.
     - function
     - Removals clear only ways whose parity checks.
     - bench ``parity``: an injected error, then a removal in that set, and
       lookups of the set still report the error. Model
       ``pipeline_removal_clears_bad_way``.
   * - R7
     - The tag macros left reset with random contents, so almost every
       lookup after reset reported a parity error, and gate-level simulation
       from random memories failed.
     - sign-off
     - Every tag word is written to zero after each core-domain reset, and
       no port accepts a transfer until the sweep ends.
     - bench ``resets``: a lookup, a victim and a notice in the first cycle
       after the sweep, and the same bench on the netlists at sign-off.
   * - R8
     - A core-domain reset alone stranded accepted transfers. A diagnostic
       read never completed, and lookups were flushed without a response.
     - function
     - ``pf_regs`` accepts no request during that reset and the sweep, and
       ends a waiting diagnostic read with SLVERR. ``rst_n`` is asserted
       only with the cores' and slices' interface resets (port rule).
     - bench ``resets`` (each reset alone in mid-traffic, an access in the
       first cycle after each reset) and ``regs`` (a diagnostic read across
       a core-domain reset).
   * - R9
     - Event counters on ``clk_reg`` missed one-cycle pulses on ``clk``.
     - rework
     - The counters count on ``clk``. The register side reads a copy taken
       in the ``reg_phase`` cycle.
     - bench ``regs``: events in adjacent core cycles, counts checked
       exactly.
   * - R10
     - The row of tag banks did not fit a 160 um partition. Two macros'
       534 pins and about 243 um2 of bank logic had 6.6 um pin channels.
     - sign-off
     - One column of 346 x 92 um partitions, with the eight macros in one
       row and 12 um channels between the facing pairs.
     - partition floorplan and global route: no overflow at the pin
       channels, and the floorplan script checks the channel widths.
   * - R11
     - The outline did not close (the rows summed to 800 um, not 780), and
       the west column's wires crossed column 1 in corridors 98% full.
     - rework
     - The partitions stand in one column against the east column, so no
       victim or lookup wire crosses a partition, and the outline is
       derived from the rows.
     - top global route: overflow and channel usage.
   * - R12
     - The split of the drop left the top too little. The macro rows draw
       2.4 W/mm2 locally, and point feeds at 50 um bumps give about 4%.
     - rework
     - Bumps are given as points over 16 um pads, M8 and M9 are sized for
       2.4 W/mm2, and the 3% is split as 0.5% in a partition and 2.5% at the
       top.
     - sign-off ``ir`` at both levels.
   * - R13
     - The 52% utilization assumed 0.118 um2 a cell, but the plan's own
       registers and compares need about 3,100 um2.
     - minor
     - The partition core is sized from the cell area of the first
       synthesis.
     - utilization script at the floorplan.
   * - R14
     - Core 2 misses on A, which no cache holds, and sends A's install
       notice with its miss request. The slice's lookup of A finds core 2's
       notice or tag and back-probes core 2, which is waiting for the line.
     - function
     - Each lookup carries the core whose miss it serves
       (``l3sJ_lk_src``, ``lk_own`` at the partition). That core is never
       probed by it, but its in-flight bit is still reported and a parity
       error in its set still counts.
     - bench ``own_lookups`` at both levels (partition run
       ``victim_timing,own_lookups``, top run ``parity,own_lookups``), and
       a requester on every lookup of the random traffic.
   * - R15
     - A lookup of A waits in its input buffer behind other slices, and a
       victim of A reaches the slice meanwhile. By the visibility rules the
       response is empty, so the slice would read stale memory.
     - function
     - The slice compares every victim it accepts with A from its tag
       miss until the response (slice port rule).
     - bench ``waiting_lookup`` (run ``bp_backpressure,waiting_lookup``),
       and the top bench's check that no slice reads stale memory, in every
       run.
   * - R16
     - A lookup hits core 3's tag, and core 3's victim of A has its first
       beat accepted at B+3. Core 3 is probed for a line it no longer
       holds, no in-flight bit is set, and the slice reads memory while the
       victim is on its way.
     - function
     - A core answers "not held" only after its victim's first beat is
       accepted. The slice then repeats the lookup once, and reads memory
       only if the repeat shows no victim in flight or arrived.
     - bench ``probe_crossing`` (run ``victim_timing,probe_crossing``),
       with a false parity hit that must end in a memory read.
   * - R17
     - With the credits back at their reset count on both sides after a
       core-domain reset, a core sends notices during the tag sweep, which
       the partition does not accept. The lines stay without tags.
     - function
     - Already in the specification before this review: a core holds no
       credit after reset, and the top returns eight per core once the
       sweep ends.
     - every run of both benches checks that no credit comes before
       ``coreK_vic_ready`` rises and that no notice goes without one; run
       ``resets`` at the top and ``sweep`` at the partition.
   * - R18
     - Partition 0 sends X to stalled slice 0 and then Y to ready slice 1.
       A done that names no entry frees the oldest line, so Y stays in
       flight until X is delivered, and last beats taken by two slices at
       one edge free only one entry.
     - function
     - Already in the specification before this review: ``l3v_done``
       carries ``l3v_done_entry``, and the crossbar reports dones that
       come together one a cycle. The directed run then found a report
       lost when three or four slices took last beats of one partition at
       one edge. A slice port now takes no new last beat while its report
       waits (d5f61d0).
     - bench ``done_per_line`` (run ``capacity,done_per_line``) and
       ``done_order`` at the partition (run ``capacity,done_order``); the
       top run failed on c953d17 (function_02) and passes on d5f61d0
       (top_synth_03).

The same cases also confirmed parts of the plan: the pin counts against the
edge lengths, the set, bank and word split, the 218 ps SRAM read, the
probe latency, cycle 4 at about 650 ps against 1,141 ps, the M7 capacity
over a partition after the reservation, and hold into the SRAMs with one
buffer a pin.

Crossbar slots
==============

The crossbar with five slots a partition and credits kept at the free slots
(design plan, section "Crossbar slots") was checked in the same way, by
working cases through the plan and the specification before the RTL was
written. The rows below give each fault that a case showed, and the fix now
in the plan, the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Slice J keeps its ready at 1 but serves other partitions, so its port
       never holds a beat two cycles. Partition P sends four lines for J,
       two cycles apart, each allowed by a ready register that counted the
       slots before the previous line landed. At the fourth landing P holds
       four lines for J, and when J then stalls all four are caught. P is
       left one slot on the 6-cycle loop, 0.167 lines a cycle against the
       0.219 that its core sends to the other slices.
     - function
     - A first beat for J that lands at an edge is counted in the ready
       register loaded at that edge, so bit J closes at two lines with the
       landing line included and P holds at most three lines for J. The
       derivation in the plan now counts edge by edge.
     - bench ``slice_stall`` on seeds 1 to 16, and the directed run
       ``slice_busy_then_stalled`` (J busy but ready while P sends four
       lines for it, then stalled, with the core's ready checked).
   * - X2
     - The 24 new slots were to lie north and south of the heads, with each
       head's ten-to-one data select at mid-height. About 12,000 data wires
       would then cross into the head region, more than every vertical track
       of the east column.
     - sign-off
     - Each partition's slots and its data select stay together in a band
       of their own. Only the selected beat of the head (about 300 wires a
       partition) goes to mid-height, where the choice, the move and the
       ready logic stay.
     - the top's next placement and global route, with the vertical demand
       at mid-height recorded
   * - X3
     - Line W for J waits while J's port owes a second beat, so J is not
       open. Line L for J lands, and a head that offered a landing line
       without the tests of a waiting line would send L to J ahead of W.
     - function
     - A landing line gets the same two tests as a waiting line: its slice
       is open, and no waiting line of its partition is for the same slice.
     - the order checks of every bench run, and the directed run
       ``landing_order``
   * - X4
     - The specification said that no slice port takes a last beat of a
       core while its report waits, but the reports are not visible at the
       top, and the crossbar can still move one last beat at the edge the
       group is taken.
     - minor
     - *Ikaria-PF ports, registers and timing*, section "Visibility", states
       the rule as seen at the slice ports.
     - bench ``slice_stall_midline`` (a slice that refuses only last beats)
       and ``done_per_line``
   * - X5
     - "Victims" let a core stall only once its lines for the stalled slice
       filled all 28 entries. Lines for the running slices hold entries too,
       so a correct design stalls earlier and a bench written from the
       sentence fails.
     - minor
     - The plan derives how many entries lines for running slices hold at
       the core's rate, and "Victims" gives the threshold once (20 entries
       for the stalled slice).
     - bench ``slice_stall`` on seeds 1 to 16 and ``slice_stall_two``
   * - X6
     - "Partition timing" defines edges at the partition's input registers,
       but gave the ready and credit rules at the crossbar's registers, one
       edge earlier.
     - minor
     - Both rules are given at the partition's pins in its own edges.
     - bench ``slice_stall`` on seeds 1 to 16, ``slice_stall_two`` and
       ``slice_stall_midline``

Hold threshold
==============

The fix of R4 first held after 8 cycles. We later raised the threshold to
20 cycles, and worked the R4 case again with the new figure.

The design plan derives the threshold from the bank occupancy. Lookups take
25% of a bank's cycles on average and updates another 25%, and a
read-modify-write takes two bank cycles. The hold threshold simulation of
the design plan (2,000,000 cycles of random traffic, seed 1) raised a hold
about once every 1,000 cycles per partition at 8 cycles (2,357 holds), and
none at 20. Every hold costs two broadcast cycles and any of eight
partitions can raise one, so 8 cycles would have cost about 2% of the
lookup rate.

The longer threshold still bounds the credit loop. The oldest update of a
busy bank waits at most 20 cycles, the gap reaches the banks about 6 cycles
after ``lk_hold``, and the update needs the two empty cycles, so its write
is in the macros within about 28 cycles. That holds for a lone waiting update
and for spread addresses, since a hold gives each bank one update. Eight
credits at one notice every four cycles cover 32. One gap must always be
enough for the oldest update, which needs a threshold longer than the 6
cycles that the gap takes to reach the banks. The pipeline model checks this
rule at a reduced scale.

Protocol models
===============

The partition's shadow tags are a protocol, so two Murphi models check it
at the smallest sizes at which requests collide (``make model``, outside
CI). Each model runs at two sizes, and a copy with each design rule turned
off must fail with a named message. The target needs the Debian package
``rumur``, compiles each verifier with ``-O2 -mcx16``, runs it on two
threads and fails on any error or on a run past five minutes.

The message model (``model/murphi/pf_messages.m``) has cores with an L2 of
one set, one slice, and the partitions with their tags, notice FIFO,
ordered update queue and in-flight table, the crossbar's slots, credits and
done, and the back-probes. A line lands in a crossbar slot as it is sent,
the crossbar returns a credit while the partition's credits and the lines
in the slots are fewer than the slots, and the slice takes the oldest line
in the slots. The slice serves a miss from the L3 when it holds the line.
Otherwise it sends a lookup that names the requester. The lookup sees the
tags and entries as they stand at one step, its B, and its response comes
with that step. It probes every core that hits without an in-flight bit,
except the requester. A probed core either gives the line up as a victim or
answers "not held". The slice waits for a victim that is in flight or given
up, repeats the lookup once when every probed core answered "not held", and
otherwise reads memory. From its tag miss on, it compares every victim that
reaches it with the missed line.

The model checks that a line a core holds, or a victim on its way to the
slice, is always seen by a lookup, and that a lookup probes every core that
holds the line. The slice must never read memory while the line is on the
chip. This is checked where the slice decides: at the response when no
core was probed or after the repeat, and otherwise once the answers are in.
The model also checks that a core answers only back-probes that the slice
waits for, that lines of one core reach the slice in order, that credits
are conserved, that the partition's crossbar credits and the lines in the
slots never exceed the slots, that the shadow tags equal the core's tags
whenever a partition is quiet, and that everything can drain.

The message model leaves out:

* parity, the banks' timing and lookup priority, more than one set or
  slice, resets and registers
* the six cycles from a lookup's B to its response, and the edges up to
  B+2 that the specification gives a lookup (the pipeline model has them)
* a false parity hit, which a repeated lookup reports again
* the slices' input buffers and the depth of the probe queues, because a
  lookup goes only while every probe queue is empty
* a flight lengthened by a last beat held for seven cycles, which needs two
  slices

Two behaviours of the model are not in the specification. A core keeps a
back-probe of a line that it is still waiting for until the fill arrives.
A slice serves one miss of a line at a time and ends it only once every
back-probe of it has been answered, so that no probe outlives its miss.

The pipeline model (``model/murphi/pf_pipeline.m``) is one partition cycle
by cycle: input registers, the cycle-3 match against entries and pending
notices, the bank read, the bypass of the word waiting for its write, the
cycle-4 merge, the bank's ordered update queue with one read-modify-write
at a time, lookup priority, the hold and its gap, and entries freed only
after done and removal. Every lookup result is compared with the shadow
tags as they stand for that lookup, kept beside the pipeline as the
specification defines them, including parity and error injection. A quiet
environment is also entered from every state, and the partition must then
drain. The model leaves out other banks and sets, the crossbar and slices,
the back-probe queues, diagnostic reads, resets and the sweep. It holds
after 3 cycles instead of 20, and its gap reaches the bank 2 cycles after
``lk_hold`` instead of 6, so the threshold still exceeds the gap's latency.
It has no ``lk_own``, because an own lookup only clears the probe terms of
the result, and the races around the requester lie between the slice, the
cores and the partition.

Both models shorten a victim to two beats and stay far below the design's
28 entries and 8 credits. Larger sizes did not finish within five minutes.

.. list-table:: Model runs (``make model``, 2026-12-21 04:07, rumur 2025.02.02, two threads)
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time (s)
   * - ``messages_pair``
     - 2 cores, 2 lines, 2 ways, 1 entry and 1 credit a core, 1 crossbar
       credit and 2 slots a partition
     - 1,376,442
     - 6,295,805
     - 67
   * - ``messages_deep``
     - 1 core, 2 lines, 2 ways, 3 entries, 3 credits, 2 crossbar credits
       and 3 slots
     - 624,187
     - 2,830,445
     - 31
   * - ``pipeline_entries``
     - 2 lines, 2 ways, 2 entries, 1 credit
     - 1,935,672
     - 8,668,886
     - 66
   * - ``pipeline_credits``
     - 2 lines, 2 ways, 1 entry, 2 credits
     - 2,779,332
     - 10,784,388
     - 74

All four passed with the design rules below in place, and all 19 copies
with one rule turned off failed as expected, in 2 s or less each. The whole
target took 5 min 33 s.

The models pass only with these rules of the partition:

* An in-flight entry stops matching when its done is sampled. Until its
  removal is written it masks the stale tag of its line, and allocating it
  stops the match of older pending installs of the line. With the plan's
  first rule, in which an entry matches until it is freed, a core that has
  the line again is reported in flight and is not probed
  (``messages_entry_until_freed``, ``pipeline_entry_until_freed``).
* Removals and notices of a bank are applied strictly in acceptance order,
  and the notice FIFO moves one notice a cycle whenever no victim waits.
  A removal that passes a held notice leaves a stale tag
  (``messages_removal_passes_notice``), and a FIFO that can keep a notice
  while every entry fills deadlocks the partition (``messages_slow_fifo``).
* The shadow tags as the specification defines them need four details: a
  notice accepted while a victim waits at the port takes effect when that
  victim is accepted (``pipeline_spec_waiting_victim``), ``hit`` is free
  while the line is in flight (``pipeline_spec_hit_in_flight``), an
  injected parity error is seen from its write
  (``pipeline_spec_injected_install``), and a way with a parity error that
  a notice rewrites may be seen until that notice's write is done
  (``pipeline_spec_bad_way_rewritten``).

The message model needs these rules of the lookup, the crossbar, the slices
and the cores as well. Each copy with one of them off fails at the sizes given.

* A lookup never probes its requester, whose install notice or tag it
  finds. The requester keeps such a probe until its fill, and the slice
  waits for the answer, so the miss never ends
  (``messages_probes_requester``, one core, found by the drain check).
* The requester's in-flight bit still counts. Without it a lookup misses
  the requester's own victim of the line on its way to the slice
  (``messages_own_inflight_ignored``, one core).
* From its tag miss until the response the slice compares every victim it
  receives with the missed line. A victim that reaches the slice while the
  lookup waits is neither in flight nor in the tags, so the response is
  empty and the slice reads memory while the L3 holds the line
  (``messages_no_victim_match``, one core).
* A core answers "not held" only after its victim's first beat is
  accepted. A core that answers while its victim waits at the port still
  has its tag, so the repeated lookup probes it again, it answers the same,
  and the slice reads memory (``messages_early_not_held``, two cores).
* When every probed core answers "not held" with no in-flight bit and no
  victim arrived, the slice repeats the lookup once. Without the repeat, a
  victim accepted after the lookup's step is neither in flight nor seen,
  and the slice reads memory while the line is on its way
  (``messages_no_repeat_lookup``, two cores).
* The crossbar returns a credit only while the partition's credits and the
  lines in its slots are fewer than the slots. A crossbar that returns one
  at every landing lets a line arrive with every slot full
  (``messages_credit_past_slots``, one core with two crossbar credits and
  two slots).

We also found that with these rules the bypass of the waiting word changes
no permitted result: the pipeline model at the first size passed with the
bypass removed (run by hand on a copy with the bypass switched off,
2026-12-20 01:36, 1,935,672 states, 101 s).
