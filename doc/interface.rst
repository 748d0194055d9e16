=====================================
Ikaria-PF ports, registers and timing
=====================================

Ikaria-PF keeps a shadow copy of the L2 tags of eight cores, carries each
core's L2 victims to the eight L3 slices, and answers the slices' miss lookups
with back-probes to the cores that hold the line. This note gives what is seen
at the ports and registers of ``pf_top`` and of the hardened partition
``pf_part``, fully enough to verify from. The floorplan, clocking and sizes are
in the design plan.

Every clock edge below is a rising edge of ``clk``. A transfer on a
valid/ready port takes place at the edge where both are 1. Edges are counted
from the edge of a named event, so "E0+2" is the second edge after E0.

Terms
=====

We use these terms throughout.

* A line address ``A`` has 38 bits. The set is ``A[9:0]``, the tag
  ``A[37:10]`` and the home slice ``A[2:0]``.
* The shadow-tag bank of a set is ``A[4:3] ^ A[6:5] ^ A[8:7]``, and the word
  in that bank is ``{A[9:5], A[2:0]}``.
* A way holds 30 bits: ``{parity, valid, tag[27:0]}``. The parity bit makes
  the 30 bits even. An all-zero way is invalid with good parity.
* A line is 64 bytes. A core moves it in four 128-bit beats, bytes 0 to 15
  first. The L3 side moves it in two 256-bit beats, bytes 0 to 31 first.
* Byte n of a beat is in bits 8n+7 to 8n, so core beats 0 and 1 make slice
  beat 0, with core beat 0 in bits 127:0.

Top ports
=========

``K`` is a core (0 to 7) and ``J`` an L3 slice (0 to 7). Directions are seen
from ``pf_top``.

Core ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``coreK_vic_valid``
     - in
     - 1
     - victim beat offered
   * - ``coreK_vic_ready``
     - out
     - 1
     - victim beat accepted when valid is also 1; driven by a register
   * - ``coreK_vic_addr``
     - in
     - 38
     - line address, held for all four beats
   * - ``coreK_vic_dirty``
     - in
     - 1
     - line is dirty, held for all four beats
   * - ``coreK_vic_data``
     - in
     - 128
     - beat data, bytes 0 to 15 of the line first
   * - ``coreK_fill_valid``
     - in
     - 1
     - fill notice, one cycle, sent only with a credit
   * - ``coreK_fill_set``
     - in
     - 10
     - set of the notice
   * - ``coreK_fill_way``
     - in
     - 3
     - way of the notice
   * - ``coreK_fill_tag``
     - in
     - 28
     - tag written with an install
   * - ``coreK_fill_install``
     - in
     - 1
     - 1 installs the tag as valid, 0 invalidates the way
   * - ``coreK_fill_credit``
     - out
     - 1
     - one-cycle pulse that returns one notice credit
   * - ``coreK_bp_valid``
     - out
     - 1
     - back-probe request
   * - ``coreK_bp_ready``
     - in
     - 1
     - the core takes the back-probe
   * - ``coreK_bp_addr``
     - out
     - 38
     - line address of the back-probe
   * - ``coreK_bp_perr``
     - out
     - 1
     - the lookup found a tag parity error in the core's set

L3-slice ports
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l3sJ_lk_valid``
     - in
     - 1
     - miss lookup offered
   * - ``l3sJ_lk_ready``
     - out
     - 1
     - lookup accepted when valid is also 1; driven by a register
   * - ``l3sJ_lk_addr``
     - in
     - 38
     - line address
   * - ``l3sJ_lk_id``
     - in
     - 8
     - tag of the lookup, returned in the response
   * - ``l3sJ_lk_src``
     - in
     - 3
     - core whose miss the lookup serves
   * - ``l3sJ_lr_valid``
     - out
     - 1
     - lookup response, one cycle, no ready
   * - ``l3sJ_lr_id``
     - out
     - 8
     - id of the answered lookup
   * - ``l3sJ_lr_probed``
     - out
     - 8
     - bit K: core K is back-probed for the line
   * - ``l3sJ_lr_inflight``
     - out
     - 8
     - bit K: a victim of the line from core K is on its way to the L3
   * - ``l3sJ_vic_valid``
     - out
     - 1
     - victim beat to the slice
   * - ``l3sJ_vic_ready``
     - in
     - 1
     - the slice takes the beat
   * - ``l3sJ_vic_addr``
     - out
     - 38
     - line address, held for both beats
   * - ``l3sJ_vic_dirty``
     - out
     - 1
     - line is dirty
   * - ``l3sJ_vic_src``
     - out
     - 3
     - core that gave up the line
   * - ``l3sJ_vic_data``
     - out
     - 256
     - beat data, bytes 0 to 31 first
   * - ``l3sJ_vic_last``
     - out
     - 1
     - second beat of the line

