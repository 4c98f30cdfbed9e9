const
  QUEUES: 1;
  BANKS: 2;
  ENTRIES: 3;
  CELLS: 5;
  OPS: 2;
  RETURNS: 2;
  HEADROOM: 0;
  PACKET: 2;

  -- proposed rules, false gives the behaviour as first specified
  CLAIM_RECHECK: true;
  SLOTS_IN_ORDER: true;
  REFILL_CANCEL: true;
  CREDIT_DEBT: true;

  -- walks also start on an idle queue, for the walk configuration
  WALKS_FROM_IDLE: false;

type
  queue_t: 0..QUEUES-1;
  bank_t: 0..BANKS-1;
  entry_t: scalarset(ENTRIES);
  depth_t: 0..ENTRIES;
  limit_t: 1..ENTRIES+1;
  position_t: 0..ENTRIES-1;
  cell_count_t: 0..CELLS;
  cell_index_t: 0..CELLS-1;
  credit_t: 0..2;
  slot_index_t: 0..1;

  flags_t: record
    sop: boolean;
    eop: boolean;
    trunc: boolean;
  end;

  op_kind_t: enum { OP_LINK, OP_MARK, OP_DEQ, OP_UNLINK, OP_WALK };

  op_t: record
    kind: op_kind_t;
    bank: bank_t;
    queue: queue_t;
    flags: flags_t;
  end;

  sublist_t: record
    count: depth_t;
    entries: array[position_t] of entry_t;
    slot: array[slot_index_t] of boolean;
    slot_flags: array[slot_index_t] of flags_t;
    refill: boolean;
    refill_entry: entry_t;
    refill_flags: flags_t;
    patch: boolean;
    cancel: boolean;
    debt: 0..2;
  end;

  walk_t: record
    active: boolean;
    queue: queue_t;
    entry: entry_t;
    depth: depth_t;
  end;

  bank_state_t: record
    spare: array[entry_t] of boolean;
    free: array[entry_t] of boolean;
    flags: array[entry_t] of flags_t;
    sublist: array[queue_t] of sublist_t;
    walk: walk_t;
  end;

  credit_msg_t: record
    bank: bank_t;
    queue: queue_t;
  end;

  answer_t: record
    done: boolean;
    found: boolean;
    depth: depth_t;
  end;

  pushout_state_t: enum { PO_IDLE, PO_CLAIMED, PO_UNLINK, PO_WALK_START, PO_WALK };

  selector_queue_t: record
    eptr: bank_t;
    occupancy: cell_count_t;
    open: boolean;
    linked: cell_count_t;
    trunc: boolean;
    tail_len: cell_count_t;
    tail_known: boolean;
    state: pushout_state_t;
    remaining: cell_count_t;
    walk_aborted: boolean;
    answer: array[bank_t] of answer_t;
  end;

  table_queue_t: record
    dptr: bank_t;
    dcount: cell_count_t;
    credit: array[bank_t] of credit_t;
  end;

  cell_t: record
    bank: bank_t;
    entry: entry_t;
    linked: boolean;
    flags: flags_t;
    issued: boolean;
    claimed: boolean;
  end;

  ghost_queue_t: record
    len: cell_count_t;
    cells: array[cell_index_t] of cell_t;
  end;

var
  bank: array[bank_t] of bank_state_t;

  ops: array[0..OPS-1] of op_t;
  op_count: 0..OPS;

  returns: array[0..RETURNS-1] of credit_msg_t;
  return_count: 0..RETURNS;

  selector: array[queue_t] of selector_queue_t;
  free_count: array[bank_t] of depth_t;
  nominee_valid: boolean;
  nominee: queue_t;
  nominee_len: cell_count_t;

  claim_valid: boolean;
  claim_queue: queue_t;
  claim_len: cell_count_t;

  table: array[queue_t] of table_queue_t;

  ghost: array[queue_t] of ghost_queue_t;


-- helpers

function low_free(): boolean;
begin
  return exists b: bank_t do free_count[b] <= HEADROOM end;
end;

