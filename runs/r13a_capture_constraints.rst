r13a: scan capture constraints on the r12 layouts
=================================================

The locked limits now ask for a fourth mode, capture, at both levels. In
capture the test controller advances its counter on every second clk_core
edge, so each group's phase has a 10 ns period and the groups capture
2.5 ns apart, in the order 0, 1, 2, 3. Unlike shift, capture times the
functional D and clock-gate enable paths, within groups and between them.

What changed
------------

- ``constraints/lltlb_top/capture.sdc`` holds test_mode at 1 and scan_en at
  0, and takes its clocks from ``clocks_capture.sdc``: clk_core at 1.25 ns
  and clk_shift0 to clk_shift3 generated on the group muxes' phase inputs
  with the edges 1 9 17, 5 13 21, 9 17 25 and 13 21 29. The D and ENA
  checks stay on.
- The shift port budgets became ``phase_ports.sdc``, which takes 20% of
  either mode's phase period, so capture gives every port 2 ns outside on
  the phase of the group that holds its registers.
- Setup from scan_in and to scan_out is false in capture, as in function
  and BIST, since scan_en is low. Hold stays.
- bist_start's bound moved from ``async_inputs.sdc`` to ``bist_start.sdc``,
  which function, BIST, capture and the flow read. Its synchronizer's first
  stage is a scan flop, so in shift the pin reaches no timed register, and
  shift now gives it group 0's budget like test_mode and scan_en. The
  resets keep their bound in every mode, since their synchronizers are
  unscanned and keep their reset pins in test mode.
- ``constraints/lltlb_slice/capture.sdc`` times the slice on clk_shift at
  10 ns with test_mode high and scan_en low.
- Both sign-off configurations list the mode, and the top's crossing
  entries for the resets in test mode and for the scan inputs cover it.

``flow.sdc`` keeps its shift phases. Paths between groups get at least
2.5 ns in capture, which the functional repair at 1.176 ns covers.

No constraint file finds a port's buffer by cell name any longer. The
asynchronous bounds start at the ports since r12, and the scan input walk
in ``scan_ports_capture.sdc`` follows nets and pins.

What was run
------------

Sign-off timing checks on the r12 layouts (netlists, SPEF and the slice's
views), with the slice's r12 report beside them. The top's four-mode run
takes over two hours at three threads, so the top ran with a copy of its
configuration that lists the capture mode alone:

::

    signoff run <copy with capture alone> -j 3 --only sdc,constrained,exceptions,slack,clocks
    signoff run signoff/lltlb_slice.toml -j 3 --only sdc,constrained,exceptions,slack

The r12 netlist still has the old counter, which advances on every
clk_core edge. The capture clocks are defined by the SDC, so the timing
of the capture paths is that of the new scheme.

Top, capture mode
-----------------

::

    PASS  slack        21 of 21 items passed
            pass recovery/capture/SS: 0.33283 ns (at least 0), rst_core_n to column_reset[3].u_core_reset_sync/stage2$_DFF_PN0_/RESETN
            pass setup/capture/SS: 0.88123 ns (at least 0), bist_start to u_ctrl.u_bist.u_start_sync/stage1$_SDFF_PP0_/D
            pass hold/capture/SS: 0.03487 ns (at least 0), ahb_hsize[2] to u_ctrl.u_fabric.state[0]$_DFFE_PP_/D
            pass hold/capture/FF: 0.006242 ns (at least 0), ahb_haddr[3] to u_ctrl.u_fabric.pending_index[1]$_DFFE_PP_/D
    PASS  exceptions   3 of 3 items passed
            pass reasons: 0 of 8 exceptions have no reason
            pass paths: 0 of 8 exceptions match no path in any mode
    PASS  sdc          read, no_help, derate, period, uncertainty, input_delay,
                       output_delay, driver, load and limits of capture hold at 3 corners
    PASS  clocks       tree, slew and port skew of capture (worst 37.4 ps, at most 500)
    PASS  constrained  endpoints, clock, loops, generated_clocks and crossings of capture

The worst register-to-register setup is +1.153 ns at SS (+1.761 ns at
FF), from u_column_fifo3 in group 3 to u_egress0 in group 0, which is the
2.5 ns path from group 3's last shift edge to group 0's first capture edge.
The closest hold is on the AHB-Lite inputs into the fabric flops, whose
clock arrives after the mean of phase 0: +6.2 ps at FF.

The run failed other items, all of which come from the copied configuration
that has no function, shift or BIST mode: the period target on clk_core and
clk_fabric, the limits that name the missing modes, the pending rows of the
shift and functional misses, clk_fabric without an input delay (no clock
drives that port in test mode, as in shift), the scan inputs cut in every
mode and scan_en held in every mode.

Slice
-----

::

    PASS  slack        72 of 72 items passed
            pass setup/capture/SS: 1.6508 ns (at least 0), fill_data[84] to fill_data_q[84]$_DFF_P_/D
            pass hold/capture/FF: 0.003706 ns (at least 0), inv_data[44] to inv_data_q[44]$_DFF_P_/D
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          38 of 38 items passed
    SIGNOFF PARTIAL lltlb_slice (not signed off): 4 passed

The slice does not read test_mode, so capture times its functional paths
at 10 ns with the ports' shares of that period. Its hold is the functional
hold (+26.1 ps at SS, +3.7 ps at FF). The other three modes are unchanged
from r12.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13a
   * - modes timed at the top / the slice
     - func, shift, bist
     - func, shift, bist, capture
   * - capture setup slack, slice, SS / FF
     - not timed
     - +1.651 / +1.748 ns
   * - capture hold slack, slice, SS / FF
     - not timed
     - +26.1 / +3.7 ps
   * - capture setup slack, top, SS / FF
     - not timed
     - +0.333 / +0.655 ns
   * - capture setup slack between registers, top, SS / FF
     - not timed
     - +1.153 / +1.761 ns
   * - capture hold slack, top, SS / FF
     - not timed
     - +34.9 / +6.2 ps
   * - shift-mode input delay of bist_start (top)
     - -0.052 ns (fail)
     - group 0's budget, not yet run

What was not checked
--------------------

A session of the static timer on the r12 top at SS (no sign-off) read
``shift.sdc`` and found no timed path from bist_start, with its input delay
at 1.0 ns from phase 0's reference pin (mean arrival 0.934 ns), the budget
of the other group 0 inputs.

The top's function, shift and BIST modes did not run with these
constraints, so the shift-mode fix of bist_start and the pending row that
it should clear are untested by sign-off. The crossings check, which reads
the new crossing entries, did not run. The own flat timing check and the
hand-off list the modes func, shift and bist alone.
