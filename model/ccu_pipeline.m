-- CONFIGURATION

const
  -- 0 is the plan. The others each remove one rule to show that the model finds the fault.
  PLAN: 0;
  NO_STAGE_COMPARE: 1;           -- no park on a miss or park ahead in B2 or B3
  NO_FILL_EXCLUSION: 2;          -- fills and clean steps enter B1 with their set busy
  NO_DROPOUT: 3;                 -- issued replays still match at B1
  NO_READY_AT_ONCE: 4;           -- an operation parked on an installed line waits
  CLASS_FORWARD: 5;              -- forwarding matches line and class, not the line alone
  NO_SET_HOLD: 6;                -- new operations pass a fill waiting at B0
  NO_OPERATION_HOLD: 7;          -- operations enter B1 behind a fill
  NO_WRITE_GAP: 8;               -- operations enter B1 in the cycle after a fill's write
  NO_ENTRY_RESERVE: 9;           -- B0 issues without counting free entries
  NO_DROPOUT_NOR_READY: 10;      -- neither drop-out nor ready at once
  VARIANT: 0;

  LINE_COUNT: 3;                 -- destinations of one set
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;                -- miss-status entries
  -- Two classes only where forwarding by class is tried. One class keeps the run short.
  CLASS_COUNT: (VARIANT = CLASS_FORWARD) ? 2 : 1;
  VALUE_MAX: 1;                  -- class counters, saturating
  SEQ_MOD: 8;                    -- order stamps count modulo this
  WAIT_LIMIT: 6;                 -- cycles a fill or clean step may wait at B0
  READ_ERRORS: true;
  CLEAN_STEPS: true;


-- TYPES

type
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_index_t: 0..WAY_COUNT;     -- WAY_COUNT stands for none
  entry_t: 0..ENTRY_COUNT-1;
  entry_index_t: 0..ENTRY_COUNT;
  class_t: 0..CLASS_COUNT-1;
  value_t: 0..VALUE_MAX;
  seq_t: 0..SEQ_MOD-1;
  wait_t: 0..WAIT_LIMIT;
  record_t: array[class_t] of value_t;

  op_t: enum { CHECK, CREDIT };
  item_t: enum { BUBBLE, NEW, REPLAY, FILL, CLEAN };
  outcome_t: enum { HIT, PARK, MISS, DROP };
  entry_state_t: enum { FREE, WAITING, READY, FAILED, ISSUED, ISSUED_FAILED };
  history_t: enum { NO_WRITE, OP_WRITE, SET_WRITE };

  tag_rec: record
    valid: boolean;
    line: line_t;
  end;

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    op: op_t;
    class: class_t;
    seq: seq_t;
    primary: boolean;
  end;

  -- one register per stage; fields that a stage does not use stay undefined
  stage_rec: record
    item: item_t;
    line: line_t;
    op: op_t;
    class: class_t;
    seq: seq_t;
    entry: entry_t;              -- replay
    failed: boolean;             -- failed replay, fill with a read error
    matched: boolean;            -- B2: entry compare at B1
    matched_state: entry_state_t;
    tags: array[way_t] of tag_rec;        -- B2: tag read
    tags_collided: boolean;
    data: array[way_t] of record_t;       -- B2: data read
    collided: array[way_t] of boolean;    -- word read on the edge of its own write
    outcome: outcome_t;          -- B3, B4
    park_state: entry_state_t;
    way: way_t;                  -- hit way, fill victim way, clean way
    base: record_t;              -- B3: SRAM record of the hit way
    base_collided: boolean;
    content: record_t;           -- B4 write data; fill data from B1 on
    victim: boolean;
    victim_line: line_t;
    victim_record: record_t;
  end;

  history_rec: record
    kind: history_t;
    line: line_t;
    class: class_t;
    content: record_t;
  end;

-- STATE

