-- CONFIGURATION

const
  LINE_COUNT: 3;                 -- destinations of one set
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;                -- miss-status entries
  VALUE_MAX: 1;                  -- one class counter, saturating
  MSG_DEPTH: 2;                  -- top message buffer of the bank
  VICTIM_SLOTS: 1;               -- victim credits of the bank
  FILL_DEPTH: 1;                 -- bank fill buffer
  WRITE_DEPTH: 1;                -- AXI writes between AW and B
  READ_ERRORS: true;
  WRITE_ERRORS: false;

  -- 0 is the plan. The others each remove one rule to show that the model finds the fault.
  PLAN: 0;
  NO_FENCE: 1;                   -- reads ignore their fence stamp
  SPLIT_STREAM: 2;               -- the top may take a miss request ahead of an older victim
  EVICT_BUSY_WAY: 3;             -- a fill may evict a line that still has entries
  VARIANT: 0;

-- TYPES

type
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  value_t: 0..VALUE_MAX;
  seq_t: 0..ENTRY_COUNT;         -- counts modulo ENTRY_COUNT + 1
  stamp_t: 0..VICTIM_SLOTS+WRITE_DEPTH;
  kind_t: enum { CHECK, CREDIT };
  entry_state_t: enum { WAITING, READY, FAILED };
  read_state_t: enum { NO_READ, ISSUED };

  way_rec: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    value: value_t;
  end;

  -- entries are kept oldest first, so allocation order needs no age field
  entry_rec: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    seq: seq_t;
    state: entry_state_t;
    primary: boolean;
  end;

  message_rec: record
    victim: boolean;
    line: line_t;
    value: value_t;              -- victims only
  end;

  miss_rec: record
    line: line_t;
    stamp: stamp_t;              -- writes still ahead of this read
  end;

  victim_rec: record
    line: line_t;
    value: value_t;
  end;

  write_rec: record
    line: line_t;
    value: value_t;
  end;

  read_rec: record
    state: read_state_t;
    value: value_t;
  end;

  fill_rec: record
    line: line_t;
    value: value_t;
    failed: boolean;
  end;

-- STATE

var
  ways: array[way_t] of way_rec;
  entries: array[entry_t] of entry_rec;
  entry_count: 0..ENTRY_COUNT;

  messages: array[0..MSG_DEPTH-1] of message_rec;
  message_count: 0..MSG_DEPTH;
  victims_held: 0..VICTIM_SLOTS;   -- victim credits in use

  misses: array[0..ENTRY_COUNT-1] of miss_rec;
  miss_count: 0..ENTRY_COUNT;
  writeback: array[0..VICTIM_SLOTS-1] of victim_rec;
  writeback_count: 0..VICTIM_SLOTS;
  writes: array[0..WRITE_DEPTH-1] of write_rec;
  write_count: 0..WRITE_DEPTH;
  reads: array[line_t] of read_rec;
  fills: array[0..FILL_DEPTH-1] of fill_rec;
  fill_count: 0..FILL_DEPTH;

  memory: array[line_t] of value_t;
  reference: array[line_t] of value_t;
  lost: array[line_t] of boolean;    -- a write error lost the record
  accepted: array[line_t] of seq_t;
  completed: array[line_t] of seq_t;

-- HELPERS

function way_of(line: line_t): 0..WAY_COUNT;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function has_entries(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].valid & entries[e].line = line end;
end;

function has_state(line: line_t; state: entry_state_t): boolean;
begin
  return exists e: entry_t do
    entries[e].valid & entries[e].line = line & entries[e].state = state
  end;
end;

function way_allowed(w: way_t): boolean;
begin
  if exists v: way_t do !ways[v].valid end then
    return !ways[w].valid;
  end;
  if VARIANT = EVICT_BUSY_WAY then
    return true;
  end;
  return !has_entries(ways[w].line);
end;

function pending_writes(): stamp_t;
begin
  return writeback_count + write_count;
end;

function quiet(): boolean;
begin
  return entry_count = 0 & message_count = 0 & miss_count = 0
    & writeback_count = 0 & write_count = 0 & fill_count = 0
    & forall l: line_t do reads[l].state = NO_READ end;
end;

procedure push_message(victim: boolean; line: line_t; value: value_t);
begin
  assert message_count < MSG_DEPTH "message sent without a credit";
  messages[message_count].victim := victim;
  messages[message_count].line := line;
  if victim then
    messages[message_count].value := value;
  end;
  message_count := message_count + 1;
end;

procedure drop_message(index: 0..MSG_DEPTH-1);
begin
  for i: 0..MSG_DEPTH-2 do
    if i >= index then
      messages[i] := messages[i+1];
    end;
  end;
  undefine messages[MSG_DEPTH-1];
  message_count := message_count - 1;
end;

procedure drop_entry(index: entry_t);
begin
  for i: 0..ENTRY_COUNT-2 do
    if i >= index then
      entries[i] := entries[i+1];
    end;
  end;
  undefine entries[ENTRY_COUNT-1];
  entries[ENTRY_COUNT-1].valid := false;
  entry_count := entry_count - 1;
end;

