Integration notes
=================

These notes are for the chip team that places Yeovil-LLTLB in a cluster. The
block is delivered as a hard macro with its GDS, LEF abstract, Liberty views at
SS and FF, netlist, SPEF, constraints by mode, the scan definition and the IR
maps of both modes. The behaviour at its ports is specified in the interface
note.

Placement
---------

- The outline is a 2:1 rectangle of 702.54 x 351.27 um. Both core-port sets and the walker port sit on the south long edge in the cluster interconnect's pin order: cores 0 to 7 left to right, request then response for each core, and the walker port at the east end. The interconnect abuts that edge.
- AHB-Lite, clocks, resets and test pins are on the west edge.
- The block routes signals on M1 to M7. M8 and M9 carry its supply grid, which expects a VDD and VSS bump checkerboard at 50 um pitch over the whole block.

Walker pool
-----------

- The walker must answer every walk request with exactly one fill that carries the request's slice, table index and VPN.
- The walker must abandon every walk of this block while ``rst_core_n`` is asserted, and send no fill for them afterwards. A walk request has no room for an epoch, so a late fill could otherwise answer a new miss with the wrong page. A fill that matches no walking entry is dropped and counted in ``STRAY_FILLS``.
- Larger pages must arrive splintered to 4 KB. Each fill installs one 4 KB entry.
- A fault status means that no valid mapping exists. Permissions go in the attributes, and the block checks them for each request.

Cores
-----

- A core gives its response credits after it first sees its ``coreC_req_ready`` high, one pulse per response buffer, from 1 to 15. Three or more are needed for one response a cycle.
- A core must return a credit for every response it takes. An invalidation's completion waits until the responses ahead of it have left the block, so a core that withholds credits delays every shootdown.

Clocks and resets
-----------------

- ``clk_core`` runs at 850 MHz and ``clk_fabric`` at 500 MHz, asynchronous to each other. In test mode the tester drives ``clk_core`` at 800 MHz and the block derives four 200 MHz shift phases from it.
- ``test_mode`` and ``scan_en`` may change only while ``clk_core`` is held still, and it stays still for at least 10 ns after the change. Neither pin is timed to a clock, so a change with ``clk_core`` running can corrupt the phases and the scan flops.
- ``test_mode`` rises with ``clk_core`` held high and falls with it held low, since the group clock muxes have no glitch protection. At least one ``clk_core`` edge with ``test_mode`` low must come between power-up and test entry, because the phase counter has no reset.
- Each reset must be held for at least 32 ns with both clocks running.

Test
----

- Full scan: 132 chains of at most 600 flops. ``scan_in[14S+13:14S]`` and ``scan_out[14S+13:14S]`` are the chains of slice S, and ``scan_in[131:112]`` the top's own, five per group. The scan definition lists every chain's cells in order with its group.
- Chains of group G shift on phase G. No chain leaves its group, so there is no lockup latch.
- Shift with ``scan_en`` high, four ``clk_core`` edges a bit, ending with group 3. Capture with ``scan_en`` low for exactly eight ``clk_core`` edges: the first holds and groups 0 to 3 capture on edges 2, 4, 6 and 8. After ``scan_en`` rises the first edge holds and phase 0 shifts on the second. Pattern generation must model the groups capturing in order, so a path from a lower group to a higher one carries the newly captured value.
- Memory BIST starts on a rising edge of ``bist_start`` or from the AHB-Lite ``CTRL`` register. ``bist_done`` and ``bist_fail`` hold the result until the next start or a core reset.

Hand-off set
------------

``make handoff`` gathers what integration takes into ``build/handoff/lltlb_slice``
and ``build/handoff/lltlb_top``, and ``make signoff`` runs it after the sign-off.
Every file comes from the final layout of its level, from that layout's views,
or from its sign-off runs, and no layout is rebuilt on the way. The top's views
are written by the target ``views-final-top``, which the hand-off runs first and
which redoes them only when their inputs have changed.

