-- sizes
const
  FUNCS: 2;
  QUEUES: 4;
  BANK_SLOTS: 3;
  SLOTS: 6;
  CAP: 2;
  MERGE_DEPTH: 2;

type
  Func: 0..FUNCS - 1;
  Queue: 0..QUEUES - 1;
  QueueOrNone: 0..QUEUES;
  Class: 0..1;
  Slot: 0..SLOTS - 1;
  Bank: 0..1;
  Requester: 0..1;
  Seq: 0..CAP;
  Wait: 0..CAP;
  Credit: 0..MERGE_DEPTH;
  Returns: array [Class] of boolean;

  -- header and attribute word of a slot, with queue and seq as the data
  Header: record
    queue: Queue;
    seq: Seq;
    req: Requester;
    ido: boolean;
  end;

  LinkField: record
    next: Slot;
    pass: boolean;
  end;

  TailField: record
    ptail: Slot;
    ntail: Slot;
    hash: Requester;
    mixed: boolean;
  end;

var
  -- enqueue stage E1
  e1_valid: boolean;
  e1_hdr: Header;
  e1_slot: Slot;
  e1_queue_busy: boolean;
  e1_posted_busy: boolean;
  e1_bypass: boolean;
  e1_tail: TailField;

  -- memories
  bank: array [Slot] of Header;
  link: array [Slot] of LinkField;
  tail: array [Func] of TailField;

  -- flip-flops
  count: array [Queue] of 0..CAP;
  nonempty: array [Queue] of boolean;
  head: array [Queue] of Slot;
  pass_head: array [Func] of boolean;
  blocked: array [Queue] of boolean;
  free: array [Slot] of boolean;
  rr_mask: array [Queue] of boolean;
  credit: array [Class] of Credit;

  -- pick register (D1), D2 and the output register
  d1_valid: boolean;
  d1_queue: Queue;
  d1_last: boolean;
  d2_valid: boolean;
  d2_queue: Queue;
  d2_last: boolean;
  d2_slot: Slot;
  d2_hdr: Header;
  d2_link: LinkField;
  out_valid: boolean;
  out_queue: Queue;
  out_hdr: Header;

  -- the top: caps, headers charged to the tile, merge buffer entries
  cap: array [Class] of 0..CAP;
  load: array [Class] of 0..CAP;
  merge: array [Class] of Credit;

  -- checker state
  wait: array [Slot] of Wait;
  d1_slot: Slot;
  next_seq: array [Queue] of Seq;
  pick_seq: array [Queue] of Seq;

function ClassOf(q: Queue): Class;
begin
  return q % 2;
end;

function FuncOf(q: Queue): Func;
begin
  return q / 2;
end;

function BankOf(s: Slot): Bank;
begin
  return s / BANK_SLOTS;
end;

-- seq is the number of entries of the queue ahead of this one
function Holds(s: Slot; q: Queue): boolean;
begin
  return !isundefined(bank[s].queue) & bank[s].queue = q;
end;

-- posted entries that a new non-posted entry of f may not pass
function Barrier(f: Func; r: Requester; ido: boolean): Wait;
var
  q: Queue;
  n: Wait;
begin
  q := 2 * f;
  if !ido then
    return next_seq[q] - pick_seq[q];
  end;
  n := 0;
  for s: Slot do
    if Holds(s, q) & bank[s].req = r & bank[s].seq >= pick_seq[q]
       & bank[s].seq + 1 - pick_seq[q] > n then
      n := bank[s].seq + 1 - pick_seq[q];
    end;
  end;
  return n;
end;

procedure Cycle(in_queue: QueueOrNone; in_req: Requester; in_ido: boolean;
                event_queue: QueueOrNone; event_stop: boolean;
                credit_return: Returns);
var
  in_valid: boolean;
  in_hdr: Header;
  in_wait: Wait;
  eligible: array [Queue] of boolean;
  pick_valid: boolean;
  pick_queue: Queue;
  pick_last: boolean;
  pick_slot: Slot;
  d1_head: Slot;
  d1_hdr: Header;
  d1_link: LinkField;
  d2_head: boolean;
  e0_queue: Queue;
  e0_func: Func;
  e0_bank: Bank;
  e0_slot: Slot;
  e0_found: boolean;
  e0_tail: TailField;
  e0_bypass: boolean;
  e1_queue: Queue;
  e1_func: Func;
  e1_class: Class;
  view: TailField;
  written: TailField;
  has_pred: boolean;
  posted_empty: boolean;
  pass: boolean;
  old_tail: Slot;
  left: boolean;
  left_queue: Queue;
  c: Class;
  f: Func;
  q: Queue;
