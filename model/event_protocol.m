-- Event building at the level of messages

const
  COLUMNS: 2;
  REGIONS: 1;
  ENTRIES: 1;
  QUEUE_DEPTH: 2;
  FIFO_WORDS: 3;
  NUMBERS: 4;
  TAGS: 2;
  PASSING_TAGS: 1;
  HITS: 2;
  TRIGGERS: 2;

  -- Rule choices, set by the Makefile for each run
  SERVE_BY_PARITY: true;
  IDLE_HEADER_GUARD: true;
  STALE_AT_COLUMN: true;
  AGING: true;

type
  column_t: 0..COLUMNS-1;
  region_t: 0..REGIONS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  word_index_t: 0..FIFO_WORDS-1;
  word_count_t: 0..FIFO_WORDS;
  number_t: 0..NUMBERS-1;
  tag_t: 0..TAGS-1;
  passing_tag_t: 0..PASSING_TAGS-1;
  hit_t: 0..HITS-1;
  hit_count_t: 0..HITS;
  trigger_t: 0..TRIGGERS-1;
  trigger_count_t: 0..TRIGGERS;

  hit_state_t: enum { UNSENT, STORED, LOST, WRITTEN, REFUSED, EXPIRED, RECEIVED };
  fifo_kind_t: enum { HIT_WORD, END_WORD };
  east_kind_t: enum { HEADER, EAST_HIT, TRAILER };
  phase_t: enum { IDLE, COLLECT, CLOSE };

  queue_entry_t: record
    number: number_t;
    tag: tag_t;
    stale: boolean;
    trigger: trigger_t;
  end;

  fifo_word_t: record
    kind: fifo_kind_t;
    hit: hit_t;
    number: number_t;
    tag: tag_t;
    truncated: boolean;
    trigger: trigger_t;
  end;

  column_state_t: record
    serving: boolean;
    number: number_t;
    tag: tag_t;
    parity: boolean;
    truncated: boolean;
    trigger: trigger_t;
    done_number: number_t;
    done_parity: boolean;
    entry: array [region_t] of array [entry_t] of hit_t;
    fifo: array [word_index_t] of fifo_word_t;
    fill: word_count_t;
  end;

  east_word_t: record
    kind: east_kind_t;
    number: number_t;
    tag: tag_t;
    hit: hit_t;
    flags: array [column_t] of boolean;
    count: hit_count_t;
    trigger: trigger_t;
  end;

var
  -- Trigger queue
  queue: array [slot_t] of queue_entry_t;
  queue_fill: fill_t;
  next_number: number_t;
  head_parity: boolean;
  accepted: trigger_count_t;
  last_trigger_tag: tag_t;

  -- Columns
  column: array [column_t] of column_state_t;

  -- Builder and east link
  phase: phase_t;
  build_column: column_t;
  build_number: number_t;
  build_tag: tag_t;
  build_trigger: trigger_t;
  build_flags: array [column_t] of boolean;
  build_count: hit_count_t;
  built_parity: boolean;
  east: east_word_t;
  east_valid: boolean;

  -- Crossing counter passing a tag by more than 120
  aged_queue: array [tag_t] of boolean;
  aged_column: array [column_t] of array [tag_t] of boolean;

  -- Ghost record of the hits and triggers sent
  hits_sent: hit_count_t;
  hit_state: array [hit_t] of hit_state_t;
  hit_column: array [hit_t] of column_t;
  hit_tag: array [hit_t] of tag_t;
  hit_trigger: array [hit_t] of trigger_t;
  trigger_number: array [trigger_t] of number_t;
  trigger_tag: array [trigger_t] of tag_t;
  owed: array [trigger_t] of array [hit_t] of boolean;
  marker_written: array [trigger_t] of array [column_t] of boolean;
  marker_truncated: array [trigger_t] of array [column_t] of boolean;

  -- Receiver
  receive_next: trigger_count_t;
  receive_open: boolean;
  receive_column: column_t;
  receive_count: hit_count_t;

function tag_passed(t: tag_t): boolean;
begin
  return aged_queue[t] | exists c: column_t do aged_column[c][t] end;
end;

function fifo_free(c: column_t): word_count_t;
begin
  return FIFO_WORDS - column[c].fill;
end;

function head_is_new(c: column_t): boolean;
begin
  if SERVE_BY_PARITY then
    return column[c].done_parity != head_parity;
  else
    return column[c].done_number != queue[0].number;
  end;
end;

function head_done(c: column_t): boolean;
begin
  return !column[c].serving & !head_is_new(c);
end;

