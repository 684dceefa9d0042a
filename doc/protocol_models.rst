Protocol models
===============

The slice's merge, replay and fill rules and the shootdown sequencer form
the block's protocol, so we checked them with two small Murphi models
before writing the slice RTL. The message model has two cores, two
slices, the walker and the sequencer exchanging messages. The pipeline
model is one slice cycle by cycle, with its input buffer, SRAM slot, way
data registers, compare stage, miss-merge table, fill slots and
invalidation sweep. Both are in ``model/murphi`` and ``make model`` runs
them (``model/model.mk``). The target runs outside CI. It needs ``rumur``
on the path (Debian package ``rumur``, version 2025.02.02 here), writes the
generated checker and its log to ``build/model/``, and fails when a checker
reports an error, a failed liveness property or a cover point that was
never reached.

How an old translation is seen
------------------------------

Each model has a page table beside the block. Before a core sends an
invalidation it changes one PTE, and the invalidation covers that
translation. A walk reads the PTE when its miss-merge entry is allocated,
which is the earliest point and so the worst case. Instead of a version
bit per page, every copy of a translation (a tag, the fill data of a table
entry, a fill in flight, a read in flight, a queued response) carries one
bit saying that its PTE has changed since the walk read it. While one
change of a PTE is outstanding at a time, this bit equals the comparison
of the copy's version bit with the page's current one, and it saves the
states that differ only in the version values. An old copy is legal while the
invalidation that covers the change has not completed (message model) or
the slice has not reported done (pipeline model). After that, an old copy
anywhere in the block is an error, and so is an old translation at a core
port.

Message model
-------------

``lltlb_messages.m`` holds two cores, two slices, the walker and the
sequencer. Slice 0 holds page P, which is not global and is read-only.
Slice 1 holds page G, which is global. Each core has at most one lookup
and one invalidation outstanding, picks the page, the ASID (two ASIDs,
called 5 and 7 below) and the access type of each lookup, and before each
invalidation changes one PTE that the invalidation covers. Invalidations
are by VA, by ASID and by VMID (one VMID, which makes it invalidate-all).

- Core ports and the request path. A lookup travels to its slice on its
  own, and the invalidation goes straight into the sequencer's order FIFO
  when the port accepts it, as the ingress split in the plan requires.
- Slice. One way, a miss-merge table of two entries with two waiters, a
  response queue of one entry (the output register) and a column return
  FIFO of one entry. A slice takes an invalidation in one step (mark the
  table, sweep the way), then waits for the marked entries to be answered
  and freed, then for the responses that were queued at that point to
  leave, and then sends done.
- Walker. Returns each walk's fill in any order and at any time.
- Sequencer. Serves the order FIFO one invalidation at a time, broadcasts
  it to the addressed slices, collects done from each, waits until every
  addressed column return FIFO is empty and then sends the completion.

Every message that its receiver does not expect is an error: a fill for an
entry that is not walking, a broadcast to a slice that is busy or still
holds the last one, a done that the sequencer is not waiting for, a
completion for a core with no invalidation outstanding, and a response for
a core with no lookup outstanding.

Pipeline model
--------------

``lltlb_slice_pipeline.m`` is one slice, one rule per clock cycle. Three
requesters with one lookup each reach the input buffer (two entries). The
set holds page P (not global) and page G (global) in two ways with a
one-bit LRU, and there are two ASIDs. Each cycle the SRAM port does one of
the following, in this priority: the write that the compare stage decided
in the last cycle, the invalidation's read, a fill's read, a lookup's
read. A read goes through the way data registers to the compare stage two
cycles later. The miss-merge table has two entries with two waiters. The
fill register holds one returned fill. The response queue has two entries,
the first of which is the output register, and the column return FIFO
takes its head in any cycle that the environment grants a credit. One
invalidation is handled at a time, by VA (two slots) or by ASID (a sweep
of the one set, which is also two slots).

At most one of a request, a fill and an invalidation arrives in a cycle.
Each waits in its own input register and the slot rules order them, so
two arrivals in one cycle behave as arrivals one cycle apart.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - property
     - message model
     - pipeline model
   * - every request gets exactly one response (each outstanding lookup is held in exactly one place, and a response for a lookup that is not outstanding is an error)
     - invariant and assertion
     - invariant and assertion
   * - no translation that an invalidation covers, read before its PTE changed, is delivered after the completion or left in the block
     - assertion at the core port, invariant over every copy
     - assertion at the output register, invariant over every copy after done
   * - completions leave in arrival order
     - assertion at each completion
     - not modelled
   * - no page in two ways
     - invariant (vacuous with one way)
     - invariant
   * - a miss never starts a second walk for a page that the set holds or is writing
     - not modelled
     - assertion
   * - response queue never overflows
     - error on push
     - invariant and assertion
   * - each waiter's permission is checked against its own access type
     - assertion at the core port
     - not modelled
   * - no deadlock, and from every state all requests can finish
     - deadlock check and liveness
     - deadlock check and liveness

