r17: the fabric slave's sampled reset, laid out and signed off again
====================================================================

Why
---

The AHB-Lite slave took the synchronized fabric reset, which is cleared
asynchronously, as data into several flops over paths that nothing times
against each other: ``request``, ``state``, the held bundle's load enable and
the response registers. A reset falling within their skew of an edge could
leave some of them acting on it and others not. Two cases follow:

- ``request`` rises for one cycle while the held bundle keeps the previous
  transfer, and the core half runs that transfer again (a second BIST start,
  a ``STATUS`` bit or a counter cleared, an ``ERR_INJECT`` write);
- a read waiting on its handshake ends OKAY with zero data, when ``state``
  acts on the reset and the response registers do not.

A two-state simulation of the RTL applies the reset to every flop at one
instant, so no bench run showed either.

Change
------

Commit 1931b57. ``rst_q`` samples the synchronized reset, and every reset
term of the slave (state, request, read data, the transfer decode and the
response registers) comes from it alone, so all of them act on an assertion
at the same edge. The held bundle has no reset term in its enable and loads
whole at every launch, so a request always carries its own transfer. The
slave now acts on an assertion one edge later (the second ``clk_fabric`` edge
after ``rst_fabric_n`` falls) and answers ERROR one edge longer after the
release (up to the third edge). The testbench's bus rules and master follow
that timing, and all twelve runs and the four-state run pass; the ``ahb`` and
``shootdown`` runs pass in the four-state simulator too.

Other places where an asynchronously asserted reset reaches flops as data
were looked for in the RTL: the core half of the crossing and the top's
reset wiring were read in full, the register file and BIST control for their
reset blocks and outputs only. These three take ``core_rst_n`` as data. A
core reset clears their state, and
what leaves the core domain is either gated asynchronously (the valid
outputs) or the acknowledge with its read data, which the core half loads at
the same edge from values set before the reset, so an acknowledge that
escapes the reset completes the transfer as a later assertion would. The
columns and slices already take registered copies, one flop each. No change
was made there.

The new own check ``make check-reset-skew`` (commit 110df09,
``tb/lltlb_ctrl_skew_tb.sv``) mixes flops that see a reset before and after an
edge, in every subset of the slave's nine flop groups and of the core half's
six, at every edge of three pairs of transfers: 22,272 trials in under a
second. It passes on the RTL (11,677 OKAY and 10,595 ERROR ends). On the
slave as it was (``tests/cases/skew_reset_as_data.patch``) it fails in 5,034
trials, all fabric trials with a mixed set, with both cases above among them;
the empty and full sets and every core trial pass there as well.

Layout
------

Both levels were laid out from nothing on a new machine in this folder's
build, ``make -j3 final-slice views-final-slice final-top`` at 8 threads, from
08:19 to 08:25 UTC. The slice's sources and scripts are unchanged since
release 1.0, and its picture differs from r16's in no pixel. The top's
layout is new. Its global route ended with 611 tracks of overflow on 610
gcell edges (about 800 in r16), and detailed routing left no violation. The
flow's own timing after the ECO stage: setup +15.1 ps at SS, hold +15.2 ps at
FF; port skew 29.6 ps (``clk_core``, SS; 0 of 3,619 port registers over the
58.8 ps limit).

Sign-off
--------

All runs are in this folder's build, at commit 458ec1b for the top's and
110df09 for the slice's, whose design, constraints, flow, bench and sign-off
files are the same:

::

    signoff run signoff/lltlb_slice.toml -j 6 --release                          08:27 to 09:02
    signoff run signoff/lltlb_slice.toml -j 6 -D power_variant=-shift --release  08:27 to 09:02
    make check-own CHECK_FLAT_JOBS=1                                             08:29 to 09:28
    signoff run signoff/lltlb_top.toml -j 6 --record                             09:03 to 11:13
    signoff run signoff/lltlb_top.toml -j 4 -D power_variant=-shift -D slice_variant=-shift --only power,ir
                                                                                 09:03 to 09:22
    signoff run signoff/lltlb_top.toml -j 6 --release --out build/signoff/lltlb_top-release
                                                                                 09:35 to 11:48
    make check-ir-flat                                                           10:07 to 10:08
    signoff run signoff/lltlb_slice.toml -j 3 -D power_variant=-bist --release   10:28 to 11:25
    make handoff HANDOFF_RECORD=r17                                              11:19 to 11:35
    signoff run signoff/lltlb_top.toml -j 3 -D power_variant=-bist -D slice_variant=-bist --only power,ir
                                                                                 11:26 to 11:49

The top's old record (r14's figures) was within 2% of the new layout's, but
the layout is new, so the first whole run of the top wrote the record
(``--record``, commit 6a3330c) and the release run beside it compared with
what that run wrote. Memory peaked at about 41 GB of 47, with the recording
run, the own checks' flat timing and the shift run's IR together; the
release run was started once the own checks and the shift run had ended.

::

    SIGNOFF PASS lltlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_slice-bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lltlb_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lltlb_top-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (the release run)
    SIGNOFF PARTIAL lltlb_top-shift (not signed off): 2 passed (power and ir only)
    CHECK OWN PASS
    CHECK IR FLAT PASS: func shift
    HANDOFF PASS: 49 files, their IR notes and the manifest in build/handoff

