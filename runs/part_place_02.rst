part_place_02: partition placement after the in-flight and send-order fixes
===========================================================================

The partition was synthesized again from the RTL of commit f9c269f (28
in-flight entries, send order among buffered lines, the diagnostic answer
registered per bank, in-flight ending at the done) and placed with the
settings of part_place_01 (``make synth-part place-part``, 4 cores, 2 min
14 s). Timing is read at SS with the functional SDC, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - part_place_01 (190744b)
     - part_place_02 (f9c269f)
   * - logic cells after synthesis
     - 23,059
     - 23,411
   * - standard cells placed / taps
     - 29,140 / 4,501
     - 28,798 / 4,501
   * - scan flops / clock gates
     - 5,334 / 54
     - 5,258 / 50
   * - utilization, placed
     - 55.2%
     - 55.0%
   * - setup WNS / TNS at SS, placed
     - +83.4 / 0 ps
     - +27.5 / 0 ps
   * - setup WNS at FF, placed
     - +347.8 ps
     - +319.8 ps
   * - hold WNS at SS / FF, ideal clocks
     - +23.0 / +7.6 ps
     - +22.9 / +5.5 ps
   * - setup WNS / TNS at SS on global-route wires
     - -32.8 / -74.5 ps
     - -15.3 / -40.3 ps
   * - global route
     - 20 edges over derated capacity
     - 28 edges over derated capacity, all with free tracks
   * - static drop VDD / VSS, default activity
     - 0.34% / 0.23%
     - 0.29% / 0.30%

The placed slack meets the target of no worse than -59 ps. The diagnostic
path of part_place_01 is gone. The worst path is now lookup cycle 4 from the
westmost tag bank to the parity event register:

::

  g_bank[0].u_bank.u_ways_low.u_macro/rd_out[75]   239.8
  AO32 (same-set bypass select)                     335.7
  XOR2, three FAx1 sum stages (way parity)          669.2
  AO221, OA331, AND4, AND5, INV, AND2              1126.0
  u_lookup.evt_perr D, required                    1110.7   slack -15.3

The bypass select stands in front of the parity tree, and the event register
is loaded in the same cycle as the result. The next RTL change computes the
parity of the waiting modified word a cycle early, so that only a select
follows the macro's own parity, and loads the parity events from the result
registers one cycle later.

Not run here: clock tree, hold repair, detailed routing, sign-off's drop with
the workload's activity.