var
  tags: array[way_t] of tag_rec;
  data: array[way_t] of record_t;
  dirty: array[way_t] of boolean;
  entries: array[entry_t] of entry_rec;
  ages: array[entry_t] of entry_index_t;  -- entry slots, oldest first
  age_count: entry_index_t;

  b1: stage_rec;
  b2: stage_rec;
  b3: stage_rec;
  b4: stage_rec;
  h1: history_rec;               -- write that landed on the last edge
  h2: history_rec;               -- write that landed on the edge before

  head: stage_rec;               -- head of the input buffer
  fill: stage_rec;               -- head of the fill buffer
  clean_way: way_index_t;        -- next clean step; WAY_COUNT when idle
  waited: wait_t;                -- cycles the fill or clean step has waited at B0

  requested: array[line_t] of boolean;    -- read outstanding in memory
  memory: array[line_t] of record_t;
  reference: array[line_t] of record_t;
  accepted: array[line_t] of seq_t;
  completed: array[line_t] of seq_t;

-- HELPERS

function busy(s: stage_rec): boolean;
begin
  return s.item != BUBBLE;
end;

function set_step(s: stage_rec): boolean;
begin
  return s.item = FILL | s.item = CLEAN;
end;

function free_entries(): entry_index_t;
var count: entry_index_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function way_of(line: line_t): way_index_t;
begin
  for w: way_t do
    if tags[w].valid & tags[w].line = line then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function line_has_entries(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].line = line end;
end;

-- A fill may replace an invalid way, or a way whose line has no valid entry.
function way_allowed(w: way_t): boolean;
begin
  if exists v: way_t do !tags[v].valid end then
    return !tags[w].valid;
  end;
  return !line_has_entries(tags[w].line);
end;

function dropout(): boolean;
begin
  return VARIANT != NO_DROPOUT & VARIANT != NO_DROPOUT_NOR_READY;
end;

function ready_at_once(): boolean;
begin
  return VARIANT != NO_READY_AT_ONCE & VARIANT != NO_DROPOUT_NOR_READY;
end;

function unissued(state: entry_state_t): boolean;
begin
  return state = WAITING | state = READY | state = FAILED;
end;

function oldest_ready(): entry_index_t;
begin
  for i: entry_t do
    if i < age_count then
      if entries[ages[i]].state = READY | entries[ages[i]].state = FAILED then
        return ages[i];
      end;
    end;
  end;
  return ENTRY_COUNT;
end;

function new_in_flight(): entry_index_t;
var count: entry_index_t;
begin
  count := 0;
  if b1.item = NEW then count := count + 1; end;
  if b2.item = NEW then count := count + 1; end;
  if b3.item = NEW then count := count + 1; end;
  return count;
end;

-- No operation enters B1 while a fill or clean step is in B1 to B4 or wrote on the last edge.
function set_held(): boolean;
begin
  if VARIANT = NO_OPERATION_HOLD then
    return false;
  end;
  return set_step(b1) | set_step(b2) | set_step(b3) | set_step(b4)
    | (h1.kind = SET_WRITE & VARIANT != NO_WRITE_GAP);
end;

-- A fill or clean step enters B1 only with nothing of its set in B1 to B4.
function set_idle(): boolean;
begin
  return VARIANT = NO_FILL_EXCLUSION
    | (!busy(b1) & !busy(b2) & !busy(b3) & !busy(b4));
end;

function fill_can_issue(): boolean;
begin
  return fill.item = FILL & set_idle()
    & (fill.failed | exists w: way_t do way_allowed(w) end);
end;

function clean_can_issue(): boolean;
begin
  return clean_way < WAY_COUNT & set_idle();
end;

function step_waiting(): boolean;
begin
  return fill.item = FILL | clean_way < WAY_COUNT;
end;

function new_can_issue(): boolean;
begin
  return head.item = NEW & !set_held()
    & (VARIANT = NO_SET_HOLD | !step_waiting())
    & (VARIANT = NO_ENTRY_RESERVE | free_entries() > new_in_flight());
end;

-- The victim pick of a fill in B2 is free among the qualified valid ways, which
-- covers pseudo-LRU and every other order.
function victim_allowed(w: way_t): boolean;
var any_invalid: boolean;
begin
  any_invalid := exists v: way_t do !b2.tags[v].valid end;
  if any_invalid then
    return !b2.tags[w].valid;
  end;
  return !line_has_entries(b2.tags[w].line);
end;

function pick_allowed(pick: way_t): boolean;
var first: way_index_t;
begin
  if b2.item != FILL | b2.failed then
    return pick = 0;
  end;
  first := WAY_COUNT;
  for w: way_t do
    if first = WAY_COUNT & victim_allowed(w) then
      first := w;
    end;
  end;
  if first = WAY_COUNT then
    return pick = 0;
  end;
  return victim_allowed(pick);
