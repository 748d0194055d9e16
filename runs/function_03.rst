function_03: one slice stalled, against the crossbar's two slots
================================================================

The top bench's ``slice_stall`` run holds slice 3 not ready for 400 cycles
and expects every core to go on at one line every four cycles. It fails on
RTL d5f61d0, as listed. We ran it on seeds 1 to 8, on the committed RTL and
on scratch copies of the crossbar, to find whether a change in the top's
RTL alone can meet the sentence of the interface specification ("A stalled
slice holds up only lines for that slice"). It cannot.

Cause
-----

A line that has started towards a slice stays in its partition's slot when
that slice stalls, so a partition with such a line runs on its other slot.
Counted edge by edge, one slot turns over at best every five cycles: the
edge at which its second beat moves, the partition's input register, its
output register, the first beat landing, the second beat landing while the
first moves, and the second beat moving. The committed credit path adds a
register, six cycles. A caught partition so moves at most 0.2 lines a cycle,
while its core offers 0.219 to the seven running slices, and its 28 entries
fill within the 400 cycles. Starting the next line earlier needs a third beat
register in that slot, and allowing only one started line per slice caps
each slice at its average demand. Every seed caught at least one partition.

Results
-------

Victim rate in beats a cycle over the stalled window; every run fails.

.. list-table::
   :header-rows: 1

   * - seed
     - RTL d5f61d0
     - credit at the first beat's move
     - and fullest partition first
     - and 32 entries
   * - 1
     - 7.668
     - 7.838
     - 7.960
     - 7.992
   * - 2
     - 7.705
     - 7.838
     - 7.923
     - 7.987
   * - 3
     - 7.853
     - 7.905
     - 7.862
     - 7.985
   * - 4
     - 7.675
     - 7.845
     - 7.885
     - 7.965
   * - 5
     - 7.545
     - 7.710
     - 7.950
     - 7.987
   * - 6
     - 7.692
     - 7.838
     - 7.915
     - 7.980
   * - 7
     - 7.683
     - 7.150
     - 7.178
     - 7.240
   * - 8
     - 7.365
     - 7.685
     - 7.825
     - 7.975

The second column returns a slot's credit when its first beat moves if the
other slot is full, which brings one slot to five cycles. It passed the
other 11 top runs, but synthesis gave 49,268 logic cells against the bound of
48,000 (45,669 on d5f61d0), because the slice data multiplexers were mapped
differently. On seed 7 one partition had both slots taken by lines for the
stalled slice and stopped. The last two columns were simulation trials
only. With 32 entries every core still stalled between edges 740 and 805.
None of the variants was committed.

What would meet it
------------------

Either a third slot for each partition, about 8,800 flops and over the cell
bound, or a partition change: a hand-back of waiting lines from the crossbar
to the partition's send queue, with every paired word kept in the victim
SRAM, and any beat landing in any free register of its partition. The
partition is signed off, so neither is made here, and the bench run stays a
listed miss.
