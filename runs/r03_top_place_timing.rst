r03: top placement and the per-column registers
===============================================

The first full placement of the top (RTL of 63a8247, the slice as the early
timing view of its placed database, chain limit raised in a scratch settings
file) missed setup at SS by 467 ps at placement and 354 ps on global-route
wires. The worst paths crossed the strip without a register:

- the sequencer's invalidation bus to slices 3 and 7, -256 ps over 550 to 690 um;
- ``u_ctrl`` control to far slices (``slice_inject_*``, ``bist_run``), -144 ps, and slice status back, -141 ps;
- the core reset synchronizer at the west end to every gated valid and ready output;
- ``test_mode`` to ``ahb_hreadyout`` with a negative budget in the flow constraints, which made synthesis relax the whole core clock and build the saturating counters as ripple chains;
- scan pins timed at 850 MHz in the flow.

Fixes, in f34da87 and the two constraint commits before it: one register per
column on the invalidation broadcast and on control and status, a core reset
synchronizer per column, registered one-hot heads in the ingress and the
column FIFOs, the port enable registered per column, a carry split in the
counters, test_mode left untimed in the flow constraints (the sign-off modes
hold it by case analysis), and the scan pins timed on the shift phases.

.. list-table::
   :header-rows: 1

   * - RTL
     - placement WNS, ps
     - placement TNS, ps
     - global route WNS, ps
     - global route TNS, ps
     - top cells
   * - 63a8247
     - -467.0
     - -118,240
     - -353.9
     - -86,118
     - 25,742
   * - f34da87
     - -258.7
     - -792
     - -73.4
     - -142
     - 27,667

After the change every failing path on global-route wires starts at
``scan_en`` (timed at 850 MHz in that run, since fixed in the flow
constraints) or ``rst_core_n`` (a recovery check into column 3's new
synchronizer, -34 ps over 517 um). Global routing had no overflow in either
run. Not checked: the clock tree, routing, hold, the fast corner.