end;

function quiet(): boolean;
begin
  return !busy(b1) & !busy(b2) & !busy(b3) & !busy(b4)
    & head.item = BUBBLE & fill.item = BUBBLE & clean_way = WAY_COUNT
    & age_count = 0
    & forall l: line_t do !requested[l] end;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.item := BUBBLE;
end;

procedure clear_history(var h: history_rec);
begin
  undefine h;
  h.kind := NO_WRITE;
end;

-- Forwarding matches on the line alone and carries the whole record.
function forward_match(source_line: line_t; source_class: class_t;
                       line: line_t; class: class_t; c: class_t): boolean;
begin
  if VARIANT = CLASS_FORWARD then
    return source_line = line & source_class = class & c = class;
  end;
  return source_line = line;
end;

function apply(content: record_t; op: op_t; class: class_t): record_t;
var result: record_t;
begin
  result := content;
  if op = CREDIT then
    if content[class] < VALUE_MAX then
      result[class] := content[class] + 1;
    end;
  else
    if content[class] > 0 then
      result[class] := content[class] - 1;
    end;
  end;
  return result;
end;

procedure complete(line: line_t; seq: seq_t);
begin
  assert seq = completed[line] "operations on one destination out of order";
  completed[line] := (completed[line] + 1) % SEQ_MOD;
end;

function rebase(seq: seq_t; shift: seq_t): seq_t;
begin
  return (seq + SEQ_MOD - shift) % SEQ_MOD;
end;

-- Count order stamps from the next operation to complete, so that equal
-- histories give equal states.
procedure renumber();
var shift: seq_t;
begin
  for l: line_t do
    shift := completed[l];
    if shift != 0 then
      if head.item = NEW & head.line = l then head.seq := rebase(head.seq, shift); end;
      if b1.item = NEW & b1.line = l then b1.seq := rebase(b1.seq, shift); end;
      if b2.item = NEW & b2.line = l then b2.seq := rebase(b2.seq, shift); end;
      if b3.item = NEW & b3.line = l then b3.seq := rebase(b3.seq, shift); end;
      if (b1.item = REPLAY | b2.item = REPLAY | b3.item = REPLAY) then
        if b1.item = REPLAY & b1.line = l then b1.seq := rebase(b1.seq, shift); end;
        if b2.item = REPLAY & b2.line = l then b2.seq := rebase(b2.seq, shift); end;
        if b3.item = REPLAY & b3.line = l then b3.seq := rebase(b3.seq, shift); end;
      end;
      for e: entry_t do
        if entries[e].state != FREE & entries[e].line = l then
          entries[e].seq := rebase(entries[e].seq, shift);
        end;
      end;
      accepted[l] := rebase(accepted[l], shift);
      completed[l] := 0;
    end;
  end;
end;

-- START

startstate
begin
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine data[w];
    dirty[w] := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    undefine ages[e];
  end;
  age_count := 0;
  clear_stage(b1);
  clear_stage(b2);
  clear_stage(b3);
  clear_stage(b4);
  clear_history(h1);
  clear_history(h2);
  clear_stage(head);
  clear_stage(fill);
  clean_way := WAY_COUNT;
  waited := 0;
  for l: line_t do
    requested[l] := false;
    for c: class_t do
      memory[l][c] := 0;
      reference[l][c] := 0;
    end;
    accepted[l] := 0;
    completed[l] := 0;
  end;
end;

-- ENVIRONMENT

ruleset line: line_t; op: op_t; class: class_t do
  rule "offer operation"
    head.item = BUBBLE
  ==>
  begin
    head.item := NEW;
    head.line := line;
    head.op := op;
    head.class := class;
    head.seq := accepted[line];
    accepted[line] := (accepted[line] + 1) % SEQ_MOD;
    assert accepted[line] != completed[line] "too many operations on one line";
  end;
end;

-- Memory answers a read at any time after its request, with the record it holds
-- then. The message model covers the write fence that makes this safe.
ruleset line: line_t; failed: boolean do
  rule "read data"
    requested[line] & fill.item = BUBBLE & (READ_ERRORS | !failed)
  ==>
  begin
    fill.item := FILL;
    fill.line := line;
    fill.failed := failed;
    if !failed then
      fill.content := memory[line];
    end;
    requested[line] := false;
  end;
