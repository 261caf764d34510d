-- Admission into one lane's pass loop, one rule firing per clock cycle

const
  STAGES: 6;
  QUEUE_DEPTH: 1;
  RESULT_CREDITS: 1;
  PARK_BEATS: 4;
  WAIT_LIMIT: 12;

  -- seeded bugs, set one at a time by run.sh
  BUG_ENTRY_FIRST: false;
  BUG_BYPASS_KEEPS_CREDIT: false;

type
  stage_t: 0..STAGES-1;
  slot_t: enum { EMPTY, PASS1, PASS2, PASS3 };
  held_t: enum { HELD_NONE, HELD_PASS1, HELD_PASS2, HELD_PASS3 };
  receiver_t: enum { RX_EMPTY, RX_NODE_WRITE, RX_PASS2, RX_PASS3, RX_STALE };
  top_action_t: enum { TOP_IDLE, TOP_NODE_WRITE, TOP_REINJECT, TOP_STALE, TOP_FINISH };

var
  -- lane
  slot: array [stage_t] of slot_t;
  queue: 0..QUEUE_DEPTH;
  receiver: receiver_t;
  sender_beats: 0..PARK_BEATS;
  sender_pass: held_t;
  park_credit: 0..1;
  result_credit: 0..RESULT_CREDITS;

  -- top side
  entry_credit: 0..QUEUE_DEPTH;
  reinj_credit: 0..1;
  park_receiver: held_t;
  parked: held_t;
  write_pending: boolean;

  -- ghost state for the checks
  population: 0..QUEUE_DEPTH + STAGES + 4;
  receiver_wait: 0..WAIT_LIMIT;

function slot_of(h: held_t): slot_t;
begin
  switch h
  case HELD_PASS1: return PASS1;
  case HELD_PASS2: return PASS2;
  case HELD_PASS3: return PASS3;
  else return EMPTY;
  endswitch;
end;

function held_of(s: slot_t): held_t;
begin
  switch s
  case PASS1: return HELD_PASS1;
  case PASS2: return HELD_PASS2;
  case PASS3: return HELD_PASS3;
  else return HELD_NONE;
  endswitch;
end;

function counted(): 0..QUEUE_DEPTH + STAGES + 4;
var n: 0..QUEUE_DEPTH + STAGES + 4;
begin
  n := queue;
  for i: stage_t do
    if slot[i] != EMPTY then n := n + 1; endif;
  end;
  if receiver = RX_PASS2 | receiver = RX_PASS3 | receiver = RX_STALE then n := n + 1; endif;
  if sender_beats > 0 then n := n + 1; endif;
  if park_receiver != HELD_NONE then n := n + 1; endif;
  if parked != HELD_NONE then n := n + 1; endif;
  return n;
end;

startstate begin
  for i: stage_t do
    slot[i] := EMPTY;
  end;
  queue := 0;
  receiver := RX_EMPTY;
  sender_beats := 0;
  sender_pass := HELD_NONE;
  park_credit := 1;
  result_credit := RESULT_CREDITS;
  entry_credit := QUEUE_DEPTH;
  reinj_credit := 1;
  park_receiver := HELD_NONE;
  parked := HELD_NONE;
  write_pending := false;
  population := 0;
  receiver_wait := 0;
end;