Register, clock, reset and test ports
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, taken through a synchronizer
   * - ``reg_rst_n``
     - in
     - 1
     - register-domain reset, active low, taken through a synchronizer
   * - ``reg_phase``
     - out
     - 1
     - high in the core cycle that ends with a rising edge of ``clk_reg``
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs

Scan chains ``2K`` and ``2K+1`` run through partition ``u_partK``, and chains
16 and 17 through the top's own flops. In functional operation ``scan_en`` and
``test_mode`` are 0, and ``scan_out`` is not defined.

The AXI4-Lite ports are timed on ``clk_reg``. The register master samples and
drives them on its own 425 MHz clock, aligned by ``reg_phase``. In a
simulation the register-side ports change only after an edge of ``clk_reg``.

Normal operation
================

Victims
-------

A core offers a line as four beats on ``coreK_vic_*``, with address and dirty
held for all four. Beats of one line come in order, and a core does not
interleave lines. It may leave gaps between beats. The partition accepts a
beat whenever ``coreK_vic_ready`` is 1. The ready falls only between lines,
when the partition has no free in-flight entry for the next one. Each
partition holds 28 lines in flight (the parameter ``N_INFLIGHT``). An entry
is taken by a line's first beat and freed once the line's last beat has
reached its slice and the line's removal is written. So with every slice
stalled from reset, a core can deliver exactly 28 lines and the 29th waits.

For each line the top delivers to the home slice ``A[2:0]`` exactly one pair
of beats on ``l3sJ_vic_*``: beat 0 with bytes 0 to 31 and ``last`` 0, then
beat 1 with bytes 32 to 63 and ``last`` 1, with ``src`` set to the core.
Beats of different lines never interleave on one slice port. Lines of one
core to one slice leave in the order they were accepted. Lines to different
slices, and lines of different cores, have no order between them. A slice
may hold ``l3sJ_vic_ready`` at 0 for any time. Lines for a stalled slice
wait. While two or more slices are stalled, or a core's in-flight entries are
full, its lines for other slices may also wait. While one slice is stalled
and the others are ready, a core that offers one line every four cycles is
not stalled while fewer than ``N_INFLIGHT`` - 8 (20 of its 28) in-flight
entries hold lines for the stalled slice. The other 8 entries are left to
lines on their way to the ready slices.

When a core offers one line every four cycles without gaps, every slice is
ready, and the lookups, removals and notices are spread over the four tag
banks as random addresses spread them, the core is never stalled:
``coreK_vic_ready`` stays 1.

Fill notices and credits
------------------------

A notice names set, way and tag. An install writes the way as valid with the
tag. An invalidate (``install`` 0) writes the way as all zero. Each core sends
a notice only while it holds a credit. After a core-domain reset the core
holds no credit, and the top returns eight, one a cycle, once the tag sweep
ends. A credit returns when the notice's write is in the tag macros. The top
never refuses a notice.

Notices and removals of one bank are applied in the order they were accepted.
A victim's removal comes before a notice accepted at the same edge. A removal
clears every valid way of the set whose tag equals the victim's and whose
parity is good. A removal that finds no such way has no effect and is not an
error.

Lookups and back-probes
-----------------------

Each slice offers lookups on ``l3sJ_lk_*``. Each slice port has a two-entry
input buffer, so it can be accepted on consecutive edges, and
``l3sJ_lk_ready`` is 1 while its buffer has room. The arbiter takes one
lookup a cycle from the buffers of all slices together, round robin over the
slices, and broadcasts it to the partitions. Lookups of one slice are
answered in the order they were accepted. A lookup accepted at edge E0 that
meets no other lookup, hold or full probe queue is answered as follows.

