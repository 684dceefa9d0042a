r11: whole sign-off of both levels on the layouts of e0279dd
=============================================================

``SIGNOFF_JOBS=6 make signoff`` ran end to end on the layouts of commit
e0279dd (the slice and the top with 1.9 um M9 straps at a 6 um pair pitch),
from 08:51 to 13:37: the slice in all three modes, the slice's shift-power
IR run, the top in all three modes, the top's shift-power IR run, the
project's own checks and the hand-off set. It decided the fixes of run r12.

Slice: SIGNOFF PASS
-------------------

::

    SIGNOFF PASS lltlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lltlb_slice-shift (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - r11
   * - setup slack, worst mode and corner (func, SS)
     - +1.05 ps
   * - hold slack, worst mode and corner (FF)
     - +3.7 ps
   * - power at the functional workload / shift workload
     - 25.90 mW / 9.19 mW
   * - static IR drop, functional / shift (limit 0.6%)
     - 0.345% / 0.113%
   * - routed utilization (limit 53%)
     - 52.9%
   * - clock skew, insertion delay, worst clock-pin slew
     - 26.8 ps, 254.5 ps, 30.7 ps
   * - mutants caught, all modules / control
     - 100% / 95%
   * - placed cells, die area
     - 35,497, 21,557.9 um2

The shift run is PARTIAL by design: it runs only the power and IR checks
under the shift workload (``--only power,ir``).

Top: SIGNOFF FAIL
-----------------

::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer17261/A 0.3578 ns (at most 0.32), rebuffer17244/A 0.3572 ns (at most 0.32)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/lltlb_top/async_inputs.sdc:36
    FAIL  constrained  23 of 26 items passed
            fail crossings/func: clk_core to clk_fabric: no bound on the paths to u_ctrl.u_fabric.state[1]$_DFFE_PP_/SI, u_test_ctrl.u_fabric_reset_sync/stage1$_DFF_PN0_/RESETN and 1 more
            fail inputs: 3 inputs are cut in every mode (give an asynchronous one a set_max_delay): bist_start, rst_core_n, rst_fabric_n
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5895 % (at most 1.8), 16.3 mV at u_slice1 (263.574, 110.643)
            fail drop/VSS: 2.6894 % (at most 1.8), 16.9 mV at u_slice3 (615.222, 110.353)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lltlb_top: run once with --record, and commit it
    SIGNOFF FAIL lltlb_top (not signed off): 25 passed; failed: electrical, constrained, exceptions, record; open: ir

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row lltlb_top:ir: remove the row
    SIGNOFF FAIL lltlb_top-shift (not signed off): 1 passed; failed: ir

The other 25 checks passed, among them slack (63 items; setup +14.8 ps,
hold +13.7 ps), clocks (30), drc (3; 512 of 2556 windows drawn), lvs (7,
traced to the cells' pins), routing (6), gatesim (24), crossings (13) and
power (216.64 mW at the functional workload; 11.89 mW in shift).

Causes
------

- Slew. Both pins are inputs of long nets (about 140 um) driven by a BUFx2.
  The flow's extraction reads 0.301 ns there, sign-off's 0.358 ns: read with
  sign-off's SPEF in the same timer, the pins show sign-off's figure, and
  sign-off gives the cuts a resistance that the flow's extraction does not.
  The flow's post-route checks therefore saw no miss.
- Asynchronous inputs. The bound started at each port's buffer input, which
  the timer does not take as a start point (STA-1554 in sign-off's log), so
  the three ports counted as cut, and the hold false path from the ports
  matched no path that sign-off counts.
- Crossings. ``rst_fabric_n`` was timed on clk_core and reaches the fabric's
  reset synchronizer, whose first stage the pin-buffer bound did not cover;
  ``scan_in[112]`` starts the chain whose first registers are clk_fabric
  registers, and its setup false path removed the crossing bound.
- Record. The top had no row in ``runs/signoff.csv``.
- IR in shift mode. The pending row ``lltlb_top:ir`` names the file's name,
  which covers its shift variant too, where the drop passes.

Own checks (all PASS)
---------------------

::

    CHECK XPROP rtl PASS: simulation passed
    CHECK XPROP netlist PASS: simulation passed
    CHECK SCAN slice PASS: level slice: 14 chains, lengths 581 582 582 582 581 582 582 582 582 581 582 582 582 582, 15 loads of 582 shifts; every chain shifted and every cell in place
    CHECK SCAN top PASS: level top: 132 chains, longest 582, 19 loads of 582 shifts; every chain shifted and every cell in place
    CHECK BIST slice PASS: simulation passed, 4 macros
    CHECK BIST top PASS: simulation passed, 32 macros
    CHECK SHIFT EDGES top PASS: every pair of groups at least 1000 ps apart
        closest edges: group 1 and group 2, 1061 ps apart (SS); group 2 and group 3, 1129 ps apart (FF)
    CHECK FLAT TIMING PASS: setup and hold met in func shift bist at SS FF
        func SS setup +25.3 ps, hold +35.2 ps; func FF hold +15.0 ps
    CHECK TARGETS PASS: stage final: every target met
        slice utilization 52.9%, widest top channel 10.53 um, SLVT share of the block 4.7%
    HANDOFF PASS: 25 files and their IR notes in build/handoff

The flat timing's port budgets count from registers that it picks itself,
so its setup figures at the ports are not comparable with sign-off's.
