r07: the project's own checks on the frozen outline
===================================================

``make check-own CHECK_STAGE=final`` ran on the layouts of r06 (flow of
c8ba4c2) and passed in 6 min 47 s. ``make check-bad-inputs`` planted one fault
for each check and each failed on it.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted fault and what it printed
   * - four-state run, RTL and synthesized netlist
     - no control output unknown after reset; ports ready 265 cycles after it
     - reset of ``done_level`` removed: ``XPROP 36000 ps: bist_done is x``
   * - chain shift, slice
     - 14 chains of 581 to 582 flops, every cell checked in place
     - cells 100 and 300 of chain 3 swapped; one scan input tied low
   * - chain shift, top
     - 132 chains, longest 582, every group
     - a cell swapped between chains 112 and 117: ``leaves group 0 for group 1 ... (no lockup latch)``
   * - BIST on the netlist, 4 and 32 macros
     - passes from the pin and from CTRL, ``BIST_RESULT 00000000``
     - stuck bit in slice 5, way 2: ``BIST_RESULT 00400000, expected 00000000``
   * - shift edge separation, SS and FF
     - closest 1,066 ps at SS (groups 0 and 1), 1,132 ps at FF
     - phase 1 built 625 ps after phase 0: ``edges only 625 ps apart``
   * - layout targets
     - slice 52.9% routed, channels 9.83 to 10.53 um, SLVT 4.2% of the block
     - slice 1 moved 5 um east: ``channel ... is 14.83 um``

Found on the way: the scan definition is written at placement only, so a
placement run after the final stage made it disagree with the final netlist
and the chain check failed with 35 findings until the stages matched again.
The final stage should write its own. The top's timing in the shift edge
check reads the slices by their timing views with each slice's own insertion
added, because their parasitics did not annotate in a flat read. The clock
slews are reported (worst 97 ps) but not held to a limit, since the
constraints set no clock-path slew limit. The SS margin on the shift edges is
66 ps.
