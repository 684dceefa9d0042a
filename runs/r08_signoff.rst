r08: whole sign-off of both levels on the frozen outline
========================================================

The flow of 26afa99 rebuilt both levels from the frozen RTL (9f924ba), and
``signoff run --record`` ran on the slice and on the top in all three modes
at SS, TT and FF, with the bench of twelve runs.

Slice
-----

::

    PASS  slack        54 of 54 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      ...
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN lltlb_slice (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (first outline)
     - r08 (frozen outline)
   * - setup slack, worst mode and corner
     - +1.1 ps
     - +2.8 ps
   * - hold slack, worst mode and corner
     - +2.7 ps
     - +4.5 ps
   * - routed utilization
     - 59.2%
     - 53.1%
   * - die area
     - 19,256 um2
     - 21,558 um2
   * - static IR drop at the workload (slice pins as ideal sources)
     - 0.47%
     - 0.31%
   * - power at the workload (SRAM power an estimate)
     - 25.7 mW
     - 26.0 mW
   * - clock skew, latency, worst clock-pin slew
     - 21 ps, 256 ps, 32 ps
     - 24 ps, 251 ps, 30 ps
   * - mutants caught, all modules / control
     - 83.3% / not recorded
     - 83.3% / 85.0%

The one open item is the mutant bar over all modules (25 of 30, 26 needed).
The five survivors are the clear-slot compare (``compare_op == OP_CLEAR``),
a PLRU read state bit stuck at 1, a waiter clock-gate enable of one table
entry, the fill's way choice for way 2 and one key bit of the walk request of
entry 12. The bench was sharpened in this session against the top's draw,
which now passes; the slice's draw is still short by one.

Top
---

See the top section added below when its run ends.