* ``l3sJ_lr_valid`` is 1 for exactly one cycle, starting at edge E0+6, on the
  slice that sent it, with its id and the eight probed and in-flight bits.
* For each core K with ``probed[K]`` 1 whose earlier back-probes were all
  taken at edges up to E0+6, ``coreK_bp_valid`` rises at E0+6 with the
  lookup's address. Back-probes of one core leave in the order of the
  responses. A back-probe is held until the core takes it.
* A response always follows its lookup, whatever the cores do. Back-probes of
  a core that holds ``coreK_bp_ready`` at 0 wait in the core's probe queue.
  When a queue has no room for every lookup in flight, the arbiter stops, the
  input buffers fill and ``l3sJ_lk_ready`` falls.

A lookup that waits in its input buffer is answered later. For every lookup,
let Er be the edge at which its ``l3sJ_lr_valid`` rises and B = Er-6, the
edge at which an uncontended lookup would have been accepted (B = E0 when
nothing contends, and B > E0 otherwise). The rules below are stated from B.

For core K and a lookup of address A:

* ``hit`` is 1 if a valid way of the set of A holds the tag of A, as the
  shadow tags stand for this lookup. While ``inflight`` is 1, ``hit`` may be
  0 or 1.
* ``perr`` is 1 if any of the eight ways of the set fails parity.
* ``inflight`` is 1 if a victim of A from core K is in flight (below).
* ``probed[K]`` is ``(hit or perr) and not inflight`` for every core except
  the lookup's ``src``, and 0 for ``src``. ``coreK_bp_perr`` is ``perr``.

The core named by ``src`` is waiting for the line, so its own lookup never
probes it. Its install notice goes with its miss request, so its tag or
notice would match, and a parity error in its set concerns no line that it
holds. Its ``inflight`` bit is still reported, because a victim of the line
from that core can still be on its way to the L3.

Visibility
----------

The shadow tags as they stand for a lookup are the result of every removal
and notice accepted at edges up to B+2, and of none accepted later, with the
exceptions below. In detail:

* An install notice accepted at an edge up to B+2 is seen by the lookup,
  whether or not its write is done.
* A victim whose first beat was accepted at an edge up to B+2 is in flight
  for the lookup exactly when its last beat reaches the slice after B. Once
  it is not in flight, its removal is seen, whether or not its write is done.
* A victim whose first beat was accepted at B+3 or later is not in flight
  for the lookup, and its removal is not seen.
* One case lengthens the flight. A slice port that has held a line's last
  beat for seven cycles no longer keeps back the last beats of that core's
  other lines, so two or more of them can reach their slices at one edge.
  The crossbar then reports them one a cycle in slice order, and each later
  line stays in flight for up to seven more cycles, with ``inflight`` 1 and
  ``probed[K]`` 0 for lookups in that time. So a last beat of core K taken
  at a slice port at edge E ends the line's flight at most seven cycles
  later than it would without contention. While such a line is late, no
  new last beat of core K appears at a slice port, except one that appears
  at edge E itself.
* A notice accepted while the same core has a victim beat presented and not
  accepted takes effect when that victim's first beat is accepted, just
  before the victim's removal. Until then the way it rewrites is seen as it
  was, and an install is also seen from its acceptance as above.
* Until a notice's write is done, a lookup may still see the way that the
  notice rewrites as it was: the old tag of an invalidated way, or an invalid
  way or a parity error under an install. A parity error written by the
  injection may likewise be unseen until the write is done. Credits return
  in each bank's order, not in acceptance order. A notice's write is done at
  the latest at the edge at which fewer of the core's notices await their
  credits than there are notices of its bank accepted from it onward. A
  lookup whose B is at or after that edge sees it.
* With several notices of one way not yet written, a lookup may see the way
  as it stood before any of them.

The core's port rules make this enough. A core presents the victim of a valid
line no later than the notice that displaces it, and sends no install notice
of a line while its own victim of that line waits at the port. The top moves no notice to
the tag update while that core has a victim beat presented and not accepted,
so a notice never removes the tag of a victim still waiting at the port.

Rules for slices and cores
--------------------------

The in-flight bits cover a victim only while the lookup can still miss it
in the L3. Two races are closed by the slices and cores themselves, so they
must keep these rules.

