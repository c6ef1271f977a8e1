-- The S0 choice of revision B's slice pipeline with its match lock, re-entry and touch
-- registers, one rule a slice clock edge. Everything that these registers do not hold is
-- chosen freely at every edge: whether a lookup, an insert, a way clear or a replay could be
-- taken, the in-flight match at S1, the full compare at S4, the way hit at S2, a write of an
-- insert or clear, and whether the waiting insert is for the touched bucket. Any behaviour of
-- the slice is therefore one of the model's.

var
  -- S1 to S4
  s1_lookup_q: boolean;
  lock_new_q: boolean;
  s2_allocate_q: boolean;
  s2_matched_q: boolean;
  s3_matched_q: boolean;
  s4_matched_q: boolean;

  -- match lock
  lock_q: boolean;
  reentry_q: boolean;

  -- write of a touch (touch_q with write_ways) and of an insert or clear
  touch_q: boolean;

  -- the outcome at the last edge at which a touch's write was due with an insert waiting
  dropped: boolean;
  replay_first: boolean;
  nothing_taken: boolean;

startstate
begin
  s1_lookup_q := false;
  lock_new_q := false;
  s2_allocate_q := false;
  s2_matched_q := false;
  s3_matched_q := false;
  s4_matched_q := false;
  lock_q := false;
  reentry_q := false;
  touch_q := false;
  dropped := false;
  replay_first := false;
  nothing_taken := false;
end;

ruleset lookup_ready: boolean; insert_valid: boolean; clear_ready: boolean; replay_ok: boolean do
ruleset match: boolean; equal: boolean; hit: boolean; other_write: boolean; same_bucket: boolean do
rule "edge"
  var
    ways_busy: boolean;
    ways_yield: boolean;
    ways_free: boolean;
    lookup_ok: boolean;
    insert_ok: boolean;
    clear_ok: boolean;
    take_lookup: boolean;
    take_insert: boolean;
    take_replay: boolean;
    s1_lookup: boolean;
    allocate: boolean;
    matched: boolean;
    s4_copy: boolean;
    s4_reject: boolean;
  begin
    -- S0 CHOICE
    ways_busy := touch_q | other_write;
    ways_yield := touch_q & same_bucket;
    ways_free := !ways_busy | (ways_yield & insert_valid & !reentry_q);
    lookup_ok := lookup_ready & (!lock_q | reentry_q) & ways_free;
    insert_ok := insert_valid & ways_free & !reentry_q;
    clear_ok := clear_ready & ways_free & !reentry_q;
    take_lookup := false;
    take_insert := false;
    take_replay := false;
    if reentry_q & lookup_ok then
      take_lookup := true;
    elsif replay_ok then
      take_replay := true;
    elsif insert_ok then
      take_insert := true;
    elsif clear_ok then
    elsif lookup_ok then
      take_lookup := true;
    end;

    -- MEETINGS AS THE PROBE COUNTS THEM
    dropped := false;
    replay_first := false;
    nothing_taken := false;
    if ways_busy & ways_yield & insert_valid then
      if take_insert then
        dropped := true;
      elsif take_replay then
        replay_first := true;
      elsif reentry_q then
        nothing_taken := true;
      end;
    end;

    -- S1 MATCH, S4 CONFIRM
    s1_lookup := s1_lookup_q & !lock_new_q;
    allocate := s1_lookup & !match;
    matched := s1_lookup & match;
    s4_copy := s4_matched_q & equal;
    s4_reject := s4_matched_q & !equal;

    -- REGISTERS
    -- A touch is an allocating lookup at S2 whose Bloom test and way compare hit.
    touch_q := s2_allocate_q & hit;
    s4_matched_q := s3_matched_q;
    s3_matched_q := s2_matched_q;
    s2_matched_q := matched;
    s2_allocate_q := allocate;
    lock_q := matched | (lock_q & !allocate & !s4_copy);
    lock_new_q := matched;
    reentry_q := s4_reject | (reentry_q & !take_lookup);
    s1_lookup_q := take_lookup;
  end;
end;
end;

invariant "no touch is due while a rejected lookup waits"
  !(touch_q & reentry_q);

invariant "a touch's write never finds nothing taken for a waiting rejected lookup"
  !nothing_taken;

cover "insert read at a touch's write edge" dropped;
cover "replay taken at a touch's write edge" replay_first;
