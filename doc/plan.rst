=====================
Ikaria-PF design plan
=====================

Ikaria-PF sits between the eight cores of the chiplet and its eight L3
slices. It keeps a shadow copy of every core's L2 tags, so that an L3 miss is
answered by back-probing only the cores that hold the line, and it carries
each core's L2 victims to the line's home slice. The shadow tags follow the
duplicate tags of the OCTEON L2 controller (L2C_DUT, L2C_DUT_MAP and
L2C_ERR_TTG in the OCTEON L2C CSR type definitions). Every way of every set
of every core is kept, and all eight ways are checked on each lookup.

The block is built in ASAP7 for 850 MHz as eight identical hardened
partitions ``pf_part`` (``u_part0`` to ``u_part7``, where ``u_partK`` serves
core K) under a top ``pf_top`` that holds the shared logic. What is seen at
the ports and registers, with the edge of every result, is specified in
*Ikaria-PF ports, registers and timing*. This note gives the structure, the
floorplan and the clocking, and derives the main sizes and margins.

.. list-table:: Size
   :header-rows: 1

   * - level
     - planned cells
     - logic cells after synthesis
     - cell area (um2)
     - macros
   * - ``pf_part``
     - 22,000
     - 21,971 at the first synthesis with N_INFLIGHT 28 (part_synth_01c);
       25,437 now (part_place_03)
     - 3,670.3 now
     - eight fakeram_256x128, one fakeram7_64x256
   * - ``pf_top`` own logic
     - 16,000, corrected to 48,000 after the first synthesis
     - 45,445 (top_place_04), and 71,879 at synthesis with five crossbar
       slots a partition (``make synth-top`` on the RTL of that change)
     - 8,456.2, and 13,899.2 at that synthesis
     - none
   * - whole block
     - about 192,000
     - 248,941
     - 37,819
     - 72

Logic cells leave out buffers and ties, as the sign-off size check counts
them. N_INFLIGHT was set to 28 from the first synthesis, which brought the
partition nearest its planned 22,000 cells; the fixes that followed (exact
in-flight ending, the reworked cycle 4) added about 3,500. The top is almost
three times its first plan. Nearly two thirds of it is the victim crossbar
(29,782 cells when synthesized alone, top_place_04), which stands first
among the risks. The specification's planned size of the top was corrected
to 48,000 logic cells of its own after the first synthesis (96,000 in the
limits, which count twice the plan), so the size check's bound is 144,000.
The five-slot crossbar below takes the top to 71,879 logic cells at
synthesis.

Structure
=========

Partition
---------

One partition serves one core. Every input goes first to a register and
every output comes from one.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pf_vic_intake``
     - valid/ready intake, beat pairing into 256-bit words, entry allocation
       at the first beat, removal request
   * - ``pf_inflight``
     - N_INFLIGHT entries (address, dirty, state), address match for
       lookups, choice of the next line to send
   * - ``pf_vic_buffer``
     - 64x256 SRAM with entry E in words 2E and 2E+1, cut-through path,
       two-word output buffer
   * - ``pf_fill_queue``
     - 8-entry notice FIFO, match of pending install notices, credit return
   * - ``pf_tag_update``
     - one queue per bank in acceptance order, one read-modify-write in
       flight per bank, same-set bypass
   * - ``pf_tag_bank`` (four)
     - two 256x128 SRAMs, ways 0 to 3 and 4 to 7, each way
       ``{parity, valid, tag[27:0]}``
   * - ``pf_lookup``
     - bank read, 8-way compare, parity check, bypass, merge with the
       in-flight and notice matches

SRAMs, the clock gate and synchronizers sit behind the wrappers
``pf_sram_256x128``, ``pf_sram_64x256``, ``pf_clock_gate`` and ``pf_sync``.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - placed in
     - function
   * - ``pf_lk_arb``
     - east column
     - slice input registers, round robin over slices, one grant a cycle,
       stops for probe-queue space, ``lk_hold`` and reset
   * - ``pf_lk_bcast``
     - east column
     - broadcast registers, equal depth to all eight partitions, with the
       requester decoded to one ``lk_own`` bit for each partition
   * - ``pf_probe_issue`` (eight)
     - north or south strip, beside core K's pins
     - probe queue and output register to ``coreK_bp_*``
   * - ``pf_resp_merge``
     - east column
     - slice response with the eight probed and in-flight bits
   * - ``pf_vic_xbar``
     - east column
     - five line slots and a head for each partition, round robin per
       slice, a ready per slice for each partition, ``l3v_done``
   * - ``pf_regs``
     - west column
     - AXI4-Lite slave, event counters, error log, error injection,
       diagnostic tag read
   * - ``pf_reg_clock``, ``pf_reset``
     - west column
     - register-clock gate and ``reg_phase``, reset synchronizers and
       distribution registers

The back-probe of core K depends only on partition K, so its queue sits in
the strip next to core K's pins and not in the east column.

Lookup pipeline
===============

A lookup accepted at a slice port at edge E0 goes through the registers
below. The probe and the response leave at E0+6 when nothing contends, as
*Ikaria-PF ports, registers and timing* specifies under "Lookups and
back-probes".

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before it
   * - E0
     - slice input buffer (``l3sJ_lk_valid`` and ``_ready``)
     - the slice drives the port
   * - E0+1
     - broadcast register, east column
     - round-robin arbitration over the slices
   * - E0+2
     - partition lookup register
     - broadcast flight, up to about 420 um from the arbiter
   * - E0+3
     - SRAM address, match registers
     - bank select, SRAM address, match against in-flight entries and
       pending install notices
   * - E0+4
     - partition result register
     - SRAM read, compare, parity, bypass, merge (cycle 4)
   * - E0+5
     - probe-queue register in the strip, merge register in the east column
     - flight over the partitions on M7, and the merge of eight results
   * - E0+6
     - output registers
     - ``coreK_bp_valid`` and ``l3sJ_lr_valid`` rise

A lookup that waits in its slice's two-entry input buffer leaves later, and
the specification counts its results from B, the edge at which it would
have been accepted without contention. The specification's bound is 8
cycles from lookup to back-probe without contention. We use 6 and keep two cycles for flight stages that placement
may need, in the broadcast or in the flight to the strips.

Cycle 4
-------

Cycle 4 holds the one-cycle path of the block. A victim accepted in one
cycle must be visible to a lookup in the next, so the SRAM read, the 8-way
compare and parity check, the bypass select and the merge with the in-flight
and notice matches all fall between E0+3 and E0+4. The merge also compares
the lookup against the entry allocated and the notice accepted in cycle 3,
which the cycle-3 match registers have not yet seen.

The cycle is 1,176 ps less 35 ps of setup uncertainty, 1,141 ps. The SRAM's
clock to output is 218 ps in its Liberty model, which is typical only, and we
derate it by 10% to 240 ps. That leaves 901 ps for the wire from the macro
to its channel logic, the bypass select, the compare, parity, the merge and
the flight of the result to its register. The tag update has a path of the
same kind, from a macro's read data through bypass, parity and the removal
match back into the same macro's write data, where the SRAM's 50 ps setup
also counts.

.. list-table:: Worst paths at SS, placed with ideal clocks (part_place_01)
   :header-rows: 1

   * - path
     - arrival (ps)
     - required (ps)
     - slack (ps)
   * - read-modify-write into ``wd_in`` of bank 2
     - 1,007.6
     - 1,091.0
     - +83.4
   * - lookup result into ``u_lookup.evt_perr``
     - 1,016.5
     - 1,112.1
     - +95.6

