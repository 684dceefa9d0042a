r12x and r12y: the top's static drop with more M8 and wider stacks
==================================================================

Run r11 left the top's static drop at 2.69% (VSS) and 2.59% (VDD) against
the 1.8% limit. Run r10 had read the grid as spreading a bump's current
poorly across the M9 straps, since the M8 straps (0.288 um at a 5.4 um pair
pitch) are the only horizontal metal above M6 over the slices. This run
tested that reading.

What was run
------------

A copy of commit 1ff16b5 with two more M8 strap pairs in each 5.4 um pitch
(offsets 1.8 and 3.6 um from the pair over the slices' M6 pins, same width
and spacing) was laid out from the floorplan in a build folder of its own,
on the slice of that commit. The flow's own figures: setup +11.2 ps (SS),
hold +15.1 ps (FF), no router markers, 67,076 cells. Sign-off ran only
``--only power,ir,grid,electrical`` (power and IR again in a second run,
once the slice's own report matched the slice's GDS; in the first, each
slice counted only with its Liberty power, 9.6 mW for the top, and its IR
figures were not used).

::

    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
            note: each lltlb_slice counts with the 25.9 mW of its own run
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5594 % (at most 1.8), 16.1 mV at u_slice5 (263.574, 251.043)
            fail drop/VSS: 2.6317 % (at most 1.8), 16.6 mV at u_slice7 (615.222, 250.753)
    figures: power_mw=216.85

Decision
--------

Three times the M8 moved the worst drop by under 0.1 point, so the spread
across the straps is not what holds the drop up, and the change was not
taken. In r11's current map the slice's current leaves its M6 pin rows
through the nearest M6-M9 stacks, up to 1.2 mA a stack (at x = 620 um in
u_slice3), each stack one cut column wide so that its M7 landing stays
within the deck's width rule. More stacks a pin row near the slices'
centre lines is the next thing to try; it was not tried in this session.

The electrical pass confirms the ECO stage's slew repair on a top layout
(r11's two slew misses came back under the limit).

r12y: four cut columns on the slices' M6-M9 stacks
--------------------------------------------------

A clean clone of commit 36b6512 with ``-max_columns 4`` in place of 1 on the
slice grid's M6-M9 connection (the M8 straps as committed) was laid out from
the floorplan on the slice of that commit, and sign-off ran
``--only power,ir,grid`` with the slice's r12 report, which matches its GDS.
The flow's own figures: setup +14.0 ps (SS), hold +15.2 ps (FF), no router
markers, 66,997 cells; the global route's congestion figure rose from 679 to
1,219, since the wider M7 landings take M7 tracks over the slices.

::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
            note: each lltlb_slice counts with the 25.9 mW of its own run
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.3286 % (at most 1.8), 14.7 mV at u_slice1 (263.574, 110.643)
            fail drop/VSS: 2.4003 % (at most 1.8), 15.1 mV at u_slice3 (615.222, 110.353)
    figures: power_mw=216.86

Four times the cuts in each stack took about 0.27 point off, so the stacks
hold part of the drop but not enough of it; the deck (``drc``) did not run on
this layout, and the change was not taken. Neither experiment reaches 1.8%;
the figures suggest that the drop is spread over the stacks, the M9 straps
and the feed points rather than held in one of them. Untried: bump feed
points nearer the slices' centre lines (the bump pattern is the plan's),
and an analysis that spreads each slice's current as the slice's own run
finds it rather than on its centre line.