* Every lookup serves the miss of one core, and the slice sets
  ``l3sJ_lk_src`` to that core. A slice has at most one miss of a line open,
  and ends it only once every back-probe of it has been answered.
* From its tag miss on line A until it has the line's data or reads memory,
  a slice compares every victim that it accepts with A. A victim of A accepted
  in that time overrides the response, and the slice uses its data. A
  victim whose last beat reaches the slice before B (while the lookup waits
  in its input buffer) is neither in flight nor in the shadow tags for the
  lookup, so it is seen only this way.
* A core that has given up line A answers a back-probe of A with "not held"
  only after the first beat of its victim of A has been accepted. A slice
  therefore keeps taking victims whatever misses it has open, because a
  victim can wait for room in the in-flight table, and that room for slices
  to take lines.
* A core gives up a line only after its own install notice of that line has
  been sent. A victim
  whose first beat is accepted at B+3 or later is not in flight for the
  lookup, and its core is probed for a line that it no longer holds.
* When every probed core answers "not held", no ``inflight`` bit is set and
  no victim of A has arrived, the slice repeats the lookup once. It reads
  memory only if the second response has no ``inflight`` bit and no victim
  of A has arrived by then. The second lookup is accepted after the
  victim's first beat, so the victim is in flight for it or has already
  reached the slice. A false parity hit gives the same answers twice, and
  the slice then reads memory.
* A core sends a fill notice only with a credit, and holds none after a
  core-domain reset until the top returns them (see Reset).

Tag banks and hold
------------------

Lookups have priority on their bank. An update (a removal or a notice) is a
read of the whole set followed by a write, because the macros have no write
mask. If lookups have taken a bank in 20 consecutive cycles while an update
waited, the partition asks the arbiter for a gap, and the arbiter leaves the
next two broadcast cycles empty. Requests that reach the arbiter during
those two cycles or in the cycle after them share the gap, since they were
raised before it reached their banks. Every bank's count restarts in the
gap, so all partitions count from the same cycle. Without such a gap,
``l3sJ_lk_ready`` is never held low for the tag update. The design plan
derives the threshold. A hold gives every bank one update, so a bank that
lookups take in every cycle writes one update a hold, and the cores whose
removals and notices fall in it are slowed by their credits and in-flight
entries.

Parity
------

A way whose 30 bits have odd parity is a parity error. A removal never clears
a way with a parity error, and an update rewrites the other ways as read, so
an error stays until a notice writes that way. The error-injection register
arms one core: its next install notice accepted after the arming is written
with the parity bit inverted.

Reset
=====

``rst_n`` and ``reg_rst_n`` are each taken through a two-flop synchronizer on
``clk``. Let R be the first edge at which a synchronizer input is sampled as
1 after a reset of at least four cycles.

Core-domain reset (``rst_n``)
-----------------------------

The core domain holds every partition, the arbiter, the probe queues, the
response merge, the crossbar and the event counters. Let A be the first edge
at which the ``rst_n`` synchronizer samples 0. The top's core-domain logic
and the partitions are reset from edge A+4. The AXI4-Lite port accepts no
request from edge A+4, and a request that it accepts at A+3 or earlier
completes before any core logic is reset. The slice ports
(``l3sJ_lk_ready``) and the core ports (``coreK_vic_ready``) accept nothing
from A+5, which is the first edge after R of a four-cycle reset, and every
output listed below is 0 from that edge. The cores and slices are in reset
with ``rst_n`` up to R, so they offer no transfer and count no credit at
A+4 or earlier. While the domain is in reset and during the tag sweep that
follows:

* ``coreK_vic_ready``, ``l3sJ_lk_ready``, ``coreK_fill_credit``,
  ``coreK_bp_valid``, ``l3sJ_lr_valid`` and ``l3sJ_vic_valid`` are 0;
* the AXI4-Lite port accepts no request, and a diagnostic read that is
  waiting when the reset starts ends with SLVERR.

Accepted transfers are dropped: lines in flight, queued back-probes and
lookups without a response. The slices and cores reset their side of the
interface with ``rst_n``, so they expect none of them.

