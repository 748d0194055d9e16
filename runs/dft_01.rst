dft_01: scan shift and reset from unknown state, partition and top
==================================================================

Two benches run the placed and routed netlists of both levels in the
simulator, in four states and without the cells' timing, with the kit's cell
models. The scan bench shifts through every chain and the reset bench resets
the design from unknown state. Every chain of both levels shifts exactly,
and the partition's reset leaves no control output unknown. The first top
left the AXI4-Lite write and read responses unknown after reset. Once the
register domain's reset cleared them (commit 42b9463), the top's reset bench
passed too.

Netlists
--------

* Partition: the placed netlist of the partition's layout from the RTL of
  commit d93c395 (``3_place.v``, sha1 7487777d).
* Top: the top's placement writes a DEF and no netlist, so the netlist was
  written from its placed DEF (sha1 5a09f500) by ``make dft-top-netlist``.
  The DEF comes from the top's synthesis of the same RTL. The eight
  partition instances link the partition netlist above.
* The figures were taken with the benches of commit 55c9c08, and again
  after the fixes described under the routed partition, with the same
  results.

Each target copies the netlist into ``build/dft`` and logs its checksum,
because the layout may write the netlist again during a run.

Method
------

``scripts/scan_chains.py`` traces each chain back from its scan output
through buffers, inverters, scan flops and partition instances, and stops on
anything else. It checks that every scan flop is on exactly one chain, that
every SE pin and every partition's ``scan_en`` pin are driven by
``scan_en`` through an even number of inverters, and writes the length and
polarity of each chain for the bench.

The scan bench holds ``scan_en`` and ``test_mode`` at 1 as in the shift
constraints, with the resets released and the other inputs at 0. It shifts
two lengths of the longest chain plus 64 bits into every chain. The pattern
repeats 64-bit blocks of alternating bits, a walking one, a walking zero and
pseudo-random bits, different for each chain. Since every flop starts at X,
a chain's output must stay unknown until exactly its length in cycles, and
then show the pattern with the chain's polarity. Any X after that fails.

The reset bench holds every input idle and asserts ``rst_n`` (and
``reg_rst_n`` at the top) for 16 cycles, then releases them together. It
checks the control outputs at every edge from the 8th edge of reset to 256
edges past the end of the tag sweep. Data buses, and the one-bit fields that
a valid qualifies (``coreK_bp_perr``, ``l3sJ_vic_dirty``, ``l3sJ_vic_last``
and their partition twins ``probe_hit``, ``probe_perr``, ``probe_inflight``,
``l3v_dirty`` and ``l3v_last``), may be unknown. The readies and credits must
be 0 in reset, and the ports must accept by S+256 at the partition and R+264
at the top.

Scan shift
----------

The tables below give the netlists named above. Later netlists follow.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - polarity, port to port
     - first known output
     - bits checked each
     - result
   * - partition, chains 0 and 1
     - 2,710
     - non-inverting
     - cycle 2,710
     - 2,774
     - pass
   * - top, chains 0 to 15 (through the partitions)
     - 2,710
     - non-inverting
     - cycle 2,710
     - 15,554
     - pass
   * - top, chain 16
     - 8,345
     - inverting
     - cycle 8,345
     - 9,919
     - pass
   * - top, chain 17
     - 9,100
     - non-inverting
     - cycle 9,100
     - 9,164
     - pass

The partition shifts 5,484 cycles in 4 s and the top 18,264 cycles in 30 s.
All 60,805 scan flops of the top, the partitions' included, are on a chain.
The partition's stitching makes its chains non-inverting, while the top's
own chains end on a flop, so chain 16, with an odd count, inverts. Besides
their flops, the two partition chains pass 414 and 400 inverters that the
placement's repair put on their nets, an even number in each.

Reset from unknown state
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - first top
   * - control outputs checked
     - 15
     - 58
   * - unknown before the first edge
     - 15
     - 58
   * - unknown in reset (cycles 8 to 16)
     - 0
     - 36
   * - unknown in the sweep
     - 0
     - 1,056
   * - unknown in the 256 idle cycles after it
     - 0
     - 1,024
   * - readies or credits at 1 in reset
     - 0
     - 0
   * - ports accepting
     - at S+256
     - at R+261
   * - result
     - pass
     - fail

Every unknown output at the top is one of the four response bits:

::

   X reset cycle 8: s_axil_bresp[0] is x
   X reset cycle 8: s_axil_bresp[1] is x
   X reset cycle 8: s_axil_rresp[0] is x
   X reset cycle 8: s_axil_rresp[1] is x

