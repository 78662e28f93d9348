-- ----------------------------------------------------------------------------
-- pipeline.m  Directory pipeline and request tables, cycle by cycle
-- ----------------------------------------------------------------------------

const
  LINES        : 2;
  WAYS         : 1;
  BLT_ENTRIES  : 6;
  PRT_MACROS   : 2;
  MACRO_DEPTH  : 2;
  STAGE_DEPTH  : 4;
  GRANT_DEPTH  : 3;
  OUTSTANDING  : 12;

  -- The liveness proof runs on a smaller pending table, in which the
  -- coverage points below are not all reachable and are switched off.
  CHECK_LIVENESS : false;

  -- A read that waits for a way closes the set. Without it, later requests
  -- can pass the waiting read without bound (make starve).
  SET_CLOSE : true;

  PRT_ENTRIES  : PRT_MACROS * MACRO_DEPTH;
  NIL          : PRT_ENTRIES;
  HOLD         : LINES;
  SAVED        : LINES + 1;
  NO_LINE      : LINES;

type
  line_t     : 0..LINES-1;
  list_t     : 0..LINES + 1;
  way_t      : 0..WAYS-1;
  prt_t      : 0..PRT_ENTRIES-1;
  pointer_t  : 0..PRT_ENTRIES;
  macro_t    : 0..PRT_MACROS-1;
  ahead_t    : 0..OUTSTANDING;
  opcode_t   : enum { READ, EVICT };
  op_t       : enum { REQUEST, REPLAY, RELEASE, RECOVER, REBUILD };
  phase_t    : enum { FREE, OWNED, WAIT_ACK, GRANT_DUE, GRANT_QUEUED, VICTIM, WAIT_WAY, RETRY_DUE, REPLAY_DUE };
  recovery_t : enum { IDLE, DRAIN, PROBE, REPORTS, REBUILDING, WRITING, RELEASING };
  block_t    : enum { NO_BLOCK, CLOSED, RUNNING, DRAINING };

  -- ahead counts the earlier requests to the same line that are still open;
  -- late marks a request accepted while a read waits for a way
  request_t : record
    line   : line_t;
    opcode : opcode_t;
    ahead  : ahead_t;
    late   : boolean;
  end;

  value_t : record
    valid : boolean;
    line  : line_t;
  end;

  lane_t : record
    value   : value_t;
    corrupt : boolean;
    unknown : boolean;
  end;

  view_t : array [way_t] of lane_t;

  update_t : record
    valid : boolean;
    way   : way_t;
    value : value_t;
  end;

  stage_t : record
    valid   : boolean;
    op      : op_t;
    request : request_t;
    way     : way_t;
    spare   : boolean;
    view    : view_t;
  end;

  entry_t : record
    phase   : phase_t;
    request : request_t;
  end;

  list_head_t : record
    head : pointer_t;
    tail : pointer_t;
  end;

var
  sram     : array [way_t] of lane_t;
  arch     : array [way_t] of value_t;
  out      : update_t;
  last     : update_t;

  input    : record
    valid   : boolean;
    request : request_t;
  end;
  match    : stage_t;
  read     : stage_t;
  check    : stage_t;
  decide   : stage_t;

  blt      : array [line_t] of entry_t;
  free     : 0..BLT_ENTRIES;
  lists    : array [list_t] of list_head_t;
  prt      : array [prt_t] of record
    used    : boolean;
    written : boolean;
    request : request_t;
    next    : pointer_t;
  end;
  staging  : record
    count : 0..STAGE_DEPTH;
    entry : array [0..STAGE_DEPTH-1] of prt_t;
  end;
  grants   : record
    count : 0..GRANT_DEPTH;
    line  : array [0..GRANT_DEPTH-1] of line_t;
  end;

  recovery : record
    phase : recovery_t;
    hold  : boolean;
    next  : way_t;
  end;

  -- The set hold made from the entry of the read that closed the set: the
  -- read waits in it, then runs its transaction on it, and the hold then
  -- drains its list from that entry.
  block : record
    phase : block_t;
    owner : line_t;
  end;

  -- A read waits for a way, and the line of that read
  waiting : boolean;
  waiter  : line_t;

