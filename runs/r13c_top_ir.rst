r13c: the top's grid for the slices' real current, and a flat IR check
======================================================================

Sign-off's IR check had the top at 2.69% (VSS) and 2.59% (VDD) in function
mode against the top's 1.8%, and three grid changes had moved it by 0.3
point at most. We read its current map again, rebuilt the grid for the
current as the slices draw it, and wrote a flat analysis that judges the
specification's figure directly: at most 3% per rail at 1.25 times the
workload's power, top and slices together.

What sign-off's analysis does with a slice
------------------------------------------

In r12's ``ir/VDD.current.csv`` (``lltlb_top-func``) one VDD pin row of
``u_slice1`` (x 180.576 to 346.572 um, y 108.78 um) reads, near the slice's
vertical centre line (263.574 um):

::

    M6,257.0000,108.7800,M6,263.0000,108.7800,2.798e-04
    M6,263.0000,108.7800,M7,263.0000,108.7800,1.189e-07
    M6,263.0000,108.7800,M6,263.5740,108.8970,2.797e-04
    M6,263.5740,108.8970,M6,269.0000,108.7800,2.980e-04
    M6,269.0000,108.7800,M7,269.0000,108.7800,3.507e-05
    M6,269.0000,108.7800,M6,275.0000,108.7800,2.630e-04

The node at (263.574, 108.897) has only the two M6 segments, so the 0.58 mA
that leaves it is drawn there. The row's two end nodes (180.592 and 346.311)
draw 0.22 and 0.46 mA the same way, and no other node of the row draws
current. The stacks next to the centre carry almost nothing (0.1 and 35 uA);
the current runs 30 to 60 um along the 0.288 um pin to the stacks under the
bump columns at x = 221 to 233 and 317 to 329 um (0.16 to 0.26 mA each).
So the analysis puts each slice's current on three points of every pin row,
the middle one on the centre line; the ``--lump`` runs below suggest that it
also ties the rows together as one terminal.
The slice itself draws 84% of its 25.9 mW in the four SRAMs of its north
band (5.4 mW each with the 3.0 mW read estimate).

The top grid over the slices
----------------------------

The top grid's M8 straps stop at each slice's halo: the grid generator cuts
the core grid over a macro that has a grid of its own, and only M9, the
target of the slice's stacks, crosses it. Over the slices, which cover 77%
of the die, the top therefore had no metal above M6 that runs across the M9
straps. Current from a bump reached the M9 straps away from its pad only
through the slices' 0.288 um M6 pins and two stacks per hop. This is why
three times the M8 (r12x) changed nothing: none of it lay over a slice.

The grid is now:

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r13c
   * - M9 pairs (width / spacing / pitch, um)
     - 1.9 / 1.1 / 6.0
     - 0.688 / 0.5 / 2.376 (column pitch over 74)
   * - stacks on a slice's pin row, each net
     - one every 6.0 um, a different pattern in every copy
     - one every 2.376 um, the same in every copy
   * - M8 over the slices
     - none
     - 0.99 um pairs at 5.4 um, midway between the pin pairs, across the die
   * - cut pitch, M8-M9 and the M6-M9 stacks
     - 98 nm (78 nm on V6)
     - 114 nm on every layer of the stack
   * - feed points VDD / VSS
     - 147 / 133
     - 337 / 322

The M8 across the die comes from a second grid built after the first, with
no slice grid to cut it. Its straps keep 1.12 um from the stacks' M8
landings and 0.5 um from each other (M8 under 1 um wide). A slice's stack
is one cut column wide (a 0.288 um M7 landing), as before.

The flat analysis
-----------------

``scripts/check_ir_flat.py`` (``make check-ir-flat``, fragment
``scripts/ir.mk``) reads the top's DEF and the slice's DEF, places a copy of
the slice's cells and grid at every slice instance, and solves each supply
net as a resistor network:

- Wires are the DEF's supply wires at the kit's sheet resistance (setRC.tcl
  per um times the technology LEF's minimum width; M8 and M9 at 0.4 ohm a
  square, as sign-off takes them). Vias count their cuts at the kit's
  resistance a cut; a bar cut counts as its cut class does (a 0.288 um bar
  as 8). An M2 rail over an M1 rail is one conductor.
- Every cell draws its own power from sign-off's ``power/instances.tsv`` of
  its level (the top's run for the top's cells, the slice's run for each
  copy's cells), so no total is spread. An SRAM adds the configuration's
  ``macro_mw`` and draws through the vias on its M4 pins, in equal parts.
- The net is fed at the bump feed points of ``signoff/lltlb_top.toml``.
  Current on a part that no feed point reaches fails the check.
- It reports the worst drop (judged), the top's share (worst drop on a
  slice's M6 pins) and the slice's share (the slice alone with its M6 pins
  held at the supply, as its own sign-off reads it).

It takes about 80 s a mode and 2.2 GB, and needs scipy. The slice alone
reads 0.420% (VDD) at 1.25 times the power, which is 0.336% at the
workload's power against the 0.345% of the slice's own sign-off.

With ``--lump`` each copy's current is drawn instead from one node tied to
the ends and the middle of every pin row, which is how sign-off's analysis
reads it. On r12 that gives 3.00% (VDD) and 3.10% (VSS) at 1.25 times,
against sign-off's 3.24% and 3.36% (2.59% and 2.69% at the workload), so
the grid model and sign-off's agree to about 0.25 point when they are given
the same currents.

Results
-------

The top was laid out from the floorplan with the grid of commit 243ac89
(whose comments were reworded after the run) on r12's slice (the flow's own figures: setup +13.7 ps at SS, hold +15.1 ps at
FF, no router markers). Sign-off's power and IR ran alone on it in both
modes, with the slice's r12 reports, and the flat analysis read the power
tables of those runs.

