Yeovil-LLTLB plan
=================

Yeovil-LLTLB is the shared last-level TLB of an eight-core server cluster. It
holds 8,192 translations of 4 KB pages in eight address-interleaved slices of
four ways by 256 sets, and is built in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). Eight core ports reach the slices over a request crossbar
and come back over a return crossbar. Misses are merged per slice and sent as
walks to a walker pool outside the block. The processor carries twelve of these
blocks, one per cluster.

What the ports and registers show is specified in the interface note, which a
testbench can be built from. This note is the design: units, pipeline, clocks,
test, floorplan and power, with the sizes and margins derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - contents
   * - partition
     - ``lltlb_slice``
     - 8 times, R0
     - input buffer, four ``fakeram_256x128`` ways, compare, PLRU, miss-merge table, fill and invalidation control, response queue, BIST engine
   * - top
     - ``lltlb_top``
     - once
     - core ingress and egress, request and return crossbars, column return FIFOs, walk chain and fill return, shootdown sequencer, AHB-Lite registers, test controller

The slice is hardened once and placed eight times, so its timing views, LEF and
GDS serve every copy. Its flow control is by credits and every slice input and
output is a register next to its pin, so no combinational path and no ready
signal crosses the partition edge.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - source
     - modes
     - period
   * - ``clk_core``
     - top
     - port ``clk_core``
     - func, bist
     - 1.176 ns
   * - ``clk_core``
     - top
     - port ``clk_core``
     - shift (tester at 800 MHz)
     - 1.25 ns
   * - ``clk_fabric``
     - top
     - port ``clk_fabric``
     - func, bist
     - 2.0 ns, asynchronous to ``clk_core``
   * - ``clk_shift0`` to ``clk_shift3``
     - top
     - divide by 4 of ``clk_core``, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
     - 5.0 ns
   * - ``clk_core``
     - slice
     - port ``clk``
     - func, bist
     - 1.176 ns
   * - ``clk_shift``
     - slice
     - port ``clk``
     - shift
     - 5.0 ns

Pipeline
--------

