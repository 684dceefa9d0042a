r13b: the top's port skew and global-route overflow
===================================================

Run r12's sign-off failed the top's clocks check on port skew: at SS,
four of clk_core's 3,613 port registers arrived 65.5 ps ahead of the port
registers' mean, against 58.8 ps (5% of the period). We rebuilt the top
from r12's placement with the flow of commit 8b5bbbd (the slice and the
top's placement copied unchanged from r12), at 4 threads, and ran
sign-off's clocks and slack checks on the new layout. The same run records
what the top's global-route overflow of 679 is made of.

Port skew
---------

Cause
~~~~~

The four registers are ``u_fill_port.u_skid.entry1[0..2]`` and
``u_walk_port.u_fifo.read_pointer``, all in group 3's tree. The skid's
``entry1`` registers hang behind the clock gate
``u_fill_port.u_skid.u_gate1``, which placement had left at (642.8, 13.5),
22 um from the trunk beside group 3's mux, while its 101 registers lie up to
190 um further west. The group tree fed that gate from a leaf four levels
below the mux and padded the short path with 135 um of wire running west
and back east, and the gate's own tree (five levels, 515 um of wire) ran
back west to the registers. ``read_pointer`` sits at the end of a
twelve-level branch that winds over the same stretch.

Such wire-padded branches come out faster when routed than the tree stage
reckons. On the tree stage's estimate the four registers were 15.5 ps
ahead of the mean; routed, the path from the mux to ``entry1[0]`` took
396.2 ps against 459.5 ps estimated (14% less), while the mean register's
path lost 3%. Routing also moves the groups apart: the group balance in
``flow/cts_top.tcl`` is done on the placement's estimate, and on r12's
routed top group 3's port registers came 71 ps ahead of group 1's. Part of
that is the trunk. The east branch routes on M6 all along, while the west
branch and root nets take 46 to 80 um of M4 in the crowded area around
column 1's root (see below), so columns 0 and 1 see their edge about
20 ps later.

.. list-table:: Port registers of each group, slow corner, extracted wires (ps)
   :header-rows: 1

   * - group
     - registers
     - mux output r12
     - mean r12
     - mux output r13b
     - mean r13b
   * - 0
     - 816
     - 414.2
     - 877.8
     - 411.0
     - 884.2
   * - 1
     - 814
     - 418.9
     - 888.3
     - 415.5
     - 881.0
   * - 2
     - 813
     - 390.2
     - 856.5
     - 392.2
     - 914.6
   * - 3
     - 1,178
     - 393.1
     - 817.4
     - 390.9
     - 908.3

Fix
~~~

Both steps are in the tree stage (commit 8b5bbbd):

- A clock gate more than 20 um from the centre of its registers is moved
  there before the trees are built (64 gates, the furthest by 247 um).
- After the group balance the stage routes the design globally, takes each
  group's mean arrival at its port registers on the global routes, and
  brings every group up to the latest one by trunk buffers after its mux.
  The port registers are the same set that the ECO stage checks. Three
  rounds added 10 buffers:

::

    port register means of groups 0 to 3 on global routes: 1124.9 1125.6 1060.1 1054.5 ps
    port register means after 6 balance buffers: 1123.2 1123.0 1110.8 1093.4 ps
    port register means after 2 balance buffers: 1113.8 1140.9 1132.8 1111.1 ps
    port register means after 2 balance buffers: 1119.2 1136.6 1127.0 1129.1 ps

The global routes overstate the drift by about a third and vary by some
15 ps between two routes of the same placement, so the east groups now end
up 25 to 30 ps late rather than 50 ps early. The shift-edge balance of the
routing stage, which had added five buffers each to groups 2 and 3 in r12,
adds none now.

The ECO stage now reports the port skew (``reports/port_skew.txt``: the
spread against the mean, late at SS and early at FF, for clk_core and
clk_fabric in function mode, with the ten furthest registers) and fails
over the limit (commit 040e378). It counts 3,621 port registers where
sign-off counts 3,613. Run on r12's routed database, the stage failed as it
should:

::

    port skew clk_core slow: 66.4 ps (limit 58.8) at u_fill_port.u_skid.entry1[0]$_DFF_P_/CLK, mean 855.7 ps, 4 of 3621 port registers over, OVER
    Error: eco.tcl, 100 port skew over the limit at 1 clock and corner pairs, see build/scratch/eco_bad/reports/port_skew.txt

Trials
~~~~~~

Each trial ran the tree and routing stages from r12's placement; the port
skew is the ECO stage's measure on the routed wires.