end;

rule "start clean"
  CLEAN_STEPS & clean_way = WAY_COUNT
==>
begin
  clean_way := 0;
end;

-- CLOCK EDGE

ruleset pick: way_t do
  rule "clock"
    pick_allowed(pick)
  ==>
  var n1: stage_rec;
  var n2: stage_rec;
  var n3: stage_rec;
  var n4: stage_rec;
  var m1: history_rec;
  var m2: history_rec;
  var forward: record_t;
  var forwarded: array[class_t] of boolean;
  var hit: way_index_t;
  var free: entry_index_t;
  var oldest: entry_index_t;
  var primaries: 0..ENTRY_COUNT;
  begin
    -- HISTORY
    m2 := h1;
    clear_history(m1);
    if (b4.item = NEW | b4.item = REPLAY) & b4.outcome = HIT then
      m1.kind := OP_WRITE;
      m1.line := b4.line;
      m1.class := b4.class;
      m1.content := b4.content;
    elsif set_step(b4) then
      m1.kind := SET_WRITE;
    end;

    -- B3 TO B4: UPDATE
    n4 := b3;
    if (b3.item = NEW | b3.item = REPLAY) & b3.outcome = HIT then
      for c: class_t do
        forwarded[c] := false;
      end;
      undefine forward;
      for c: class_t do
        -- newest first: B4, then the two history registers
        if (b4.item = NEW | b4.item = REPLAY) & b4.outcome = HIT
           & forward_match(b4.line, b4.class, b3.line, b3.class, c) then
          forward[c] := b4.content[c];
          forwarded[c] := true;
        end;
        if !forwarded[c] & h1.kind = OP_WRITE
           & forward_match(h1.line, h1.class, b3.line, b3.class, c) then
          forward[c] := h1.content[c];
          forwarded[c] := true;
        end;
        if !forwarded[c] & h2.kind = OP_WRITE
           & forward_match(h2.line, h2.class, b3.line, b3.class, c) then
          forward[c] := h2.content[c];
          forwarded[c] := true;
        end;
        if !forwarded[c] then
          assert !b3.base_collided "SRAM word used after a read on the edge of its own write";
          forward[c] := b3.base[c];
        end;
      end;

      assert forward = reference[b3.line] "record at B3 differs from the sequential table";
      complete(b3.line, b3.seq);
      n4.base := forward;
      n4.content := apply(forward, b3.op, b3.class);
      reference[b3.line] := n4.content;
      undefine n4.base_collided;
    elsif b3.item = REPLAY & b3.outcome = DROP then
      complete(b3.line, b3.seq);
    end;

    -- B2 TO B3: TAG COMPARE, PARK AND MISS, VICTIM
    n3 := b2;
    undefine n3.tags;
    undefine n3.tags_collided;
    undefine n3.data;
    undefine n3.collided;
    undefine n3.matched;
    undefine n3.matched_state;
    if b2.item = NEW | b2.item = REPLAY | b2.item = FILL | b2.item = CLEAN then
      assert !b2.tags_collided "tag used after a read on the edge of its own write";
    end;

    if b2.item = NEW | b2.item = REPLAY then
      hit := WAY_COUNT;
      for w: way_t do
        if b2.tags[w].valid & b2.tags[w].line = b2.line then
          hit := w;
        end;
      end;
    end;

    if b2.item = NEW then
      n3.outcome := HIT;
      if b2.matched then
        n3.outcome := PARK;
        n3.park_state := b2.matched_state;
      end;
      if VARIANT != NO_STAGE_COMPARE then
        if b3.item = NEW & b3.line = b2.line & b3.outcome != HIT then
          n3.outcome := PARK;
          n3.park_state := (b3.outcome = MISS) ? WAITING : b3.park_state;
        end;
        if b4.item = NEW & b4.line = b2.line & b4.outcome != HIT then
          n3.outcome := PARK;
          n3.park_state := (b4.outcome = MISS) ? WAITING : b4.park_state;
        end;
      end;

      if n3.outcome = PARK then
        if n3.park_state = ISSUED then
          n3.park_state := READY;
        elsif n3.park_state = ISSUED_FAILED then
          n3.park_state := FAILED;
        end;
        if hit < WAY_COUNT & ready_at_once() then
          n3.park_state := READY;
        elsif n3.park_state != FAILED then
          n3.park_state := WAITING;
        end;
      elsif hit < WAY_COUNT then
        n3.way := hit;
        n3.base := b2.data[hit];
        n3.base_collided := b2.collided[hit];
      else
        n3.outcome := MISS;
      end;
    end;

    if b2.item = REPLAY then
      if b2.failed then
        n3.outcome := DROP;
      else
        assert hit < WAY_COUNT "replay finds its line evicted";
        n3.outcome := HIT;
        n3.way := hit;
        n3.base := b2.data[hit];
        n3.base_collided := b2.collided[hit];
      end;
    end;

    if b2.item = FILL & !b2.failed then
      assert victim_allowed(pick) "fill with no way free of entries";
      n3.way := pick;
      n3.victim := b2.tags[pick].valid & dirty[pick];
      if n3.victim then
        assert !b2.collided[pick] "victim read on the edge of its own write";
        n3.victim_line := b2.tags[pick].line;
        n3.victim_record := b2.data[pick];
      end;
    end;

    if b2.item = CLEAN then
      n3.victim := b2.tags[b2.way].valid & dirty[b2.way];
      if n3.victim then
        assert !b2.collided[b2.way] "victim read on the edge of its own write";
        n3.victim_line := b2.tags[b2.way].line;
        n3.victim_record := b2.data[b2.way];
      end;
    end;

    -- B1 TO B2: SRAM READ AND ENTRY COMPARE
    -- The read is launched on this edge, so it misses the write that B4 lands on it.
    n2 := b1;
    if busy(b1) then
      n2.tags_collided := b4.item = FILL & !b4.failed;
      for w: way_t do
        n2.tags[w] := tags[w];
        if tags[w].valid then
          n2.data[w] := data[w];
        else
          undefine n2.data[w];
        end;
        n2.collided[w] := (b4.item = NEW | b4.item = REPLAY) & b4.outcome = HIT & b4.way = w
          | (b4.item = FILL & !b4.failed & b4.way = w);
      end;
    end;
    if b1.item = NEW then
      n2.matched := false;
      for e: entry_t do
        if entries[e].state != FREE & entries[e].line = b1.line
           & (unissued(entries[e].state) | !dropout()) then
          n2.matched := true;
          n2.matched_state := entries[e].state;
        end;
      end;
    end;

    -- B0 TO B1: ISSUE
    clear_stage(n1);
    oldest := oldest_ready();
    if oldest < ENTRY_COUNT & !set_held() then
      n1.item := REPLAY;
      n1.entry := oldest;
      n1.line := entries[oldest].line;
      n1.op := entries[oldest].op;
      n1.class := entries[oldest].class;
      n1.seq := entries[oldest].seq;
      n1.failed := entries[oldest].state = FAILED;
      entries[oldest].state := (entries[oldest].state = FAILED) ? ISSUED_FAILED : ISSUED;
    elsif fill_can_issue() then
      n1 := fill;
      clear_stage(fill);
      waited := 0;
    elsif clean_can_issue() then
      n1.item := CLEAN;
      n1.way := clean_way;
      clean_way := (clean_way + 1 = WAY_COUNT) ? WAY_COUNT : clean_way + 1;
      waited := 0;
    elsif new_can_issue() then
      n1 := head;
      clear_stage(head);
    end;
    if step_waiting() & n1.item != FILL & n1.item != CLEAN then
      assert waited < WAIT_LIMIT "fill or clean step starved at B0";
      waited := waited + 1;
    end;

    -- ENTRY ALLOCATION AT THE END OF B3
    free := ENTRY_COUNT;
    if b3.item = NEW & (b3.outcome = PARK | b3.outcome = MISS) then
      for e: entry_t do
        if free = ENTRY_COUNT & entries[e].state = FREE then
          free := e;
        end;
      end;
      assert free < ENTRY_COUNT "entry allocated with none free";
    end;

    -- B4: WRITES, ENTRY RELEASE, MESSAGES
    if (b4.item = NEW | b4.item = REPLAY) & b4.outcome = HIT then
      data[b4.way] := b4.content;
      if b4.content != b4.base then
        dirty[b4.way] := true;
      end;
    end;

    if b4.item = NEW & b4.outcome = MISS then
      assert !requested[b4.line] "second read of one line";
      requested[b4.line] := true;
    end;

    if b4.item = REPLAY then
      entries[b4.entry].state := FREE;
      undefine entries[b4.entry].line;
      undefine entries[b4.entry].op;
      undefine entries[b4.entry].class;
      undefine entries[b4.entry].seq;
      undefine entries[b4.entry].primary;
      for i: entry_t do
        if i < age_count & ages[i] = b4.entry then
          for j: entry_t do
            if j >= i & j + 1 < age_count then
              ages[j] := ages[j+1];
            end;
          end;
          undefine ages[age_count - 1];
          age_count := age_count - 1;
        end;
      end;
    end;

    if b4.item = FILL then
      primaries := 0;
      for e: entry_t do
        if entries[e].state = WAITING & entries[e].line = b4.line & entries[e].primary then
          primaries := primaries + 1;
        end;
      end;
      assert primaries = 1 "fill without exactly one waiting primary entry";
      if !b4.failed then
        assert way_of(b4.line) = WAY_COUNT "fill of a line already cached";
        assert b4.content = reference[b4.line] "fill data differs from the sequential table";
        if b4.victim then
          memory[b4.victim_line] := b4.victim_record;
        end;
        tags[b4.way].valid := true;
        tags[b4.way].line := b4.line;
        data[b4.way] := b4.content;
        dirty[b4.way] := false;
      end;
      for e: entry_t do
        if entries[e].state = WAITING & entries[e].line = b4.line then
          entries[e].state := b4.failed ? FAILED : READY;
        end;
      end;
    end;

    if b4.item = CLEAN & b4.victim then
      memory[b4.victim_line] := b4.victim_record;
      dirty[b4.way] := false;
    end;

    if free < ENTRY_COUNT then
      entries[free].state := (b3.outcome = MISS) ? WAITING : b3.park_state;
      entries[free].line := b3.line;
      entries[free].op := b3.op;
      entries[free].class := b3.class;
      entries[free].seq := b3.seq;
      entries[free].primary := b3.outcome = MISS;
      ages[age_count] := free;
      age_count := age_count + 1;
    end;

    -- COMMIT
    if !set_step(n4) & !((n4.item = NEW | n4.item = REPLAY) & n4.outcome = HIT) then
      undefine n4.way;
    end;
    undefine n4.seq;
    undefine n4.op;
    if n4.item = NEW & n4.outcome != PARK then
      undefine n4.park_state;
    end;
    b4 := n4;
    b3 := n3;
    b2 := n2;
    b1 := n1;
    h1 := m1;
    h2 := m2;
    renumber();
  end;
