top_place_03: top placement with the reworked crossbar
======================================================

The top was synthesized again from the RTL of commit 5e93486 (crossbar with
heads chosen from registered state and free between beats, slice ready only
for a held beat, exact done reports; the counter read register) and placed
with the floorplan and settings of top_place_02 (``make synth-top
place-top``, 4 cores, 6 min 36 s). The partition views are those of
part_place_01. Timing is read at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_02 (b44a3bf)
     - top_place_03 (5e93486)
   * - logic cells after synthesis
     - 50,121
     - 45,627
   * - flops
     - 18,569
     - 17,447
   * - synthesis estimate / plain report
     - +8.9 / -41.1 ps
     - +4.4 / -112.9 ps
   * - setup WNS / TNS at SS, placed
     - +66.2 / 0 ps
     - -945.9 / -1,988,844 ps

The synthesis count is now under the size limit of 48,000 logic cells, and
the workload reaches 8.000 beats a cycle, but placement fails badly. Every
one of the 22 reported endpoints is a data register of a slice's output
stage, and the worst path runs from another slice's output register:

::

  u_vic_xbar.g_out[4].last_n        49.0
  head and grant logic, 26 stages of load_slew buffers between gates
  u_vic_xbar.g_out[7].data_n[147] D 2055.9, required 1110.0, slack -945.9

The floorplan of top_place_02 puts each slice's port registers in a lane
beside that slice's pins, which spread over 600 um of the east edge, so that
each slice's input and output budget is spent on the pin side of its
registers. In the reworked crossbar a partition's head is shared by all
slices and is freed between the two beats of a line, so the second-beat
choice of one slice depends in the same cycle on the state of another
slice's output register and on that slice's ``vic_ready``. With the lanes
apart, that dependency crosses most of the column: the path has about 1.4
ns of wire and buffers.

Two ways out were considered. One keeps the crossbar's slice output
registers (``u_vic_xbar.g_out*``) with the east units at mid-height instead
of in the slice lanes. A trial placement of that (scratch, not kept) gave
-861.1 ps: the worst path then ran from partition 0's landing register
``u_vic_xbar.vic_valid[0]`` through the offer and grant logic to
``g_out[5].data_n[247]``, again with most of its 1.9 ns in wire between the
partition's slots at the north and the slice logic, and with cells of the
netlist that the placement's repair left at 300 ps of slew. The floorplan
alone does not close it. The other way, not run, is in the RTL: register
the second-beat choice of each slice a cycle ahead, so that no slice reads
another's state, or a partition's landing state, in the cycle it moves a
beat. That is the next change of the crossbar.

Not run: global route, clock tree, hold.
