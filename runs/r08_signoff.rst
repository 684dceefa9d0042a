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

The top's run had not ended when this record was written; the lines below
are the checks that had reported. Passed: lock, size, structure, design,
equiv, rtl, bench, coverage, crossings, gatesim, placement, LVS, grid, power,
macros, parasitics, corners. Failed::

    FAIL  mutants      nothing fails under the pending row lltlb_top:mutants: remove the row
    FAIL  electrical   slew/func/SS: 4 pins over; worst rebuffer29915/A 0.3518 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: core4_req_data[0], core6_req_data[0], core6_req_data[1]
    FAIL  slack        setup/func/SS: -0.731 ns, scan_in[109] to u_slice7/scan_in[11]; 60 of 24434 endpoints miss
                       output_setup/func/SS: -0.331 ns, u_slice3/scan_out[8] to scan_out[50]
                       setup/func/FF: -0.033 ns, scan_in[112] to u_ctrl.u_fabric.state[0]/SI

- The mutant check caught 27 of 30 over all modules and 14 of 20 in control logic, which meets both bars; it failed only on a pending row that the run read before the row was removed.
- Every failing setup path in function mode starts at a scan input or ends at a scan output. The scan ports are held to 20% of the 850 MHz period in function mode, and case analysis on ``scan_en`` does not cut the scan flops' SI arcs or the slices' scan pins in their timing views. Functional paths meet. The fix is a written exception on the scan ports in function and BIST mode, with the case analysis as its proof, or an SI arc disabled in those modes; it was not made in this session.
- The slew misses sit in the walk chain's source buffers of column 1, and the three core data ports had their buffers taken by repair.

Two more failed as the run went on::

    FAIL  ir   drop/VDD: power.sources: ['M9', 329.156, 25.0] lies on no wire of VDD
               drop/VSS: 2.6471 % (at most 1.8), 16.7 mV at u_slice4 (87.75, 250.753)
    FAIL  drc  rule/M7.W.2: 813 of 'Max. horizontal width of M7 : 640nm'
               rule/V6.S.1-2-3: 43462 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)

- The bump feed points in the top's configuration were copied from the grid of the first outline (664 um wide). After the outline was fixed at 702.54 um they no longer all lie on the M9 straps, so VDD was not judged and VSS is fed from misplaced points. They must be written again from the frozen grid.
- The V6 markers are pdngen's via arrays between the M6 and M7 straps, which need ``add_pdn_connect -cut_pitch``; the M7 width markers are in the same grid.

Not finished when the session's time ran out: timing's clocks, sdc,
constrained and exceptions checks and the levels check.