end;

-- PROPERTIES

invariant "a defined variant" VARIANT >= PLAN & VARIANT <= NO_DROPOUT_NOR_READY;

invariant "a line sits in one way at most"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "one waiting primary entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state = WAITING & entries[b].state = WAITING
     & entries[a].primary & entries[b].primary) -> entries[a].line != entries[b].line
  end end;

invariant "a waiting line is not cached"
  forall e: entry_t do
    entries[e].state = WAITING -> way_of(entries[e].line) = WAY_COUNT
  end;

-- A waiting entry is answered only by a fill of its line, so one must be on its way.
invariant "every waiting entry has a read on its way"
  forall e: entry_t do
    entries[e].state = WAITING ->
      exists p: entry_t do
        entries[p].state = WAITING & entries[p].primary & entries[p].line = entries[e].line
      end
      & (requested[entries[e].line]
         | (fill.item = FILL & fill.line = entries[e].line)
         | (b1.item = FILL & b1.line = entries[e].line)
         | (b2.item = FILL & b2.line = entries[e].line)
         | (b3.item = FILL & b3.line = entries[e].line)
         | (b4.item = FILL & b4.line = entries[e].line)
         | (b4.item = NEW & b4.outcome = MISS & b4.line = entries[e].line))
  end;

invariant "memory and cache agree with the sequential table when quiet"
  quiet() ->
    forall l: line_t do
      accepted[l] = completed[l]
      & (way_of(l) < WAY_COUNT
           -> (data[way_of(l)] = reference[l] & (dirty[way_of(l)] | memory[l] = reference[l])))
      & (way_of(l) = WAY_COUNT -> memory[l] = reference[l])
    end;

liveness "every operation is answered and every fill installed" quiet();
