const
  ENTRIES: 4;
  MACROS: 2;
  LIST: 4;
  OTHER: 0;
  PACKET: 2;
  UNLINK_GAP: 4;
  DEQUEUE_GAP: 2;
  BUSY_LIMIT: 2;

  -- free list
  PREFETCH: 2;
  READY_LEVEL: 4;
  APPEND_LEVEL: 2;

  -- pushout claims and the drain liveness, left out of the hold configuration
  PUSHOUT: true;
  DRAIN: true;

  -- proposed rules, false gives the behaviour as first specified
  SLOTS_IN_ORDER: true;
  REFILL_CANCEL: true;
  CREDIT_DEBT: true;
  HELD_REPORT_LATE: true;
  PREV_READ_CANCEL: true;

  -- allocation hold rules, false gives the rule each replaced
  HOLD_FULL_CHAINS: true;
  SPILL: true;
  APPEND_MARGIN: true;
  PICK_SECOND: true;

type
  entry_t: scalarset(ENTRIES);
  position_t: 0..ENTRIES-1;
  pool_t: 0..ENTRIES;
  count_t: 0..LIST;
  index_t: 0..LIST-1;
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

  ready_t: record
    valid: boolean;
    entry: entry_t;
  end;

  chain_t: record
    count: 0..ENTRIES/MACROS;
    head: entry_t;
    tail: entry_t;
    popping: boolean;
  end;

  enq_kind_t: enum { ENQ_NONE, ENQ_START, ENQ_SINGLE, ENQ_NEXT, ENQ_END, ENQ_MARK };
  -- macro of a freed cell of another queue, MACROS for none
  other_free_t: 0..MACROS;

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

  -- Each entry keeps its macro, so that entries of one macro are symmetric.
  -- The watermark counts entries handed out in macro rotation, and any
  -- unused entry of the macro due stands for the next one.
  entry_macro: array[entry_t] of macro_t;
  unused: array[entry_t] of boolean;

  -- ownership: free covers held and every free list place
  free: array[entry_t] of boolean;
  held: array[entry_t] of boolean;

  -- free list
  ready: array[slot_index_t] of ready_t;
  recycle: array[position_t] of entry_t;
  recycle_fill: pool_t;
  prefetch: array[macro_t] of array[0..PREFETCH-1] of entry_t;
  prefetch_fill: array[macro_t] of 0..PREFETCH;
  chain: array[macro_t] of chain_t;
  watermark: pool_t;
  ready_total: pool_t;
  chains_behind: boolean;
  spill_busy: boolean;
  spill_macro: macro_t;
  hold: boolean;

  -- entries freed in this cycle, which reach the recycle FIFO at its end
  freed: array[0..5] of entry_t;
  freed_count: 0..6;
  allocated: 0..2;

  -- cells of other queues, whose entries come back in any order
  in_other: array[entry_t] of boolean;
  other_count: 0..OTHER;

  -- outside the bank: queue table, selector and the expected list
  credit: 0..2;
  credit_in: 0..2;
  free_count: pool_t;
  freed_in: pool_t;
  freed_late: pool_t;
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
  return entry_macro[e];
end;

function unused_entry(m: macro_t): entry_t;
var n: entry_t;
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & unused[e] & entry_macro[e] = m then
      n := e;
      found := true;
    end;
  end;
  assert found "watermark found no unused entry";
  return n;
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

function held_count(): pool_t;
var n: pool_t;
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

procedure to_free_list(e: entry_t);
begin
  freed[freed_count] := e;
  freed_count := freed_count + 1;
end;

procedure release(e: entry_t);
begin
  if held[e] then
    if reading(e) then
    else
      held[e] := false;
      undefine ram[e];
      to_free_list(e);
      if HELD_REPORT_LATE then
        report_freed(e);
      end;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  free[e] := true;
  if reading(e) then
    held[e] := true;
    if !HELD_REPORT_LATE then
      report_freed(e);
    end;
  else
    undefine ram[e];
    to_free_list(e);
    report_freed(e);
  end;