-- One clock edge. The rule parameters are what the rest of the chip and the
-- node decision do in this cycle.
ruleset decided: boolean; send_entry: boolean; park_back: boolean;
        result_back: boolean; top: top_action_t do
  rule "clock"
    (send_entry -> entry_credit > 0)
    & (park_back -> (park_receiver != HELD_NONE & parked = HELD_NONE))
    & (result_back -> result_credit < RESULT_CREDITS)
    & (top = TOP_NODE_WRITE -> (reinj_credit = 1 & !write_pending))
    & (top = TOP_REINJECT -> (reinj_credit = 1 & (parked = HELD_PASS1 | parked = HELD_PASS2)))
    & (top = TOP_STALE -> (reinj_credit = 1 & parked != HELD_NONE))
    & (top = TOP_FINISH -> parked != HELD_NONE)
    & (slot[STAGES-1] = EMPTY -> decided)
  ==>
  var moving: slot_t;
  var admitted: slot_t;
  var credit_blocked: boolean;
  var receiver_taken: boolean;
  var bypass: boolean;
  begin
    credit_blocked := false;
    receiver_taken := false;

    -- exit decision at P5
    moving := EMPTY;
    switch slot[STAGES-1]
    case EMPTY:
      moving := EMPTY;
    case PASS1, PASS2:
      if decided then
        moving := (slot[STAGES-1] = PASS1) ? PASS2 : PASS3;
      endif;
    case PASS3:
      if decided then
        if result_credit > 0 then
          result_credit := result_credit - 1;
          population := population - 1;
          moving := EMPTY;
        else
          moving := PASS3;
          credit_blocked := true;
        endif;
      endif;
    endswitch;
    if slot[STAGES-1] != EMPTY & !decided then
      if park_credit = 1 & sender_beats = 0 then
        park_credit := 0;
        sender_beats := PARK_BEATS;
        sender_pass := held_of(slot[STAGES-1]);
        moving := EMPTY;
      else
        moving := slot[STAGES-1];
        credit_blocked := park_credit = 0;
      endif;
    endif;

    -- admission at P0: loop, node write, re-injection, entry queue
    bypass := false;
    if moving != EMPTY then
      admitted := moving;
    elsif BUG_ENTRY_FIRST & queue > 0 then
      admitted := PASS1;
      queue := queue - 1;
      entry_credit := entry_credit + 1;
    elsif receiver = RX_NODE_WRITE then
      admitted := EMPTY;
      write_pending := false;
      receiver_taken := true;
    elsif receiver != RX_EMPTY then
      switch receiver
      case RX_PASS2: admitted := PASS2;
      case RX_PASS3: admitted := PASS3;
      else admitted := PASS1;
      endswitch;
      receiver_taken := true;
    elsif queue > 0 then
      admitted := PASS1;
      queue := queue - 1;
      assert entry_credit < QUEUE_DEPTH "entry credit above its start";
      entry_credit := entry_credit + 1;
    elsif send_entry then
      admitted := PASS1;
      bypass := true;
    else
      admitted := EMPTY;
    endif;

    if receiver_taken then
      receiver := RX_EMPTY;
      assert reinj_credit = 0 "re-injection credit above its start";
      reinj_credit := 1;
      receiver_wait := 0;
    elsif receiver != RX_EMPTY & !credit_blocked then
      assert receiver_wait < WAIT_LIMIT "receiver waited too long for a slot";
      receiver_wait := receiver_wait + 1;
    endif;

    -- loop advances
    for i := STAGES-1 to 1 by -1 do
      slot[i] := slot[i-1];
    end;
    slot[0] := admitted;

    -- park sender
    if sender_beats > 0 then
      sender_beats := sender_beats - 1;
      if sender_beats = 0 then
        assert park_receiver = HELD_NONE "park receiver overrun";
        park_receiver := sender_pass;
        sender_pass := HELD_NONE;
      endif;
    endif;

    -- entry bus
    if send_entry then
      entry_credit := entry_credit - 1;
      population := population + 1;
      if bypass then
        if !BUG_BYPASS_KEEPS_CREDIT then
          entry_credit := entry_credit + 1;
        endif;
      else
        assert queue < QUEUE_DEPTH "entry queue overrun";
        queue := queue + 1;
      endif;
    endif;

    -- top: park buffer, resolve, result queue
    if park_back then
      parked := park_receiver;
      park_receiver := HELD_NONE;
      assert park_credit = 0 "park credit above its start";
      park_credit := 1;
    endif;

    if result_back then
      result_credit := result_credit + 1;
    endif;

    switch top
    case TOP_NODE_WRITE:
      assert receiver = RX_EMPTY "re-injection receiver overrun";
      receiver := RX_NODE_WRITE;
      reinj_credit := 0;
      write_pending := true;
    case TOP_REINJECT:
      assert receiver = RX_EMPTY "re-injection receiver overrun";
      receiver := (parked = HELD_PASS1) ? RX_PASS2 : RX_PASS3;
      reinj_credit := 0;
      parked := HELD_NONE;
    case TOP_STALE:
      assert receiver = RX_EMPTY "re-injection receiver overrun";
      receiver := RX_STALE;
      reinj_credit := 0;
      parked := HELD_NONE;
    case TOP_FINISH:
      parked := HELD_NONE;
      population := population - 1;
    else
    endswitch;
  end;
end;

-- checks

invariant "no query lost or duplicated"
  population = counted();

invariant "entry credit"
  entry_credit + queue = QUEUE_DEPTH;

-- The sender is never busy while the park credit is held, because the
-- top frees its receiver only after the last beat.
invariant "park sender idle when the credit is back"
  park_credit = 1 -> sender_beats = 0;

invariant "park credit"
  park_credit + (sender_beats > 0 ? 1 : 0) + (park_receiver != HELD_NONE ? 1 : 0) = 1;

invariant "re-injection credit"
  reinj_credit + (receiver != RX_EMPTY ? 1 : 0) = 1;

liveness "every query leaves and the receiver empties"
  population = 0 & receiver = RX_EMPTY & !write_pending;