begin
  -- header from the input register
  in_valid := in_queue != QUEUES;
  if in_valid then
    in_hdr.queue := in_queue;
    in_hdr.seq := next_seq[in_queue];
    in_hdr.req := in_req;
    in_hdr.ido := in_ido;
    if ClassOf(in_queue) = 1 then
      in_wait := Barrier(FuncOf(in_queue), in_req, in_ido);
    end;
  end;

  -- pick
  for k: Queue do
    c := ClassOf(k);
    f := FuncOf(k);
    eligible[k] := nonempty[k] & !blocked[k]
                   & (credit[c] > 0 | credit_return[c])
                   & (c = 0 | !nonempty[2 * f] | pass_head[f]);
  end;
  pick_valid := false;
  for k: Queue do
    if !pick_valid & eligible[k] & rr_mask[k] then
      pick_valid := true;
      pick_queue := k;
    end;
  end;
  for k: Queue do
    if !pick_valid & eligible[k] then
      pick_valid := true;
      pick_queue := k;
    end;
  end;
  if pick_valid then
    pick_last := count[pick_queue] = 1;
    pick_slot := 0;
    for s: Slot do
      if Holds(s, pick_queue) & bank[s].seq = pick_seq[pick_queue] then
        pick_slot := s;
      end;
    end;
    assert Holds(pick_slot, pick_queue)
           & bank[pick_slot].seq = pick_seq[pick_queue]
      "picked queue has no entry in a slot";
    if ClassOf(pick_queue) = 1 then
      assert wait[pick_slot] = 0 "non-posted entry picked ahead of a posted one";
    end;
  end;

  -- D1 head slot and reads
  if d1_valid then
    if d2_valid & d2_queue = d1_queue & !d2_last then
      d1_head := d2_link.next;
    else
      d1_head := head[d1_queue];
    end;
    assert d1_head = d1_slot "D1 reads another entry than the one picked";
    d1_hdr := bank[d1_head];
    undefine d1_link;
    if !d1_last then
      d1_link := link[d1_head];
    end;
  end;
  d2_head := d2_valid & !d2_last & !(d1_valid & d1_queue = d2_queue);

  -- E0 slot allocation and tail table read
  if in_valid then
    e0_queue := in_queue;
    e0_func := FuncOf(e0_queue);
    e0_bank := 0;
    if d1_valid & BankOf(d1_head) = 0 then
      e0_bank := 1;
    end;
    e0_found := false;
    for i: 0..BANK_SLOTS - 1 do
      if !e0_found & free[e0_bank * BANK_SLOTS + i] then
        e0_found := true;
        e0_slot := e0_bank * BANK_SLOTS + i;
      end;
    end;
    assert !(d1_valid & BankOf(d1_head) = e0_bank)
      "header bank read and written in one cycle";
    assert e0_found "enqueue bank full";
    assert isundefined(bank[e0_slot].queue) "slot allocated twice";
    e0_bypass := e1_valid & FuncOf(e1_hdr.queue) = e0_func;
    e0_tail := tail[e0_func];
    if e0_bypass then
      if ClassOf(e1_hdr.queue) = 0 then
        undefine e0_tail.ptail;
        undefine e0_tail.hash;
        undefine e0_tail.mixed;
      else
        undefine e0_tail.ntail;
      end;
    end;
  end;

  -- E1 link or head, tail field and pass
  if e1_valid then
    e1_queue := e1_hdr.queue;
    e1_func := FuncOf(e1_queue);
    e1_class := ClassOf(e1_queue);
    if e1_bypass then
      view := tail[e1_func];
    else
      view := e1_tail;
    end;
    has_pred := e1_queue_busy & !(d1_valid & d1_queue = e1_queue & d1_last);
    posted_empty := !e1_posted_busy
                    | (d1_valid & d1_queue = 2 * e1_func & d1_last);
    pass := false;
    if e1_class = 1 then
      if posted_empty then
        pass := true;
      elsif e1_hdr.ido & !view.mixed & view.hash != e1_hdr.req then
        pass := true;
      end;
    end;
    written := view;
    if e1_class = 0 then
      written.ptail := e1_slot;
      if has_pred then
        written.mixed := view.mixed | view.hash != e1_hdr.req;
      else
        written.hash := e1_hdr.req;
        written.mixed := false;
      end;
    else
      written.ntail := e1_slot;
    end;
    if has_pred then
      if e1_class = 0 then
        old_tail := view.ptail;
      else
        old_tail := view.ntail;
      end;
      assert Holds(old_tail, e1_queue)
             & bank[old_tail].seq + 1 = e1_hdr.seq
             & bank[old_tail].seq >= pick_seq[e1_queue]
             & isundefined(link[old_tail].next)
        "link written into a slot that is not the queue's tail";
      if d1_valid & !d1_last & d1_head = old_tail then
        undefine d1_link;
      end;
    else
      assert e1_hdr.seq = pick_seq[e1_queue]
        "entry made head while an older entry waits";
      assert !(d2_head & d2_queue = e1_queue) "E1 and D2 write one head";
    end;
  end;

  -- header out
  left := out_valid;
  if out_valid then
    left_queue := out_queue;
    c := ClassOf(out_queue);
    assert out_hdr.queue = out_queue & out_hdr.seq = 0
      "header out of order or with another entry's data";
    assert merge[c] < MERGE_DEPTH "merge buffer overflow";
    merge[c] := merge[c] + 1;
    load[c] := load[c] - 1;
  end;

  -- D2 to the output register, slot release and head
  out_valid := d2_valid;
  if d2_valid then
    out_queue := d2_queue;
    out_hdr := d2_hdr;
    assert !free[d2_slot] "slot released twice";
    free[d2_slot] := true;
    undefine bank[d2_slot];
    undefine link[d2_slot];
    undefine wait[d2_slot];
    if d2_head then
      head[d2_queue] := d2_link.next;
      if ClassOf(d2_queue) = 1 then
        pass_head[FuncOf(d2_queue)] := d2_link.pass;
      end;
    end;
  else
    undefine out_queue;
    undefine out_hdr;
  end;

  -- E1 writes
  if e1_valid then
    if has_pred then
      link[old_tail].next := e1_slot;
      link[old_tail].pass := pass;
    else
      head[e1_queue] := e1_slot;
      if e1_class = 1 then
        pass_head[e1_func] := pass;
      end;
    end;
    tail[e1_func] := written;
  end;

  -- D1 to D2
  d2_valid := d1_valid;
  if d1_valid then
    d2_queue := d1_queue;
    d2_last := d1_last;
    d2_slot := d1_head;
    d2_hdr := d1_hdr;
    d2_link := d1_link;
  else
    undefine d2_queue;
    undefine d2_last;
    undefine d2_slot;
    undefine d2_hdr;
    undefine d2_link;
  end;

  -- pick register, credits and round robin
  for k: Class do
    if credit_return[k] then
      credit[k] := credit[k] + 1;
      merge[k] := merge[k] - 1;
    end;
  end;
  d1_valid := pick_valid;
  if pick_valid then
    q := pick_queue;
    c := ClassOf(q);
    f := FuncOf(q);
    credit[c] := credit[c] - 1;
    for k: Queue do
      rr_mask[k] := k > q;
    end;
    if c = 1 then
      pass_head[f] := false;
    else
      for s: Slot do
        if Holds(s, q + 1) & wait[s] > 0 then
          wait[s] := wait[s] - 1;
        end;
      end;
      if in_valid & in_queue = q + 1 & in_wait > 0 then
        in_wait := in_wait - 1;
      end;
    end;
    pick_seq[q] := pick_seq[q] + 1;
    d1_queue := q;
    d1_last := pick_last;
    d1_slot := pick_slot;
  else
    undefine d1_queue;
    undefine d1_last;
    undefine d1_slot;
  end;

  -- E0 to E1, with count and non-empty
  e1_valid := in_valid;
  if in_valid then
    e1_queue_busy := nonempty[e0_queue];
    e1_posted_busy := nonempty[2 * e0_func];
    e1_bypass := e0_bypass;
    e1_tail := e0_tail;
    e1_hdr := in_hdr;
    e1_slot := e0_slot;
    bank[e0_slot] := in_hdr;
    free[e0_slot] := false;
    if ClassOf(e0_queue) = 1 then
      wait[e0_slot] := in_wait;
    end;
    next_seq[e0_queue] := next_seq[e0_queue] + 1;
    load[ClassOf(e0_queue)] := load[ClassOf(e0_queue)] + 1;
  else
    undefine e1_hdr;
    undefine e1_slot;
    undefine e1_queue_busy;
    undefine e1_posted_busy;
    undefine e1_bypass;
    undefine e1_tail;
  end;
  for k: Queue do
    if in_valid & e0_queue = k & !(pick_valid & pick_queue = k) then
      count[k] := count[k] + 1;
      nonempty[k] := true;
    elsif !(in_valid & e0_queue = k) & pick_valid & pick_queue = k then
      count[k] := count[k] - 1;
      if pick_last then
        nonempty[k] := false;
      end;
    end;
  end;

  -- flow-control event
  if event_queue != QUEUES then
    blocked[event_queue] := event_stop;
  end;

  -- stale fields of empty queues are never read, so they are dropped
  for k: Queue do
    if count[k] = 0 & !(d1_valid & d1_queue = k) then
      undefine head[k];
    end;
    if count[k] = 0 then
      if ClassOf(k) = 0 then
        undefine tail[FuncOf(k)].ptail;
        undefine tail[FuncOf(k)].hash;
        undefine tail[FuncOf(k)].mixed;
      else
        undefine tail[FuncOf(k)].ntail;
      end;
    end;
  end;

  -- renumber the queue of the header that left
  if left then
    for s: Slot do
      if Holds(s, left_queue) then
        bank[s].seq := bank[s].seq - 1;
      end;
    end;
    if e1_valid & e1_hdr.queue = left_queue then
      e1_hdr.seq := e1_hdr.seq - 1;
    end;
    if d2_valid & d2_queue = left_queue then
      d2_hdr.seq := d2_hdr.seq - 1;
    end;
    if out_valid & out_queue = left_queue then
      out_hdr.seq := out_hdr.seq - 1;
    end;
    pick_seq[left_queue] := pick_seq[left_queue] - 1;
    next_seq[left_queue] := next_seq[left_queue] - 1;
  end;
