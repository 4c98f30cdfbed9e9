const
  ENTRIES: 4;
  MACROS: 2;
  PACKET: 2;
  UNLINK_GAP: 4;
  DEQUEUE_GAP: 2;
  BUSY_LIMIT: 2;

  -- proposed rules, false gives the behaviour as first specified
  SLOTS_IN_ORDER: true;
  REFILL_CANCEL: true;
  CREDIT_DEBT: true;
  HELD_REPORT_LATE: true;
  PREV_READ_CANCEL: true;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  index_t: 0..ENTRIES-1;
  macro_t: 0..MACROS-1;
  slot_index_t: 0..1;

  flags_t: record
    sop: boolean;
    eop: boolean;
    trunc: boolean;
  end;

  word_t: record
    next: entry_t;
    next_flags: flags_t;
    prev: entry_t;
    flags: flags_t;
  end;

  slot_t: record
    valid: boolean;
    entry: entry_t;
    flags: flags_t;
  end;

  read_t: record
    pending: boolean;
    executed: boolean;
    source: entry_t;
    data: entry_t;
    data_flags: flags_t;
  end;

  cell_t: record
    entry: entry_t;
    flags: flags_t;
    claimed: boolean;
  end;

  enq_kind_t: enum { ENQ_NONE, ENQ_START, ENQ_NEXT, ENQ_MARK };

var
  -- link macros, with queued writes already forwarded
  ram: array[entry_t] of word_t;

  -- sub-list table
  count: count_t;
  slot: array[slot_index_t] of slot_t;
  tail: entry_t;
  tail_prev: entry_t;
  tail_prev_known: boolean;
  tail_flags: flags_t;
  refill: read_t;
  orphan: read_t;
  patch: boolean;
  cancel: boolean;
  debt: 0..2;
  prev_read: read_t;

  -- free pool
  free: array[entry_t] of boolean;
  held: array[entry_t] of boolean;
  recycled: entry_t;

  -- outside the bank: queue table, selector and the expected list
  credit: 0..2;
  credit_in: 0..2;
  free_count: count_t;
  freed_in: count_t;
  open: boolean;
  linked: count_t;
  unlinking: boolean;
  since_unlink: 0..UNLINK_GAP;
  since_dequeue: 0..DEQUEUE_GAP;
  busy_run: array[macro_t] of 0..BUSY_LIMIT;
  ghost_len: count_t;
  ghost: array[index_t] of cell_t;


function flags_of(sop: boolean; eop: boolean; trunc: boolean): flags_t;
var f: flags_t;
begin
  f.sop := sop;
  f.eop := eop;
  f.trunc := trunc;
  return f;
end;

function macro_of(e: entry_t): macro_t;
begin
  return e % MACROS;
end;

function dequeueable(): boolean;
begin
  if ghost_len = 0 then
    return false;
  end;
  if ghost[0].claimed then
    return false;
  end;
  return !(open & ghost_len = 1);
end;

