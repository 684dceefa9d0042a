r13: sign-off after the capture scheme, the AHB-Lite reset change and the top's new grid and tree
================================================================================================

Both levels were laid out from commit 902b579 in the build folder of this run
(whole flow of both levels in 8 minutes at 8 threads): the RTL of cases 4 and
5 (run r13_review_cases), the capture mode of the constraints (r13a), the
tree stage that balances the top's port registers (r13b) and the top's grid
for the slices' real current (r13c). The slice's DEF is byte-identical to
r12's; its stamps changed only because the slice's constraint folder gained
the capture mode. The top's DEF equals the one built beside it from the
merged branches before they landed.

``make -j3 signoff SIGNOFF_RECORD=1`` started at 23:46 with both slice runs
and the own checks. Its step wrapper, ``scripts/run_signoff.sh``, was edited
while the two slice steps were running (the flat IR step was added), so bash
read the changed file at the wrong offset: both slice runs finished with
SIGNOFF PASS and exit 0, and then the wrapper stopped on a syntax error, so
make did not start the top's runs. These were started by hand with the same
script at 00:52 (``run_signoff.sh top-func`` and ``top-shift``, 6 jobs each,
with ``--record``). The rule taken from it: a script that a running step
reads is never edited in place.

Slice: SIGNOFF PASS in both power runs
--------------------------------------

::

    SIGNOFF PASS lltlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lltlb_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup slack, worst mode and corner (func and BIST, SS)
     - +1.0 ps
     - +1.0 ps
   * - hold slack, worst (FF)
     - +3.7 ps
     - +3.7 ps
   * - capture mode, setup SS / hold FF
     - (no mode)
     - +1,651 ps / +3.7 ps
   * - exceptions, timed endpoints
     - 7, 51,078
     - 9, 68,258
   * - power, functional / shift workload
     - 25.90 / 9.19 mW
     - 25.90 / 9.19 mW
   * - static IR drop, functional / shift (limit 0.6%)
     - 0.345% / 0.113%
     - 0.345% / 0.113%
   * - mutants caught, all / control
     - 100% / 95%
     - 100% / 95%
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.2%

Both ran with ``--record`` and wrote their figures to ``runs/signoff.csv``.
The control mutant that survives is still ``ce_q`` of way 2 stuck at 1, which changes power only.

Top: shift-power run
--------------------

The shift-power run (power and IR only, each slice counted at the 9.185 mW
of its own shift-power run) read 85.16 mW and a drop of 0.464% on VDD and
0.495% on VSS against 1.8% (r12: 0.95% and 0.96% on the old grid).

Own checks
----------

``make check-own`` (the own-checks step, beside the sign-off runs) passed:

::

    CHECK XPROP rtl PASS / netlist PASS
    CHECK SCAN top PASS: level top: 132 chains, longest 582, 19 loads of 582 shifts; every chain shifted and every cell in place
    CHECK SCAN PORTS lltlb_top PASS: 132 inputs reach 132 scan inputs only, ...; 3 asynchronous inputs reach 13 synchronizer register pins only
    CHECK BIST top PASS: simulation passed, 32 macros
    CHECK SHIFT EDGES top PASS: every two groups' edges in shift, capture and between them at least the limit apart
    CHECK FLAT TIMING PASS: setup and hold met in func shift capture bist at SS FF
    CHECK TARGETS PASS: stage final: every target met
    CHECK CAPTURE PASS: simulation passed; capture order 0 1 2 3, 132 chains, 582 shifts, 128 checked bits

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r13
   * - flat timing, worst setup / hold (every mode, SS and FF)
     - +19.6 / +15.0 ps
     - +27.2 / +11.1 ps (hold in capture at FF)
   * - shift edge separation, SS / FF
     - 1,044 / 1,126 ps
     - 1,070 / 1,141 ps
   * - capture and both changes of scan_en, SS (2.5 ns nominal)
     - (not measured)
     - 2,320 ps / 2,361 ps
   * - SLVT share of the block
     - 4.4%
     - 5.3%

