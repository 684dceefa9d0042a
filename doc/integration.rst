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
- ``test_mode`` and ``scan_en`` may change only while ``clk_core`` is held still. Neither pin is timed to a clock, so a change with ``clk_core`` running can corrupt the phases and the scan flops.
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
Every file comes from the final layout of its level or from that layout's
sign-off run, and nothing is rebuilt on the way. A file that is missing, or
older than its level's final database, fails the target with its name, and the
other files are still gathered. In the table, LEVEL stands for ``lltlb_slice``
or ``lltlb_top``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - content
     - source
   * - ``LEVEL.gds``
     - layout, with the slice merged into the top
     - final stage, GDS merge
   * - ``lltlb_slice.lef``
     - abstract of the slice
     - final views of the slice
   * - ``lltlb_slice_SS.lib``, ``lltlb_slice_FF.lib``
     - timing models of the slice at SS and FF, on its extracted wires
     - final views of the slice
   * - ``LEVEL.v``
     - routed netlist
     - final stage
   * - ``LEVEL.spef``
     - extracted parasitics
     - final stage
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - constraints of each mode, flat
     - ``constraints/LEVEL/MODE.sdc`` read on the routed netlist at SS and written out again
   * - ``LEVEL.scan.json``
     - chains, cell order, groups and lockup latches
     - traced on the final netlist and checked against the placement's definition
   * - ``ir/LEVEL_MODE_NET.png`` and ``.txt``
     - static IR map of VDD or VSS in ``func`` and ``shift`` mode, with the worst drop and where it lies
     - the sign-off's IR runs (``LEVEL`` and ``LEVEL-shift``)

The mode SDCs are read with the routed clock tree and parasitics, so their
port delays refer to the register clock pin nearest the mean clock arrival at
SS. Their values are written out as numbers, so they no longer source the port
budget helpers, and library cells are named in any library, so the same file
serves at SS and FF.

Every chain of the scan definition gives its ports, group, length and the
number of inversions from ``scan_in`` to ``scan_out``, counted over the scan
cells (each stores the complement of its SI) and any inverters that repair put
on the chain. Top chains 0 to 111 name the slice chain that they pass through
under ``segments``, with that chain's length and inversions, and list no cells
of their own. Lockup latches are listed by instance in chain order. The design
has none at present, because no chain leaves its group.

An IR map shows each pixel at the worst drop of the nodes that it covers, from
blue at no drop to red at the worst, which is ringed. Grey areas have no node.
At the top the slices are grey with a single node where the top feeds each of
them, so the drop inside a slice is read from the slice's own map. The two
drops add.