end;

-- links take the ready registers in slot order
function allocate(): entry_t;
var n: entry_t;
begin
  if allocated > 1 then
    error "link found no entry to allocate";
  end;
  if !ready[allocated].valid then
    error "link found no entry to allocate";
  end;
  n := ready[allocated].entry;
  allocated := allocated + 1;
  assert free[n] & !held[n] "ready entry not free";
  free[n] := false;
  return n;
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
  for i: index_t do
    if i >= k then
      if i + 1 < ghost_len then
        ghost[i] := ghost[i+1];
      else
        undefine ghost[i];
      end;
    end;
  end;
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
begin
  n := allocate();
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

  assert ghost_len < LIST "expected list overflow";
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


-- free list, one cycle on the registers as they stood at its start

procedure push_prefetch(m: macro_t; e: entry_t);
begin
  assert prefetch_fill[m] < PREFETCH "prefetch overflow";
  prefetch[m][prefetch_fill[m]] := e;
  prefetch_fill[m] := prefetch_fill[m] + 1;
end;

procedure take_prefetch(m: macro_t);
begin
  for i := 0 to PREFETCH-2 do
    if i + 1 < prefetch_fill[m] then
      prefetch[m][i] := prefetch[m][i+1];
    else
      undefine prefetch[m][i];
    end;
  end;
  undefine prefetch[m][PREFETCH-1];
  prefetch_fill[m] := prefetch_fill[m] - 1;
end;

procedure push_recycle(e: entry_t);
begin
  assert recycle_fill < ENTRIES "recycle FIFO overflow";
  recycle[recycle_fill] := e;
  recycle_fill := recycle_fill + 1;
end;

procedure take_recycle();
begin
  for i := 0 to ENTRIES-2 do
    if i + 1 < recycle_fill then
      recycle[i] := recycle[i+1];
    else
      undefine recycle[i];
    end;
  end;
  undefine recycle[ENTRIES-1];
  recycle_fill := recycle_fill - 1;
end;

