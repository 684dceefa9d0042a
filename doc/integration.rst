Integration notes
=================

These notes are for the chip team that places Yeovil-LLTLB in a cluster. The
block is delivered as a hard macro with its GDS, LEF abstract, Liberty views at
SS and FF, netlist, SPEF, constraints by mode, the scan definition and the IR
maps of both modes. The behaviour at its ports is specified in the interface
note.

Pins and placement
------------------

- The outline is a 2:1 rectangle of 702.54 x 351.27 um. Both core-port sets and the walker port sit on the south long edge in the cluster interconnect's pin order: cores 0 to 7 from west to east, request then response for each core, and the walker port at the east end. The interconnect abuts that edge.
- AHB-Lite, clocks, resets and test pins are on the west edge. The north and east edges have no pins.
- South-edge pins are on M5 and west-edge pins on M4, at a 0.096 um step within a bus.
- The block routes signals on M1 to M7. M8 and M9 carry its supply grid, which expects a VDD and VSS bump checkerboard at 50 um pitch over the whole block (see Power). Every routing layer is blocked over the whole outline in the abstract.

The table below lists every signal pin of the routed top in order along its
edge, with the span of the pin centres from the die's south-west corner. It is
written by ``scripts/pin_order.py`` from the final DEF of the run named in its
caption; the abstract and the DEF agree, since both come from the same
database.

.. include:: pin_order.rst

Walker pool
-----------

- The walker must answer every walk request with exactly one fill that carries the request's slice, table index and VPN.
- The walker must abandon every walk of this block while ``rst_core_n`` is asserted, and send no fill for them afterwards. A walk request has no room for an epoch, so a late fill could otherwise answer a new miss with the wrong page. A fill that matches no walking entry is dropped and counted in ``STRAY_FILLS``.
- Larger pages must arrive splintered to 4 KB. Each fill with a mapping installs one 4 KB entry. A fill with a fault status answers its waiters and is not installed, so the next miss walks again.
- A fault status means that no valid mapping exists. Permissions go in the attributes, and the block checks them for each request.

Cores
-----

- A core gives its response credits after it first sees its ``coreC_req_ready`` high, one pulse per response buffer, from 1 to 15. Three or more are needed for one response a cycle.
- The cores are reset with ``rst_core_n``, or drop their requests in flight and hand over their credits again once they see ready high, as after power-up.
- A core must return a credit for every response it takes. An invalidation's completion waits until the responses ahead of it have left the block, so a core that withholds credits delays every shootdown.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - source
     - use
   * - ``clk_core``
     - the cluster's core clock, pin on the west edge
     - every port but AHB-Lite, the slices, crossbars, walk and fill logic and the sequencer. 850 MHz (1.176 ns) in function and BIST mode. In test mode the tester drives it: 800 MHz (1.25 ns) in shift and capture
   * - ``clk_fabric``
     - the fabric's AHB-Lite clock, pin on the west edge
     - the AHB-Lite slave and the fabric side of its crossings, 500 MHz (2 ns)
   * - four phases
     - derived inside the block from ``clk_core`` in test mode
     - group G's clock in shift (200 MHz, one ``clk_core`` cycle apart) and capture (100 MHz, two cycles apart); see Test

``clk_core`` and ``clk_fabric`` are asynchronous to each other, with no
frequency or phase relation assumed. Every crossing between them goes through
a two-flop synchronizer with a request and acknowledge handshake, and the
constraints cut those paths with a reason for each. The chip may therefore
take ``clk_fabric`` from any source within its period. Stopping either clock
in function mode was not specified or tested.

Each clock is balanced inside the block to its port registers. The timing
views hold the insertion delay from the clock pin as their clock tree path, and
the chip balances its own clock to it at each corner.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers in their own domain. Each must be held for at least
32 ns, and for at least 16 cycles of the slower clock, with both clocks
running, which covers the other domain's detection and withdrawal of a
crossing in flight and the reset pipeline to the slices.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what it does
   * - ``rst_core_n`` alone
     - Clears every core-domain register: ports, crossbars, slices, tables, sequencer, counters and BIST results. Outstanding walks and invalidations are lost, and no response is sent for requests in flight. After release each slice writes valid = 0 into all 256 sets, and the ports take requests about 270 cycles later. The AHB-Lite side keeps running; a transfer to a core-side register gets ERROR up to the fifth ``clk_fabric`` edge after the release, so a master that must not see these errors waits five ``clk_fabric`` cycles.
   * - ``rst_fabric_n`` alone
     - Clears the AHB-Lite slave and the fabric half of each crossing. The slave samples the synchronized reset once, so it acts on an assertion at the second ``clk_fabric`` edge (the third when it falls close to an edge) and answers ERROR up to the third edge after release (the fourth when it rises close to one). An address phase taken in reset, and a data phase cut by the reset, end in the two-cycle ERROR response, and only the transfer in flight can have reached the core side. Unlike AHB-Lite's reset rule, ``ahb_hreadyout`` can be low in a fabric reset: in the first cycle of that ERROR and, from power-up, until the fourth ``clk_fabric`` edge in reset. Otherwise it is high in reset. Core traffic goes on undisturbed.
   * - both together
     - Both of the above; the block starts as after power-up.