function region_match(c: column_t; r: region_t): boolean;
begin
  return exists e: entry_t do
    !isundefined(column[c].entry[r][e]) &
    hit_tag[column[c].entry[r][e]] = column[c].tag
  end;
end;

function column_match(c: column_t): boolean;
begin
  return exists r: region_t do region_match(c, r) end;
end;

function all_fifos_empty(): boolean;
begin
  return forall c: column_t do column[c].fill = 0 end;
end;

procedure fifo_write(c: column_t; w: fifo_word_t);
begin
  assert column[c].fill < FIFO_WORDS "column FIFO written while full";
  column[c].fifo[column[c].fill] := w;
  column[c].fill := column[c].fill + 1;
end;

procedure fifo_pop(c: column_t);
begin
  for i: word_index_t do
    if i < column[c].fill - 1 then
      column[c].fifo[i] := column[c].fifo[i + 1];
    end;
  end;
  column[c].fill := column[c].fill - 1;
  undefine column[c].fifo[column[c].fill];
end;

procedure write_end_marker(c: column_t);
var w: fifo_word_t;
begin
  alias col: column[c] do
    undefine w;
    w.kind := END_WORD;
    w.number := col.number;
    w.tag := col.tag;
    w.truncated := col.truncated;
    w.trigger := col.trigger;
    fifo_write(c, w);

    -- Completeness of an unflagged event
    -- A hit owed to this trigger may have gone to an earlier trigger with the same tag, written or refused.
    if !col.truncated then
      for h: hit_t do
        if owed[col.trigger][h] & hit_column[h] = c then
          assert hit_state[h] = WRITTEN | hit_state[h] = RECEIVED | hit_state[h] = REFUSED
            "hit of the trigger missing from an end marker without truncation";
        end;
      end;
    end;

    marker_written[col.trigger][c] := true;
    marker_truncated[col.trigger][c] := col.truncated;
    if SERVE_BY_PARITY then
      col.done_parity := col.parity;
    else
      col.done_number := col.number;
    end;
    col.serving := false;
    undefine col.number;
    undefine col.tag;
    undefine col.parity;
    undefine col.truncated;
    undefine col.trigger;
  end;
end;

procedure east_load(w: east_word_t);
begin
  assert !east_valid "builder overwrote the east register";
  east := w;
  east_valid := true;
end;

startstate
begin
  undefine queue;
  queue_fill := 0;
  next_number := 0;
  head_parity := false;
  accepted := 0;
  last_trigger_tag := 0;

  for c: column_t do
    undefine column[c];
    column[c].serving := false;
    if SERVE_BY_PARITY then
      column[c].done_parity := true;
    else
      column[c].done_number := NUMBERS - 1;
    end;
    column[c].fill := 0;
  end;

  phase := IDLE;
  undefine build_column;
  undefine build_number;
  undefine build_tag;
  undefine build_trigger;
  undefine build_flags;
  undefine build_count;
  built_parity := false;
  undefine east;
  east_valid := false;

  for t: tag_t do
    aged_queue[t] := false;
    for c: column_t do
      aged_column[c][t] := false;
    end;
  end;

  hits_sent := 0;
  for h: hit_t do
    hit_state[h] := UNSENT;
    undefine hit_column[h];
    undefine hit_tag[h];
    undefine hit_trigger[h];
  end;
  undefine trigger_number;
  undefine trigger_tag;
  for t: trigger_t do
    for h: hit_t do
      owed[t][h] := false;
    end;
    for c: column_t do
      marker_written[t][c] := false;
      marker_truncated[t][c] := false;
    end;
  end;

  receive_next := 0;
  receive_open := false;
  undefine receive_column;
  undefine receive_count;
end;

-- Hits from the front end

ruleset c: column_t; r: region_t; t: tag_t do
  rule "hit"
    hits_sent < HITS & !tag_passed(t)
  ==>
  var h: hit_t;
  var stored: boolean;
  begin
    h := hits_sent;
    hits_sent := hits_sent + 1;
    hit_column[h] := c;
    hit_tag[h] := t;
    stored := false;
    for e: entry_t do
      if !stored & isundefined(column[c].entry[r][e]) then
        column[c].entry[r][e] := h;
        stored := true;
      end;
    end;
    if stored then
      hit_state[h] := STORED;
    else
      hit_state[h] := LOST;
    end;
  end;
end;

-- Triggers into the queue

