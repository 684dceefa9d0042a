Verification
============

The block is verified by one self-checking testbench at the top level,
``lltlb_tb`` in ``tb/lltlb_tb.sv``, with the design instance ``dut``. It was
written from the interface note alone and sees the block only at its ports.
It judges every response against a reference model, the package
``lltlb_ref_pkg`` in ``model/lltlb_ref_pkg.sv``, which holds no pipeline and
no cycle counts. Cycle counts enter only the latency and throughput figures and
a few bounds that follow from the specification's sizes (tag initialization
and BIST length).

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (1.176 ns by default),
except in the shift run, which keeps the tester's 1.25 ns throughout, and
``clk_fabric`` at 2.0 ns, started with a non-integer phase so that their
edges drift against each other. The reset runs move that phase by seed. The
bench samples every output at the rising edge of its clock and drives the core
and walker inputs on the falling edge of ``clk_core`` and the AHB-Lite inputs on
the falling edge of ``clk_fabric``, so no input changes where the design samples
it.

The bench has four kinds of agent:

- Eight core agents. Each presents requests with valid/ready, holding valid and
  data until ready, and takes a fresh request ID from those it has no answer
  for. It hands over its response credits (1 to 15, 8 unless a run sets them)
  one pulse a cycle from the first cycle after it sees its ready high, and
  returns a credit after a delay drawn for each response. It can also pulse
  credits in core reset and before ready, which the block must ignore.
- A walker that takes each walk request, reads the page tables at that edge
  and answers with one fill after a random delay, in any order. It can hold the
  fills of chosen pages, send stray fills on command, and abandons every walk
  while ``rst_core_n`` is asserted.
- An AHB-Lite master with single NONSEQ transfers. In most runs the block is
  the only slave, so ``ahb_hready`` is its own ``ahb_hreadyout``. After a
  fabric reset the master starts no transfer until the slave has let go (the
  fourth ``clk_fabric`` edge after the release), since the block answers
  ERROR until then.
- In the ``ahb_reset`` test, a second slave on the same bus. The bench then
  plays the decoder and multiplexor of an AHB-Lite system: ``ahb_hready`` is
  the ``HREADYOUT`` of whichever slave owns the data phase, or high from the
  default slave when none does. The second slave inserts 0 to 3 wait states of
  its own and answers OKAY. A transfer to the block can follow one to the
  second slave, so that the block sees its address phase held while
  ``ahb_hready`` is low and taken at the edge where the other data phase ends.

Reference model
---------------

The model holds the page tables: per VMID, ASID and VPN a present bit, PPN,
attributes, global bit and a version that changes when the bench remaps a page.
Pages never written read as a present page with every permission and a PPN
made from the key. Each walk request that leaves the block is recorded with
the PTE current at that edge, and the fill that answers it with its time.

A lookup's response is legal when some recorded walk gives exactly that answer
for the request's own access type, and:

- the walk was of the same key, or of the same VMID and VPN with a global PTE,
- its fill was taken before the response,
- no invalidation completed before the response that clears that walk's entry
  and was accepted after the walk left the block.

An invalidation by VA clears the entries with its VPN and VMID whose ASID
matches or which are global, one by ASID the non-global entries of that ASID and
VMID, one by VMID every entry of the VMID, and invalidate-all everything. A core
reset and the end of a BIST run clear every entry. This rule covers the
ordering table of the interface note at once: old translations are legal until
a covering completion is seen, a fill of a walk that read an old PTE is legal
only before the completion, and a response held in the block for lack of
credit is judged when it leaves. A translation needs the permission bit of the
request's access type (access type 3 as a load), else the status is a
permission fault, and an absent page gives status 1. PPN and attributes must be
zero unless the status is 0.

Replacement is judged in a few sets that the bench looks up one request at a
time, so that each lookup is seen to hit or to walk. The plan gives a 4-way
tree PLRU, in which every hit and every fill points the tree away from the way
it touched and a fill into a full set takes the tree's victim. Which empty way
a fill takes, and the tree's state after the tag initialization, are not
specified. The class ``replacement_set`` therefore keeps every placement of the
pages in the four ways, with every tree state, that agrees with the hits and
misses seen so far, and a lookup that leaves none fails.

The model also keeps the invalidation order. Port invalidations are ordered by
the cycle in which the block took them and then by port. An invalidate-all
from ``CTRL`` is placed somewhere inside its write transfer, and its
completion is seen by polling ``STATUS``, so the bench only judges the order
against it where the times leave no doubt. At each completion the model checks
that the fill of every covered walk that left before the invalidation was
taken earlier (by VA every ASID counts, because the page may turn out to be
global).

Checks in every run
-------------------

- Every request gets exactly one response, with its ID, by the end of the run.
  A response for no request in flight, or without a credit, fails.