procedure free_list_cycle(taken: array[macro_t] of boolean);
var low: boolean;
var next_total: 0..ENTRIES+READY_LEVEL;
var next_behind: boolean;
var left: 0..2;
var need: 0..2;
var pick_valid: array[slot_index_t] of boolean;
var pick_macro: array[slot_index_t] of macro_t;
var second: boolean;
var candidate_valid: array[0..5] of boolean;
var candidate_entry: array[0..5] of entry_t;
var candidate_used: array[0..5] of boolean;
var offer: array[slot_index_t] of ready_t;
var offered: 0..2;
var append_go: boolean;
var append_entry: entry_t;
var spill_pick_valid: boolean;
var spill_pick: macro_t;
var spill_valid: boolean;
var spill_entry: entry_t;
var count_now: 0..ENTRIES/MACROS;
var fill_now: 0..PREFETCH;
var append_here: boolean;
var spill_here: boolean;
var landing: boolean;
var grant: boolean;
var move_last: boolean;
var spill_move: boolean;
var spill_land: boolean;
var pop_taken: 0..2;
var e: entry_t;
begin
  -- hold now, and the ready count and chains for the next cycle
  low := chains_behind & ready_total < READY_LEVEL;
  next_total := recycle_fill;
  next_behind := false;
  for m: macro_t do
    next_total := next_total + prefetch_fill[m];
    if chain[m].popping
       | (chain[m].count != 0 & (HOLD_FULL_CHAINS | prefetch_fill[m] < PREFETCH)) then
      next_behind := true;
    end;
  end;
  if watermark <= ENTRIES - READY_LEVEL then
    next_total := next_total + READY_LEVEL;
  else
    next_total := next_total + ENTRIES - watermark;
  end;

  -- ready registers left after this cycle's links
  left := (ready[0].valid ? 1 : 0) + (ready[1].valid ? 1 : 0) - allocated;
  need := 2 - left;

  -- prefetch picks, lowest macro first
  for k: slot_index_t do
    pick_valid[k] := false;
    pick_macro[k] := 0;
  end;
  for m: macro_t do
    if prefetch_fill[m] > 0 then
      if !pick_valid[0] then
        pick_valid[0] := true;
        pick_macro[0] := m;
      elsif !pick_valid[1] then
        pick_valid[1] := true;
        pick_macro[1] := m;
      end;
    end;
  end;
  second := false;
  if PICK_SECOND & pick_valid[0] & !pick_valid[1] & prefetch_fill[pick_macro[0]] >= 2 then
    pick_valid[1] := true;
    pick_macro[1] := pick_macro[0];
    second := true;
  end;

  -- candidates: recycle FIFO, prefetch, watermark
  for c := 0 to 5 do
    candidate_valid[c] := false;
    undefine candidate_entry[c];
    candidate_used[c] := false;
  end;
  if recycle_fill >= 1 then
    candidate_valid[0] := true;
    candidate_entry[0] := recycle[0];
  end;
  if recycle_fill >= 2 then
    candidate_valid[1] := true;
    candidate_entry[1] := recycle[1];
  end;
  if pick_valid[0] then
    candidate_valid[2] := true;
    candidate_entry[2] := prefetch[pick_macro[0]][0];
  end;
  if pick_valid[1] then
    candidate_valid[3] := true;
    if second then
      candidate_entry[3] := prefetch[pick_macro[0]][1];
    else
      candidate_entry[3] := prefetch[pick_macro[1]][0];
    end;
  end;
  if watermark < ENTRIES then
    candidate_valid[4] := true;
    candidate_entry[4] := unused_entry(watermark % MACROS);
  end;
  if watermark + 1 < ENTRIES then
    candidate_valid[5] := true;
    candidate_entry[5] := unused_entry((watermark + 1) % MACROS);
  end;

  -- the first two candidates are offered, and as many as are needed used
  offered := 0;
  for k: slot_index_t do
    offer[k].valid := false;
    undefine offer[k].entry;
  end;
  for c := 0 to 5 do
    if candidate_valid[c] & offered < 2 then
      offer[offered].valid := true;
      offer[offered].entry := candidate_entry[c];
      candidate_used[c] := offered < need;
      offered := offered + 1;
    end;
  end;

  if left = 1 then
    if ready[1].valid & allocated = 1 then
      ready[0] := ready[1];
    end;
    ready[1] := offer[0];
  elsif left = 0 then
    ready := offer;
  end;

  -- append of the newest recycled entry to its own chain
  append_go := recycle_fill > APPEND_LEVEL
               & (!APPEND_MARGIN | ready_total >= READY_LEVEL + 2);
  if append_go then
    append_entry := recycle[recycle_fill - 1];
  else
    undefine append_entry;
  end;

  -- while the hold is up, one stocked chain at a time spills
  spill_pick_valid := false;
  spill_pick := 0;
  if SPILL & low & !spill_busy then
    for m: macro_t do
      if !spill_pick_valid & chain[m].count != 0 & prefetch_fill[m] = PREFETCH
         & !chain[m].popping then
        spill_pick_valid := true;
        spill_pick := m;
      end;
    end;
  end;
  spill_valid := false;
  undefine spill_entry;

  for m: macro_t do
    alias c: chain[m] do
      count_now := c.count;
      fill_now := prefetch_fill[m];
      append_here := false;
      if append_go then
        append_here := macro_of(append_entry) = m;
      end;
      spill_here := spill_pick_valid & spill_pick = m;
      landing := c.popping;
      grant := !c.popping & count_now >= 2 & (fill_now < PREFETCH | spill_here) & !taken[m];
      move_last := !c.popping & count_now = 1 & !append_here & fill_now < PREFETCH;
      spill_move := spill_here & count_now = 1 & !append_here;
      spill_land := landing & fill_now = PREFETCH;
      pop_taken := (candidate_used[2] & pick_macro[0] = m ? 1 : 0)
                   + (candidate_used[3] & pick_macro[1] = m ? 1 : 0);

      if pop_taken >= 1 then
        take_prefetch(m);
      end;
      if pop_taken = 2 then
        take_prefetch(m);
      end;

      -- pops land in the cycle after their read
      if landing then
        e := c.head;
        if isundefined(ram[e].next) then
          error "pop read found no chain link";
        end;
        c.head := ram[e].next;
        undefine ram[e];
        c.popping := false;
        if spill_land then
          assert spill_busy & spill_macro = m "pop landed on a full prefetch";
          spill_valid := true;
          spill_entry := e;
        else
          push_prefetch(m, e);
        end;
        if spill_busy & spill_macro = m then
          spill_busy := false;
          undefine spill_macro;
        end;
      end;

      if move_last then
        push_prefetch(m, c.head);
        c.count := c.count - 1;
      end;
      if spill_move then
        spill_valid := true;
        spill_entry := c.head;
        c.count := c.count - 1;
      end;

      if append_here then
        if count_now != 0 then
          ram[c.tail].next := append_entry;
        else
          c.head := append_entry;
        end;
        c.tail := append_entry;
        c.count := c.count + 1;
      end;

      if grant then
        c.popping := true;
        c.count := c.count - 1;
        if spill_here then
          spill_busy := true;
          spill_macro := m;
        end;
      end;

      if c.count = 0 & !c.popping then
        undefine c.head;
        undefine c.tail;
      end;
    end;
  end;

  -- recycle FIFO: the append leaves the tail, allocation the head, then this
  -- cycle's frees and a spilled entry go in
  if append_go then
    undefine recycle[recycle_fill - 1];
    recycle_fill := recycle_fill - 1;
  end;
  if candidate_used[0] then
    take_recycle();
  end;
  if candidate_used[1] then
    take_recycle();
  end;
  for i := 0 to 5 do
    if i < freed_count then
      push_recycle(freed[i]);
    end;
  end;
  if spill_valid then
    push_recycle(spill_entry);
  end;
  undefine freed;
  freed_count := 0;

  if candidate_used[4] then
    unused[candidate_entry[4]] := false;
    watermark := watermark + 1;
  end;
  if candidate_used[5] then
    unused[candidate_entry[5]] := false;
    watermark := watermark + 1;
  end;

  ready_total := next_total;
  chains_behind := next_behind;
  hold := low;
  allocated := 0;