``ahb_hreadyout`` and ``ahb_hresp`` come from response registers that no
reset clears, so they are known from the fourth ``clk_fabric`` edge in reset.
The core and walker ready outputs are low while ``rst_core_n`` is asserted.
Test mode holds both synchronized resets released, so the reset pins have no
effect on scan.

Test
----

Procedure
~~~~~~~~~

- Full scan: 132 chains of at most 600 flops (the longest has 582). ``scan_in[14S+13:14S]`` and ``scan_out[14S+13:14S]`` are the chains of slice S, and ``scan_in[131:112]`` the top's own, five per group. The scan definition lists every chain's cells in order with its group and phase.
- Scan group G holds slices G and G + 4 and the top's flops of column G. Chains of group G shift on phase G. No chain leaves its group, so there is no lockup latch.
- Entry: at least one ``clk_core`` edge with ``test_mode`` low after power-up, since the phase counter has no reset. Then, with ``clk_core`` held high, raise ``test_mode``, and wait 10 ns before the next edge.
- Shift: ``scan_en`` high, four ``clk_core`` edges a bit of the longest chain. The first edge after entry raises phase 0, and group 3 shifts last.
- Capture: with ``clk_core`` held, lower ``scan_en`` and wait 10 ns. Then exactly eight ``clk_core`` edges: the first holds, and groups 0, 1, 2 and 3 capture on edges 2, 4, 6 and 8.
- Unload: with ``clk_core`` held, raise ``scan_en`` and wait 10 ns. The first edge holds, and phase 0 shifts on the second.
- Exit: with ``clk_core`` held low, lower ``test_mode``.

The tester must hold ``test_mode`` and ``scan_en`` still while ``clk_core``
runs, and ``clk_core`` still for 10 ns after either changes: neither pin is
timed to a clock, and the routed ``scan_en`` net's longest path is 2.96 ns at
SS. ``test_mode`` rises with ``clk_core`` high and falls with it low, because
the group clock muxes have no glitch protection.

Pattern generation must model the groups capturing in order. A path from
group A to group B delivers the value that A has just captured when A is less
than B, and the value shifted into A when A is B or greater, so a path from
group 3 to group 0 carries the shifted-in value. Group 0's first capture edge
comes 2.5 ns after group 3's last shift edge, and its first shift edge 2.5 ns
after group 3's capture edge.

The chains invert: each scan cell stores the complement of its SI, and the
scan definition gives each chain's count of inversions from ``scan_in`` to
``scan_out``.

Memory BIST
~~~~~~~~~~~

BIST starts on a rising edge of ``bist_start`` or on a write of 1 to ``CTRL``
bit 1 over AHB-Lite. ``bist_start`` passes a two-flop synchronizer and an edge
detector on ``clk_core``, so it must be high for at least three ``clk_core``
cycles, and low for at least three before the next start. The block stops taking
requests and invalidate-all commands, waits until every request, walk and
invalidation has been answered, runs March C- with a solid and a checkerboard
background on all 32 SRAMs (the four ways of each slice in parallel, the eight
slices together), and then initializes the tags again. The ports then take
requests again. A start while BIST is pending or running is ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - result
     - meaning
   * - ``bist_done`` pin, ``STATUS`` bit 3
     - high from the end of the run until the next start or a core reset
   * - ``bist_fail`` pin, ``STATUS`` bit 4
     - with done: at least one way failed
   * - ``BIST_RESULT``
     - bit 4S + W set when way W of slice S failed
   * - ``STATUS`` bit 2, bit 5
     - BIST busy; tag initialization busy