- Every walk request names the slice of its VPN, a table index below
  ``MMT_ENTRIES``, zero bits 79:78, an index not already walking, and the key
  and access type of a lookup still waiting. A second walk of one key while the
  first is in flight fails, unless an invalidation could have marked the first
  one no-install. No slice has more than ``MMT_ENTRIES`` walks in flight.
  ``MMT_ENTRIES`` is read from ``CONFIG`` at the start of each run.
- A walk request, once valid, stays valid and unchanged until it is taken.
- Every ready and valid output of the core ports and the walker port is low
  at every edge while its reset is asserted, from the edge after the
  assertion. The AHB-Lite slave is held to the AHB-Lite rules instead.
- The slave is in reset from the second edge with ``rst_fabric_n`` low to the
  third edge after its release, since its synchronizer and sampling register
  delay both. In that time the idle slave answers OKAY with
  ``ahb_hreadyout`` high and ``ahb_hrdata`` zero. A transfer whose address
  phase is taken in that time, or whose data phase is still waiting at an edge
  in it, must end in ERROR and never OKAY, with at most 4 wait states once
  the reset has reached it. This is judged from the bus alone in every run.
- ``coreC_rsp_data`` and ``walk_req_data`` are zero while their valid is low.
  ``ahb_hrdata`` is zero outside the data phase of a read, and an idle slave
  answers OKAY with ``ahb_hreadyout`` high. An ERROR response takes its two
  cycles.
- No core-side output, ``scan_out`` or AHB-Lite output is unknown after reset
  (in the four-state run).
- ``req_ready`` stays low for at least 256 cycles after a core reset ends (one
  write per set) and is high on every port within 600 cycles.
- From 8 cycles after a BIST start until ``bist_done`` no request is taken, and
  at ``bist_done`` nothing is in flight and no port has moved for at least two
  March C- passes and a tag initialization (5,376 cycles).
- ``bist_done`` and ``bist_fail`` are low through a core reset.
- At the end, ``STRAY_FILLS`` equals the stray fills sent since the last core
  reset, and ``PARITY_ERRORS`` is zero, since no run leaves an injected error
  behind.
- While every page is cached and nothing is invalidated (the throughput,
  random and latency measurements), no walk may leave the block.
- A watchdog fails a run after 400,000 cycles.

Nothing is judged before reset has acted. The ready and valid rules start
2.5 cycles into the first reset, and the data, X and BIST rules once the reset
has been held for 32 ns, so a random start state is judged only after reset.
In the shift run the output rules stop when the clocks are held to enter test
mode, and start again in the same way with the resets that end it.
The first failure prints ``BENCH FAIL`` and raises ``$error``
(``+max_errors=N`` goes on to the Nth). A passing run prints ``BENCH PASS``
last.

Test plan
---------

The R rows are the design review's first round and S1 to S6 its second.

