r15: the top's release run and the hand-off of record
=====================================================

Run r14 left two things between the design and release 1.0: the top's
sign-off run with the release bars, which had been killed for memory beside
the run that wrote its record, and the hand-off's SS model-timing read-back.
Both were done on r14's build, in the clean clone of commit 52e63b8 that
r14 built from nothing.

Release run
-----------

::

    signoff run signoff/lltlb_top.toml -j 6 --release

ran alone on that clone, with the record that r14 wrote (committed in
8b7fe50), from 09:46 to 13:17 UTC (3 h 30 min; the clock audits, one session
a mode, took 1 h 28 min of it). Its peak was 12.8 GB. It wrote into
``build/signoff/lltlb_top-func`` of the same build, in place of r14's
recording run, whose figures it repeats exactly.

::

    PASS  equiv        6 of 6 items passed, 469 s
    PASS  rtl          6 of 6 items passed, 1414 s
    PASS  bench        16 of 16 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 4267 s
    PASS  slack        84 of 84 items passed, 5519 s
    PASS  drc          3 of 3 items passed, 6648 s
    PASS  clocks       44 of 44 items passed, 11918 s
    PASS  ir           2 of 2 items passed, 12328 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS lltlb_top-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project folder. In the
project folder, at commit 75da882, ``signoff lock`` printed ``LOCK PASS`` (0
of 2 locked files missing or changed). With the slice's two release runs of
r14, every level and power variant has now passed with the release bars on
the same layouts.

Figures (unchanged from r14): setup +22.5 ps (func and BIST at SS), hold
+14.8 ps (capture at FF), 88,934 timed endpoints, 22 exceptions, power
216.7 mW, static IR 1.30% VDD and 1.39% VSS, coverage 97.9% of lines and
97.6% of branches, mutants 93% and 80% of control.

Hand-off
--------

The clone was then moved to commit 75da882 (a fast-forward; the design,
constraints, flow and tests are those of 52e63b8, and the later commits
change the hand-off, the equivalence scripts, ``tools/`` and the documents)
and ran

::

    make handoff HANDOFF_RECORD=r15

which wrote the slice's views on sign-off's extraction, the top's views on
it with those slice views, and then gathered and read back the set.

::

    CHECK VIEWS PASS: ports of lltlb_slice: 484 ports with their directions in the abstract and 2 timing views, supply pins VDD, VSS
    CHECK VIEWS PASS: corners of lltlb_slice: 358 delay arcs and clock limits faster at FF on every entry, slow to fast 1.42 to 2.68 (median 1.70); ...
    CHECK VIEWS PASS: ports of lltlb_top: 1755 ports with their directions in the abstract and 2 timing views, supply pins VDD, VSS
    CHECK VIEWS PASS: corners of lltlb_top: 1568 delay arcs and clock limits faster at FF on every entry, slow to fast 1.26 to 2.43 (median 1.71); ...
    CHECK VIEWS PASS: GDS of lltlb_top: 8 placements of lltlb_slice, drawn with 370984 shapes and 778196 instances
    CHECK VIEWS PASS: model timing at SS within 15.0 ps of flat timing: setup on 1429 ports, worst -1.3 ps at core7_rsp_data[28],
      hold on 1692 ports, worst +2.5 ps at scan_out[101]; not compared: 2 clock ports, 55 unread inputs, setup of 3 inputs bounded from the pin
    CHECK VIEWS PASS: model timing at FF within 15.0 ps of flat timing: setup on 1429 ports, worst -1.0 ps at core7_rsp_data[44],
      hold on 1692 ports, worst -1.7 ps at scan_out[9]; ...
    HANDOFF MANIFEST: 61 files in build/handoff/manifest.tsv
    HANDOFF PASS: 49 files, their IR notes and the manifest in build/handoff

The manifest names commit 75da882 and run r15, and the 17 stage stamps that
it holds all match their inputs. The set is 996 MB. The worst drops printed
on the sign-off IR maps are 8.20 mV (VDD) and 8.76 mV (VSS) in function mode
at the top, and 2.17 mV and 1.96 mV at the slice. ``make
check-bad-handoff-views`` afterwards saw every read-back fail on its bad copy
(a port drawn with the wrong direction, a view without a pin, the SS view
given as the FF view, the SS model against flat timing at FF, a GDS of empty
slices, a chain through a slice of another group, an empty netlist).

Against run r14's hand-off:

.. list-table::
   :header-rows: 1

   * - read-back
     - r14 (router's extraction, default gate-input timing)
     - r15
   * - model timing at SS, worst port
     - FAIL, 75 ports beyond 15 ps, hold -19.9 ps at ``walk_req_data[20]``
     - PASS, hold +2.5 ps at ``scan_out[101]``, setup -1.3 ps
   * - model timing at FF, worst port
     - PASS, 10.7 ps
     - PASS, hold -1.7 ps, setup -1.0 ps
   * - manifest
     - not written
     - 61 files, commit 75da882, run r15

What was not run here: the slice's release runs (they passed in r14 on the
same layouts and configuration), the own checks and the flat IR analysis
(r14), and a second ``make signoff`` from nothing. CI on a clean clone of
75da882 is recorded in the README.