-- ----------------------------------------------------------------------------
-- Request bookkeeping
-- ----------------------------------------------------------------------------

function holds_request(s : stage_t) : boolean;
begin
  return s.valid & (s.op = REQUEST | s.op = REPLAY | s.op = RELEASE);
end;

function has_request(l : line_t) : boolean;
begin
  return blt[l].phase = WAIT_ACK | blt[l].phase = GRANT_DUE | blt[l].phase = GRANT_QUEUED
       | blt[l].phase = WAIT_WAY | blt[l].phase = RETRY_DUE;
end;

function open_requests(l : line_t) : ahead_t;
var
  n : ahead_t;
begin
  n := 0;
  if input.valid & input.request.line = l then n := n + 1; end;
  if holds_request(match)  & match.request.line  = l then n := n + 1; end;
  if holds_request(read)   & read.request.line   = l then n := n + 1; end;
  if holds_request(check)  & check.request.line  = l then n := n + 1; end;
  if holds_request(decide) & decide.request.line = l then n := n + 1; end;
  for m : line_t do
    if has_request(m) & m = l then n := n + 1; end;
  end;
  for i : prt_t do
    if prt[i].used & prt[i].request.line = l then n := n + 1; end;
  end;
  return n;
end;

procedure pass_request(var r : request_t; l : line_t);
begin
  if r.line = l then
    assert r.ahead > 0 "grant out of line order";
    r.ahead := r.ahead - 1;
  end;
end;

-- A grant moves every later request of its line one place forward
procedure granted(l : line_t);
begin
  if input.valid then pass_request(input.request, l); end;
  if holds_request(match)  then pass_request(match.request, l);  end;
  if holds_request(read)   then pass_request(read.request, l);   end;
  if holds_request(check)  then pass_request(check.request, l);  end;
  if holds_request(decide) then pass_request(decide.request, l); end;
  for m : line_t do
    if has_request(m) & m != l then pass_request(blt[m].request, l); end;
  end;
  for i : prt_t do
    if prt[i].used then pass_request(prt[i].request, l); end;
  end;
end;

-- The waiting read has taken its way: later requests are ordinary again
procedure end_wait();
begin
  waiting := false;
  undefine waiter;
  if input.valid then input.request.late := false; end;
  if holds_request(match)  then match.request.late  := false; end;
  if holds_request(read)   then read.request.late   := false; end;
  if holds_request(check)  then check.request.late  := false; end;
  if holds_request(decide) then decide.request.late := false; end;
  for m : line_t do
    if has_request(m) then blt[m].request.late := false; end;
  end;
  for i : prt_t do
    if prt[i].used then prt[i].request.late := false; end;
  end;
end;

-- A set hold exists: new requests of the set join its list
function set_held() : boolean;
begin
  return recovery.hold | block.phase != NO_BLOCK;
end;

-- A read waits for a way, and the set hold releases nothing
function set_closed() : boolean;
begin
  return SET_CLOSE & waiting;
end;

-- ----------------------------------------------------------------------------
-- Busy-line table
-- ----------------------------------------------------------------------------

procedure allocate(l : line_t; phase : phase_t);
begin
  assert blt[l].phase = FREE "second transaction on one line";
  assert free > 0 "no busy-line entry left";
  free := free - 1;
  blt[l].phase := phase;
end;

procedure release_entry(l : line_t);
begin
  blt[l].phase := FREE;
  undefine blt[l].request;
  free := free + 1;
end;

function spares_held() : 0..3;
var
  n : 0..3;
begin
  n := 0;
  if read.valid  & read.spare  then n := n + 1; end;
  if check.valid & check.spare then n := n + 1; end;
  if decide.valid & decide.spare then n := n + 1; end;
  return n;
end;

function grant_reservations() : 0..4;
var
  n : 0..4;