ruleset t: tag_t do
  rule "trigger accepted"
    queue_fill < QUEUE_DEPTH & accepted < TRIGGERS &
    t >= last_trigger_tag & !tag_passed(t)
  ==>
  begin
    queue[queue_fill].number := next_number;
    queue[queue_fill].tag := t;
    queue[queue_fill].stale := false;
    queue[queue_fill].trigger := accepted;
    trigger_number[accepted] := next_number;
    trigger_tag[accepted] := t;
    for h: hit_t do
      owed[accepted][h] := hit_state[h] = STORED & hit_tag[h] = t;
    end;
    queue_fill := queue_fill + 1;
    accepted := accepted + 1;
    next_number := (next_number + 1) % NUMBERS;
    last_trigger_tag := t;
  end;
end;

rule "trigger dropped"
  queue_fill = QUEUE_DEPTH
==>
begin
  next_number := (next_number + 1) % NUMBERS;
end;

rule "head retired"
  queue_fill > 0 & forall c: column_t do head_done(c) end
==>
begin
  for c: column_t do
    assert marker_written[queue[0].trigger][c] "head retired without its end marker";
  end;
  for i: slot_t do
    if i < queue_fill - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
  if SERVE_BY_PARITY | IDLE_HEADER_GUARD then
    head_parity := !head_parity;
  end;
end;

-- Crossing counter passing a tag, seen first by the queue or by a column

ruleset t: passing_tag_t do
  rule "queue sees tag pass"
    AGING & !aged_queue[t] & (t = 0 | tag_passed(t - 1))
  ==>
  begin
    aged_queue[t] := true;
    for i: slot_t do
      if i < queue_fill & queue[i].tag = t then
        queue[i].stale := true;
      end;
    end;
  end;
end;

ruleset c: column_t; t: passing_tag_t do
  rule "column sees tag pass"
    AGING & !aged_column[c][t] & (t = 0 | tag_passed(t - 1))
  ==>
  begin
    aged_column[c][t] := true;
  end;
end;

ruleset c: column_t; r: region_t; e: entry_t do
  rule "entry expires"
    !isundefined(column[c].entry[r][e]) &
    aged_column[c][hit_tag[column[c].entry[r][e]]] &
    !(column[c].serving & column[c].tag = hit_tag[column[c].entry[r][e]])
  ==>
  begin
    hit_state[column[c].entry[r][e]] := EXPIRED;
    undefine column[c].entry[r][e];
  end;
end;

-- Column service

ruleset c: column_t do
  rule "column starts trigger"
    !column[c].serving & queue_fill > 0 & head_is_new(c) & fifo_free(c) >= 2
  ==>
  begin
    alias col: column[c] do
      col.serving := true;
      col.number := queue[0].number;
      col.tag := queue[0].tag;
      if SERVE_BY_PARITY then
        col.parity := head_parity;
      end;
      col.trigger := queue[0].trigger;
      col.truncated := false;
      if queue[0].stale | (STALE_AT_COLUMN & aged_column[c][queue[0].tag]) then
        col.truncated := true;
        write_end_marker(c);
      end;
    end;
  end;

  rule "token grants hit"
    column[c].serving & column_match(c)
  ==>
  var r: region_t;
  var e: entry_t;
  var h: hit_t;
  var w: fifo_word_t;
  begin
    alias col: column[c] do
      r := 0;
      while !region_match(c, r) do
        r := r + 1;
      end;
      e := 0;
      while isundefined(col.entry[r][e]) | hit_tag[col.entry[r][e]] != col.tag do
        e := e + 1;
      end;
      h := col.entry[r][e];
      undefine col.entry[r][e];

      assert hit_state[h] = STORED "granted hit not stored";
      assert hit_column[h] = c "hit granted by a second column";
      assert !marker_written[col.trigger][c] "hit written after its end marker";

      if fifo_free(c) - 1 < 2 then
        hit_state[h] := REFUSED;
        col.truncated := true;
      else
        hit_state[h] := WRITTEN;
        hit_trigger[h] := col.trigger;
        undefine w;
        w.kind := HIT_WORD;
        w.hit := h;
        w.number := col.number;
        w.tag := col.tag;
        w.trigger := col.trigger;
        fifo_write(c, w);
      end;
    end;
  end;

  rule "column writes end marker"
    column[c].serving & !column_match(c)
  ==>
  begin
    write_end_marker(c);
  end;
end;

-- Builder

rule "header from column 0"
  phase = IDLE & !east_valid & column[0].fill > 0
==>
var w: east_word_t;
begin
  alias head: column[0].fifo[0] do
    build_number := head.number;
    build_tag := head.tag;
    build_trigger := head.trigger;
  end;
  undefine w;
  w.kind := HEADER;
  w.number := build_number;
  w.tag := build_tag;
  w.trigger := build_trigger;
  east_load(w);
  phase := COLLECT;
  build_column := 0;
  build_count := 0;
