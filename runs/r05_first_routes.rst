r05: first routes of both levels
================================

The flow of 30b52cf took the slice (RTL of ae16adb) and then the top (RTL of
f34da87, on the slice's final views) through clock tree, routing and fill to
GDS. Detailed routing was clean at both levels: no DRC marker from the
router's check, no wiring fault, and no antenna rule in the kit. The figures
are the flow's own reports on extracted wires, not sign-off's.

.. list-table::
   :header-rows: 1

   * - level, stage
     - SS setup WNS / TNS, ps
     - SS hold, ps
     - FF setup, ps
     - FF hold, ps
     - cells
     - utilization
   * - slice, after the tree
     - 0 / 0
     - +30.0
     - +97.7
     - +4.5
     - 33,850
     - 58.4%
   * - slice, routed and filled
     - -1.7 / -2.5
     - +32.4
     - +98.6
     - +4.2
     - 35,640
     - 59.2%
   * - top, after the tree
     - -306 / -2,338
     - +19.4
     - +76.4
     - +15.0
     - 51,243
     - 73.5%
   * - top, routed and filled
     - -275 / -1,473
     - +41.8
     - +109.0
     - +16.8
     - 73,774
     - 74.4%

Causes:

- The slice's one miss (``rsp_credit`` into its pin register) sits between setup and its four hold buffers, because 5% OCV on the port registers' 280 ps of clock latency costs about 44 ps of hold against a zero minimum input delay. The ECO stage could not move it. Sign-off timing of the same layout passed (r04).
- The top ran with the tool's own clock tree, not the planned H-tree: clk_core latency 459 to 761 ps and 302 ps of skew, the shift phases spread by about 500 ps at the flops, far outside the 0.25 ns that the shift edge rule leaves. Repair at global route added about 19,000 cells, mostly hold buffers against that skew.
- The top's worst path (-275 ps) is the ``rst_core_n`` bound: the port's input delay counts from a reference pin about 805 ps late, and the bound's ``-ignore_clock_latency`` does not remove it. The worst functional path is -24.5 ps at ``core7_req_data[1]``.

Next: the H-tree with matched phase trees and per-group trees, the bound on the asynchronous inputs, then route again.