begin
  n := 0;
  if holds_request(read)   then n := n + 1; end;
  if holds_request(check)  then n := n + 1; end;
  if holds_request(decide) then n := n + 1; end;
  return n;
end;

function list_busy(l : list_t) : boolean;
begin
  return lists[l].head != NIL;
end;

-- A line that ends hands its entry to its next request and lets every
-- line of the set that waits for a way try again.
procedure end_line(l : line_t);
begin
  undefine blt[l].request;
  if block.phase = RUNNING & block.owner = l then
    -- the entry stays with the block while its list or a waiting read needs it
    assert !list_busy(l) "request queued on the line of a set hold";
    blt[l].phase := FREE;
    if list_busy(HOLD) | set_closed() then
      block.phase := DRAINING;
    else
      block.phase := NO_BLOCK;
      free := free + 1;
    end;
    undefine block.owner;
  elsif list_busy(l) then
    blt[l].phase := REPLAY_DUE;
  else
    release_entry(l);
  end;
  for m : line_t do
    if blt[m].phase = WAIT_WAY then
      blt[m].phase := RETRY_DUE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pending-request table
-- ----------------------------------------------------------------------------

function prt_free() : 0..PRT_ENTRIES;
var
  n : 0..PRT_ENTRIES;
begin
  n := 0;
  for i : prt_t do
    if !prt[i].used then n := n + 1; end;
  end;
  return n;
end;

-- The entry is taken and linked at once, and only its payload waits in the
-- staging queue, so list order is the order of the enqueues.
procedure stage_write(r : request_t; target : list_t);
var
  slot : pointer_t;
begin
  assert staging.count < STAGE_DEPTH "staging queue overflow";
  slot := NIL;
  for i : prt_t do
    if slot = NIL & !prt[i].used then
      slot := i;
    end;
  end;
  assert slot != NIL "pending table full";
  prt[slot].used    := true;
  prt[slot].written := false;
  prt[slot].request := r;
  prt[slot].next    := NIL;
  if lists[target].head = NIL then
    lists[target].head := slot;
  else
    prt[lists[target].tail].next := slot;
  end;
  lists[target].tail := slot;
  staging.entry[staging.count] := slot;
  staging.count := staging.count + 1;
end;

procedure unlink_head(target : list_t);
var
  i : prt_t;
begin
  i := lists[target].head;
  assert prt[i].written "replay of an entry not yet written";
  lists[target].head := prt[i].next;
  if prt[i].next = NIL then
    lists[target].tail := NIL;
  end;
  prt[i].used := false;
  undefine prt[i].written;
  undefine prt[i].request;
  undefine prt[i].next;
end;

-- Move every request of one list behind another list
procedure move_list(from : list_t; target : list_t);
begin
  if lists[from].head != NIL then
    if lists[target].head = NIL then
      lists[target].head := lists[from].head;
    else
      prt[lists[target].tail].next := lists[from].head;
    end;
    lists[target].tail := lists[from].tail;
    lists[from].head := NIL;
    lists[from].tail := NIL;
  end;
end;

-- Each macro that is not being read takes its oldest staged payload
procedure drain(read_entry : pointer_t);
var
  k     : 0..STAGE_DEPTH;
  taken : boolean;
begin
  for m : macro_t do
    if read_entry = NIL | read_entry / MACRO_DEPTH != m then
      taken := false;
      k := 0;
      while k < staging.count do
        if !taken & staging.entry[k] / MACRO_DEPTH = m then
          prt[staging.entry[k]].written := true;
          for n : 0..STAGE_DEPTH-2 do
            if n >= k & n + 1 < staging.count then
              staging.entry[n] := staging.entry[n+1];
            end;
          end;
          staging.count := staging.count - 1;
          undefine staging.entry[staging.count];
          taken := true;
        else
          k := k + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Way lanes and forwarding
-- ----------------------------------------------------------------------------

procedure apply(var view : view_t; u : update_t);
begin
  if u.valid then
    view[u.way].value   := u.value;
    view[u.way].corrupt := false;
    view[u.way].unknown := false;
  end;