end;


-- reads: the tail's prev first, then the refill, one read per macro a cycle

-- a busy macro stands for refills of other sub-lists, which rank with this
-- one, for at most BUSY_LIMIT cycles in a row because the read backlog limit
-- holds egress. Prev reads of other sub-lists are one a cycle and are not
-- counted against this one. Free list pops take the macros left over.
procedure execute_reads(busy0: boolean; busy1: boolean; var taken: array[macro_t] of boolean);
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

function links_of(enq: enq_kind_t; other_link: boolean): 0..2;
begin
  return (enq = ENQ_START | enq = ENQ_SINGLE | enq = ENQ_NEXT | enq = ENQ_END ? 1 : 0)
         + (other_link ? 1 : 0);
end;

function other_in(m: macro_t): boolean;
begin
  return exists e: entry_t do in_other[e] & entry_macro[e] = m end;
end;

-- The second enqueue slot links cells of other queues, since the bank
-- rotation never sends two links of one queue to one bank in a cycle.
-- Ingress, marks included, stops while the hold is up, and a dequeue or
-- unlink of the same cycle makes room in the sub-list first.
function cycle_allowed(unlink: boolean; dequeue: boolean; enq: enq_kind_t;
                       other_link: boolean; other_free: other_free_t;
                       busy0: boolean; busy1: boolean): boolean;
