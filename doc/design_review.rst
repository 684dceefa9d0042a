Design review
=============

The plan was read against the requirements in two rounds, each working concrete
cases through it. Every finding below changed the plan or the specification.
The last column names the testbench run or layout run that shows the case.
Runs are the testbench's ``+test=`` names, described in the verification note.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fill of page P reads set k, an invalidation by VA of P reads set k one cycle later and finds nothing, and the fill then writes P. The slice reports done and later lookups hit the old translation. An ASID sweep has the same window at every set.
     - high
     - The invalidation waits for fills between their two slots, marks matching table entries no-install, and keeps new fills out until its sweep is done.
     - ``races`` (an invalidation at every offset from 16 cycles before to 22 after the fill), ``shootdown``
   * - R2
     - Core 5's lookup waits at its ingress head for a sweeping slice, with core 5's invalidation behind it. Core 2's later invalidation reaches the sequencer first and completes first.
     - high
     - Invalidations leave the lookup path at the ingress into a queue per port. A 9-bit arrival mask per accepting cycle enters an order FIFO with equal latency from every port.
     - ``shootdown``
   * - R3
     - Eight cores with random slice choices reach only about 4.9 lookups a cycle. A grant from an arbiter at the far column must pop the ingress within the cycle, about 1,040 um there and back.
     - high
     - Uniformly interleaved traffic is defined as consecutive pages per core. The random figure is stated as expected behaviour. The sixteen arbiters sit at the strip's centre (about 550 um round trip).
     - ``throughput``, ``random``; placed timing of the grant paths
   * - R4
     - Ten register stages gave a ten-cycle hit, at the limit with nothing spare.
     - medium
     - The core arbitration and response mux feed the egress register directly: nine registers, nine cycles.
     - ``latency``
   * - R5
     - One column return register and a seven-cycle request credit loop let a slice send one response in four cycles.
     - medium
     - Every credited hop is buffered at least as deep as its credit loop: 4 entries at each column return (5 as built, since the slice registers the credit at its pin), 8 at each slice input. The loops are counted in the interface note.
     - ``throughput``, ``credits``
   * - R6
     - The sequencer's completion response had no input at the core response arbiter.
     - medium
     - The core arbiter takes the sequencer as a ninth source under the same credit check.
     - ``shootdown``
   * - R7
     - After a core reset with walks outstanding, a stale fill for slice 5 index 0 answers a new miss to the same VPN under another ASID and installs the wrong PPN.
     - high
     - The walker pool must abandon the block's walks while ``rst_core_n`` is asserted. A fill that matches no walking entry is dropped and counted.
     - ``resets``
   * - R8
     - BIST starts while a lookup is still in the crossbar. It misses, its fill writes a way under test, and BIST reports a false fail. A running sweep does the same.
     - high
     - BIST starts only when the whole block is idle, and the invalidate-all is held off too.
     - ``bist``; BIST on the final netlist
   * - R9
     - A chain from group 3 into group 0: phase 3 is high at phase 0's first edge, so the lockup latch acts as an extra scan cell.
     - medium
     - No chain leaves group 3. The chains as built leave no group at all.
     - chain shift simulation; floorplan and scan check
   * - R10
     - ``rst_core_n`` falls just before an edge, the ready flop still reads 1, a transfer completes and the ingress is cleared on the same edge, so the request is lost.
     - medium
     - Ready and valid outputs are ANDed with the domain's asynchronously asserted reset. The interface note gives each reset's minimum length.
     - ``resets``
   * - R11
     - An ASID sweep stops lookups for 512 cycles, so all ports issuing during a shootdown is an impossible peak load.
     - medium
     - The peak workload runs invalidations by VA back to back during full-rate hits with fills returning.
     - ``workload`` and the power and IR runs
   * - R12
     - The fabric flops' shift mux took phase 0 beside the counter, outside the matched tree, leaving 0.90 ns to group 3's edge.
     - medium
     - The fabric mux takes phase 0 from column 0's leaf of the phase tree and is balanced with group 0.
     - shift edge separation script at SS and FF
   * - R13
     - The slice was sized at exactly 53% from the pre-scan estimate, and scan, tree and hold growth push it to 55 to 58%.
     - medium
     - 53% is the routed figure. The first floorplan is about 156 x 122 um and the outline is fixed at RTL freeze from the routed area.
     - utilization check on the routed slice

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A walk reads the old PTE and its fill is slow. An invalidation by VA marks the entry no-install and the slice reports done. The fill then answers the earlier waiter with the old frame after the completion. A hit held in a column return FIFO for lack of core credit does the same.
     - high
     - A slice reports done only when every entry that the invalidation marked has been answered and its response path holds nothing older. The sequencer sends the completion only after the addressed slices' column return FIFOs have emptied. Fills are admitted again once the sweep is done.
     - ``shootdown``
   * - S2
     - A store misses on a read-only page and a load to the same page merges with it. The walker reports a fault for the store, and the load gets it too, although it would have been translated had it come first.
     - medium
     - A walk fault means an absent mapping only. Permissions come back in the attributes and are checked against each request's own access type, on hits and fills alike.
     - ``misses``
   * - S3
     - A walk of a global page under ASID 7 is in flight when an invalidation by VA of that page arrives under ASID 5. The table entry does not match ASID 5, the fill installs the global entry after the completion, and a later lookup from ASID 5 hits the old frame.
     - high
     - An invalidation by VA marks every walking entry with the same VPN and VMID no-install, whatever its ASID. The message model carries a global page and two ASIDs.
     - ``shootdown``, ``misses`` (a miss of another ASID replays behind the fill of a global page); message model
