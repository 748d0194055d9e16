dft_02: scan shift and reset on the routed netlists with the lookup's requester
==============================================================================

The scan and reset benches of dft_01 ran again, unchanged in method, on the
routed netlists of both levels after the RTL change of c953d17 (the
lookup's requester, ``lk_own`` in the partition). Both harnesses tie the new
inputs low (5b38c0a). Every chain of both levels shifts exactly, and no
control output is unknown after reset.

Netlists
--------

* Partition: the final netlist of part_route_06 (``6_final.v``, sha1
  d2e3da53), by ``make scan-part xreset-part`` in that run's build.
* Top: the final netlist of top_route_02 (sha1 207a5e62), with the eight
  partition instances linking the netlist of part_route_06, by ``make
  scan-top xreset-top``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - shift
     - reset
   * - partition
     - 2 of 2,712 each
     - 5,424
     - both exact, 2,776 bits each, 0 wrong, 0 unknown
     - 0 of 15 control outputs unknown; ports ready at S+256 (bound 256)
   * - top
     - 16 partition chains of 2,712, chains 16 and 17 of 8,824 and 8,800
     - 61,016
     - all 18 exact, 0 wrong, 0 unknown
     - 0 of 58 control outputs unknown; ports ready at R+261 (bound 264)

The partition's chains grew from 2,710 and 2,711 flops (dft_01) by the
three flops of the change. The benches' own tests (``make test-scan-part``
and ``test-xreset-part``) were not run again here; they last ran in dft_01.
The top netlist of d5f61d0, with the crossbar's done reports fixed, has not
been laid out yet, so it has no scan or reset run.
