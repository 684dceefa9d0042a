-- SIZES

const
  WAYS: 1;
  ENTRIES: 2;
  WAITERS: 2;
  QUEUE_DEPTH: 1;    -- slice response queue, and column return FIFO

type
  Core: scalarset(2);
  Asid: scalarset(2);
  SliceId: 0..1;
  Page: enum { PAGE_P, PAGE_G };    -- P lives in slice 0 and is read-only; G lives in slice 1 and is global
  Access: enum { ACC_LOAD, ACC_STORE };
  Status: enum { ST_TRANSLATION, ST_PERMISSION_FAULT };
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  WaiterCount: 0..WAITERS;
  QueueCount: 0..QUEUE_DEPTH;
  InvKind: enum { INV_VA, INV_ASID, INV_VMID };
  Outcome: enum { OUT_HIT, OUT_JOIN, OUT_ALLOCATE, OUT_REPLAY };

  Key: record
    page: Page;
    asid: Asid;
  end;

  Lookup: record
    busy: boolean;
    key: Key;
    access: Access;
    sent: boolean;       -- on its way to the slice
  end;

  Invalidation: record
    busy: boolean;
    kind: InvKind;
    page: Page;          -- by VA
    asid: Asid;          -- by VA and by ASID
    changed: Key;        -- translation whose PTE the core changed first
    ahead: 0..1;         -- invalidations accepted before this one and not complete
  end;

  Tag: record
    valid: boolean;
    asid: Asid;          -- undefined in a global entry
    old: boolean;        -- PTE has changed since the walk read it
  end;

  Waiter: record
    core: Core;
    access: Access;
  end;

  EntryState: enum { E_FREE, E_WALK, E_ANSWER };
  TableEntry: record
    state: EntryState;
    no_install: boolean;
    asid: Asid;
    count: WaiterCount;
    waiter: array[0..WAITERS-1] of Waiter;
    old: boolean;        -- fill data, once the fill has arrived
  end;

  Response: record
    core: Core;
    status: Status;
    old: boolean;
  end;

  Queue: record
    count: QueueCount;
    item: array[0..QUEUE_DEPTH-1] of Response;
  end;

  Broadcast: record
    valid: boolean;
    kind: InvKind;
    page: Page;
    asid: Asid;
  end;

  SlicePhase: enum { SL_IDLE, SL_WAIT_ENTRIES, SL_DRAIN };
  SliceInv: record
    phase: SlicePhase;
    drain: QueueCount;   -- responses produced before the point
  end;

  Slice: record
    tlb: array[Way] of Tag;
    table: array[Entry] of TableEntry;
    rsp: Queue;
    inv: SliceInv;
    inv_in: Broadcast;   -- from the sequencer
    done_out: boolean;   -- done to the sequencer
  end;

  WalkState: enum { W_NONE, W_FILL };
  Walk: record
    state: WalkState;
    old: boolean;        -- fill in flight carries a PTE that has since changed
  end;

  SeqPhase: enum { SEQ_IDLE, SEQ_WAIT_DONE };
  Sequencer: record
    phase: SeqPhase;
    order: array[0..1] of Core;
    count: 0..2;
    addressed: array[SliceId] of boolean;
    pending: array[SliceId] of boolean;
  end;

var
  lookup: array[Core] of Lookup;
  inv: array[Core] of Invalidation;
  slice: array[SliceId] of Slice;
  column: array[SliceId] of Queue;
  walk: array[SliceId] of array[Entry] of Walk;
  seq: Sequencer;

-- ADDRESS AND PTE RULES

function slice_of(p: Page): SliceId;
begin
  if p = PAGE_P then
    return 0;
  end;
  return 1;
end;

function page_of(s: SliceId): Page;
begin
  if s = 0 then
    return PAGE_P;
  end;
  return PAGE_G;
end;

function is_global(p: Page): boolean;
begin
  return p = PAGE_G;
end;

function writable(p: Page): boolean;
begin
  return p = PAGE_G;
end;

function status_for(p: Page; a: Access): Status;
begin
  if a = ACC_STORE & !writable(p) then
    return ST_PERMISSION_FAULT;
  end;
  return ST_TRANSLATION;
end;

-- Two keys share one translation when they name the same PTE.
function same_translation(a: Key; b: Key): boolean;
begin
  return a.page = b.page & (is_global(a.page) | a.asid = b.asid);
end;

-- PTE change still covered by an invalidation that has not completed
function change_pending(k: Key): boolean;
begin
  return exists c: Core do inv[c].busy & same_translation(inv[c].changed, k) end;
