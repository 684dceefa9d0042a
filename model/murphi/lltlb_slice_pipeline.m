-- SIZES

const
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  IB_DEPTH: 2;
  RSP_DEPTH: 2;    -- response queue, entry 0 is the output register

type
  Requester: scalarset(3);
  Asid: scalarset(2);
  Page: enum { PAGE_P, PAGE_G };    -- PAGE_G has global = 1 in its PTE
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  WaiterCount: 0..WAITERS;
  IbCount: 0..IB_DEPTH;
  RspCount: 0..RSP_DEPTH;

  Key: record
    page: Page;
    asid: Asid;
  end;

  Tag: record
    valid: boolean;
    page: Page;
    asid: Asid;          -- undefined in a global entry
    old: boolean;        -- PTE has changed since the walk read it
  end;

  OpKind: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_INV };
  Op: record
    kind: OpKind;
    requester: Requester;
    hit: boolean;
    way: Way;            -- hit way, or the fill's copy or invalid way
    old: boolean;
    entry: Entry;
    found: boolean;      -- fill read found a copy or an invalid way
    mask: array[Way] of boolean;
  end;

  WriteKind: enum { WR_NONE, WR_FILL, WR_SKIP, WR_INV };
  Write: record
    kind: WriteKind;
    way: Way;
    tag: Tag;
    mask: array[Way] of boolean;
  end;

  EntryState: enum { E_FREE, E_WALK, E_FILL, E_ANSWER };
  TableEntry: record
    state: EntryState;
    no_install: boolean;
    key: Key;
    count: WaiterCount;
    waiter: array[0..WAITERS-1] of Requester;
    old: boolean;        -- PTE has changed since the walk read it
  end;

  IbSlot: record
    requester: Requester;
    issued: boolean;
  end;

  Response: record
    requester: Requester;
    old: boolean;
  end;

  InvPhase: enum { INV_IDLE, INV_WAIT_FILLS, INV_SWEEP, INV_WAIT_ENTRIES, INV_DRAIN };
  InvKind: enum { INV_VA, INV_ASID };
  Invalidation: record
    phase: InvPhase;
    kind: InvKind;
    page: Page;
    asid: Asid;
  end;

  Core: record
    busy: boolean;
    key: Key;
  end;

  Slice: record
    core: array[Requester] of Core;
    ib: array[0..IB_DEPTH-1] of IbSlot;
    ib_count: IbCount;
    sram: Op;            -- read issued last cycle
    data: Op;            -- way data registers, compared this cycle
    write: Write;        -- takes the slot this cycle
    last_write: Tag;     -- fill written last cycle, old undefined
    tlb: array[Way] of Tag;
    lru: Way;
    table: array[Entry] of TableEntry;
    fill_valid: boolean;
    fill_entry: Entry;
    rsp: array[0..RSP_DEPTH-1] of Response;
    rsp_count: RspCount;
    inv: Invalidation;
    drain: RspCount;     -- responses produced before the invalidation's point
  end;

  Inputs: record
    arrive: boolean;
    who: Requester;
    key: Key;
    fill: boolean;
    entry: Entry;
    inv: boolean;
    kind: InvKind;
    page: Page;
    asid: Asid;
    credit: boolean;
  end;

var
  st: Slice;

-- TAG AND KEY RULES

function tag_hits(t: Tag; k: Key): boolean;
begin
  return t.valid & t.page = k.page & (t.page = PAGE_G | t.asid = k.asid);
end;

function key_hits(e: Key; k: Key): boolean;
begin
  return e.page = k.page & (e.page = PAGE_G | e.asid = k.asid);
end;

function same_key(a: Key; b: Key): boolean;
begin
  return a.page = b.page & a.asid = b.asid;
end;

-- Translation for key k that an invalidation of this kind replaces. The
-- PTE changes before the invalidation is sent, so only this translation
-- may still leave the slice in its old form until the slice is done.
function changes(kind: InvKind; page: Page; asid: Asid; k: Key): boolean;
begin
  if kind = INV_VA then
    return k.page = page & (page = PAGE_G | k.asid = asid);
  end;
  return k.page = PAGE_P & k.asid = asid;
end;

function changed_by_inv(x: Slice; k: Key): boolean;
begin
  if x.inv.phase = INV_IDLE then
    return false;
  end;
  return changes(x.inv.kind, x.inv.page, x.inv.asid, k);
end;

function key_of(t: Tag): Key;
var k: Key;
begin
  k.page := t.page;
  if t.page = PAGE_G then
    undefine k.asid;
  else
    k.asid := t.asid;
  end;
  return k;