end;

-- A read and a write of one address in one cycle give undefined data
function read_ways() : view_t;
var
  view : view_t;
begin
  view := sram;
  if out.valid then
    view[out.way].unknown := true;
    undefine view[out.way].value;
  end;
  return view;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- ----------------------------------------------------------------------------
-- DECIDE
-- ----------------------------------------------------------------------------


procedure start_recovery(l : line_t);
begin
  -- A block hold becomes the recovery's hold. Its list was accepted after
  -- every other request of the set, so it is kept aside and joins the held
  -- list once the requests before DECIDE have parked. The waiting read, if
  -- any, moves to the held list under the rule below and waits no longer.
  move_list(HOLD, SAVED);
  if block.phase = DRAINING then
    block.phase := NO_BLOCK;
  else
    assert free > 0 "no busy-line entry for the set hold";
    free := free - 1;
    block.phase := NO_BLOCK;
  end;
  undefine block.owner;
  if waiting then
    end_wait();
  end;
  recovery.hold  := true;
  recovery.phase := DRAIN;
  for m : line_t do
    if m != l then
      switch blt[m].phase
      case WAIT_WAY, RETRY_DUE:
        stage_write(blt[m].request, HOLD);
        move_list(m, HOLD);
        release_entry(m);
      case REPLAY_DUE:
        move_list(m, HOLD);
        release_entry(m);
      case FREE, OWNED:
      else
        move_list(m, HOLD);
      end;
    end;
  end;
end;

procedure grant_now(l : line_t; r : request_t);
begin
  assert grants.count < GRANT_DEPTH "grant queue overflow";
  grants.line[grants.count] := l;
  grants.count := grants.count + 1;
  blt[l].phase   := GRANT_QUEUED;
  blt[l].request := r;
end;

procedure run_decide(view : view_t; match_enters : boolean);
var
  r      : request_t;
  l      : line_t;
  hit    : 0..WAYS;
  target : 0..WAYS;
  victim : line_t;
  bad    : boolean;
  masked : boolean;
  u      : update_t;
begin
  u.valid := false;

  -- forwarding check
  bad := false;
  for w : way_t do
    assert !view[w].unknown "undefined read data reached DECIDE";
    if view[w].corrupt then
      bad := true;
    else
      assert view[w].value = arch[w] "DECIDE sees a stale entry";
    end;
  end;

  switch decide.op
  case RECOVER:
    recovery.phase := REPORTS;

  case REBUILD:
    u.valid := true;
    u.way   := decide.way;
    u.value := arch[decide.way];
    if decide.way = WAYS - 1 then
      if list_busy(HOLD) then
        recovery.phase := RELEASING;
      else
        recovery.phase := IDLE;
        recovery.hold  := false;
        free := free + 1;
      end;
    end;

  else
    r := decide.request;
    l := r.line;
    assert blt[l].phase = OWNED "request at DECIDE without its entry";

    if recovery.hold & recovery.phase != RELEASING then
      -- set held: park, free the entry, followers go behind
      if waiting & waiter = l then
        end_wait();
      end;
      stage_write(decide.request, HOLD);
      move_list(l, HOLD);
      release_entry(l);

    elsif bad then
      start_recovery(l);
      stage_write(decide.request, HOLD);
      move_list(l, HOLD);
      release_entry(l);

    else
      hit := WAYS;
      for w : way_t do
        if view[w].value.valid then
          if view[w].value.line = l then
            hit := w;
          end;
        end;
      end;

      if hit != WAYS then
        switch r.opcode
        case READ:
          blt[l].phase   := WAIT_ACK;
          blt[l].request := r;
        case EVICT:
          u.valid := true;
          u.way   := hit;
          u.value.valid := false;
          undefine u.value.line;
          grant_now(l, r);
        end;

      elsif r.opcode = EVICT then
        grant_now(l, r);

      else
        -- lowest invalid way, else a way that no busy or nearby line uses. A
        -- request at MATCH counts only if it enters READ in this cycle: one
        -- that is queued or waits meets the victim's entry when it is tried
        -- again.
        target := WAYS;
        for w : way_t do
          if target = WAYS & !view[w].value.valid then
            target := w;
          end;
        end;
        for w : way_t do
          if target = WAYS & view[w].value.valid then
            victim := view[w].value.line;
            masked := blt[victim].phase != FREE
                      | (holds_request(check) & check.request.line = victim)
                      | (holds_request(read)  & read.request.line  = victim)
                      | (match_enters & holds_request(match) & match.request.line = victim);
            if !masked then
              target := w;
            end;
          end;
        end;

        if target = WAYS then
          -- no way: the request stays in its entry and retries when a
          -- line of the set ends. The first wait closes the set, and with
          -- no set hold the read's entry becomes one, taking its list.
          assert !waiting | waiter = l "two reads wait for a way";
          blt[l].phase   := WAIT_WAY;
          blt[l].request := r;
          if !waiting then
            waiting := true;
            waiter  := l;
            if SET_CLOSE & !set_held() then
              block.phase := CLOSED;
              block.owner := l;
              move_list(l, HOLD);
            end;
          end;
        else
          if view[target].value.valid then
            victim := view[target].value.line;
            allocate(victim, VICTIM);
          end;
          u.valid := true;
          u.way   := target;
          u.value.valid := true;
          u.value.line  := l;
          grant_now(l, r);
          if waiting & waiter = l then
            end_wait();
            if block.phase = CLOSED then
              block.phase := RUNNING;
            end;
          end;
        end;
      end;
    end;
  end;

  if u.valid then
    arch[u.way] := u.value;
  end;
  out := u;
