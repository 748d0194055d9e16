function_05: the register port against stalled slices and a core reset
=====================================================================

Two faults of the RTL were seen at the register port (RTL f8606f9). Both
are repaired in commit e23054a, with a test for each, and both levels were
then laid out and signed off again (part_route_08, top_route_09).

Faults and causes
-----------------

* A read of ``DIAG_DATA`` took a place in its tag bank's order behind every
  notice of that bank accepted before it. A notice accepted while its core
  has a victim beat waiting at the port is held in the fill queue until the
  beat is accepted, so with every slice holding ``l3sJ_vic_ready`` at 0 the
  read waited for the slices, and the register port, which serves one
  transaction at a time, served nothing else meanwhile.
* The AXI4-Lite slave raised its ready signals at a ``clk_reg`` edge from
  ``core_up``, which falls one edge after the distributed core reset reaches
  ``pf_regs``. The handshake came at the next ``clk_reg`` edge, A+4 when A
  is the first edge at which the synchronizer samples ``rst_n`` low, after
  the partitions had entered reset. An ``ERR_INJECT`` write then made a
  ``cfg_inject`` pulse that the core reset did not clear, while it cleared
  ``inject_pending``, and the partition's ``inject_q`` register, which had no
  reset, armed the partition at the first edge after its reset. The
  register then read 0 and the next install was injected.

Repairs
-------

* The diagnostic read no longer takes a number in the bank's order. Its
  place is the bank's accepted count less the notices of the bank that stay
  held after the edge (``held_count`` from ``pf_fill_queue``), so it goes
  behind every released notice and ahead of the held ones, and the bank's
  next notice waits until the read has issued. It reads the way as the
  macros hold it.
* The distributed core reset takes effect one edge after the synchronizer
  output falls and still ends with it, so R and R+264 are unchanged. The
  slave raises ready only while the synchronizer output is 1. Its last
  handshake is at A+3, the top's core logic is reset from A+4 and the
  partitions from A+5. ``cfg_inject`` is cleared with ``inject_pending`` by
  the core reset, and ``inject_q`` takes the partition's reset.

Tests
-----

Both benches were run in the simulator of tools/ on the RTL before the
change (f8606f9, with the new bench) and after it (e23054a).

.. list-table::
   :header-rows: 1

   * - test
     - RTL f8606f9
     - RTL e23054a
   * - ``pf_top_tb`` ``diag_held_notice``: every slice stalled, 28 lines in
       flight, the 29th waiting, a held install in bank b, then a read of
       way 2 of another set of bank b
     - fails: read not answered in 200 cycles
     - passes: answered 16 cycles after its address, with the installed tag
   * - ``pf_part_tb`` ``diag_held_notice``, the same through the partition's
       ``diag_*`` ports
     - fails: not answered in 64 cycles (92 in all)
     - passes
   * - ``pf_top_tb`` ``reset_register_race``: 25 ``ERR_INJECT`` writes and 25
       reads offered from A-8 to A+16, a four-cycle reset each
     - fails 13 times: write and read taken at A+4 and A+5, ``ERR_INJECT``
       read 0 with the partition armed
     - passes: handshakes up to A+3, then after the sweep; register and
       partition agree in every case

The new tests run in the entry ``+test=regs,diag_held_notice,
reset_register_race +seed=10`` of the top bench (on the old RTL it fails
with 13 errors, the first the unanswered read) and in the partition bench's
``diag_inject`` entry, so the bench lists keep their 12 entries. Every
entry of both benches passes on e23054a. The top bench's general check that
no register request is taken in a core reset or sweep now starts at A+4,
and its allowance for a reset still on its way to the outputs runs 8 edges
from A, whatever the reset's length.

Not checked
-----------

* The race test offers AW and W together, which is how the slave takes
  them, so a write whose address and data straddle A+4 is not produced.
* With the reset allowance counted from A, the core and slice port checks
  at A+6 and A+7 of the six-cycle resets of the other tests are no longer
  made.
* The slice and core ports still take a transfer offered at A+4 and A+5
  respectively, at the edge where the logic behind them takes its reset,
  and drop it as section "Core-domain reset" of *Ikaria-PF ports, registers
  and timing* says. Their masters are reset by ``rst_n`` themselves.
