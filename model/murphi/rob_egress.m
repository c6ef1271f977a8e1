-- SIZES
const
  SEQS: 8;                -- reorder buffer slots, seq modulo 8
  IN_USE: 4;              -- lookups accepted and not yet departed
  QUEUE_DEPTH: 3;         -- completion queue
  RELEASE_DEPTH: 8;

type
  seq_t: 0..SEQS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  release_count_t: 0..RELEASE_DEPTH;
  skid_count_t: 0..2;
  choice_t: 0..SEQS;                 -- SEQS means no completion

  lookup_state: enum { FREE, PENDING, WAITING, SENT };

  -- completion queue entry, the word is its seq, undefined for a skip
  completion_rec: record
    verdict: boolean;
    seq: seq_t;
  end;

var
  -- lookups in use, departed to departed + IN_USE - 1
  lookup: array [seq_t] of lookup_state;
  departed: seq_t;

  -- completion queue
  queue: array [queue_index_t] of completion_rec;
  queue_count: queue_count_t;

  -- reorder buffer
  head: seq_t;
  done: array [seq_t] of boolean;
  macro: array [seq_t] of seq_t;
  head_done: boolean;
  read_pending: boolean;
  read_word: seq_t;
  held_valid: boolean;
  held_word: seq_t;
  release_room: boolean;

  -- egress
  out_valid: boolean;
  out_word: seq_t;
  skid_count: skid_count_t;
  skid_first: seq_t;
  skid_second: seq_t;
  left_q: boolean;
  release_count: release_count_t;

  -- environment mode for the drain check
  steady: boolean;
  drained: boolean;
  waited: array [seq_t] of boolean;     -- completed while drained, and not in the cycle just past

-- HELPERS

-- the oldest lookup in use that has no verdict yet
function next_in_order(): choice_t;
var
  s: seq_t;
begin
  for k: 0..IN_USE-1 do
    s := (departed + k) % SEQS;
    if lookup[s] = PENDING | lookup[s] = WAITING then
      return s;
    endif;
  endfor;
  return SEQS;
end;

function queue_word(): seq_t;
begin
  return queue[0].seq;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

startstate "reset"
begin
  for s: seq_t do
    lookup[s] := (s < IN_USE ? PENDING : FREE);
    done[s] := false;
  endfor;
  departed := 0;
  undefine queue;
  queue_count := 0;
  head := 0;
  undefine macro;
  head_done := false;
  read_pending := false;
  undefine read_word;
  held_valid := false;
  undefine held_word;
  release_room := false;
  out_valid := false;
  undefine out_word;
  skid_count := 0;
  undefine skid_first;
  undefine skid_second;
  left_q := false;
  release_count := 0;
  steady := false;
  drained := false;
  undefine waited;
end;

-- ONE CLOCK CYCLE
-- The parameters are what the neighbours do in this cycle: verify pushes a
-- completion for any lookup without a verdict (a verdict, or a skip for a first
-- candidate), the caller drives res_ready, and dispatch moves the release
-- queue on (a pop, or a bypass while the queue is empty). Verify's pipe is
-- left out. Its issue rule only lets a result into the pipe while the queue
-- can take it and every result ahead of it, so a push never finds the queue
-- full, and that is all the model asks of a push.

ruleset choice: choice_t; verdict: boolean; ready: boolean; release_go: boolean do
rule "clock"
  (choice = SEQS ? !verdict
   : queue_count < QUEUE_DEPTH & (lookup[choice] = WAITING & verdict | lookup[choice] = PENDING & (verdict | !steady)))
  & (!steady | (ready & release_go & (choice = SEQS | choice = next_in_order())))
==>
var
  on_path: boolean;
  egress_count: 0..3;
  egress_room: boolean;
  queue_valid: boolean;
  queue_verdict: boolean;
  queue_seq: seq_t;
  at_head: boolean;
  head_read: boolean;
  bypass: boolean;
  hold: boolean;
  write: boolean;
  skip: boolean;
  advance: boolean;
  verdict_valid: boolean;
  verdict_word: seq_t;
  out_load: boolean;
  left: boolean;
  owed: 0..5;
  release_pop: boolean;
  next_head_done: boolean;
  leaving: seq_t;
