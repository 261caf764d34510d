-- Packed reorder buffer of idx_reorder, read one cycle ahead, one rule firing per clock edge

const
  ROWS: 2;
  SLOTS: 3;
  SEQS: ROWS * SLOTS;
  SOURCES: 3;
  RESOLVE_DEPTH: 1;
  LANE_DEPTH: 2;
  WAIT_LIMIT: 4;

  -- Each field holds the sequence number of the result whose bits it has, or one of these.
  OLD: SEQS;
  UNKNOWN: SEQS + 1;

  -- no source, no delivery
  NONE: SEQS;

  -- seeded bugs, set one at a time by run.sh
  BUG_SLOT1_ONE_BANK: false;
  BUG_WRITE_NEXT_HEAD: false;
  BUG_WRITE_READ_ROW: false;
  BUG_NO_MASK: false;

type
  seq_t: 0..SEQS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  place_t: 0..1;
  choice_t: 0..SEQS;
  field_t: 0..SEQS+1;

  -- source 0 is the resolve unit's queue, 1 and 2 are lanes 0 and 1
  source_t: 0..SOURCES-1;

  -- bank 0: low = slot 0 (bits 39:0), high = slot 1 bits 39:16 (63:40)
  -- bank 1: low = slot 2 (bits 39:0), high = slot 1 bits 15:0 (63:48)
  word_t: record
    low: field_t;
    high: field_t;
  end;

var
  -- query-in
  next_seq: seq_t;
  seq_credit: 0..SEQS;
  pending: array [seq_t] of boolean;

  -- result queues
  queue: array [source_t] of array [place_t] of seq_t;
  count: array [source_t] of 0..2;
  credit: array [source_t] of 0..2;

  -- buffer
  bank: array [bank_t] of array [row_t] of word_t;
  valid: array [seq_t] of boolean;
  rdata: array [bank_t] of word_t;
  read_ok: boolean;
  head: seq_t;

  -- east port
  out_valid: boolean;
  out_seq: seq_t;
  skid_valid: boolean;
  skid_seq: seq_t;

  -- ghost: cycles that each queue head could have been written and was not
  waited: array [source_t] of 0..WAIT_LIMIT;

-- helpers

function next_of(s: seq_t): seq_t;
begin
  if s = SEQS - 1 then return 0; else return s + 1; endif;
end;

function row_of(s: seq_t): row_t;
begin
  return s / SLOTS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function depth(s: source_t): 0..2;
begin
  if s = 0 then return RESOLVE_DEPTH; else return LANE_DEPTH; endif;
end;

function uses_bank(s: seq_t; b: bank_t): boolean;
begin
  switch slot_of(s)
  case 0: return b = 0;
  case 2: return b = 1;
  else return b = 0 | !BUG_SLOT1_ONE_BANK;
  endswitch;
end;

function one_bank(s: seq_t): boolean;
begin
  return !(uses_bank(s, 0) & uses_bank(s, 1));
end;

-- slot 1 lies in the high field of both words
function in_high(s: seq_t): boolean;
begin
  return slot_of(s) = 1;
end;

function deliverable(s: source_t; d: choice_t): boolean;
begin
  return d = NONE | (pending[d] & credit[s] > 0);
end;

function oldest(): seq_t;
begin
  return (next_seq + seq_credit) % SEQS;
end;

function places_of(s: seq_t): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  if pending[s] then n := n + 1; endif;
  for q: source_t do
    for p: place_t do
      if p < count[q] & queue[q][p] = s then n := n + 1; endif;
    end;
  end;
  if valid[s] then n := n + 1; endif;
  if out_valid & out_seq = s then n := n + 1; endif;
  if skid_valid & skid_seq = s then n := n + 1; endif;
  return n;
end;

function in_flight(): 0..SEQS * SEQS;
var n: 0..SEQS * SEQS;
begin
  n := 0;
  for s: seq_t do
    n := n + places_of(s);
  end;
  return n;
end;

function admitted(s: seq_t): boolean;
begin
  return (s + SEQS - oldest()) % SEQS < SEQS - seq_credit;
end;

startstate begin
  next_seq := 0;
  seq_credit := SEQS;
  for s: seq_t do
    pending[s] := false;
    valid[s] := false;
  end;
  for q: source_t do
    undefine queue[q];
    count[q] := 0;
    credit[q] := depth(q);
    waited[q] := 0;
  end;
  for b: bank_t do
    for r: row_t do
      bank[b][r].low := OLD;
      bank[b][r].high := OLD;
    end;
    rdata[b].low := UNKNOWN;
    rdata[b].high := UNKNOWN;
  end;
  read_ok := false;
  head := 0;
  out_valid := false;
  undefine out_seq;
  skid_valid := false;
  undefine skid_seq;
