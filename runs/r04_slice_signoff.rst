r04: first whole sign-off of the routed slice
=============================================

The slice was routed and filled by the flow of 30b52cf on the RTL of
ae16adb (21 table entries, 14 chains), and ``signoff run
signoff/lltlb_slice.toml`` ran on it in all three modes at SS, TT and FF.
The bench, gate simulation, equivalence, rtl, structure, crossings, timing,
layout, power, IR, DRC and LVS checks passed. Three failed.

Lines from the report::

    PASS  slack        54 of 54 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          ... 18626 markers lie in 11 rules that stock blocks break too, and are not judged
    ERROR coverage     run test=bist of lltlb_tb does not pass: BENCH FAIL ... STATUS 0000000c after BIST: expected done, not busy
    FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       (no runs/signoff.csv yet)
    SIGNOFF FAIL lltlb_slice (not signed off): 25 passed; failed: coverage, mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +1.1 ps
   * - hold slack, worst mode and corner
     - +2.7 ps
   * - synthesized cells
     - 26,250
   * - die area
     - 19,256 um2 (156.06 x 123.39 um)
   * - power, workload run at SS
     - 25.7 mW (SRAM power an estimate)
   * - flow's routed utilization
     - 59.2%

Causes and what followed:

- The coverage build of the bist run read STATUS on the rise of ``bist_done`` and found BIST still busy. The controller raised the pin at the capture of the results, two cycles before it left its release state. The pin now rises as busy falls (commit after this run). The plain bench run passed, so the bench's timing was on the edge of the fault and the coverage build moved it.
- Five of thirty mutants over all modules survived (the PLRU read state, the fill way choice, the clear-slot compare, a waiter clock-gate enable and a walk key bit), and more among the control mutants. They need better tests, and stay as misses until then.
- runs/signoff.csv is written only by a recorded run, which waits until the rest passes.

The IR check ran with the slice's own supply pins as ideal sources, so its
figure is the slice's share only. The routed utilization of 59.2% is over
the specification's 53%, and the outline is to be fixed from it at RTL
freeze. Hold margin inside the slice is small (+2.7 ps) against the 4 to 6
ps that flat timing is expected to lose.