end;

function marks_entry(x: Slice; k: Key): boolean;
begin
  if x.inv.kind = INV_VA then
    return k.page = x.inv.page;
  end;
  return k.asid = x.inv.asid;
end;

function sweeps_tag(x: Slice; t: Tag): boolean;
begin
  if !t.valid then
    return false;
  end;
  if x.inv.kind = INV_VA then
    return t.page = x.inv.page & (t.page = PAGE_G | t.asid = x.inv.asid);
  end;
  return t.page = PAGE_P & t.asid = x.inv.asid;
end;

function lookups_in_flight(x: Slice): 0..2;
var c: 0..2;
begin
  c := 0;
  if x.sram.kind = OP_LOOKUP then
    c := c + 1;
  end;
  if x.data.kind = OP_LOOKUP then
    c := c + 1;
  end;
  return c;
end;

function answer_pending(x: Slice): boolean;
begin
  return exists e: Entry do x.table[e].state = E_ANSWER end;
end;

function tag_of(k: Key; old: boolean): Tag;
var t: Tag;
begin
  t.valid := true;
  t.page := k.page;
  if k.page = PAGE_G then
    undefine t.asid;
  else
    t.asid := k.asid;
  end;
  t.old := old;
  return t;
end;

-- QUEUE HELPERS

procedure push_response(var x: Slice; r: Requester; old: boolean);
begin
  assert x.rsp_count < RSP_DEPTH "response queue overflow";
  x.rsp[x.rsp_count].requester := r;
  x.rsp[x.rsp_count].old := old;
  x.rsp_count := x.rsp_count + 1;
end;

procedure pop_response(var x: Slice);
begin
  for i: 0..RSP_DEPTH-2 do
    if i + 1 < x.rsp_count then
      x.rsp[i] := x.rsp[i + 1];
    end;
  end;
  undefine x.rsp[x.rsp_count - 1];
  x.rsp_count := x.rsp_count - 1;
end;

procedure retire(var x: Slice; r: Requester);
var found: boolean;
begin
  found := false;
  for i: 0..IB_DEPTH-1 do
    if !found & i < x.ib_count then
      if x.ib[i].requester = r then
        found := true;
      end;
    end;
    if found & i + 1 < x.ib_count then
      x.ib[i] := x.ib[i + 1];
    end;
  end;
  assert found "retired lookup is not in the input buffer";
  undefine x.ib[x.ib_count - 1];
  x.ib_count := x.ib_count - 1;
end;

procedure replay(var x: Slice; r: Requester);
begin
  for i: 0..IB_DEPTH-1 do
    if i < x.ib_count then
      if x.ib[i].requester = r then
        x.ib[i].issued := false;
      end;
    end;
  end;
end;

procedure free_entry(var x: Slice; e: Entry);
begin
  undefine x.table[e];
  x.table[e].state := E_FREE;
end;

procedure clear_tag(var t: Tag);
begin
  undefine t;
  t.valid := false;
end;

-- PTE CHANGE
-- Every copy of the changed translation becomes old: tags, table entries
-- whose walk has read the PTE, reads in flight and queued responses.

procedure change_pte(var x: Slice; kind: InvKind; page: Page; asid: Asid);
begin
  for w: Way do
    if x.tlb[w].valid then
      if changes(kind, page, asid, key_of(x.tlb[w])) then
        x.tlb[w].old := true;
      end;
    end;
  end;
  for e: Entry do
    if x.table[e].state != E_FREE then
      if changes(kind, page, asid, x.table[e].key) then
        x.table[e].old := true;
      end;
    end;
  end;
  if x.sram.kind = OP_LOOKUP & x.sram.hit then
    if changes(kind, page, asid, x.core[x.sram.requester].key) then
      x.sram.old := true;
    end;
  end;
  if x.data.kind = OP_LOOKUP & x.data.hit then
    if changes(kind, page, asid, x.core[x.data.requester].key) then
      x.data.old := true;
    end;
  end;
  if x.write.kind = WR_FILL then
    if changes(kind, page, asid, key_of(x.write.tag)) then
      x.write.tag.old := true;
    end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < x.rsp_count then
      if changes(kind, page, asid, x.core[x.rsp[i].requester].key) then
        x.rsp[i].old := true;
      end;
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure cycle(input: Inputs);
var
  n: Slice;
  r: Requester;
  k: Key;
  e: Entry;
  w: Way;
  c: WaiterCount;
  hold: boolean;
  matched: boolean;
  allocated: boolean;
  picked: boolean;