.. list-table::
   :header-rows: 1

   * - tree stage
     - port skew SS / FF
     - overflow
     - routed setup (SS)
   * - r12
     - 66.4 / 35.8 ps
     - 679
     - +11.2 ps
   * - gates moved
     - 55.0 / 22.4 ps
     - 517
     - +13.4 ps
   * - estimate on M6 wires
     - 46.6 / 18.2 ps
     - 1,148
     - +18.2 ps
   * - gates moved, estimate on M6 wires
     - 47.1 / 23.7 ps
     - 330
     - +13.5 ps
   * - gates moved, port register balance (taken)
     - 32.9 / 22.0 ps
     - 811
     - +13.8 ps

The tree stage's ``set_wire_rc -clock -layer M5`` has no effect: the
router's default estimate ignores set wire values, and a trial with M6
gave a tree identical to r12's. Only the router's own command that switches
the estimate to set values made the M6 estimate count (the third and
fourth rows). That command belongs in the tool hooks and was not taken.

Global-route overflow
---------------------

r12's first global route ended with 679 tracks over on 672 gcell edges:
M7 375 (vertical), M6 163, M4 94 and M2 47 (horizontal). The congestion
report's markers place it in two kinds of spot:

- Horizontal, along the south edge at x = 250 to 300 um (196 of the 304
  horizontal tracks, all at y < 25 um) and up to the trunk. There core 2's
  response outputs run along the edge to their pins west of x = 250 um,
  beside core 3's request inputs, below the trunk and group 1's tree root.
- Vertical, on M7, one track over in every gcell along some ten nets that
  cross a slice straight between the strip and the north row (over the
  slices between x = 100 and 500 um).

Neither costs detours or timing. The crossing nets are routed at 1.00 to
1.01 times their bounding box, almost all on M7, with 321 to 547 ps of
setup slack. The 64 ``core2_rsp_data`` nets are routed at 1.036 times
their bounding boxes (1.020 in r13b), with 167.6 ps of slack. The worst
setup path from core 3's request inputs (+11.7 ps in r12) spends its time
in 13 hold buffers, not in wire. Detailed routing left no
marker in any run. The one cost found is the trunk's, above, which the port
register balance now measures and evens out. The overflow moves between
330 and 1,148 with small changes of placement, almost all of it in the M7
crossings, and was not reduced: it is 811 in r13b (M7 523, M6 144, M4
118, M2 26).

Results
-------

Sign-off ran ``signoff run signoff/lltlb_top.toml --only clocks,slack``
on the final layout (folder ``build/so_clocks``), with r12's slice and its
report:

::

    PASS  slack        63 of 63 items passed, 2181 s
            note: timed by the project's Liberty views as given, not flat: lltlb_slice

The clocks check had not ended when this record was written (its audit
sessions take about 18 minutes each and run one at a time), so sign-off's
own port skew figures for r13b are missing below. The ECO stage's measure
stood within 1 ps of sign-off's at SS on r12 (66.4 against 65.5 ps, the
same four registers) and 5 ps under it at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13b
   * - port skew at SS, clk_core (limit 58.8 ps), sign-off
     - 65.5 ps (fail)
     - not finished
   * - port skew at FF, clk_core, sign-off
     - 40.7 ps
     - not finished
   * - port skew at SS / FF, ECO stage
     - 66.4 / 35.8 ps
     - 32.9 / 22.0 ps
   * - setup slack, function and BIST, SS / FF
     - +10.2 / +231.4 ps
     - +21.3 / +249.4 ps
   * - hold slack, function and BIST, SS / FF
     - +50.7 / +16.4 ps
     - +34.9 / +15.6 ps
   * - setup slack, shift, SS / FF
     - not compared
     - +373.3 / +683.9 ps
   * - hold slack, shift, SS / FF
     - not compared
     - +49.2 / +15.6 ps
   * - overflow after the first global route
     - 679
     - 811
   * - buffers of the routing stage's shift-edge balance
     - 10
     - 0

What was not checked
--------------------

- Sign-off's clocks check on r13b did not finish in this session.
- Only ``--only clocks,slack`` ran; the other checks (electrical, sdc,
  routing, DRC, LVS, IR and the rest) were not run on this layout, and
  the slice was not rebuilt.
- The ECO stage measures the port skew in function mode only. BIST mode
  gave the same figures in r12, and the shift clocks were within 37 ps of
  their 250 ps limit.
- The congestion picture of the flow was not made; the overflow was read
  from the global router's congestion report and the routed DEF.