After R each partition writes zero to all 256 words of its eight tag macros,
one word a cycle, all macros at once. The ports accept transfers again from
edge R+264 at the latest: ``coreK_vic_ready`` and ``l3sJ_lk_ready`` rise, and
the eight credits of each core return one an edge from the edge where
``coreK_vic_ready`` rises. ``DIAG_SEL`` keeps its value. ``STATUS``, the
event counters and ``ERR_LOG`` restart from their reset values. An
``ERR_INJECT`` write that the port took before the reset is undone by it:
after the sweep ``ERR_INJECT`` reads 0 and the partition is not armed.

Register-domain reset (``reg_rst_n``)
-------------------------------------

It restores ``DIAG_SEL`` and ``ERR_INJECT`` to their reset values.
``ERR_INJECT`` then reads 0, and a partition that was armed stays armed.
``STATUS``, the counters and ``ERR_LOG`` follow the core domain. The reset
ends any AXI4-Lite transaction without a response. Core traffic goes on and
the event counters keep counting. While it is asserted, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are 0. The first request after it is
served normally.
While the synchronized ``reg_rst_n`` is asserted, ``clk_reg`` runs at the
core clock's rate and ``reg_phase`` is 1, so that every register of the
domain takes its synchronous reset. The register master ignores
``reg_phase`` during its own reset.

Registers
=========

``pf_regs`` is an AXI4-Lite slave with a 12-bit byte address and 32-bit data.
It serves one transaction at a time. Reads and writes are not ordered with
each other. WSTRB is not used: a write writes all 32 bits. An address that the
map does not list, and a write to a read-only register, answer SLVERR and
change nothing. Reads return OKAY unless stated. Bits outside the listed
fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x49504601
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: core domain out of reset and sweep done
   * - 0x008
     - ``ERR_INJECT``
     - RW
     - 0
     - bits 7:0. A write of 1 to bit K arms core K for install notices
       accepted from the third ``clk`` edge after its W handshake. The bit
       reads 1 until the install notice that carries the injection is
       accepted, or a core-domain reset disarms the partition. Writing 0 has
       no effect.
   * - 0x010
     - ``ERR_LOG``
     - RW
     - 0
     - bit 31 valid, bit 30 another error came while valid, bits 26:24 core,
       bits 23:16 failing ways, bits 9:0 set. Writing 1 to bit 31 clears
       bits 31 and 30. Of errors in one cycle, the lowest core is kept and
       bit 30 is set.
   * - 0x020
     - ``DIAG_SEL``
     - RW
     - 0
     - bits 9:0 set, bits 14:12 way, bits 18:16 core
   * - 0x024
     - ``DIAG_DATA``
     - RO
     - 
     - a read returns the way named by ``DIAG_SEL`` from the tag macros:
       bits 27:0 tag, bit 28 valid, bit 29 parity bit, bit 30 parity error
   * - 0x040
     - ``LOOKUPS``
     - RO
     - 0
     - lookups broadcast
   * - 0x044
     - ``HOLDS``
     - RO
     - 0
     - ``lk_hold`` requests of all partitions, one for each partition at
       each edge. Requests that overlap share one gap (see Tag banks and
       hold).
   * - 0x100 + 0x10 K
     - ``VICTIMS_K``
     - RO
     - 0
     - lines accepted from core K
   * - 0x104 + 0x10 K
     - ``NOTICES_K``
     - RO
     - 0
     - notices accepted from core K
   * - 0x108 + 0x10 K
     - ``PROBES_K``
     - RO
     - 0
     - lookups with ``probed[K]`` 1
   * - 0x10C + 0x10 K
     - ``PERRS_K``
     - RO
     - 0
     - lookups with a parity error in core K's set

The counters count events on ``clk`` and wrap at 2^32. The register side
reads a copy of the addressed counter, taken on ``clk`` in a ``reg_phase``
cycle after the read address was accepted. A read therefore returns the count
as it stood at some edge between the acceptance of the read address and the
read data, and the order of a read and the events in those cycles is free.
``ERR_LOG`` keeps the first parity error after it was cleared.

