r15c: the top's placed netlist proved equal to its RTL
======================================================

Until now only the slice had a proof from its RTL to a layout netlist; the
top's synthesized logic (crossbars, sequencer, walk and fill ports, AHB-Lite
slave, test controller) was compared with its RTL by simulation alone. We
added ``make equiv-top`` (commits 0db6299 and 25eb9ca) and ran it on the
placed top of run r14 (commit 52e63b8; the RTL has not changed since), in a
build folder of its own with the synthesis and placement copied in, on 4
threads.

The job lists ``clk_core`` and ``clk_fabric``, holds ``scan_en`` at 0, takes
``scan_out`` off both sides, and compares each of the eight slices at its
pins as a black box. ``test_mode`` is free, so capture with the shift phases
as group clocks is inside the proof. With the equivalence tool's guard on
clock and reset pulses the proof ended without an answer, with ``test_mode``
free or held at 0, so the top's job runs with that guard off.

.. list-table::
   :header-rows: 1

   * - netlist
     - guard
     - result
     - time
   * - placed top
     - off
     - equivalent (3,472 points: 646 outputs, 2,472 slice pins, 354 register inputs)
     - 9 s, 1.3 GB
   * - placed top, one AND2x2 made an OR2x2
     - off
     - differs at ``core4_req_ready``
     - 2 min
   * - placed top, the OR3x1 ahead of the shift-phase pacing flop made an AND3x1
     - off
     - differs at ``u_slice0.clk`` (seen in test mode only)
     - 52 s
   * - placed top
     - on
     - no answer
     - 13 min
   * - placed top, ``test_mode`` held at 0
     - on
     - no answer
     - 9 min

The slice's proof was run again with the changed script on r14's placed
slice and passed as before (9 s).

What the proof leaves out:

- glitches on clocks and resets, the clock muxes' switching, and the
  crossings between ``clk_core`` and ``clk_fabric`` (guard off)
- shift, since ``scan_en`` is held at 0
- the top's own chains and the wires from the slices' scan outputs to the
  ports, since ``scan_out`` is taken off whole
- FIFO reads past the last entry in ``u_column_fifo0`` to ``7`` and
  ``u_order_fifo``, which the reference gives as unknown, so any value
  passes there
- 144 registers of the RTL that no port depends on and that have no partner
  in the netlist

The routed and final netlists of the top were not run through the proof;
sign-off proves each of them equal to the synthesized netlist. ``equiv-top``
is not part of CI, which does not place the top.
