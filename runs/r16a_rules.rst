r16a: rules inside the block, and the top's proof in CI
=======================================================

Sign-off's mutant check of run r14 left six survivors at the top and one at
the slice that change no port: an SRAM enabled while idle, BIST that never
selects the SRAMs, a slice idle during its own BIST, a live flag set in
reset, a sweep settled three cycles early and a count that wraps instead of
saturating. The sign-off bench may not reach inside the design, and the
mutant check simulates the RTL without assertions, so none of them can be
caught there. We wrote ``make check-rules`` (commits c1933f4 to 943846b),
which runs four of the testbench's runs unchanged with checkers bound into
every slice and the top, and states the rules that the power plan and the
BIST plan count on. ``doc/verification.rst`` gives the rules and their
limits.

On the RTL of commit 943846b, in the four-state simulator, it passed in 7 s:

::

    CHECK RULES sram_select on bist, resets, shootdown, workload: selected 78658, empty 207905, quiet 135770, failures 0
    CHECK RULES bist_words on bist: runs 16, words 16384, failures 0
    CHECK RULES bist_busy on bist: engine 81968, init 6128, failures 0
    CHECK RULES live_after_init on resets: setup 9256, initializations 32, failures 0
    CHECK RULES sweep_settle on shootdown, workload: sweeps 351, written 196, min_gap 3, failures 0
    CHECK RULES stray_saturate on resets: saturations 1, failures 0
    CHECK RULES PASS: 4 runs, 6 rules exercised without a failure

``make check-bad-rules`` planted each survivor in a copy of the RTL and saw
the check fail six times out of six, in 41 s. A patch changes every copy
of its module, so each log also holds failures in other slices, and the
expected line names the copy that sign-off mutated:

.. list-table::
   :header-rows: 1

   * - survivor
     - caught by
     - line expected and seen
   * - top 3
     - ``stray_saturate``
     - ``STRAY_FILLS went from ffffffff to 00000000``
   * - top 6
     - ``live_after_init``
     - ``slice 3: live flag 1 while the slice is in reset``
   * - top 93
     - ``bist_words``
     - ``slice 0: way 0 word 0 read 0 and written 0 times``
   * - top 101
     - ``sweep_settle``
     - ``slice 0: a sweep counted as settled while its write to set 20 was still at the SRAM pins``
   * - top 103
     - ``bist_busy``
     - ``slice 1: the slice reports idle while its BIST engine runs``
   * - slice 103
     - ``sram_select``
     - ``slice 0: chip enable high on ways 0 1 2 3, write enables 0000, with operation 0``

Top 109 is equivalent and has no rule. Sign-off still counts all seven as
survivors, since it does not run this check. Top 101 is caught on the
sweep's margin alone (the mutant ends the sweep on the edge that stores its
last write), and the first half of ``sram_select`` compares the enables with
the operation register written by the same slot choice, so only its idle
half judges them independently.

The check runs in CI after the sources' sign-off. CI's flow now also places
the top and proves the placed top equal to its RTL, with ``scan_en`` low and
the slices at their pins, as in run r15c. In the first form (commit 046c214)
the top was placed on the routed slice's views. ``make ci`` passed in 2 min
42 s in a full environment, but ``.ci/run`` on a clean clone of 8ee6df3, with
an empty HOME and a bare environment, failed in its flow step: routing the
slice ends in the GDS merge, which needs the Python that has the layout
module, and the bare environment does not name it. CI now places the top on
the placed slice's views (``SLICE_VIEW_STAGE=views``, commit 268763e), and
``make ci`` in the bare environment proved both placed levels in 87 s. The
other steps of that CI run passed, ``check-rules`` among them.
