part_route_11: SRAM clock buffers on feed buffers of their own
===============================================================

Timed with each mode's own constraints on sign-off's extraction, the
partition of part_route_10 had eight clock-path pins over the 80 ps
clock-path transition limit of the specification's constraints, in both
modes and at SS, TT and FF: the inputs of five SRAM clock buffers and of
three leaf buffers, all on one net of the tree, ``clknet_4_1__f_clk``
(worst ``sram_clock_buffer_0/A``, 114.8 ps at SS, 107.4 ps at TT, 107.2 ps
at FF). Sign-off's electrical check passes that layout; the flow's own
final report listed the same eight pins (113.2 ps at SS on its own
extraction) under ``max slew``.

Cause
-----

Each SRAM's clock buffer (BUFx12f, beside the macro's clock pin) was tied
to the net that feeds the nearest leaf buffer of the register tree. Five
SRAMs in a row chose leaves on ``clknet_4_1__f_clk``, whose BUFx12f driver
sat mid-height at x = 72.6 um, so that net grew from the seven leaf buffers
that the tree builder had sized it for to twelve loads, with about 90 um of
wire along the top of the macros (x = 18 to 109 um). The tree builder had
already finished, so nothing buffered the added load.

Change (commit 3902170)
-----------------------

``flow/pf_part/post_cts.tcl``: the SRAMs that share a feed net are grouped
along the row, at most ``PART_SRAM_FEED_SPAN`` = 40 um apart
(``flow/pf_part/config.mk``), and each group hangs on a feed buffer of its
own: a copy of the cell that drives the feed net, driven from that cell's
input net and placed by the group, a third of the way towards the driver.
The leaves' feed nets keep the load that the tree builder sized them for,
and an SRAM's edge still passes as many stages as the registers beside it.
Nine SRAMs got six feed buffers (``sram_clock_feed_0`` to ``_5``, nets
``sram_feed_0`` to ``_5``).

The first layout named each feed net as its buffer; sign-off's parasitics
check then failed the six nets as without parasitics (0 of 3 items), though
their SPEF entries were whole. The nets were renamed and the layout rebuilt;
it came out the same in every figure of the flow's report.

Steps
-----

``make layout-part`` (8 threads, from the placement of part_route_10, which
did not change), then ``signoff run signoff/pf_part.toml --record`` (8 jobs,
20 minutes), ``make transition-part clock-skew-part ratios-part`` on that
run's exports, and ``make views-part``, on the commit of this record.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_10
     - part_route_11
   * - sign-off verdict
     - PASS (28 checks)
     - PASS (28 checks)
   * - pins over the 80 ps clock-path limit (``make transition-part``, 6
       sessions)
     - 8 in each session, worst 114.8 ps at SS
     - 0; slowest clock edge 62.1 ps at SS (register clock pins), 51.4 ps
       at TT and 49.5 ps at FF (``sram_clock_feed_3/A``); the SRAM buffers'
       inputs 17.8 ps at SS
   * - setup at SS, sign-off
     - +104.5 ps
     - +103.2 ps
   * - hold at FF, sign-off
     - +9.1 ps
     - +3.3 ps (input ``vic_addr[13]`` into ``u_intake.addr_q[13]``)
   * - flow's final report, setup SS / hold FF
     - +90.9 / +7.8 ps
     - +93.3 / +5.0 ps
   * - standard cells / cell area
     - 35,763 / 4,946.9 um2
     - 34,445 / 4,891.1 um2
   * - hold buffers (flow summary)
     - 3,266, 4.28%
     - 1,707, 2.19%
   * - SLVT (own script)
     - 799 cells, 2.23%
     - 283 cells, 0.82%
   * - static drop / power
     - 0.34% / 66.2 mW
     - 0.33% / 66.2 mW
   * - port skew, sign-off, at most 58.8 ps
     - 25.0 ps
     - 9.0 ps at SS
   * - register clock spread (own script), SS / FF
     - 30.3 / 35.1 ps
     - 20.6 / 17.7 ps; the SRAMs' mean 13.5 ps ahead of the registers' at
       SS
   * - mean clock arrival of the views, SS / TT / FF
     - 197.6 / 148.7 / 121.5 ps
     - 198.8 / 149.6 / 122.3 ps

Weak points and what was not checked
------------------------------------

* Hold at FF fell from +9.1 to +3.3 ps, on input-port paths whose
  capturing registers sit 11.7 ps after the mean clock arrival that the
  port budgets count from. The flow repairs hold to 12 ps past the
  uncertainty, and routing took 7 ps of it. The B0 change, with 5 ps more
  uncertainty, repairs these paths (part_eco_07).
* The router leaves the same three M4 spacing markers as part_route_10,
  along supply straps over the macros; sign-off's drc passes.
* The 40 um span was set from this placement (SRAM buffers at 18, 27, 64,
  72 and 109 um on the worst net); it is not derived from a wire model.
