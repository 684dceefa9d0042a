Design review
=============

The plan was read against the requirements in two rounds, each working concrete
cases through it. Every finding of the two rounds changed the plan or the
specification. The last column names the testbench run or layout run that shows
the case. Runs are the testbench's ``+test=`` names, described in the
verification note.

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
   * - S4
     - In capture the groups took their edges 1.25 ns apart (1.0 ns with the insertion window). A functional path of about 1.1 ns from group G to group G + 1 then delivered the old or the new value depending on the die, and no mode timed it.
     - high
     - While ``scan_en`` is low the phase counter advances on every second ``clk_core`` edge, so the groups capture in order 0 to 3, 2.5 ns apart. The counter holds on the edge after each change of ``scan_en``, so group 0's first capture edge and first shift edge both come 2.5 ns after group 3's last edge. ``scan_en`` and ``test_mode`` change only while ``clk_core`` is held still. A capture mode times every path between groups at SS and FF.
     - capture-mode timing of sign-off at both levels; capture test on the final netlist
   * - S5
     - Another slave's HREADY completes an address phase to the block while its fabric reset is asserted. The block records nothing, its low HREADYOUT holds the data phase until the release, and a write is then answered OKAY and lost.
     - medium
     - ``ahb_hreadyout`` is high in reset while no transfer is owed a response. HREADYOUT and HRESP come from two registers that the reset does not clear, so an address phase taken in reset, or a data phase that the reset cuts off, ends in the two-cycle ERROR response.
     - ``ahb_reset``
   * - S6
     - Core 0 has no response credit. Invalidation A from core 0 is done at the slices, and invalidation B from core 1, accepted one cycle later, could start, finish and leave before A's completion.
     - medium
     - No change was needed. The sequencer serves one invalidation at a time and leaves its respond state only when core 0's response arbiter grants the completion, which it does only with a credit in hand. B is broadcast only after that grant. A simulation of the sequencer alone, with core 0 out of credit for 40 cycles, broadcast B three cycles after A's completion was granted.
     - ``completion_order``: passes on the unchanged RTL (B's completion left 22 to 536 cycles after A's), and fails on a copy whose sequencer takes a completion as sent without its grant

Reading of the capture and AHB-Lite reset changes
-------------------------------------------------

We read the two changes that answer S4 and S5 (the test controller with its
top-level connection, and the AHB-Lite slave with the interface note) against
the requirements, the plan and the interface note, and worked the mode changes
and the reset cases through them. Small simulations of the RTL modules were run
outside the repository:

- The test controller from test entry through shift, capture and unload, with
  ``scan_en`` changed at the end of a counter period and in the middle of one,
  capture entered on the first edge after test entry, and ``test_mode``
  dropped during capture. The spacing between group edges was 1.25 ns in shift
  and 2.5 ns in capture and at every change of ``scan_en``, and a change in
  the middle of a period kept that spacing but rotated the capture order, which
  the notes' rule of whole counter periods excludes. The phases are flop
  outputs or their inverses, and the new enable sits in the counter's D path.
- The new AHB-Lite slave against the previous one on the same random bus
  (another slave with wait states, random core resets and handshake delays),
  with ``rst_fabric_n`` released: 1,000,000 fabric cycles with no difference
  on any output.
- The new slave with ``rst_fabric_n`` asserted within a cycle and released
  after an edge at random: 400,000 cycles and 12,874 address phases taken in
  reset. Every ERROR had both cycles, a transfer taken in the second cycle was
  answered again, HREADYOUT was high with OKAY whenever the block owned no data
  phase, ``ahb_hrdata`` was zero outside read data phases, and ID and CONFIG
  read correctly. No data phase completed OKAY once the reset had been seen at
  an earlier edge of it (T6 covers the last cycle).
- The slave from X with the reset held and the bus idle, on the RTL and on a
  generic gate netlist.

We did not synthesize, place or time either change, and ran neither the
testbench nor the sign-off. No finding is a fault of the RTL. Each of the
following asked for a change of the notes. T1 to T6 are now in the plan, the
interface note and the integration notes as the fix column gives them, and
T7 in the hand-off set.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The phase counter, ``scan_en_q`` and ``pace`` have no reset and take their values only at a ``clk_core`` edge with ``test_mode`` low. A tester that powers up with ``test_mode`` high starts them at random. The first shift edge may then raise any phase, and with ``scan_en_q`` low the first edge holds, so group 3 gets one shift edge fewer than the others and the groups capture in a rotated order. In a four-state simulation the group clocks stay unknown.
     - medium
     - The interface and integration notes require at least one rising edge of ``clk_core`` with ``test_mode`` low after power-up and before test entry.
     - chain shift simulation, which starts with ``test_mode`` low, and capture test on the final netlist
   * - T2
     - The group muxes are plain AND-OR selects, and with the counter at zero phases 2 and 3 are high. Test entry with ``clk_core`` held low gives groups 2 and 3 a rising edge, and test exit with ``clk_core`` held high gives every group whose phase is low one (groups 0 and 1 after a whole unload). The notes say only that the clock is held still. The extra edge comes before the first load or after the last unload, so no pattern is lost, but the tester cannot avoid it from the notes.
     - low
     - The notes say that ``test_mode`` rises with ``clk_core`` held high and falls with it held low, as the chain shift harness already does on entry.
     - chain shift simulation
   * - T3
     - No path from ``scan_en`` is timed in any mode, and the notes give no time for which ``clk_core`` must stay still after ``scan_en`` or ``test_mode`` changes. The net reaches every SE pin and clock gate of the block.
     - low
     - The integration notes give that time, taken from the routed ``scan_en`` net at SS with a margin.
     - capture test on the final netlist, with the tester's timing
   * - T4
     - The plan says that within the changes of ``scan_en`` the real spacing between two groups is never less than in the capture mode. At the change to capture, group 0 captures 6.25 ns after its own last shift edge, 5.0 ns after group 1's and 3.75 ns after group 2's, against 10, 7.5 and 5.0 ns in the mode, and group 1 captures 6.25 ns after group 2's last shift edge, against 7.5 ns.
     - low
     - The plan says that the mode gives the real spacing only for the pairs 2.5 ns apart. The other pairs are at least 2.5 ns apart, and function bounds every one of their paths to 1.176 ns (1.0 ns for a crossing), so none can fail.
     - capture-mode timing of sign-off; functional timing of sign-off
   * - T5
     - From X with the reset held and the bus idle, ``ahb_hreadyout`` is known after the second ``clk_fabric`` edge but ``ahb_hresp`` only after the third, because the second cycle of the ERROR response is taken from HRESP's own unknown value. The interface note says the second edge.
     - low
     - The note says the third edge. The 32 ns minimum reset is 16 fabric edges, so the X check and every reset sequence already cover it.
     - X check on the final netlist
   * - T6
     - ``rst_fabric_n`` asserts in the last cycle of a data phase, which is already showing HREADYOUT high with OKAY (a zero-wait ID or CONFIG access, or the cycle after a core-side handshake has completed). The response comes from registers, so the transfer completes OKAY with valid read data. The interface note says that a data phase in progress when the reset asserts ends in ERROR.
     - low
     - The note says that a data phase whose OKAY cycle has begun completes as given, and ``ahb_reset`` accepts it.
     - ``ahb_reset``
   * - T7
     - The hand-off table of the integration notes lists the func, shift and bist constraints of each level but not the capture mode's, which chip-level timing of capture needs.
     - low
     - The hand-off set takes ``LEVEL_capture.sdc`` from the capture mode as the other modes are taken.
     - ``make handoff``
