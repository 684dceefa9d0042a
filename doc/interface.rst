Yeovil-LLTLB interface
======================

Yeovil-LLTLB is seen from outside through eight core ports, one walker port, an
AHB-Lite slave, two clocks with their resets, and the test pins. This note
gives what a core, the walker pool, software and the tester see, fully enough
to build a testbench from it. Bit fields are given high to low. Every figure
in cycles counts edges of ``clk_core`` unless it says otherwise.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``MMT_ENTRIES``
     - 21
     - miss-merge table entries per slice, so outstanding walks per slice
   * - ``MMT_WAITERS``
     - 8
     - requests that one table entry can answer
   * - ``SLICE_CHAINS``
     - 14
     - scan chains inside one slice
   * - ``TOP_CHAINS``
     - 20
     - scan chains of the top's own flops, five per group
   * - ``SCAN_CHAINS``
     - 132
     - scan chains at the top pins (8 x 14 + 20)

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``coreC_req_valid``
     - in
     - 1
     - ``clk_core``
     - request from core C (C is 0 to 7)
   * - ``coreC_req_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes the request in a cycle where valid and ready are both high
   * - ``coreC_req_data``
     - in
     - 80
     - ``clk_core``
     - request word
   * - ``coreC_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - one response, valid for exactly one cycle
   * - ``coreC_rsp_data``
     - out
     - 64
     - ``clk_core``
     - response word
   * - ``coreC_rsp_credit``
     - in
     - 1
     - ``clk_core``
     - one pulse returns one response credit
   * - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - 1
     - ``clk_core``
     - walk request handshake
   * - ``walk_req_data``
     - out
     - 80
     - ``clk_core``
     - walk request word
   * - ``walk_fill_valid``, ``walk_fill_ready``
     - in, out
     - 1
     - ``clk_core``
     - fill handshake
   * - ``walk_fill_data``
     - in
     - 128
     - ``clk_core``
     - fill word
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - ``clk_core``, ``clk_fabric``
     - in
     - 1
     -
     - 850 MHz and 500 MHz in function, asynchronous to each other
   * - ``rst_core_n``, ``rst_fabric_n``
     - in
     - 1
     -
     - active low, asserted asynchronously, released through synchronizers
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, static during a pattern except ``scan_en``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - shift phase of the chain's group
     - scan chains
   * - ``bist_start``
     - in
     - 1
     - asynchronous
     - a rising edge starts memory BIST; high for at least three ``clk_core`` cycles, and low for at least three before the next start, since it passes a two-flop synchronizer and an edge detector
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - ``clk_core``
     - BIST result, held until the next start or core reset

All valid/ready handshakes follow the usual rule: valid and data stay
unchanged from the cycle valid rises until the cycle in which ready is also
high. Every ready and valid output of the core ports and the walker port is low
while its domain's reset is asserted, in the same cycle as the assertion. The
AHB-Lite slave follows the AHB-Lite protocol except in a fabric reset, as given
below. The data outputs ``coreC_rsp_data`` and ``walk_req_data`` are zero in
every cycle in which their valid is low, and ``ahb_hrdata`` is zero outside the
data phase of a read from the second ``clk_fabric`` edge in reset, so that idle
buses do not toggle.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 79:64
     - VMID
     -
   * - 63:48
     - ASID
     -
   * - 47:12
     - VPN
     - VA[47:12]
   * - 11:4
     - request ID
     - returned in the response, not checked by the block
   * - 3:2
     - access type
     - 0 load, 1 store, 2 fetch, 3 treated as load
   * - 1:0
     - opcode
     - 0 lookup, 1 invalidate by VA, 2 invalidate by ASID, 3 invalidate by VMID

The slice that serves a VPN is VPN[2:0], the set is VPN[10:3] and the tag is
VPN[35:11]. An invalidation by ASID ignores the VPN field. One by VMID ignores
the VPN and ASID fields.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 63:50
     - attributes
     - bit 50 readable, 51 writable, 52 executable, 53 user, 63:54 passed through
   * - 49:10
     - PPN
     -
   * - 9:8
     - status
     - 0 translation, 1 fault, 2 invalidation done, 3 permission fault
   * - 7:0
     - request ID
     - from the request

PPN and attributes are zero unless the status is 0. A translation needs the
permission bit of the request's access type: readable for a load, writable for
a store, executable for a fetch. Without it the response is a permission fault.
The check is made for each request on its own, on a hit and on a fill alike, so
a load and a store merged on one read-only page get a translation and a
permission fault whatever their order. Status 1 means that the walker found no
valid mapping.

Walk request word
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 79:78
     - zero
   * - 77:76
     - access type of the first request, as sent (3 stays 3)
   * - 75:60
     - VMID
   * - 59:44
     - ASID
   * - 43:8
     - VPN
   * - 7:3
     - table index
   * - 2:0
     - slice

