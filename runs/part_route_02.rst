part_route_02: scan enable repaired, first passing sign-off run
===============================================================

part_route_01 left the scan enable with slews of up to 449 ps at SS. Both
SDCs hold ``scan_en`` and ``test_mode`` by case analysis, the router's repair
of slew passes over such nets, and sign-off reads their slew all the same.
The global-route step now frees the two controls once its own repair is
done, repairs slew and capacitance 20% inside the limits on global-route
wires, routes the changed nets again and puts the constants back (flow of
commit 0c7cc38). The stage summary counts slew violations both ways, so
that a miss of this kind shows before sign-off.

The layout was rebuilt from the clock tree of part_route_01
(``make grt-part route-part final-part views-part``). With the controls free
the repair found 52 nets over a limit, against 2 with the controls held, and
put 49 buffers on 43 nets. The structure
check's ``[[allow]]`` entry for ``test_mode`` came in with the same
configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_01
     - part_route_02
   * - pins over the 160 ps slew limit at SS (sign-off)
     - 416
     - 0
   * - setup slack at SS (sign-off)
     - +127.1 ps
     - +125.7 ps
   * - hold slack at FF (sign-off)
     - +10.6 ps
     - +10.6 ps
   * - clock skew / port skew (sign-off)
     - 27.8 / 11.1 ps
     - 27.7 / 11.5 ps
   * - clock slew at TT (sign-off)
     - 43.2 ps
     - 42.3 ps
   * - standard cells / cell area
     - 34,003 / 4,871.2 um2
     - 34,052 / 4,875.1 um2
   * - hold-buffer area
     - 6.55%
     - 6.55%
   * - static drop (sign-off)
     - 0.23%
     - 0.23%

The whole sign-off run (``--record``, 4 jobs, 26 minutes) passed:

::

   PASS  structure    7 of 7 items passed, 62 s
           note: unread inputs that are listed: 1
   PASS  electrical   13 of 13 items passed, 534 s
   PASS  slack        36 of 36 items passed, 536 s
   PASS  routing      6 of 6 items passed, 892 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable in this run because it wrote the
partition's row of ``runs/signoff.csv``. The SRAM paths are estimates, since
the macros have typical views only, and the drop counts the macros at the
specification's 4 and 3 mW.