A read of ``DIAG_DATA`` is a diagnostic read, and it does not change the
tags. It waits behind the updates of its bank that have been released to the
tag update: removals, and the bank's notices accepted before the read reached
the partition, except notices held behind a victim beat that waits at the
core's port (section "Visibility"). It does not wait for a held notice, and
returns the way as the macros hold it, which is how lookups see that way
until the held notice takes effect. The data comes within 64 core cycles
when no hold is pending, whatever the slices do. If a core-domain reset
starts before the answer, the read ends with SLVERR and data 0.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is given
here. "Free" means that either order may be seen and the bench must accept
both.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - victim of A and lookup of A in neighbouring cycles
     - by the visibility rules: first beat at or before B+2 counts, from
       B+3 it does not
   * - removal and notice for one set accepted at one edge
     - removal first, then the notice
   * - install notice and lookup of its line
     - seen from acceptance at or before B+2, before its write
   * - invalidate notice and lookup of its line
     - free until the notice's write is done (see Visibility), then seen
   * - waiting victim and the notice that displaces it
     - the notice waits until the victim's beat is accepted, so the lookup
       finds the line as a tag or as in flight
   * - line inside the crossbar
     - in flight until its last beat reaches the slice
   * - lookups from several slices in one cycle
     - each is accepted into its slice's input buffer; one is broadcast a
       cycle, round robin over slices, and the others wait
   * - two cores' lines for one slice
     - round robin per line; beats of a line stay together
   * - slice holds ``vic_ready`` at 0
     - lines for that slice wait; a core's lines for other slices may also
       wait while two or more slices are stalled or its in-flight entries
       are full
   * - core holds ``bp_ready`` at 0
     - its back-probes queue, responses still come, lookups stop when a
       queue cannot take every lookup in flight
   * - bank busy with lookups
     - update waits; after 20 cycles two broadcast cycles are left empty
   * - parity error in a set
     - every lookup of the set reports ``perr`` and probes the core unless
       in flight, until a notice rewrites the bad way
   * - removal of a line whose way has a parity error
     - the bad way is not cleared
   * - ``rst_n`` in mid-traffic
     - accepted transfers are dropped; ports accept again after the sweep
   * - ``reg_rst_n`` in mid-traffic
     - ``DIAG_SEL`` and ``ERR_INJECT`` reset; core traffic is not disturbed
   * - first cycle after either reset
     - an access offered at the first accepting edge is served normally

Partition ports
===============

``pf_part`` serves one core. Every input goes first to a register, except
``vic_valid``, which also reaches the ready register through one gate so
that ready can fall exactly between lines, and ``rst_n``, the synchronous
reset of every register, which the top's distribution register already
times. Every
output comes from one. The top connects core K's ports straight to
``u_partK``, so the core-side ports below behave as the top's.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core-domain reset from the top's distribution registers
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains
   * - ``vic_valid``, ``vic_ready``, ``vic_addr``, ``vic_dirty``, ``vic_data``
     - in, out, in, in, in
     - 1, 1, 38, 1, 128
     - core victim port, as ``coreK_vic_*``
   * - ``fill_valid``, ``fill_set``, ``fill_way``, ``fill_tag``, ``fill_install``, ``fill_credit``
     - in, in, in, in, in, out
     - 1, 10, 3, 28, 1, 1
     - core notice port, as ``coreK_fill_*``
   * - ``lk_valid``
     - in
     - 1
     - broadcast lookup
   * - ``lk_addr``
     - in
     - 38
     - line address of the lookup
   * - ``lk_own``
     - in
     - 1
     - the lookup serves this partition's core's own miss
   * - ``lk_probed``
     - out
     - 1
     - result: ``(hit or perr) and not inflight and not own``
   * - ``lk_inflight``
     - out
     - 1
     - result: a victim of the line is in flight
   * - ``lk_hold``
     - out
     - 1
     - one-cycle request for two empty broadcast cycles
   * - ``probe_valid``
     - out
     - 1
     - result valid, toward the probe queue
   * - ``probe_hit``, ``probe_perr``, ``probe_inflight``
     - out
     - 1
     - the three terms of the result; hit and perr are 0 for an own lookup
   * - ``probe_addr``
     - out
     - 38
     - address of the result's lookup
   * - ``l3v_valid``
     - out
     - 1
     - victim beat toward the crossbar
   * - ``l3v_addr``, ``l3v_dirty``, ``l3v_entry``
     - out
     - 38, 1, 5
     - line address, dirty and in-flight entry, held for both beats
   * - ``l3v_data``, ``l3v_last``
     - out
     - 256, 1
     - beat data and second-beat flag
   * - ``l3v_credit``
     - in
     - 1
     - one-cycle pulse: the crossbar has room for one more line of this
       partition
   * - ``l3v_slice_ready``
     - in
     - 8
     - bit J: the crossbar takes new lines for slice J
   * - ``l3v_done``, ``l3v_done_entry``
     - in
     - 1, 5
     - one-cycle pulse: the slice took the last beat of the line of that entry
   * - ``cfg_inject``
     - in
     - 1
     - one-cycle pulse that arms parity injection
   * - ``diag_valid``, ``diag_set``, ``diag_way``
     - in
     - 1, 10, 3
     - one-cycle diagnostic read request
   * - ``diag_rvalid``, ``diag_rdata``
     - out
     - 1, 30
     - one-cycle answer: ``{parity, valid, tag}`` of the way
   * - ``evt_victim``, ``evt_notice``, ``evt_probe``, ``evt_perr``, ``evt_hold``, ``evt_inject``
     - out
     - 1 each
     - one-cycle event pulses
   * - ``evt_perr_set``, ``evt_perr_ways``
     - out
     - 10, 8
     - set and failing ways of the parity error, with ``evt_perr``
   * - ``init_busy``
     - out
     - 1
     - 1 in reset and during the tag sweep