On the final netlist of run r17, an idle block took 5,419 ``clk_core`` cycles
from ``bist_start`` to ``bist_done`` and 5,410 from the ``CTRL`` write, about
6.4 us at 850 MHz, with every SRAM passing (own check, ``make check-own``).
Traffic in flight lengthens the wait before the run. BIST mode is timed at
850 MHz like function mode.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - supply
     - one VDD and one VSS, 0.7 V nominal; figures at SS are at 0.63 V and 100 C
   * - bumps
     - checkerboard of VDD and VSS at 50 um pitch over the whole block, from (25, 25) um, 16 um pads, VDD where the sum of column and row is even; ``lltlb_top.bumps.csv`` lists each
   * - top grid
     - M1 and M2 rails; M5 and M6 straps at 5.4 um; M8 straps at 5.4 um across the whole die, slices included; M9 straps of 1.376 um in pairs at 4.752 um under the bumps; M6 to M9 stacks on every M6 pin row of each slice
   * - slice grid
     - M1 and M2 rails, M5 straps, and M6 straps that are its supply pins
   * - power, functional peak workload
     - slice 25.90 mW; top 216.8 mW, of which the eight slices 207.2 mW (run r17)
   * - power, shift workload
     - slice 9.19 mW; top 85.2 mW (run r17)
   * - static drop, sign-off, functional workload
     - top 1.30% VDD, 1.39% VSS against the specification's 1.8%; slice 0.34% VDD, 0.31% VSS against 0.6% (run r17; sign-off judges each level apart, so the two drops add)
   * - static drop, sign-off, shift workload
     - top 0.46% VDD, 0.50% VSS; slice 0.11% VDD, 0.09% VSS (run r17)
   * - power and static drop, BIST from the pin
     - slice 26.45 mW, 0.34% VDD, 0.31% VSS; top 216.7 mW, 1.33% VDD, 1.42% VSS, the highest of the three modes at the top (sign-off power and IR, run r17)
   * - static drop, whole block flat, at 1.25 times the workload
     - function 2.38% VDD, 2.42% VSS; shift 0.59% VDD, 0.56% VSS, against the specification's 3% (own flat analysis, run r17). In function mode 2.12% and 2.07% of that is the top's grid down to the slices' M6 pins

The flat analysis was not run for BIST mode, for which the specification
sets no drop. The SRAM's power comes from its abstract model, so every figure
that includes the SRAMs is an estimate.

Port budgets and timing models
------------------------------

The specification gives each port a budget outside the block, as a share of
its clock's period at the block's pins. The block meets its own part: the
rest of the period, after the clock's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - modes
     - outside the block, input and output
   * - ``coreC_*``
     - func, bist
     - 0.470 ns of the 1.176 ns period
   * - ``walk_*``
     - func, bist
     - 0.650 ns
   * - ``ahb_*``
     - func, bist
     - 1.0 ns of the 2 ns ``clk_fabric`` period
   * - every other port, and every port in shift and capture
     - all
     - 20% of the period, driven by ``BUFx2_ASAP7_75t_R`` into 2 fF

Input delays refer to the mean clock arrival at the port registers, so the
budgets hold at the pins. ``rst_core_n``, ``rst_fabric_n`` and ``bist_start``
are bounded from the pin by a maximum delay, not from a clock.

The Liberty views cover function mode at SS (0.63 V, 100 C) and FF (0.77 V,
0 C); BIST mode uses the same arcs at the same period. Test mode has no model
of its own: shift and capture are applied through the block's own pins by the
tester, and the mode SDCs time them on the netlist.

Hand-off set
------------

``make handoff`` gathers what integration takes into ``build/handoff/lltlb_slice``
and ``build/handoff/lltlb_top``, and ``make signoff`` runs it after the sign-off.
Every file comes from the final layout of its level, from that layout's views,
or from its sign-off runs, and no layout is rebuilt on the way. The timing
views are written on sign-off's extraction, so they need the level's
functional-power sign-off run. The target ``views-final-top``, which the
hand-off runs first, writes the slice's into ``final/signoff_views`` and then
the top's, and redoes them only when their inputs have changed.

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
     - the level's routed database on sign-off's extraction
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
tree path. Its arcs hold no derate, although the views' constraints set them:
the chip must derate the model as a cell with the specification's 0.95 early
and 1.05 late, as the read-back does (run r15a). Exceptions
given with ``-to`` (the clock crossings, and ``scan_out`` setup) are left out
of the model, so the model is tighter than the block on those paths.