procedure add_entry(line: line_t; kind: kind_t; seq: seq_t; state: entry_state_t; primary: boolean);
begin
  assert entry_count < ENTRY_COUNT "entry allocated with none free";
  entries[entry_count].valid := true;
  entries[entry_count].line := line;
  entries[entry_count].kind := kind;
  entries[entry_count].seq := seq;
  entries[entry_count].state := state;
  entries[entry_count].primary := primary;
  entry_count := entry_count + 1;
end;

-- Apply one operation to the cached record and to the sequential table.
-- The cached record must equal the table before the operation.
procedure apply(w: way_t; kind: kind_t; seq: seq_t);
var line: line_t;
var before: value_t;
var after: value_t;
begin
  line := ways[w].line;
  assert seq = completed[line] "operations on one destination out of order";
  before := ways[w].value;
  if !lost[line] then
    assert before = reference[line] "cached record differs from the sequential table";
  end;

  if kind = CREDIT then
    after := (before = VALUE_MAX) ? VALUE_MAX : before + 1;
  else
    after := (before = 0) ? 0 : before - 1;
  end;

  ways[w].value := after;
  if after != before then
    ways[w].dirty := true;
  end;
  reference[line] := after;
  completed[line] := (completed[line] + 1) % (ENTRY_COUNT + 1);
end;

procedure skip(line: line_t; seq: seq_t);
begin
  assert seq = completed[line] "operations on one destination out of order";
  completed[line] := (completed[line] + 1) % (ENTRY_COUNT + 1);
end;

procedure settle(line: line_t);
begin
  if accepted[line] = completed[line] then
    accepted[line] := 0;
    completed[line] := 0;
  end;
end;

-- START

startstate
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  entry_count := 0;
  undefine messages;
  message_count := 0;
  victims_held := 0;
  undefine misses;
  miss_count := 0;
  undefine writeback;
  writeback_count := 0;
  undefine writes;
  write_count := 0;
  for l: line_t do
    reads[l].state := NO_READ;
    undefine reads[l].value;
    memory[l] := 0;
    reference[l] := 0;
    lost[l] := false;
    accepted[l] := 0;
    completed[l] := 0;
  end;
  undefine fills;
  fill_count := 0;
end;

-- BANK

-- A new operation looks up its line in one step. The pipeline behind this is the
-- subject of the pipeline model.
ruleset line: line_t; kind: kind_t do
  rule "operation"
    (has_entries(line) & entry_count < ENTRY_COUNT)
    | (!has_entries(line) & way_of(line) < WAY_COUNT)
    | (!has_entries(line) & way_of(line) = WAY_COUNT & entry_count < ENTRY_COUNT
       & message_count < MSG_DEPTH)
  ==>
  var seq: seq_t;
  begin
    seq := accepted[line];
    accepted[line] := (accepted[line] + 1) % (ENTRY_COUNT + 1);

    if has_entries(line) then
      if has_state(line, FAILED) then
        add_entry(line, kind, seq, FAILED, false);
      elsif way_of(line) < WAY_COUNT then
        add_entry(line, kind, seq, READY, false);
      else
        add_entry(line, kind, seq, WAITING, false);
      end;
    elsif way_of(line) < WAY_COUNT then
      apply(way_of(line), kind, seq);
      settle(line);
    else
      add_entry(line, kind, seq, WAITING, true);
      push_message(false, line, 0);
    end;
  end;
end;

rule "replay"
  exists e: entry_t do entries[e].valid & entries[e].state != WAITING end
==>
var oldest: entry_t;
var found: boolean;
var line: line_t;
begin
  found := false;
  for e: entry_t do
    if !found & entries[e].valid & entries[e].state != WAITING then
      oldest := e;
      found := true;
    end;
  end;

  line := entries[oldest].line;
  if entries[oldest].state = READY then
    assert way_of(line) < WAY_COUNT "replay finds its line evicted";
    apply(way_of(line), entries[oldest].kind, entries[oldest].seq);
  else
    skip(line, entries[oldest].seq);
  end;
  drop_entry(oldest);
  settle(line);
end;

ruleset w: way_t do
  rule "fill"
    fill_count > 0 & !fills[0].failed & way_allowed(w)
    & (!ways[w].valid | !ways[w].dirty
       | (message_count < MSG_DEPTH & victims_held < VICTIM_SLOTS))
  ==>
  var line: line_t;
  begin
    line := fills[0].line;
    assert exists e: entry_t do
      entries[e].valid & entries[e].line = line & entries[e].primary & entries[e].state = WAITING
    end "fill without a waiting primary entry";
    assert way_of(line) = WAY_COUNT "fill of a line already cached";
    if !lost[line] then
      assert fills[0].value = reference[line] "fill data differs from the sequential table";
    end;

    if ways[w].valid & ways[w].dirty then
      push_message(true, ways[w].line, ways[w].value);
      victims_held := victims_held + 1;
    end;

    ways[w].valid := true;
    ways[w].line := line;
    ways[w].dirty := false;
    ways[w].value := fills[0].value;
    for e: entry_t do
      if entries[e].valid & entries[e].line = line then
        entries[e].state := READY;
      end;
    end;

    fills[0] := fills[FILL_DEPTH-1];
    undefine fills[FILL_DEPTH-1];
    fill_count := fill_count - 1;
  end;
