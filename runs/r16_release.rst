r16: release 1.0, one make signoff from a clean clone with the release bars
===========================================================================

Runs r14 and r15 reached release 1.0 in three pieces: r14's ``make signoff``
from nothing at commit 52e63b8, which wrote the top's record, the top's
release run alone on that build (r15), and the hand-off on it at 75da882.
Here the whole of it ran once, as one invocation from a clean clone of
commit ef814c3, the commit whose README declares the release, with the
release bars on both levels:

::

    git clone REPOSITORY clone && cd clone     # main at ef814c3, no build folder
    SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6 make -j3 signoff HANDOFF_RECORD=r16

It ran from 14:57 to 19:07 UTC (4 h 10 min), beside a CI run and the BIST
power runs of r16b in other folders. The layouts had ended by about 15:05.
The slice's two runs ended at 15:51 and 15:55, the own checks at 16:37,
the top's shift-power run at 16:16, and its functional-power run, started
once the slice's functional run had passed, at 18:55 (3 h). The flat IR
analysis ended at 18:56 and the hand-off at 19:07. Peak memory was not
recorded.

Verdicts
--------

::

    SIGNOFF PASS lltlb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_slice-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_top-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL lltlb_top-shift (not signed off): 2 passed; not run: ... (power and ir only)
    CHECK OWN PASS
    CHECK IR FLAT PASS: func shift
    HANDOFF PASS: 49 files, their IR notes and the manifest in build/handoff
    SIGNOFF STEPS PASSED

All three whole runs applied the release bars, and each ``record`` check
passed against ``runs/signoff.csv`` (27 figures at the slice, 28 at the top),
so every recorded figure equals r14's. ``lock`` is not applicable in a clone
outside the project folder. In the project folder ``signoff lock`` printed
``LOCK PASS`` (0 of 2 locked files missing or changed).

::

    PASS  equiv        6 of 6 items passed, 983 s
    PASS  bench        16 of 16 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 2615 s
    PASS  ir           2 of 2 items passed, 5541 s
    PASS  slack        84 of 84 items passed, 5730 s
    PASS  drc          3 of 3 items passed, 6159 s
    PASS  clocks       44 of 44 items passed, 10462 s
    PASS  record       28 of 28 items passed, 0 s

The final DEF, netlist and GDS of both levels are byte-identical to those of
r14's build, and sign-off's top SPEF differs from r14's only in its date
line. The layout pictures were renewed from this build with ``make
readme-images`` (commit 89b2afc), and no pixel differs from r14's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack, worst mode and corner
     - +1.0 ps (func and BIST, SS)
     - +22.5 ps (func and BIST, SS)
   * - hold slack, worst
     - +3.7 ps (FF)
     - +14.8 ps (capture, FF)
   * - port skew (SS), clock-pin slew (TT)
     - 14.7 ps, 30.7 ps
     - 26.3 ps, 46.3 ps
   * - power, functional / shift workload
     - 25.90 / 9.19 mW
     - 216.7 / 85.2 mW
   * - static drop, functional
     - 0.345%
     - 1.30% VDD, 1.39% VSS
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 97.9% / 97.6%
   * - mutants, all / control
     - 100% / 95%
     - 93% / 80%
   * - bench: hit latency, interleaved hits, random
     - 9 cycles, 8,000 and 4,961 per kcycle
     - the same

Own checks: flat timing meets every mode at SS and FF, worst setup +27.2 ps
(func and BIST at SS) and hold +11.1 ps (capture at FF); the shift edges are
at least 1,070 ps apart at SS in shift and 2,320 ps in capture; the flat IR
analysis reads 2.384% VDD and 2.416% VSS in function and 0.645% and 0.576%
in shift at 1.25 times the workload. These equal r14's.

Hand-off
--------

::

    CHECK VIEWS PASS: model timing at SS within 15.0 ps of flat timing: setup on 1429 ports, worst -1.3 ps at core7_rsp_data[28],
      hold on 1692 ports, worst +2.5 ps at scan_out[101]; not compared: 2 clock ports, 55 unread inputs, setup of 3 inputs bounded from the pin
    CHECK VIEWS PASS: model timing at FF within 15.0 ps of flat timing: setup on 1429 ports, worst -1.0 ps at core7_rsp_data[44],
      hold on 1692 ports, worst -1.7 ps at scan_out[9]; ...
    HANDOFF MANIFEST: 61 files in build/handoff/manifest.tsv

The manifest names commit ef814c3 and run r16, and its 17 stage stamps match
their inputs. The set is 996 MB, and its read-backs give r15's figures. The
worst drops printed on the sign-off IR maps are 8.20 mV (VDD) and 8.76 mV
(VSS) in function mode at the top. ``make check-bad-handoff-views`` on this
set afterwards saw each of its seven bad copies fail.

What this run did not cover: ``make check-rules``, the BIST power variants
and the placed top's proof in CI came in later commits and ran on their own
(r16a, r16b, and CI in the README).
