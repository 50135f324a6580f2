-- sizes
const
  TILES: 2;
  FUNCS: 2;
  UR_SOURCE: FUNCS;
  UR_PORT: TILES;
  REQUESTERS: 2;
  DEPTH: 2;
  MERGE_DEPTH: 1;
  UR_DEPTH: 2;
  INIT_CREDITS: 2;
  INFLIGHT_MAX: 7;

type
  Tile: 0..TILES - 1;
  Func: 0..FUNCS - 1;
  Source: 0..FUNCS;
  Port: 0..TILES;
  Class: enum {P, NP};
  Requester: 0..REQUESTERS - 1;
  Attr: enum {PLAIN, RO, IDO};
  Layout: enum {ONE_TILE, TWO_TILES};
  Mode: enum {FREE, HOLD_NP, HOLD_F0};
  Count: 0..INFLIGHT_MAX;

  -- older and wait are checker state, not hardware
  Header: record
    source: Source;
    req: Requester;
    attr: Attr;
    pass: boolean;
    tag: 0..DEPTH;
    older: Count;
    wait: Count;
  end;

  Fifo: record
    len: 0..DEPTH;
    ent: array [0..DEPTH - 1] of Header;
  end;

var
  credits: array [Class] of 0..INIT_CREDITS;
  occ: array [Tile] of array [Class] of 0..DEPTH;
  queue: array [Func] of array [Class] of Fifo;
  phash: array [Func] of Requester;
  pmixed: array [Func] of boolean;
  blocked: array [Func] of array [Class] of boolean;
  lane_credit: array [Tile] of array [Class] of 0..MERGE_DEPTH;
  buffer: array [Port] of array [Class] of Fifo;
  inflight: array [Source] of array [Class] of Count;
  layout: Layout;
  mode: Mode;
  holding: boolean;

-- configuration
function TileOf(f: Func): Tile;
begin
  if layout = TWO_TILES then
    return f;
  end;
  return 0;
end;

function Cap(t: Tile; c: Class): 0..DEPTH;
begin
  if t = 1 | c = NP then
    return 1;
  end;
  return 2;
end;

function FullCredits(c: Class): 0..INIT_CREDITS;
var
  limit: 0..INIT_CREDITS;
begin
  limit := INIT_CREDITS;
  for t: Tile do
    if Cap(t, c) < limit then
      limit := Cap(t, c);
    end;
  end;
  if UR_DEPTH < limit then
    limit := UR_DEPTH;
  end;
  return limit;
end;

-- function 0 of the one-tile layout alone sends attributes, and the
-- requester is read only for posted and IDO headers. Unsupported requests
-- come with the second tile. RO is carried but read by nothing, because a
-- read with RO alone may not pass a write.
function Sent(s: Source; c: Class; r: Requester; a: Attr): boolean;
begin
  if c = P & a != PLAIN then
    return false;
  end;
  if a != IDO & r != 0 & c = NP then
    return false;
  end;
  if layout = ONE_TILE then
    return s = 0 | (s = 1 & r = 0 & a = PLAIN);
  end;
  return r = 0 & a = PLAIN;
end;

-- fifo access
procedure Push(var q: Fifo; h: Header);
begin
  assert q.len < DEPTH "fifo written when full";
  q.ent[q.len] := h;
  q.len := q.len + 1;
end;

procedure Pop(var q: Fifo);
begin
  for i: 1..DEPTH - 1 do
    if i < q.len then
      q.ent[i - 1] := q.ent[i];
    end;
  end;
  undefine q.ent[q.len - 1];
  q.len := q.len - 1;
end;

-- checker bookkeeping over every place a header can be
function NewestIn(var q: Fifo; s: Source; r: Requester; newest: Count): Count;
var
  n: Count;
begin
  n := newest;
  for i: 0..DEPTH - 1 do
    if i < q.len & q.ent[i].source = s & q.ent[i].req = r
       & q.ent[i].older + 1 > n then
      n := q.ent[i].older + 1;
    end;
  end;
  return n;
end;

-- posted headers of s that a new non-posted header may not pass
function Barrier(s: Source; r: Requester; a: Attr): Count;
var
  n: Count;