The views of both levels are written on sign-off's extraction, the one in
the SPEF files of the set, and they time each input of a gate on its own, as
sign-off does. The router's own timing counts two inputs that carry one
signal as switching together, which made the top's SS view 19.9 ps short of
flat timing on the hold of ``walk_req_data`` (run r15a). The flow keeps
views of the slice on its own extraction, which the top's layout and
sign-off read. They are not handed off, because they differ from sign-off's
timing at the slice's ports by up to 104 ps of hold (run r15b).

There is no second model for test mode. Shift, capture and BIST are applied
by the tester through the block's own pins, and are timed by the mode SDCs,
which carry the port budgets of the specification: 20% of the ``clk_core``
period outside for the test and scan pins, in shift as in function. In
shift and capture each group is clocked by a phase that the test controller
divides from ``clk_core``, and the ports of group G are timed against phase
G, which rises G ``clk_core`` cycles after phase 0 in shift. A Liberty model
from the open timer holds arcs against ``clk_core`` alone, and that timer
reads no generated clock from Liberty, so such a model would lose the
phase's edge offset of up to three cycles. For test mode, the chip therefore
times the block from its netlist and SPEF under the shift, capture and BIST
SDCs of the set, which create the phases as the block's sign-off does.

The mode SDCs time the block's own netlist with its SPEF. Their port delays
refer to the register clock pin nearest the mean clock arrival, so they are
not for use with the Liberty views, whose arcs already count from the clock
pin. With the views, the chip applies the specification's budgets at the
block's pins and balances its own clock to the views' clock tree path.

The SPEF files are the extraction that sign-off timed. ASAP7 has a single set
of extraction rules, so the SS and FF files hold the same extraction. The
views and the mode SDCs were made on it. Flat timing of both netlists with
these files gives exactly sign-off's worst slack, +9.6 ps of setup at SS and
+6.1 ps of hold at FF, and meets every mode at both corners (run r17).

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
In sign-off's maps of the top the slices are grey with a single node where the
top feeds each of them, so the drop inside a slice is read from the slice's own
map, and the two drops add. The flat maps (``ir/lltlb_top_flat_MODE_NET``, a
picture and a file of every node's drop) come from the own flat analysis of
the top with every slice copy's cells and grid, at 1.25 times each workload's
power, and show the whole block at once.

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

In run r17 every read-back passed. Through the top's views, port slack
agreed with flat timing within 2.4 ps at SS (hold at ``scan_out[59]``) and
1.8 ps at FF, on every one of 1,429 setup and 1,692 hold comparisons, and the
manifest lists 61 files for commit ac06ea8.

Setup and hold constraint tables are not compared between corners entry by
entry, because they are differences of data and clock delays and can change
sign. Model timing compares the port slack that the chip will see, so it also
covers those tables.

Open items
----------

What is known to be open or estimated at this hand-off, with its figure:

- The flow keeps views of the slice on the router's extraction, with the
  router's timing of gate inputs, because the top's layout and sign-off read
  them. They are not handed off. Through views of both levels on the
  router's extraction, a top port into the slices read up to 104 ps more
  hold than flat timing on sign-off's extraction
  (``scan_in[54]`` at SS). Flat timing of the whole block on that extraction
  meets every mode at SS and FF, with sign-off's worst slack (runs r15b and
  r17).
- No timing model for test mode. Shift, capture and BIST are timed by the mode
  SDCs on the block's netlist.
- The SRAM's timing and power views are typical only, so the derates of the
  specification stand in for its corners, and every power and IR figure that
  includes the SRAMs is an estimate from its abstract model.
- DRC is judged on the windows that sign-off draws, and LVS traces metal to
  the cells' pins without device extraction, since the kit has no deck for
  either at this size.
- BIST-mode drop is judged by sign-off at each level (run r17) but not by
  the flat analysis of the whole block.
- Sign-off proves each level's routed netlist equal to its synthesized
  netlist (with ``scan_en`` low). ``make equiv-slice`` and ``make equiv-top``
  prove each level's placed netlist equal to its RTL, the top with the slices
  compared at their pins (run r15c, and in every CI run since, the last on
  r17's RTL). The top's proof runs without the
  equivalence tool's guard on clock and reset pulses, which left it without an
  answer, so glitches on clocks and resets and the crossings between
  ``clk_core`` and ``clk_fabric`` are outside it. Shift is outside both proofs.
- Sign-off's mutation testing leaves six of the top's mutants and one of the
  slice's alive, since none changes a port. The project's check of the rules
  inside the block catches six of them when each is planted in a copy of the
  RTL (runs r16a and r17), and the seventh is equivalent. The verification note gives
  each rule and its limits.