On global-route wires the same run misses by up to 32.8 ps, on the
diagnostic read data that runs across all four banks into registers at the
west edge, which is an RTL path outside the lookup. In synthesis the parity
of a way took four full-adder levels, about 350 ps of the
read-modify-write path (part_synth_01). These figures rest on the
typical-only SRAM model with its derate, and on ideal clocks, and are
estimates until the routed partition is timed.

Throughput
==========

The specification asks for one lookup a cycle while every core delivers a
64-byte victim every four cycles, with random addresses. Each victim also
brings a removal of its tag and, from the fill that displaced it, a notice.
For one partition that gives the following occupancy.

.. list-table::
   :header-rows: 1

   * - resource
     - demand
     - share
   * - each tag bank (lookups)
     - one lookup a cycle over four banks
     - 25%
   * - each tag bank (updates)
     - a removal and a notice every four cycles over four banks, two bank
       cycles each
     - 25%
   * - victim SRAM port
     - a line is two words written and two read, one line every four cycles
     - 0 with cut-through, 100% under backlog
   * - crossbar input of a partition
     - 2 beats every 4 cycles against one beat a cycle
     - 50%
   * - L3-slice ports
     - 8 core beats a cycle offered against 16 (8 ports of 256 bits)
     - 50%

A tag update is a read-modify-write, because the macros have no write mask.
It reads the set in one free bank cycle and writes it in the next free one.
Lookups have priority, and a lookup of the same set in between takes the
modified word from the bypass register. With half of each bank's cycles in
use on average the updates keep up, and the hold below covers the tail.

The victim SRAM's single port is the tight one. A line whose slice is ready
when its first word is paired goes straight from the intake registers and
never touches the buffer. Only a backlog, when lines wait for their slices,
writes and later reads the buffer, and then the port is fully used. The
partition sends the oldest line whose slice is ready, not the oldest line,
so a stalled slice does not hold up lines for the others.

The banks take the set through ``A[4:3] ^ A[6:5] ^ A[8:7]``, so 2 KB and
4 KB strides rotate over the four banks instead of landing on one.

Credits and queues
==================

Fill notices
------------

Each core holds 8 credits and the partition has an 8-entry notice FIFO, one
credit for each entry, so the partition never refuses a notice. A credit
returns only when the notice's write is in the tag macros. The FIFO entry is
kept until then, and it is what lookups match while the install is pending.

At one notice every four cycles, 8 credits cover a loop of 32 cycles. The
hold below keeps the write of a notice within about 28 cycles of its
acceptance, which leaves the port and credit registers inside the loop. That
figure holds for a lone waiting update, as with spread addresses.

Probe queues
------------

Each core's probe issue holds an arrival register, an 8-entry queue and the
output register to ``coreK_bp_*``. The arbiter issues a lookup only if every
probe queue can take every lookup in flight, because a response always
follows its lookup and a probe is never dropped. The queue reports its free
places, output register included, through a register at each end, and a
lookup issued at an edge shows in that report six edges later. The arbiter
therefore counts its last six issues against every report and issues while
each report is larger than that count.

A core that takes a probe every cycle keeps its queue empty and its output
register full, so it reports 8 of its 9 places free. That is more than the
6 counted, and lookups go on at one a cycle even when every lookup probes
that core. A 7-entry queue would just do the same, and the eighth entry is
the margin for a core that misses a cycle.

Crossbar slots
--------------

Each partition has five line slots (landing registers) in the crossbar and
keeps its two credits. A line is 2 beats, and a partition must move one line
every 4 cycles. The crossbar counts the credits that the partition holds,
those on their way to it included, in a two-bit counter per partition. The
count falls by one for each line that lands and rises by one for each
``l3v_credit``. The crossbar returns a credit in every cycle in which, after
that cycle's landing and freed slot, the count is below two and below the
number of free slots. The partition therefore holds two credits whenever
two slots are free, and never more credits than free slots, so a landing
line always finds a slot. One credit a cycle is enough, because at most one
line lands and one slot frees in a cycle. The partition is unchanged. It
still starts with two credits, spends one a line and gets one back with each
pulse.

In normal traffic the slots are not the limit, and a credit comes back in the
cycle its line lands. Each credit then turns over every 4 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - t
     - first beat in the partition's output register
   * - t+1
     - first beat lands in a free slot, offered by the head and granted its
       slice at once, ``l3v_credit``
   * - t+2
     - first beat in the slice's output register, second beat lands,
       partition's input register
   * - t+3
     - second beat in the slice's output register, slot free, partition's
       credit count
   * - t+4
     - next line on that credit can leave

Two credits carry 2 lines every 4 cycles, which is the partition's own limit
of one beat a cycle and twice what its core needs. A slot is held from t+1
to t+3. When only two slots are free, the partition holds a credit for each,
and a credit returns only when a slot frees at t+3. The loop is then the
6 cycles of the earlier two-slot crossbar, and two credits carry 2 lines
every 6 cycles, 0.33 lines a cycle against the core's 0.25.

Each partition offers one beat at a time to the slices through a head, a
ten-to-one choice of slot and beat. The head's offer (the beat, its slot and
the slice it is for) is a register, chosen a cycle ahead from the slots, the
partition's outputs and the slices' registered state. A slice that moves a
beat therefore reads only its own registers and ready and the registered
offers, never another slice's state. The head offers a line's second beat in
the cycle after its first beat moves. Otherwise it offers, oldest first, a
second beat owed to a port that is not held, then the first beat of the
oldest waiting line whose slice is open and which has no older waiting line
for the same slice, then a line landing at that edge, and last a second
beat owed to a held port. A landing line gets the same two tests as a
waiting one. Its slice must be open, and no waiting line of its partition
may be for the same slice, so lines of one core to one slice leave in the
order they were accepted. The age of the five slots is kept as a 10-bit
order per partition. The head is free between the two beats of a line, so a
stalled slice holds only the slots of its own lines. Each slice takes one
first beat a cycle, round robin over the heads that offer to it, and chooses
one of eight heads, not one of forty slots. An earlier crossbar chose the
second beat from the other slices' output registers in the same cycle, and
its placement failed by 945.9 ps (top_place_03). With registered offers the
top places at +43.3 ps (top_place_04).

Slice ready
~~~~~~~~~~~

The crossbar gives each partition its own ready per slice, from a register.
The register of bit J of partition P loads 0 at edge n if J's port held a
beat that it did not take at edges n-1 and n, or if P's slots after edge
n-1 held two or more lines for J, counting a first beat for J that lands at
n. It loads 1 otherwise. A partition starts a line only while its slice's
bit is 1. The first term is unchanged. The second bounds the lines that a
slice can catch.