end;

-- ----------------------------------------------------------------------------
-- MATCH
-- ----------------------------------------------------------------------------

-- Every request in the pipeline, and every one that waits for a way, may
-- have to park on a set hold, so each holds a claim on the staging queue and
-- on the pending table.
function park_claims() : 0..4 + LINES;
var
  n : 0..4 + LINES;
begin
  n := grant_reservations();
  if holds_request(match) then n := n + 1; end;
  for l : line_t do
    if blt[l].phase = WAIT_WAY | blt[l].phase = RETRY_DUE then n := n + 1; end;
  end;
  return n;
end;

function staging_room(extra : 0..1; freed : 0..1) : boolean;
begin
  return STAGE_DEPTH - staging.count >= park_claims() + extra
       & prt_free() + freed >= park_claims() + extra;
end;

-- A new request or a release enters MATCH only when the counts would admit
-- a new line, so that it never waits in MATCH while a replay is due. A
-- release frees its own pending-table entry as it is read. While a set is
-- held, a new request also waits until the requests of the set before it
-- have parked, so that it joins the held list behind them.
function may_enter(freed : 0..1) : boolean;
begin
  return staging_room(1, freed)
       & !(recovery.hold & recovery.phase != RELEASING
           & (holds_request(read) | holds_request(check) | holds_request(decide)))
       & !list_busy(SAVED)
       & free >= spares_held() + 3
       & grants.count + grant_reservations() < GRANT_DEPTH;
end;

-- Outcome of MATCH: 0 hold, 1 advance, 2 queued on a list
function match_outcome() : 0..2;
var
  l : line_t;
begin
  if !match.valid then
    return 0;
  end;
  switch match.op
  case RECOVER, REBUILD:
    return 1;
  case REPLAY:
    if free >= spares_held() + 1 & grants.count + grant_reservations() < GRANT_DEPTH then
      return 1;
    end;
    return 0;
  else
    l := match.request.line;
    if !staging_room(0, 0) then
      return 0;
    end;
    if match.op = REQUEST & set_held() then
      return 2;
    end;
    if blt[l].phase != FREE then
      return 2;
    end;
    if free >= spares_held() + 3 & grants.count + grant_reservations() < GRANT_DEPTH then
      return 1;
    end;
    return 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(arrival : 0..2 * LINES; grant_ready : boolean; reply : 0..LINES + 1; inject : boolean);
