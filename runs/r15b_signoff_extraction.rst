r15b: flat timing and the views on sign-off's extraction
=========================================================

The integration notes carried an open item from run r12: flat timing with
sign-off's extraction (the SPEF of the hand-off) differed from the timing
views by up to 50 ps of setup and 104 ps of hold at SS on ports into the
slices, while the views matched flat timing on the router's extraction.
We ran the own flat timing check (``scripts/check_flat_timing.tcl``, both
netlists, every slice copy) on r14's layout (commit 52e63b8) with the
hand-off's SPEF files in place of the router's, then the hand-off's
model-timing comparison against the same flat timing, first with the views
of r15a and then with views written on sign-off's extraction.

Flat timing, every mode
-----------------------

Worst slack in ps, sign-off's extraction against the router's (the own
check of r14):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst hold path
   * - func SS
     - +22.5 (+27.2)
     - +24.1 (+31.1)
     - ``core6_req_data[36]`` to ``u_ingress6.u_inv_queue.entry1[34]``
   * - func FF
     - +233.3 (+234.3)
     - +14.9 (+15.0)
     - scan path inside each slice, ``u_walk.walk_data[22]`` to ``[15]``
   * - bist SS / FF
     - +22.5 / +233.3
     - +24.1 / +14.9
     - as func
   * - shift SS / FF
     - +375.2 / +700.2
     - +35.5 / +14.9
     - scan paths inside the slices
   * - capture SS / FF
     - +375.2 / +700.2 (+386.3 / +707.8)
     - +35.5 / +14.8 (+35.2 / +11.1)
     - ``ahb_hwdata[1]`` to ``u_ctrl.u_fabric.held_wdata[1]`` at FF

Every mode meets setup and hold at both corners. The worst setup (+22.531
ps, ``core5_req_data[13]``) and the worst hold (+14.752 ps, capture at FF)
are exactly sign-off's figures of run r14, so sign-off's timing is flat
timing on this extraction. Each run took 6 to 16 minutes and up to 11.9 GB.

The views against it
--------------------

::

    views of r15a (router's extraction), against flat timing on sign-off's:
    CHECK VIEWS FAIL: model timing at SS: 1433 ports beyond 15.0 ps of flat timing (setup on
      1429 ports, worst -49.7 ps at core0_req_data[34], hold on 1692 ports, worst +104.3 ps
      at scan_in[54]; ...)

    slice and top views written on sign-off's extraction (SS):
    CHECK VIEWS PASS: model timing at SS within 15.0 ps of flat timing: setup on 1429 ports,
      worst -1.3 ps at core7_rsp_data[28], hold on 1692 ports, worst +2.5 ps at scan_out[101]

So the gap of r12 is the difference between the two extractions, not an
error in the views. A view on the router's extraction read 104 ps more hold
at ``scan_in[54]`` than sign-off would, which is the unsafe side for the
chip. The hand-off now writes the views of both levels, and counts the mode
SDCs' port budgets, on sign-off's extraction, and compares the view with
flat timing on the same SPEF files (commit 58c4f25). The flow's own final
views of the slice, which the top's layout and sign-off read, are unchanged.

Not run: the FF comparison of the probe views (the hand-off of record runs
both corners), and the flat timing of the slice alone on sign-off's
extraction (sign-off times it).
