-- one index lane with its two-port table

const
  SLOTS: 4;
  TOKENS: 4;
  NEXT_TOKENS: 2;

  -- completed writes that stage I forwards from, besides the one in W
  HISTORY: 3;

  -- forwarding matches the table word and takes both halves; false matches
  -- the slot and takes its half only
  WORD_MATCH: true;

  -- scan read in R to the write-back of its cursor
  SCAN_DELAY: 4;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..SLOTS/2-1;
  half_t: 0..1;
  value_t: 0..TOKENS;
  token_t: 0..TOKENS;
  history_t: 1..3;
  scan_step_t: 1..SCAN_DELAY-1;

  field_t: record
    cursor: value_t;
    count: value_t;
  end;

  word_value_t: array [half_t] of field_t;
  known_t: array [half_t] of boolean;

  kind_t: enum { COUNT, SCAN, ASSIGN };

  stage_t: record
    busy: boolean;
    kind: kind_t;
    slot: slot_t;
    data: word_value_t;
    known: known_t;
  end;

  scan_write_t: record
    busy: boolean;
    slot: slot_t;
    cursor: value_t;
  end;

var
  table: array [word_t] of word_value_t;

  stage_d: stage_t;
  stage_i: stage_t;
  stage_w: stage_t;
  history: array [history_t] of stage_t;
  scan_line: array [scan_step_t] of scan_write_t;

  counted: token_t;
  scanned: 0..SLOTS;
  assigned: token_t;
  counted_next: 0..NEXT_TOKENS;

  -- reference values
  sequence: array [0..TOKENS-1] of slot_t;
  tally: array [slot_t] of value_t;
  tally_next: array [slot_t] of value_t;
  updated: array [slot_t] of value_t;
  updated_next: array [slot_t] of value_t;
  claims: array [slot_t] of value_t;
  start_cursor: array [slot_t] of value_t;
  offset: value_t;

function word_of(slot: slot_t): word_t;
begin
  return slot / 2;
end;

function half_of(slot: slot_t): half_t;
begin
  return slot % 2;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.busy := false;
end;

function writes_table(stage: stage_t): boolean;
begin
  return stage.busy & stage.kind != SCAN;
end;

function matches(source: stage_t; slot: slot_t): boolean;
begin
  if !writes_table(source) then
    return false;
  end;
  if WORD_MATCH then
    return word_of(source.slot) = word_of(slot);
  else
    return source.slot = slot;
  end;
end;

-- youngest match first: the write in W, then the completed writes
procedure forward(var stage: stage_t);
var
  found: boolean;
  half: half_t;
begin
  found := false;
  half := half_of(stage.slot);

  if matches(stage_w, stage.slot) then
    found := true;
    if WORD_MATCH then
      stage.data := stage_w.data;
      stage.known := stage_w.known;
    else
      stage.data[half] := stage_w.data[half];
      stage.known[half] := stage_w.known[half];
    end;
  end;

  for k: history_t do
    if !found & k <= HISTORY & matches(history[k], stage.slot) then
      found := true;
      if WORD_MATCH then
        stage.data := history[k].data;
        stage.known := history[k].known;
      else
        stage.data[half] := history[k].data[half];
        stage.known[half] := history[k].known[half];
      end;
    end;
  end;
end;

procedure modify(var stage: stage_t);
var
  half: half_t;
  row: value_t;
begin
  half := half_of(stage.slot);

  forward(stage);
  assert stage.known[half] "read of a word written in the same cycle used as data";

  -- a carried word must be whole, or forwarding it later passes on an unknown half
  if WORD_MATCH then
    assert stage.known[0] & stage.known[1] "forwarded word incomplete";
  end;

  if stage.kind = COUNT then
    if scanned = 0 then
      assert stage.data[half].count = updated[stage.slot] "count update lost";
      updated[stage.slot] := updated[stage.slot] + 1;
    else
      assert stage.data[half].count = updated_next[stage.slot] "count update lost";
      updated_next[stage.slot] := updated_next[stage.slot] + 1;
    end;
    stage.data[half].count := stage.data[half].count + 1;

  elsif stage.kind = ASSIGN then
    row := stage.data[half].cursor;
    assert row = start_cursor[stage.slot] + claims[stage.slot] "assign returned a duplicate or skipped row";
    claims[stage.slot] := claims[stage.slot] + 1;
    stage.data[half].cursor := row + 1;
  end;
end;

procedure scan_capture(stage: stage_t);
var
  half: half_t;
begin
  half := half_of(stage.slot);
  assert stage.known[half] "scan read a word written in the same cycle";
  assert stage.data[half].count = tally[stage.slot] "count update lost";

  start_cursor[stage.slot] := offset;
  scan_line[1].busy := true;
  scan_line[1].slot := stage.slot;
  scan_line[1].cursor := offset;
  offset := offset + stage.data[half].count;
end;