begin
  if a != IDO then
    return inflight[s][P];
  end;
  n := 0;
  for f: Func do
    n := NewestIn(queue[f][P], s, r, n);
  end;
  for p: Port do
    n := NewestIn(buffer[p][P], s, r, n);
  end;
  return n;
end;

procedure RetireIn(var q: Fifo; place: Class; s: Source; c: Class;
                   var seen: Count);
begin
  for i: 0..DEPTH - 1 do
    if i < q.len & q.ent[i].source = s then
      if place = c then
        assert q.ent[i].older > 0 "header delivered ahead of an older one";
        q.ent[i].older := q.ent[i].older - 1;
        seen := seen + 1;
      end;
      if place = NP & c = P & q.ent[i].wait > 0 then
        q.ent[i].wait := q.ent[i].wait - 1;
      end;
    end;
  end;
end;

-- a lost or duplicated header shows up as a wrong count of the rest
procedure Retire(s: Source; c: Class);
var
  seen: Count;
begin
  seen := 0;
  for f: Func do
    for place: Class do
      RetireIn(queue[f][place], place, s, c, seen);
    end;
  end;
  for p: Port do
    for place: Class do
      RetireIn(buffer[p][place], place, s, c, seen);
    end;
  end;
  assert seen + 1 = inflight[s][c] "header lost or duplicated";
  inflight[s][c] := inflight[s][c] - 1;
end;

function TileLoad(t: Tile; c: Class): Count;
var
  n: Count;
begin
  n := 0;
  for f: Func do
    if TileOf(f) = t then
      n := n + queue[f][c].len;
    end;
  end;
  return n;
end;

-- end conditions
function Drained(s: Source): boolean;
begin
  return inflight[s][P] = 0 & inflight[s][NP] = 0;
end;

function Quiescent(): boolean;
begin
  return forall s: Source do Drained(s) end
       & forall c: Class do credits[c] = FullCredits(c) end;
end;

function PostedDrained(): boolean;
begin
  return forall s: Source do inflight[s][P] = 0 end
       & credits[P] = FullCredits(P);
end;

function OthersDrained(): boolean;
begin
  return forall s: Source do s = 0 | Drained(s) end;
end;

-- reset, in a mode where the receiver may later hold non-posted headers or
-- function 0 may stop, for good
ruleset l: Layout; m: Mode do
startstate "reset"
begin
  for c: Class do
    credits[c] := 0;
    for t: Tile do
      occ[t][c] := 0;
      lane_credit[t][c] := MERGE_DEPTH;
    end;
    for p: Port do
      buffer[p][c].len := 0;
      undefine buffer[p][c].ent;
    end;
    for f: Func do
      queue[f][c].len := 0;
      undefine queue[f][c].ent;
      blocked[f][c] := f = 0;
    end;
    for s: Source do
      inflight[s][c] := 0;
    end;
  end;
  undefine phash;
  undefine pmixed;
  layout := l;
  mode := m;
  holding := false;
end;
end;

-- credit return
ruleset c: Class do
rule "return credit"
  credits[c] + 1 <= INIT_CREDITS
  & credits[c] + 1 <= UR_DEPTH - buffer[UR_PORT][c].len
  & forall t: Tile do credits[c] + 1 + occ[t][c] <= Cap(t, c) end
==>
begin
  credits[c] := credits[c] + 1;
end;
end;

-- header in, classified and charged
ruleset s: Source; c: Class; r: Requester; a: Attr do
rule "header in"
  credits[c] > 0 & Sent(s, c, r, a)
==>
var
  h: Header;
  t: Tile;