var
  outcome     : 0..2;
  raw         : view_t;
  forwarded   : view_t;
  decide_view : view_t;
  l           : line_t;
  read_prt    : pointer_t;
  chosen      : boolean;
  r           : request_t;
begin
  -- MATCH sees the tables as they stand at the start of the cycle
  outcome := match_outcome();
  if outcome = 2 then
    if match.op = REQUEST & set_held() then
      stage_write(match.request, HOLD);
    else
      assert blt[match.request.line].phase != FREE "queued on a free entry";
      stage_write(match.request, match.request.line);
    end;
  end;

  -- grant port
  if grant_ready & grants.count > 0 then
    l := grants.line[0];
    for i : 0..GRANT_DEPTH-2 do
      if i + 1 < grants.count then
        grants.line[i] := grants.line[i+1];
      end;
    end;
    grants.count := grants.count - 1;
    undefine grants.line[grants.count];
    assert blt[l].phase = GRANT_QUEUED "grant for an entry that has none";
    assert blt[l].request.ahead = 0 "grant out of line order";
    assert !blt[l].request.late "request accepted after the close granted before the waiting read";
    undefine blt[l].request;
    granted(l);
    end_line(l);
  end;

  -- replies
  if reply < LINES then
    l := reply;
    switch blt[l].phase
    case WAIT_ACK:
      blt[l].phase := GRANT_DUE;
    case VICTIM:
      end_line(l);
    else
      error "acknowledge for an entry that waits for none";
    end;
  elsif reply = LINES + 1 then
    assert recovery.phase = REPORTS "report for no set under recovery";
    recovery.phase := REBUILDING;
    recovery.next  := 0;
  end;

  -- grant arbiter fills unreserved queue entries
  chosen := false;
  for m : line_t do
    if !chosen & blt[m].phase = GRANT_DUE
       & grants.count + grant_reservations() < GRANT_DEPTH then
      grants.line[grants.count] := m;
      grants.count := grants.count + 1;
      blt[m].phase := GRANT_QUEUED;
      chosen := true;
    end;
  end;

  -- lanes: read, forward, then the array write of OUT
  raw := read_ways();
  forwarded := check.view;
  apply(forwarded, last);
  apply(forwarded, out);
  decide_view := decide.view;
  apply(decide_view, out);
  if out.valid then
    sram[out.way].value   := out.value;
    sram[out.way].corrupt := false;
  end;
  last := out;
  undefine out;
  out.valid := false;

  if decide.valid then
    run_decide(decide_view, outcome = 1);
  end;

  -- shift
  decide := check;
  if decide.valid then
    decide.view := forwarded;
  end;
  check := read;
  if check.valid then
    check.view := raw;
  end;
  if outcome = 1 then
    read := match;
    read.spare := (match.op = REQUEST | match.op = REPLAY | match.op = RELEASE);
    if match.op = REQUEST | match.op = RELEASE then
      allocate(match.request.line, OWNED);
    end;
    clear_stage(match);
  else
    clear_stage(read);
    if outcome = 2 then
      clear_stage(match);
    end;
  end;

  -- next MATCH: replays, then recovery, then new requests
  read_prt := NIL;
  if !match.valid then
    for m : line_t do
      if !match.valid & blt[m].phase = RETRY_DUE then
        match.valid   := true;
        match.op      := REPLAY;
        match.request := blt[m].request;
        undefine blt[m].request;
        blt[m].phase := OWNED;
      end;
    end;
    for m : line_t do
      if !match.valid & blt[m].phase = REPLAY_DUE & prt[lists[m].head].written then
        read_prt := lists[m].head;
        match.valid   := true;
        match.op      := REPLAY;
        match.request := prt[read_prt].request;
        unlink_head(m);
        blt[m].phase := OWNED;
      end;
    end;
  end;
  if !match.valid & (recovery.phase = RELEASING | block.phase = DRAINING) & !set_closed()
     & lists[HOLD].head != NIL & prt[lists[HOLD].head].written & may_enter(1) then
    read_prt := lists[HOLD].head;
    match.valid   := true;
    match.op      := RELEASE;
    match.request := prt[read_prt].request;
    unlink_head(HOLD);
  end;
  if !match.valid & recovery.phase = DRAIN
     & forall m : line_t do blt[m].phase = FREE end
     & !holds_request(read) & !holds_request(check) & !holds_request(decide) then
    match.valid := true;
    match.op    := RECOVER;
    recovery.phase := PROBE;
    move_list(SAVED, HOLD);
  end;
  if !match.valid & recovery.phase = REBUILDING then
    match.valid := true;
    match.op    := REBUILD;
    match.way   := recovery.next;
    if recovery.next < WAYS - 1 then
      recovery.next := recovery.next + 1;
    else
      recovery.phase := WRITING;
    end;
  end;
  if !match.valid & input.valid & may_enter(0) then
    match.valid   := true;
    match.op      := REQUEST;
    match.request := input.request;
    undefine input.request;
    input.valid := false;
  end;

  -- set hold ends when its list is empty and no read waits
  if recovery.phase = RELEASING & !list_busy(HOLD) & !set_closed() then
    recovery.phase := IDLE;
    recovery.hold  := false;
    free := free + 1;
  end;
  if block.phase = DRAINING & !list_busy(HOLD) & !set_closed() then
    block.phase := NO_BLOCK;
    free := free + 1;
  end;

  drain(read_prt);

  -- new request from the L2 link
  if arrival < 2 * LINES then
    assert !input.valid;
    r.line   := arrival / 2;
    if arrival % 2 = 0 then
      r.opcode := READ;
    else
      r.opcode := EVICT;
    end;
    r.ahead := open_requests(r.line);
    r.late  := waiting;
    input.valid   := true;
    input.request := r;
  end;

  if inject then
    sram[0].corrupt := true;
    undefine sram[0].value;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