The bound follows edge by edge. A line that leaves P at edge x (first beat
in P's output register) lands at x+1. It was allowed by the ready register
loaded at x-3, which counted the lines for J in P's slots after x-4 and the
one landing at x-3, and found at most one. The other lines for J that can
be in the slots after x+1 landed at x-2 to x+1, so they left P at x-3 to x.
Lines leave at most one every 2 cycles, so there are at most two of them,
the line that left at x included. P therefore never holds more than three
lines for J. Three can be reached. Line A leaves at x-4 and lands at x-3,
line B leaves at x-2 on the register loaded at x-5 (no line counted), and
line C leaves at x on the register loaded at x-3 (A counted, one line).

The landing term puts the partition's late outputs in front of the ready
registers. The decode of ``l3v_valid``, ``l3v_last`` and ``l3v_addr[2:0]``
into a landing bit per slice, the AND with the registered one-line term and
the gate into the register are three levels of logic.

The limit is two lines and not one because a single line already closes its
slice to its partition for a few cycles. The partition's cut-through then
finds the slice closed and writes the next line for that slice to its victim
buffer, and lines of one slice queue behind it. A core whose lines all go to
one slice fell to 3.690 beats a cycle on the 2 KB stride with a limit of one
line (scratch run on 1b2699b, four slots). With two it stays at 8.000.

Stalled slices
~~~~~~~~~~~~~~

When slice J stalls, every line for J in P's slots is caught: the line whose
first beat J's port holds, whose second beat stays in its slot, and the
lines waiting for J. That is three slots at most. The two others keep the
6-cycle loop above, 0.33 lines a cycle against the 0.219 that the core
offers to the seven running slices, so the partition keeps its core's rate
while its in-flight table has room.

Lines for the running slices hold entries too, from the first beat until
the line's removal is written. Such a line reaches a ready slice about 10
cycles after its first beat, and its removal, queued as the victim is
accepted, is written within about 28 cycles (section "Hold threshold") when
it is the only update waiting in its bank, as it is with spread addresses. We
allow 32 cycles, and at one line every 4 cycles the running lines then hold
at most 8 entries. A core that offers one line every 4 cycles is therefore
not stalled while fewer than 20 of its entries hold lines for J. With one
line in 8 for J that is about 640 cycles.

Two stalled slices can catch three slots each. Five slots are then not
enough, and a partition can lose all of them and stop until one slice
resumes. Covering that case would take eight slots, another 24 in all. We do
not add them, because with two slices stalled a core's lines for them fill
its in-flight entries within about 450 cycles whatever the crossbar does. In
scratch runs on 1b2699b of ``slice_stall`` with slices 3 and 5 stalled, five, six and
eight slots give the same rates on seeds 1 to 8 (7.258 to 7.900 beats a
cycle, against 6.013 to 7.455 with two slots), and every core that stalls
has 25 or 26 lines undelivered. The rule of *Ikaria-PF ports, registers and
timing*, section "Victims", is stated for one stalled slice. With the
landing line counted, two stalled slices can catch 3 + 3 = 6 lines of a
partition, so even six slots would not keep a working slot for both.

.. list-table:: ``slice_stall`` victim rate (beats a cycle), seeds 1 to 8
   :header-rows: 1

   * - crossbar
     - lowest
     - runs at 8.000
   * - two slots, credit when the slot frees (RTL d5f61d0)
     - 7.365
     - 0 of 8
   * - three slots, one credit lent
     - 6.545
     - 7 of 8
   * - four slots, two credits lent
     - 7.075
     - 7 of 8
   * - four slots, credits kept at free slots
     - 8.000
     - 8 of 8
   * - five slots, credits kept at free slots, two lines per slice
     - 8.000
     - 8 of 8

The lent credits in the second and third rows return a credit as a line
lands while fewer than L are lent and withhold the credit of a freed slot
while any are lent. With L lines caught, a freed slot repays a loan and
leaves the partition one working credit, which turns over every 4 cycles,
0.25 lines a cycle and no margin. On seed 7 two partitions had two lines
caught each. Keeping the credits at the free slots avoids that, and four
slots passed every seed, but four slots hold no margin against the worst
case of three caught lines.

The RTL of the five-slot crossbar, with the landing line counted in the
ready registers, gives 8.000 beats a cycle on ``slice_stall`` seeds 1 to 16
(lowest 40-cycle window 8.000 on every seed), on ``slice_stall_two`` and
``slice_stall_midline``, and on the workload and both strides, and all 12
top bench runs pass (``make bench`` on that RTL).

Options
~~~~~~~

We compared four ways to keep a partition at its core's rate with one slice
stalled. Figures for cells and area are estimates from flop counts, except
the synthesis of the chosen option below. The crossbar today has 29,782
logic cells, and the top 45,669 (top_synth_03).

.. list-table::
   :header-rows: 1

   * - option
     - partition
     - worst case, one stalled slice
     - top logic cells
     - east column
     - slice-ready paths
   * - third slot, three credits
     - new credit count, bench model, synthesis and review
     - all three slots can hold lines for the stalled slice
     - about 55,000
     - about 2,000 um2 more
     - as today
   * - slot that starts its next line a cycle earlier
     - unchanged
     - one slot at a 5-cycle loop, 0.2 lines a cycle, below 0.219
     - about 51,000
     - about 1,600 um2 more
     - a third beat register on the move's select
   * - waiting lines handed back to the send queue
     - new hand-back, every paired word kept in the victim SRAM
     - none caught, for any number of stalled slices
     - below today
     - less
     - as today
   * - five slots, credits kept at free slots (chosen)
     - unchanged
     - three caught, two working slots at 0.33 lines a cycle
     - about 71,000
     - about 6,000 um2 more
     - one more buffer level on the move

The hand-back is the only option that keeps the rule for any number of
stalled slices. It changes the partition, which would need a new partition
bench model, synthesis, layout and sign-off, and its own review. It also
writes every cut-through line to the victim SRAM, whose single port is
already fully used under backlog. The third slot changes the partition's
credit count and still has no bound on caught slots. A slot that starts
early still leaves a caught partition below its rate. We chose five slots
with the credits kept at the free slots, because it keeps the partition and
its abstract as signed off and has a worst case that meets the rate.

The added 24 slots hold 13,344 flops of data (556 a slot: two beats,
address, dirty and entry), about 4,900 um2 as scan flops. The heads become
ten-to-one multiplexers, about 10,000 cells, and the choice, age order,
credit counts and 64 ready registers about 2,000. The top then has about
71,000 logic cells and 14,500 um2 of cell area. Synthesis of the RTL gives
71,879 logic cells, 31,266 flops and 13,899.2 um2 (``make synth-top``),
under the size check's bound of 144,000 (1.5 times the locked 96,000).

The east units' region held about 243 um of the column's height at 30%
density with two slots. With five it would grow to about 516 um at that
density. Each partition's five slots and its ten-to-one data select stand
instead in a band of their own beside the partition's row, because the
select reads only the slots and the registered offer. Only the selected
beat (about 300 wires a partition) goes on to mid-height, where the choice,
the move, the slice registers and the ready logic stay. With every slot at
mid-height the tree step ended at -196.2 ps, the arbiter's and the done
reports' paths stretched over the taller region. The slice multiplexers
that stay at mid-height take a beat from every band, so their region is
sized by its wires. At 30% and 20% it asked for 188% and 164% of the
routing tracks at its lower edge. At 15% it spans the slice lanes, and the
layout routes clean and ends at +2.37 ps in the final report
(top_route_07).

The move from a slice's ready selects between two offers prepared from
registered state, as now. It now also drives the state of five slots per
partition instead of two, and the credit register selects among four
prepared values instead of one AND, so we expect one more buffer level on
the worst path (+43.9 ps placed in top_place_04). The per-partition ready
registers take the slice's ready through one gate, as the shared ones did.
Synthesis estimates the clock met with 6.8 ps to spare (2.2 ps in
top_synth_03),
and its latest path runs from a waiting report's source through the done
rule and the choice into a head offer.
The top is laid out again from its floorplan. The partitions, their pins
and their abstracts do not change, and each partition's eight ready pins
get their own nets from the crossbar instead of one shared bus.

Done reports
~~~~~~~~~~~~

A slice takes a second beat only while no slice shows a last beat of the
same partition, so that each done goes out one edge after its beat was
taken. A last beat held seven cycles no longer counts, to keep a stalled
slice from holding the other slices' lines. Several last beats of one
partition can then be taken at one edge. Each slice port keeps one report,
and the reports of one partition go out one a cycle, lowest slice first.

*Ikaria-PF ports, registers and timing*, section "Visibility", bounds the
wait of such a report at seven cycles, one for each other port. The crossbar
at d5f61d0 does not keep that bound. A port whose report has gone may take
another last beat of the same partition while a higher slice's report still
waits, and its new report goes ahead again. Take slices 1 to 7, each holding
a last beat of partition P for seven cycles or more, which all take them at
edge E, while slice 0 takes the last beat of another line of P in the cycle
before E. Slice 1 reports first and slice 0 second. Slice 0 then takes the
line waiting in P's other slot and reports again two cycles later, ahead of
slice 3, and the line that P sends on the returned credit goes ahead of
slice 6. Slice 7's report goes out nine cycles late instead of seven. With
five slots and credits back at landing, P can feed slice 0 a line every
2 cycles, and in the same case slice 7's report goes out 12 cycles late.

We therefore add one rule. While any report of partition P waits, no slice
takes a last beat of P. The rule reads only registered state (the waiting
reports and their sources) and joins the existing term for a shown last
beat. Each port then puts at most one report ahead of a waiting one, so the
seven-cycle bound holds. A second beat that a slice takes in the cycle the
reports are made is the one report that can still join, and it counts
among the seven. The rule acts only after a last beat has been held seven
cycles, so it costs nothing in normal traffic.

The reports themselves are not seen at the top, so the specification gives
the rule as the slice ports show it. A last beat of core K taken at a slice
port at edge E ends the line's flight at most 7 cycles later than it would
without contention. While such a line is late, no new last beat of core K
appears at a slice port, except one that appears at edge E itself.

In-flight entries
-----------------

The partition keeps N_INFLIGHT entries. An entry is held from the first
beat of a victim until the slice takes its last beat and the line's removal
is written, so N_INFLIGHT sets the burst of victims that a core retires
without a stall while its slices are slow. The requirements accept 24 to 32
once synthesis gives the area. Each entry costs about 265 cells (59 flops
with their match and queue logic).

.. list-table:: Partition size against N_INFLIGHT (part_synth_01c)
   :header-rows: 1

   * - N_INFLIGHT
     - logic cells
     - cell area (um2)
   * - 32
     - 23,059
     - 3,444.4
   * - 30
     - 22,640
     - 3,372.5
   * - 28
     - 21,971
     - 3,289.5
   * - 26
     - 21,500
     - 3,213.9
   * - 24
     - 20,948
     - 3,137.5

28 comes nearest to the planned 22,000 cells, and the RTL and the
specification now set 28 (section "Victims" of *Ikaria-PF ports, registers
and timing*). A core can deliver 28 lines, 1.75 KB, with every slice
stalled. The partition
floorplan was sized from the netlist at 32 and keeps its width, so at 28
the utilization falls to about 51.5%.

Hold threshold
==============

A bank's updates wait while lookups use the bank. When lookups have taken
a bank in 20 consecutive cycles while an update waited, the partition raises
``lk_hold`` and the arbiter leaves the next two broadcast cycles empty.
Those two cycles give every bank a read and a write, and every bank's count
restarts in them, in every partition. A request that reaches the arbiter
during the gap or in the cycle after it was raised before the gap reached
its banks, and shares the gap.

We chose 20 from a random-traffic simulation of one partition's four banks:
one lookup a cycle to a random bank, and a removal and a notice every four
cycles to random banks. A lookup takes its bank for a cycle. An update reads
in a free bank cycle and writes in the next free one. A hold empties two
cycles that reach the banks 6 cycles after it is raised. The simulation is
``scripts/hold_threshold.py``, run with its default 2,000,000 cycles and
seed 1, once counting the oldest update's age since acceptance
(``--rule age``, the default) and once counting the cycles in which lookups
take a bank with work waiting, as the RTL does (``--rule stall``). The age
is never shorter than that count, so the age rule gives an upper bound on
the holds.

.. list-table:: Holds in 2,000,000 cycles of one partition (hold threshold simulation, seed 1)
   :header-rows: 1

   * - threshold (cycles)
     - holds, age rule
     - holds a cycle, age rule
     - holds, cycles taken by lookups
     - longest wait to write, age rule (cycles)
     - lookups lost over eight partitions, age rule
   * - 8
     - 2,357
     - 1.2e-3
     - 29
     - 18
     - 1.9%
   * - 12
     - 72
     - 3.6e-5
     - 0
     - 16
     - 0.06%
   * - 16
     - 3
     - 1.5e-6
     - 0
     - 17
     - below 0.01%
   * - 20
     - 0
     - 0
     - 0
     - 17
     - 0

Each hold costs two lookups, and any of eight partitions can raise one, so a
threshold of 8 counted by age would cost about 2% of the lookup rate. At 20
no hold was seen under either rule, and the seeds 2 to 4 gave none either.

The threshold has a floor and a ceiling.

* Floor. One gap must always be enough for the waiting update, so the
  threshold must be at least the gap's latency plus the two cycles of the
  update, 8 cycles here. The pipeline model checks this rule at a reduced
  scale (*Ikaria-PF design review*, section "Hold threshold").
* Ceiling. While lookups take every cycle of a bank, its oldest notice
  waits 20 cycles, the gap reaches the bank about 6 cycles later, and the
  update takes the two empty cycles, so the write is in the macros within
  about 28 cycles. That is inside the 32 cycles that 8 credits cover at one
  notice every four cycles. The figure holds for a lone waiting update and
  for spread addresses, because each hold gives a bank one update.

The simulation is the plan's own model of the banks, with uniform random
banks and the stated rates. It is not a property of the RTL. The strided
workload runs of the testbench measure the real lookup and victim rates.

Reset and tag sweep
===================

After a core-domain reset each partition writes zero to all 256 words of its
eight tag macros at once, one word a cycle. An all-zero way is invalid with
good parity, so lookups after the sweep see clean sets. Gate-level
simulation, which starts from unknown memory contents, relies on the same
sweep.

Let R be the first edge at which the ``rst_n`` synchronizer samples 1. The
RTL counts as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - R+1
     - synchronizer output is 1
   * - R+2
     - distribution register to the partitions
   * - R+3 to R+258
     - the partitions leave reset and write one tag word a cycle, 256
       words; ``init_busy`` falls at R+258
   * - R+258
     - ``coreK_vic_ready`` rises, first credit returned
   * - R+260
     - ``l3sJ_lk_ready`` rises, after the arbiter's busy and ready registers
   * - R+265
     - eighth credit returned

The specification allows R+264 for the ports to accept again (section
"Core-domain reset" of *Ikaria-PF ports, registers and timing*), which
leaves four cycles for a distribution register that placement may add.
The partitions take ``rst_n`` without a register of their own, so that
they reset at the same edge as the top's core-domain logic.

Clocks, resets and scan
=======================

Clocks
------

* ``clk`` is the core clock at 850 MHz (1.176 ns). The partitions use it
  alone.
* ``clk_reg`` runs at 425 MHz. It is ``clk`` through ``pf_clock_gate``,
  enabled every other cycle, and is declared on the gate output with
  ``create_generated_clock -edges {1 2 5}``. Both clocks are synchronous, so
  the register side is timed against ``clk`` with no crossing.
* ``reg_phase`` is a core-clock output, high in the core cycle that ends
  with a rising edge of ``clk_reg``. The register master aligns its own
  divided clock to it. It has the core ports' 470 ps budget.
* In shift mode the gate is forced on, and every register shifts on ``clk``
  at 100 MHz.

Clock trees
-----------

* Partition. One tree of LVT buffers from the ``clk`` pin, with its wires
  estimated on M5. The SRAMs' clock pins are taken off before the tree is
  built and hung on the register tree afterwards, each through a BUFx12f of
  its own, so that no separate macro tree runs early. The SRAM buffers do
  not load the tree's nets: the SRAMs whose nearest leaf buffers share a
  feed net, and which lie within 40 um of each other, hang on a copy of
  that net's driver, driven from the driver's own input, so that an SRAM's
  edge passes as many stages as a register's and every clock-path pin stays
  under the 80 ps limit. In part_route_11 the registers spread 20.6 ps at
  SS about a mean of 212.5 ps, the SRAMs' mean is 13.5 ps ahead of it, and
  the slowest clock edge is 62.1 ps at SS (checks_09).
* Top. A drawn trunk of BUFx16f stations runs from the west-edge ``clk``
  pin along the channel between ``u_part3`` and ``u_part7`` to a spine
  under the partitions' clock pins, with a tap for each partition and for
  each register region (west column, strips, east units). The tree builder
  makes only the trees below the region taps and the clock gates. A balance
  step pads the taps until every region's registers arrive together, and
  each partition's registers with them: its pin is aimed earlier by the
  mean clock arrival of its registers after the pin (203.8 ps at SS), which
  the partition's view step writes beside the slow view.

The balance runs on the tree step's estimate, which reads the drawn trunk's
long wires slower than extraction does, and by a different amount on each
branch. On top_route_07 the north strip's registers came out 47 ps earlier
than the tree step had put them and the east units' 3 ps earlier, so that
the north probe queues sat 70 ps ahead of the mean at sign-off. The balance
aimed the partitions by their longest clock path (244.4 ps) rather than
their mean, and they came out 44 to 65 ps ahead of the top's registers. The
balance now takes each branch's estimate less that branch's excess over
extraction, measured once on the same placement (``make top-clock-offsets``
writes ``flow/pf_top/clock_offsets.tcl``), and reads every arrival without
the constraints' derates, as sign-off reads the mean.

.. list-table:: Excess of the tree step's estimate over extraction, top_route_07 (SS, ps)
   :header-rows: 1

   * - branch
     - estimate
     - extracted
     - excess
   * - east units
     - 593.1
     - 590.1
     - 3.0
   * - west column
     - 586.3
     - 563.2
     - 23.2
   * - north strip
     - 583.4
     - 536.7
     - 46.7
   * - south strip
     - 578.2
     - 551.6
     - 26.6
   * - partition pins
     - 339.0 to 358.7
     - 306.0 to 327.0
     - 23.3 to 38.9

The same estimate also decided the hold repair. After the global route the
east column's clock nets, estimated at M5's values along their global
routes, read 103 ps later than extraction, so the repair there padded
27,809 hold ends with 27,256 buffers for skew that the routed layout does
not have. The estimates after the global route now come from the
platform's extraction rules, which put every region within 24 ps of
extraction (east 24 ps early). The repair on extracted wires after detailed
routing mends what that leaves.

Port budgets in flat timing
---------------------------

The top's port budgets count from the mean clock arrival of the top's own
registers. Sign-off times the top with each partition as a hardened macro,
so its 17,549 registers alone make that mean, and the constraints refer
every port delay to the register nearest it (``u_vic_xbar`` slice registers
at SS and FF on top_route_05). We take the same reference in the flat
timing check. Its pin can differ from sign-off's where several registers
lie within hundredths of a picosecond of the mean.

Read flat, the same constraints take the mean over the partitions' 43,392
registers and 72 SRAMs as well. The partitions are clocked 14 to 39 ps
ahead of the top's registers at SS and 10 to 25 ps ahead at FF, so that
mean came 20.6 ps early at SS and 13.4 ps early at FF (328.1 ps against
341.5 ps), and every port was referred to a register inside a partition
(``u_part5/u_lookup.probe_addr[5]`` at FF). The inputs then arrived too
early by that much, which showed as a hold miss at the probe queues that
sign-off does not see.

The top's own reference is the right one. The budgets describe the top's
ports as the chip sees the block, and sign-off holds them against the top's
own tree. A partition's insertion delay stays inside its timing views,
where the partition's own port budgets hold it. This reference also keeps
the flat check and sign-off on one contract, so that a port miss in one is
a miss in the other. The flat check now refers each port delay that has a
reference pin to the top's register nearest the top's mean, chosen as
sign-off chooses it, and fails if a reference lies inside a partition.

.. list-table:: Flat timing of top_route_05 (ps), before and after f358e58
   :header-rows: 1

   * - figure
     - before
     - after
     - sign-off slack check
   * - setup WNS, functional, SS
     - +69.14 (``l3s7_lr_id[2]``)
     - +54.35
     - +58.5
   * - hold WNS, functional, FF
     - -4.42
     - +9.34
     - +9.4
   * - ``core6_bp_ready`` to ``u_probe6.write_ptr[0]``, hold at FF
     - -4.42
     - +9.39
     - +9.4
   * - ``l3s4_vic_ready`` to ``u_vic_xbar.last_out[1]``, setup at SS
     - +75.3
     - +54.35
     - +61.9
   * - shift mode, setup at SS / hold at FF
     - +552.07 / -4.42
     - +552.07 / +9.34
     - +552.1 / +9.4

Hold under the right reference is met at every corner and mode. The worst
hold paths at FF are the scan path into
``u_vic_xbar.g_slot[11].beat1[235]`` (+9.3 ps) and the input
``core6_bp_ready`` (+9.39 ps), as in sign-off. Setup stays 4 ps under
sign-off's worst slack, and 7.5 ps under it on the ``l3s4_vic_ready`` path.
Both take that path's reference at 585.7 ps, so the difference lies in the
data path's cell delays (``_073432_`` 61.6 ps flat, 54.8 ps in sign-off).

Clock skew of the top
---------------------

The top's own registers spread 131.6 ps at SS on top_route_05, against 97.4
ps on top_route_03 (checks_02), while the FF spread stayed at 85.7 ps (85.9
ps). The whole growth lies in the 44 registers behind one clock gate, the
line gate of slice 7's port registers
(``u_vic_xbar.g_out[7].u_line_gate``). Without them the SS spread is 96.1
ps.

That gate and slice 7's address registers stand at the south end of the
slice lanes (y 314 to 367 um). The gate also clocks the five ``entry``
registers, which feed the done reports and are placed in the middle of the
east column at x 381 um, y 508 to 520 um, some 200 um away. The tree
builder hangs both clusters on one gated tree of BUFx4f stages, and the far
branch takes 51 and 48 ps a stage at SS with 55 ps of slew. Those five
registers are the latest sinks of the top (619.8 ps at SS, 75 ps after the
mean and 22 ps after the gate's address registers). At FF they are the
latest sinks too (392.9 ps) but add less, and the FF spread without them
is 67.1 ps. Every slice's line gate spans its address registers and its
``entry`` registers in the middle of the east column, and slice 7, whose
lanes are the furthest south, spans the most. The earliest sinks are core
1's probe queue in the north strip, near the north tap (488.2 ps at SS).

.. list-table:: Clock arrival of the top's registers by trunk branch, top_route_05 (ps, midpoints)
   :header-rows: 1

   * - branch
     - registers
     - SS mean
     - SS spread
     - SS 5% to 95%
     - FF mean
     - FF spread
   * - east tap
     - 12,817
     - 549.1
     - 106.9
     - 529.5 to 573.9
     - 343.7
     - 75.8
   * - north tap
     - 1,667
     - 506.5
     - 31.6
     - 493.9 to 518.9
     - 323.5
     - 25.0
   * - south tap
     - 1,667
     - 544.4
     - 14.3
     - 538.8 to 548.8
     - 352.4
     - 11.7
   * - west tap
     - 1,398
     - 552.5
     - 53.5
     - 530.4 to 573.2
     - 330.0
     - 45.9

The clock scripts did not change between top_route_03 and top_route_05
(``flow/pf_top/clock_*.tcl`` and ``cts.mk`` are as at 72f927d). The two
floorplan changes between them move cells of the east column and the
channels: each constant slice address output got its own tie cell at its
port buffer (7c094ea), and nine probe nets lost their feedthrough chains
(83d3eb4). The slice registers are placed afresh with them, and the gated
trees below the east tap follow that placement. The layout of top_route_03
is not kept, so we cannot show its tree. The tree report of top_route_05
shows the late branch right after the tree: the east tap's registers ran
from 582.3 to 674.8 ps at the worst corner on estimated wires, against
588.3 to 641.1 ps on top_route_02.

The growth costs no margin. The pairs that touch slice 7's line registers
keep at least 310 ps of setup at SS and 34.4 ps of hold at FF, and those
that touch core 1's probe queue at least 193 ps and 33.3 ps. The limiting
pairs of the top are port paths with small skew, and the north strip's
inputs lose some setup to the north tap, which arrives 38 ps before the
south tap at SS.

.. list-table:: Skew and worst slack of the register pairs, top_route_05 (ps); skew is capture less launch, a port counting at its reference register
   :header-rows: 1

   * - pairs
     - skew at SS
     - setup at SS
     - skew at FF
     - hold at FF
   * - core ports north, in / out
     - -56.7 to -15.5 / +15.7 to +52.6
     - +96.3 / +140.9
     - -33.8 to -9.4 / +9.4 to +30.9
     - +31.5 / +64.4
   * - core ports south, in / out
     - -40.7 to +2.0 / -2.0 to +38.2
     - +74.2 / +145.3
     - -33.5 to +14.3 / -14.3 to +30.6
     - +9.4 / +85.4
   * - slice ports east, in / out
     - -31.6 to +38.9 / -52.6 to +32.0
     - +54.4 / +136.9
     - -24.3 to +27.4 / -32.7 to +24.0
     - +19.9 / +22.2
   * - register ports west, in / out
     - -2.1 to +1.1 / -26.7 to +1.2
     - +404.0 / +282.0
     - -2.2 to +1.1 / -1.1 to +1.2
     - +25.2 / +59.3
   * - crossbar to slice port registers
     - -37.3 to +95.5
     - +86.7
     - -37.9 to +73.8
     - +16.6
   * - arbiter to broadcast registers
     - -30.9 to +13.4
     - +153.3
     - -14.5 to +10.0
     - +18.7
   * - broadcast registers to partition pins
     - -45.6 to +8.2
     - +244.1
     - -30.2 to +11.7
     - +73.5

The worst setup pair is ``l3s4_vic_ready`` into ``u_vic_xbar.last_out[1]``
(+54.4 ps at SS, skew -15.6 ps) and the worst hold pair ``core6_bp_ready``
into ``u_probe6.write_ptr[0]`` (+9.4 ps at FF, skew +7.7 ps). We make no
change to the tree. B0 freezes it in any case, and the skew check reports
these pairs on every run, so a layout that moves them shows at once.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass a ``pf_sync`` pair of plain flops on
``clk`` and then distribution registers. Every flop has a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset. What a reset
of one domain alone does is specified under "Reset" in *Ikaria-PF ports,
registers and timing*.

Scan
----

* Full mux-D scan. The flops are swapped for scan flops after the
  floorplan and stitched by location after global placement.
* 18 chains. Chains 2K and 2K+1 run through ``u_partK`` and reach top scan
  ports directly, and chains 16 and 17 hold the top's own flops. No chain
  crosses a partition edge.
* A partition's two chains hold 2,667 flops each (part_place_01), about
  27 us a load at 100 MHz. The top's chains 16 and 17 hold 9,733 and 8,834
  flops (top_place_01), 97 us a load, so they set the shift time. The two
  synchronizer first stages stay plain flops.
* Clock gates take ``scan_en`` as their test enable.
* After scan both domains must be reset, with ``rst_n`` and ``reg_rst_n``.
  ``rst_n`` sweeps the tag macros again.

Floorplan
=========

Partition floorplan
-------------------

The partition is as tall as its macros allow and as wide as its area needs.

* Height. The fakeram_256x128 is 16.72 x 84.0 um. The die is 91.8 um tall
  (340 rows of 0.27 um), which leaves a strip of about 3.3 um above and
  below the macro row inside the 0.54 um core margin.
* Macro area. Eight tag macros of 1,404.5 um2 and one fakeram7_64x256 of
  33.25 x 46.8 um (1,556.1 um2) give 12,791.9 um2 from their LEF outlines.
  Synthesis counts 12,524.9 um2 from their Liberty areas.
* Core area. Utilization counts cells and macros over the core, as the flow
  and sign-off count it. At 52% the core is (cell area + 12,791.9) / 0.52.
  The plan assumed 3,760 um2 of cells, which gave about 346 x 92 um. The
  first synthesis gave 3,444.4 um2 (part_synth_01c), so the core is
  31,224 um2, or 344.304 x 90.72 um after rounding the width up to a step of
  0.432 um that keeps sites and tracks in line, and the die 345.384 x 91.8
  um (part_place_01). That width is now fixed, so that the top does not move
  with every netlist. ``scripts/plan_figures.py`` repeats this arithmetic,
  and the outline and pin counts below, for a given cell area.

The eight tag macros stand in one row at the west edge. Each bank's two
macros face each other (MY and R0) across a 12 um pin channel, 12.008 um
after snapping to sites, that holds the bank's compare and update logic. A
bank pair is 45.45 um wide, and the four pairs stand back to back over the
west 182 um. The macros have their pins on one long edge on M4, and each
pair puts 534 pins into its channel.

The victim SRAM stands in the south-east (MY), with a 20 um column of logic
between it and the east edge. The in-flight table and the intake lie in the
middle of the east logic. In part_place_01 the bank channels are 40 to 46%
full, the victim column 55% and the rest of the east logic 22%, and the
placed utilization with taps is 55.2%.

.. list-table:: Partition pins by edge
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - north
     - ``fill_*``, ``probe_*`` and ``vic_*`` over the east logic, west to
       east, and ``clk`` where the tag row meets the east logic
     - M5
   * - east
     - ``l3v_*`` in the south beside the victim SRAM, ``lk_*`` above them
     - M4, M6
   * - west
     - ``rst_n``, scan and test, ``cfg_*``, ``diag_*``, ``evt_*``,
       ``init_busy``
     - M6

Every row of the top stands unmirrored (R0), so the core-facing pins are
on the north edge in all eight rows (top_route_01).

Top outline
-----------

The outline is a 2:1 rectangle, taller than wide. M7 runs vertically and M8
carries power, so the top's own wires can cross a partition only from north
to south. The L3 slices are on the east edge. We therefore stand the
partitions in one column of eight with their east edges on a common east
column, and no victim or lookup wire crosses another partition.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - partition column, rows 0 to 7 from the north
     - 345.384 x 91.8 um each
     - ``u_part0`` to ``u_part3``, then ``u_part7`` to ``u_part4``, all R0
   * - east column
     - 100.008 um
     - arbiter, broadcast, response merge and crossbar at mid-height, slice
       port registers in a 12 um lane beside each slice's pins
   * - west column
     - 15.984 um
     - registers, clock gate, reset, scan ports
   * - north and south strips
     - 52.692 and 52.608 um
     - probe queues of cores 0 to 3 and 4 to 7
   * - channels between partitions
     - 11.880 um
     - jogs of core traffic, clock and reset branches, repeaters

The plan counted 16 + 346 + 60 = 422 um across and 12 + 8 x 92 + 7 x 12 +
12 = 844 um down, a ratio of 2.0. With the partition of part_place_01 and
strips and channels of 44 rows, the first top floorplan gave 421.416 x
841.320 um (top_place_01). Its 60 um east column missed setup by 143.7 ps
on the crossbar's slice-ready and grant paths, and the global route of the
placed design asked for up to 241% of the column's vertical tracks. We
widened the east column to 80 um and kept the ratio of 2.0 with taller
strips: 15.984 + 345.384 + 80.028 = 441.396 um across and 32.700 + 8 x
91.8 + 6 x 11.880 + 11.872 + 32.648 = 882.9 um down (top_place_02, placed
WNS +66.2 ps at SS).

Routing then changed the outline again (top_route_01). The mirrored rows of
cores 4 to 7 left their 180 M4 pins 8 nm off the top's M4 tracks, where no
wire may run, so every row now stands unmirrored, and the wires of cores 4
to 7 cross their own partition too. The slice pins moved to the middle 35%
of the east edge, level with the east units, which took the global route
after the tree from 12,245 gcell edges short to 13. With 80 um the east
column still left 4,218 edges short, and at 100 um, with the strips taking
the height that keeps the ratio of 2.0, the global route closed: 15.984 +
345.384 + 100.008 = 461.376 um across and 52.692 + 8 x 91.8 + 7 x 11.880 +
52.608 = 922.86 um down. At RTL freeze this outline became a goal of the
top's sign-off configuration (at most 425,786 um2), as 345.384 x 91.8 um
did for the partition. The specification's limit of 12 um on channels
between partitions holds everywhere in the column.

A core's traffic runs straight down (or up) on M7 over the partitions nearer
its edge, jogs in the channel north of its own partition, and enters that
partition's core-facing pins. For cores 4 to 7 that path crosses their own
partition as well. Each such wire gets a repeater in every channel it
crosses (4,064 feedthrough repeaters in all). A probe net whose top logic
lies on the other side of its partition, in the middle channel, gets none,
because a chain towards the core's edge would double back. The east units
stand together at mid-height of the east
column, because each of them joins every slice to every partition in one
cycle, and the crossbar's buses run north and south from there.

The east units' region starts 6.5 um east of the partitions and holds
about 243 um of the column's height at 30% density. The strip between them
holds no cell. There each partition's 360 east pins turn onto the vertical
layers, and with the crossbar's cells standing against the pins the global
router took the turning wires round the jam, up to 350 um for a 38 um net,
and the clock trunk's run to the east tap with them. The strip gives some
380 vertical tracks on M3, M5 and M7, about one for each east pin, and took
the top from 5,184 tracks over the derated capacity to 175 and from
-230.7 ps to +7.7 ps of setup on the global routes (top_route_02).

Top pins
--------

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - span (um)
     - layers
     - tracks in the span
     - tracks a pin
   * - north
     - cores 0 to 3, 254 each
     - 1,016
     - 345, over the partition column
     - M5
     - 7,195
     - 7.1
   * - south
     - cores 4 to 7, 254 each
     - 1,016
     - 345, over the partition column
     - M5
     - 7,195
     - 7.1
   * - east
     - slices 0 to 7, 377 each
     - 3,016
     - 323, the middle 35% of the edge
     - M4, M6 alternating
     - 11,776
     - 3.9
   * - west
     - registers, clock, reset, scan and test
     - 148
     - 232 for 116 pins centred, 2 um apart, and the 32 partition scan pins
       beside their partitions
     - M4
     - 4,833
     - 42

A core's 254 pins are its victim port (169), notice port (44) and back-probe
port (41). A slice's 377 are its lookup (51), response (25) and victim
(301) ports. The west edge holds the AXI4-Lite port (12 + 12 address, 32 +
32 data, 4 strobe, 2 + 2 response and 10 handshake pins), ``clk``,
``rst_n``, ``reg_rst_n``, ``reg_phase``, ``scan_en``, ``test_mode``,
``scan_in[17:0]`` and ``scan_out[17:0]``, 148 in all. Tracks are counted at
the pitches of 0.048 um (M4, M5) and 0.064 um (M6). The north and south
pins stay over the partition column, so that each core's wires drop
straight over the partitions, and they use M5 alone, which leaves M7 free
for the wires themselves. The slice pins keep to the middle of the east
edge so that their lanes stay near the east units at mid-height. The groups
share their span in proportion to their pins. The north, south and west
edges have seven or more tracks a pin (top_place_01). The east edge had 7.2
over the middle 70% of the edge, and has 3.9 since top_route_01 narrowed the
span to the middle 35%, which cut the heads' buses that ran to the far
lanes.

M7 over the partitions
----------------------

The chiplet's fabric keeps one M7 track in three over the whole outline.
The top's floorplan puts the blockage on 2,195 of 6,585 tracks and leaves
4,390 (top_place_01). Over a partition's 345 um that leaves 3,597 of 5,396
tracks for the top. The heaviest crossing is over ``u_part0`` (and
``u_part4``), where the traffic of three cores passes, 765 wires with the
probe results, or 21% of the free tracks. In the global route of
top_place_01 the M7 demand over the partitions stays at 51% or less in the
95th percentile, and reaches 168% only beside the east column. With the
outline of top_route_01 the blockage covers 2,403 tracks. With every row
unmirrored, the heaviest crossing is over ``u_part4``, where the traffic of
all four southern cores passes, its own included.

Power
=====

The specification assumes 4 mW for each fakeram_256x128 and 3 mW for each
fakeram7_64x256, so the macros of one partition draw 35 mW and all 72 draw
280 mW. A bank pair draws 8 mW over 45.44 x 84 um, 2.1 W/mm2 from the macros
alone, and we size the straps over the macro rows for 2.4 W/mm2 to cover the
channel logic.

* Static drop. The specification allows 3% per rail. The levels' drops add,
  so we give 0.5% to the partition and 2.5% to the top.
* Bumps. Power comes from the chiplet's micro-bumps on M9, each rail on a
  50 um grid with 16 um pads, VSS half a pitch from VDD in both directions.
  The outline holds 136 VDD and 128 VSS pads. Each is given to sign-off as
  16 feed points, four along each of the four M9 straps under the pad
  (``flow/pf_top/power_sources.toml``, written from the top's placed
  DEF).
* Partition grid. M1/M2 rails, M5 straps every 2.7 um, M6 straps every
  5.4 um that are also the partition's power pins.
* Top grid. M1/M2 rails and M5/M6 straps over the top's own rows, M7
  single-width straps every 5.76 um between reserved tracks, M8 straps of
  1.6 um every 10.8 um, and four M9 straps of 1.6 um under each pad of
  their own rail. The partitions' M6 pins take 1,020 via stacks a net from
  the M7 straps (top_place_01).

The M5 pitch is half the platform's. With straps every 5.4 um the
partition's drop read 0.69% on VDD and 0.51% on VSS, over its 0.5% share,
at a cluster of repeaters 2 to 3 um of 18 nm rail from the nearest strap.
Halving the pitch quarters that run of rail.

.. list-table:: Partition static drop (part_place_01, default activity, macros at 4 and 3 mW)
   :header-rows: 1

   * - M5 strap pitch
     - VDD
     - VSS
   * - 5.4 um
     - 0.69%
     - 0.51%
   * - 2.7 um
     - 0.34%
     - 0.23%

The straps take 12% of the M5 tracks. With the workload's activity the
routed partition drops 0.22% at 66.2 mW (part_route_06).

The drop analysis hangs a hardened block's current on the centres of its
pin shapes. The partition's abstract therefore gives each M6 strap in
pieces of the M5 pitch, where its cells take their current, and not as one
shape. With whole straps the top read 7.1%, nearly all of it along the
partitions' own M6 straps to their centres. With the pieces it reads 0.65%
on VDD and 0.68% on VSS at 579 mW (top_route_05), so the two levels add to
under 1%.

Late change B0
==============

For the B0 stepping the hold uncertainty rises from 5 ps to 10 ps at SS and
FF, and the data-net transition limit falls from 160 ps to 120 ps. B0 is a
script at each level on the routed A0 database, with no RTL change.

* It resizes cells and adds buffers, at most 5% more instances at each
  level.
* Macros, pins, the power grid and the clock tree stay frozen, and existing
  cells move only to legalize.
* Its netlist is proved equal to A0's, and it keeps setup, the SLVT share
  and the hold-buffer area within the specification's limits.

A0 is placed with room spread for those cells. The partition is placed with
a density cap of 60%, which leaves every bin at least 40% free for the clock
tree, the hold buffers and the ECO (part_place_01). Hold buffers at the SRAM
pins need the most room in the bank channels. A channel has 276 macro
inputs, and room for five buffers at each is about 120 um2, 13% of the
channel.

Verification
============

The specification and a reference model came before the RTL, and the
benches check the RTL against both.

* The self-checking top testbench is written from *Ikaria-PF ports,
  registers and timing* alone, independently of the RTL. It checks every
  probe, response, victim and register read against the reference model of
  the shadow tags (``make bench``).
* The partition has a testbench of its own for one core (``make
  bench-part``).
* Two Murphi models check the protocol at the smallest size at which
  requests collide (``make model``, outside CI). One is of the messages
  between cores, partitions and a slice. The other is of the partition's
  lookup pipeline cycle by cycle, with its tables and only the stalls and
  bypasses stated here. Each runs at two sizes, and a copy with each design
  rule switched off must fail. Both shorten a victim to two beats and leave
  out resets, registers and other sets. The pipeline model also leaves out
  the crossbar, the probe queues and diagnostic reads, and holds after 3
  cycles instead of 20 with a one-edge gap latency. In the recorded run all
  four sizes passed and all 13 copies with a rule switched off failed, with
  the changes to the entry's match, the update order and four outcomes of
  the specification that the models needed (*Ikaria-PF design review*,
  section "Protocol models").

.. list-table:: Bench runs
   :header-rows: 1

   * - bench
     - run
     - what it shows
   * - top
     - ``workload``
     - one lookup a cycle and a victim every four cycles from every core,
       with random addresses, printing ``lookup_rate``, ``victim_rate`` and
       ``probe_latency`` and giving the activity for power
   * - top
     - ``stride2k``, ``stride4k``
     - the same rates with 2 KB and 4 KB strides (finding R4)
   * - top
     - ``slice_stall``, ``l3_stall``
     - one slice stalled while the others drain, and a full table with
       notices displacing waiting lines (R1, R5)
   * - top
     - ``slice_stall_two``, ``slice_stall_midline``,
       ``slice_busy_then_stalled``, ``landing_order``
     - two slices stalled at once, a slice stopped in the middle of a line,
       a busy slice that then stalls, and a landing line behind a waiting
       one of the same core (X1, X3)
   * - top
     - ``stride_backlog``
     - a backlog left in every partition by a short stall of every slice,
       which must drain with no core stalled and 8 beats a cycle
   * - top
     - ``crossbar_reset``
     - a core reset while the crossbar holds that core's lines for stalled
       slices, after which every line of the next fill must arrive
   * - top
     - ``notice_visibility``, ``victim_timing``
     - install notices seen before their write, and a victim's first beat in
       each cycle around a lookup (R2, R3)
   * - top
     - ``parity``
     - injected parity errors, removals in a set with an error (R6)
   * - top
     - ``resets``, ``regs``
     - each reset alone in mid-traffic, the first access after each reset,
       registers and counters (R7, R8, R9)
   * - top
     - ``bp_backpressure``
     - cores that hold ``bp_ready`` low, and the probe-queue rule
   * - partition
     - ``workload``, ``ordering``, ``hold``, ``credits``, ``sweep``,
       ``diag_inject``, ``slice_stall``, ``send_order``, ``victim_timing``
     - the same rules at the partition's ports, the hold and the sweep

On the frozen RTL every partition run passed, and the top failed
``slice_stall`` (7.830 victim beats a cycle on its seed 4 against 8.0). The
crossbar's five line slots a partition fixed that (commit 9355b70), and
every run of both benches now passes (function_04). The partition's
coverage is 100% of lines and 99.5% of branches, and its benches catch 30
of 30 drawn mutants and 20 of 20 in control logic. The top's coverage check
passes, and the mutants left alive by its bench are listed in the README
with the run that drew them. The design review's table names the run
that covers each finding.

RTL freeze
==========

The RTL is frozen at commit 00297a0. The last changes before it came from
the runs of the first full pass:

* the crossbar's heads register their offers a cycle ahead, which took the
  top's placed slack from -945.9 to +43.3 ps (top_place_04);
* the AXI4-Lite responses reset with the register domain, since the reset
  simulation found them unknown after reset (dft_01);
* the victim buffer takes no line in the cycle after it gives one up, since
  the partition bench's ``send_order`` run found a line of one slice leaving
  ahead of an older one.

From here on an RTL change needs a reason from a report, a review or a
failing test, and its run record names it. CI runs the partition's coverage
with its bench.

Two changes have been made since the freeze. At commit c953d17, a second
review of the plan found that every L3 miss lookup back-probed the core
that had asked for the line, since that core's install notice goes with
its miss request, and the slice and the core then wait on each other. Each
lookup now names its requester (``l3sJ_lk_src``), which the broadcast
carries to the partitions as ``lk_own``, and an own lookup probes nothing.
The partition was signed off again on this RTL (part_route_06). At commit
d5f61d0, the directed top run for that review's done case found a done
report lost when three or four slices took last beats of one partition at
one edge, so an in-flight entry never freed. A slice port now takes no new
last beat while its own report waits (top_synth_03). The top was laid out
again on this RTL (top_route_03).

Risks
=====

#. The top's size. top_synth_01b gave 50,121 logic cells against the first
   plan of 16,000. The planned size is now 48,000 and the bound 144,000, and
   the five-slot crossbar gives 71,879. Its 40 slots hold both beats of a
   line, 22,240 flops of data, which take about two thirds of the east
   column's height at the density that routed before.
#. The crossbar's single-cycle paths and wires. Its worst placed paths run
   from a slice's ready to registers at mid-height, the head offers and slot
   state among them (+43.9 ps in top_place_04, ideal clocks). The vertical demand in the east
   column reached 241% at mid-height in top_place_01, where its 8 x 300 input
   and 8 x 300 output wires meet in about 3,500 tracks.
#. Cycle 4 and the tag update's read-modify-write, with the westmost bank
   about 320 um from the result registers at the east edge.
#. The victim SRAM's port under backlog, which is fully used while lines
   wait for their slices.
#. Hold into the SRAMs (50 ps at every corner) against the specification's
   10% hold-buffer area limit, and worse in B0.
#. Clock latency between the top's registers and the partitions' registers
   and macros.
#. IR drop over the macro rows.
