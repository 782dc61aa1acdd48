-- result flits, receive credits, return ring, writeback and in-order release

const
  TOKENS: 2;
  SLOTS: 2;
  RING: 3;
  RECORDS: 2;
  OUTSTANDING: 2;
  FAULTS: 1;

  -- credits the link controller holds when the core leaves reset
  START_CREDITS: 0;

  -- grant rule also bounds row records, not only ring beats
  RECORD_BOUND: true;

  -- a broken row is closed and written with zeros, not dropped
  BROKEN_ROW_WRITTEN: true;

  -- rows of tokens that the release unit has passed are dropped
  PASSED_CHECK: true;

  -- row records carry the batch generation of their parity
  GENERATION_CHECK: true;

type
  parity_t: 0..1;
  token_t: 0..TOKENS-1;
  slot_t: scalarset(SLOTS);
  beats_t: 1..2;
  beat_count_t: 0..2;
  ring_t: 0..RING;
  credit_t: 0..RING + START_CREDITS;
  queue_index_t: 0..RECORDS-1;
  queue_count_t: 0..RECORDS;
  write_index_t: 0..OUTSTANDING-1;
  write_count_t: 0..OUTSTANDING;
  fault_t: 0..FAULTS;

  kind_t: enum { RESULT, OTHER };
  response_t: enum { OKAY, SLVERR };

  flit_t: record
    kind: kind_t;
    parity: parity_t;
    token: token_t;
    slot: slot_t;
    beat: beat_count_t;
    stale: boolean;
  end;

  row_t: record
    valid: boolean;
    parity: parity_t;
    token: token_t;
    slot: slot_t;
    beats: beat_count_t;
    broken: boolean;
    generation: boolean;

    -- reference only: the row belongs to a batch already released
    stale: boolean;
  end;

  write_t: record
    parity: parity_t;
    token: token_t;
    slot: slot_t;
    data_done: boolean;
  end;

  token_bits_t: array [token_t] of array [slot_t] of boolean;

var
  row_beats: beats_t;
  init_done: boolean;

  -- software and front end
  armed: array [parity_t] of boolean;
  in_flight: array [parity_t] of boolean;
  dispatched: array [parity_t] of boolean;
  generation: array [parity_t] of boolean;
  next_count: parity_t;
  next_dispatch: parity_t;

  -- link controller and experts
  partner_credits: credit_t;
  partner_row: flit_t;
  partner_busy: boolean;
  sent: array [parity_t] of token_bits_t;
  faults: fault_t;

  -- link_rx
  granted: credit_t;
  ring_used: ring_t;
  open_row: row_t;
  queue: array [queue_index_t] of row_t;
  queue_count: queue_count_t;

  -- writeback
  current: row_t;
  beats_left: beat_count_t;
  ring_beats: beat_count_t;
  writes: array [write_index_t] of write_t;
  write_count: write_count_t;

  -- scoreboard and release
  arrived: array [parity_t] of token_bits_t;
  error_mark: array [parity_t] of boolean;
  release_parity: parity_t;
  position: 0..TOKENS;
  waiting: boolean;

  -- writes accepted and not yet answered when the mask was seen full
  remaining: write_count_t;

  -- reference values
  faulty: array [parity_t] of array [token_t] of boolean;

function records_held(): queue_count_t;
begin
  if open_row.valid then
    return queue_count + 1;
  else
    return queue_count;
  end;
end;

function write_pending(parity: parity_t; token: token_t; slot: slot_t): boolean;
begin
  return exists i: write_index_t do
    i < write_count & writes[i].parity = parity & writes[i].token = token & writes[i].slot = slot
  end;
end;

procedure clear_row(var row: row_t);
begin
  undefine row;
  row.valid := false;
end;

procedure push_record(row: row_t; broken: boolean);
begin
  assert queue_count < RECORDS "row-record queue overflow";
  queue[queue_count] := row;
  queue[queue_count].broken := broken;
  queue_count := queue_count + 1;
end;

procedure ring_write();
begin
  assert ring_used < RING "return ring overflow";
  ring_used := ring_used + 1;
end;

-- link_rx: header checks, row tracking, ring writes
procedure receive(flit: flit_t);
var
  next_beat: boolean;
