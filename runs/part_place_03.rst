part_place_03: partition placement with the reworked lookup cycle 4
===================================================================

The lookup's cycle 4 now computes parity and tag compare on the raw macro
output, with the results of the modified word that waits for its write
registered beside that word, a copy of the lookup tag in each bank, and the
parity events loaded one edge after the result. The in-flight read port
also reads zero past the 28-entry table. The partition was synthesized from
the RTL of commit 4b1655b and placed with the settings of part_place_01
(``make synth-part place-part eq-part-placed``, 4 cores, 2 min 10 s).

.. list-table::
   :header-rows: 1

   * - figure
     - part_place_02 (f9c269f)
     - part_place_03 (4b1655b)
   * - logic cells after synthesis
     - 23,411
     - 25,437
   * - synthesis estimate
     - +4.7 ps
     - +1.3 ps
   * - standard cells placed / taps
     - 28,798 / 4,501
     - 30,498 / 4,501
   * - scan flops / clock gates
     - 5,258 / 50
     - 5,420 / 50
   * - utilization, placed
     - 55.0%
     - 55.7%
   * - setup WNS / TNS at SS, placed
     - +27.5 ps / 0
     - +47.0 ps / 0
   * - setup WNS at SS on global-route wires
     - -15.3 ps
     - +48.2 ps
   * - setup WNS at FF, placed
     - +319.8 ps
     - +307.7 ps
   * - hold WNS at SS / FF, ideal clocks
     - +22.9 / +5.5 ps
     - +22.7 / +3.6 ps
   * - shift mode setup WNS at SS
     - +5,540 ps
     - +5,437 ps
   * - global route
     - 28 edges over derated capacity
     - 29 edges over derated capacity, all with free tracks
   * - static drop VDD / VSS, default activity
     - 0.29% / 0.30%
     - 0.33% / 0.32%
   * - placed netlist against the RTL
     - not run
     - proved equal in seconds

The synthesis estimate fell to +1.3 ps because the bank's read-modify-write
now drives more load, but that path is not the worst after placement, and
the lookup paths that led part_place_02 are clear on global-route wires.
The extra 2,000 cells are the second tag compare of each bank and the
registered results of the modified word.

Before the read-port change, the equivalence of this partition did not
finish: with 28 entries addressed by five bits, the reference left the
reads of entries 28 to 31 undefined, and the checker ran 728 s to an
inconclusive verdict (a CI rehearsal of commit 4492369). With those reads
defined as zero the proof takes seconds again.

Not run here: clock tree, hold repair, detailed routing, sign-off's drop
with the workload's activity.
