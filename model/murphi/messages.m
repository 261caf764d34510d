-- Park, fetch, re-injection and reorder messages of bikaner_idx

const
  LANES: 2;
  ENTRIES: 2;
  IDS: 2;
  SEQS: 3;
  BEATS: 1;
  LOOP_SLOTS: 1;
  NODE_WRITES: 1;

  -- seeded bugs, set one at a time by run.sh
  BUG_ORPHAN_REUSE: false;
  BUG_EARLY_RESERVATION: false;
  BUG_COUNT_AT_DONE: false;
  BUG_FIRST_FETCH_FIRST: false;
  BUG_MARK_KEPT: false;
  BUG_HELD_CHOICE: false;

type
  lane_t: scalarset(LANES);
  entry_t: scalarset(ENTRIES);
  id_t: scalarset(IDS);
  seq_t: 0..SEQS-1;
  slot_t: scalarset(LOOP_SLOTS);
  place_t: 0..ENTRIES-1;
  beat_t: 1..BEATS;

  -- pass 1 stands for every pass that re-injects, pass 2 for the third
  pass_t: 1..2;

  -- a core reset re-sends a commit, so a lane can see one write more
  count_t: 0..NODE_WRITES+1;

  query_t: record
    valid: boolean;
    seq: seq_t;
    pass: pass_t;
    restarted: boolean;
    count: count_t;
    reinjected: boolean;
  end;

  owner_t: record
    epoch: 0..1;
    seq: seq_t;
    pass: pass_t;
    restarted: boolean;
  end;

  park_entry_t: record
    state: enum { ENTRY_FREE, ENTRY_QUEUED, ENTRY_FETCHING };
    lane: lane_t;
    query: query_t;
    id: id_t;
  end;

  -- entry numbers in write order, oldest at place 0
  order_t: record
    count: 0..ENTRIES;
    entry: array [place_t] of entry_t;
  end;

  id_state_t: enum { ID_FREE, ID_BUSY, ID_ORPHANED };

  id_row_t: record
    state: id_state_t;
    entry: entry_t;
    failed: boolean;
  end;

  burst_t: record
    busy: boolean;
    beats_left: beat_t;
    owner: owner_t;
  end;

  reinj_t: record
    kind: enum { REINJ_NONE, REINJ_QUERY, REINJ_NODE_WRITE };
    query: query_t;
    stale_last: boolean;
  end;

  final_t: record
    valid: boolean;
    lane: lane_t;
    seq: seq_t;
    restarted: boolean;
  end;

  fate_t: enum { FATE_FREE, FATE_LIVE, FATE_DONE };

var
  -- query_in
  next_seq: seq_t;
  in_use: 0..SEQS;
  reservations: 0..ENTRIES;
  entry_credit: array [lane_t] of 0..1;

  -- lanes
  entry_queue: array [lane_t] of query_t;
  loop: array [lane_t] of array [slot_t] of query_t;
  lane_count: array [lane_t] of count_t;
  park_credit: array [lane_t] of 0..1;
  leaf_credit: array [lane_t] of 0..1;
  reinj_receiver: array [lane_t] of reinj_t;

  -- park
  park_receiver: array [lane_t] of query_t;
  park: array [entry_t] of park_entry_t;
  refetch: array [seq_t] of boolean;
  refetch_queue: order_t;
  first_queue: order_t;

  -- fetch and the memory behind it
  ar_valid: boolean;
  ar_id: id_t;
  ar_owner: owner_t;
  id_table: array [id_t] of id_row_t;
  memory: array [id_t] of burst_t;

  -- registered choice, in the held-choice copy only
  offer_valid: boolean;
  offer: entry_t;

  -- resolve
  reinj_credit: array [lane_t] of 0..1;
  write_done: array [lane_t] of boolean;
  top_count: array [lane_t] of count_t;
  fin: final_t;

  -- reorder
  result_queue: array [lane_t] of final_t;
  filled: array [seq_t] of boolean;
  head_seq: seq_t;
  commit_hold: array [lane_t] of 0..2;

  -- node commit
  commit_state: enum { COMMIT_IDLE, COMMIT_PENDING, COMMIT_SENT };
  commit_lane: lane_t;
  commits_left: 0..NODE_WRITES;

  -- core reset, at most one
  reset_state: enum { RESET_BEFORE, RESET_ACTIVE, RESET_AFTER };
  epoch: 0..1;

  -- ghost state for the checks
  fate: array [seq_t] of fate_t;
  admitted: array [seq_t] of seq_t;
  admitted_count: 0..SEQS;