begin
  -- REORDER BUFFER DECISION
  on_path := read_pending | held_valid;
  egress_count := skid_count;
  if out_valid then egress_count := egress_count + 1; endif;
  egress_room := egress_count + (on_path ? 1 : 0) <= 2;
  queue_valid := queue_count > 0;
  queue_verdict := queue_valid & queue[0].verdict;
  if queue_verdict then
    queue_seq := queue_word();
  endif;
  at_head := queue_verdict & release_room & egress_room;
  if at_head then
    at_head := queue_seq = head;
  endif;
  head_read := head_done & release_room & egress_room;
  bypass := at_head & !on_path;
  hold := at_head & on_path;
  write := queue_verdict & !bypass & !hold & !head_read;
  skip := queue_valid & !queue_verdict;
  advance := head_read | bypass | hold;

  -- Copies start no release, and the model counts every verdict as one that does.
  owed := egress_count + (on_path ? 1 : 0) + (left_q ? 1 : 0);

  assert !(head_done & at_head) "head verdict both in the macro and at the queue head";
  if write then
    assert !done[queue_seq] "completion written to a done slot";
  endif;

  -- VERDICT TO EGRESS
  verdict_valid := on_path | bypass;
  if read_pending then
    verdict_word := read_word;
  elsif held_valid then
    verdict_word := held_word;
  elsif bypass then
    verdict_word := queue_word();
  else
    undefine verdict_word;
  endif;

  -- EGRESS
  out_load := !out_valid | ready;
  left := out_valid & ready;
  assert !(verdict_valid & !out_load & skid_count = 2) "verdict sent to a full egress";
  if left then
    leaving := out_word;
  endif;

  if out_load then
    out_valid := skid_count != 0 | verdict_valid;
    if skid_count != 0 then
      out_word := skid_first;
    elsif verdict_valid then
      out_word := verdict_word;
    else
      undefine out_word;
    endif;
    if skid_count = 1 then
      if verdict_valid then
        skid_first := verdict_word;
      else
        undefine skid_first;
        skid_count := 0;
      endif;
    elsif skid_count = 2 then
      skid_first := skid_second;
      if verdict_valid then
        skid_second := verdict_word;
      else
        undefine skid_second;
        skid_count := 1;
      endif;
    endif;
  elsif verdict_valid then
    if skid_count = 0 then
      skid_first := verdict_word;
    else
      skid_second := verdict_word;
    endif;
    skid_count := skid_count + 1;
  endif;

  -- RELEASE QUEUE
  release_room := owed + 2 <= RELEASE_DEPTH - release_count;
  release_pop := release_go & release_count > 0;
  if left_q & !(release_go & release_count = 0) then
    assert release_count < RELEASE_DEPTH "release pushed into a full queue";
    release_count := release_count + 1;
  endif;
  if release_pop then
    release_count := release_count - 1;
  endif;
  left_q := left;

  -- MACRO, HEAD AND HELD VERDICT
  -- The next head's flag is taken before this edge's write, as the register is.
  if advance then
    next_head_done := done[(head + 1) % SEQS];
  elsif write & queue_seq = head then
    next_head_done := true;
  else
    next_head_done := head_done;
  endif;
  -- A slot's word is forgotten once read, so that a second read without a
  -- write fails as a read of an undefined value.
  if head_read then
    read_word := macro[head];
    undefine macro[head];
    done[head] := false;
  else
    undefine read_word;
  endif;
  if write then
    done[queue_seq] := true;
    macro[queue_seq] := queue_word();
  endif;
  if hold then
    held_word := queue_word();
  else
    undefine held_word;
  endif;
  held_valid := hold;
  read_pending := head_read;
  head_done := next_head_done;
  if advance then
    head := (head + 1) % SEQS;
  endif;
  if bypass | hold | write | skip then
    pop_queue();
  endif;

  -- DEPARTURE
  -- Once drained, a cycle without a departure is allowed only while every
  -- verdict waiting arrived in the cycle just past.
  if drained & !left then
    for s: seq_t do
      if !isundefined(waited[s]) then
        assert !waited[s] "no verdict left while one had waited";
      endif;
    endfor;
  endif;
  if left then
    assert leaving = departed "verdict out of order, twice or with another lookup's word";
    lookup[departed] := FREE;
    undefine waited[departed];
    lookup[(departed + IN_USE) % SEQS] := PENDING;
    departed := (departed + 1) % SEQS;
  endif;
  for s: seq_t do
    if !isundefined(waited[s]) then
      waited[s] := true;
    endif;
  endfor;

  -- COMPLETION
  if choice < SEQS then
    assert queue_count < QUEUE_DEPTH "completion queue overflow";
    queue[queue_count].verdict := verdict;
    if verdict then
      queue[queue_count].seq := choice;
      lookup[choice] := SENT;
      if drained then
        waited[choice] := false;
      endif;
    else
      lookup[choice] := WAITING;
    endif;
    queue_count := queue_count + 1;
  endif;

  if steady & forall s: seq_t do !done[s] endforall then
    drained := true;
  endif;
end;
end;

-- From here on the caller takes every verdict, completions come in seq order
-- with verdicts, and dispatch sends a release in every cycle. The completion
-- queue must be empty so that no older completion is out of order. Four
-- queued releases would hold the stream back by the release rule alone.
rule "steady from here"
  !steady & queue_count = 0 & release_count <= 3
==>
begin
  steady := true;
end;

-- PROPERTIES

invariant "head_done follows done at the head"
  head_done = done[head];

invariant "read data and the held verdict never meet"
  !(read_pending & held_valid);

invariant "egress entries fill from the output register"
  !(skid_count > 0 & !out_valid);

invariant "once drained, nothing is written to the macro"
  !drained | forall s: seq_t do !done[s] endforall;

liveness "a verdict leaves"
  left_q;

liveness "the macro drains in steady operation"
  !steady | drained;