Fill word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:101
     - zero
   * - 100:65
     - VPN of the walk
   * - 64
     - global
   * - 63:50
     - attributes
   * - 49:10
     - PPN
   * - 9:8
     - status: 0 mapping found, 1 fault, 2 and 3 treated as fault
   * - 7:3
     - table index
   * - 2:0
     - slice

The walker answers each walk request with one fill carrying the slice, table
index and VPN of that request, in any order and after any delay. A fill whose
slice and index name no walking entry, or whose VPN differs from that entry's,
is dropped and counted in ``STRAY_FILLS``. Each fill with a mapping installs
one 4 KB entry. A fill with a fault status answers its waiters and is not
installed, so the next miss walks again. The walker pool must abandon every
walk of this block while ``rst_core_n`` is asserted and send none of their
fills afterwards, because a walk request has no room for an epoch.

The fill port keeps taking fills during the tag initialization and BIST while
its two-entry buffer has room. Such a fill matches no walking entry and is
counted in ``STRAY_FILLS`` when its slice takes it, which for one taken during
BIST is after the run.

Core ports
----------

A request is taken into a two-entry ingress buffer. A lookup goes on to the
slice of its VPN, and an invalidation to the port's own invalidation queue of
two entries. The port's ready falls only when the next request could not be
held. It is low while the core domain is in reset, during the tag
initialization that follows every core reset and every BIST run, and while
BIST is pending or running.

Responses are credited. The block's credit counter for each port is zero after
reset, and the core hands over its credits by pulses of ``coreC_rsp_credit``,
one per free response buffer, starting in any cycle after it first sees
``coreC_req_ready`` high. A core may hold from 1 to 15 credits. Each response
takes one credit, and the core returns it with one pulse once the buffer is
free. Credit pulses while ``rst_core_n`` is asserted, or before ready was
first high, are ignored.

Loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~

The lookup and response hops have at least as many entries as cycles in their
credit loops, so each runs at one transfer a cycle. The walk and fill hops run
at half rate or less. That is enough because walks come only from misses and a
slice spends two slots on each fill.

.. list-table::
   :header-rows: 1

   * - hop
     - loop, cycles
     - entries
   * - top arbiter to slice input buffer
     - 6 (grant, buffer write, SRAM read, way data, the entry is freed when its lookup resolves, counter)
     - 8
   * - slice output register to column return FIFO
     - 5 (write, pop, credit, slice pin register, slice counter)
     - 5
   * - core egress register to core response buffer
     - 3 with a core that returns a credit in the cycle after a response
     - core's own, 3 or more for full rate
   * - walk stage to walk stage, last stage to the walker port
     - 4
     - 2, so at most one walk every two cycles at the east end
   * - slice to walk stage
     - 5 (the slice registers the credit at its pin)
     - 2
   * - fill port at the east end to a slice's fill buffer
     - 5 for column 3, up to 8 for column 0
     - 2; a fill takes two slice slots, and the walker rate is bounded by the walk chain

Hit latency
~~~~~~~~~~~

A lookup that hits, with no contention at the crossbars and a credit in hand,
is sampled at edge 0 and its response is sampled by the core at edge 9: nine
cycles port to port.

Throughput
~~~~~~~~~~

Each slice takes one lookup a cycle, less the slots taken by fills (two each)
and invalidations. When every core requests consecutive pages, from any start
page, the arbiters settle into a permutation and the block carries eight
lookups a cycle. With random slice choices the single queue at each core's
ingress limits the block to about 4.9 lookups a cycle. That is expected
behaviour, not a fault.

Ordering
--------

Where requests meet on one address or resource the outcome is fixed as below,
or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lookups from one core
     - responses may return in any order; the request ID tells them apart
   * - two misses to one page, from any cores, in back-to-back cycles or later
     - one walk; the second joins the first entry as a waiter
   * - a miss while the table is full or its entry's waiters are full
     - the miss waits in the slice input buffer and is tried again; nothing is dropped
   * - a lookup that reads a set before a fill of the same page writes it
     - the lookup is replayed behind the fill and hits; no second walk
   * - a fill for a page that is already cached
     - the existing way is rewritten; a page never sits in two ways
   * - lookups accepted before an invalidation
     - may return the old translation, but only before the invalidation's completion; one still waiting in its slice's input buffer when the invalidation arrives is answered after the sweep, and may be answered after the completion
   * - a lookup sent after an invalidation and before its completion
     - may return the old or the new translation; the order is free
   * - a lookup accepted after an invalidation's completion
     - never returns a translation that the invalidation covers and whose walk began before it
   * - an invalidation while a walk of a covered page is in flight
     - the fill answers the requests that joined before the invalidation, is not installed, and the completion waits for it
   * - invalidation by VA and a walk of the same VPN and VMID under another ASID
     - treated as covered, because the page may turn out to be global
   * - invalidations on several ports
     - completions leave in the order the block accepted the invalidations; invalidations accepted in one cycle complete in port order, with the AHB-Lite invalidate-all last
   * - BIST start while traffic is in flight
     - the ports stop taking requests; BIST starts only when every request and walk has been answered
   * - AHB-Lite invalidate-all while BIST is pending or running
     - held until BIST and the tag initialization are done, and completed before any invalidation taken after the ports reopen