begin
  credits[c] := credits[c] - 1;
  h.source := s;
  h.req := r;
  h.attr := a;
  h.older := inflight[s][c];
  if c = NP then
    h.wait := Barrier(s, r, a);
  end;
  inflight[s][c] := inflight[s][c] + 1;

  if s = UR_SOURCE then
    assert buffer[UR_PORT][c].len < UR_DEPTH "unsupported request queue overflow";
    if c = NP then
      h.tag := buffer[UR_PORT][P].len;
    end;
    Push(buffer[UR_PORT][c], h);
  else
    t := TileOf(s);
    assert occ[t][c] < Cap(t, c) "tile charged beyond its cap";
    occ[t][c] := occ[t][c] + 1;
    if c = NP then
      h.pass := queue[s][P].len = 0
                | (a = IDO & !pmixed[s] & phash[s] != r);
    elsif queue[s][P].len = 0 then
      phash[s] := r;
      pmixed[s] := false;
    elsif phash[s] != r then
      pmixed[s] := true;
    end;
    Push(queue[s][c], h);
  end;
end;
end;

-- pick into the merge buffer
ruleset f: Func; c: Class do
rule "pick"
  queue[f][c].len > 0
  & !blocked[f][c]
  & lane_credit[TileOf(f)][c] > 0
  & (c = P | queue[f][P].len = 0 | queue[f][NP].ent[0].pass)
==>
var
  h: Header;
  t: Tile;
begin
  t := TileOf(f);
  h := queue[f][c].ent[0];
  Pop(queue[f][c]);
  occ[t][c] := occ[t][c] - 1;
  lane_credit[t][c] := lane_credit[t][c] - 1;
  if c = P & queue[f][P].len = 0 then
    undefine phash[f];
    undefine pmixed[f];
  end;

  undefine h.pass;
  if c = NP then
    h.tag := buffer[t][P].len;
  end;
  assert buffer[t][c].len < MERGE_DEPTH "merge buffer overflow";
  Push(buffer[t][c], h);
end;
end;

-- merge to header out
ruleset p: Port; c: Class do
rule "header out"
  buffer[p][c].len > 0
  & (c = P | buffer[p][NP].ent[0].tag = 0)
  & !(c = NP & mode = HOLD_NP & holding)
==>
var
  h: Header;
begin
  h := buffer[p][c].ent[0];
  Pop(buffer[p][c]);
  assert h.older = 0 "header delivered ahead of an older one";
  if c = NP then
    assert h.wait = 0 "non-posted header passed a posted one";
  end;
  Retire(h.source, c);

  if c = P then
    for i: 0..DEPTH - 1 do
      if i < buffer[p][NP].len & buffer[p][NP].ent[i].tag > 0 then
        buffer[p][NP].ent[i].tag := buffer[p][NP].ent[i].tag - 1;
      end;
    end;
  end;
  if p != UR_PORT then
    assert lane_credit[p][c] < MERGE_DEPTH "lane credit beyond the merge depth";
    lane_credit[p][c] := lane_credit[p][c] + 1;
  end;
end;
end;

-- flow-control events of function 0
ruleset c: Class do
rule "stop"
  !blocked[0][c]
==>
begin
  blocked[0][c] := true;
end;

rule "go"
  blocked[0][c] & !(mode = HOLD_F0 & holding)
==>
begin
  blocked[0][c] := false;
end;
end;

rule "start holding"
  mode != FREE & !holding
==>
begin
  holding := true;
end;

invariant "tile occupancy matches its queues"
  forall t: Tile do forall c: Class do
    occ[t][c] = TileLoad(t, c)
  end end;

invariant "lane credits cover the merge buffer"
  forall t: Tile do forall c: Class do
    lane_credit[t][c] + buffer[t][c].len = MERGE_DEPTH
  end end;

cover "tile charged to its cap"
  exists t: Tile do exists c: Class do occ[t][c] = Cap(t, c) end end;

cover "full unsupported request queue"
  exists c: Class do buffer[UR_PORT][c].len = UR_DEPTH end;

cover "posted queue of mixed requesters"
  queue[0][P].len > 0 & pmixed[0];

cover "IDO read free to pass queued posted headers"
  queue[0][NP].len > 0 & queue[0][NP].ent[0].pass & queue[0][P].len > 0;

cover "non-posted header held behind a posted one in the merge"
  exists p: Port do buffer[p][NP].len > 0 & buffer[p][NP].ent[0].tag > 0 end;

liveness "every accepted header delivered"
  (mode = FREE & Quiescent())
  | (mode = HOLD_NP & holding & PostedDrained())
  | (mode = HOLD_F0 & holding & OthersDrained());