var room: boolean;
begin
  room := ghost_len < LIST + (dequeue ? 1 : 0) + (unlink ? 1 : 0);
  return (unlink -> (unlinking & since_unlink = UNLINK_GAP))
    & (dequeue -> (credit > 0 & since_dequeue = DEQUEUE_GAP & dequeueable()))
    & ((enq = ENQ_START | enq = ENQ_SINGLE) -> (!open & !unlinking & room))
    & (enq = ENQ_NEXT -> (open & linked + 1 < PACKET & room))
    & (enq = ENQ_END -> (open & room))
    & (enq = ENQ_MARK -> open)
    & (enq != ENQ_NONE -> !hold)
    & (other_link -> (!hold & other_count < OTHER))
    & (other_free < MACROS -> other_in(other_free))
    & links_of(enq, other_link) <= free_count
    & (busy0 -> busy_run[0] < BUSY_LIMIT)
    & (busy1 -> busy_run[1] < BUSY_LIMIT);
end;

procedure bank_cycle(unlink: boolean; dequeue: boolean; enq: enq_kind_t;
                     other_link: boolean; other_free: other_free_t;
                     busy0: boolean; busy1: boolean);
var taken: array[macro_t] of boolean;
var n: entry_t;
var found: boolean;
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

  -- cells of other queues differ only in their macro
  if other_free < MACROS then
    found := false;
    for e: entry_t do
      if !found & in_other[e] & entry_macro[e] = other_free then
        n := e;
        found := true;
      end;
    end;
    in_other[n] := false;
    other_count := other_count - 1;
    free_entry(n);
  end;

  free_count := free_count - links_of(enq, other_link);
  switch enq
  case ENQ_START:
    do_link(flags_of(true, false, false));
    open := true;
    linked := 1;
  case ENQ_SINGLE:
    do_link(flags_of(true, true, false));
  case ENQ_NEXT:
    do_link(flags_of(false, false, false));
    linked := linked + 1;
  case ENQ_END:
    do_link(flags_of(false, true, false));
    open := false;
    linked := 0;
  case ENQ_MARK:
    do_mark();
    open := false;
    linked := 0;
  else
  end;

  if other_link then
    n := allocate();
    in_other[n] := true;
    other_count := other_count + 1;
  end;

  execute_reads(busy0, busy1, taken);
  busy_run[0] := busy0 ? busy_run[0] + 1 : 0;
  busy_run[1] := busy1 ? busy_run[1] + 1 : 0;
  free_list_cycle(taken);

  assert !CREDIT_DEBT | credit + credit_in <= 2 "credit count saturated";
  if credit + credit_in > 2 then
    credit := 2;
  else
    credit := credit + credit_in;
  end;
  credit_in := 0;

  -- the selector hears of a freed entry a cycle after it enters the recycle
  -- FIFO, once it can have reached a ready register
  free_count := free_count + freed_late;
  freed_late := freed_in;
  freed_in := 0;
end;

ruleset unlink: boolean; dequeue: boolean; enq: enq_kind_t; other_link: boolean;
        other_free: other_free_t; busy0: boolean; busy1: boolean do
  rule "cycle"
    cycle_allowed(unlink, dequeue, enq, other_link, other_free, busy0, busy1)
  ==>
  begin
    bank_cycle(unlink, dequeue, enq, other_link, other_free, busy0, busy1);
  end;
end;


-- the selector claims the tail packet, which holds no cell that left

rule "claim accepted"
  PUSHOUT & !unlinking & !open
  & exists i: index_t do i < ghost_len & ghost[i].flags.sop end
==>
var k: index_t;
begin
  k := 0;
  for i := 0 to LIST-1 do
    if i < ghost_len then
      if ghost[i].flags.sop then
        k := i;
      end;
    end;
  end;
  assert ghost[k].flags.sop "tail packet without a start cell";
  for i := 0 to LIST-1 do
    if i >= k & i < ghost_len then
      ghost[i].claimed := true;
    end;
  end;
  unlinking := true;
end;


