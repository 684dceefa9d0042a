r09: the top's grid, port buffers and scan port timing
=====================================================

Run r08 left the top failing on four counts: the scan ports timed at
850 MHz in function and BIST mode, four slew misses and three data inputs
without a port buffer, IR fed at stale bump points, and the grid's V6 and
M7 markers. Both levels were rebuilt from the floorplan with the flow of
435a190 (slice and top in 8 minutes at 8 threads), and the sign-off checks
that had failed were run again on the new layouts, each in its own out
folder, with the constraints of f6c9914 and the crossing list of the
commit after it.

Causes and fixes
----------------

- Grid. pdngen's via arrays between M6 and M7 had their cuts 34 nm apart
  (the deck asks 45), and the stacks from the 1.6 um M9 straps down to the
  slices' M6 pins left M7 landings as wide as the strap (M7 may be at most
  640 nm wide). The M5-M8 and M6-M9 connections now take a cut pitch of
  78 nm, and the M6-M9 stack is one cut column wide, so its M7 landing is
  288 nm wide.
- IR. The feed points in the top's configuration had been copied from the
  first outline's grid, so the die's east edge had none and some points
  missed the straps. They are now generated from the bumps that the grid
  stage finds on its own straps (``scripts/power_sources.py``), and the grid
  stage fails while the configuration differs.
- Port buffers. Repair at placement already left ``core4_req_data[0]`` and
  two more inputs driving logic beside their port buffer, and hold repair
  later put hold buffers beside others. After each repair the flow now gives
  any input that meets more than one buffer a buffer of its own again
  (43 at placement, 42 after the tree, 47 on the global route at the top,
  1 and 3 in the slice).
- Slew. The walk chain's four misses (worst 0.352 ns against 0.32) came from
  detailed routing, so repair on the global route keeps a 10% slew margin at
  the top.
- Scan ports. The scan flops' SI arcs stay timed under ``scan_en`` case
  analysis, so ``scan_in`` to the slices' scan inputs and the slices'
  ``scan_out`` to the top's ports were timed at 850 MHz. Setup from
  ``scan_in`` and to ``scan_out`` is now false in function and BIST mode,
  with hold kept. ``scripts/check_scan_ports.tcl`` proves on both final
  netlists that every ``scan_in`` bit reaches only SI pins and slice scan
  inputs (132 of 132) and every ``scan_out`` bit only a chain's last cell
  (20 top cells, 112 slice outputs). With setup cut the sign-off took
  ``scan_in`` as asynchronous and found 112 unlisted crossings into the
  slices, which are now listed as scheme ``other`` with that proof as the
  reason.

Results
-------

::

    top, drc only:       FAIL  drc  3 of 4 items passed (only the stale pending row)
                         note: 203725 markers lie in 18 rules that stock blocks break too, and are not judged
    top, power and more: PASS  power       4 of 4 items passed
                         PASS  crossings   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - top V6.S.1-2-3 / M7.W.2 markers
     - 43,462 / 813
     - 0 / 0
   * - top setup, function SS (slice views)
     - -0.731 ns (scan ports)
     - +18.3 ps
   * - top hold, function FF (slice views)
     - not reached
     - +16.1 ps
   * - top slew misses at SS
     - 4
     - 0
   * - flat timing, worst setup / hold over six sessions
     - no script
     - +22.1 ps / +15.0 ps
   * - slice setup / hold, worst mode and corner
     - +2.8 / +4.5 ps
     - +1.0 / +3.7 ps

The first whole run of the top with these layouts was ended by the kernel
for lack of memory 85 minutes in, while three flat timing sessions of about
10 GB each ran beside it; its timing reports were complete, and the
remaining checks (power, IR, clocks, electrical, crossings) were run again
alone. The flat timing check now runs two sessions at a time. The top's
IR, clocks and electrical results and the whole runs of both levels are in
r10.