Cover points check that the cases the properties are about really occur,
for example a miss replayed because the table is full, a miss replayed
because a fill of its page is still in the pipeline, an invalidation
marking a walk of another ASID, and an old translation leaving the slice
before the done. Each was reached between 2,016 and 655,750 times.

Runs
----

Measured with ``make model`` on this machine (15 cores, 4 checker
threads). The checkers run one after the other. The whole target took
296 s and 303 s in two runs from a clean ``build/model``, including
generation and compilation, and the table gives the first run. In the
second the checkers took 195 s and 64 s.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - search
     - liveness
     - total
     - memory
   * - message
     - 224 bits
     - 5,239,877
     - 20,715,858
     - 57 s
     - 140 s
     - 197 s
     - 320 MB
   * - pipeline
     - 168 bits
     - 1,178,818
     - 3,829,219
     - 13 s
     - 49 s
     - 62 s
     - 66 MB

Both models report no error. Our first message model had two ways, queues
of two, a walker step of its own, loads and stores to both pages, and
invalidations by VMID after any PTE change. It searched 50.8 million
states in 660 s and had not finished the liveness check 20 minutes later.
We then cut it to one way, let the walk read the PTE at allocation, made
both queues one entry deep, let lookups of G be loads only, and let an
invalidation by VMID follow only a change of G's PTE. The first pipeline
model kept absolute version bits and allowed every combination of inputs
in one cycle, and it had not finished after 2.8 million states in 115 s.

What the models leave out
-------------------------

- The message model leaves out the AHB-Lite invalidate-all (one more
  source of a VMID-wide invalidation), two invalidations accepted in one
  cycle, more than one VMID, the crossbars and their credits, a second
  way, full-table and full-waiter replays (they cannot occur with two
  cores), walk faults, fetch accesses, parity errors, resets and the
  dropping of a stray fill.
- The pipeline model leaves out four ways and the tree PLRU (it has two
  ways and one LRU bit), 256 sets (one set, so an ASID sweep is one read
  and one write), invalidation by VMID and invalidate-all, access types,
  the walk request port and its backpressure, parity errors, resets and
  stray fills, and more than one arrival per cycle.
- Neither model can show starvation, because every core may stop issuing.

Decisions the specification must take
-------------------------------------

The plan leaves these points open. The models were written with the
choice given here, and the specification should state each one.

- A miss-merge entry whose fill has arrived and is still answering its
  waiters counts as walking when an invalidation marks entries no-install,
  and the slice's done waits for it. Without this an answer that was still
  queued carries the old translation past the completion (finding 2).
- A fill's waiters are read at its compare stage. A miss that matches an
  entry whose fill has been read is replayed, so no waiter joins after
  that.
- The compare of a miss with fills still in the pipeline uses the hit rule
  on the fill's tag (VPN and VMID, and ASID unless the fill is global),
  not only the miss-merge key (finding 4).
- A fill's read waits while another fill is between its read and its
  write. This is a stall that the plan does not state (finding 1).
- A lookup enters the SRAM slot only when the response queue has room for
  every lookup in flight plus one fill answer. A fill answer waits for
  room and takes priority over new lookups. This is also a stall that the
  plan does not state (finding 3).
- A no-install fill takes its read and write slots with the write
  suppressed, so the slot schedule does not depend on the marking.
- Fills and lookups behind an invalidation are held from the cycle it
  arrives until its sweep has ended. We read "lookups behind it wait until
  it is done" as the end of the sweep. The stricter reading, lookups held
  until the slice reports done, also passes (818,818 states, 87 s on one
  thread). With no hold at all during the sweep the properties still hold
  (1,607,516 states, 135 s on one thread), because marking at the first
  read already keeps old fills out of the ways. We keep the hold as
  specified.
- The point after which the slice may report done is the first cycle in
  which the sweep is over and no entry that the invalidation marked is
  still in use. The slice counts the responses in its response queue and
  output register at that cycle and reports done when that many have left.
- An invalidation by ASID marks table entries whose key has that ASID and
  sweeps non-global tags of that ASID. An invalidation by VA of a global
  page sweeps the global tag whatever the invalidation's ASID.
- A core's completion can wait for another core to return response
  credits, because old responses to that core must leave first. The
  interface specification must require every core to keep returning
  credits.
- The sequencer waits for each addressed column return FIFO to be empty.
  Under steady traffic to one column that FIFO may never be empty. We
  propose that the sequencer counts the entries in the FIFO when the last
  done arrives and waits only for those to leave. The models cannot check
  this either way.