Partition timing
----------------

The partition's edges are those of its own input registers.

* ``lk_own`` is sampled with ``lk_valid`` and ``lk_addr``. An own lookup
  probes nothing (``lk_probed`` 0, ``probe_hit`` and ``probe_perr`` 0) and
  still reports ``lk_inflight``, and a parity error that it finds still
  gives ``evt_perr``, so it is counted and logged like any other.
* A lookup sampled at edge L (``lk_valid`` 1) gives its result on the
  outputs from L+2 for one cycle: ``probe_valid`` 1 with the terms and
  address, and ``lk_probed`` and ``lk_inflight``. Both groups come from
  separate registers, since ``probe_*`` leave by the core-facing edge and
  ``lk_*`` by the east edge. ``lk_probed`` and ``lk_inflight`` are 0 in
  cycles without a result.
* The lookup sees every removal and install notice sampled at edges up to
  L, and none sampled later, with the exceptions of the top's visibility
  rules (a notice held behind a waiting victim, and the way a notice
  rewrites until its write is done). A victim whose first beat was sampled up
  to L is in flight for it exactly while ``l3v_done`` for its entry has not
  been sampled at an edge up to L. From the edge where done is sampled the
  line's removal is seen by lookups: the partition no longer matches the
  line's pending installs accepted before the victim, except an injected
  one, and masks the line's tag in ways with good parity, until the removal
  is written and the entry is freed.
* Credits return in each bank's order. A notice's write is seen by a lookup
  sampled at L if, counting the ``fill_credit`` pulses at edges up to L+3,
  fewer of the core's notices await their credits than there are notices of
  its bank accepted from it onward. The eight pulses that follow a reset
  are not counted.
* ``lk_hold`` is a one-cycle pulse when a bank has had 20 consecutive
  cycles with work pending (an update or a diagnostic read) in each of which
  a lookup took its port. A cycle without a lookup of the bank, or with a
  read or write of its own, restarts its count, and every bank's count
  restarts on a pulse, so pulses are at least 20 cycles apart.
* For one gap to serve the bank that raised a pulse at edge H, the
  partition must sample ``lk_valid`` 0 at two consecutive edges G and G+1,
  with G from H+1 to H+19. The top gives H+3 and H+4, and a pulse of any
  partition at H+1 to H+3 shares that gap. The bank then completes its
  waiting update or diagnostic read by edge G+2. With a later gap the bank
  still waits at H+20, and ``lk_hold`` pulses again.
* The partition starts a line toward the crossbar only with a credit and only
  if the line's slice bit of ``l3v_slice_ready`` was 1 at the last edge. It
  holds two credits after reset, spends one a line, and gets one back with
  each ``l3v_credit``. The two beats of a line leave on consecutive cycles,
  and the crossbar takes every beat offered. A line whose slice is ready
  when its first word is paired, and for whose slice no older line waits,
  goes out by cut-through ahead of older lines of other slices. Otherwise,
  among lines whose slice is ready, the oldest goes first, so lines of one
  slice always leave in acceptance order.