Flat timing now counts its port budgets from the top's own port registers,
as sign-off does, so its port figures differ from r12's by construction.
The shift-edge check's capture session reads the shift pairs 8 ps closer
(1,070 ps) than the shift session (1,078 ps), from the different case
analysis of the two modes; the table takes the closer.

The bad inputs of the checks new or changed in this run were seen to fail
on this run's layouts: the capture check (groups 1 and 2 swapped, 10
problems; a controller without pacing, 47), the hand-off staleness test (a
slice abstract made from a database that changed since) and the scan
definition trace (three planted faults). The other bad inputs were not run
again here.

Flat IR analysis
----------------

The flat analysis (``make check-ir-flat``, the new step after the top's
power runs) ran by hand once the top's functional-power run had written its
cell powers, since the step was added while ``make signoff`` ran:

::

    CHECK IR FLAT func PASS: VDD 2.384%, VSS 2.416% (at most 3.0% at 1.25 times the workload's power)
        top, down to the slices' M6 pins: 2.121% (VDD), 2.067% (VSS); strip and channels 1.936%, 1.832%
        slice, from its M6 pins: 0.420% (VDD), 0.439% (VSS)
    CHECK IR FLAT shift PASS: VDD 0.645%, VSS 0.576% (at most 3.0% at 1.25 times the workload's power)

At the workload's power the top's share is 1.70% (VDD), inside the plan's
1.8% for the top, with little to spare. The figures equal r13c's, whose
layout had the same grid.

Top: functional-power run
-------------------------

The run (``run_signoff.sh top-func``, started 00:52 with 6 jobs) had not
ended at landing, after more than two hours: its clock audits run one
session at a time. Reported by then, in the run's own log:

::

    PASS  lock, size, structure, design, equiv, rtl, bench (16 of 16), coverage (3 of 3), gatesim (24 of 24)
    PASS  placement, lvs (7 of 7), mutants (28 of 30 and 16 of 20 caught), power (4 of 4), crossings (15 of 15)
    PASS  parasitics, electrical (25 of 25), slack (84 of 84), corners (17 of 17), grid (7 of 7), drc (3 of 3)
    PASS  macros (7 of 7)
    N/A   frozen, rebuilt, antenna

Not yet reported: routing, ir, clocks, sdc, constrained, exceptions,
goals, levels, faults and record, so the run has no verdict here and the
items that r12 failed (port skew, bist_start in shift, IR) are not yet
judged by it. The IR analysis had written its VDD node voltages: the lowest
is 0.621797 V against 0.63 V, a drop of 1.30%, which equals r13c's figure on
the same grid (VSS there 1.39%). The ECO stage's own port skew measure read
29.3 ps at SS and 19.0 ps at FF against 58.8 ps.

Slack of every mode at SS and FF, from the run's timing reports (slices by
their views):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, bist
     - +22.5 ps
     - +233.3 ps
     - +24.1 ps
     - +15.1 ps
   * - shift
     - +916 ps
     - +1,071 ps
     - +43.1 ps
     - +15.1 ps
   * - capture
     - +866 ps
     - +935 ps
     - +43.1 ps
     - +14.8 ps

The top counted each slice with the 25.9 mW of its own run, and its own
cells at 9.45 mW.

CI
--

``.ci/run`` on a clean clone of b1a726c, with an empty HOME and a bare
environment at 3 jobs beside this run: CI PASS in 64 minutes. A second rehearsal on a clean clone of a3030ca
(with the hand-off fragment and the stamp change of the top's views SDC) at
4 jobs: CI PASS in 54 minutes. The commits after it change only the README's
pictures, ``runs/`` and the documents.

Not run
-------

``make handoff`` from this run (it needs the top's IR maps of the unfinished
run), the bad inputs of the checks that did not change (flat timing, chain
shift, BIST, four-state run, shift edges, the flat IR analysis and the
hand-off's read-back, each seen to fail on their authors' builds in this
round or before), and a ``make signoff`` from a clean clone.