Findings
--------

Each finding shows when the model runs with the plan's literal reading of
a rule, which we tried on a copy of the model file. Each became a decision
above, and the models in the repository hold the fixed rule.

1. Two ASIDs missing on one global page put it in two ways. Both misses
   allocate entries, because their keys differ, and both fills come back
   global. When the set is full and the two fills are read back to back,
   each chooses the PLRU victim before the other has written, the first
   fill moves the PLRU, and the second takes the other way (19 cycles,
   ``fill_global_two_asids_back_to_back``). Serializing fills fixes it.
2. An entry whose fill is still answering was not marked no-install. Its
   last waiter was answered after the slice's done, with the old
   translation (20 cycles in the pipeline model, 9 steps in the message
   model, ``inv_va_during_fill_answers``). Marking every entry that is not
   free fixes it.
3. Without a room check, a fill with two waiters and a lookup behind it
   overflow the two-entry response queue while the column FIFO has no
   credit (10 cycles, ``response_queue_full_fill_answers``). The room
   check above fixes it.
4. With the miss-merge key as the compare, a miss to G with ASID 5 that
   read the set before the fill of G for ASID 7 wrote it allocates a
   second walk. This only costs a walk, since the second fill finds the
   copy (9 cycles, ``miss_global_other_asid_during_fill``). Comparing by
   the hit rule fixes it.

Deliberate break
----------------

As a check of the message model itself we removed the VPN and VMID
marking. An invalidation by VA then marked only entries of its own ASID.
The model failed after 98,686 states and 8 steps. Core A (ASID 7) misses
on G and its walk reads the PTE. Core B (ASID 5) changes G's PTE and
invalidates G by VA. The slice marks nothing, reports done and the
completion is sent while A's walk still carries the old global
translation, which the fill would then install for every ASID. We made
the change on a copy of the model file, so the model in the repository
keeps the rule and passes. The pipeline model fails the same way (10
cycles).

We broke the other rules one at a time in the same way. The table lists
the run that failed and the case that each counterexample became.

.. list-table::
   :header-rows: 1
   :widths: 36 14 20 30

   * - rule removed
     - model
     - failed property
     - testbench case
   * - invalidation waits for fills between their slots (design review R1)
     - pipeline
     - old copy after done
     - ``inv_va_during_fill``, ``inv_asid_during_fill``
   * - VPN and VMID marking, whatever the ASID
     - both
     - old copy after completion
     - ``inv_va_global_walk_other_asid``
   * - done waits for marked entries
     - message
     - old copy after completion
     - ``inv_va_during_walk``
   * - answering entries count as walking
     - both
     - old copy after completion
     - ``inv_va_during_fill_answers``
   * - done waits for queued responses
     - both
     - old copy after completion
     - ``inv_completion_after_old_response``
   * - completion waits for the column return FIFOs
     - message
     - old copy after completion
     - ``inv_completion_after_old_response``
   * - completion only after every addressed slice's done
     - message
     - old copy after completion
     - ``inv_asid_two_slices_one_late``
   * - arrival order at the sequencer
     - message
     - completion order
     - ``inv_order_ports_slice_blocked``
   * - fills serialized
     - pipeline
     - page in two ways
     - ``fill_global_two_asids_back_to_back``
   * - miss compared with the fill written last cycle
     - pipeline
     - second walk
     - ``miss_after_fill_write``
   * - hit rule in that compare
     - pipeline
     - second walk
     - ``miss_global_other_asid_during_fill``
   * - response queue room check
     - pipeline
     - queue room
     - ``response_queue_full_fill_answers``
   * - permission from each waiter's own access
     - message
     - permission
     - ``merge_load_store_read_only``

Testbench cases
---------------

The cases use these names. Core A is port 0 with ASID 7, core B is port 1
with ASID 5 and core C is port 2 with ASID 7, all in one VMID. P is a page
that is not global and G is a global page. Changing a PTE means that the
testbench's walker returns the new PPN for every walk that it accepts from
then on, and holding a walk means that the walker accepts the walk request
and returns the fill only when a later step says so. Where a case depends
on the cycle in which two events meet inside the slice, it sweeps the
offset between their handshakes at the ports over -16 to +16 cycles
unless it gives another range, which covers every cycle of the meeting
whatever the path latencies. After every case that changes a PTE, a load
of the page from each core that used it must miss, reach the walker port
and return the new PPN.

``inv_va_during_fill``
   1. A loads P. Hold the walk.
   2. Change P's PTE.
   3. Return the held fill with the old PPN at cycle t.
   4. B invalidates P by VA with ASID 7, its request accepted at cycle
      t + d. Sweep d.

   A may get the old PPN, before B's completion. In the model the fill
   read its set at slice cycle 5, the invalidation arrived at cycle 6 and
   read at cycle 7, and the fill wrote at cycle 8. The failure is a hit
   with the old PPN after the completion.