* A line in the victim buffer is chosen, read and started over five edges,
  so a 1 at the last edge is not enough for it. It starts at edge E+5 at the
  latest if its slice bit is 1 at edges E to E+4 and, from edge E-3 to E+4,
  the bits of the other lines in the buffer are 0, the partition holds a
  credit, the core's port is idle between lines and the tag update starts
  no removal. Each beat pair of the intake delays the buffer's read by a
  cycle. With the core's lines offered back to back and cut through to
  other slices, nine edges with the bit at 1 were enough in simulation.
* A line that goes out by cut-through holds back every line of the victim
  buffer while it waits for its fourth beat. Let A3 and A4 be the edges at
  which its third and fourth beats are accepted. No buffered line starts at
  edges A3+1 to A4+1, and when the line cuts through at A4+1, none starts
  before A4+3. An older line for a ready slice therefore waits as long as
  the core pauses before the fourth beat, which the partition does not
  limit. A pause before the third beat holds nothing back.
* A line whose first beat is on ``l3v_valid`` from edge t is held by the
  crossbar from edge t+1 until the edge at which its last beat appears at
  its slice port. The crossbar holds at most five lines of the partition.
  It counts the credits that the partition holds, including pulses on their
  way, and after every edge at which that count, with the edge's landing
  and freed line, would be below two and the count and the held lines below
  five, the partition samples ``l3v_credit`` 1 at the next edge. So at most
  one credit comes an edge, the partition never holds more than two, and a
  line whose first beat is on ``l3v_valid`` from edge t has its credit
  sampled at t+2 when three or more places were free.
* Bit J of ``l3v_slice_ready`` sampled at edge m is 0 if slice J's port
  held a beat that it did not take at edges m-2 and m-1, or if the crossbar
  held two or more lines of the partition for slice J after edge m-2,
  counting a line whose first beat was on ``l3v_valid`` from edge m-2. It
  is 1 otherwise. Each partition has its own bits, and the crossbar holds
  at most three lines of one partition for one slice.
* While the bit of one slice stays 0 and the others stay 1, a core that
  offers one line every four cycles is not stalled while fewer than
  ``N_INFLIGHT`` - 8 entries hold lines for that slice, provided that the
  entry of every other line frees within 32 cycles of its first beat. Those
  lines then hold at most 8 entries.
* ``l3v_done`` comes once for every line sent, with its entry. A crossbar
  may return credits at any edges, as long as the partition never holds more
  than two, and may give a line's done at any edge from t+3 on, where the
  line's first beat is on ``l3v_valid`` from edge t. Dones may come in any
  order, and a credit and a done may come at one edge.
* ``init_busy`` falls when the sweep ends, at edge S+255, where S is the
  edge at which the partition samples ``rst_n`` as 1 and writes the first
  word. ``vic_ready`` rises at
  the same edge, and the eight fill credits follow one an edge from it. The
  partition accepts no victim, notice or lookup, and returns no credit,
  while ``init_busy`` is 1. A lookup sampled while it is 1 has no result; a
  lookup sampled at the edge where it falls is served.
* ``cfg_inject`` arms the partition. The first install notice accepted at
  or after the edge at which ``cfg_inject`` is sampled is written with its
  parity bit inverted, ``evt_inject`` pulses one edge after that
  acceptance, and the partition disarms. Arming twice before use arms once.
* A diagnostic read sampled at edge D waits behind the removals of its bank
  and the bank's notices accepted before D, except notices held behind a
  waiting victim beat, which it passes. It reads both macros of the set and
  answers with the way as the macros hold it, on ``diag_rvalid`` for one
  cycle, two edges after the bank's read. One is served at a time, and a
  request while one is pending is dropped. A core-domain reset drops it.
* An entry frees one edge after both its ``l3v_done`` has been sampled and
  its removal has been written.
* ``evt_victim`` pulses one edge after a line's last beat is accepted,
  ``evt_notice`` one edge after a notice is accepted, ``evt_probe`` with
  each ``lk_probed``, ``evt_perr`` one edge after each result that finds a
  parity error, and ``evt_hold`` with ``lk_hold``.