.. list-table::
   :header-rows: 1
   :widths: 12 20 50 18

   * - run
     - plusargs
     - what it shows
     - covers
   * - ``throughput``
     - ``+test=throughput +seed=1``
     - Each core streams consecutive pages of its own 1,024-page window,
       starting at page C of it, so the slices see a permutation. After one
       pass that fills all 8,192 entries, four to a set, hits are counted over
       2,000 cycles.
     - R3, R5
   * - ``random``
     - ``+test=random +seed=2``
     - Random pages from a warm set of 2,048, all hits, on every port.
     - R3
   * - ``latency``
     - ``+test=latency +seed=3``
     - One uncontended hit at a time from every core to every slice. The worst
       count from the edge that takes the request to the edge that samples the
       response must not exceed 10.
     - R4
   * - ``workload``
     - ``+test=workload +seed=4``
     - Every port issuing every cycle over 128 warm pages each, while each core
       keeps one invalidation by VA of a remapped page in flight, so the
       sequencer is never idle and the invalidated pages are walked and filled
       again. The peak activity for power lies between the two window figures.
     - R11
   * - ``misses``
     - ``+test=misses +seed=5``
     - Eight misses to one page in one cycle and in consecutive cycles (one
       walk). Sixteen misses to one page (waiters full, replayed, one walk).
       Every slice's table full with two more misses waiting, on pages with
       VPN bits 35:33 set: all entries but the last are allocated and then
       joined from a second core while the last is still free, and the last
       takes eight waiters from eight cores. Exactly ``MMT_ENTRIES`` walks
       each, nothing dropped, every waiter answered once. In one set of every
       slice, twice with sets that differ in every bit, 48 lookups one at a
       time over six pages, each hit or miss checked against the replacement
       model. A global page walked under two ASIDs with a remap in between
       (a fill for a cached page). Eight attribute sets with every access type
       on fill and on hit. A load, store and fetch merged on a read-only page
       in both orders. Walk faults of status 1, 2 and 3 with several waiters.
       The protocol model cases of merging and fills (listed below).
       Forty lookups of one page across its fill at twelve fill delays (one
       walk). A random mix over a small set with evictions. The walker takes
       walk requests three cycles in four.
     - S2, with the merge, replay, fill and permission rows
   * - ``shootdown``
     - ``+test=shootdown +then=completion_order +seed=6``
     - Invalidations by VA, ASID and VMID and invalidate-all from several ports,
       several in one cycle, while one slice is blocked by a full table of held
       walks, with completion order checked against acceptance order. Each kind clears what
       it covers and keeps the rest. In every slice, walks in flight under
       another VMID or ASID are installed across an invalidation and covered
       ones are not. A walk that read the old PTE with its fill held 300 cycles
       past the invalidation. Hits held in the return path of every slice for
       lack of core credit, released core by core. A global and a private page
       walked under ASID 7 across an invalidation by VA under ASID 5. The
       protocol model cases of the shootdown (listed below) that need no
       sweep over the fill timing. Old hits held in every slice's own response
       queue across an invalidation, and every slice's table filled with held
       walks across an invalidation by ASID. Then the ``completion_order``
       test.
     - R2, R6, S1, S3, S6, with the invalidation rows
   * - ``races``
     - ``+test=races +seed=12``
     - An invalidation by VA of a remapped page accepted in each cycle from 16
       before to 22 after the fill of the same page, in slices 0 and 7. Five
       invalidations by ASID, each with one covered fill in every slice taken
       at another offset, so that together they cover -16 to 16 cycles. One
       more invalidation by ASID with covered fills landing one a cycle in set
       order in three slices at staggered times.
     - R1
   * - ``credits``
     - ``+test=credits +seed=7``
     - After a core reset with credit pulses in reset and before ready, the
       cores hold 1, 1, 2, 3, 15, 1, 4 and 1 credits and return them up to 60
       cycles late. A single credit held back stops the second response.
       Random traffic with hits, misses, invalidations and junk on idle inputs.
       At rest the block must hold exactly the credits each core gave.
     - R5, with the credit rules
   * - ``ahb``
     - ``+test=ahb +then=ahb_reset +seed=8``
     - Every register and its reset value, writes to read-only registers, ERROR
       for every size but 2 and for unlisted and unaligned addresses, a
       transfer that is not selected. ``ERR_INJECT`` on the tag word, the entry
       word or both in every slice, into a different way of a set each time:
       the next lookup misses and walks again and ``PARITY_ERRORS`` adds one.
       The page is then written bad again into the way just cleared, and an
       invalidation by VA that reads it first must add one more. Stray fills
       for a free index and for a walking entry with another VPN. ``STATUS`` bit 1 write-1-to-clear, and a
       second invalidate-all while the first is busy is ignored. Then the
       ``ahb_reset`` test.
     - counters, register map
   * - ``bist``
     - ``+test=bist +seed=9``
     - BIST from ``bist_start`` and from ``CTRL``, each while every port streams
       and a fill is held, with a second pin edge while it runs and an
       invalidate-all written while it is pending. The ports stop, the pins and
       ``STATUS`` show done without fail, ``BIST_RESULT`` is zero, the
       invalidate-all completes after BIST, and every page misses afterwards.
     - R8, with the BIST rows
   * - ``resets``
     - ``+test=resets +seed=10``
     - Core reset alone for 32 ns in mid-traffic with walks outstanding and
       AHB-Lite reads going on (core-side ones must answer ERROR), then stale
       fills for the abandoned walks, which must be dropped and counted. A
       write to ``ERR_INJECT`` in core reset has no effect. Fabric reset alone
       in mid-transfer, four times at other offsets, with core hits going on at
       no less than half their rate. Both resets together. The fabric reset
       asserted in each cycle of a core-side register transfer. The ports
       present a request from the first cycle after release, and the AHB-Lite
       master a transfer from the first cycle in which the block is out of
       reset.
     - R7, R10, with the reset table
   * - ``reset_sweep``
     - ``+test=reset_sweep +seed=11``
     - The core reset alone and both resets, at 32 ns, asserted in each cycle
       of a core-side register transfer (eight offsets 2.13 ns apart, each at
       another phase of both clocks), with lookups in flight.
     - R10