``inv_asid_during_fill``
   As ``inv_va_during_fill``, with B invalidating ASID 7. This covers the
   ASID sweep meeting a fill (design review R1).

``inv_va_global_walk_other_asid``
   1. A loads G. Hold the walk.
   2. Change G's PTE.
   3. B invalidates G by VA with ASID 5.
   4. Wait 200 cycles, then return the held fill with the old PPN and
      global = 1.

   B's completion must not arrive before step 4, nor before A's response.
   A gets the old PPN. After the completion, loads of G from B and from A
   miss and return the new PPN. The failure is an early completion or a
   hit with the old PPN on either port.

``inv_va_during_walk``
   As ``inv_va_global_walk_other_asid`` with page P and B invalidating P by
   VA with ASID 7. The completion waits for the held fill.

``inv_va_during_fill_answers``
   1. A and C load P. Hold the walk, so that both wait on one entry.
   2. Stop returning response credits on ports 0 and 2, and send hits to
      other pages of P's slice (loaded earlier) from A and C until that
      slice's column return FIFO and response queue are full.
   3. Change P's PTE and return the held fill with the old PPN.
   4. B invalidates P by VA with ASID 7.
   5. Return the credits on ports 0 and 2.

   Every old-PPN response to A and C arrives before B's completion. The
   failure is an old-PPN response on port 0 or 2 after the completion.

``inv_completion_after_old_response``
   1. A loads P. Hold the walk.
   2. Stop returning response credits on port 0.
   3. Change P's PTE and return the held fill with the old PPN.
   4. B invalidates P by VA with ASID 7, accepted d cycles after the fill.
      Sweep d from 0 to 16, so that A's response waits in the slice's
      response queue in some runs and in the column return FIFO in others.
   5. Return the credits on port 0 after 100 cycles.

   B's completion arrives after A's old-PPN response is delivered, and so
   after step 5. The failure is a completion during the 100 cycles.

``inv_asid_two_slices_one_late``
   1. A loads P. Hold the walk.
   2. A loads a page of ASID 7 in another slice and gets a hit or a fill.
   3. Change P's PTE. B invalidates ASID 7.
   4. Return the held fill after 200 cycles.

   The completion waits for step 4, although every other slice reports
   done early. The failure is a completion during the 200 cycles.

``inv_order_ports_slice_blocked``
   1. A invalidates ASID 7. Its sweep holds lookups in every slice for
      about 512 cycles.
   2. B sends a load, which waits behind the sweep, and then invalidates
      P by VA.
   3. C invalidates G by VA d cycles after B's invalidation is accepted,
      for d from 0 to 4 (d = 0 is the same cycle).

   B's invalidation is accepted while its load still waits, and the
   completions arrive in the order A, B, C, including at d = 0, where
   port 1 comes before port 2 (design review R2). The failure is any other
   order.

``fill_global_two_asids_back_to_back``
   1. A loads four pages, none of them global, that share G's slice and
      set. Return their fills, so that no way of the set is invalid.
   2. A and B load G. Hold both walks (their keys differ).
   3. Return both fills with global = 1 on consecutive cycles, and sweep
      the gap from 0 to 4 cycles.
   4. A loads the four pages of step 1 again.

   Step 4 causes exactly one walk, for the one page that G displaced. Two
   walks mean that G is in two ways. The testbench should also bind a check
   that no lookup finds more than one hitting way.

``miss_after_fill_write``
   1. A loads P. Hold the walk.
   2. Return the fill at cycle t.
   3. C loads P with its request accepted at cycle t + d. Sweep d.

   The walker port sees exactly one walk for P and C gets the
   translation. The failure is a second walk request for P.

``miss_global_other_asid_during_fill``
   As ``miss_after_fill_write`` with page G (global = 1) and B in step 3.
   B's lookup is replayed and hits the global entry, and the walker port
   sees one walk for G.

``response_queue_full_fill_answers``
   1. A and C load P. Hold the walk.
   2. Stop returning response credits on every port that P's slice
      answers.
   3. Return the fill, and send a hit to P's slice (a page loaded
      earlier) from B in each of the next 8 cycles.
   4. Return the credits.

   Every request gets exactly one response, none is lost and none is
   repeated.

``merge_load_store_read_only``
   1. The walker maps P read-only.
   2. A loads P and C stores to P, so that both wait on one entry. Repeat
      with C's store first.
   3. Return the fill, then repeat both accesses as hits.

   In both orders and on the hits, the load gets the translation and the
   store a permission fault.