end;

function entry_key(s: SliceId; e: Entry): Key;
var k: Key;
begin
  k.page := page_of(s);
  k.asid := slice[s].table[e].asid;
  return k;
end;

function tag_key(s: SliceId; w: Way): Key;
var k: Key;
begin
  k.page := page_of(s);
  if is_global(k.page) then
    undefine k.asid;
  else
    k.asid := slice[s].tlb[w].asid;
  end;
  return k;
end;

function tag_hits(s: SliceId; w: Way; k: Key): boolean;
begin
  return slice[s].tlb[w].valid & page_of(s) = k.page
         & (is_global(k.page) | slice[s].tlb[w].asid = k.asid);
end;

-- INVALIDATION MATCH RULES

function addresses(c: Core; s: SliceId): boolean;
begin
  if inv[c].kind = INV_VA then
    return slice_of(inv[c].page) = s;
  end;
  return true;
end;

-- An invalidation by VA marks every entry of its VPN and VMID, whatever
-- the ASID, because the fill may turn out to be a global page.
function marks(b: Broadcast; s: SliceId; e: Entry): boolean;
begin
  switch b.kind
  case INV_VA:
    return page_of(s) = b.page;
  case INV_ASID:
    return slice[s].table[e].asid = b.asid;
  else
    return true;
  end;
end;

function sweeps(b: Broadcast; s: SliceId; w: Way): boolean;
begin
  if !slice[s].tlb[w].valid then
    return false;
  end;
  switch b.kind
  case INV_VA:
    return page_of(s) = b.page
           & (is_global(page_of(s)) | slice[s].tlb[w].asid = b.asid);
  case INV_ASID:
    return !is_global(page_of(s)) & slice[s].tlb[w].asid = b.asid;
  else
    return true;
  end;
end;

-- QUEUES