-- One event of the links per cycle besides the request: an acknowledge
-- group for a line, the last recovery report, a grant taken by the L2, or
-- an uncorrectable error in way 0.
function event_possible(event : 0..LINES + 3) : boolean;
begin
  if event < LINES then
    return blt[event].phase = WAIT_ACK | blt[event].phase = VICTIM;
  end;
  switch event
  case LINES + 1:
    return recovery.phase = REPORTS;
  case LINES + 2:
    return grants.count > 0;
  case LINES + 3:
    return recovery.phase = IDLE & !sram[0].corrupt & sram[0].value.valid;
  else
    return true;
  end;
end;

ruleset arrival : 0..2 * LINES; event : 0..LINES + 3 do
  rule "clock"
    (arrival = 2 * LINES | !input.valid) & event_possible(event)
  ==>
  begin
    if event <= LINES + 1 then
      cycle(arrival, false, event, false);
    elsif event = LINES + 2 then
      cycle(arrival, true, LINES, false);
    else
      cycle(arrival, false, LINES, true);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for w : way_t do
    sram[w].value.valid := false;
    sram[w].corrupt     := false;
    sram[w].unknown     := false;
    arch[w].valid       := false;
  end;
  out.valid  := false;
  last.valid := false;
  input.valid := false;
  clear_stage(match);
  clear_stage(read);
  clear_stage(check);
  clear_stage(decide);
  for l : line_t do
    blt[l].phase := FREE;
  end;
  free := BLT_ENTRIES;
  for l : list_t do
    lists[l].head   := NIL;
    lists[l].tail   := NIL;
  end;
  for i : prt_t do
    prt[i].used := false;
  end;
  staging.count := 0;
  grants.count  := 0;
  recovery.phase := IDLE;
  recovery.hold  := false;
  recovery.next  := 0;
  block.phase := NO_BLOCK;
  waiting     := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function list_length(l : list_t) : 0..PRT_ENTRIES + 1;
var
  n : 0..PRT_ENTRIES + 1;
  p : pointer_t;
