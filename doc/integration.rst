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
- ``test_mode`` may change only while ``clk_core`` is held still.
- Each reset must be held for at least 32 ns with both clocks running.

Test
----

- Full scan: 132 chains of at most 600 flops. ``scan_in[14S+13:14S]`` and ``scan_out[14S+13:14S]`` are the chains of slice S, and ``scan_in[131:112]`` the top's own, five per group. The scan definition lists every chain's cells in order with its group.
- Chains of group G shift on phase G. The tester must load each chain against its group's phase, and the first shift edge after capture is phase 0's.
- Memory BIST starts on a rising edge of ``bist_start`` or from the AHB-Lite ``CTRL`` register. ``bist_done`` and ``bist_fail`` hold the result until the next start or a core reset.