-- helpers

function next_of(s: seq_t): seq_t;
begin
  if s = SEQS - 1 then return 0; else return s + 1; endif;
end;

function owner_of(q: query_t): owner_t;
var o: owner_t;
begin
  o.epoch := epoch;
  o.seq := q.seq;
  o.pass := q.pass;
  o.restarted := q.restarted;
  return o;
end;

function out_of_reset(): boolean;
begin
  return reset_state != RESET_ACTIVE;
end;

procedure clear_query(var q: query_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_final(var f: final_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_reinj(var r: reinj_t);
begin
  undefine r;
  r.kind := REINJ_NONE;
end;

procedure clear_entry(var p: park_entry_t);
begin
  undefine p;
  p.state := ENTRY_FREE;
end;

procedure clear_order(var o: order_t);
begin
  undefine o;
  o.count := 0;
end;

procedure push(var o: order_t; e: entry_t);
begin
  o.entry[o.count] := e;
  o.count := o.count + 1;
end;

procedure pop(var o: order_t);
begin
  for p: place_t do
    if p + 1 < o.count then
      o.entry[p] := o.entry[p + 1];
    endif;
  end;
  o.count := o.count - 1;
  undefine o.entry[o.count];
end;

function occurrences(o: order_t; e: entry_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for p: place_t do
    if p < o.count then
      if o.entry[p] = e then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- The bit of a query whose result is formed is set as if the query had been
-- re-injected. It is next read after the hand-out clears it, so its value is
-- of no account, and a fixed one keeps it out of the state.
procedure result_formed(s: seq_t);
begin
  refetch[s] := true;
end;

procedure clear_core();
begin
  next_seq := 0;
  in_use := 0;
  reservations := ENTRIES;
  head_seq := 0;
  admitted_count := 0;
  undefine admitted;
  for l: lane_t do
    entry_credit[l] := 1;
    clear_query(entry_queue[l]);
    for k: slot_t do
      clear_query(loop[l][k]);
    end;
    lane_count[l] := 0;
    park_credit[l] := 1;
    leaf_credit[l] := 1;
    clear_reinj(reinj_receiver[l]);
    clear_query(park_receiver[l]);
    reinj_credit[l] := 1;
    write_done[l] := false;
    top_count[l] := 0;
    clear_final(result_queue[l]);
    commit_hold[l] := 0;
  end;
  for e: entry_t do
    clear_entry(park[e]);
  end;
  clear_order(refetch_queue);
  clear_order(first_queue);
  offer_valid := false;
  undefine offer;
  clear_final(fin);
  for s: seq_t do
    refetch[s] := false;
    filled[s] := false;
    fate[s] := FATE_FREE;
  end;
end;

-- The reorder buffer takes a final result. It frees the park reservation
-- and, for a restarted query, lowers the lane's commit hold.
procedure write_result(l: lane_t; s: seq_t; restarted: boolean);
begin
  assert fate[s] = FATE_LIVE "result for a query that is not in flight";
  assert !filled[s] "second result for one query";
  filled[s] := true;
  fate[s] := FATE_DONE;
  if !BUG_EARLY_RESERVATION then
    reservations := reservations + 1;
  endif;
  if restarted then
    assert commit_hold[l] > 0 "commit hold below zero";
    commit_hold[l] := commit_hold[l] - 1;
  endif;
end;

-- The reset may come in the first cycle, so the states after it hold a
-- copy of every run without one, and no deadlock can hide behind it.
startstate begin
  clear_core();
  ar_valid := false;
  undefine ar_id;
  undefine ar_owner;
  for i: id_t do
    undefine id_table[i];
    id_table[i].state := ID_FREE;
    undefine memory[i];
    memory[i].busy := false;
  end;
  commit_state := COMMIT_IDLE;
  undefine commit_lane;
  commits_left := NODE_WRITES;
  reset_state := RESET_BEFORE;
  epoch := 0;
end;

-- west port admission

ruleset l: lane_t do
  rule "admit query"
    out_of_reset() & in_use < SEQS & reservations > 0 & entry_credit[l] = 1
  ==>
  begin
    assert !entry_queue[l].valid "entry queue overrun";
    entry_queue[l].valid := true;
    entry_queue[l].seq := next_seq;
    entry_queue[l].pass := 1;
    entry_queue[l].restarted := false;
    entry_queue[l].reinjected := false;
    undefine entry_queue[l].count;
    entry_credit[l] := 0;
    reservations := reservations - 1;
    assert fate[next_seq] = FATE_FREE "sequence number reused while in flight";
    fate[next_seq] := FATE_LIVE;
    if !BUG_MARK_KEPT then
      refetch[next_seq] := false;
    endif;
    admitted[admitted_count] := next_seq;
    admitted_count := admitted_count + 1;
    in_use := in_use + 1;
    next_seq := next_of(next_seq);
  end;
end;

-- lane: loop admission and node visits

ruleset l: lane_t; k: slot_t do
  rule "lane takes entry"
    out_of_reset() & entry_queue[l].valid & !loop[l][k].valid
    & reinj_receiver[l].kind != REINJ_QUERY
  ==>
  begin
    loop[l][k] := entry_queue[l];
    clear_query(entry_queue[l]);
    entry_credit[l] := 1;
    if BUG_EARLY_RESERVATION then
      reservations := reservations + 1;
    endif;
  end;

  rule "lane takes re-injection"
    out_of_reset() & reinj_receiver[l].kind = REINJ_QUERY & !loop[l][k].valid
  ==>
  var q: query_t;
  begin
    q := reinj_receiver[l].query;
    if q.count != lane_count[l] then
      if !q.restarted then
        assert commit_hold[l] < 2 "commit hold overflow";
        commit_hold[l] := commit_hold[l] + 1;
      endif;
      q.pass := 1;
      q.restarted := true;
    else
      assert !reinj_receiver[l].stale_last "stale third pass not restarted by its lane";
    endif;
    undefine q.count;
    loop[l][k] := q;
    clear_reinj(reinj_receiver[l]);
    reinj_credit[l] := 1;
  end;

  rule "visit decided, next pass"
    out_of_reset() & loop[l][k].valid & loop[l][k].pass = 1
  ==>
  begin
    loop[l][k].pass := 2;
  end;

  rule "visit decided, result"
    out_of_reset() & loop[l][k].valid & loop[l][k].pass = 2 & leaf_credit[l] = 1
  ==>
  begin
    assert !result_queue[l].valid "result queue overrun";
    result_queue[l].valid := true;
    result_queue[l].lane := l;
    result_queue[l].seq := loop[l][k].seq;
    result_queue[l].restarted := loop[l][k].restarted;
    result_formed(loop[l][k].seq);
    leaf_credit[l] := 0;
    clear_query(loop[l][k]);
  end;

  rule "visit undecided, park"
    out_of_reset() & loop[l][k].valid & park_credit[l] = 1
  ==>
  begin
    assert !park_receiver[l].valid "park receiver overrun";
    park_receiver[l] := loop[l][k];
    park_receiver[l].count := lane_count[l];
    park_credit[l] := 0;
    clear_query(loop[l][k]);
  end;
end;

ruleset l: lane_t do
  rule "lane writes node"
    out_of_reset() & reinj_receiver[l].kind = REINJ_NODE_WRITE
  ==>
  begin
    assert lane_count[l] < NODE_WRITES + 1 "node-write count overflow";
    lane_count[l] := lane_count[l] + 1;
    clear_reinj(reinj_receiver[l]);
    reinj_credit[l] := 1;

    assert !write_done[l] "second node_write_done in flight";
    write_done[l] := true;
  end;

  rule "resolve sees node write done"
    out_of_reset() & write_done[l]
  ==>
  begin
    assert commit_state = COMMIT_SENT & commit_lane = l "node write done without a write";
    if BUG_COUNT_AT_DONE then
      top_count[l] := top_count[l] + 1;
    endif;
    write_done[l] := false;
    commit_state := COMMIT_IDLE;
    undefine commit_lane;
    commits_left := commits_left - 1;
  end;
end;

-- park receivers and fetch

ruleset l: lane_t do
  rule "park receiver writes entry"
    out_of_reset() & park_receiver[l].valid
  ==>
  var found: boolean;
  var target: entry_t;
  begin
    found := false;
    for e: entry_t do
      if !found & park[e].state = ENTRY_FREE then
        found := true;
        target := e;
      endif;
    end;
    assert found "park with no free entry";

    park[target].state := ENTRY_QUEUED;
    park[target].lane := l;
    park[target].query := park_receiver[l];
    undefine park[target].id;
    if refetch[park_receiver[l].seq] then
      push(refetch_queue, target);
    else
      push(first_queue, target);
    endif;

    clear_query(park_receiver[l]);
    park_credit[l] := 1;
  end;
end;

-- grant order: the oldest refetch, else the oldest first fetch
function choice(): entry_t;
begin
  if BUG_FIRST_FETCH_FIRST & first_queue.count > 0 then
    return first_queue.entry[0];
  endif;
  if refetch_queue.count > 0 then
    return refetch_queue.entry[0];
  endif;
  return first_queue.entry[0];
end;

function grant_ready(): boolean;
begin
  if BUG_HELD_CHOICE then
    return offer_valid;
  endif;
  return refetch_queue.count + first_queue.count > 0;
end;

-- The class is checked against the queries themselves, not the queues.
procedure check_grant(e: entry_t);
var first_waits: boolean;
begin
  first_waits := false;
  for x: entry_t do
    if x != e & park[x].state = ENTRY_QUEUED then
      assert park[e].query.reinjected | !park[x].query.reinjected
        "first fetch granted while a refetch is queued";
      first_waits := first_waits | !park[x].query.reinjected;
    endif;
  end;
  cover "refetch granted while a first fetch waits" park[e].query.reinjected & first_waits;
end;

-- Only the held-choice copy keeps its choice until the grant. The built
-- choice is made again every cycle, which here is at the grant itself.
rule "fetch holds its choice"
  BUG_HELD_CHOICE & out_of_reset() & !offer_valid & refetch_queue.count + first_queue.count > 0
==>
begin
  offer_valid := true;
  offer := choice();
end;

ruleset i: id_t do
  rule "fetch issues request"
    out_of_reset() & grant_ready() & !ar_valid & id_table[i].state = ID_FREE
  ==>
  var e: entry_t;
  begin
    if BUG_HELD_CHOICE then
      e := offer;
      offer_valid := false;
      undefine offer;
    else
      e := choice();
    endif;
    check_grant(e);
    if refetch_queue.count > 0 & refetch_queue.entry[0] = e then
      pop(refetch_queue);
    else
      assert first_queue.count > 0 & first_queue.entry[0] = e "grant of an entry at no queue head";
      pop(first_queue);
    endif;

    ar_valid := true;
    ar_id := i;
    ar_owner := owner_of(park[e].query);
    id_table[i].state := ID_BUSY;
    id_table[i].entry := e;
    id_table[i].failed := false;
    park[e].state := ENTRY_FETCHING;
    park[e].id := i;
  end;
end;

-- A slave may hold arready low, so it takes a new request on an ID only
-- once the previous burst on that ID has gone.
rule "memory takes request"
  ar_valid & !memory[ar_id].busy
==>
begin
  memory[ar_id].busy := true;
  memory[ar_id].beats_left := BEATS;
  memory[ar_id].owner := ar_owner;
  ar_valid := false;
  undefine ar_id;
  undefine ar_owner;
end;

-- fetch_rready stays low while resolve has nowhere to put the outcome of a
-- last beat
function can_take_beat(i: id_t; bad: boolean): boolean;
var e: entry_t;
begin
  if memory[i].beats_left > 1 | id_table[i].state != ID_BUSY then
    return true;
  endif;
  e := id_table[i].entry;
  if bad | id_table[i].failed
     | (park[e].query.pass = 2 & park[e].query.count = top_count[park[e].lane]) then
    return !fin.valid;
  endif;
  return reinj_credit[park[e].lane] = 1;
end;

ruleset i: id_t; bad: boolean do
  rule "fetch takes beat"
    out_of_reset() & memory[i].busy & can_take_beat(i, bad)
  ==>
  var e: entry_t;
  var l: lane_t;
  var q: query_t;
  var last: boolean;
  begin
    last := memory[i].beats_left = 1;
    switch id_table[i].state
    case ID_FREE:
      error "response on an ID with no request";

    case ID_ORPHANED:
      if last then
        undefine id_table[i];
        id_table[i].state := ID_FREE;
      endif;

    case ID_BUSY:
      e := id_table[i].entry;
      assert park[e].state = ENTRY_FETCHING & park[e].id = i "response for an entry not fetching";
      assert memory[i].owner = owner_of(park[e].query) "response taken for another query";
      id_table[i].failed := id_table[i].failed | bad;
      if last then
        l := park[e].lane;
        q := park[e].query;
        if id_table[i].failed | (q.pass = 2 & q.count = top_count[l]) then
          assert id_table[i].failed | q.count = lane_count[l] "third pass resolved on an overwritten node";
          assert !fin.valid "final result register overrun";
          fin.valid := true;
          fin.lane := l;
          fin.seq := q.seq;
          fin.restarted := q.restarted;
          result_formed(q.seq);
        else
          assert reinj_credit[l] = 1 & reinj_receiver[l].kind = REINJ_NONE "re-injection receiver overrun";
          reinj_receiver[l].kind := REINJ_QUERY;
          reinj_receiver[l].stale_last := q.pass = 2;
          reinj_receiver[l].query := q;
          reinj_receiver[l].query.pass := 2;
          reinj_receiver[l].query.reinjected := true;
          reinj_credit[l] := 0;
          refetch[q.seq] := true;
        endif;
        clear_entry(park[e]);
        undefine id_table[i];
        id_table[i].state := ID_FREE;
      endif;
    endswitch;

    if last then
      undefine memory[i];
      memory[i].busy := false;
    else
      memory[i].beats_left := memory[i].beats_left - 1;
    endif;
  end;
end;

-- reorder buffer and east port

rule "reorder takes resolve result"
  out_of_reset() & fin.valid
==>
begin
  write_result(fin.lane, fin.seq, fin.restarted);
  clear_final(fin);
end;

ruleset l: lane_t do
  rule "reorder takes lane result"
    out_of_reset() & result_queue[l].valid
  ==>
  begin
    write_result(l, result_queue[l].seq, result_queue[l].restarted);
    clear_final(result_queue[l]);
    leaf_credit[l] := 1;
  end;
end;

rule "east handshake"
  out_of_reset() & in_use > 0 & filled[head_seq]
==>
begin
  assert admitted_count > 0 & admitted[0] = head_seq "result out of admission order";
  assert fate[head_seq] = FATE_DONE "result leaves before it is final";
  for k: 0..SEQS-2 do
    if k + 1 < admitted_count then
      admitted[k] := admitted[k+1];
    else
      undefine admitted[k];
    endif;
  end;
  undefine admitted[SEQS-1];
  admitted_count := admitted_count - 1;
  filled[head_seq] := false;
  fate[head_seq] := FATE_FREE;
  head_seq := next_of(head_seq);
  in_use := in_use - 1;
end;

-- node commit from the register side

ruleset l: lane_t do
  rule "host commits node"
    commit_state = COMMIT_IDLE & commits_left > 0
  ==>
  begin
    commit_state := COMMIT_PENDING;
    commit_lane := l;
  end;
end;

rule "resolve sends node write"
  out_of_reset() & commit_state = COMMIT_PENDING & commit_hold[commit_lane] = 0
  & reinj_credit[commit_lane] = 1
==>
begin
  assert reinj_receiver[commit_lane].kind = REINJ_NONE "re-injection receiver overrun";
  reinj_receiver[commit_lane].kind := REINJ_NODE_WRITE;
  undefine reinj_receiver[commit_lane].query;
  undefine reinj_receiver[commit_lane].stale_last;
  reinj_credit[commit_lane] := 0;
  if !BUG_COUNT_AT_DONE then
    top_count[commit_lane] := top_count[commit_lane] + 1;
  endif;
  commit_state := COMMIT_SENT;
end;

-- core reset

rule "core reset asserted"
  reset_state = RESET_BEFORE
==>
begin
  reset_state := RESET_ACTIVE;
  epoch := 1;
  clear_core();
  for i: id_t do
    if id_table[i].state = ID_BUSY then
      if BUG_ORPHAN_REUSE then
        undefine id_table[i];
        id_table[i].state := ID_FREE;
      else
        id_table[i].state := ID_ORPHANED;
        undefine id_table[i].entry;
        undefine id_table[i].failed;
      endif;
    endif;
  end;

  -- the write is sent to the lane again after the release
  if commit_state = COMMIT_SENT then
    commit_state := COMMIT_PENDING;
  endif;
end;

rule "core reset released"
  reset_state = RESET_ACTIVE
==>
begin
  reset_state := RESET_AFTER;
end;

-- checks

invariant "entry credit"
  forall l: lane_t do
    entry_credit[l] + (entry_queue[l].valid ? 1 : 0) = 1
  end;

invariant "park credit"
  forall l: lane_t do
    park_credit[l] + (park_receiver[l].valid ? 1 : 0) = 1
  end;

invariant "re-injection credit"
  forall l: lane_t do
    reinj_credit[l] + (reinj_receiver[l].kind != REINJ_NONE ? 1 : 0) = 1
  end;

invariant "result credit"
  forall l: lane_t do
    leaf_credit[l] + (result_queue[l].valid ? 1 : 0) = 1
  end;

invariant "one fetch per busy ID"
  forall i: id_t do
    id_table[i].state = ID_BUSY ->
      (park[id_table[i].entry].state = ENTRY_FETCHING & park[id_table[i].entry].id = i)
  end;

function refetch_bit_agrees(q: query_t): boolean;
begin
  return refetch[q.seq] = q.reinjected;
end;

invariant "refetch bit marks the re-injected queries"
  (forall l: lane_t do
    (entry_queue[l].valid -> refetch_bit_agrees(entry_queue[l]))
    & (forall k: slot_t do loop[l][k].valid -> refetch_bit_agrees(loop[l][k]) end)
    & (reinj_receiver[l].kind = REINJ_QUERY -> refetch_bit_agrees(reinj_receiver[l].query))
    & (park_receiver[l].valid -> refetch_bit_agrees(park_receiver[l]))
  end)
  & (forall e: entry_t do
    park[e].state != ENTRY_FREE -> refetch_bit_agrees(park[e].query)
  end);

invariant "queued entries wait once, in the queue of their class"
  forall e: entry_t do
    occurrences(refetch_queue, e) + occurrences(first_queue, e)
      = (park[e].state = ENTRY_QUEUED ? 1 : 0)
    & (occurrences(refetch_queue, e) > 0 -> park[e].query.reinjected)
    & (occurrences(first_queue, e) > 0 -> !park[e].query.reinjected)
  end;

function restarted_in_flight(l: lane_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: slot_t do
    if loop[l][k].valid & loop[l][k].restarted then n := n + 1; endif;
  end;
  if reinj_receiver[l].kind = REINJ_QUERY & reinj_receiver[l].query.restarted then n := n + 1; endif;
  if park_receiver[l].valid & park_receiver[l].restarted then n := n + 1; endif;
  for e: entry_t do
    if park[e].state != ENTRY_FREE & park[e].lane = l & park[e].query.restarted then n := n + 1; endif;
  end;
  if fin.valid & fin.lane = l & fin.restarted then n := n + 1; endif;
  if result_queue[l].valid & result_queue[l].restarted then n := n + 1; endif;
  return n;
end;

invariant "commit hold counts restarted queries"
  forall l: lane_t do
    commit_hold[l] = restarted_in_flight(l)
  end;

liveness "every query and every fetch drains"
  in_use = 0 & commit_state = COMMIT_IDLE & commits_left = 0 & !ar_valid
  & (forall i: id_t do id_table[i].state = ID_FREE & !memory[i].busy end)
  & reset_state = RESET_AFTER;