begin
  n := 0;
  p := lists[l].head;
  while p != NIL & n <= PRT_ENTRIES do
    n := n + 1;
    if n <= PRT_ENTRIES then
      p := prt[p].next;
    end;
  end;
  return n;
end;

function on_lists(i : prt_t) : 0..LINES + 2;
var
  n     : 0..LINES + 2;
  p     : pointer_t;
  steps : 0..PRT_ENTRIES;
begin
  n := 0;
  for l : list_t do
    p := lists[l].head;
    steps := 0;
    while p != NIL & steps < PRT_ENTRIES do
      if p = i then n := n + 1; end;
      p := prt[p].next;
      steps := steps + 1;
    end;
  end;
  return n;
end;

invariant "pending table: free list and lists cover every entry once"
  forall i : prt_t do
    (prt[i].used -> on_lists(i) = 1) & (!prt[i].used -> on_lists(i) = 0)
  end
  & forall l : list_t do list_length(l) <= PRT_ENTRIES end;

function entries_used() : 0..BLT_ENTRIES + LINES + 1;
var
  n : 0..BLT_ENTRIES + LINES + 1;
begin
  n := 0;
  for l : line_t do
    if blt[l].phase != FREE then n := n + 1; end;
  end;
  if recovery.hold then n := n + 1; end;
  if block.phase = DRAINING then n := n + 1; end;
  return n;
end;

invariant "busy-line table: free count matches the entries"
  free + entries_used() = BLT_ENTRIES;

invariant "busy-line table: a spare entry for every request before DECIDE"
  free >= spares_held();

invariant "no request stranded on a free entry"
  forall l : line_t do list_busy(l) -> blt[l].phase != FREE end
  & (list_busy(HOLD) -> set_held())
  & (list_busy(SAVED) -> recovery.hold & recovery.phase = DRAIN);

liveness "every request granted"
  !CHECK_LIVENESS
  | !input.valid & !match.valid & !read.valid & !check.valid & !decide.valid
  & staging.count = 0 & recovery.phase = IDLE
  & forall i : prt_t do !prt[i].used end
  & forall l : line_t do blt[l].phase = FREE end;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "two new lines in flight"
  CHECK_LIVENESS | holds_request(read) & holds_request(decide)
  & read.request.line != decide.request.line;

cover "read collides with a write"
  CHECK_LIVENESS | check.valid & exists w : way_t do check.view[w].unknown end;

cover "victim back-invalidation"
  CHECK_LIVENESS | exists l : line_t do blt[l].phase = VICTIM end;

cover "miss waits for a way"
  CHECK_LIVENESS | exists l : line_t do blt[l].phase = WAIT_WAY end;

cover "replay of a queued request"
  CHECK_LIVENESS | match.valid & match.op = REPLAY;

cover "set hold with a line in flight"
  CHECK_LIVENESS | recovery.phase = DRAIN
  & exists l : line_t do blt[l].phase = WAIT_ACK | blt[l].phase = GRANT_QUEUED | blt[l].phase = VICTIM end;

cover "release queued behind a busy line"
  CHECK_LIVENESS | recovery.phase = RELEASING & exists l : line_t do lists[l].head != NIL end;

cover "pending table full"
  CHECK_LIVENESS | prt_free() = 0;

cover "busy-line table at its admission limit"
  CHECK_LIVENESS | free = spares_held() + 1;

cover "read waits with the set closed and a later request held"
  CHECK_LIVENESS | set_closed() & exists i : prt_t do prt[i].used & prt[i].request.late end;

cover "block hold drains its list"
  CHECK_LIVENESS | block.phase = DRAINING & list_busy(HOLD);

cover "draining block hold closed again"
  CHECK_LIVENESS | set_closed() & block.phase = DRAINING;

cover "releasing recovery hold closed"
  CHECK_LIVENESS | set_closed() & recovery.phase = RELEASING;

cover "block list kept behind a recovery"
  CHECK_LIVENESS | list_busy(SAVED);