Sign-off's analysis, at the workload's power (limit 1.8% for the top):

::

    lltlb_top-func   drop/VDD: 1.0429 % (at most 1.8), 6.57 mV at u_slice7 (615.222, 251.043)
                     drop/VSS: 1.004 % (at most 1.8), 6.33 mV at u_slice6 (439.398, 250.753)
                     fail pending/*: nothing fails under the pending row lltlb_top-func:ir: remove the row
    lltlb_top-shift  drop/VDD: 0.54762 % (at most 1.8), 3.45 mV at clkbuf_1_0__f__12369_ (258.228, 14.58)
                     drop/VSS: 0.42302 % (at most 1.8), 2.67 mV at clkbuf_0__12407_ (344.52, 35.91)

The flat analysis, at 1.25 times the workload's power (limit 3%), with the
top's share (worst drop on a slice's M6 pins) and the slice's:

::

    func VDD: 2.211% (13.93 mV) at (693.516, 350.106) on M4 of u_slice7, at most 3.0%: PASS
        top, down to the slices' M6 pins: 1.948% at (693.516, 346.497) of u_slice7; strip and channels 1.841%
        slice, from its M6 pins: 0.420%
    func VSS: 2.134% (13.45 mV) at (9.252, 350.490) on M4 of u_slice4, at most 3.0%: PASS
        top, down to the slices' M6 pins: 1.784% at (9.252, 346.113) of u_slice4; strip and channels 1.661%
        slice, from its M6 pins: 0.439%
    shift VDD: 0.687% (4.33 mV) at (258.228, 14.580) on M1 of top, at most 3.0%: PASS
    shift VSS: 0.584% (3.68 mV) at (344.520, 35.910) on M1 of top, at most 3.0%: PASS
    CHECK IR FLAT PASS: func shift

.. list-table::
   :header-rows: 1

   * - grid
     - mode
     - sign-off, at the workload (VDD / VSS)
     - flat, at 1.25 times (VDD / VSS)
     - flat, top's share at 1.25 times
     - flat with --lump, at 1.25 times
   * - r12
     - func
     - 2.59% / 2.69%
     - 4.495% / 4.826%
     - 4.231% / 4.475%
     - 3.001% / 3.096%
   * - r12
     - shift
     - 0.95% / 0.96%
     - 1.009% / 1.100%
     - 0.967% / 1.044%
     -
   * - M9 at 2.376 um only (floorplan trial)
     - func
     -
     - 4.937% / 3.787%
     - 4.674% / 3.437%
     -
   * - r13c
     - func
     - 1.043% / 1.004%
     - 2.211% / 2.134%
     - 1.948% / 1.784%
     - 1.267% / 1.287%
   * - r13c
     - shift
     - 0.548% / 0.423%
     - 0.687% / 0.584%
     - 0.423% / 0.410%
     -

The slice's share is 0.420% (VDD) and 0.439% (VSS) in function mode and
0.166% and 0.131% in shift mode, at 1.25 times. In shift mode the worst node
is a clock buffer of the strip in both analyses, at the same place, and the
flat figure scaled to the workload (0.55%) equals sign-off's.

The real current makes r12's grid worse, not better: 84% of a slice's
current comes from its SRAM band, and the worst nodes sit at the die's north
edge over the north slices' SRAMs, above the last bump row (y = 325 um),
where only vertical M9 reached them. Sign-off's reading, one node for the
whole pin, was optimistic there by 1.3 to 1.5 points at 1.25 times, and by
0.9 point on r13c. The M9
pitch alone does not help (4.94% on VDD in the trial); the M8 across the
slices brings the flat drop to 2.21%, within the specification's 3%, with
the top's share at 1.56% of the supply at the workload's power (budget
1.8%). In r13c's current map the 0.68 mA drawn at the middle of u_slice1's
row leaves through the stacks within 7 um of it (0.17 and 0.11 mA in the
nearest two), no longer running 40 um to the bump columns.

The bad input, the layout's DEF without its 126 M8 straps of 0.9 um or
more, fails:

::

    CHECK IR FLAT func FAIL: VDD 3.449%, VSS 3.183% (at most 3.0% at 1.25 times the workload's power)
    SEEN TO FAIL: flat IR drop, the grid without its M8 across the slices

Congestion
----------

The denser stacks take more M7 over the south slices. Overflow at global
route by region, from ``route/reports/congestion.rpt``:

.. list-table::
   :header-rows: 1

   * - layout
     - vertical (M7) over the south slices
     - horizontal, strip
     - total
     - router markers
   * - r12
     - 375
     - 304
     - 679
     - 0
   * - r13c
     - 913
     - 157
     - 1,071
     - 0

The overflow stays in single 0.57 um gcell columns over the stacks, and
detailed routing cleared it. The M8 across the die takes no routing
resource, since signal routing ends on M7.

Not done
--------

- DRC: RESULT
- The whole sign-off of the new layout (timing, clocks, routing and the
  rest) did not run; only ``ir`` in both modes.
- The flat check is not yet among the own checks: ``scripts/ir.mk`` defines
  ``check-ir-flat``, ``check-bad-ir-flat`` and ``CHECK_IR_OWN``, and the
  hand-off maps ``IR_FLAT_HANDOFF``, for the Makefile to take in.
- The stacks' V6 and V7 keep 114 nm between cuts (three cuts a stack, where
  r12 had four at 78 nm), so that one stack meets both V6's and V8's rule.