-- one clock edge, with the operation issued in R during the cycle
procedure clock(issue: boolean; kind: kind_t; slot: slot_t);
var
  written: boolean;
  written_word: word_t;
  read: stage_t;
begin
  if stage_i.busy then
    modify(stage_i);
  end;

  -- write port
  written := false;
  undefine written_word;
  if writes_table(stage_w) then
    written := true;
    written_word := word_of(stage_w.slot);
    table[written_word][half_of(stage_w.slot)] := stage_w.data[half_of(stage_w.slot)];
  end;
  if scan_line[SCAN_DELAY - 1].busy then
    assert !written "lane write and scan write-back in one cycle";
    written := true;
    written_word := word_of(scan_line[SCAN_DELAY - 1].slot);
    table[written_word][half_of(scan_line[SCAN_DELAY - 1].slot)].cursor := scan_line[SCAN_DELAY - 1].cursor;
    table[written_word][half_of(scan_line[SCAN_DELAY - 1].slot)].count := 0;
  end;

  -- read port returns the word as it stood before the edge
  empty_stage(read);
  if issue then
    read.busy := true;
    read.kind := kind;
    read.slot := slot;
    read.data := table[word_of(slot)];
    read.known[0] := true;
    read.known[1] := true;
    if written & written_word = word_of(slot) then
      undefine read.data;
      read.known[0] := false;
      read.known[1] := false;
    end;
  end;

  -- scan write-back line
  for j: scan_step_t do
    if SCAN_DELAY - j > 1 then
      scan_line[SCAN_DELAY - j] := scan_line[SCAN_DELAY - j - 1];
    end;
  end;
  undefine scan_line[1];
  scan_line[1].busy := false;
  if stage_d.busy & stage_d.kind = SCAN then
    scan_capture(stage_d);
  end;

  -- stages and write history
  history[3] := history[2];
  history[2] := history[1];
  if writes_table(stage_w) then
    history[1] := stage_w;
  else
    empty_stage(history[1]);
  end;
  for k: history_t do
    if k > HISTORY then
      empty_stage(history[k]);
    end;
  end;

  if stage_i.busy & stage_i.kind != SCAN then
    stage_w := stage_i;
  else
    empty_stage(stage_w);
  end;
  stage_i := stage_d;
  if stage_i.busy & stage_i.kind = SCAN then
    empty_stage(stage_i);
  end;
  stage_d := read;
end;

function drained(): boolean;
begin
  return !stage_d.busy & !stage_i.busy & !stage_w.busy;
end;

function scan_running(): boolean;
begin
  return scanned > 0 & scanned < SLOTS;
end;

ruleset slot: slot_t do
  rule "count"
    counted < TOKENS
  ==>
  begin
    sequence[counted] := slot;
    tally[slot] := tally[slot] + 1;
    counted := counted + 1;
    clock(true, COUNT, slot);
  end;
end;

-- the scan starts once the last count write has landed and never stalls
rule "scan"
  counted = TOKENS & scanned < SLOTS & (scanned > 0 | drained())
==>
begin
  scanned := scanned + 1;
  clock(true, SCAN, scanned - 1);
end;

-- the assign pass starts once every cursor write-back has landed
rule "assign"
  scanned = SLOTS & assigned < TOKENS
  & forall k: scan_step_t do !scan_line[k].busy end
==>
begin
  assigned := assigned + 1;
  clock(true, ASSIGN, sequence[assigned - 1]);
end;

-- next batch counts behind the last assign operation
ruleset slot: slot_t do
  rule "count next batch"
    assigned = TOKENS & counted_next < NEXT_TOKENS
  ==>
  begin
    tally_next[slot] := tally_next[slot] + 1;
    counted_next := counted_next + 1;
    clock(true, COUNT, slot);
  end;
end;

rule "idle"
  !scan_running()
==>
begin
  clock(false, COUNT, 0);
end;

startstate
begin
  for w: word_t do
    for h: half_t do
      table[w][h].cursor := 0;
      table[w][h].count := 0;
    end;
  end;

  empty_stage(stage_d);
  empty_stage(stage_i);
  empty_stage(stage_w);
  for k: history_t do
    empty_stage(history[k]);
  end;
  for k: scan_step_t do
    undefine scan_line[k];
    scan_line[k].busy := false;
  end;

  counted := 0;
  scanned := 0;
  assigned := 0;
  counted_next := 0;
  undefine sequence;
  undefine start_cursor;
  for p: slot_t do
    tally[p] := 0;
    tally_next[p] := 0;
    updated[p] := 0;
    updated_next[p] := 0;
    claims[p] := 0;
  end;
  offset := 0;
end;

invariant "every assign claims its own row"
  counted_next = NEXT_TOKENS & drained()
  -> forall p: slot_t do
       claims[p] = tally[p]
       & table[word_of(p)][half_of(p)].cursor = start_cursor[p] + tally[p]
       & table[word_of(p)][half_of(p)].count = tally_next[p]
     end;

cover "both batches through the lane"
  counted_next = NEXT_TOKENS & drained();