end;

-- the caps are loaded during reset, and their sum may not exceed a bank
ruleset posted_cap: 1..CAP do
startstate "reset"
begin
  cap[0] := posted_cap;
  cap[1] := BANK_SLOTS - posted_cap;
  e1_valid := false;
  undefine e1_hdr;
  undefine e1_slot;
  undefine e1_queue_busy;
  undefine e1_posted_busy;
  undefine e1_bypass;
  undefine e1_tail;
  undefine bank;
  undefine link;
  undefine tail;
  undefine head;
  undefine wait;
  for s: Slot do
    free[s] := true;
  end;
  for k: Queue do
    count[k] := 0;
    nonempty[k] := false;
    blocked[k] := k = 0;
    rr_mask[k] := false;
    next_seq[k] := 0;
    pick_seq[k] := 0;
  end;
  for k: Func do
    pass_head[k] := false;
  end;
  for k: Class do
    credit[k] := MERGE_DEPTH;
    load[k] := 0;
    merge[k] := 0;
  end;
  d1_valid := false;
  undefine d1_queue;
  undefine d1_last;
  undefine d1_slot;
  d2_valid := false;
  undefine d2_queue;
  undefine d2_last;
  undefine d2_slot;
  undefine d2_hdr;
  undefine d2_link;
  out_valid := false;
  undefine out_queue;
  undefine out_hdr;
