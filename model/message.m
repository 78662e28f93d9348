-- ----------------------------------------------------------------------------
-- message.m  Directory message protocol with set recovery
-- ----------------------------------------------------------------------------

const
  CORES         : 2;
  LINES         : 2;
  WAYS          : 1;
  REQ_DEPTH     : 2;
  DOWN_DEPTH    : 3;
  UP_DEPTH      : 3;
  LIST_DEPTH    : 4;

  -- Set to false to let a probe overtake an earlier grant on its way to the
  -- core, which the system requirements forbid.
  GRANT_ORDERED : true;

type
  core_t      : 0..CORES-1;
  line_t      : 0..LINES-1;
  way_t       : 0..WAYS-1;
  opcode_t    : enum { READ_SHARED, READ_UNIQUE, EVICT };
  cache_t     : enum { INVALID, SHARED, EXCLUSIVE };
  want_t      : enum { NONE, WANT_SHARED, WANT_UNIQUE, WANT_EVICT };
  grant_t     : enum { G_SHARED, G_EXCLUSIVE, G_EVICT_DONE };
  down_kind_t : enum { GRANT, INVALIDATE, DOWNGRADE, BACK_INVALIDATE, RECOVER };
  up_kind_t   : enum { ACK, REPORT };
  phase_t     : enum { FREE, PENDING, ACTIVE, VICTIM };
  recovery_t  : enum { IDLE, DRAIN, REPORTS, RELEASE };

  request_t : record
    core   : core_t;
    opcode : opcode_t;
    line   : line_t;
  end;

  down_t : record
    kind   : down_kind_t;
    line   : line_t;
    grant  : grant_t;
    source : boolean;
  end;

  up_t : record
    kind  : up_kind_t;
    line  : line_t;
    state : cache_t;
    last  : boolean;
  end;

  request_queue_t : record
    count : 0..LIST_DEPTH;
    item  : array [0..LIST_DEPTH-1] of request_t;
  end;

  down_queue_t : record
    count : 0..DOWN_DEPTH;
    item  : array [0..DOWN_DEPTH-1] of down_t;
  end;

  up_queue_t : record
    count : 0..UP_DEPTH;
    item  : array [0..UP_DEPTH-1] of up_t;
  end;

  order_t : record
    count : 0..CORES;
    core  : array [0..CORES-1] of core_t;
  end;

  entry_t : record
    valid     : boolean;
    line      : line_t;
    exclusive : boolean;
    presence  : array [core_t] of boolean;
    corrupt   : boolean;
  end;

  busy_t : record
    phase    : phase_t;
    request  : request_t;
    probe    : down_kind_t;
    unsent   : array [core_t] of boolean;
    waiting  : array [core_t] of boolean;
    grant    : grant_t;
    source   : boolean;
    list     : request_queue_t;
  end;

var
  cache    : array [core_t] of array [line_t] of cache_t;
  want     : array [core_t] of array [line_t] of want_t;
  requests : record
    count : 0..REQ_DEPTH;
    item  : array [0..REQ_DEPTH-1] of request_t;
  end;
  down     : array [core_t] of down_queue_t;
  grants   : array [core_t] of down_queue_t;
  up       : array [core_t] of up_queue_t;
  way      : array [way_t] of entry_t;
  busy     : array [line_t] of busy_t;
  recovery : record
    phase  : recovery_t;
    unsent : array [core_t] of boolean;
    last   : array [core_t] of boolean;
    report : array [line_t] of array [core_t] of cache_t;
    held   : request_queue_t;
  end;
  order    : array [line_t] of order_t;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure list_push(var queue : request_queue_t; request : request_t);