end;

-- One clock edge. The parameters are what the rest of the chip does in this cycle: the
-- query-in unit admits a query, the sink raises result_ready, and each source delivers one
-- pending result into its queue against its credit.
ruleset admit: boolean; ready: boolean; d0: choice_t; d1: choice_t; d2: choice_t do
  rule "clock"
    (admit -> seq_credit > 0)
    & (ready -> out_valid)
    & deliverable(0, d0) & deliverable(1, d1) & deliverable(2, d2)
    & (d0 = NONE | (d0 != d1 & d0 != d2))
    & (d1 = NONE | d1 != d2)
  ==>
  var next_head: seq_t;
  var bypass: choice_t;
  var push: boolean;
  var from_buffer: boolean;
  var push_seq: seq_t;
  var read: boolean;
  var eligible: array [source_t] of boolean;
  var written: array [source_t] of boolean;
  var busy: array [bank_t] of boolean;
  var first: choice_t;
  var second: choice_t;
  var e: seq_t;
  var r: row_t;
  var read_row: row_t;
  var taken: array [source_t] of boolean;
  var handshake: boolean;
  var load: boolean;
  var arriving: array [source_t] of choice_t;
  begin
    arriving[0] := d0;
    arriving[1] := d1;
    arriving[2] := d2;

    -- head bypass
    bypass := NONE;
    for q: source_t do
      if count[q] > 0 & queue[q][0] = head then
        assert bypass = NONE "two queue heads hold the head";
        bypass := q;
      endif;
    end;
    assert !(valid[head] & bypass != NONE) "head both stored and queued";
    assert !(read_ok & !valid[head]) "read data for a head that is not stored";
    cover "head queued behind another result"
      exists q: source_t do count[q] = 2 & queue[q][1] = head end;

    from_buffer := !skid_valid & read_ok;
    push := !skid_valid & (read_ok | bypass != NONE);
    assert skid_valid | push | !(valid[head] | bypass != NONE)
      "head held back with its result available";

    if from_buffer then
      switch slot_of(head)
      case 0:
        assert rdata[0].low != UNKNOWN "head read unknown bits";
        assert rdata[0].low = head "head read bits of another result";
      case 2:
        assert rdata[1].low != UNKNOWN "head read unknown bits";
        assert rdata[1].low = head "head read bits of another result";
      else
        assert rdata[0].high != UNKNOWN & rdata[1].high != UNKNOWN "head read unknown bits";
        assert rdata[0].high = head & rdata[1].high = head "head read bits of another result";
      endswitch;
    endif;
    cover "head leaves from the buffer" from_buffer;
    cover "head leaves by the bypass" push & !from_buffer;
    if push then
      push_seq := head;
      next_head := next_of(head);
    else
      next_head := head;
    endif;

    -- The row of the next head is read only when its result is stored. A read in every
    -- cycle would keep the other slots of that row from being written for as long as the
    -- head waits, and the head's result can be queued behind one of them.
    read := valid[next_head];
    read_row := row_of(next_head);

    -- write arbitration, resolve queue first, then lanes in order
    for q: source_t do
      eligible[q] := count[q] > 0 & queue[q][0] != head
                     & !(push & queue[q][0] = next_of(head) & !BUG_WRITE_NEXT_HEAD)
                     & !(read & row_of(queue[q][0]) = read_row & !BUG_WRITE_READ_ROW);
      written[q] := false;
    end;
    first := NONE;
    second := NONE;
    for q: source_t do
      if eligible[q] then
        if first = NONE then
          first := q;
        elsif second = NONE & one_bank(queue[first][0]) & one_bank(queue[q][0])
              & (uses_bank(queue[first][0], 0) != uses_bank(queue[q][0], 0)) then
          second := q;
        endif;
      endif;
    end;
    if first != NONE then written[first] := true; endif;
    if second != NONE then written[second] := true; endif;
    cover "two results written in one cycle" second != NONE;
    cover "slot-1 result written into both banks" first != NONE & !one_bank(queue[first][0]);
    cover "next-head holder held while the head leaves"
      exists q: source_t do count[q] > 0 & push & queue[q][0] = next_of(head) end;
    cover "slot-1 head waits for a bank"
      exists q: source_t do eligible[q] & !written[q] & !one_bank(queue[q][0]) end;
    cover "queue head held back from the row being read"
      exists q: source_t do
        count[q] > 0 & read & row_of(queue[q][0]) = read_row & queue[q][0] != head
      end;

    for b: bank_t do
      busy[b] := false;
    end;
    for q: source_t do
      if written[q] then
        for b: bank_t do
          if uses_bank(queue[q][0], b) then
            assert !busy[b] "two writes to one bank";
            busy[b] := true;
          endif;
        end;
      endif;
    end;

    -- A result that leaves from the buffer is no longer in flight, so its stored bits
    -- become old data. This is bookkeeping only and changes no bits.
    if from_buffer then
      r := row_of(head);
      for b: bank_t do
        if bank[b][r].low = head then bank[b][r].low := OLD; endif;
        if bank[b][r].high = head then bank[b][r].high := OLD; endif;
      end;
    endif;

    -- Read data are defined only after a read, and a read of the word written at the same
    -- edge returns unknown data, as in the register-file model.
    for b: bank_t do
      if read then
        rdata[b] := bank[b][read_row];
      else
        rdata[b].low := UNKNOWN;
        rdata[b].high := UNKNOWN;
      endif;
    end;
    for q: source_t do
      if written[q] & read & row_of(queue[q][0]) = read_row then
        for b: bank_t do
          if uses_bank(queue[q][0], b) then
            rdata[b].low := UNKNOWN;
            rdata[b].high := UNKNOWN;
          endif;
        end;
      endif;
    end;

    -- masked writes
    for q: source_t do
      if written[q] then
        e := queue[q][0];
        r := row_of(e);
        assert !valid[e] "result written twice";
        for b: bank_t do
          if uses_bank(e, b) then
            if in_high(e) then
              bank[b][r].high := e;
              if BUG_NO_MASK then
                assert bank[b][r].low = OLD "write clobbers a stored result";
                bank[b][r].low := OLD;
              endif;
            else
              bank[b][r].low := e;
              if BUG_NO_MASK then
                assert bank[b][r].high = OLD "write clobbers a stored result";
                bank[b][r].high := OLD;
              endif;
            endif;
          endif;
        end;
        valid[e] := true;
      endif;
    end;
    if from_buffer then
      valid[head] := false;
    endif;
    read_ok := read;
    head := next_head;

    -- queues: heads that left, then arrivals
    for q: source_t do
      taken[q] := written[q] | (push & bypass = q);
      if taken[q] then
        waited[q] := 0;
      elsif eligible[q] then
        assert waited[q] < WAIT_LIMIT "queue head waited too long for a bank";
        waited[q] := waited[q] + 1;
      endif;
      if taken[q] then
        if count[q] = 2 then
          queue[q][0] := queue[q][1];
        else
          undefine queue[q][0];
        endif;
        undefine queue[q][1];
        count[q] := count[q] - 1;
        credit[q] := credit[q] + 1;
      endif;
    end;
    for q: source_t do
      if arriving[q] != NONE then
        assert count[q] < depth(q) "result queue overrun";
        queue[q][count[q]] := arriving[q];
        count[q] := count[q] + 1;
        credit[q] := credit[q] - 1;
        pending[arriving[q]] := false;
      endif;
    end;

    -- east output register and skid buffer
    handshake := out_valid & ready;
    load := !out_valid | handshake;
    if handshake then
      assert out_seq = oldest() "result out of admission order";
      seq_credit := seq_credit + 1;
    endif;
    if load then
      if skid_valid then
        out_valid := true;
        out_seq := skid_seq;
      elsif push then
        out_valid := true;
        out_seq := push_seq;
      else
        out_valid := false;
        undefine out_seq;
      endif;
      skid_valid := false;
      undefine skid_seq;
    elsif push then
      cover "skid buffer loaded" true;
      assert !skid_valid "skid buffer overrun";
      skid_valid := true;
      skid_seq := push_seq;
    endif;

    -- query-in
    cover "every sequence number in flight" seq_credit = 0;
    if admit then
      assert places_of(next_seq) = 0 "sequence number reused while in flight";
      pending[next_seq] := true;
      next_seq := next_of(next_seq);
      seq_credit := seq_credit - 1;
    endif;
  end;
end;

-- checks

invariant "sequence credit"
  seq_credit + in_flight() = SEQS;

invariant "each admitted result in exactly one place"
  forall s: seq_t do
    places_of(s) = (admitted(s) ? 1 : 0)
  end;

invariant "queue credit"
  forall q: source_t do
    credit[q] + count[q] = depth(q)
  end;

invariant "stored results hold their own bits"
  forall s: seq_t do
    valid[s] ->
      (slot_of(s) = 0 -> bank[0][row_of(s)].low = s)
      & (slot_of(s) = 2 -> bank[1][row_of(s)].low = s)
      & (slot_of(s) = 1 -> bank[0][row_of(s)].high = s & bank[1][row_of(s)].high = s)
  end;

liveness "every admitted result leaves"
  seq_credit = SEQS;