The sign-off command takes at most twelve runs, so two tests follow another
in one run, named by ``+then=``. Each can also run alone with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 50 18

   * - test
     - plusargs alone
     - what it shows
     - covers
   * - ``ahb_reset``
     - ``+test=ahb_reset +seed=14``
     - With the second slave on the bus, one transfer taken at each fabric
       edge from four before to six after the release of ``rst_fabric_n``,
       eleven resets for each of an ``ID`` read, a ``STRAY_FILLS`` read, a
       ``PARITY_ERRORS`` write and a ``CONFIG`` read (the last behind the
       default slave, the others behind 0 to 3 wait states of the second
       slave). Edges up to the third after the release must give ERROR, and
       later ones the register's answer. Eight transfers in one held fabric
       reset, an invalidate-all and an ``ERR_INJECT`` write among them, all
       ERROR and without effect. The fabric reset asserted at 0.9 ns steps
       through an invalidate-all write and a ``STATUS`` read waiting on their
       handshake (16 steps each), and at 0.4 ns steps through the ERROR
       response to an unlisted address (10 steps). What the reset meets must
       end in ERROR. In a held core reset, ``ID`` and ``CONFIG`` answer and every
       core-side register gets ERROR, and ``CTRL`` writes there start nothing.
       One transfer at each fabric edge from four before to nine after the
       release of ``rst_core_n``, for a ``STRAY_FILLS`` read, a
       ``PARITY_ERRORS`` write and an ``ID`` read.
     - S5, with the reset table
   * - ``completion_order``
     - ``+test=completion_order +seed=15``
     - Core 0 spends its eight credits on hits and keeps them. It then sends
       invalidation A, and core 1 sends B, accepted one cycle later. Neither
       completion may leave for 300 cycles (800 where A or B sweeps a whole
       slice). Core 0 then returns one credit, and B's completion must leave
       in a later cycle than A's. Four rounds: A and B by VA in two slices, by
       VA in one slice, A by ASID with B by VA, and A by VA with B by VMID.
     - S6, with the invalidation rows

Both tests pass on the RTL, in Verilator and in the four-state simulator. In
the ``ahb`` run the fabric reset turned 9 of the 16 invalidate-all writes and
11 of the 16 ``STATUS`` reads into ERROR, and the others had finished OKAY
before an edge in reset saw them. A core-side register first answered OKAY at
the fourth fabric edge after the release of ``rst_core_n``. On an RTL whose
response registers were cleared by the reset the test failed at once:
``ahb_hreadyout`` was low in reset, address phases taken by the second
slave's ``HREADY`` in reset were answered OKAY after the release, and a
transfer taken in a held reset waited until the release.

``completion_order`` passed on the unchanged RTL, so the case was already
handled. In every round B's completion left 22 to 536 cycles after A's, and
neither left while core 0 had no credit. With a sequencer that does not wait
for the completion's grant, B's completion left first and the run failed.

One more run is not among the twelve that the sign-off command repeats. The
power and IR checks in shift mode name it by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 12 20 50 18

   * - run
     - plusargs
     - what it shows
     - covers
   * - ``shift``
     - ``+test=shift +seed=13``
     - With both clocks held, ``test_mode`` and ``scan_en`` rise. ``clk_core``
       then runs at 1.25 ns and every ``scan_in`` bit takes new random data
       once a shift cycle, 640 shift cycles to fill the longest chain and 600
       more between the figures ``shift_start_ns`` and ``shift_end_ns``, the
       window for power. With the clocks held again the block leaves test
       mode, and both resets must bring it back: ports ready after the tag
       initialization, ``STATUS`` clear and a lookup on every port answered.
       The shift cycles outnumber the functional ones, so that the run's
       usual slice clock is the 5 ns shift clock.
     - peak shift load for power and IR

R9, R12 and R13 are layout findings, which the scan and layout checks cover.

Protocol model cases
--------------------

Each counterexample of the protocol models is a directed case, named as in
the protocol model note. A PTE is changed before each invalidation, and
after it every core that used the page must walk again and get the new PPN.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - how it is driven
   * - ``inv_va_during_fill``
     - ``races``
     - offsets -16 to 22, slices 0 and 7
   * - ``inv_asid_during_fill``
     - ``races``
     - offsets -16 to 16, one slice per offset, eight in each sweep
   * - ``inv_va_global_walk_other_asid``
     - ``shootdown``
     - fill held 200 cycles, global and private page
   * - ``inv_va_during_walk``
     - ``shootdown``
     - fill held 300 cycles, two waiters
   * - ``inv_va_during_fill_answers``
     - ``shootdown``
     - 32 hits queued behind the two answers on ports 0 and 2
   * - ``inv_completion_after_old_response``
     - ``shootdown``
     - offsets 0 to 16, port 0 out of credit for 60 cycles
   * - ``inv_asid_two_slices_one_late``
     - ``shootdown``
     - fill held 600 cycles
   * - ``inv_order_ports_slice_blocked``
     - ``shootdown``
     - offsets 0 to 4 during one ASID sweep
   * - ``fill_global_two_asids_back_to_back``
     - ``misses``
     - gaps 0 to 4, exactly one of four pages displaced
   * - ``miss_after_fill_write``
     - ``misses``
     - offsets -16 to 16, one walk each
   * - ``miss_global_other_asid_during_fill``
     - ``misses``
     - offsets -16 to 16 in slice 0, with a second walk only at offsets before
       the first single-walk one, none at 16, and at least one offset where the
       lookup is answered later than a plain hit with no second walk (replayed
       behind the fill)
   * - ``response_queue_full_fill_answers``
     - ``misses``
     - ports 0 to 2 out of credit, eight hits behind the fill
   * - ``merge_load_store_read_only``
     - ``misses``
     - both orders, then as hits