begin
  assert queue.count < LIST_DEPTH "request list overflow";
  queue.item[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure list_pop(var queue : request_queue_t);
begin
  for i : 0..LIST_DEPTH-2 do
    queue.item[i] := queue.item[i+1];
  end;
  undefine queue.item[LIST_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure list_append(var queue : request_queue_t; var from : request_queue_t);
begin
  while from.count > 0 do
    list_push(queue, from.item[0]);
    list_pop(from);
  end;
end;

procedure down_push(var queue : down_queue_t; message : down_t);
begin
  assert queue.count < DOWN_DEPTH "down channel overflow";
  queue.item[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure down_pop(var queue : down_queue_t);
begin
  for i : 0..DOWN_DEPTH-2 do
    queue.item[i] := queue.item[i+1];
  end;
  undefine queue.item[DOWN_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure up_push(var queue : up_queue_t; message : up_t);
begin
  assert queue.count < UP_DEPTH "reply channel overflow";
  queue.item[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure up_pop(var queue : up_queue_t);
begin
  for i : 0..UP_DEPTH-2 do
    queue.item[i] := queue.item[i+1];
  end;
  undefine queue.item[UP_DEPTH-1];
  queue.count := queue.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Directory helpers
-- ----------------------------------------------------------------------------

function holds(c : core_t; l : line_t) : boolean;
begin
  return cache[c][l] != INVALID;
end;

function hit_way(l : line_t) : 0..WAYS;
begin
  for w : way_t do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function any_corrupt() : boolean;
begin
  return exists w : way_t do way[w].corrupt end;
end;

-- Lowest invalid way, else a valid way whose line is not busy
function free_way() : 0..WAYS;
begin
  for w : way_t do
    if !way[w].valid then
      return w;
    end;
  end;
  for w : way_t do
    if busy[way[w].line].phase = FREE then
      return w;
    end;
  end;
  return WAYS;
end;

function presence_count(w : way_t) : 0..CORES;
var
  n : 0..CORES;
begin
  n := 0;
  for c : core_t do
    if way[w].presence[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_busy(l : line_t);
begin
  undefine busy[l].request;
  undefine busy[l].probe;
  undefine busy[l].grant;
  undefine busy[l].source;
  for c : core_t do
    busy[l].unsent[c]  := false;
    busy[l].waiting[c] := false;
  end;
  busy[l].phase := FREE;
end;

procedure start_grant(l : line_t; grant : grant_t; source : boolean);
begin
  busy[l].phase  := ACTIVE;
  busy[l].grant  := grant;
  busy[l].source := source;
end;

procedure probe_core(l : line_t; c : core_t; kind : down_kind_t);
begin
  busy[l].probe      := kind;
  busy[l].unsent[c]  := true;
  busy[l].waiting[c] := true;
end;

procedure write_way(w : way_t; l : line_t; exclusive : boolean; c : core_t);
begin
  way[w].valid     := true;
  way[w].line      := l;
  way[w].exclusive := exclusive;
  way[w].corrupt   := false;
  for d : core_t do
    way[w].presence[d] := (d = c);
  end;
end;

procedure invalidate_way(w : way_t);
begin
  way[w].valid := false;
  undefine way[w].line;
  undefine way[w].exclusive;
  for c : core_t do
    way[w].presence[c] := false;
  end;
end;

-- Miss of a read: take the way and back-invalidate its old line
procedure fill(l : line_t; c : core_t; w : way_t);
var
  victim : line_t;
begin
  if way[w].valid then
    victim := way[w].line;
    assert busy[victim].phase = FREE "victim is a busy line";
    busy[victim].phase := VICTIM;
    for d : core_t do
      if way[w].presence[d] then
        probe_core(victim, d, BACK_INVALIDATE);
      end;
    end;
  end;
  write_way(w, l, true, c);
  start_grant(l, G_EXCLUSIVE, false);
end;

-- ----------------------------------------------------------------------------
-- Set recovery start
-- ----------------------------------------------------------------------------

-- The held list gets the finding request, its followers, then every line's
-- waiting requests. Lines that already passed DECIDE keep their entries.
procedure start_recovery(l : line_t);
var
  held : request_queue_t;
begin
  held.count := 0;
  list_push(held, busy[l].request);
  list_append(held, busy[l].list);
  clear_busy(l);
  for m : line_t do
    if m != l then
      if busy[m].phase = PENDING then
        list_push(held, busy[m].request);
        clear_busy(m);
      end;
      list_append(held, busy[m].list);
    end;
  end;
  list_append(held, recovery.held);
  recovery.held  := held;
  recovery.phase := DRAIN;
end;

-- ----------------------------------------------------------------------------
-- DECIDE for the request that owns a line's entry
-- ----------------------------------------------------------------------------

function decidable(l : line_t) : boolean;
begin
  return any_corrupt()
       | hit_way(l) != WAYS
       | busy[l].request.opcode = EVICT
       | free_way() != WAYS;
end;

procedure decide(l : line_t);
var
  r : request_t;
  h : 0..WAYS;
  c : core_t;
  others : boolean;
begin
  r := busy[l].request;
  c := r.core;
  h := hit_way(l);

  if any_corrupt() then
    start_recovery(l);
    return;
  end;

  switch r.opcode
  case EVICT:
    if h = WAYS then
      start_grant(l, G_EVICT_DONE, false);
    elsif !way[h].presence[c] then
      start_grant(l, G_EVICT_DONE, false);
    else
      way[h].presence[c] := false;
      if presence_count(h) = 0 then
        invalidate_way(h);
      else
        way[h].exclusive := false;
      end;
      start_grant(l, G_EVICT_DONE, false);
    end;

  case READ_SHARED:
    if h = WAYS then
      fill(l, c, free_way());
    elsif !way[h].exclusive then
      start_grant(l, G_SHARED, way[h].presence[c]);
      way[h].presence[c] := true;
    elsif way[h].presence[c] then
      start_grant(l, G_EXCLUSIVE, true);
    else
      for o : core_t do
        if way[h].presence[o] then
          probe_core(l, o, DOWNGRADE);
        end;
      end;
      way[h].exclusive   := false;
      way[h].presence[c] := true;
      start_grant(l, G_SHARED, false);
    end;

  case READ_UNIQUE:
    if h = WAYS then
      fill(l, c, free_way());
    else
      for o : core_t do
        if way[h].presence[o] & o != c then
          probe_core(l, o, INVALIDATE);
        end;
      end;
      start_grant(l, G_EXCLUSIVE, way[h].presence[c]);
      write_way(h, l, true, c);
    end;
  end;
end;

-- Transaction ends: hand the entry to the next waiting request
procedure finish(l : line_t);
var
  list : request_queue_t;
begin
  list := busy[l].list;
  clear_busy(l);
  if list.count > 0 then
    busy[l].phase   := PENDING;
    busy[l].request := list.item[0];
    list_pop(list);
  end;
  busy[l].list := list;
end;

-- ----------------------------------------------------------------------------
-- Rebuild from the reports
-- ----------------------------------------------------------------------------

procedure rebuild();
var
  w          : 0..WAYS;
  reporters  : 0..CORES;
  exclusives : 0..CORES;
begin
  for v : way_t do
    invalidate_way(v);
    way[v].corrupt := false;
  end;
  w := 0;
  for l : line_t do
    reporters  := 0;
    exclusives := 0;
    for c : core_t do
      if recovery.report[l][c] != INVALID then
        reporters := reporters + 1;
      end;
      if recovery.report[l][c] = EXCLUSIVE then
        exclusives := exclusives + 1;
      end;
    end;
    if reporters > 0 then
      assert w < WAYS "more reported tags than ways";
      assert exclusives = 0 | reporters = 1 "conflicting reports of one tag";
      way[w].valid     := true;
      way[w].line      := l;
      way[w].exclusive := exclusives = 1;
      for c : core_t do
        way[w].presence[c] := recovery.report[l][c] != INVALID;
      end;
      w := w + 1;
    end;
  end;

  -- rebuilt entry against the holders
  for l : line_t do
    for c : core_t do
      if holds(c, l) then
        assert hit_way(l) != WAYS "rebuild lost a holder";
        assert way[hit_way(l)].presence[c] "rebuild lost a holder";
      end;
      if hit_way(l) != WAYS then
        if way[hit_way(l)].presence[c] then
          assert holds(c, l) | want[c][l] = WANT_EVICT "rebuild added a core that holds nothing";
        end;
      end;
    end;
  end;

  for l : line_t do
    for c : core_t do
      undefine recovery.report[l][c];
    end;
  end;
  for c : core_t do
    recovery.last[c] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

procedure send_request(c : core_t; l : line_t; opcode : opcode_t);
var
  r : request_t;
begin
  r.core   := c;
  r.line   := l;
  r.opcode := opcode;
  requests.item[requests.count] := r;
  requests.count := requests.count + 1;
end;

procedure receive_grant(c : core_t; m : down_t);
var
  l : line_t;
begin
  l := m.line;
  switch want[c][l]
  case WANT_SHARED:
    assert m.grant = G_SHARED | m.grant = G_EXCLUSIVE "grant does not answer a read";
  case WANT_UNIQUE:
    assert m.grant = G_EXCLUSIVE "grant does not answer a unique read";
  case WANT_EVICT:
    assert m.grant = G_EVICT_DONE "grant does not answer an evict";
  else
    error "grant without a request";
  end;
  if m.source then
    assert holds(c, l) "source 1 grant to a core without the line";
  end;
  switch m.grant
  case G_SHARED:
    cache[c][l] := SHARED;
  case G_EXCLUSIVE:
    cache[c][l] := EXCLUSIVE;
  else
  end;
  want[c][l] := NONE;
end;

ruleset c : core_t; l : line_t do

  rule "core reads shared"
    cache[c][l] = INVALID & want[c][l] = NONE & requests.count < REQ_DEPTH
  ==>
  begin
    send_request(c, l, READ_SHARED);
    want[c][l] := WANT_SHARED;
  end;

  rule "core reads unique"
    cache[c][l] != EXCLUSIVE & want[c][l] = NONE & requests.count < REQ_DEPTH
  ==>
  begin
    send_request(c, l, READ_UNIQUE);
    want[c][l] := WANT_UNIQUE;
  end;

  rule "core drops line"
    cache[c][l] != INVALID & want[c][l] = NONE & requests.count < REQ_DEPTH
  ==>
  begin
    cache[c][l] := INVALID;
    send_request(c, l, EVICT);
    want[c][l] := WANT_EVICT;
  end;

end;

ruleset c : core_t do

  rule "core takes probe or grant"
    down[c].count > 0 & up[c].count < UP_DEPTH - 1
  ==>
  var
    m     : down_t;
    reply : up_t;
    n     : 0..LINES;
  begin
    m := down[c].item[0];
    down_pop(down[c]);
    undefine reply;
    reply.kind := ACK;
    switch m.kind
    case GRANT:
      receive_grant(c, m);
    case INVALIDATE, BACK_INVALIDATE:
      cache[c][m.line] := INVALID;
      reply.line := m.line;
      up_push(up[c], reply);
    case DOWNGRADE:
      assert cache[c][m.line] != SHARED "downgrade to a sharer";
      if cache[c][m.line] = EXCLUSIVE then
        cache[c][m.line] := SHARED;
      end;
      reply.line := m.line;
      up_push(up[c], reply);
    case RECOVER:
      reply.kind := REPORT;
      n := 0;
      for l : line_t do
        if holds(c, l) then
          n := n + 1;
        end;
      end;
      if n = 0 then
        reply.state := INVALID;
        reply.last  := true;
        up_push(up[c], reply);
      else
        for l : line_t do
          if holds(c, l) then
            n := n - 1;
            reply.line  := l;
            reply.state := cache[c][l];
            reply.last  := n = 0;
            up_push(up[c], reply);
          end;
        end;
      end;
    end;
  end;

  rule "core takes overtaken grant"
    !GRANT_ORDERED & grants[c].count > 0
  ==>
  begin
    receive_grant(c, grants[c].item[0]);
    down_pop(grants[c]);
  end;

end;

-- ----------------------------------------------------------------------------
-- Directory
-- ----------------------------------------------------------------------------

rule "accept request"
  requests.count > 0
==>
var
  r : request_t;
begin
  r := requests.item[0];
  for i : 0..REQ_DEPTH-2 do
    requests.item[i] := requests.item[i+1];
  end;
  undefine requests.item[REQ_DEPTH-1];
  requests.count := requests.count - 1;

  order[r.line].core[order[r.line].count] := r.core;
  order[r.line].count := order[r.line].count + 1;

  if recovery.phase != IDLE then
    list_push(recovery.held, r);
  elsif busy[r.line].phase != FREE then
    list_push(busy[r.line].list, r);
  else
    busy[r.line].phase   := PENDING;
    busy[r.line].request := r;
  end;
end;

ruleset l : line_t do

  rule "decide"
    busy[l].phase = PENDING
    & (recovery.phase = IDLE | recovery.phase = RELEASE)
    & decidable(l)
  ==>
  begin
    decide(l);
  end;

  rule "send grant"
    busy[l].phase = ACTIVE
    & !(exists c : core_t do busy[l].waiting[c] end)
    & (GRANT_ORDERED -> down[busy[l].request.core].count < DOWN_DEPTH)
    & (!GRANT_ORDERED -> grants[busy[l].request.core].count < DOWN_DEPTH)
  ==>
  var
    m : down_t;
    c : core_t;
  begin
    c := busy[l].request.core;
    assert order[l].count > 0 & order[l].core[0] = c "grant out of line order";
    for i : 0..CORES-2 do
      if i + 1 < order[l].count then
        order[l].core[i] := order[l].core[i+1];
      end;
    end;
    order[l].count := order[l].count - 1;
    undefine order[l].core[order[l].count];

    m.kind   := GRANT;
    m.line   := l;
    m.grant  := busy[l].grant;
    m.source := busy[l].source;
    if GRANT_ORDERED then
      down_push(down[c], m);
    else
      down_push(grants[c], m);
    end;
    finish(l);
  end;

  ruleset c : core_t do
    rule "send probe"
      (busy[l].phase = ACTIVE | busy[l].phase = VICTIM)
      & busy[l].unsent[c]
      & down[c].count < DOWN_DEPTH
    ==>
    var
      m : down_t;
    begin
      undefine m;
      m.kind := busy[l].probe;
      m.line := l;
      down_push(down[c], m);
      busy[l].unsent[c] := false;
    end;
  end;

end;

ruleset c : core_t do

  rule "take reply"
    up[c].count > 0
  ==>
  var
    m : up_t;
    l : line_t;
  begin
    m := up[c].item[0];
    up_pop(up[c]);
    switch m.kind
    case ACK:
      l := m.line;
      assert (busy[l].phase = ACTIVE | busy[l].phase = VICTIM)
             & busy[l].waiting[c] & !busy[l].unsent[c] "acknowledge for an entry that waits for none";
      busy[l].waiting[c] := false;
      if busy[l].phase = VICTIM & !(exists d : core_t do busy[l].waiting[d] end) then
        finish(l);
      end;
    case REPORT:
      assert recovery.phase = REPORTS & !recovery.unsent[c] & !recovery.last[c] "report for no set under recovery";
      if m.state != INVALID then
        recovery.report[m.line][c] := m.state;
      end;
      if m.last then
        recovery.last[c] := true;
      end;
    end;
  end;

end;

rule "recovery probe"
  recovery.phase = DRAIN
  & forall l : line_t do busy[l].phase = FREE end
==>
begin
  for c : core_t do
    recovery.unsent[c] := true;
  end;
  for l : line_t do
    for c : core_t do
      recovery.report[l][c] := INVALID;
    end;
  end;
  recovery.phase := REPORTS;
end;

ruleset c : core_t do
  rule "send recover"
    recovery.phase = REPORTS & recovery.unsent[c] & down[c].count < DOWN_DEPTH
  ==>
  var
    m : down_t;
  begin
    undefine m;
    m.kind := RECOVER;
    down_push(down[c], m);
    recovery.unsent[c] := false;
  end;
end;

rule "rebuild"
  recovery.phase = REPORTS
  & forall c : core_t do recovery.last[c] end
==>
begin
  rebuild();
  if recovery.held.count > 0 then
    recovery.phase := RELEASE;
  else
    recovery.phase := IDLE;
  end;
end;

-- Released requests match line entries only, and the set stays held until
-- the held list is empty.
rule "release"
  recovery.phase = RELEASE & recovery.held.count > 0
==>
var
  r : request_t;
begin
  r := recovery.held.item[0];
  list_pop(recovery.held);
  if busy[r.line].phase != FREE then
    list_push(busy[r.line].list, r);
  else
    busy[r.line].phase   := PENDING;
    busy[r.line].request := r;
  end;
  if recovery.held.count = 0 then
    recovery.phase := IDLE;
  end;
end;

ruleset w : way_t do
  rule "uncorrectable error"
    !way[w].corrupt & recovery.phase = IDLE
  ==>
  begin
    way[w].corrupt := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for c : core_t do
    for l : line_t do
      cache[c][l] := INVALID;
      want[c][l]  := NONE;
    end;
    down[c].count   := 0;
    grants[c].count := 0;
    up[c].count     := 0;
    recovery.unsent[c] := false;
    recovery.last[c]   := false;
  end;
  requests.count := 0;
  for w : way_t do
    invalidate_way(w);
    way[w].corrupt := false;
  end;
  for l : line_t do
    clear_busy(l);
    busy[l].list.count := 0;
    order[l].count     := 0;
  end;
  recovery.phase      := IDLE;
  recovery.held.count := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer"
  forall l : line_t do
    forall c : core_t do
      cache[c][l] = EXCLUSIVE ->
        forall d : core_t do d = c | cache[d][l] = INVALID end
    end
  end;

invariant "inclusion"
  forall l : line_t do
    forall c : core_t do
      holds(c, l) ->
        ((hit_way(l) != WAYS & way[hit_way(l)].presence[c])
         | ((busy[l].phase = ACTIVE | busy[l].phase = VICTIM) & busy[l].waiting[c]))
    end
  end;

invariant "exclusive holder recorded"
  forall l : line_t do
    forall c : core_t do
      cache[c][l] = EXCLUSIVE ->
        ((hit_way(l) != WAYS & way[hit_way(l)].exclusive & way[hit_way(l)].presence[c])
         | ((busy[l].phase = ACTIVE | busy[l].phase = VICTIM) & busy[l].waiting[c]))
    end
  end;

invariant "entry shape"
  forall w : way_t do
    way[w].valid ->
      (presence_count(w) >= 1 & (way[w].exclusive -> presence_count(w) = 1))
  end;

invariant "one entry per line"
  forall v : way_t do
    forall w : way_t do
      (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
    end
  end;

liveness "every request answered"
  forall c : core_t do
    forall l : line_t do
      want[c][l] = NONE
    end
  end;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "victim back-invalidation"
  exists l : line_t do busy[l].phase = VICTIM end;

cover "miss waits for a way"
  exists l : line_t do busy[l].phase = PENDING & !decidable(l) end;

cover "recovery drains a busy line"
  recovery.phase = DRAIN & exists l : line_t do busy[l].phase != FREE end;

cover "release queues behind a busy line"
  recovery.phase = RELEASE & exists l : line_t do busy[l].list.count > 0 end;

cover "rebuild of an exclusive line"
  recovery.phase = REPORTS
  & exists l : line_t do exists c : core_t do recovery.report[l][c] = EXCLUSIVE end end;