begin
  assert init_done "result flit before the clear pass ended";
  assert granted > 0 "result flit without a credit";
  granted := granted - 1;

  next_beat := open_row.valid & flit.kind = RESULT
    & flit.parity = open_row.parity & flit.token = open_row.token
    & flit.slot = open_row.slot & flit.beat = open_row.beats;

  if next_beat then
    ring_write();
    open_row.beats := open_row.beats + 1;
    if open_row.beats = row_beats then
      push_record(open_row, false);
      clear_row(open_row);
    end;
  else
    if open_row.valid then
      if BROKEN_ROW_WRITTEN then
        push_record(open_row, true);
      else
        ring_used := ring_used - open_row.beats;
      end;
      clear_row(open_row);
    end;

    if flit.kind = RESULT & dispatched[flit.parity] & flit.beat = 0 then
      ring_write();
      open_row.valid := true;
      open_row.parity := flit.parity;
      open_row.token := flit.token;
      open_row.slot := flit.slot;
      open_row.beats := 1;
      open_row.generation := generation[flit.parity];
      open_row.stale := flit.stale;
      if row_beats = 1 then
        push_record(open_row, false);
        clear_row(open_row);
      end;
    end;
  end;
end;

function grant_allowed(): boolean;
begin
  return init_done
    & ring_used + granted < RING
    & (!RECORD_BOUND | records_held() + granted < RECORDS);
end;

-- the release unit has passed the token, or the batch is gone
function passed(row: row_t): boolean;
begin
  if !in_flight[row.parity] then
    return true;
  end;
  if GENERATION_CHECK & row.generation != generation[row.parity] then
    return true;
  end;
  return PASSED_CHECK & release_parity = row.parity & position > row.token;
end;

procedure mark_stale(parity: parity_t);
begin
  if open_row.valid & open_row.parity = parity then
    open_row.stale := true;
  end;
  for i: queue_index_t do
    if i < queue_count & queue[i].parity = parity then
      queue[i].stale := true;
    end;
  end;
  if partner_busy & partner_row.parity = parity then
    partner_row.stale := true;
  end;
end;

-- software and front end

ruleset q: parity_t do
  rule "arm"
    !armed[q]
  ==>
  begin
    armed[q] := true;
  end;
end;

rule "count pass starts"
  init_done & armed[next_count] & !in_flight[next_count]
==>
begin
  assert forall t: token_t do forall s: slot_t do !arrived[next_count][t][s] end end
    "scoreboard not clear when a batch starts";
  in_flight[next_count] := true;
  generation[next_count] := !generation[next_count];
  error_mark[next_count] := false;
  for t: token_t do
    faulty[next_count][t] := false;
  end;
  next_count := 1 - next_count;
end;

rule "first layout flit sent"
  in_flight[next_dispatch] & !dispatched[next_dispatch]
==>
begin
  dispatched[next_dispatch] := true;
  for t: token_t do
    for s: slot_t do
      sent[next_dispatch][t][s] := false;
    end;
  end;
  next_dispatch := 1 - next_dispatch;
end;

rule "clear pass ends"
  !init_done
==>
begin
  init_done := true;
end;

-- link controller and experts

procedure send(flit: flit_t);
begin
  partner_credits := partner_credits - 1;
  receive(flit);
end;

function result_flit(parity: parity_t; token: token_t; slot: slot_t; beat: beat_count_t): flit_t;
var
  flit: flit_t;
begin
  flit.kind := RESULT;
  flit.parity := parity;
  flit.token := token;
  flit.slot := slot;
  flit.beat := beat;
  flit.stale := false;
  return flit;
end;

-- beat 0 goes out now, the rest of the row later
procedure start_row(parity: parity_t; token: token_t; slot: slot_t);
begin
  if row_beats > 1 then
    partner_busy := true;
    partner_row := result_flit(parity, token, slot, 1);
  end;
  send(result_flit(parity, token, slot, 0));
end;

rule "grant credit"
  grant_allowed()
==>
begin
  granted := granted + 1;
  partner_credits := partner_credits + 1;
end;

ruleset q: parity_t; t: token_t; s: slot_t do
  rule "result row starts"
    partner_credits > 0 & !partner_busy & dispatched[q] & !sent[q][t][s]
  ==>
  begin
    sent[q][t][s] := true;
    start_row(q, t, s);
  end;
end;

rule "result row goes on"
  partner_credits > 0 & partner_busy
==>
begin
  partner_busy := false;
  send(partner_row);
  undefine partner_row;
end;

-- faults: a duplicate row, a row abandoned by a new one, a stray flit

ruleset q: parity_t; t: token_t; s: slot_t do
  rule "duplicate row starts"
    faults > 0 & partner_credits > 0 & !partner_busy & dispatched[q] & sent[q][t][s]
  ==>
  begin
    faults := faults - 1;
    start_row(q, t, s);
  end;

  rule "row abandoned"
    faults > 0 & partner_credits > 0 & partner_busy & dispatched[q] & !sent[q][t][s]
  ==>
  begin
    faults := faults - 1;
    sent[q][t][s] := true;
    start_row(q, t, s);
  end;

  rule "stray beat"
    faults > 0 & partner_credits > 0 & row_beats > 1
  ==>
  begin
    faults := faults - 1;
    send(result_flit(q, t, s, 1));
  end;