The bench cannot see inside the block, so the check that no lookup finds two
hitting ways is made at the ports only: a page in two ways displaces two
pages where one is expected.

Figures
-------

Figures from the runs on the RTL, Verilator, ``clk_core`` at 1.176 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - ``hit_lookups_per_kcycle``
     - 8000
     - the specification's goal is 8,000 (eight a cycle)
   * - ``random_lookups_per_kcycle``
     - 4961
     - recorded, about 4,900 expected
   * - ``hit_latency_cycles``
     - 9
     - 10 at most
   * - ``workload_lookups_per_kcycle``
     - 4206
     - recorded
   * - ``ahb_core_wait_states``
     - 6
     - recorded
   * - ``bist_cycles_from_pin``
     - 5860
     - recorded, from the start to ``bist_done``

All twelve runs took 27 s together in the sign-off command's own build, on a
machine shared with other jobs (the ``ahb`` run with ``ahb_reset`` 4.7 s, the
``shootdown`` run with ``completion_order`` 3.7 s). In the four-state
simulator every run also passed, from unknown registers and, for the reset
run, from a random start state of the design. After the AHB-Lite reset change
the reset run from a random start and the ``ahb`` and ``shootdown`` runs with
their ``+then`` tests were run there again and pass.

Running
-------

The runs are make targets of the simulator include in ``tools/``::

    make -f tools/sim.mk bench            # every run, logs in build/tb/
    make -f tools/sim.mk bench-shootdown  # one run
    make -f tools/sim.mk bench-4state     # the reset run in four states from a random start

The include's ``ahb`` and ``shootdown`` targets run their ``+then`` tests as
the sign-off command does.
A run passes when its last line before the simulator's own report is
``BENCH PASS``. ``+verbose`` prints every handshake, and ``+window=N`` sets the
throughput window per core (1,024 by default, which fills all 8,192
entries).

Scan capture
------------

The capture check (``make check-capture``) runs one capture on the top's
netlist, with the slices' netlists, in the simulator without timing.
``clk_core`` runs at 1.25 ns. With the clock held, ``test_mode`` and
``scan_en`` rise, and every chain is loaded in 582 whole counter periods. With
the clock held low, ``scan_en`` falls for exactly eight cycles and then rises,
and every chain is unloaded.

Every flop is loaded with zero except the registers below, which keeps the
slices' outputs, the other column FIFOs and the sequencer idle. A model takes
the capture edges in the order 0, 1, 2, 3 and gives 128 register bits. The
bench reads them in the cells after the capture and again at ``scan_out``. It
also checks that the group clocks rise on ``clk_core`` edges 2, 4, 6 and 8
after the last load shift, and group 0 again on edge 10.

