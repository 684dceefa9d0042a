Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS) unless a column says otherwise. Slack in ns, area in um2. From r11 on,
overflow is the global router's total congestion figure (gcell-edge tracks
over capacity) at the end of global routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - r01a
     - 9f78078
     - slice
     - synthesis, 16 entries
     - -0.090 (estimate)
     -
     -
     -
     -
     - 22,622
     - 9,111
     - r01_synth_mmt_sizing
   * - r01b
     - 9f78078 with 24 entries
     - slice
     - synthesis, 24 entries
     - -0.126 (estimate)
     -
     -
     -
     -
     - 27,739
     - 9,942
     - r01_synth_mmt_sizing
   * - r02a
     - 63a8247
     - slice
     - global route
     - -0.072
     - -15.8
     -
     - 0
     -
     - 29,262
     -
     - r02_slice_place_timing
   * - r02b
     - ae16adb
     - slice
     - global route
     - +0.059
     - 0
     - +0.013 (ideal clocks)
     - 0
     -
     -
     -
     - r02_slice_place_timing
   * - r03a
     - 63a8247
     - top
     - global route
     - -0.354
     - -86.1
     -
     - 0
     -
     - 25,742 own
     -
     - r03_top_place_timing
   * - r03b
     - f34da87
     - top
     - global route
     - -0.073
     - -0.142
     -
     - 0
     -
     - 27,667 own
     -
     - r03_top_place_timing
   * - r04
     - 30b52cf
     - slice
     - routed, whole sign-off
     - +0.001
     - 0
     - +0.003
     - 0
     - 0 judged
     - 26,250 synthesized
     - 19,256 die
     - r04_slice_signoff
   * - r05a
     - 30b52cf
     - slice
     - routed, filled, GDS
     - -0.002
     - -0.003
     - +0.004 (FF)
     - 0
     - 0
     - 35,640 placed
     - 59.2% util
     - r05_first_routes
   * - r05b
     - 30b52cf
     - top
     - routed, filled, GDS
     - -0.275
     - -1.47
     - +0.017 (FF)
     - 0
     - 0
     - 73,774 placed
     - 74.4% util
     - r05_first_routes
   * - r06a
     - c8ba4c2
     - slice
     - routed, filled, GDS
     - +0.002
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 35,725 placed
     - 52.9% util
     - r06_outline_freeze
   * - r06b
     - c8ba4c2
     - top
     - routed, filled, GDS
     - +0.014
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 64,698 placed
     - 73.7% util
     - r06_outline_freeze
   * - r07
     - c8ba4c2
     - both
     - own checks on final layouts
     -
     -
     -
     -
     -
     -
     -
     - r07_own_checks
   * - r08a
     - 26afa99
     - slice
     - routed, whole sign-off (OPEN)
     - +0.003
     - 0
     - +0.005
     - 0
     - 0 judged
     - 26,262 synthesized
     - 21,558 die
     - r08_signoff
   * - r08b
     - 26afa99
     - top
     - routed, whole sign-off (FAIL)
     - -0.731 (scan ports)
     - -22.8
     -
     - 0
     -
     -
     - 246,781 die
     - r08_signoff
   * - r09a
     - 435a190
     - slice
     - routed, whole sign-off (bench mid-change)
     - +0.001
     - 0
     - +0.004
     - 0
     - 0 judged
     - 26,262 synthesized
     - 21,558 die
     - r09_top_fixes
   * - r09b
     - f6c9914
     - top
     - routed, checks in parts
     - +0.018
     - 0
     - +0.016
     - 0
     - 0 judged
     - 27,667 synthesized
     - 246,781 die
     - r09_top_fixes
   * - r10a
     - 855c97f
     - top
     - routed, power and IR only (M9 1.6 um at 10 um)
     - +0.016 (flow)
     - 0
     - +0.016 (flow)
     - 0
     -
     -
     - 246,781 die
     - r10_top_ir
   * - r10b
     - 855c97f with M9 1.5 um at 5 um
     - top
     - routed, power and IR only
     - +0.017 (flow)
     - 0
     - +0.015 (flow)
     - 0
     -
     -
     - 246,781 die
     - r10_top_ir
   * - r10c
     - e0279dd
     - top
     - routed, power and IR only (M9 1.9 um at 6 um)
     - +0.013 (flow)
     - 0
     - +0.015 (flow)
     - 0
     -
     -
     - 246,781 die
     - r10_top_ir
   * - r11 slice
     - e0279dd
     - slice
     - whole sign-off, SIGNOFF PASS
     - +0.001
     - 0
     - +0.004 (FF)
     - 13
     - 0 judged
     - 35,497
     - 21,558 die
     - r11_signoff
   * - r11 top
     - e0279dd
     - top
     - whole sign-off, SIGNOFF FAIL (slew, constraints, record; IR open)
     - +0.015
     - 0
     - +0.014 (FF)
     - 755
     - 0 judged
     - 67,389
     - 246,781 die
     - r11_signoff
   * - r12x
     - 1ff16b5 with three times the M8 straps
     - top
     - routed; power, IR, grid and electrical only
     - +0.011 (flow)
     - 0
     - +0.015 (flow)
     - 783
     - 0 (router)
     - 67,076
     - 246,781 die
     - r12x_top_m8
   * - r12y
     - 36b6512 with four cut columns on the M6-M9 stacks
     - top
     - routed; power, IR and grid only
     - +0.014 (flow)
     - 0
     - +0.015 (flow)
     - 1,219
     - 0 (router)
     - 66,997
     - 246,781 die
     - r12x_top_m8
   * - r12 slice
     - 8c3030e
     - slice
     - whole sign-off in both power modes, SIGNOFF PASS
     - +0.001
     - 0
     - +0.004 (FF)
     - 13
     - 0 judged
     - 35,497
     - 21,558 die
     - r12_signoff
   * - r12 top
     - 8c3030e
     - top
     - whole sign-off, SIGNOFF FAIL (port skew, bist_start in shift; IR open)
     - +0.010
     - 0
     - +0.016 (FF)
     - 679
     - 0 judged
     - 69,763
     - 246,781 die
     - r12_signoff
   * - r13a
     - r12's layouts, constraints of ecde684
     - both
     - capture mode timed on r12's layouts (timing checks only)
     - +0.333 (capture)
     - 0
     - +0.006 (capture, FF)
     -
     -
     -
     -
     - r13a_capture_constraints
   * - r13b
     - r12's placement, tree stage of 8b5bbbd
     - top
     - routed; clocks and slack only
     - +0.021
     - 0
     - +0.016 (FF)
     - 811
     - 0 (router)
     -
     - 246,781 die
     - r13b_top_clock_congestion
   * - r13c
     - r12's slice, grid of 05b0171
     - top
     - routed; power and IR only, and the flat IR check
     - +0.017 (flow)
     - 0
     - +0.015 (flow)
     - 729 (M7 over the south slices)
     - 0 (router)
     -
     - 246,781 die
     - r13c_top_ir
   * - r13 slice
     - 902b579
     - slice
     - whole sign-off in both power modes with the capture mode, SIGNOFF PASS
     - +0.001
     - 0
     - +0.004 (FF)
     - 13
     - 0 judged
     - 35,497
     - 21,558 die
     - r13_signoff
   * - r13 top
     - 902b579
     - top
     - whole sign-off, not ended at landing (21 checks passed, none failed); shift-power IR and the flat IR check pass
     - +0.023
     - 0
     - +0.015 (FF)
     -
     - 0 judged
     -
     - 246,781 die
     - r13_signoff
   * - r14 slice
     - 52e63b8
     - slice
     - one make signoff from a clean clone: both power runs SIGNOFF PASS with the release bars
     - +0.001
     - 0
     - +0.004 (FF)
     -
     - 0 judged
     - 35,497
     - 21,558 die
     - r14_release
   * - r14 top
     - 52e63b8
     - top
     - same make signoff: functional-power run SIGNOFF PASS (record written), shift-power power and IR pass, own checks and flat IR pass; hand-off gathered but its SS model timing read-back fails (pending)
     - +0.023
     - 0
     - +0.015 (FF)
     -
     - 0 judged
     - 64,975
     - 246,781 die
     - r14_release
   * - r14 first attempt
     - edd58c1
     - both
     - make signoff with SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1: refused by sign-off (a release run can't write the record); led to the per-level settings of 52e63b8
     -
     -
     -
     -
     -
     -
     -
     - r14_release
   * - r14 top release
     - 52e63b8
     - top
     - signoff run --release beside the recording run: killed for memory after 8 checks passed, no verdict; to be run alone
     -
     -
     -
     -
     -
     -
     -
     - r14_release
   * - r15a
     - eac2031
     - top
     - cause of r14's SS model-timing miss: the router timed one register on two inputs of a gate as switching together; with that off, the top's views agree with flat timing within 1.5 ps (SS) and 1.6 ps (FF)
     -
     -
     -
     -
     -
     -
     -
     - r15a_views
   * - r15c
     - 25eb9ca
     - top
     - equiv-top on r14's placed top: equivalent to the RTL with scan_en low and the slices at their pins (guard on clock and reset pulses off); two netlists with one gate changed fail
     -
     -
     -
     -
     -
     -
     -
     - r15c_equiv_top
   * - r15b
     - 58c4f25
     - top
     - flat timing of r14's layout on sign-off's extraction: every mode met at SS and FF, worst setup and hold equal sign-off's; the r12 gap between the views and that timing is the extraction, and views written on it agree within 2.5 ps
     - +0.023
     - 0
     - +0.015 (FF)
     -
     -
     -
     -
     - r15b_signoff_extraction
   * - r15 top release
     - 52e63b8
     - top
     - signoff run --release alone on r14's build: SIGNOFF PASS, 29 checks, record matched
     - +0.023
     - 0
     - +0.015 (FF)
     -
     - 0 judged
     - 64,975
     - 246,781 die
     - r15_release
   * - r15 hand-off
     - 75da882
     - both
     - make handoff on r14's build with views on sign-off's extraction: HANDOFF PASS, model timing within 2.5 ps (SS) and 1.7 ps (FF), manifest of 61 files
     -
     -
     -
     -
     -
     -
     -
     - r15_release
   * - r16a
     - 943846b
     - both
     - check-rules on the RTL: six rules inside the block pass and catch six of the seven mutant survivors planted from patches; CI's flow places the top and proves it (87 s in a bare environment, after a CI failure on the slice's GDS merge)
     -
     -
     -
     -
     -
     -
     -
     - r16a_rules
   * - r16b
     - 36e714c
     - both
     - BIST power variants on r14's build: slice 26.45 mW, drop 0.34%; top 216.5 mW, drop 1.33% VDD, 1.42% VSS (power and IR pass); the slice's whole run failed record only (no row for the variant), and passed once run with --record
     -
     -
     -
     -
     -
     -
     -
     - r16b_bist_power
   * - r16
     - ef814c3
     - both
     - release: one make -j3 signoff from a clean clone with the release bars on both levels, SIGNOFF PASS for the slice's two runs (28 checks) and the top (29), own checks, flat IR and hand-off (HANDOFF PASS, 61 files) passing, layouts byte-identical to r14's
     - +0.023
     - 0
     - +0.015 (FF)
     - 
     - 0 judged
     - 64,975
     - 246,781 die
     - r16_release
   * - r17
     - 458ec1b
     - both
     - the fabric slave's sampled reset (1931b57): both levels laid out from nothing, the slice unchanged; SIGNOFF PASS for the slice's three runs with the release bars, the top's recording run (29 checks) and its release run beside it (30 checks); own checks with the new reset skew check, flat IR and hand-off (HANDOFF PASS, 61 files) passing
     - +0.010
     - 0
     - +0.006 (FF)
     - 611
     - 0 judged
     - 65,847
     - 246,781 die
     - r17_release