end;

rule "fill error"
  fill_count > 0 & fills[0].failed
==>
var line: line_t;
begin
  line := fills[0].line;
  assert exists e: entry_t do
    entries[e].valid & entries[e].line = line & entries[e].primary & entries[e].state = WAITING
  end "fill without a waiting primary entry";
  for e: entry_t do
    if entries[e].valid & entries[e].line = line then
      entries[e].state := FAILED;
    end;
  end;
  fills[0] := fills[FILL_DEPTH-1];
  undefine fills[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

ruleset w: way_t do
  rule "clean step"
    ways[w].valid & ways[w].dirty & message_count < MSG_DEPTH & victims_held < VICTIM_SLOTS
  ==>
  begin
    push_message(true, ways[w].line, ways[w].value);
    victims_held := victims_held + 1;
    ways[w].dirty := false;
  end;
end;

-- TOP

ruleset index: 0..MSG_DEPTH-1 do
  rule "take message"
    index < message_count
    & (index = 0 | (VARIANT = SPLIT_STREAM & !messages[index].victim))
  ==>
  begin
    if messages[index].victim then
      assert writeback_count < VICTIM_SLOTS "victim without a writeback slot";
      writeback[writeback_count].line := messages[index].line;
      writeback[writeback_count].value := messages[index].value;
      writeback_count := writeback_count + 1;
    else
      assert miss_count < ENTRY_COUNT "miss request queue overflow";
      assert reads[messages[index].line].state = NO_READ "second read of one line";
      misses[miss_count].line := messages[index].line;
      misses[miss_count].stamp := pending_writes();
      miss_count := miss_count + 1;
    end;
    drop_message(index);
  end;
end;

rule "issue read"
  miss_count > 0 & (misses[0].stamp = 0 | VARIANT = NO_FENCE)
==>
begin
  assert reads[misses[0].line].state = NO_READ "second read of one line";
  reads[misses[0].line].state := ISSUED;
  reads[misses[0].line].value := memory[misses[0].line];
  for i: 0..ENTRY_COUNT-2 do
    misses[i] := misses[i+1];
  end;
  undefine misses[ENTRY_COUNT-1];
  miss_count := miss_count - 1;
end;

rule "issue write"
  writeback_count > 0 & write_count < WRITE_DEPTH
==>
begin
  writes[write_count].line := writeback[0].line;
  writes[write_count].value := writeback[0].value;
  write_count := write_count + 1;
  for i: 0..VICTIM_SLOTS-1 do
    if i + 1 < VICTIM_SLOTS then
      writeback[i] := writeback[i+1];
    end;
  end;
  undefine writeback[VICTIM_SLOTS-1];
  writeback_count := writeback_count - 1;
  assert victims_held > 0 "victim credit returned twice";
  victims_held := victims_held - 1;
end;

-- MEMORY

-- Memory takes a write when it sends the response and a read when it takes the
-- address. Later reads and earlier writes could only make the data newer.
ruleset failed: boolean do
  rule "write response"
    write_count > 0 & (WRITE_ERRORS | !failed)
  ==>
  begin
    if failed then
      lost[writes[0].line] := true;
    else
      memory[writes[0].line] := writes[0].value;
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i + 1 < WRITE_DEPTH then
        writes[i] := writes[i+1];
      end;
    end;
    undefine writes[WRITE_DEPTH-1];
    write_count := write_count - 1;
    for i: 0..ENTRY_COUNT-1 do
      if i < miss_count & misses[i].stamp > 0 then
        misses[i].stamp := misses[i].stamp - 1;
      end;
    end;
  end;
end;

ruleset line: line_t; failed: boolean do
  rule "read response"
    reads[line].state = ISSUED & fill_count < FILL_DEPTH & (READ_ERRORS | !failed)
  ==>
  begin
    fills[fill_count].line := line;
    fills[fill_count].value := reads[line].value;
    fills[fill_count].failed := failed;
    fill_count := fill_count + 1;
    reads[line].state := NO_READ;
    undefine reads[line].value;
  end;
end;

-- PROPERTIES

invariant "a defined variant" VARIANT >= PLAN & VARIANT <= EVICT_BUSY_WAY;

invariant "a line sits in one way at most"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "one primary entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].valid & entries[b].valid & entries[a].primary & entries[b].primary)
      -> entries[a].line != entries[b].line
  end end;

invariant "a waiting line is not cached"
  forall e: entry_t do
    (entries[e].valid & entries[e].state = WAITING) -> way_of(entries[e].line) = WAY_COUNT
  end;

invariant "memory and cache agree with the sequential table when quiet"
  quiet() ->
    forall l: line_t do
      accepted[l] = completed[l]
      & (lost[l]
         | (way_of(l) < WAY_COUNT
            & ways[way_of(l)].value = reference[l]
            & (ways[way_of(l)].dirty | memory[l] = reference[l]))
         | (way_of(l) = WAY_COUNT & memory[l] = reference[l]))
    end;

liveness "every operation completes" quiet();