function held_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if held[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function refill_target(): 0..2;
begin
  if !slot[0].valid then
    return 0;
  elsif !slot[1].valid then
    return 1;
  else
    return 2;
  end;
end;

function reading(e: entry_t): boolean;
begin
  return (refill.pending & refill.source = e)
       | (orphan.pending & orphan.source = e)
       | (prev_read.pending & prev_read.source = e);
end;

procedure return_credit();
begin
  if debt > 0 then
    debt := debt - 1;
  else
    assert credit_in < 2 "credit path overflow";
    credit_in := credit_in + 1;
  end;
end;

procedure report_freed(e: entry_t);
begin
  freed_in := freed_in + 1;
end;

procedure release(e: entry_t);
begin
  if held[e] then
    if reading(e) then
    else
      held[e] := false;
      undefine ram[e];
      if HELD_REPORT_LATE then
        report_freed(e);
      end;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  free[e] := true;
  recycled := e;
  if reading(e) then
    held[e] := true;
    if !HELD_REPORT_LATE then
      report_freed(e);
    end;
  else
    undefine ram[e];
    report_freed(e);
  end;
end;

procedure clear_read(var r: read_t);
begin
  r.pending := false;
  r.executed := false;
  undefine r.source;
  undefine r.data;
  undefine r.data_flags;
end;

procedure start_refill();
var p: 0..2;
begin
  if !refill.pending then
    p := refill_target();
    if p = 1 & count >= 2 then
      refill.pending := true;
      refill.executed := false;
      refill.source := slot[0].entry;
      patch := false;
      cancel := false;
    else
      assert p != 0 | count = 0 "head slot empty with no refill in flight";
    end;
  end;
end;

procedure ghost_remove(k: index_t);
begin
  for i := 0 to ENTRIES-2 do
    if i >= k then
      if i + 1 < ghost_len then
        ghost[i] := ghost[i+1];
      else
        undefine ghost[i];
      end;
    end;
  end;
  undefine ghost[ENTRIES-1];
  ghost_len := ghost_len - 1;
end;


-- reads executed in the last cycle land first

procedure land_reads();
var p: 0..2;
var f: flags_t;
var e: entry_t;
begin
  if refill.pending & refill.executed then
    e := refill.source;
    p := refill_target();
    -- the sub-list count tells whether the pointer is still wanted
    if p < 2 & p < count & !cancel then
      if isundefined(refill.data) then
        error "refill landed no pointer";
      end;
      assert refill.data = ghost[p].entry "refill landed a stale pointer";
      f := refill.data_flags;
      if patch then
        f.eop := true;
        f.trunc := true;
      end;
      slot[p].valid := true;
      slot[p].entry := refill.data;
      slot[p].flags := f;
      return_credit();
    end;
    clear_read(refill);
    patch := false;
    cancel := false;
    release(e);
    start_refill();
  end;

  if orphan.pending & orphan.executed then
    e := orphan.source;
    clear_read(orphan);
    release(e);
  end;

  if prev_read.pending & prev_read.executed then
    e := prev_read.source;
    -- a link or dequeue since the unlink has already settled the tail's prev
    if !(PREV_READ_CANCEL & (count < 2 | tail != e)) then
      if isundefined(prev_read.data) then
        error "prev read landed no pointer";
      end;
      tail_prev := prev_read.data;
      tail_prev_known := true;
    end;
    clear_read(prev_read);
    release(e);
  end;
end;


-- operations in slot order

procedure do_unlink();
var t: entry_t;
begin
  if count = 0 then
    error "unlink of an empty sub-list";
  end;
  if count >= 2 & !tail_prev_known then
    error "unlink before the tail's prev is known";
  end;
  t := tail;
  assert ghost[ghost_len - 1].entry = t "unlink took a cell other than the tail";
  assert ghost[ghost_len - 1].claimed "unlink of a cell outside the claim";
  ghost_remove(ghost_len - 1);

  if REFILL_CANCEL & refill.pending & refill_target() = count - 1 then
    cancel := true;
  end;

  -- a cancelled refill lands unused, and a new one may start meanwhile
  if cancel then
    if orphan.pending then
      error "second cancelled refill in flight";
    end;
    orphan := refill;
    clear_read(refill);
    patch := false;
    cancel := false;
  end;

  count := count - 1;
  if count < 2 then
    if slot[count].valid then
      if CREDIT_DEBT then
        debt := debt + 1;
      end;
      slot[count].valid := false;
      undefine slot[count].entry;
      undefine slot[count].flags;
    end;
  end;

  if count = 0 then
    undefine tail;
    undefine tail_prev;
    tail_prev_known := false;
    undefine tail_flags;
  else
    tail := tail_prev;
    tail_flags := ram[tail].flags;
    undefine ram[tail].next;
    undefine ram[tail].next_flags;
    undefine tail_prev;
    tail_prev_known := false;
    if count >= 2 then
      assert !prev_read.pending "second prev read in flight";
      prev_read.pending := true;
      prev_read.executed := false;
      prev_read.source := tail;
    end;
  end;
  free_entry(t);
end;

procedure do_dequeue();
var h: entry_t;
begin
  if !slot[0].valid then
    error "dequeue found no ready pointer";
  end;
  h := slot[0].entry;
  assert ghost_len > 0 & ghost[0].entry = h "dequeue returned a cell out of order";
  assert slot[0].flags = ghost[0].flags "dequeue returned wrong flags";
  ghost_remove(0);

  slot[0] := slot[1];
  slot[1].valid := false;
  undefine slot[1].entry;
  undefine slot[1].flags;
  if !slot[0].valid then
    undefine slot[0].entry;
    undefine slot[0].flags;
  end;
  count := count - 1;
  if count = 0 then
    undefine tail;
    undefine tail_prev;
    tail_prev_known := false;
    undefine tail_flags;
  elsif count = 1 then
    undefine tail_prev;
    tail_prev_known := false;
  end;
  free_entry(h);
  start_refill();
end;

procedure do_link(f: flags_t);
var n: entry_t;
var found: boolean;
begin
  found := false;
  if free[recycled] & !held[recycled] then
    n := recycled;
    found := true;
  else
    for e: entry_t do
      if !found & free[e] & !held[e] then
        n := e;
        found := true;
      end;
    end;
  end;
  if !found then
    error "link found no entry to allocate";
  end;

  free[n] := false;
  ram[n].flags := f;
  undefine ram[n].next;
  undefine ram[n].next_flags;
  if count > 0 then
    ram[tail].next := n;
    ram[tail].next_flags := f;
    ram[n].prev := tail;
    tail_prev := tail;
    tail_prev_known := true;
  else
    undefine ram[n].prev;
  end;
  tail := n;
  tail_flags := f;

  assert ghost_len < ENTRIES "expected list overflow";
  ghost[ghost_len].entry := n;
  ghost[ghost_len].flags := f;
  ghost[ghost_len].claimed := false;
  ghost_len := ghost_len + 1;

  if count < 2 & (!SLOTS_IN_ORDER | count = 0 | slot[0].valid) then
    slot[count].valid := true;
    slot[count].entry := n;
    slot[count].flags := f;
    count := count + 1;
    return_credit();
  else
    count := count + 1;
    start_refill();
  end;
end;

procedure do_mark();
var t: entry_t;
begin
  if count = 0 then
    error "mark of an empty sub-list";
  end;
  t := tail;
  ghost[ghost_len - 1].flags.eop := true;
  ghost[ghost_len - 1].flags.trunc := true;

  tail_flags.eop := true;
  tail_flags.trunc := true;
  ram[t].flags := tail_flags;
  if count >= 2 then
    if !tail_prev_known then
      error "mark before the tail's prev is known";
    end;
    ram[tail_prev].next_flags := tail_flags;
  end;
  if count <= 2 then
    if slot[count - 1].valid then
      slot[count - 1].flags := tail_flags;
    end;
  end;

  -- the refill in flight fetches the tail when the tail is the first slot it
  -- fills, and it may read the flags before this write
  if refill.pending & refill_target() = count - 1 then
    patch := true;
  end;
end;


-- reads: the tail's prev first, then the refill, one read per macro a cycle

-- a busy macro stands for refills of other sub-lists, which rank with this
-- one, for at most BUSY_LIMIT cycles in a row because the read backlog limit
-- holds egress. Prev reads of other sub-lists are one a cycle and are not
-- counted against this one.
procedure execute_reads(busy0: boolean; busy1: boolean);
var taken: array[macro_t] of boolean;
var m: macro_t;
begin
  taken[0] := false;
  taken[1] := false;

  if prev_read.pending & !prev_read.executed then
    m := macro_of(prev_read.source);
    if !taken[m] then
      taken[m] := true;
      prev_read.executed := true;
      if !isundefined(ram[prev_read.source].prev) then
        prev_read.data := ram[prev_read.source].prev;
      end;
    end;
  end;

  if busy0 then
    taken[0] := true;
  end;
  if busy1 then
    taken[1] := true;
  end;

  if orphan.pending & !orphan.executed then
    m := macro_of(orphan.source);
    if !taken[m] then
      taken[m] := true;
      orphan.executed := true;
    end;
  end;

  if refill.pending & !refill.executed then
    m := macro_of(refill.source);
    if !taken[m] then
      taken[m] := true;
      refill.executed := true;
      if !isundefined(ram[refill.source].next) then
        refill.data := ram[refill.source].next;
        refill.data_flags := ram[refill.source].next_flags;
      end;
    end;
  end;
end;


-- one clock cycle of the bank with the operations in its slots

ruleset unlink: boolean; dequeue: boolean; enq: enq_kind_t; eop: boolean;
        busy0: boolean; busy1: boolean do
  rule "cycle"
    (unlink -> (unlinking & since_unlink = UNLINK_GAP))
    & (dequeue -> (credit > 0 & since_dequeue = DEQUEUE_GAP & dequeueable()))
    & (enq = ENQ_START -> (!open & !unlinking & free_count > 0))
    & (enq = ENQ_NEXT -> (open & free_count > 0 & (eop | linked + 1 < PACKET)))
    & (enq = ENQ_MARK -> open)
    & ((enq = ENQ_NONE | enq = ENQ_MARK) -> !eop)
    & (busy0 -> busy_run[0] < BUSY_LIMIT)
    & (busy1 -> busy_run[1] < BUSY_LIMIT)
  ==>
  begin
    land_reads();

    if unlink then
      do_unlink();
      since_unlink := 0;
      if !(ghost_len > 0 & ghost[ghost_len - 1].claimed) then
        unlinking := false;
      end;
    elsif since_unlink < UNLINK_GAP then
      since_unlink := since_unlink + 1;
    end;

    if dequeue then
      credit := credit - 1;
      do_dequeue();
      since_dequeue := 0;
    elsif since_dequeue < DEQUEUE_GAP then
      since_dequeue := since_dequeue + 1;
    end;

    switch enq
    case ENQ_START:
      free_count := free_count - 1;
      do_link(flags_of(true, eop, false));
      if !eop then
        open := true;
        linked := 1;
      end;
    case ENQ_NEXT:
      free_count := free_count - 1;
      do_link(flags_of(false, eop, false));
      linked := linked + 1;
      if eop then
        open := false;
        linked := 0;
      end;
    case ENQ_MARK:
      do_mark();
      open := false;
      linked := 0;
    else
    end;

    execute_reads(busy0, busy1);
    busy_run[0] := busy0 ? busy_run[0] + 1 : 0;
    busy_run[1] := busy1 ? busy_run[1] + 1 : 0;

    assert !CREDIT_DEBT | credit + credit_in <= 2 "credit count saturated";
    if credit + credit_in > 2 then
      credit := 2;
    else
      credit := credit + credit_in;
    end;
    credit_in := 0;
    free_count := free_count + freed_in;
    freed_in := 0;
  end;
end;


-- the selector claims the tail packet, which holds no cell that left

rule "claim accepted"
  !unlinking & !open
  & exists i: index_t do i < ghost_len & ghost[i].flags.sop end
==>
var k: index_t;
begin
  k := 0;
  for i := 0 to ENTRIES-1 do
    if i < ghost_len then
      if ghost[i].flags.sop then
        k := i;
      end;
    end;
  end;
  assert ghost[k].flags.sop "tail packet without a start cell";
  for i := 0 to ENTRIES-1 do
    if i >= k & i < ghost_len then
      ghost[i].claimed := true;
    end;
  end;
  unlinking := true;
end;


startstate "reset"
begin
  undefine ram;
  count := 0;
  for k: slot_index_t do
    slot[k].valid := false;
    undefine slot[k].entry;
    undefine slot[k].flags;
  end;
  undefine tail;
  undefine tail_prev;
  tail_prev_known := false;
  undefine tail_flags;
  clear_read(refill);
  clear_read(orphan);
  patch := false;
  cancel := false;
  debt := 0;
  clear_read(prev_read);
  for e: entry_t do
    free[e] := true;
    held[e] := false;
  end;
  recycled := 0;

  credit := 0;
  credit_in := 0;
  free_count := ENTRIES;
  freed_in := 0;
  open := false;
  linked := 0;
  unlinking := false;
  since_unlink := UNLINK_GAP;
  since_dequeue := DEQUEUE_GAP;
  for m: macro_t do
    busy_run[m] := 0;
  end;
  ghost_len := 0;
  undefine ghost;
end;


-- sub-list table against the expected list

invariant "count differs from the list"
  count = ghost_len;

invariant "ready slot holds the wrong entry"
  forall k: slot_index_t do
    slot[k].valid -> (k < ghost_len & slot[k].entry = ghost[k].entry & slot[k].flags = ghost[k].flags)
  end;

invariant "tail differs from the list"
  count > 0 -> (tail = ghost[ghost_len - 1].entry & tail_flags = ghost[ghost_len - 1].flags);

invariant "tail prev differs from the list"
  (count >= 2 & tail_prev_known) -> tail_prev = ghost[ghost_len - 2].entry;

invariant "link words differ from the list"
  forall i: index_t do
    (i + 1 < ghost_len)
    -> (ram[ghost[i].entry].next = ghost[i+1].entry
        & ram[ghost[i].entry].next_flags = ghost[i+1].flags
        & ram[ghost[i+1].entry].prev = ghost[i].entry)
  end;

invariant "own flags differ from the list"
  forall i: index_t do
    i < ghost_len -> ram[ghost[i].entry].flags = ghost[i].flags
  end;

-- ownership

invariant "entry free and linked at once"
  forall i: index_t do
    i < ghost_len -> !free[ghost[i].entry]
  end;

invariant "entry linked twice"
  forall i: index_t do forall j: index_t do
    (i < ghost_len & j < ghost_len & i != j) -> ghost[i].entry != ghost[j].entry
  end end;

invariant "entry lost"
  forall e: entry_t do
    free[e] | exists i: index_t do i < ghost_len & ghost[i].entry = e end
  end;

invariant "held entry not free"
  forall e: entry_t do held[e] -> free[e] end;

invariant "free count above what the bank can hand out"
  free_count <= (ENTRIES - count) - held_count();

-- deadlock freedom

liveness "bank drains"
  count = 0 & !refill.pending & !orphan.pending & !prev_read.pending & !open & !unlinking
  & free_count = ENTRIES;