An invalidation's completion is a response with status 2, the invalidation's
request ID, and zero PPN and attributes, on the port that sent it. It is sent
only when every addressed slice has finished its sweep and answered every
covered request that it took before the invalidation, and every such answer
has left the block's ports. An invalidation by VA clears the page's entry if
its VMID matches and its ASID matches or it is global. One by ASID clears every
non-global entry with that ASID and VMID. One by VMID clears every entry with
that VMID. Invalidate-all clears every entry.

AHB-Lite registers
------------------

Only single 32-bit transfers are supported. A transfer with ``ahb_hsize`` other
than 2, or to an address not listed, gets an ERROR response. A transfer
answered with ERROR has no effect. A write to a read-only register or field is
ignored with OKAY. Bits not listed read 0 and are ignored on write. Registers
marked core-side live in the ``clk_core`` domain and are reached through a
request and acknowledge handshake, so their transfers take a few wait states.
A transfer to a core-side register while the core domain is in reset gets an
ERROR response, and a write then has no effect. The core reset's release
reaches the slave through the core domain's synchronizer and then the slave's
own, so an address phase to a core-side register gets ERROR up to the fifth
``clk_fabric`` edge after ``rst_core_n`` rises. A master that must not see these
errors waits five ``clk_fabric`` cycles after the release.

The slave takes its reset from a register that samples the synchronized fabric
reset, so it acts on an assertion at the second ``clk_fabric`` edge after
``rst_fabric_n`` falls, or the third when it falls close to an edge. An address
phase that selects the block (``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and
``ahb_hready`` high) at an edge at which the slave is in reset gets the
two-cycle ERROR response and has no effect. The release passes a two-flop
synchronizer and the sampling register, so this holds for address phases
sampled up to the third rising edge of ``clk_fabric`` after ``rst_fabric_n``
rises, or the fourth when it rises close to an edge. A master that must not see
these errors waits four ``clk_fabric`` cycles after the release.

A data phase that is still waiting when the slave acts on the reset, such as a
core-side write waiting on its handshake, also ends in the two-cycle ERROR
response, and whether a core-side write took effect is then unknown; only the
transfer in flight can have reached the core side. A data phase whose last
cycle (HREADYOUT high with OKAY) has begun by then completes as given, with
its read data. An ERROR response whose first cycle has passed completes its
second cycle. The registers that drive ``ahb_hreadyout`` and ``ahb_hresp`` are
not reset for this reason. Unlike AHB-Lite's reset rule, ``ahb_hreadyout`` can
therefore be low in a fabric reset: in the first cycle of the ERROR that ends a
data phase waiting when the slave acts on the reset or an address phase taken
in reset, and, from power-up, until the fourth ``clk_fabric`` edge in reset.
Otherwise it is high in reset. From an unknown state, with the block not
selected, ``ahb_hreadyout`` and ``ahb_hresp`` are known after the fourth
``clk_fabric`` edge in reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - side
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4C4C5442
     - block identifier
   * - 0x004
     - ``CONFIG``
     - fabric
     - RO
     - 0x00040815
     - 23:16 ways (4), 15:8 slices (8), 7:0 ``MMT_ENTRIES``
   * - 0x008
     - ``CTRL``
     - core
     - WO
     - 0
     - bit 0 invalidate-all, bit 1 BIST start; write 1 to start, reads 0. A write of both bits starts BIST and holds the invalidate-all until after it
   * - 0x00C
     - ``STATUS``
     - core
     - RO, W1C
     - 0
     - bit 0 invalidate-all busy, bit 1 invalidate-all done (write 1 to clear), bit 2 BIST busy, from the start until ``bist_done`` rises, bit 3 BIST done, bit 4 BIST fail, bit 5 tag initialization busy
   * - 0x010
     - ``BIST_RESULT``
     - core
     - RO
     - 0
     - bit 4S+W is set when way W of slice S failed the last BIST run
   * - 0x014
     - ``PARITY_ERRORS``
     - core
     - RO, write clears
     - 0
     - ways found with a parity error, saturating at 0xFFFFFFFF. A count that meets a clearing write is kept
   * - 0x018
     - ``STRAY_FILLS``
     - core
     - RO, write clears
     - 0
     - fills dropped because they matched no walking entry, saturating. A count that meets a clearing write is kept
   * - 0x01C
     - ``ERR_INJECT``
     - core
     - WO, reads 0
     - 0
     - 6:4 slice, bit 1 entry word, bit 0 tag word; the slice's next fill write flips the parity bit of each word selected