The slice's runs give r16's figures in every recorded figure (its
``record`` check passed 27 of 27 in each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top (r16 in brackets)
   * - setup slack, worst mode and corner
     - +1.0 ps (func and BIST, SS)
     - +9.6 ps, func and BIST at SS (+22.5)
   * - hold slack, worst
     - +3.7 ps (FF)
     - +6.1 ps, capture at FF (+14.8)
   * - capture, setup (recovery) / hold
     - +1,651 ps / +3.7 ps
     - +887 ps (+396 ps recovery of ``rst_core_n``) / +6.1 ps
   * - port skew (SS), clock-pin slew (TT)
     - 14.7 ps, 30.7 ps
     - 31.3 ps, 48.1 ps (26.3, 46.3)
   * - power, functional / shift workload
     - 25.90 / 9.19 mW
     - 216.8 / 85.2 mW (216.7 / 85.2)
   * - static drop, functional
     - 0.345%
     - 1.30% VDD, 1.39% VSS (the same)
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 97.9% / 97.6%
   * - mutants, all / control
     - 100% / 95%
     - 93% / 80% (28 of 30, 16 of 20)
   * - DRC
     - 0 judged
     - 0 judged, 204,964 stock markers on 512 of 2,556 windows
   * - cells
     - 26,262 synthesized
     - 27,730 synthesized (27,974), 65,847 placed
   * - BIST from the pin: power, static drop
     - 26.45 mW, 0.34% VDD, 0.31% VSS
     - 216.7 mW, 1.33% VDD, 1.42% VSS (216.5, 1.33%, 1.42%)

The top's setup and hold margins are thinner than r16's: the worst setup
path of the own flat timing runs from ``walk_fill_data`` into the fill port's
skid buffer (+10.1 ps at SS), and the worst hold is in capture mode at FF
(+3.8 ps flat, +6.1 ps in sign-off). Both meet their limits; nothing was
tuned for them.

Own checks: flat timing meets every mode at SS and FF, worst setup +10.1 ps
(func and BIST at SS) and hold +3.8 ps (capture at FF); the shift edges are
at least 1,060 ps apart at SS in shift (1,143 ps at FF), 2,310 ps in capture
and 2,338 ps across the changes of ``scan_en``; targets: slice utilization
52.9%, channels 9.83 to 10.53 um, SLVT share 4.9%; BIST on the final netlist
5,419 cycles from ``bist_start``; the capture check 128 bits; the rules check
and the new reset skew check pass. ``make check-bad-rules`` saw all six of
its planted copies fail again on this RTL. The flat IR analysis at 1.25 times
the workload reads 2.384% VDD and 2.416% VSS in function and 0.594% and
0.561% in shift.

Hand-off
--------

::

    CHECK VIEWS PASS: model timing at SS within 15.0 ps of flat timing: setup on 1429 ports, worst -1.4 ps at core0_rsp_data[14],
      hold on 1692 ports, worst +2.4 ps at scan_out[59]; not compared: 2 clock ports, 55 unread inputs, setup of 3 inputs bounded from the pin
    CHECK VIEWS PASS: model timing at FF within 15.0 ps of flat timing: setup on 1429 ports, worst -0.9 ps at walk_req_data[52],
      hold on 1692 ports, worst -1.8 ps at scan_out[71]; ...
    HANDOFF MANIFEST: 61 files in build/handoff/manifest.tsv

The first hand-off (11:19 to 11:35) wrote a manifest naming commit 34d6251
"with uncommitted changes", since ``README.md`` and ``runs/README.rst`` were
being edited while it ran. ``make handoff HANDOFF_RECORD=r17`` was run once
more on a clean tree (11:51 to 12:06) and passed with the same read-backs;
its manifest names run r17 and commit ac06ea8 with no changes. ``make
check-bad-handoff-views`` on the first set saw each of its seven bad copies
fail.

CI
--

A clean clone of 5b52c95, run with an empty HOME and a bare environment under
``.ci/run`` with ``CI_JOBS=4``, beside the slice's sign-off runs: CI PASS in
41 minutes (08:34 to 09:15 UTC), with the new reset skew step and the placed
top proved equal to its RTL. A clean clone of cc2dd38, the last commit with
figures, run the same way on an idle machine without ``CI_JOBS``: CI PASS in
23 minutes (12:34 to 12:58 UTC).

Flat timing on sign-off's extraction
------------------------------------

The own flat timing check was run once more with the hand-off's SPEF files in
place of the router's, one corner at a time (12:08 to 12:33):

::

    make check-flat-timing CHECK_CORNERS=SS CHECK_FLAT_JOBS=2 CHECK_FLAT_OUT=build/checks/flat_timing_signoff_SS \
        CHECK_TOP_SPEF=build/handoff/lltlb_top/lltlb_top_SS.spef CHECK_SLICE_SPEF=build/handoff/lltlb_slice/lltlb_slice_SS.spef
    make check-flat-timing CHECK_CORNERS=FF CHECK_FLAT_JOBS=1 ...   (the FF files)

    CHECK FLAT TIMING PASS: setup and hold met in func shift capture bist at SS
    CHECK FLAT TIMING PASS: setup and hold met in func shift capture bist at FF

Worst setup +9.6 ps (func and BIST at SS, ``walk_fill_data[77]`` into the fill
port's skid buffer) and worst hold +6.1 ps (capture at FF), which are
sign-off's figures. Each session took 3 to 9 minutes and up to 11.6 GB.

Not run
-------

ECO scripts or patches that only the old layout needed: none exist, since
the flow's ECO stage is part of every layout.