end;
end;

-- one clock cycle, with the input registers driven by the surroundings.
-- Function 0 sends posted requests of both requesters and plain or IDO reads
-- of requester 0, and function 1 plain posted requests. Only function 0's
-- posted queue is stopped and restarted.
ruleset input: 0..5; event: 0..2; return_p: boolean; return_np: boolean do
rule "cycle"
  (input = 0 | ((input = 3 | input = 4) ? load[1] < cap[1] : load[0] < cap[0]))
  & (!return_p | merge[0] > 0)
  & (!return_np | merge[1] > 0)
==>
var
  credit_return: Returns;
  event_queue: QueueOrNone;
begin
  credit_return[0] := return_p;
  credit_return[1] := return_np;
  event_queue := event = 0 ? QUEUES : 0;
  switch input
  case 0:
    Cycle(QUEUES, 0, false, event_queue, event = 1, credit_return);
  case 1:
    Cycle(0, 0, false, event_queue, event = 1, credit_return);
  case 2:
    Cycle(0, 1, false, event_queue, event = 1, credit_return);
  case 3:
    Cycle(1, 0, false, event_queue, event = 1, credit_return);
  case 4:
    Cycle(1, 0, true, event_queue, event = 1, credit_return);
  else
    Cycle(2, 0, false, event_queue, event = 1, credit_return);
  end;
end;
end;

invariant "non-empty flip-flops match the counts"
  forall k: Queue do nonempty[k] = (count[k] > 0) end;

invariant "lane credits cover the merge buffer"
  forall c: Class do
    credit[c] + merge[c]
    + (d1_valid & ClassOf(d1_queue) = c ? 1 : 0)
    + (d2_valid & ClassOf(d2_queue) = c ? 1 : 0)
    + (out_valid & ClassOf(out_queue) = c ? 1 : 0)
    = MERGE_DEPTH
  end;

cover "a full bank"
  exists b: Bank do forall i: 0..BANK_SLOTS - 1 do !free[b * BANK_SLOTS + i] end end;

cover "consecutive picks of one queue"
  d1_valid & d2_valid & d1_queue = d2_queue & !d2_last;

cover "enqueue into a queue whose last entry is picked"
  e1_valid & e1_queue_busy & d1_valid & d1_queue = e1_hdr.queue & d1_last;

cover "tail table bypass"
  e1_valid & e1_bypass;

cover "non-posted pick while the posted queue holds entries"
  d1_valid & d1_queue = 1 & nonempty[0];

liveness "every header leaves the tile"
  forall c: Class do load[c] = 0 & merge[c] = 0 end;