end;

ruleset q: parity_t do
  rule "stray flit"
    faults > 0 & partner_credits > 0
  ==>
  var
    flit: flit_t;
  begin
    faults := faults - 1;
    undefine flit;
    flit.kind := OTHER;
    flit.parity := q;
    flit.stale := false;
    send(flit);
  end;
end;

-- writeback

rule "writeback takes a row"
  queue_count > 0 & !current.valid & write_count < OUTSTANDING
==>
var
  row: row_t;
begin
  row := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  clear_row(queue[queue_count]);

  if arrived[row.parity][row.token][row.slot] | passed(row) then
    ring_used := ring_used - row.beats;
  else
    assert !row.stale "a row of a released batch set an arrival bit";
    arrived[row.parity][row.token][row.slot] := true;
    if row.broken then
      error_mark[row.parity] := true;
      faulty[row.parity][row.token] := true;
    end;
    current := row;
    beats_left := row_beats;
    ring_beats := row.beats;
    writes[write_count].parity := row.parity;
    writes[write_count].token := row.token;
    writes[write_count].slot := row.slot;
    writes[write_count].data_done := false;
    write_count := write_count + 1;
  end;
end;

rule "write beat accepted"
  current.valid
==>
begin
  if ring_beats > 0 then
    ring_beats := ring_beats - 1;
    ring_used := ring_used - 1;
  end;
  beats_left := beats_left - 1;
  if beats_left = 0 then
    writes[write_count - 1].data_done := true;
    clear_row(current);
    undefine beats_left;
    undefine ring_beats;
  end;
end;

ruleset response: response_t do
  rule "write response"
    write_count > 0 & writes[0].data_done & (response = OKAY | faults > 0)
  ==>
  var
    write: write_t;
  begin
    write := writes[0];
    for i: write_index_t do
      if i + 1 < write_count then
        writes[i] := writes[i + 1];
      end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];

    if response = SLVERR then
      faults := faults - 1;
      error_mark[write.parity] := true;
      faulty[write.parity][write.token] := true;
    end;
    if waiting & remaining > 0 then
      remaining := remaining - 1;
    end;
  end;
end;

-- release

rule "mask seen full"
  in_flight[release_parity] & position < TOKENS & !waiting
  & forall s: slot_t do arrived[release_parity][position][s] end
==>
begin
  waiting := true;
  remaining := write_count;
end;

rule "token released"
  waiting & remaining = 0
==>
begin
  assert forall s: slot_t do
      arrived[release_parity][position][s] & !write_pending(release_parity, position, s)
    end "token released before its write responses";
  assert !faulty[release_parity][position] | error_mark[release_parity]
    "token with a failed row released without the error bit";

  for s: slot_t do
    arrived[release_parity][position][s] := false;
  end;
  waiting := false;
  undefine remaining;
  position := position + 1;

  if position = TOKENS then
    in_flight[release_parity] := false;
    dispatched[release_parity] := false;
    armed[release_parity] := false;
    mark_stale(release_parity);
    release_parity := 1 - release_parity;
    position := 0;
  end;
end;

ruleset beats: beats_t do
  startstate
  begin
    row_beats := beats;
    init_done := false;

    for q: parity_t do
      armed[q] := false;
      in_flight[q] := false;
      dispatched[q] := false;
      generation[q] := false;
      error_mark[q] := false;
      for t: token_t do
        faulty[q][t] := false;
        for s: slot_t do
          sent[q][t][s] := false;
          arrived[q][t][s] := false;
        end;
      end;
    end;
    next_count := 0;
    next_dispatch := 0;

    partner_credits := START_CREDITS;
    partner_busy := false;
    undefine partner_row;
    faults := FAULTS;

    granted := 0;
    ring_used := 0;
    clear_row(open_row);
    for i: queue_index_t do
      clear_row(queue[i]);
    end;
    queue_count := 0;

    clear_row(current);
    undefine beats_left;
    undefine ring_beats;
    undefine writes;
    write_count := 0;

    release_parity := 0;
    position := 0;
    waiting := false;
    undefine remaining;
  end;
end;

liveness "every batch in flight can be released"
  !in_flight[0] & !in_flight[1];

cover "both parities in flight"
  in_flight[0] & in_flight[1];

cover "return ring full"
  ring_used = RING;

cover "row records full"
  records_held() = RECORDS;

cover "failed row written"
  exists q: parity_t do error_mark[q] end;