.. list-table::
   :header-rows: 1

   * - groups
     - launching register (loaded, captured)
     - capturing register (loaded, expected)
   * - 0 to 1, 1 to 2, 2 to 3
     - ``u_ctrl.u_regs.slice_inject_valid`` (22, 80) and ``_kind`` (1, 2) from an ``ERR_INJECT`` access in progress, then ``control_stage[1]`` and ``[2]``
     - ``control_stage[1..3].inject_valid_q`` (44, 04, 08, expected 80), ``inject_kind_q`` (3, 0, 1, expected 2)
   * - 3 to 0
     - ``u_column_fifo3.read_pointer`` (2, 3), a pop for core 0
     - ``u_egress0.data_q`` (0, expected slot 2's data 5a3c96f00ff0c3a5, slot 3 holding its complement)
   * - 3 to 2, 2 to 1, 1 to 0
     - ``control_stage[3..1].parity_error_q`` (88, 44, 22)
     - stage 2 = 88, stage 1 = 44, ``u_parity_errors.event_reg`` = 22
   * - 0 to 2, 2 to 3
     - ``u_egress0.credit_count`` (2, 1)
     - ``u_response_arbiter0.priority_mask`` 1f0, then the FIFO's read pointer 3

``make check-bad-capture`` must fail twice: against a model with groups 1 and
2 swapped, and on a copy of the netlist whose test controller captures on every
cycle. The check shows the capture order and the functional paths, not their
timing, which the capture mode of the constraints covers. Only the top's
registers are checked, and the model's assumption that the slices and the
sequencer stay idle from the all-zero load is shown only by the outcome.

Limits
------

- The throughput run is the longest, at about 6 s here, because the walker
  port fills at most one entry a cycle.
- The bench cannot see where an invalidate-all from ``CTRL`` enters the order
  or when it completes, only the ``STATUS`` polls around it. Responses between
  its real completion and the poll that shows it are not judged against it.
- The permission check on stores and fetches relies on the walker's
  attributes only. The user bit and bits 63:54 are passed through and compared,
  not interpreted.
- Over-clearing is judged only where the bench keeps a few pages in distinct
  sets: a block that clears more than an invalidation covers passes the
  legality rule, and only the "kept" checks of the shootdown run catch it.
- "A page never sits in two ways" is seen only when two copies would answer
  differently. The ready rule "falls only when the next request could not be
  held" is not checked.
- ``bist_fail`` and ``BIST_RESULT`` are only seen at zero, since the SRAM model
  has no fault to inject.
- In the sign-off mutant check of run r12 the runs caught 27 of 30 mutants
  drawn over all modules and 15 of 20 in control logic at the top. With the
  two shootdown phases added since, 28 of 30 and 16 of 20 (see below).
- Most checks were seen to fail, on the sign-off mutants or on deliberately
  broken copies of a behavioural model of the block used to bring the bench
  up. The idle AHB-Lite response in reset and the rule that a transfer met by
  the fabric reset ends in ERROR were seen to fail on the RTL before its
  AHB-Lite reset change. The order checks of ``completion_order`` failed on a
  copy of the RTL, kept out of the repository, whose sequencer took a
  completion as sent without its grant. The two-cycle ERROR shape, the BIST
  pins in core reset and the unknown-value checks were never seen to fail.
- The bound of 4 wait states for a transfer that the fabric reset has met is
  the bench's own. The interface note asks only that it ends in ERROR.
- Around the release of ``rst_core_n`` a core-side register may answer either
  way for 12 ns, since the release crosses two synchronizers. Only the shape
  of the response and a read's value are judged there.
- The shift run only drives the chains. The RTL has no chains (``scan_out``
  is tied low), so nothing on the outputs is judged while it shifts, and the
  chains themselves are checked by the scan shift simulation on the final
  netlist.
- Replacement is judged only in the sets looked up one request at a time in
  the misses run, and only through which pages hit afterwards.

Mutant survivors
----------------

Sign-off run r12 left eight survivors in the top's draw of mutants and one in
the slice's. We added two directed phases to the shootdown run for the two that
change what the ports show. The bench already has the twelve runs that the
sign-off command allows, so both went into an existing run rather than a new
one:

- ``inv_behind_queued_hits``: in each slice in turn, one core holds back its
  credits while it sends 24 hits to one page, which fills its egress register,
  the column return FIFO and the slice's output register and leaves the rest
  in the slice's own response queue. Another port remaps the page and
  invalidates it by VA. The held core then returns one credit every 24 cycles,
  so a completion that does not wait for the queued old hits overtakes them,
  and the reference model rejects the first old hit after it.
- ``kept_walks_full_table``: every slice's table is filled with
  ``MMT_ENTRIES`` held walks, alternately covered by an invalidation by ASID
  and not (another ASID, or the same ASID under another VMID), and the ASID
  sweep runs while all of them are held. A second pass swaps the covered and
  uncovered walks, so every entry holds an uncovered walk once. Each uncovered
  fill must be installed (one walk) and each covered one not (two).

With them the sign-off mutant check, on the same draw, catches 28 of 30
mutants over all modules and 16 of 20 in control logic at the top, against 27
and 15 before, and 30 of 30 and 19 of 20 at the slice, as before. The
shootdown run grew from 13,937 to 22,502 cycles (about 7 s).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - survivor (r12)
     - what it changes
     - answer
   * - top 14, ``lltlb_slice_response.v:50``, ``empty`` stuck at 1 in slice 7
     - the slice reports an invalidation done while old hits still wait in
       its response queue
     - caught by ``inv_behind_queued_hits``
   * - top 91, ``lltlb_slice_mmt.v:102``, the ASID and VMID compare of table
       entry 13 stuck at 1 in slice 3
     - any invalidation by ASID marks the walk in that entry no-install
     - caught by ``kept_walks_full_table``
   * - top 3, ``lltlb_ctrl_counter.v:60``, saturation compare of
       ``STRAY_FILLS``'s upper half
     - the count wraps instead of saturating after 2\ :sup:`32` stray fills
     - not reachable: the register can only be cleared, and the walker port
       takes at most one fill a cycle
   * - top 6, ``lltlb_request_arbiter.v:46``, reset value of slice 3's live
       flag
     - slice 3 counts as live through reset and tag initialization
     - no port change: the ports open only when all eight slices are live,
       and slice 7, in the same column with the same reset pipeline, clock
       and tag initialization, becomes live in the same cycle
   * - top 93, ``lltlb_slice_bist.v:111``, chip enable of slice 0's BIST
       engine stuck at 0
     - BIST never selects the SRAMs, so it reads and compares nothing
     - no port change with the fault-free SRAM model, because the tag
       initialization after BIST rewrites every word; see below
   * - top 101, ``lltlb_slice_pipe.v:461``, write term of
       ``sweep_in_flight`` inverted in slice 0
     - a sweep counts as settled once its last write is issued, three cycles
       early
     - no port change: sweep reads go out in threes ahead of their writes,
       and the last read of a 256-set sweep or of an invalidation by VA stands
       alone, so the early end always falls on the last write, which reaches
       the SRAM pins before any later slot
   * - top 103, ``lltlb_slice.v:434``, start of slice 1's BIST busy flag
       stuck at 0
     - the slice reports idle while its own BIST engine runs
     - no port change: the BIST controller reads the idle flags only before
       it starts the engines
   * - top 109, ``lltlb_slice_mmt.v:150``, ``~filling`` stuck at 1 in slice
       2's fill check
     - a fill would be checked against an entry whose fill is being answered
     - equivalent: a fill is checked only when no fill is active, and an
       entry is marked filling only while its own fill is active
   * - slice 103, ``lltlb_slice_way.v:33``, chip enable register of way 2
       stuck at 1
     - the SRAM is read in every cycle, 3.0 mW instead of 0.2 mW when idle
     - power only

Rules inside the block
~~~~~~~~~~~~~~~~~~~~~~

Six of the survivors change only a slice's SRAM pins, an internal flag or a
count that no run can reach. The sign-off bench must stay at the ports, so we
check these rules apart from it with ``make check-rules``. It runs the same
testbench, unchanged and with the design as ``dut``, in four of its runs, and
binds a checker into every slice and one into the top. The rules are stated
from the specification and judged at the SRAM pins and the flags that carry
them:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - rule
     - runs
     - asserted
   * - ``sram_select``
     - all four
     - Outside BIST, an SRAM's chip enable is high only in a cycle in which
       the slice's pipeline holds an operation at its SRAM stage, a write for
       a write enable and a read otherwise. In a cycle in which the slice
       reports idle and no lookup reached its pins in the cycle before, every
       SRAM of the slice is deselected.
   * - ``bist_words``
     - ``bist``
     - In each BIST run every word of every way is read exactly ten times and
       written exactly ten times at the SRAM pins (March C- on two
       backgrounds).
   * - ``bist_busy``
     - ``bist``
     - A slice does not report idle while its BIST engine holds the SRAMs or
       while it initializes its tags.
   * - ``live_after_init``
     - ``resets``
     - A slice's live flag at its request arbiter is low while the slice is in
       reset or initializing its tags.
   * - ``sweep_settle``
     - ``shootdown``, ``workload``
     - The invalidation handler stops holding reads, which ends the sweep, only
       in a cycle after the one in which the sweep's last write stood at the
       SRAM pins, that is after the edge that stores it.
   * - ``stray_saturate``
     - ``resets``
     - At the first of two stray fills within 64 cycles the checker sets
       ``STRAY_FILLS`` to FFFEFFFF, and at the second it sets the low half to
       FFFF again. The count must then read FFFFFFFF. The true count is put
       back afterwards for the testbench's own check of the register.

Because the flags are registers, the flag rules start in the second cycle of
BIST, a reset or an initialization. Each failure prints a ``RULES FAIL`` line
with the rule and the instance, and each checker prints how often it judged
each rule.
The check fails on a missing log, a crash, a time-out, a run that does not end
in ``BENCH PASS``, any rule failure, and a count that stays at zero in any
slice, and it ends with ``CHECK RULES PASS`` or ``CHECK RULES FAIL``.

On the RTL of run r17 the check passed in about 6 s, with these counts over
each rule's runs and all eight slices:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rule
     - exercised
   * - ``sram_select``
     - 78,775 cycles with an SRAM selected, 208,276 with no operation at the
       SRAM stage, 135,812 idle cycles
   * - ``bist_words``
     - 16 BIST runs, 16,384 words read and written ten times each
   * - ``bist_busy``
     - 81,968 engine cycles and 6,128 initialization cycles
   * - ``live_after_init``
     - 9,256 cycles in reset or initialization, 32 initializations
   * - ``sweep_settle``
     - 351 sweeps, 196 of them with writes at the pins, the last write at
       least 3 cycles before the end of the sweep
   * - ``stray_saturate``
     - one saturation, at the first two of the four stale fills

``make check-bad-inputs`` plants each survivor in a copy of the RTL from a
patch in ``tests/cases/`` and must see the check fail with the rule's own
line. A patch changes the module and with it every instance, where
sign-off's mutant sits in one. The expected line names that instance. With
each patch all twelve runs of the testbench still pass in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - survivor
     - patch
     - result
   * - top 3, ``STRAY_FILLS`` wraps
     - ``rules_stray_wraps``
     - caught by ``stray_saturate``: the count went from FFFFFFFF to 0
   * - top 6, slice 3 live through reset
     - ``rules_live_in_reset``
     - caught by ``live_after_init`` in slice 3 from the first reset
   * - top 93, slice 0's BIST never selects the SRAMs
     - ``rules_bist_no_select``
     - caught by ``bist_words``: every word of slice 0 read and written 0
       times
   * - top 101, slice 0's sweep settled early
     - ``rules_sweep_settles_early``
     - caught by ``sweep_settle`` in slice 0: the sweep ended in the cycle in
       which its last write stood at the pins
   * - top 103, slice 1 idle during BIST
     - ``rules_bist_busy_never``
     - caught by ``bist_busy`` in slice 1
   * - slice 103, way 2 always enabled
     - ``rules_way_ce_stuck``
     - caught by ``sram_select``: way 2 selected with no operation, from the
       first reset

Top 109 is not checked, because it is equivalent. Sign-off's mutant check
does not run ``check-rules``, and these mutants still count as survivors
there.

The check has these limits:

- The first half of ``sram_select`` compares the enables with the operation
  register beside them, which the same slot choice writes. A slot that issues
  an operation it should not would pass it, and only the idle half judges
  the enables from the slice's own report.
- Top 101 is caught only because the rule counts a write as done once the
  edge that stores it has passed. The early end falls on that very edge, and
  any later slot reaches the pins after the write, so the mutant changes the
  margin (3 cycles on the RTL) but no result. A set with nothing covered
  writes nothing, so such sweeps are not judged.
- ``stray_saturate`` needs two stray fills within 64 cycles. Of the four runs
  only ``resets`` has stray fills, and it gives one such pair. The rule moves
  the count from outside, and a read of ``STRAY_FILLS`` in that window would
  see the moved value. The testbench's background reads there do not check
  values.
- ``live_after_init`` starts at the slice's own reset, a few cycles after
  ``rst_core_n`` falls.
- The checkers name internal signals (the pipeline's operation register, the
  handler's read hold, the engine's select, the pins of each way and the
  counter's registers), so a rename needs their binds changed.
- The check runs in the four-state simulator only, while sign-off runs its
  mutants in a two-state build.

Reset skew in the register crossing
-----------------------------------

Both synchronized resets are asserted asynchronously, and a flop that takes
one as data sees an assertion at one edge or the next as its own path
decides. A two-state simulation applies the reset to every flop at one
instant and cannot show a mix. ``make check-reset-skew`` runs
``tb/lltlb_ctrl_skew_tb.sv``, which builds the mix from two copies of the
register block (``lltlb_ctrl``) in lockstep on the same inputs. Copy E sees
the reset fall 0.2 ns before an edge and copy L 1 ps after it. 1 ps later L
takes from E every flop of the trial's early set, and so holds the state that
the skew leaves when the reset reaches those flops before the edge and the
rest after it. The other clock's edges lie a multiple of 4 ps from this
clock's, so none samples L in between. L runs on and is judged:

- only the transfer in flight reaches the core half's access, at most once,
  with its own write flag, index and write data;
- its data phase ends OKAY only after that access, with a read's data equal
  to the value read, or else in the two-cycle ERROR, and never waits past 80
  fabric edges.

Fabric trials cut ``rst_fabric_n`` and take every subset of the slave's nine
flop groups (state, request, read data, the pending address, the held write
flag, index and data, HREADYOUT and HRESP); core trials cut ``rst_core_n`` and
take every subset of the core half's six (armed, access, acknowledge, and the
captured write flag, index and data). Each trial resets both domains, runs an
earlier transfer to a core-side register and then the transfer in flight:
an ``ERR_INJECT`` write then a ``STATUS`` read, a ``STRAY_FILLS`` read then a
``PARITY_ERRORS`` write, and an ``ERR_INJECT`` write then a ``STATUS`` write.
The cut falls at each of 12 fabric edges or 20 core edges from the edge before
the address phase, which covers the launch and every cycle of the handshake.
Before the transfer in flight the bench compares both copies on the listed
flops and every output, and a difference is a bench error.

On the RTL the check passed its 22,272 trials in under a second, 11,677 of
them ending OKAY and 10,595 in ERROR. ``make check-bad-inputs`` runs it on the
slave as it was before its reset terms came from one sampling register
(``tests/cases/skew_reset_as_data.patch``), where it failed in 5,034 trials,
all fabric trials with a mixed set: the core side ran the earlier transfer
again (the ``ERR_INJECT`` write among them) or the transfer in flight with the
earlier one's fields, reads ended OKAY with zero data, data phases ended OKAY
with no access, and ERROR responses lost their first cycle. The empty and full
sets and every core trial passed there too, as each is one arrival time for
all flops.

The check has these limits:

- The groups are listed by name in the bench. A flop added to the slave or
  the core half later is not mixed until it is listed, and stays with L.
- The mix is taken at whole flops, in the RTL. A metastable flop, the
  sampling register among them, and a mix inside the synthesized logic of one
  flop's input are not modelled.
- The register file and BIST control stay with L in core trials, and only
  their effects through the core half's access and acknowledge are judged.
- The bench stubs the slices, sequencer and walker with constant inputs, so
  an invalidate-all or BIST start is not among the transfers.