In ``pf_regs`` the register-domain reset clears ``s_axil_bvalid`` and
``s_axil_rvalid`` but not ``s_axil_bresp`` and ``s_axil_rresp``, which are
loaded only with a response. A master that samples them only with their
valid is not affected, but they stay unknown until the first write and read.
The fix was to reset both to OKAY with the other register-domain outputs
(commit 42b9463). The same four bits had been unknown in a trial on the
top's synthesized netlist.

Later netlists
--------------

Netlists that appeared during this work were run the same way. The first
routed partition comes from the layout as of commit 0c7cc38, and the top's
second placement from the same synthesized netlist as the first. The third
top was synthesized from the crossbar of commit 8f70381, and the fourth from
the RTL with the responses reset. The last two rows are the routed netlists
that the targets now read by default. The top took 38 s for both benches.

.. list-table::
   :header-rows: 1

   * - netlists (sha1)
     - scan shift
     - reset
   * - routed partition (``6_final.v``, 47e9367f)
     - 2 chains of 2,710 flops, pass
     - no control output unknown, ports at S+256, pass
   * - top placed again (DEF 9132d43e), with the placed partition
     - chains 16 and 17 of 8,413 (inverting) and 9,032 flops, all 18 pass
     - the same four response bits unknown, fail
   * - the same top with the routed partition
     - all 18 chains pass
     - the same four response bits unknown, fail
   * - top on the crossbar of commit 8f70381 (DEF 7c73c56f), with the
       placed partition
     - chains 16 and 17 of 8,346 and 9,227 (inverting) flops, all 18 pass
     - the same four response bits unknown, fail
   * - top with the responses reset, RTL of commit 42b9463 (DEF 21ce4bac),
       with the placed partition
     - chains 16 and 17 of 8,757 (inverting) and 8,816 flops, all 18 pass
     - no control output unknown, ports at R+261, pass
   * - partition of sign-off's layout export (``final.v``, af28a5f1)
     - 2 chains of 2,710 flops, pass
     - no control output unknown, ports at S+256, pass
   * - routed partition from the RTL of commit 00297a0 (``6_final.v``,
       e6af1b25)
     - chains of 2,710 and 2,711 flops, pass
     - no control output unknown, ports at S+256, pass
   * - routed top from the RTL of commit 42b9463 (``6_final.v``, 0f218edc),
       with the routed partition above
     - chains 16 and 17 of 8,548 and 9,025 (inverting) flops, all 18 pass
       (60,941 scan flops)
     - no control output unknown, ports at R+261, pass

Routed partition
----------------

An earlier routed partition (sha1 6de40edc), from a layout run whose scripts
were not yet committed, also passed both benches, but only after two fixes.
Its first trace stopped on chain 0 at a clock inverter (``CKINVDCx20``)
that the repair had put on the chain's net, since the trace took only
``INV*`` cells as inverters. It now takes ``CKINV*`` too. That first run
also showed that ``scan-part`` passed although the trace had failed,
because a pipe into ``tee`` hid the trace's exit status and the bench read
the chain file of the previous netlist. The targets now delete that file
before the trace and stop on its status, and the tests below run the whole
target on each edited netlist.

Tests of the checks
-------------------

Each case in ``tests/cases`` edits a copy of the partition netlist that the
targets read. ``make test-scan-part`` and ``make test-xreset-part`` run the
level's target on each edited copy and pass only when it fails. The table
gives the placed partition. On the routed one of commit 00297a0 the cases
fail the same way.

.. list-table::
   :header-rows: 1

   * - case
     - chain trace
     - bench
   * - ``scan_cut_stage``: the 900th flop of chain 0 has its scan input tied
       low
     - fails (chain 0 ends at a tie, 2,710 flops on no chain)
     - chain 0 known from cycle 1,811, 1,386 of 2,774 bits wrong
   * - ``scan_swapped_inputs``: flops 1,200 and 1,210 of chain 1 trade scan
       inputs
     - fails (10 flops on no chain)
     - chain 1 known from cycle 2,700, 565 bits wrong
   * - ``xreset_credit_reset``: the flop behind ``fill_credit`` loads its
       own QN output
     - not run
     - ``fill_credit`` unknown throughout, readies or credits not 0 in reset

The shift of a broken netlist runs against the chain lengths of the good
one, so the bench fails on its own, apart from the trace.

Not checked
-----------

* The top's placed netlist, which its layout does not write. The routed
  top was checked instead.
* Capture cycles, and any timing of the shift. The cells' timing is off, so
  shift timing rests on the static timing in the shift mode.
* ``reg_rst_n`` alone, and reset in mid-traffic. The testbenches of both
  levels run those on the RTL.
* The tests of the checks run on the partition only.