A hit takes nine core cycles port to port. The request is sampled at edge 0 and
the core samples the response at edge 9. The specification allows 10, so one
transport register can still be added where placed timing asks for it.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - core ingress register (two-entry skid, registered ready), opcode decode
     - strip, under core C's pins
   * - 1
     - slice arbitration (round-robin over 8 cores, with the slice's input credit), 8:1 request mux
     - arbiters at the strip's centre, mux at the slice's column
   * - 2
     - slice input buffer
     - slice, south edge
   * - 3
     - SRAM read of all four ways, address from the input buffer's head
     - slice
   * - 4
     - way data registers
     - slice, beside each SRAM's pins
   * - 5
     - four-way compare with parity, hit select, PLRU update, miss-merge match and allocate
     - slice
   * - 6
     - slice output register
     - slice, south edge
   * - 7
     - column return FIFO
     - strip, at the slice's column
   * - 8
     - core arbitration (round-robin over 8 slices and the sequencer, with the core's credit), 9:1 mux, egress register
     - arbiters at the strip's centre, register under core C's pins

The sixteen arbiters sit together at the centre of the strip. A grant must pop
an ingress entry or a column return entry in the same cycle. From the centre
that round trip is at most about 550 um, against about 1,040 um from an arbiter
at the far column, and at about 0.3 ns per 550 um of buffered wire it leaves
the arbitration logic most of the cycle.

The SRAM reads 218 ps after its clock (240 ps with the 10% derate) and needs
50 ps of setup and hold on its inputs. The way data registers therefore sit
beside the SRAM pins, and the address comes straight from the input buffer's
head register.

Slice
-----

Slot rules
~~~~~~~~~~

- A lookup takes one slot.
- A fill takes two: a read of its set, to find an existing copy or an invalid way, then the write of one way (the existing copy's way, else an invalid way, else the PLRU victim). No page is held in two ways.
- An invalidation by VA takes two slots in its slice. One by ASID, by VMID or invalidate-all sweeps all 256 sets in every slice, a read and a write per set.
- After reset and after BIST every slice writes valid = 0 into all 256 sets before it returns its first request credit.

A hit needs valid, a tag and VMID match, and an ASID match unless the entry is
global. A way with a parity error counts as a miss, is cleared in a later
write slot, and is counted. The tree-PLRU state (3 bits a set, 768 flops) is
read and written in flops, with a bypass for back-to-back hits to one set.

Miss-merge table
~~~~~~~~~~~~~~~~

Each slice has ``MMT_ENTRIES`` = 21 entries. The specification planned 16 and
allows 8 to 24, chosen from the first synthesis to bring the slice nearest its
planned 26,000 instances: 22,622 cells at 16 entries and 27,739 at 24, about
640 cells an entry, so 21 entries give about 25,800. An entry
holds the page key (VPN, ASID, VMID), a state (free, walking, no-install) and up
to eight waiters (core, request ID, access type), about 180 flops. A miss
compares its key with every entry in one cycle. On a match it joins the entry,
otherwise it allocates a free entry and sends one walk. The entry allocated in
the previous cycle takes part in the compare, so back-to-back requests to one
page merge. A miss that finds the table or its entry's waiters full is replayed
from the input buffer.

A lookup that read a set before a fill of the same page wrote it would miss
after the entry is freed and send a second walk. Each miss is therefore
compared with fills still in the pipeline, and such a miss is replayed.

A fill is matched to its entry by slice and index and checked against the
entry's VPN. It answers every waiter, one response a cycle through the
response queue, with a permission check for each waiter's own access type.

Shootdown
~~~~~~~~~

A slice takes an invalidation in pipeline order. Lookups ahead of it may still
return the old translation, and lookups behind it (everything in the input
buffer when it arrives) wait until it is done. Before its first read the
invalidation waits for every fill that is between its two slots, marks the
matching table entries no-install, and keeps new fills out until its sweep is
done. An invalidation by VA marks every walking entry with the same VPN and
VMID, whatever its ASID, because the fill may turn out to be a global page. A
no-install entry's fill still answers the waiters that joined before the
invalidation but is not written.

Completion means that no old translation can still be delivered. A slice
reports done only when its sweep is finished, every entry that the
invalidation marked has been answered and freed, and its response queue and
output register hold nothing older. The sequencer then waits until every
response that stood in an addressed slice's column return FIFO, or on its way
into it, when that slice reported done has been popped. A FIFO under steady
traffic may never be empty, so the sequencer counts those entries down rather
than waiting for empty. Anything popped is already in an egress register and
leaves the block one cycle later, before the completion can.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models pass only with four rules that the first plan left out.
The slice keeps each of them.

- A fill's read waits while another fill is between its read and write, so two fills of one global page under two ASIDs cannot pick two different victims. The slice runs one fill at a time.
- An entry whose fill has arrived but is still answering its waiters counts as walking when an invalidation marks entries, and the done waits for its answers.
- A lookup enters the SRAM slot only if the response queue has room for every lookup in flight and one fill answer.
- A miss is compared with fills in the pipeline by the hit rule (global pages match any ASID), not by the table key alone. The key alone would cost a second walk, never a wrong answer.

Top
---

Each core ingress decodes the opcode and moves an invalidation into a queue of
its own, apart from the lookups, so that a stalled slice cannot delay it. In
each cycle in which invalidations are accepted, a 9-bit arrival mask (eight
ports and the AHB-Lite command) enters an order FIFO, with equal latency from
every port. The sequencer serves the masks in order and the bits within one
mask in core order, with the AHB-Lite command last, and broadcasts one
invalidation at a time.

Walk requests travel east along the strip through one arbitration register per
column to the walker port at the east end. Fills travel west from there with a
register per column. This keeps each at one bus instead of eight.

Clocks, test and BIST
---------------------

In test mode a two-bit Johnson counter on ``clk_core``, running at 800 MHz,
gives four phases with 50% duty that rise in group order. Each scan group has a
clock mux behind the clock-mux wrapper that selects ``clk_core``
(``test_mode`` = 0) or its phase (``test_mode`` = 1). ``test_mode`` and
``scan_en`` change only while the tester holds ``clk_core`` still, so the muxes
need no glitch-free switching and no path from either pin is timed. The counter,
its two pacing flops and the reset synchronizers are the only unscanned flops.

The counter advances on every ``clk_core`` edge while ``scan_en`` is high, so in
shift the phases rise 1.25 ns apart at 200 MHz. While ``scan_en`` is low it
advances on every second edge, so in capture the groups capture in order 0 to 3,
2.5 ns apart, each phase at 100 MHz. A register holds ``scan_en`` from the
previous edge, and the counter holds on the edge after ``scan_en`` changes,
with the pacing flop set so that the first capture edge is the second edge
after the change. One capture is eight ``clk_core`` edges with ``scan_en`` low.
Group 0's first capture edge then comes 2.5 ns after group 3's last shift edge,
and group 0's first shift edge 2.5 ns after group 3's capture edge. A counter
whose divide-by-two ran freely across the change of ``scan_en`` would give 1.25
ns at one of the two changes.

Because the groups capture in order, a path from group A to group B delivers
the value that A has just captured when A is less than B, and the value shifted
into A otherwise. Every path between groups has at least 2.5 ns in capture,
twice the functional period, so the capture mode meets setup wherever function
does. Its hold margin between groups is the 2.5 ns spacing less the difference
of the two groups' insertion delays. The capture mode of the constraints times
these paths on the phases with a 10 ns period. At the change into capture
that mode gives the real spacing only for pairs 2.5 ns apart, the closest being
group 3's last shift edge and group 0's first capture edge. Other pairs are
closer than the mode assumes (group 2's last shift edge to group 0's capture
is 3.75 ns against 5.0 ns), but at least 2.5 ns apart, and functional timing
bounds every one of their paths to 1.176 ns, so none can fail.

Scan group G holds slices G and G + 4 and the top's flops of column G. The
AHB-Lite registers and the test controller are in group 0, the walker stage at
the east end in group 3. Every core-domain flop of the top takes its group's
clock, never ``clk_core`` directly. The fabric-domain flops have their own mux
(``clk_fabric`` or phase 0), whose phase input comes from column 0's leaf of the
phase tree, so that its shift edge is balanced with group 0's at both corners.

Shift edge budget
~~~~~~~~~~~~~~~~~

In shift the phases rise 1.25 ns apart and the specification wants 1.0 ns
between any two groups' rising edges at their flops. That leaves 0.25 ns for
the difference between two groups' insertion delays, at every corner and
including the fabric flops. Phase 3 to phase 0 of the next period is also 1.25
ns. Capture and both changes of ``scan_en`` space the edges 2.5 ns apart, so
shift binds. The shift trees are therefore built beside the functional H-tree through
buffers at the same branch points, so that the groups' insertion delays track
each other across corners. After routing, a balance step measures each
group's edges on extracted wires at SS and FF and adds buffers ahead of the
early groups' phase inputs. The separation left is set by the spread within
each group (160 to 195 ps at SS).

Chains
~~~~~~

Chains hold at most 600 flops and are stitched by placement. A slice has 8,145
flops at 21 table entries, so its fourteen chains (8,400 places) stay in the
slice, between its own scan pins. The top has up to 2,893 flops in one
group, so its twenty chains (five per group) stay in their group. No chain leaves its group, so no lockup
latch is needed. Scan flops are SDFHx1 and have no asynchronous reset, so all
logic resets synchronously and the resets are held released in test mode.
Clock gates are ICGx1 with SE on ``scan_en``.

BIST
~~~~

Each slice has one BIST engine that runs March C- with solid and checkerboard
backgrounds on its four ways in parallel, in full 128-bit words, at
``clk_core``. The top starts the engines only when the whole block is idle
(ingress, crossbars, sequencer and its FIFO, and every slice's buffers,
pipeline, table and response queue), runs all eight, collects the results and
re-initializes the tags. In bist mode, case analysis selects the engine at the
SRAM input muxes.

Resets
~~~~~~

Crossings between ``clk_fabric`` and ``clk_core`` (AHB-Lite access to core-side
registers, the invalidate-all command, BIST control) use a request and
acknowledge handshake with two-flop synchronizers and held data. Each ready and
valid output is ANDed with its domain's synchronized reset, which is asserted
asynchronously, so no transfer completes in a cycle in which its reset is
asserted. The AHB-Lite slave takes every reset term from one register that
samples the synchronized fabric reset, so that all its flops act on an
assertion at the same edge. The minimum reset length of 32 ns with both clocks running covers,
in the slower fabric domain, three cycles to see the other domain's reset
through a synchronizer and one to withdraw a request, with a factor of four to
spare, and in the core domain the two synchronizer stages and the slice reset
pipeline.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, 702.54 x 351.27 um, fixed at RTL freeze from
the routed area of the first full pass. The eight slices are placed R0 in two
rows of four (slices 0 to 3 in the south row, 4 to 7 in the north row, slice S
in column S mod 4). The channels are 9.8 um between columns and 10.5 um
between rows (the specification allows 12).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - first full pass, slice
     - 59.2% of a 19,172 um2 core: macros 5,618, cells 5,672, taps 66 um2
   * - core for 53% routed
     - (5,618 + 5,672) / (0.53 - 0.0035 for taps) = 21,440 um2
   * - slice rows
     - 479 rows (129.87 um), a step of 8 rows keeping the SRAM pins on M4 tracks; the row pitch of 140.4 um is 26 M6 strap pitches
   * - slice width
     - 21,440 / 129.33 = 165.8, taken as 165.996 um (3,074 sites)
   * - column pitch
     - 165.996 + 9.828 = 175.824 um, a multiple of 0.432 um so that slice pins sit on the top's M5 tracks
   * - width
     - 4.752 + 3 x 175.824 + 165.996 + 4.32 = 702.54 um
   * - height
     - 702.54 / 2 = 351.27 um = strip 80.73 + 140.4 + 129.87 + 0.27
   * - routed slice utilization
     - 52.9% (predicted 52.9%)

The first route needed 74 um of strip without overflow, and the 2:1 outline
gives 80.73 um. 487 slice rows were tried first, which left an 8.4 um row
channel, and global routing overflowed there by 3,327 tracks.

The strip along the south edge holds the core-port registers, both crossbars,
the walk arbiter chain and fill return, and at its west end the AHB-Lite
registers, test controller and sequencer. It is sized by wires, not cells.
About 1,600 horizontal signals cross its middle (requests 8 x 81, responses 8 x
67, the walk and fill chains, the invalidation broadcast, the scan wires). The
top routes horizontally on M2, M4 and M6 with about 25 usable tracks a micron,
which gives about 64 um of strip. Requests and responses of a north slice run
vertically on M7 over the south slice of its column and reach the north
slice's pins in the channel between the rows.

Slice
~~~~~

The slice's 53% is the routed utilization (cells, taps and macros over the
core). The first floorplan was 156.06 x 123.39 um and routed at 59.2%, so the
outline fixed at RTL freeze is 165.996 x 129.87 um, which routes at 52.9%.
Each step of ``MMT_ENTRIES`` moves it by about 180 flops.

The four SRAMs (16.72 x 84 um, pins on one long edge on M4) stand in the north
band as two facing pairs. Way 0 (MY) and way 1 (R0) face one logic channel, and
ways 2 (MY) and 3 (R0) face a second. Ways 0 and 3 sit flush with the slice's
west and east edges and ways 1 and 2 stand back to back in the middle, because
rows narrower than 14 um beside a macro get no taps. The way data registers and
compare logic of each pair fill its channel. The band south of the SRAMs holds
the port registers, the table, PLRU, fill and invalidation control, and BIST.
All slice pins are on the south edge, on M5.

Clock tree
----------

``clk_core`` enters on the west edge and feeds one root buffer at the centre of
the strip. From there an H-tree of placed buffers reaches four column roots
with equal path lengths. The shift phase nets run beside it through buffers at
the same branch points, so both inputs of each group mux arrive matched. Below
each mux the tree builder builds that group's tree to the top's flops and to its
two slices' clock pins, allowing for the slices' own insertion delay from their
timing views.

Power
-----

- Slice: M1 and M2 rails, M5 and M6 straps. The M6 straps are the slice's supply pins, and the M5 straps over the SRAMs take their M4 rails.
- Top: M9 straps in VDD and VSS pairs of 1.376 um, 1.0 um apart, at 4.752 um (the slices' column pitch over 37), so that every slice copy sees the same stack pattern, one stack of each net every 4.752 um along each of its M6 pin rows. M8 straps run across the whole die in pairs of 0.84 um, midway between the slices' pin pairs, because the grid over a macro that has its own grid would otherwise end its M8 at the macro's halo and leave nothing above M6 across the M9 straps over 70% of the die. M8 and M9 keep 1 um between long edges, as the deck asks. M7 carries no power straps, only via landings, so that it stays free for the buses over the south slices. The strip and channels have their own grid from M1 to M6. The stacks keep their cuts 114 nm apart on every layer, and each stack from an M9 strap to a slice pin is one cut column wide, so that its M7 landing stays within M7's 640 nm width limit.
- Bumps: a VDD and VSS checkerboard at 50 um pitch over the whole die. The power sources are the bump pads' footprints on M9.

Static IR drop scales with current, so the specification's 3% at 1.25 times peak
power is 2.4% at the peak workload. We keep 1.8% for the top and 0.6% for the
slice, since their drops add.

The peak functional workload has all eight ports issuing every cycle at full
hit rate, fills returning, and invalidations by VA back to back. An
invalidation by ASID stops lookups for 512 cycles, so it cannot be part of the
peak. The peak shift workload is random scan data toggling half the flops.
Each SRAM counts 3.0 mW when read every cycle and 0.2 mW deselected (estimates
from an abstract model).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - core ports
     - 470 ps outside, in and out, against ``clk_core``
   * - walker port
     - 650 ps outside
   * - AHB-Lite
     - 1.0 ns outside, against ``clk_fabric``
   * - other ports, shift mode included
     - 20% of their clock's period outside
   * - uncertainty
     - setup 35 ps core, 60 ps fabric, 150 ps shift; hold 8 ps
   * - derate
     - 5% OCV early and late; 10% on the SRAMs, which have a typical view only
   * - Vt
     - SLVT at most 32% of instances
   * - utilization
     - slice 53%; top channels at most 12 um
   * - layers
     - slice M1 to M6; top M1 to M7; M8 and M9 power
