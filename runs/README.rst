Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS) unless a column says otherwise. Slack in ns, area in um2.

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