begin
  n := st;

  -- OUTPUT REGISTER
  if input.credit then
    r := st.rsp[0].requester;
    assert st.core[r].busy "response for a request that is not outstanding";
    k := st.core[r].key;
    assert !st.rsp[0].old | changed_by_inv(st, k)
      "old translation leaves the slice after the invalidation is done";
    cover "old translation leaves ahead of the done" st.rsp[0].old;
    n.core[r].busy := false;
    undefine n.core[r].key;
    pop_response(n);
    if n.drain > 0 then
      n.drain := n.drain - 1;
    end;
  end;

  -- WRITE SLOT
  clear_tag(n.last_write);
  switch st.write.kind
  case WR_FILL:
    n.tlb[st.write.way] := st.write.tag;
    n.last_write := st.write.tag;
    undefine n.last_write.old;
  case WR_INV:
    for i: Way do
      if st.write.mask[i] then
        clear_tag(n.tlb[i]);
      end;
    end;
    n.inv.phase := INV_WAIT_ENTRIES;
  else
  end;
  undefine n.write;
  n.write.kind := WR_NONE;

  -- COMPARE STAGE
  switch st.data.kind
  case OP_LOOKUP:
    r := st.data.requester;
    k := st.core[r].key;
    if st.data.hit then
      push_response(n, r, st.data.old);
      n.lru := 1 - st.data.way;
      retire(n, r);
    else
      -- miss against fills still in the pipeline
      hold := tag_hits(st.last_write, k);
      cover "miss replayed, fill written last cycle" hold;
      for i: Entry do
        if (st.table[i].state = E_FILL | st.table[i].state = E_ANSWER)
           & !st.table[i].no_install & key_hits(st.table[i].key, k) then
          cover "miss replayed, fill between its slots or answering" true;
          hold := true;
        end;
      end;

      -- merge
      matched := false;
      if !hold then
        for i: Entry do
          if !matched & st.table[i].state = E_WALK & !st.table[i].no_install
             & same_key(st.table[i].key, k) then
            matched := true;
            c := st.table[i].count;
            if c < WAITERS then
              cover "miss joins a walking entry" true;
              n.table[i].waiter[c] := r;
              n.table[i].count := c + 1;
              retire(n, r);
            else
              cover "miss replayed, waiters full" true;
              hold := true;
            end;
          end;
        end;
      end;

      -- allocate
      if !hold & !matched then
        allocated := false;
        for i: Entry do
          if !allocated & st.table[i].state = E_FREE then
            allocated := true;
            assert !(exists j: Way do tag_hits(st.tlb[j], k) end)
                   & !(st.write.kind = WR_FILL & tag_hits(st.write.tag, k))
              "second walk for a page that the set holds";
            n.table[i].state := E_WALK;
            n.table[i].no_install := false;
            n.table[i].key := k;
            n.table[i].count := 1;
            n.table[i].waiter[0] := r;
            n.table[i].old := false;
            retire(n, r);
          end;
        end;
        if !allocated then
          cover "miss replayed, table full" true;
          hold := true;
        end;
      end;

      if hold then
        replay(n, r);
      end;
    end;

  case OP_FILL:
    e := st.data.entry;
    if st.data.found then
      w := st.data.way;
    else
      cover "fill writes the PLRU victim" true;
      w := st.lru;
    end;
    n.table[e].state := E_ANSWER;
    if st.table[e].no_install then
      cover "no-install fill answers its waiters" true;
      n.write.kind := WR_SKIP;
    else
      n.write.kind := WR_FILL;
      n.write.way := w;
      n.write.tag := tag_of(st.table[e].key, st.table[e].old);
      n.lru := 1 - w;
    end;

  case OP_INV:
    n.write.kind := WR_INV;
    n.write.mask := st.data.mask;

  else
  end;

  -- ANSWER UNIT
  if st.rsp_count + lookups_in_flight(st) + 1 <= RSP_DEPTH then
    picked := false;
    for i: Entry do
      if !picked & st.table[i].state = E_ANSWER then
        picked := true;
        c := st.table[i].count;
        push_response(n, st.table[i].waiter[c - 1], st.table[i].old);
        if c = 1 then
          free_entry(n, i);
        else
          n.table[i].count := c - 1;
          undefine n.table[i].waiter[c - 1];
        end;
      end;
    end;
  end;

  -- SLOT
  n.data := st.sram;
  undefine n.sram;
  n.sram.kind := OP_NONE;
  if st.write.kind = WR_NONE then
    if st.inv.phase = INV_WAIT_FILLS then
      cover "invalidation waits for a fill between its slots"
        st.sram.kind = OP_FILL | st.data.kind = OP_FILL;
      if st.sram.kind != OP_FILL & st.data.kind != OP_FILL then
        -- first read of the invalidation
        for i: Entry do
          if st.table[i].state != E_FREE & n.table[i].state != E_FREE
             & marks_entry(st, st.table[i].key) then
            cover "invalidation marks an entry of another ASID"
              st.inv.kind = INV_VA & st.table[i].key.asid != st.inv.asid;
            n.table[i].no_install := true;
          end;
        end;
        n.sram.kind := OP_INV;
        for i: Way do
          n.sram.mask[i] := sweeps_tag(st, st.tlb[i]);
        end;
        n.inv.phase := INV_SWEEP;
      end;

    elsif st.inv.phase = INV_SWEEP then
      -- nothing enters behind the sweep

    elsif st.fill_valid & st.sram.kind != OP_FILL & st.data.kind != OP_FILL then
      e := st.fill_entry;
      assert st.table[e].state = E_WALK "fill for an entry that is not walking";
      k := st.table[e].key;
      n.sram.kind := OP_FILL;
      n.sram.entry := e;
      n.sram.found := false;
      for i: Way do
        if !n.sram.found & tag_hits(st.tlb[i], k) then
          n.sram.found := true;
          n.sram.way := i;
        end;
      end;
      for i: Way do
        if !n.sram.found & !st.tlb[i].valid then
          n.sram.found := true;
          n.sram.way := i;
        end;
      end;
      n.table[e].state := E_FILL;
      n.fill_valid := false;
      undefine n.fill_entry;

    elsif st.rsp_count + lookups_in_flight(st) + (answer_pending(st) ? 1 : 0) + 1 > RSP_DEPTH then
      cover "lookup held for room in the response queue"
        exists i: 0..IB_DEPTH-1 do i < st.ib_count & !st.ib[i].issued end;

    else
      picked := false;
      for i: 0..IB_DEPTH-1 do
        if !picked & i < st.ib_count then
          if !st.ib[i].issued then
            picked := true;
            r := st.ib[i].requester;
          end;
        end;
      end;
      if picked then
        k := st.core[r].key;
        n.sram.kind := OP_LOOKUP;
        n.sram.requester := r;
        n.sram.hit := false;
        for i: Way do
          if tag_hits(st.tlb[i], k) then
            n.sram.hit := true;
            n.sram.way := i;
            n.sram.old := st.tlb[i].old;
          end;
        end;
        for i: 0..IB_DEPTH-1 do
          if i < n.ib_count then
            if n.ib[i].requester = r then
              n.ib[i].issued := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- WALKER
  if input.fill then
    n.fill_valid := true;
    n.fill_entry := input.entry;
  end;

  -- REQUEST PORT
  if input.arrive then
    n.core[input.who].busy := true;
    n.core[input.who].key := input.key;
    n.ib[n.ib_count].requester := input.who;
    n.ib[n.ib_count].issued := false;
    n.ib_count := n.ib_count + 1;
  end;

  -- INVALIDATION
  switch st.inv.phase
  case INV_WAIT_ENTRIES:
    if !(exists i: Entry do st.table[i].state != E_FREE & st.table[i].no_install end) then
      n.inv.phase := INV_DRAIN;
      n.drain := n.rsp_count;
    end;
  case INV_DRAIN:
    cover "done waits for responses produced before the point" st.drain > 0;
    if st.drain = 0 then
      undefine n.inv;
      n.inv.phase := INV_IDLE;
    end;
  else
  end;

  if input.inv then
    -- the PTE changes before the invalidation is sent
    n.inv.phase := INV_WAIT_FILLS;
    n.inv.kind := input.kind;
    n.inv.asid := input.asid;
    if input.kind = INV_VA then
      n.inv.page := input.page;
    end;
    change_pte(n, input.kind, input.page, input.asid);
  end;

  st := n;
