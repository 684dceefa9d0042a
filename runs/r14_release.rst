r14: release run, one make signoff from a clean clone
=====================================================

Commit 52e63b8 was cloned into a fresh folder and built from nothing with

::

    SIGNOFF_RELEASE=slice SIGNOFF_RECORD=top SIGNOFF_JOBS=7 make -j3 signoff HANDOFF_RECORD=r14

which laid out both levels (synthesis to GDS and views in 6 minutes at 8
threads), ran the slice's two sign-off runs with the release bars, the top's
functional-power run with ``--record``, the top's shift-power power and IR
run, the own checks, the flat IR analysis and the hand-off, all from the one
invocation, from 04:15 to 08:34 UTC. The final DEF, netlist and GDS of both
levels, the top's SPEF and the slice's SS Liberty were compared with run r13's
and are byte-identical (other files were not compared), so the layout pictures
are unchanged in their pixels; they were renewed from this build.

A release run of the top can't write the record, and the top's record in
``runs/signoff.csv`` was still r12's, so the top's functional-power run wrote
it here. The top's release run (``signoff run signoff/lltlb_top.toml -j 6
--release``, into ``build/signoff/lltlb_top-release`` of the same build)
started at 05:06 beside it, five minutes after the recording run, so that its
record check, which comes last, would compare with the record that this build
wrote. It did not get there: at 05:37, after 8 checks had passed (size,
structure, design, equiv, rtl, placement, bench, coverage), the kernel ended
it for memory (its process held 17 GB, beside the recording run and the
own checks' flat timing at 11 GB). Its OOM score had been raised before,
so that the recording run was spared. The top's release run is therefore
still to be run, alone, on this commit with this record.

A first attempt with ``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1`` (commit edd58c1)
stopped at once: sign-off refuses a release run that writes the record. The
wrapper now takes the level for each (commit 52e63b8).

Verdicts
--------

::

    SIGNOFF PASS lltlb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_slice-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_top-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL lltlb_top-shift (not signed off): 2 passed; not run: lock, design, ... (power and ir only)
    (top release run: killed for memory after 8 checks passed; no verdict)
    CHECK OWN PASS
    CHECK IR FLAT PASS: func shift
    HANDOFF FAIL: the inputs named above are missing, empty or stale, or a read-back failed
    SIGNOFF STEPS FAILED: hand-off

Both slice runs applied the release bars (every check, nothing open, figures
against the record). ``lock`` is not applicable in a clone outside the project
folder; ``signoff lock`` in the project folder, run beside this run, printed
``LOCK PASS`` (0 of 2 locked files missing or changed). The top's
shift-power run judges power and IR alone: its timing of every mode is the
functional-power run's, since the power variant changes only the workload.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack, worst mode and corner
     - +1.0 ps (func and BIST, SS)
     - +22.5 ps (func and BIST, SS), ``core5_req_data[13]`` to ``u_ingress5.head_request_q[5]``
   * - hold slack, worst
     - +3.7 ps (FF)
     - +14.8 ps (capture, FF), ``ahb_hwdata[1]`` to ``u_ctrl.u_fabric.held_wdata[1]``
   * - capture mode, setup SS / hold FF
     - +1,651 ps / +3.7 ps
     - +866 ps setup, +375 ps recovery / +14.8 ps
   * - port skew (SS), clock-pin slew (TT)
     - 14.7 ps, 30.7 ps
     - 26.3 ps against 58.8 ps (0 of 3,613 port registers over), 46.3 ps
   * - exceptions, excepted and timed endpoints
     - 9, 0, 68,258
     - 22, 1,090, 88,934
   * - power, functional / shift workload
     - 25.90 / 9.19 mW
     - 216.7 / 85.2 mW
   * - static IR drop, functional (VDD, VSS)
     - 0.34%, 0.31% (limit 0.6%)
     - 1.30%, 1.39% (limit 1.8%)
   * - static IR drop, shift (VDD, VSS)
     - 0.11%, 0.09%
     - 0.46%, 0.50%
   * - flat IR at 1.25 times, function / shift (worst rail)
     -
     - 2.42% / 0.65% (limit 3%)
   * - mutants caught, all / control
     - 100% / 95%
     - 93% / 80% (survivors 3, 6, 93, 101, 103, 109)
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 97.9% / 97.6%
   * - DRC
     - 0 judged (45 of 221 windows)
     - 0 judged (512 of 2,556 windows)
   * - placed cells, die area
     - 35,497, 21,557.9 um2
     - 64,975, 246,781.2 um2
   * - run time at 7 jobs
     - 41 min (func), 45 min (shift)
     - 3 h 21 min (func), 33 min (shift power and IR)

The bench figures that sign-off read (top run): hit latency 9 cycles, hit
throughput on uniformly interleaved traffic 8,000 lookups per kcycle, random
slice choices 4,961 per kcycle. The own checks took 1 hour 43 minutes beside
the sign-off runs; flat timing: setup +27.2 ps (func and BIST at SS), hold
+11.1 ps (capture at FF); shift edges 1,070 ps SS and 1,142 ps FF, capture
2,320 ps, changes of ``scan_en`` 2,361 ps; BIST 5,419 cycles from
``bist_start``.

The top's record in ``runs/signoff.csv`` moved from r12's to this run's:
cell area 9,407 to 9,014 um2, exceptions 16 to 22, excepted endpoints 800
to 1,090 and timed endpoints 63,971 to 88,934 (r13 added the capture mode and
its constraints), setup slack +10.2 to +22.5 ps, hold slack +16.4 to +14.8 ps,
synthesized cells 27,678 to 27,974 (r13 changed the test controller and the
AHB-Lite slave). The causes in brackets were not traced figure by figure.

Excerpts
--------

The top's functional-power run, each check with its time from the start:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 142 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  bench        16 of 16 items passed, 1104 s
    PASS  coverage     3 of 3 items passed, 1507 s
    PASS  gatesim      24 of 24 items passed, 1610 s
    PASS  placement    4 of 4 items passed, 1648 s
    PASS  mutants      2 of 2 items passed, 2168 s
    PASS  lvs          7 of 7 items passed, 3158 s
    PASS  grid         7 of 7 items passed, 4154 s
    PASS  macros       7 of 7 items passed, 4964 s
    PASS  crossings    15 of 15 items passed, 5806 s
    PASS  parasitics   3 of 3 items passed, 6078 s
    PASS  electrical   25 of 25 items passed, 6078 s
    PASS  slack        84 of 84 items passed, 6080 s
    PASS  corners      17 of 17 items passed, 6080 s
    PASS  drc          3 of 3 items passed, 7011 s
    PASS  power        4 of 4 items passed, 7387 s
    PASS  ir           2 of 2 items passed, 10377 s
    PASS  clocks       44 of 44 items passed, 11769 s
    PASS  constrained  33 of 33 items passed, 11769 s
    PASS  exceptions   3 of 3 items passed, 11769 s
    PASS  sdc          43 of 43 items passed, 11771 s
    PASS  routing      6 of 6 items passed, 12000 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lltlb_top-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat IR (own check, 1.25 times each workload's power, fed at the bumps)::

    func VDD: 2.384% (15.02 mV) at (693.516, 350.106) on M4 of u_slice7, at most 3.0%: PASS
        top, down to the slices' M6 pins: 2.121% at (693.516, 346.497) of u_slice7; strip and channels 1.936%
        slice, from its M6 pins: 0.420%
    func VSS: 2.416% (15.22 mV) at (617.724, 350.490) on M4 of u_slice7, at most 3.0%: PASS
    shift VDD: 0.645% (4.06 mV) at (263.304, 12.960) on M1 of top, at most 3.0%: PASS
    shift VSS: 0.576% (3.63 mV) at (352.566, 35.370) on M1 of top, at most 3.0%: PASS

Hand-off: every file of the set was gathered and every read-back but one
passed; the model timing check at SS failed, so the manifest, which waits for
all of them, was not written, and ``make signoff`` ended on the failed
hand-off step::

    CHECK VIEWS PASS: ports of lltlb_slice: 484 ports with their directions in the abstract and 2 timing views, supply pins VDD, VSS
    CHECK VIEWS PASS: corners of lltlb_slice: 358 delay arcs and clock limits faster at FF on every entry, slow to fast 1.43 to 2.67 (median 1.71)
    CHECK VIEWS PASS: corners of lltlb_top: 1568 delay arcs and clock limits faster at FF on every entry, slow to fast 1.27 to 2.43 (median 1.73)
    CHECK VIEWS PASS: ports of lltlb_top: 1755 ports with their directions in the abstract and 2 timing views, supply pins VDD, VSS
    CHECK VIEWS PASS: GDS of lltlb_top: 8 placements of lltlb_slice, drawn with 370984 shapes and 778196 instances
      walk_req_data[20] hold: 928.1 ps flat, 908.2 ps in the model (-19.9 ps)
      ... and 74 more, all walk_req_data hold
    CHECK VIEWS FAIL: model timing at SS: 75 ports beyond 15.0 ps of flat timing (setup on 1429 ports, worst -9.0 ps at ahb_haddr[3], hold on 1692 ports, worst -19.9 ps at walk_req_data[20]; ...)
    CHECK VIEWS PASS: model timing at FF within 15.0 ps of flat timing: setup on 1429 ports, worst -5.2 ps at ahb_hready, hold on 1692 ports, worst -10.7 ps at walk_req_data[62]
    lltlb_top VDD, func mode: worst drop 8.20 mV     (sign-off IR maps; slice 2.17 mV)
    lltlb_top VSS, func mode: worst drop 8.76 mV
    lltlb_top VDD, shift mode: worst drop 2.92 mV
    lltlb_top VSS, shift mode: worst drop 3.12 mV

In the view, the hold of the ``walk_req_data`` outputs is 15.5 to 19.9 ps
lower than in flat timing, while their setup agrees within 0.5 ps: the view's
earliest clock to output is earlier than flat timing finds it, so the view is
pessimistic there, on about 900 ps of hold margin. The views are
byte-identical to those written on r13's layout, where the check was not run;
r12's agreed within 10.2 ps. A lead read but not tested: the views' SDC
sources the derates, and the check derates the model once more on the view
that its arcs hold none, although setup agreeing within 0.5 ps argues against
a plain double derate. The cause is not found, and the check and its
15 ps bound stay as they are: the miss stands in ``signoff/pending`` as the
project's own row ``handoff:model_timing:SS``.

What this run did not do
------------------------

- The top's release run did not finish (above); the release bars were
  applied to the slice alone.
- The top's shift-power run is partial (power and IR), as in r12 and r13.
- ``lock`` was compared in the project folder, not by the runs.
- The hand-off failed its model timing read-back at SS (above), so it has
  no manifest from this run.
- The hand-off's model timing check compares the top's views with flat timing
  on the flow's extraction; with sign-off's extraction they differed by up to
  104 ps of hold in r12, which is not explained.