A file that is missing, empty or stale fails the target with its name, and the
other files are still gathered. A file is stale when the stamp of the stage
that made it no longer matches the content of that stage's inputs, or, for a
file of a sign-off run, when a file of the build that the run read has changed
since. In the table, LEVEL stands for ``lltlb_slice`` or ``lltlb_top``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - content
     - source
   * - ``LEVEL.gds``
     - layout; the top's holds the eight slices merged
     - final stage, GDS merge
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and blockages
     - final views of the level
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - timing models in function mode
     - final views of the level
   * - ``lltlb_top.bumps.csv``
     - net and centre of every bump
     - final views of the top
   * - ``LEVEL.v``
     - routed netlist
     - final stage
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - extracted parasitics
     - the sign-off's extraction (``parasitics/SS.spef`` and ``FF.spef``)
   * - ``LEVEL_MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``bist``, flat
     - ``constraints/LEVEL/MODE.sdc`` read on the routed netlist at SS and written out again
   * - ``LEVEL.scan.json``
     - chains with ports, group, phase, length and cell order, and the lockup latches
     - final stage's scan definition, with phases added
   * - ``ir/LEVEL_MODE_NET.png`` and ``.txt``
     - static IR map of VDD or VSS in ``func`` and ``shift`` mode, with the worst drop and where it lies
     - the sign-off's IR runs (``LEVEL`` or ``lltlb_top-func``, and ``LEVEL-shift``)
   * - ``checks/*.txt``
     - results of the read-back checks below
     - ``scripts/check_views.py``
   * - ``manifest.tsv``
     - every file with its sha256, size, source, and the stage or run that made it
     - ``scripts/handoff_manifest.py``

Timing views
~~~~~~~~~~~~

The timing models describe function mode (``test_mode`` and ``scan_en`` low).
Each corner is written in a session of its own, since a session that holds
several corners gives every view the slow corner's clock to output. Their
constraints (``constraints/LEVEL/views.sdc``) leave out the port drivers,
because the model would otherwise count the driver of the clock port into
every arc. Each model holds the level's clock insertion delay as its clock
tree path, and the derates of the specification are in its arcs. Exceptions
given with ``-to`` (the clock crossings, and ``scan_out`` setup) are left out
of the model, so the model is tighter than the block on those paths.

There is no second model for test mode. Shift, capture and BIST are applied
by the tester through the block's own pins, and are timed by the mode SDCs,
which carry the port budgets of the specification: 20% of the ``clk_core``
period outside for the test and scan pins, in shift as in function.

The mode SDCs time the block's own netlist with its SPEF. Their port delays
refer to the register clock pin nearest the mean clock arrival, so they are
not for use with the Liberty views, whose arcs already count from the clock
pin. With the views, the chip applies the specification's budgets at the
block's pins and balances its own clock to the views' clock tree path.

The SPEF files are the extraction that sign-off timed. ASAP7 has a single set
of extraction rules, so the SS and FF files hold the same extraction. The
views and the mode SDCs were made on the flow's own extraction of the same
layout, which counts via resistance differently. Flat timing with sign-off's
extraction differed from the r12 views by up to 50 ps of setup and 104 ps of
hold at SS on ports into the slices, where the flow's extraction agreed within
11 ps. Until that is explained, hold at those ports must be taken from flat
timing with these SPEF files rather than from the views.

Supply
~~~~~~

The slice's supply pins are its M6 straps, which the top joins through via
stacks. The top is fed from a checkerboard of VDD and VSS bumps at 50 um pitch
over the whole block, from (25, 25) um, with 16 um pads, VDD where the sum of
column and row is even. Its abstract gives VDD and VSS as the M9 straps under
those bumps, and ``lltlb_top.bumps.csv`` lists each bump. The grid's rails and
its strap ends at the block's edge are not pins, because the grid is sized for
the bump feed alone. Every routing layer from M1 to M9 is blocked over the
whole block.

Scan definition
~~~~~~~~~~~~~~~

Every chain gives its ports, group, shift phase, length and the number of
inversions from ``scan_in`` to ``scan_out``, counted over the scan cells (each
stores the complement of its SI) and any inverters that repair put on the
chain. Top chains 0 to 111 name the slice chain that they pass through under
``segments``, with that chain's length and inversions, and list no cells of
their own. The slice's own definition gives the cells of those chains and the
phase of each slice instance. Lockup latches are listed by instance in chain
order. There are none, because no chain leaves its group, and the hand-off copy
says so under ``lockup_latches``. That statement and the phases are added to
the final stage's definition by ``scripts/handoff_scan.py``, which fails if a
slice carries chains of two groups.

IR maps
~~~~~~~

An IR map shows each pixel at the worst drop of the nodes that it covers, from
blue at no drop to red at the worst, which is ringed. Grey areas have no node.
At the top the slices are grey with a single node where the top feeds each of
them, so the drop inside a slice is read from the slice's own map. The two
drops add. The maps come from the sign-off runs alone. A flat analysis of the
top with the slices' grids is not part of the set.

Read-back checks
~~~~~~~~~~~~~~~~

Each view is read back once from the hand-off folder, and each check was seen
to fail on a bad input (``make check-bad-handoff-views``, after a hand-off).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - passes when
   * - ports
     - the abstract and both timing views of a level have exactly the netlist's ports, in the same directions, and the abstract has VDD and VSS pins
   * - corners
     - every clock-to-output, clock tree and pulse-width entry of the FF view is faster than the SS view, by at most 4 times, with a median ratio between 1.3 and 2.5
   * - GDS
     - the top's GDS places ``lltlb_slice`` eight times, and that cell is drawn
   * - model timing
     - at SS and FF, the setup and hold slack of every top port through the timing view is within 15 ps of flat timing of both routed netlists with the extraction that the views were written on, in function mode with every port delay counted from its clock at the port

Setup and hold constraint tables are not compared between corners entry by
entry, because they are differences of data and clock delays and can change
sign. Model timing compares the port slack that the chip will see, so it also
covers those tables.
