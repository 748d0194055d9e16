top_synth_01: first synthesis of the top with the partitions as black boxes
============================================================================

``pf_top`` was synthesized with the eight ``pf_part`` instances left as black
boxes (``make synth-top``), since the partition is hardened on its own. The
libraries, register settings and clock are those of part_synth_01. Each run
took the RTL of its commit, exported clean from the repository: top_synth_01a
the first crossbar (two full-line slots a partition, any slot to any slice),
top_synth_01b the crossbar of b44a3bf (two slots a partition behind one
partition head, an eight-to-one choice a slice).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_synth_01a (6c56fbe)
     - top_synth_01b (b44a3bf)
   * - logic cells (buffers and ties aside)
     - 56,610
     - 50,121
   * - flops / clock gates
     - 18,697 / 121
     - 18,569 / 121
   * - cell area (um2)
     - 10,196.1
     - 8,894.8
   * - estimated slack (ps)
     - +3.0
     - +8.9
   * - reported WNS / TNS (ps)
     - -72.7 / -621
     - -41.1 / -1,217
   * - SLVT / LVT share
     - 1.1% / 6.3%
     - 0.6% / 1.4%
   * - crossbar alone: cells / flops
     - 41,883 / 11,800
     - 34,106 / 11,672

The plan counts 16,000 cells for the top's own logic, and sign-off's size
check allows 1.5 times the locked 32,000, that is 48,000. Both netlists fail
that check. On top_synth_01b::

    FAIL  size   1 of 2 items passed
          fail cells: 50121 cells (at most 48000), buffers and ties aside; 32000 planned

Where the cells are
-------------------

Each unit of top_synth_01a was also synthesized alone with the same libraries
and a 1.176 ns period, which gives its share:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``pf_vic_xbar``
     - 41,883
     - 11,800
     - 7,180.4
   * - ``pf_regs``
     - 7,982
     - 2,544
     - 1,207.1
   * - ``pf_lk_arb``
     - 2,002
     - 811
     - 345.7
   * - ``pf_probe_issue`` (x8)
     - 809 each
     - 416 each
     - 164.8 each
   * - ``pf_resp_merge``
     - 411
     - 108
     - 51.1

The crossbar is two thirds to three quarters of the top. Its 16 line slots
hold both 256-bit beats of a line (8,192 flops of data), and the output
registers of the eight slices add 2,400 more. The eight-to-one choice of
b44a3bf took 7,800 cells off the choice logic, but the slot storage stays, so
the top is still 2,100 cells over the bound. Only fewer slots, or slots that
hold one beat, bring it under, which changes the crossbar's structure.

Timing
------

On top_synth_01a the worst estimated paths ran from the one-hot slot select
``cur_slot`` through inverter trees of 64 and 93 loads into the 32-to-1 data
choice. On top_synth_01b the worst runs through the slot's slice field and
the round-robin grant, 24 levels of logic, into the partition head
(``u_vic_xbar.g_slot[2].slice[2]`` to ``u_vic_xbar.head_slot[7]``, +8.9 ps by
the estimate), and the worst reported endpoint is the grant register
``u_vic_xbar.last_grant[5][4]`` (-41.1 ps unbuffered).

The early sign-off run on the netlists of both runs passes lock, sdc,
constrained and exceptions in both modes. The partitions have no Liberty yet,
so paths into and out of them were not judged, and the 16 scan outputs that
the partitions drive have no driver in the netlist.

Not checked
-----------

* Hold, and any path through the partitions.
* No equivalence check was run at the top.