end;

-- ENVIRONMENT GUARDS

function can_arrive(who: Requester): boolean;
begin
  return !st.core[who].busy & st.ib_count < IB_DEPTH;
end;

function can_fill(e: Entry): boolean;
begin
  return !st.fill_valid & st.table[e].state = E_WALK;
end;

function can_credit(credit: boolean): boolean;
begin
  return !credit | st.rsp_count > 0;
end;

function quiet(): Inputs;
var inputs: Inputs;
begin
  undefine inputs;
  inputs.arrive := false;
  inputs.fill := false;
  inputs.inv := false;
  inputs.credit := false;
  return inputs;
end;

-- START

startstate
begin
  undefine st;
  for r: Requester do
    st.core[r].busy := false;
  end;
  st.ib_count := 0;
  st.sram.kind := OP_NONE;
  st.data.kind := OP_NONE;
  st.write.kind := WR_NONE;
  clear_tag(st.last_write);
  for w: Way do
    clear_tag(st.tlb[w]);
  end;
  st.lru := 0;
  for e: Entry do
    st.table[e].state := E_FREE;
  end;
  st.fill_valid := false;
  st.rsp_count := 0;
  st.inv.phase := INV_IDLE;
  st.drain := 0;
end;

-- CLOCK RULES
-- At most one of request, fill and invalidation arrives in a cycle. Each
-- waits in its own input register, so arrivals in one cycle behave as
-- arrivals one cycle apart in the order that the slot rules give them.

