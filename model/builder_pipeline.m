-- Read side of one column FIFO and the builder, one rule firing per core cycle

const
  FIFO_WORDS: 3;
  WORDS: 3;

  -- Rule choices, set by the Makefile for each run
  READ_LIMIT: 2;
  POP_BACK_TO_BACK: false;

type
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  sram_index_t: 0..FIFO_WORDS-1;
  sram_fill_t: 0..FIFO_WORDS;

var
  -- Column side
  written: word_count_t;
  write_pending: boolean;
  write_word: word_t;

  -- SRAM contents, oldest first
  sram: array [sram_index_t] of word_t;
  sram_fill: sram_fill_t;

  -- Read pipeline and two-word head
  read_in_flight: boolean;
  flight_word: word_t;
  capture_valid: boolean;
  capture_word: word_t;
  head_valid: boolean;
  head_word: word_t;
  spare_valid: boolean;
  spare_word: word_t;

  -- Builder
  pop: boolean;
  taken: word_count_t;

function occupied(): 0..4;
var count: 0..4;
begin
  count := 0;
  if head_valid then count := count + 1; end;
  if spare_valid then count := count + 1; end;
  if capture_valid then count := count + 1; end;
  if read_in_flight then count := count + 1; end;
  return count;
end;

function free_words(): 0..FIFO_WORDS;
begin
  if write_pending then
    return FIFO_WORDS - sram_fill - 1;
  else
    return FIFO_WORDS - sram_fill;
  end;
end;

function fifo_empty(): boolean;
begin
  return !write_pending & sram_fill = 0 & !read_in_flight & !capture_valid &
         !head_valid & !spare_valid;
end;

function builder_may_pop(): boolean;
begin
  return head_valid & taken < WORDS & (POP_BACK_TO_BACK | !pop);
end;

startstate
begin
  written := 0;
  write_pending := false;
  undefine write_word;
  undefine sram;
  sram_fill := 0;
  read_in_flight := false;
  undefine flight_word;
  capture_valid := false;
  undefine capture_word;
  head_valid := false;
  undefine head_word;
  spare_valid := false;
  undefine spare_word;
  pop := false;
  taken := 0;
end;

-- The column may write and the builder may pop, each when it is allowed to.
-- Not writing or not popping covers a token with nothing to grant and a busy east register.
ruleset write: boolean; take: boolean do
  rule "cycle"
    (write -> written < WORDS & free_words() >= 1) &
    (take -> builder_may_pop())
  ==>
  var read_issue: boolean;
  var head_pop: boolean;
  var read_word: word_t;
  var next_write_pending: boolean;
  var next_write_word: word_t;
  begin
    read_issue := !write_pending & sram_fill > 0 & occupied() < READ_LIMIT;
    head_pop := pop & head_valid;
    assert !pop | head_valid "pop with no head word";

    -- Builder decision on this cycle's head
    if take then
      assert head_word = taken "builder took a word out of order, twice or after a loss";
      taken := taken + 1;
    end;

    -- Column write register
    undefine next_write_word;
    next_write_pending := write;
    if write then
      next_write_word := written;
      written := written + 1;
    end;

    -- Single port, the pending write wins
    undefine read_word;
    if write_pending then
      assert sram_fill < FIFO_WORDS "SRAM written while full";
      sram[sram_fill] := write_word;
      sram_fill := sram_fill + 1;
    elsif read_issue then
      read_word := sram[0];
      for i: sram_index_t do
        if i < sram_fill - 1 then
          sram[i] := sram[i + 1];
        end;
      end;
      sram_fill := sram_fill - 1;
      undefine sram[sram_fill];
    end;

    -- Head and spare take the capture register
    if head_pop & spare_valid then
      head_word := spare_word;
      spare_valid := capture_valid;
      undefine spare_word;
      if capture_valid then spare_word := capture_word; end;
    elsif head_pop | !head_valid then
      head_valid := capture_valid;
      undefine head_word;
      if capture_valid then head_word := capture_word; end;
    elsif !spare_valid then
      spare_valid := capture_valid;
      undefine spare_word;
      if capture_valid then spare_word := capture_word; end;
    else
      assert !capture_valid "capture word dropped";
    end;

    capture_valid := read_in_flight;
    undefine capture_word;
    if read_in_flight then capture_word := flight_word; end;
    read_in_flight := read_issue;
    undefine flight_word;
    if read_issue then flight_word := read_word; end;

    write_pending := next_write_pending;
    undefine write_word;
    if write then write_word := next_write_word; end;
    pop := take;
  end;
end;

invariant "empty FIFO holds no word"
  fifo_empty() -> taken = written;

invariant "words in the FIFO match the count"
  written - taken = (write_pending ? 1 : 0) + sram_fill +
    (read_in_flight ? 1 : 0) + (capture_valid ? 1 : 0) +
    (head_valid ? 1 : 0) + (spare_valid ? 1 : 0) - (pop ? 1 : 0);

liveness "builder takes every word"
  taken = WORDS;