procedure push(var q: Queue; r: Response);
begin
  if q.count = QUEUE_DEPTH then
    error "queue overflow";
  end;
  q.item[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure clear_queue(var q: Queue);
begin
  undefine q;
  q.count := 0;
end;

procedure answer(s: SliceId; c: Core; st: Status; old: boolean);
var r: Response;
begin
  r.core := c;
  r.status := st;
  r.old := old;
  push(slice[s].rsp, r);
end;

-- PTE CHANGE
-- The core changes the PTE before it sends the invalidation. Every copy
-- of the translation read before that point becomes old.

procedure change_pte(k: Key);
begin
  for s: SliceId do
    for w: Way do
      if slice[s].tlb[w].valid then
        if same_translation(tag_key(s, w), k) then
          slice[s].tlb[w].old := true;
        end;
      end;
    end;
    for e: Entry do
      if slice[s].table[e].state = E_ANSWER then
        if same_translation(entry_key(s, e), k) then
          slice[s].table[e].old := true;
        end;
      end;
      if walk[s][e].state = W_FILL then
        if same_translation(entry_key(s, e), k) then
          walk[s][e].old := true;
        end;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < slice[s].rsp.count then
        if same_translation(lookup[slice[s].rsp.item[i].core].key, k) then
          slice[s].rsp.item[i].old := true;
        end;
      end;
      if i < column[s].count then
        if same_translation(lookup[column[s].item[i].core].key, k) then
          column[s].item[i].old := true;
        end;
      end;
    end;
  end;
end;

-- START

startstate
begin
  for c: Core do
    undefine lookup[c];
    lookup[c].busy := false;
    undefine inv[c];
    inv[c].busy := false;
  end;
  for s: SliceId do
    undefine slice[s];
    for w: Way do
      slice[s].tlb[w].valid := false;
    end;
    for e: Entry do
      slice[s].table[e].state := E_FREE;
      undefine walk[s][e];
      walk[s][e].state := W_NONE;
    end;
    clear_queue(slice[s].rsp);
    slice[s].inv.phase := SL_IDLE;
    slice[s].inv.drain := 0;
    slice[s].inv_in.valid := false;
    slice[s].done_out := false;
    clear_queue(column[s]);
  end;
  undefine seq;
  seq.phase := SEQ_IDLE;
  seq.count := 0;
  for s: SliceId do
    seq.pending[s] := false;
  end;
end;

-- CORES

ruleset c: Core; page: Page; asid: Asid; access: Access do
  rule "core sends lookup"
    !lookup[c].busy & (page = PAGE_P | access = ACC_LOAD)
  ==>
  begin
    lookup[c].busy := true;
    lookup[c].key.page := page;
    lookup[c].key.asid := asid;
    lookup[c].access := access;
    lookup[c].sent := true;
  end;
end;

function changed_key(page: Page; asid: Asid): Key;
var k: Key;
begin
  k.page := page;
  if is_global(page) then
    undefine k.asid;
  else
    k.asid := asid;
  end;
  return k;
end;

-- The PTE changes first, and only one change of a PTE is outstanding. By
-- VMID covers every translation, so it may follow a change of any PTE.
ruleset c: Core; kind: InvKind; page: Page; asid: Asid do
  rule "core changes a PTE and sends invalidation"
    !inv[c].busy & (kind != INV_ASID | page = PAGE_P) & (kind != INV_VMID | page = PAGE_G)
    & !change_pending(changed_key(page, asid))
  ==>
  begin
    change_pte(changed_key(page, asid));
    inv[c].busy := true;
    inv[c].kind := kind;
    if kind = INV_VA then
      inv[c].page := page;
    end;
    if kind != INV_VMID then
      inv[c].asid := asid;
    end;
    inv[c].changed := changed_key(page, asid);
    inv[c].ahead := seq.count;
    seq.order[seq.count] := c;
    seq.count := seq.count + 1;
  end;
end;

ruleset s: SliceId do
  rule "core takes response from column return FIFO"
    column[s].count > 0
  ==>
  var r: Response;
      c: Core;
  begin
    r := column[s].item[0];
    c := r.core;
    if !lookup[c].busy | lookup[c].sent then
      error "response for a lookup that is not outstanding";
    end;
    assert slice_of(lookup[c].key.page) = s "response from the wrong slice";
    assert r.status = status_for(lookup[c].key.page, lookup[c].access)
      "permission not checked against the requester's own access";
    assert !r.old | change_pending(lookup[c].key)
      "old translation delivered after the invalidation completed";
    cover "old translation delivered before the completion" r.old;
    undefine lookup[c];
    lookup[c].busy := false;
    pop(column[s]);
  end;
end;

-- SLICE: LOOKUPS

function outcome(c: Core): Outcome;
var s: SliceId;
    k: Key;
begin
  k := lookup[c].key;
  s := slice_of(k.page);
  if slice[s].rsp.count = QUEUE_DEPTH then
    return OUT_REPLAY;
  end;
  for w: Way do
    if tag_hits(s, w, k) then
      return OUT_HIT;
    end;
  end;
  for e: Entry do
    if slice[s].table[e].state = E_ANSWER & !slice[s].table[e].no_install
       & same_translation(entry_key(s, e), k) then
      return OUT_REPLAY;
    end;
  end;
  for e: Entry do
    if slice[s].table[e].state = E_WALK & !slice[s].table[e].no_install
       & slice[s].table[e].asid = k.asid then
      if slice[s].table[e].count < WAITERS then
        return OUT_JOIN;
      end;
      return OUT_REPLAY;
    end;
  end;
  if exists e: Entry do slice[s].table[e].state = E_FREE end then
    return OUT_ALLOCATE;
  end;
  return OUT_REPLAY;
end;

-- A lookup that must replay stays in the slice's input buffer.
ruleset c: Core do
  rule "slice takes lookup"
    lookup[c].busy & lookup[c].sent & outcome(c) != OUT_REPLAY
  ==>
  var s: SliceId;
      k: Key;
      n: WaiterCount;
      done: boolean;
  begin
    k := lookup[c].key;
    s := slice_of(k.page);
    switch outcome(c)
    case OUT_HIT:
      done := false;
      for w: Way do
        if !done & tag_hits(s, w, k) then
          answer(s, c, status_for(k.page, lookup[c].access), slice[s].tlb[w].old);
          done := true;
        end;
      end;

    case OUT_JOIN:
      cover "lookup joins a walking entry" true;
      done := false;
      for e: Entry do
        if !done & slice[s].table[e].state = E_WALK & !slice[s].table[e].no_install
           & slice[s].table[e].asid = k.asid then
          n := slice[s].table[e].count;
          slice[s].table[e].waiter[n].core := c;
          slice[s].table[e].waiter[n].access := lookup[c].access;
          slice[s].table[e].count := n + 1;
          done := true;
        end;
      end;

    case OUT_ALLOCATE:
      done := false;
      for e: Entry do
        if !done & slice[s].table[e].state = E_FREE then
          slice[s].table[e].state := E_WALK;
          slice[s].table[e].no_install := false;
          slice[s].table[e].asid := k.asid;
          slice[s].table[e].count := 1;
          slice[s].table[e].waiter[0].core := c;
          slice[s].table[e].waiter[0].access := lookup[c].access;
          if walk[s][e].state != W_NONE then
            error "walk request for an entry that has a walk";
          end;
          -- the walk reads the PTE now, the earliest it can
          walk[s][e].state := W_FILL;
          walk[s][e].old := false;
          done := true;
        end;
      end;

    else
    end;
    lookup[c].sent := false;
  end;
end;

-- SLICE: FILLS AND ANSWERS

ruleset s: SliceId; e: Entry; victim: Way do
  rule "slice takes fill"
    walk[s][e].state = W_FILL
    & ((forall w: Way do slice[s].tlb[w].valid end) | victim = 0)
  ==>
  var k: Key;
      w: Way;
      found: boolean;
  begin
    if slice[s].table[e].state != E_WALK then
      error "fill for an entry that is not walking";
    end;
    k := entry_key(s, e);
    if !slice[s].table[e].no_install then
      found := false;
      for i: Way do
        if !found & tag_hits(s, i, k) then
          found := true;
          w := i;
        end;
      end;
      for i: Way do
        if !found & !slice[s].tlb[i].valid then
          found := true;
          w := i;
        end;
      end;
      if !found then
        w := victim;
      end;
      slice[s].tlb[w].valid := true;
      if is_global(k.page) then
        undefine slice[s].tlb[w].asid;
      else
        slice[s].tlb[w].asid := k.asid;
      end;
      slice[s].tlb[w].old := walk[s][e].old;
    else
      cover "no-install fill answers its waiters" true;
    end;
    slice[s].table[e].state := E_ANSWER;
    slice[s].table[e].old := walk[s][e].old;
    undefine walk[s][e];
    walk[s][e].state := W_NONE;
  end;
end;

ruleset s: SliceId; e: Entry do
  rule "slice answers a waiter"
    slice[s].table[e].state = E_ANSWER & slice[s].rsp.count < QUEUE_DEPTH
  ==>
  var n: WaiterCount;
      w: Waiter;
  begin
    n := slice[s].table[e].count;
    w := slice[s].table[e].waiter[n - 1];
    answer(s, w.core, status_for(page_of(s), w.access), slice[s].table[e].old);
    if n = 1 then
      undefine slice[s].table[e];
      slice[s].table[e].state := E_FREE;
    else
      slice[s].table[e].count := n - 1;
      undefine slice[s].table[e].waiter[n - 1];
    end;
  end;
end;

ruleset s: SliceId do
  rule "slice output register to column return FIFO"
    slice[s].rsp.count > 0 & column[s].count < QUEUE_DEPTH
  ==>
  begin
    push(column[s], slice[s].rsp.item[0]);
    pop(slice[s].rsp);
    if slice[s].inv.drain > 0 then
      slice[s].inv.drain := slice[s].inv.drain - 1;
    end;
  end;
end;

-- SLICE: INVALIDATION

procedure report_done(s: SliceId);
begin
  if slice[s].done_out then
    error "done while the last done is unread";
  end;
  slice[s].done_out := true;
  slice[s].inv.phase := SL_IDLE;
  slice[s].inv.drain := 0;
end;

-- One rule covers the slice's part up to the end of its sweep, because
-- the pipeline model checks the cycles inside it.
ruleset s: SliceId do
  rule "slice takes invalidation and sweeps"
    slice[s].inv_in.valid
  ==>
  var b: Broadcast;
  begin
    if slice[s].inv.phase != SL_IDLE then
      error "invalidation while the slice is busy with another";
    end;
    b := slice[s].inv_in;
    for e: Entry do
      if slice[s].table[e].state != E_FREE then
        if marks(b, s, e) then
          cover "invalidation marks an entry of another ASID"
            b.kind = INV_VA & slice[s].table[e].asid != b.asid;
          slice[s].table[e].no_install := true;
        end;
      end;
    end;
    for w: Way do
      if sweeps(b, s, w) then
        undefine slice[s].tlb[w];
        slice[s].tlb[w].valid := false;
      end;
    end;
    slice[s].inv.phase := SL_WAIT_ENTRIES;
    undefine slice[s].inv_in;
    slice[s].inv_in.valid := false;
  end;

  rule "slice passes the point"
    slice[s].inv.phase = SL_WAIT_ENTRIES
    & !(exists e: Entry do slice[s].table[e].state != E_FREE & slice[s].table[e].no_install end)
  ==>
  begin
    if slice[s].rsp.count = 0 then
      report_done(s);
    else
      slice[s].inv.phase := SL_DRAIN;
      slice[s].inv.drain := slice[s].rsp.count;
    end;
  end;

  rule "slice reports done"
    slice[s].inv.phase = SL_DRAIN & slice[s].inv.drain = 0
  ==>
  begin
    report_done(s);
  end;
end;

-- SEQUENCER

rule "sequencer broadcasts the oldest invalidation"
  seq.phase = SEQ_IDLE & seq.count > 0
==>
var c: Core;
begin
  c := seq.order[0];
  for s: SliceId do
    seq.addressed[s] := addresses(c, s);
    seq.pending[s] := seq.addressed[s];
    if seq.addressed[s] then
      if slice[s].inv_in.valid then
        error "broadcast while the slice holds an unread invalidation";
      end;
      slice[s].inv_in.valid := true;
      slice[s].inv_in.kind := inv[c].kind;
      if inv[c].kind = INV_VA then
        slice[s].inv_in.page := inv[c].page;
      end;
      if inv[c].kind != INV_VMID then
        slice[s].inv_in.asid := inv[c].asid;
      end;
    end;
  end;
  seq.phase := SEQ_WAIT_DONE;
end;

ruleset s: SliceId do
  rule "sequencer takes done"
    slice[s].done_out
  ==>
  begin
    if !seq.pending[s] then
      error "done that the sequencer does not expect";
    end;
    seq.pending[s] := false;
    slice[s].done_out := false;
  end;
end;

-- Completion waits for the column return FIFOs, so no response made
-- before the done can reach a core port after it.
rule "sequencer sends completion"
  seq.phase = SEQ_WAIT_DONE
  & (forall s: SliceId do !seq.pending[s] & (!seq.addressed[s] | column[s].count = 0) end)
==>
var c: Core;
begin
  c := seq.order[0];
  if !inv[c].busy then
    error "completion for a core with no invalidation outstanding";
  end;
  assert inv[c].ahead = 0 "completion overtakes an older invalidation";
  undefine inv[c];
  inv[c].busy := false;
  for d: Core do
    if inv[d].busy then
      inv[d].ahead := 0;
    end;
  end;
  if seq.count = 2 then
    seq.order[0] := seq.order[1];
  end;
  undefine seq.order[seq.count - 1];
  seq.count := seq.count - 1;
  undefine seq.addressed;
  for t: SliceId do
    seq.pending[t] := false;
  end;
  seq.phase := SEQ_IDLE;
end;

-- PROPERTIES

function places(c: Core): 0..8;
var n: 0..8;
begin
  n := 0;
  if lookup[c].busy then
    if lookup[c].sent then
      n := n + 1;
    end;
  end;
  for s: SliceId do
    for e: Entry do
      if slice[s].table[e].state != E_FREE then
        for j: 0..WAITERS-1 do
          if j < slice[s].table[e].count then
            if slice[s].table[e].waiter[j].core = c then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < slice[s].rsp.count then
        if slice[s].rsp.item[i].core = c then
          n := n + 1;
        end;
      end;
      if i < column[s].count then
        if column[s].item[i].core = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every lookup gets exactly one response"
  forall c: Core do places(c) = (lookup[c].busy ? 1 : 0) end;

invariant "no page in two ways"
  forall s: SliceId do
    forall v: Way do
      forall w: Way do
        (v != w & slice[s].tlb[v].valid & slice[s].tlb[w].valid)
        -> !(is_global(page_of(s)) | slice[s].tlb[v].asid = slice[s].tlb[w].asid)
      end
    end
  end;

function old_copies_covered(s: SliceId): boolean;
begin
  for w: Way do
    if slice[s].tlb[w].valid then
      if slice[s].tlb[w].old & !change_pending(tag_key(s, w)) then
        return false;
      end;
    end;
  end;
  for e: Entry do
    if slice[s].table[e].state = E_ANSWER then
      if slice[s].table[e].old & !change_pending(entry_key(s, e)) then
        return false;
      end;
    end;
    if walk[s][e].state = W_FILL then
      if walk[s][e].old & !change_pending(entry_key(s, e)) then
        return false;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < slice[s].rsp.count then
      if slice[s].rsp.item[i].old & !change_pending(lookup[slice[s].rsp.item[i].core].key) then
        return false;
      end;
    end;
    if i < column[s].count then
      if column[s].item[i].old & !change_pending(lookup[column[s].item[i].core].key) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "no old translation held after its invalidation completed"
  forall s: SliceId do old_copies_covered(s) end;

liveness "every lookup and invalidation can finish"
  forall c: Core do !lookup[c].busy & !inv[c].busy end;