end;

rule "header from the queue head"
  phase = IDLE & !east_valid & all_fifos_empty() & queue_fill > 0 &
  (!IDLE_HEADER_GUARD | built_parity = head_parity)
==>
var w: east_word_t;
begin
  build_number := queue[0].number;
  build_tag := queue[0].tag;
  build_trigger := queue[0].trigger;
  undefine w;
  w.kind := HEADER;
  w.number := build_number;
  w.tag := build_tag;
  w.trigger := build_trigger;
  east_load(w);
  phase := COLLECT;
  build_column := 0;
  build_count := 0;
end;

rule "builder pops hit"
  phase = COLLECT & !east_valid & column[build_column].fill > 0 &
  column[build_column].fifo[0].kind = HIT_WORD
==>
var w: east_word_t;
begin
  alias head: column[build_column].fifo[0] do
    assert head.trigger = build_trigger "event takes a word of another trigger";
    undefine w;
    w.kind := EAST_HIT;
    w.hit := head.hit;
    w.trigger := build_trigger;
  end;
  east_load(w);
  build_count := build_count + 1;
  fifo_pop(build_column);
end;

rule "builder pops end marker"
  phase = COLLECT & column[build_column].fill > 0 &
  column[build_column].fifo[0].kind = END_WORD
==>
begin
  alias head: column[build_column].fifo[0] do
    assert head.trigger = build_trigger "event takes a word of another trigger";
    build_flags[build_column] := head.truncated;
  end;
  fifo_pop(build_column);
  if build_column = COLUMNS - 1 then
    phase := CLOSE;
    undefine build_column;
  else
    build_column := build_column + 1;
  end;
end;

rule "builder writes trailer"
  phase = CLOSE & !east_valid
==>
var w: east_word_t;
begin
  undefine w;
  w.kind := TRAILER;
  w.number := build_number;
  w.flags := build_flags;
  w.count := build_count;
  w.trigger := build_trigger;
  east_load(w);
  phase := IDLE;
  if IDLE_HEADER_GUARD then
    built_parity := !built_parity;
  end;
  undefine build_number;
  undefine build_tag;
  undefine build_trigger;
  undefine build_flags;
  undefine build_count;
end;

-- East link and receiver

-- A word may wait here for any number of steps, which covers every pattern of east busy
rule "east sends word"
  east_valid
==>
begin
  switch east.kind
  case HEADER:
    assert !receive_open "header inside an event";
    assert receive_next < TRIGGERS & east.trigger = receive_next
      "event out of trigger order";
    assert east.number = trigger_number[receive_next] "header number wrong";
    assert east.tag = trigger_tag[receive_next] "header tag wrong";
    receive_open := true;
    receive_column := 0;
    receive_count := 0;

  case EAST_HIT:
    assert receive_open "hit outside an event";
    assert hit_state[east.hit] = WRITTEN "hit sent twice or never written";
    assert hit_trigger[east.hit] = receive_next "hit in the wrong event";
    assert hit_tag[east.hit] = trigger_tag[receive_next] "hit tag differs from trigger tag";
    assert hit_column[east.hit] >= receive_column "hits out of column order";
    hit_state[east.hit] := RECEIVED;
    receive_column := hit_column[east.hit];
    receive_count := receive_count + 1;

  case TRAILER:
    assert receive_open "trailer outside an event";
    assert east.number = trigger_number[receive_next] "trailer number wrong";
    assert east.count = receive_count "trailer hit count wrong";
    for c: column_t do
      assert marker_written[receive_next][c] "trailer before an end marker";
      assert east.flags[c] = marker_truncated[receive_next][c] "truncation flag wrong";
    end;
    for h: hit_t do
      assert !(hit_state[h] = WRITTEN & hit_trigger[h] = receive_next)
        "hit written for the event but not sent";
    end;
    receive_open := false;
    undefine receive_column;
    undefine receive_count;
    receive_next := receive_next + 1;
  end;
  undefine east;
  east_valid := false;
end;

-- Properties

invariant "column FIFO within size"
  forall c: column_t do column[c].fill <= FIFO_WORDS end;

invariant "end marker always fits"
  forall c: column_t do column[c].serving -> fifo_free(c) >= 1 end;

invariant "each trigger produces its event"
  receive_next <= accepted;

liveness "system drains"
  queue_fill = 0 & phase = IDLE & !east_valid & all_fifos_empty() &
  forall c: column_t do !column[c].serving end &
  receive_next = accepted;