function tail_complete(q: queue_t): boolean;
begin
  return !(selector[q].open & selector[q].linked > 0 & !selector[q].trunc);
end;

function victim(q: queue_t): boolean;
begin
  return selector[q].state = PO_IDLE
       & tail_complete(q)
       & selector[q].tail_known
       & selector[q].tail_len > 0
       & selector[q].occupancy > 0;
end;

function make_flags(sop: boolean; eop: boolean; trunc: boolean): flags_t;
var f: flags_t;
begin
  f.sop := sop;
  f.eop := eop;
  f.trunc := trunc;
  return f;
end;

function ops_to(b: bank_t; q: queue_t; k: op_kind_t): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for i := 0 to OPS-1 do
    if i < op_count then
      if ops[i].kind = k & ops[i].bank = b & ops[i].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function links_to(b: bank_t): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for i := 0 to OPS-1 do
    if i < op_count then
      if ops[i].kind = OP_LINK & ops[i].bank = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_entries(b: bank_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for e: entry_t do
    if bank[b].free[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function leading_slots(b: bank_t; q: queue_t): 0..2;
begin
  if !bank[b].sublist[q].slot[0] then
    return 0;
  elsif !bank[b].sublist[q].slot[1] then
    return 1;
  else
    return 2;
  end;
end;

procedure push_op(kind: op_kind_t; b: bank_t; q: queue_t; f: flags_t);
begin
  assert op_count < OPS "bank op queue overflow";
  ops[op_count].kind := kind;
  ops[op_count].bank := b;
  ops[op_count].queue := q;
  if kind = OP_LINK then
    ops[op_count].flags := f;
  else
    undefine ops[op_count].flags;
  end;
  op_count := op_count + 1;
end;

procedure pop_op();
begin
  for i := 0 to OPS-2 do
    if i + 1 < op_count then
      ops[i] := ops[i+1];
    else
      undefine ops[i];
    end;
  end;
  undefine ops[OPS-1];
  op_count := op_count - 1;
end;

procedure push_return(b: bank_t; q: queue_t);
begin
  assert return_count < RETURNS "credit return overflow";
  returns[return_count].bank := b;
  returns[return_count].queue := q;
  return_count := return_count + 1;
end;

procedure pop_return();
begin
  for i := 0 to RETURNS-2 do
    if i + 1 < return_count then
      returns[i] := returns[i+1];
    else
      undefine returns[i];
    end;
  end;
  undefine returns[RETURNS-1];
  return_count := return_count - 1;
end;

-- a ready pointer unlinked by pushout is paid back from the next credit
procedure return_credit(b: bank_t; q: queue_t);
begin
  if bank[b].sublist[q].debt > 0 then
    bank[b].sublist[q].debt := bank[b].sublist[q].debt - 1;
  else
    push_return(b, q);
  end;
end;

procedure ghost_append(q: queue_t; b: bank_t; f: flags_t);
begin
  assert ghost[q].len < CELLS "ghost overflow";
  ghost[q].cells[ghost[q].len].bank := b;
  undefine ghost[q].cells[ghost[q].len].entry;
  ghost[q].cells[ghost[q].len].linked := false;
  ghost[q].cells[ghost[q].len].flags := f;
  ghost[q].cells[ghost[q].len].issued := false;
  ghost[q].cells[ghost[q].len].claimed := false;
  ghost[q].len := ghost[q].len + 1;
end;

procedure ghost_remove(q: queue_t; k: cell_index_t);
begin
  for i := 0 to CELLS-2 do
    if i >= k then
      if i + 1 < ghost[q].len then
        ghost[q].cells[i] := ghost[q].cells[i+1];
      else
        undefine ghost[q].cells[i];
      end;
    end;
  end;
  undefine ghost[q].cells[CELLS-1];
  ghost[q].len := ghost[q].len - 1;
end;


-- refill of the first empty ready slot, reading the pointer and flags now
procedure start_refill(b: bank_t; q: queue_t);
var p: 0..2;
begin
  alias s: bank[b].sublist[q] do
    if !s.refill then
      if !s.slot[0] then
        p := 0;
      elsif !s.slot[1] then
        p := 1;
      else
        p := 2;
      end;
      if p < 2 & p < s.count then
        s.refill := true;
        s.refill_entry := s.entries[p];
        s.refill_flags := bank[b].flags[s.entries[p]];
        s.patch := false;
        s.cancel := false;
      end;
    end;
  end;
end;

procedure free_entry(b: bank_t; e: entry_t);
begin
  bank[b].free[e] := true;
  undefine bank[b].flags[e];
  free_count[b] := free_count[b] + 1;
end;


-- walk answers and limits

function offset_of(q: queue_t; b: bank_t): 0..BANKS-1;
begin
  return (selector[q].eptr + BANKS - 1 - b) % BANKS;
end;

function walk_found(q: queue_t): boolean;
begin
  return exists b: bank_t do selector[q].answer[b].done & selector[q].answer[b].found end;
end;

-- position of the nearest start cell reported so far
function nearest_start(q: queue_t): 1..ENTRIES*BANKS;
var best: 1..ENTRIES*BANKS;
var position: 1..ENTRIES*BANKS;
begin
  best := ENTRIES*BANKS;
  for b: bank_t do
    if selector[q].answer[b].done & selector[q].answer[b].found then
      position := (selector[q].answer[b].depth - 1) * BANKS + offset_of(q, b) + 1;
      if position < best then
        best := position;
      end;
    end;
  end;
  return best;
end;

-- first depth at which bank b can no longer beat the nearest start cell
function limit_for(q: queue_t; b: bank_t): limit_t;
var d: 0..ENTRIES*BANKS;
begin
  d := (nearest_start(q) + BANKS - 2 - offset_of(q, b)) / BANKS + 1;
  if d > ENTRIES + 1 then
    return ENTRIES + 1;
  end;
  return d;
end;

-- start index of the tail packet in the expected list, len if none
function tail_start(q: queue_t): cell_count_t;
var k: cell_count_t;
begin
  k := ghost[q].len;
  for i := 0 to CELLS-1 do
    if i < ghost[q].len then
      if ghost[q].cells[i].flags.sop then
        k := i;
      end;
    end;
  end;
  return k;
end;

-- the selector combines the answers in the cycle the last one arrives
procedure combine_walk(q: queue_t);
var best: 1..ENTRIES*BANKS;
var found: boolean;
var k: cell_count_t;
begin
  alias s: selector[q] do
    found := walk_found(q);
    best := nearest_start(q);

    -- a start cell that has left since its bank answered leaves a length
    -- longer than the queue, which the queue table refuses
    if !s.walk_aborted then
      k := tail_start(q);
      if k < ghost[q].len then
        assert found & best = ghost[q].len - k "walk learned a wrong tail length";
      else
        assert !found | best > ghost[q].len "walk learned a length the queue can still cover";
      end;
    end;

    if !s.walk_aborted & found then
      s.tail_len := best;
      s.tail_known := true;
    end;
    s.state := PO_IDLE;
    s.walk_aborted := false;
    s.remaining := 0;
    for b: bank_t do
      clear s.answer[b];
    end;
  end;
end;


-- ingress: start cell

ruleset q: queue_t; sop_eop: boolean do
  rule "start cell admitted"
    !selector[q].open
    & selector[q].state != PO_CLAIMED
    & selector[q].state != PO_UNLINK
    & !low_free()
    & op_count < OPS
  ==>
  var b: bank_t;
  begin
    alias s: selector[q] do
      b := s.eptr;

      if s.state = PO_WALK | s.state = PO_WALK_START then
        s.walk_aborted := true;
        s.tail_known := false;
      end;

      if free_count[b] = 0 then
        -- no entry for the start cell, so the packet opens already truncated
        if !sop_eop then
          s.open := true;
          s.linked := 0;
          s.trunc := true;
        end;
      else
        push_op(OP_LINK, b, q, make_flags(true, sop_eop, false));
        ghost_append(q, b, make_flags(true, sop_eop, false));
        free_count[b] := free_count[b] - 1;
        s.eptr := (b + 1) % BANKS;
        s.occupancy := s.occupancy + 1;
        if sop_eop then
          table[q].dcount := table[q].dcount + 1;
          s.tail_len := 1;
          s.tail_known := true;
        else
          s.open := true;
          s.linked := 1;
          s.trunc := false;
        end;
      end;
    end;
  end;
end;


-- ingress: middle and end cells

ruleset q: queue_t; eop: boolean do
  rule "continuation cell"
    selector[q].open & op_count < OPS
    & (eop | selector[q].linked + 1 < PACKET)
  ==>
  var b: bank_t;
  begin
    alias s: selector[q] do
      b := s.eptr;
      if s.trunc then
        -- dropped, the packet stays closed in the list
      elsif free_count[b] = 0 then
        s.trunc := true;
        if s.linked > 0 then
          push_op(OP_MARK, (b + BANKS - 1) % BANKS, q, make_flags(false, false, false));
          ghost[q].cells[ghost[q].len - 1].flags.eop := true;
          ghost[q].cells[ghost[q].len - 1].flags.trunc := true;
          table[q].dcount := table[q].dcount + 1;
          s.tail_len := s.linked;
          s.tail_known := true;
        end;
      else
        push_op(OP_LINK, b, q, make_flags(false, eop, false));
        ghost_append(q, b, make_flags(false, eop, false));
        free_count[b] := free_count[b] - 1;
        s.eptr := (b + 1) % BANKS;
        s.occupancy := s.occupancy + 1;
        s.linked := s.linked + 1;
        if eop then
          table[q].dcount := table[q].dcount + 2;
          s.tail_len := s.linked;
          s.tail_known := true;
        else
          table[q].dcount := table[q].dcount + 1;
        end;
      end;
      if eop then
        s.open := false;
        s.linked := 0;
        s.trunc := false;
      end;
    end;
  end;
end;


-- queue table: dequeue issue

ruleset q: queue_t do
  rule "dequeue issued"
    table[q].dcount > 0
    & table[q].credit[table[q].dptr] > 0
    & op_count < OPS
  ==>
  var b: bank_t;
  var i: cell_count_t;
  begin
    b := table[q].dptr;

    i := 0;
    while i < ghost[q].len & ghost[q].cells[i].issued do
      i := i + 1;
    end;
    assert i < ghost[q].len "dequeue issued with no cell in the queue";
    assert ghost[q].cells[i].bank = b "dequeue pointer names the wrong bank";
    assert !ghost[q].cells[i].claimed "dequeue issued for a claimed cell";
    assert !(i = ghost[q].len - 1 & selector[q].open & selector[q].linked > 0 & !selector[q].trunc)
           "dequeue issued for the held cell";
    assert ops_to(b, q, OP_DEQ) + 1 <= leading_slots(b, q) + ops_to(b, q, OP_LINK)
           "credit count exceeds the ready pointers at issue";
    ghost[q].cells[i].issued := true;

    push_op(OP_DEQ, b, q, make_flags(false, false, false));
    table[q].credit[b] := table[q].credit[b] - 1;
    table[q].dcount := table[q].dcount - 1;
    table[q].dptr := (b + 1) % BANKS;
    selector[q].occupancy := selector[q].occupancy - 1;
  end;
end;


-- queue table: credit messages and enqueue responses

rule "credit returned"
  return_count > 0
==>
begin
  alias c: returns[0] do
    assert !CREDIT_DEBT | table[c.queue].credit[c.bank] < 2 "credit count saturated";
    if table[c.queue].credit[c.bank] < 2 then
      table[c.queue].credit[c.bank] := table[c.queue].credit[c.bank] + 1;
    end;
  end;
  pop_return();
end;


-- queue table: claim

rule "claim answered"
  claim_valid
==>
var q: queue_t;
var first: cell_count_t;
var accept: boolean;
begin
  q := claim_queue;
  accept := table[q].dcount >= claim_len;

  if accept then
    assert claim_len <= ghost[q].len "claim longer than the queue";
    first := ghost[q].len - claim_len;
    assert ghost[q].cells[first].flags.sop "claim does not start at a start cell";
    assert ghost[q].cells[ghost[q].len - 1].flags.eop "claim does not end at an end cell";
    for i := 0 to CELLS-1 do
      if i >= first & i < ghost[q].len then
        assert !ghost[q].cells[i].issued "accepted claim covers a cell issued for dequeue";
        assert i = first | !ghost[q].cells[i].flags.sop "claim covers more than one packet";
        ghost[q].cells[i].claimed := true;
      end;
    end;
    table[q].dcount := table[q].dcount - claim_len;
  end;

  -- the answer reaches the sequencer at once
  if selector[q].state != PO_CLAIMED then
    error "claim answer without a claim";
  end;
  if accept then
    selector[q].state := PO_UNLINK;
  else
    selector[q].state := PO_IDLE;
    selector[q].remaining := 0;
    selector[q].tail_known := false;
  end;

  claim_valid := false;
  undefine claim_queue;
  undefine claim_len;
end;


-- selector: excess tree samples a victim some cycles before the claim

ruleset q: queue_t do
  rule "tree nominates"
    !CLAIM_RECHECK
    & victim(q) & !(nominee_valid & nominee = q & nominee_len = selector[q].tail_len)
  ==>
  begin
    nominee_valid := true;
    nominee := q;
    nominee_len := selector[q].tail_len;
  end;
end;

rule "tree clears"
  nominee_valid & !victim(nominee)
==>
begin
  nominee_valid := false;
  undefine nominee;
  undefine nominee_len;
end;


-- selector: pushout sequencer

-- with the recheck the tree result only says which queue, so the sampled
-- state is not kept
ruleset q: queue_t do
rule "claim sent"
  (CLAIM_RECHECK -> victim(q))
  & (!CLAIM_RECHECK -> (nominee_valid & nominee = q))
  & !claim_valid
  & selector[q].state = PO_IDLE
  & low_free()
==>
begin
  claim_valid := true;
  claim_queue := q;
  if CLAIM_RECHECK then
    claim_len := selector[q].tail_len;
  else
    claim_len := nominee_len;
  end;
  selector[q].state := PO_CLAIMED;
  selector[q].remaining := claim_len;
  nominee_valid := false;
  undefine nominee;
  undefine nominee_len;
end;
end;

ruleset q: queue_t do
  rule "walk from idle"
    WALKS_FROM_IDLE
    & selector[q].state = PO_IDLE
    & tail_complete(q)
    & selector[q].occupancy > 0
  ==>
  begin
    selector[q].state := PO_WALK_START;
    selector[q].tail_known := false;
    selector[q].walk_aborted := false;
  end;

  rule "unlink sent"
    selector[q].state = PO_UNLINK & op_count < OPS
  ==>
  var b: bank_t;
  begin
    alias s: selector[q] do
      b := (s.eptr + BANKS - 1) % BANKS;
      push_op(OP_UNLINK, b, q, make_flags(false, false, false));
      s.eptr := b;
      s.occupancy := s.occupancy - 1;
      s.remaining := s.remaining - 1;
      if s.remaining = 0 then
        s.state := PO_WALK_START;
        s.tail_known := false;
        s.walk_aborted := false;
      end;
    end;
  end;

  -- one walk runs at a time, and an aborted walk still drains its answers
  rule "walk sent"
    selector[q].state = PO_WALK_START
    & op_count + BANKS <= OPS
    & forall r: queue_t do selector[r].state != PO_WALK end
  ==>
  begin
    for b: bank_t do
      push_op(OP_WALK, b, q, make_flags(false, false, false));
      selector[q].answer[b].done := false;
      undefine selector[q].answer[b].found;
      undefine selector[q].answer[b].depth;
    end;
    selector[q].state := PO_WALK;
  end;
end;


-- bank: operations in arrival order

ruleset e: entry_t do
  rule "bank link"
    op_count > 0 & ops[0].kind = OP_LINK & bank[ops[0].bank].free[e]
    & return_count < RETURNS
  ==>
  var b: bank_t;
  var q: queue_t;
  var n: depth_t;
  var i: cell_count_t;
  begin
    b := ops[0].bank;
    q := ops[0].queue;

    i := 0;
    while i < ghost[q].len & ghost[q].cells[i].linked do
      i := i + 1;
    end;
    assert i < ghost[q].len "link that the selector never decided";
    assert ghost[q].cells[i].bank = b "link in the wrong bank";
    ghost[q].cells[i].entry := e;
    ghost[q].cells[i].linked := true;

    bank[b].free[e] := false;
    bank[b].flags[e] := ops[0].flags;

    alias s: bank[b].sublist[q] do
      n := s.count;
      assert n < ENTRIES "sub-list overflow";
      s.entries[n] := e;
      s.count := n + 1;
      if n < 2 & (!SLOTS_IN_ORDER | n = 0 | s.slot[0]) then
        s.slot[n] := true;
        s.slot_flags[n] := ops[0].flags;
        return_credit(b, q);
      else
        start_refill(b, q);
      end;
    end;
    pop_op();
  end;
end;

rule "bank link without entry"
  op_count > 0 & ops[0].kind = OP_LINK
  & forall e: entry_t do !bank[ops[0].bank].free[e] end
==>
begin
  error "link reached a bank with no free entry";
end;

rule "bank mark"
  op_count > 0 & ops[0].kind = OP_MARK
==>
var b: bank_t;
var q: queue_t;
var t: entry_t;
begin
  b := ops[0].bank;
  q := ops[0].queue;
  alias s: bank[b].sublist[q] do
    if s.count = 0 then
      error "mark of an empty sub-list";
    end;
    t := s.entries[s.count - 1];
    bank[b].flags[t].eop := true;
    bank[b].flags[t].trunc := true;
    for k: slot_index_t do
      if s.slot[k] & s.count - 1 = k then
        s.slot_flags[k].eop := true;
        s.slot_flags[k].trunc := true;
      end;
    end;
    if s.refill then
      if s.refill_entry = t then
        s.patch := true;
      end;
    end;
  end;
  pop_op();
end;

rule "bank dequeue"
  op_count > 0 & ops[0].kind = OP_DEQ
==>
var b: bank_t;
var q: queue_t;
var h: entry_t;
var f: flags_t;
begin
  b := ops[0].bank;
  q := ops[0].queue;
  alias s: bank[b].sublist[q] do
    if !s.slot[0] then
      error "dequeue found no ready pointer";
    end;
    h := s.entries[0];
    f := s.slot_flags[0];

    assert ghost[q].len > 0 "dequeue of an empty queue";
    assert ghost[q].cells[0].issued "dequeue that was never issued";
    assert ghost[q].cells[0].linked "dequeue overtook its link";
    assert ghost[q].cells[0].bank = b & ghost[q].cells[0].entry = h "dequeue returned a cell out of order";
    assert f = ghost[q].cells[0].flags "dequeue returned wrong flags";
    ghost_remove(q, 0);

    for k := 0 to ENTRIES-2 do
      if k + 1 < s.count then
        s.entries[k] := s.entries[k+1];
      else
        undefine s.entries[k];
      end;
    end;
    undefine s.entries[ENTRIES-1];
    s.count := s.count - 1;
    s.slot[0] := s.slot[1];
    s.slot_flags[0] := s.slot_flags[1];
    s.slot[1] := false;
    undefine s.slot_flags[1];
    if !s.slot[0] then
      undefine s.slot_flags[0];
    end;
    free_entry(b, h);
    start_refill(b, q);
  end;
  pop_op();
end;

rule "bank unlink"
  op_count > 0 & ops[0].kind = OP_UNLINK
==>
var b: bank_t;
var q: queue_t;
var t: entry_t;
var n: depth_t;
var i: cell_count_t;
begin
  b := ops[0].bank;
  q := ops[0].queue;
  alias s: bank[b].sublist[q] do
    if s.count = 0 then
      error "unlink of an empty sub-list";
    end;
    n := s.count - 1;
    t := s.entries[n];

    -- links decided after the last unlink are still behind it
    i := 0;
    while i < ghost[q].len & ghost[q].cells[i].linked do
      i := i + 1;
    end;
    assert i > 0 "unlink of an empty queue";
    assert ghost[q].cells[i - 1].bank = b & ghost[q].cells[i - 1].entry = t
           "unlink took a cell other than the queue tail";
    assert ghost[q].cells[i - 1].claimed "unlink of a cell outside the claim";
    ghost_remove(q, i - 1);

    if REFILL_CANCEL & s.refill then
      if s.refill_entry = t then
        s.cancel := true;
      end;
    end;

    undefine s.entries[n];
    s.count := n;
    if n < 2 then
      if CREDIT_DEBT & s.slot[n] then
        s.debt := s.debt + 1;
      end;
      s.slot[n] := false;
      undefine s.slot_flags[n];
    end;
    free_entry(b, t);
  end;
  pop_op();
end;

rule "bank walk"
  op_count > 0 & ops[0].kind = OP_WALK
==>
var b: bank_t;
var q: queue_t;
begin
  b := ops[0].bank;
  q := ops[0].queue;
  if bank[b].walk.active then
    error "walk while a walk runs";
  end;
  if bank[b].sublist[q].count = 0 then
    selector[q].answer[b].done := true;
    selector[q].answer[b].found := false;
    if forall r: bank_t do selector[q].answer[r].done end then
      combine_walk(q);
    end;
  else
    bank[b].walk.active := true;
    bank[b].walk.queue := q;
    bank[b].walk.entry := bank[b].sublist[q].entries[bank[b].sublist[q].count - 1];
    bank[b].walk.depth := 1;
  end;
  pop_op();
end;


-- bank: refill reads land

ruleset b: bank_t; q: queue_t do
  rule "refill lands"
    bank[b].sublist[q].refill & return_count < RETURNS
  ==>
  var p: 0..2;
  var f: flags_t;
  begin
    alias s: bank[b].sublist[q] do
      if !s.slot[0] then
        p := 0;
      elsif !s.slot[1] then
        p := 1;
      else
        p := 2;
      end;
      -- the sub-list count tells whether the pointer is still wanted
      if p < 2 & p < s.count & !s.cancel then
        assert s.refill_entry = s.entries[p] "refill landed a stale pointer";
        f := s.refill_flags;
        if s.patch then
          f.eop := true;
          f.trunc := true;
        end;
        s.slot[p] := true;
        s.slot_flags[p] := f;
        return_credit(b, q);
      end;
      s.refill := false;
      undefine s.refill_entry;
      undefine s.refill_flags;
      s.patch := false;
      s.cancel := false;
      start_refill(b, q);
    end;
  end;
end;


-- bank: walk reads, one entry a step

-- Once a start cell is known, each bank still walking is sent the first depth
-- of no use. The limit reaches the bank after any number of its steps, so a
-- step at or past that depth may stop the walk or go on. It takes no place in
-- the channel, because a limit that finds the walk answered is dropped.
ruleset b: bank_t; stop: boolean do
  rule "walk step"
    bank[b].walk.active
    & (stop -> (walk_found(bank[b].walk.queue)
                & bank[b].walk.depth + 1 >= limit_for(bank[b].walk.queue, b)))
  ==>
  var q: queue_t;
  var e: entry_t;
  var d: depth_t;
  var k: depth_t;
  var done: boolean;
  var found: boolean;
  begin
    q := bank[b].walk.queue;
    e := bank[b].walk.entry;
    d := bank[b].walk.depth;
    done := false;
    found := false;

    alias s: bank[b].sublist[q] do
      if d > s.count then
        done := true;
      else
        k := ENTRIES;
        for i := 0 to ENTRIES-1 do
          if i < s.count then
            if s.entries[i] = e then
              k := i;
            end;
          end;
        end;
        if k = ENTRIES then
          assert selector[q].walk_aborted "walk read an entry outside its sub-list";
          done := true;
        elsif bank[b].flags[e].sop then
          done := true;
          found := true;
        elsif k = 0 | d = ENTRIES | stop then
          done := true;
        else
          bank[b].walk.entry := s.entries[k - 1];
          bank[b].walk.depth := d + 1;
        end;
      end;
    end;

    if done then
      if selector[q].state != PO_WALK | selector[q].answer[b].done then
        error "walk answer that no walk expects";
      end;
      selector[q].answer[b].done := true;
      selector[q].answer[b].found := found;
      if found then
        selector[q].answer[b].depth := d;
      end;
      clear bank[b].walk;
      undefine bank[b].walk.queue;
      undefine bank[b].walk.entry;
      undefine bank[b].walk.depth;
      if forall r: bank_t do selector[q].answer[r].done end then
        combine_walk(q);
      end;
    end;
  end;
end;


startstate "reset"
begin
  for b: bank_t do
    for e: entry_t do
      bank[b].free[e] := true;
      bank[b].spare[e] := false;
      undefine bank[b].flags[e];
    end;
    free_count[b] := ENTRIES;
    for q: queue_t do
      clear bank[b].sublist[q];
      undefine bank[b].sublist[q].entries;
      undefine bank[b].sublist[q].slot_flags;
      undefine bank[b].sublist[q].refill_entry;
      undefine bank[b].sublist[q].refill_flags;
    end;
    clear bank[b].walk;
    undefine bank[b].walk.queue;
    undefine bank[b].walk.entry;
    undefine bank[b].walk.depth;
  end;

  -- entries of the last bank beyond the buffer size are spare
  for e: entry_t do
    if free_count[BANKS-1] > CELLS - (BANKS-1) * ENTRIES then
      bank[BANKS-1].free[e] := false;
      bank[BANKS-1].spare[e] := true;
      free_count[BANKS-1] := free_count[BANKS-1] - 1;
    end;
  end;

  undefine ops;
  op_count := 0;
  undefine returns;
  return_count := 0;

  for q: queue_t do
    clear selector[q];
    selector[q].eptr := q % BANKS;
    selector[q].state := PO_IDLE;
    for b: bank_t do
      clear selector[q].answer[b];
    end;
    clear table[q];
    table[q].dptr := q % BANKS;
    ghost[q].len := 0;
    undefine ghost[q].cells;
  end;
  nominee_valid := false;
  undefine nominee;
  undefine nominee_len;

  claim_valid := false;
  undefine claim_queue;
  undefine claim_len;
end;


-- ownership

invariant "entry free and linked at once"
  forall b: bank_t do forall q: queue_t do forall i: position_t do
    i < bank[b].sublist[q].count -> !bank[b].free[bank[b].sublist[q].entries[i]]
  end end end;

invariant "entry in two places"
  forall b: bank_t do forall q: queue_t do forall i: position_t do
    forall r: queue_t do forall j: position_t do
      (i < bank[b].sublist[q].count & j < bank[b].sublist[r].count & !(q = r & i = j))
      -> bank[b].sublist[q].entries[i] != bank[b].sublist[r].entries[j]
    end end
  end end end;

invariant "entry lost"
  forall b: bank_t do forall e: entry_t do
    bank[b].free[e] | bank[b].spare[e]
    | exists q: queue_t do exists i: position_t do
        i < bank[b].sublist[q].count & bank[b].sublist[q].entries[i] = e
      end end
  end end;

invariant "free count differs from what the bank has"
  forall b: bank_t do
    free_count[b] + links_to(b) = free_entries(b)
  end;

-- deadlock freedom: every state can still drain to an empty buffer

liveness "buffer drains"
  op_count = 0 & return_count = 0
  & forall q: queue_t do
      ghost[q].len = 0 & !selector[q].open & selector[q].state = PO_IDLE
    end
  & forall b: bank_t do
      free_count[b] + (BANKS - 1 = b ? BANKS * ENTRIES - CELLS : 0) = ENTRIES
    end;