ruleset credit: boolean do

  rule "cycle"
    can_credit(credit)
  ==>
  var inputs: Inputs;
  begin
    inputs := quiet();
    inputs.credit := credit;
    cycle(inputs);
  end;

  ruleset who: Requester; page: Page; asid: Asid do
    rule "cycle with request"
      can_credit(credit) & can_arrive(who)
    ==>
    var inputs: Inputs;
    begin
      inputs := quiet();
      inputs.credit := credit;
      inputs.arrive := true;
      inputs.who := who;
      inputs.key.page := page;
      inputs.key.asid := asid;
      cycle(inputs);
    end;
  end;

  ruleset e: Entry do
    rule "cycle with fill"
      can_credit(credit) & can_fill(e)
    ==>
    var inputs: Inputs;
    begin
      inputs := quiet();
      inputs.credit := credit;
      inputs.fill := true;
      inputs.entry := e;
      cycle(inputs);
    end;
  end;

  ruleset kind: InvKind; page: Page; asid: Asid do
    rule "cycle with invalidation"
      can_credit(credit) & st.inv.phase = INV_IDLE & (kind = INV_VA | page = PAGE_P)
    ==>
    var inputs: Inputs;
    begin
      inputs := quiet();
      inputs.credit := credit;
      inputs.inv := true;
      inputs.kind := kind;
      inputs.page := page;
      inputs.asid := asid;
      cycle(inputs);
    end;
  end;

end;

-- PROPERTIES

function places(x: Slice; r: Requester): 0..8;
var c: 0..8;
begin
  c := 0;
  for i: 0..IB_DEPTH-1 do
    if i < x.ib_count then
      if x.ib[i].requester = r then
        c := c + 1;
      end;
    end;
  end;
  for e: Entry do
    if x.table[e].state != E_FREE then
      for j: 0..WAITERS-1 do
        if j < x.table[e].count then
          if x.table[e].waiter[j] = r then
            c := c + 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < x.rsp_count then
      if x.rsp[i].requester = r then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

-- PROPERTIES

invariant "no page in two ways"
  !(st.tlb[0].valid & st.tlb[1].valid & st.tlb[0].page = st.tlb[1].page
    & (st.tlb[0].page = PAGE_G | st.tlb[0].asid = st.tlb[1].asid));

invariant "every outstanding lookup is held in exactly one place"
  forall r: Requester do
    places(st, r) = (st.core[r].busy ? 1 : 0)
  end;

invariant "room in the response queue for every lookup in flight"
  st.rsp_count + lookups_in_flight(st) <= RSP_DEPTH;

invariant "no old translation held once the invalidation is done"
  st.inv.phase = INV_IDLE ->
    (forall w: Way do st.tlb[w].valid -> !st.tlb[w].old end)
    & (forall e: Entry do
         st.table[e].state != E_FREE -> (!st.table[e].no_install & !st.table[e].old)
       end)
    & (forall i: 0..RSP_DEPTH-1 do i < st.rsp_count -> !st.rsp[i].old end)
    & ((st.sram.kind = OP_LOOKUP & st.sram.hit) -> !st.sram.old)
    & ((st.data.kind = OP_LOOKUP & st.data.hit) -> !st.data.old)
    & (st.write.kind = WR_FILL -> !st.write.tag.old);

liveness "every lookup can finish and the slice can go idle"
  (forall r: Requester do !st.core[r].busy end)
  & (forall e: Entry do st.table[e].state = E_FREE end)
  & st.inv.phase = INV_IDLE;
