r10: the top's static drop against its M9 straps
================================================

The top's IR check had failed in r09 on VDD at 3.08% against the 1.8% limit,
and its VSS run had stopped on a stale feed point. Both levels were rebuilt
from a clean build folder with the flow of commit 855c97f (the same layout
as r09, since that commit only adds a make rule), and the slice's whole
sign-off passed on it (SIGNOFF PASS, 29 checks), which gives each slice
instance its 25.9 mW. The top's power and IR checks were then run alone,
each in its own out folder, on three grids that differ only in the M9
straps. The bump checkerboard (50 um pitch, 16 um pads) stayed as in the
plan; the feed points were regenerated from each grid.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - M9 straps (width / spacing / pair pitch, um)
     - feed points VDD / VSS
     - top power
     - VDD drop
     - VSS drop
     - routed setup / hold (SS / FF)
   * - r10a
     - 1.6 / 3.4 / 10.0
     - 98 / 100
     - 216.8 mW
     - 3.08% at u_slice3
     - 3.54% at u_slice0
     - +15.6 / +16.0 ps
   * - r10b
     - 1.5 / 1.0 / 5.0
     - 147 / 196
     - 216.8 mW
     - 2.84% at u_slice1
     - 2.13% at u_slice0
     - +17.4 / +15.1 ps
   * - r10c
     - 1.9 / 1.1 / 6.0
     - 147 / 133
     - 216.6 mW
     - 2.59% at u_slice1
     - 2.69% at u_slice3
     - +12.9 / +15.2 ps

r10c has the lowest worst drop over both nets and was committed
(e0279dd). The setup and hold figures are the flow's own reports after
routing; sign-off's are in r11.

What the maps show
------------------

Read from ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of r10a:

- The analysis attaches each slice's current to the slice's supply pin and
  lets it enter the top's grid along the vertical line through the slice's
  centre: on every M6 pin row, current flows from the node at the slice's
  centre x to the nearest M6-M9 stacks on either side, most of it in the
  rows next to the pin's reported node (3.25 mA in one row of u_slice3,
  against a mean of about 1.7 mA over its 24 rows). The worst node of each
  slice therefore depends on how far that line lies from a stack: in r10c
  the eight slices range from 1.42% to 2.69%.
- The standard cells in the 10 um channel between the two slice rows, which
  hold the crossbar's repeaters, reach 2.6% (r10a) and 2.0% (r10c) on VDD;
  the cells in the south strip stay under 1.3%.
- Rough sheet figures per net: M9 at 10 um pitch and 1.6 um width gives
  2.5 ohm a square along the straps, the 0.288 um M8 straps at 5.4 um give
  7.5 ohm a square across them; so the grid spreads a bump's current poorly
  across the straps, and denser or wider M9 helps less than the spread
  along M8 would.

Not done
--------

- Wider M8 straps. They sit over the slices' M6 pins, whose VDD and VSS
  shapes are 0.384 um apart, so a wider strap must grow away from its
  neighbour, and stay under 0.5 um (above that the spacing rises to 0.5 um)
  and under 0.64 um for the M6 landings of the M5-M8 stacks (M6.W.2). Not
  tried in this session.
- A denser stack pattern over the slices, or straps placed at the slices'
  centre lines. The second would tune the grid to where the analysis puts
  the slices' current rather than to the slices' real spread; not done.
- The drop stays open in ``signoff/pending`` with r11's figures.