-- every entry is in exactly one place: the sub-list, other queues, held, a
-- ready register, the recycle FIFO, a prefetch, a chain or its pop, or unused
function owned_once(): boolean;
var n: array[entry_t] of 0..3*ENTRIES;
var x: entry_t;
var ok: boolean;
begin
  for e: entry_t do
    n[e] := 0;
    if in_other[e] then
      n[e] := n[e] + 1;
    end;
    if held[e] then
      n[e] := n[e] + 1;
    end;
    if unused[e] then
      n[e] := n[e] + 1;
    end;
  end;
  for i: index_t do
    if i < ghost_len then
      n[ghost[i].entry] := n[ghost[i].entry] + 1;
    end;
  end;
  for k: slot_index_t do
    if ready[k].valid then
      n[ready[k].entry] := n[ready[k].entry] + 1;
    end;
  end;
  for i: position_t do
    if i < recycle_fill then
      n[recycle[i]] := n[recycle[i]] + 1;
    end;
  end;
  for m: macro_t do
    for i := 0 to PREFETCH-1 do
      if i < prefetch_fill[m] then
        n[prefetch[m][i]] := n[prefetch[m][i]] + 1;
      end;
    end;
  end;

  -- a chain is followed through the link words, and a popped head is
  -- counted until its read lands
  for m: macro_t do
    ok := chain[m].count > 0;
    if chain[m].popping then
      n[chain[m].head] := n[chain[m].head] + 1;
      if ok then
        if isundefined(ram[chain[m].head].next) then
          ok := false;
        else
          x := ram[chain[m].head].next;
        end;
      end;
    elsif ok then
      x := chain[m].head;
    end;
    for i := 0 to ENTRIES/MACROS-1 do
      if ok & i < chain[m].count then
        n[x] := n[x] + 1;
        if i + 1 < chain[m].count then
          if isundefined(ram[x].next) then
            ok := false;
          else
            x := ram[x].next;
          end;
        end;
      end;
    end;
  end;

  return forall e: entry_t do n[e] = 1 end;
end;


-- one cycle after reset, the watermark has filled the ready registers
startstate "reset"
var k: 0..ENTRIES;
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

  k := 0;
  for e: entry_t do
    entry_macro[e] := k % MACROS;
    unused[e] := true;
    k := k + 1;
  end;
  for k: slot_index_t do
    ready[k].valid := true;
    ready[k].entry := unused_entry(k % MACROS);
    unused[ready[k].entry] := false;
  end;
  undefine recycle;
  recycle_fill := 0;
  undefine prefetch;
  for m: macro_t do
    prefetch_fill[m] := 0;
    chain[m].count := 0;
    undefine chain[m].head;
    undefine chain[m].tail;
    chain[m].popping := false;
  end;
  watermark := 2;
  ready_total := READY_LEVEL;
  chains_behind := false;
  spill_busy := false;
  undefine spill_macro;
  hold := false;
  undefine freed;
  freed_count := 0;
  allocated := 0;
  for e: entry_t do
    in_other[e] := false;
  end;
  other_count := 0;

  credit := 0;
  credit_in := 0;
  free_count := ENTRIES;
  freed_in := 0;
  freed_late := 0;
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
  (forall i: index_t do
     i < ghost_len -> !free[ghost[i].entry]
   end)
  & forall e: entry_t do
      in_other[e] -> !free[e]
    end;

invariant "entry linked twice"
  forall i: index_t do forall j: index_t do
    (i < ghost_len & j < ghost_len & i != j) -> ghost[i].entry != ghost[j].entry
  end end;

invariant "entry lost"
  forall e: entry_t do
    free[e]
    | (exists i: index_t do i < ghost_len & ghost[i].entry = e end)
    | in_other[e]
  end;

invariant "entry lost or handed out twice"
  owned_once();

invariant "held entry not free"
  forall e: entry_t do held[e] -> free[e] end;

invariant "free count above what the bank can hand out"
  free_count <= ENTRIES - count - other_count - held_count();

-- deadlock freedom

liveness "bank drains"
  !DRAIN
  | (count = 0 & !refill.pending & !orphan.pending & !prev_read.pending & !open & !unlinking
     & other_count = 0 & free_count = ENTRIES);

liveness "hold falls"
  !hold;