``ERR_INJECT`` exists so that the parity path can be tested from the ports. A
second write before that fill write adds its words to those armed; an armed
injection stays through BIST and is cleared by a core reset. A way read with a
parity error counts as a miss. A corrupted way is counted once and cleared, by
the first read of any kind that finds it (a lookup, a fill's read of its set, a
sweep or an invalidation by VA).

Invalidate-all from ``CTRL`` enters the shootdown order like a port's
invalidation, and sets ``STATUS`` bit 0 until its completion, which sets bit 1.
A second invalidate-all written while bit 0 is set is ignored, so software
writes invalidate-all only while ``STATUS`` bit 0 is clear, and its command is
done when bit 0 clears. Bit 1 stays set from an earlier completion until it is
written.

Memory BIST
-----------

BIST starts on a rising edge of ``bist_start`` (synchronized to ``clk_core``)
or a write of ``CTRL`` bit 1. The block stops taking requests and
invalidate-all commands, waits until every request, walk and invalidation has
been answered, and then runs March C- on every way of every slice with a solid
and a checkerboard background, each word written in full. After the run the
tags are initialized again. ``bist_done`` then rises, ``bist_fail`` is high if
any way failed, ``BIST_RESULT`` names the ways, and the ports take requests
again. ``bist_done`` and ``bist_fail`` stay until the next start or a core
reset. A start while BIST is pending or running is ignored.

Reset
-----

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own domain. Each must be held for at least 32 ns, and
for at least 16 cycles of the slower clock, with both clocks running, which
covers the other domain's detection and withdrawal of a crossing in flight and
the reset pipeline to the slices.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - every core-domain register clears: ports, crossbars, slices, tables, sequencer, counters and BIST results. Outstanding walks and invalidations are lost, and no response is sent for requests in flight. After release, each slice writes valid = 0 into all 256 sets, and the ports take requests only when that is done, about 270 cycles later. The AHB-Lite side keeps running, and a transfer to a core-side register gets ERROR up to the fifth ``clk_fabric`` edge after the release. The cores are reset with ``rst_core_n``, or drop their requests in flight and hand over their credits again once they see ready high, as after power-up
   * - ``rst_fabric_n`` alone
     - the AHB-Lite slave and the fabric half of each crossing clear, from the second ``clk_fabric`` edge after the assertion to the third after the release. A transfer still in its data phase then ends in ERROR, and a core-side register transfer in flight may have completed in the core domain or not; no other transfer reaches the core side. Transfers during the reset get ERROR. Core traffic goes on undisturbed
   * - both together
     - both of the above; the block starts as after power-up

Test
----

With ``test_mode`` high the block derives four shift phases from ``clk_core``
(800 MHz from the tester). Scan group G (0 to 3) holds slices G and G + 4 and
the top's flops of column G, and is clocked by phase G. Scan chains 14S to
14S + 13 are the chains of slice S, in group S mod 4, and chains 112 + 5G to
116 + 5G are the top's chains of group G. No chain leaves its group, so no
lockup latch exists. The chain order, lengths and cell names are given in the
scan definition that the flow writes with the layout.

``test_mode`` and ``scan_en`` change only while the tester holds ``clk_core``
still, for at least 10 ns after the change. ``test_mode`` rises with
``clk_core`` held high and falls with it held low, because the group clock
muxes have no glitch protection. The phase counter and its two pacing flops
have no reset and take their start values on ``clk_core`` edges with
``test_mode`` low, so at least one ``clk_core`` edge with ``test_mode`` low
must come between power-up and test entry. The phases rise in group order, one ``clk_core`` cycle apart while
``scan_en`` is high (shift, each phase at 200 MHz) and two cycles apart while it
is low (capture, each phase at 100 MHz). On the first ``clk_core`` edge after
``scan_en`` changes no phase rises. The tester therefore works in whole phase
periods:

- Shift: ``scan_en`` high, four ``clk_core`` edges for each bit of the longest
  chain. The first edge after test entry raises phase 0, and group 3 shifts
  last.
- Capture: ``scan_en`` low for exactly eight ``clk_core`` edges. Edge 1 holds,
  and groups 0, 1, 2 and 3 capture on edges 2, 4, 6 and 8.
- Unload: ``scan_en`` high again. Edge 1 holds, and phase 0 rises on edge 2.

Group 0's first capture edge thus comes 2.5 ns after group 3's last shift
edge, and group 0's first shift edge 2.5 ns after group 3's capture edge.
Because the groups capture in order, a path from group A to group B delivers
the value that group A has just captured when A is less than B, and the value
shifted into A when A is B or greater. A path from group 3 to group 0 thus
carries the shifted-in value.
