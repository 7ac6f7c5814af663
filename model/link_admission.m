-- ===========================================================================
-- link_admission.m    Link admission and group word pipeline, per cycle
-- ===========================================================================
-- Reduced from the design: two fire lanes and shards instead of four, one
-- head register per lane, one group (GROUPS 2 puts two groups on two
-- banks), one store index per shard, leg and group (so a second live leg
-- sits on the other shard), a cancel window of one per shard instead of
-- four, two output slots, and small budgets of placements, fires and
-- CLOSEs. Client cancels, and so DISARM, are off at these sizes (CANCELS 1
-- turns them on). The four control lanes and the CLOSE queue are one queue
-- here, so the CLOSE barrier holds by construction. The router holds
-- placements of a closing group, and a shard answers a cancel at once, so
-- its fires have left it by then (the message model checks both). At most
-- one CLOSE per group is in the link. The response output is always ready,
-- so only the child-order output stalls admission. The owed scan may offer
-- any owed group in any cycle, or none, and either lane may hold the older
-- head.

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  LANES       : 2;
  GROUPS      : 1;
  HEADS       : 1;
  DEPTH       : 1;
  WINDOW      : 1;
  SLOTS       : 2;
  PENDING_MAX : 7;
  SPARE       : 2;
  INDICES     : 1;
  PLACES      : 3;
  CANCELS     : 0;
  FIRES       : 2;
  CLOSES      : 1;

  -- The control lane issues nothing while an ARM is in S1, S2 or the
  -- replay register, so one replay entry is enough and no DISARM or CLOSE
  -- passes a replayed ARM. With SERIAL_ARM at 0 the register needs three
  -- entries and a CLOSE must also wait for a replayed ARM of its group
  -- (FIX_CLOSE_REPLAY 1). Either part alone fails.
  SERIAL_ARM       : 1;
  REPLAY_DEPTH     : 1;
  FIX_CLOSE_REPLAY : 0;

type
  lane_t       : 0 .. LANES - 1;
  group_t      : 0 .. GROUPS - 1;
  leg_t        : 0 .. 1;
  index_t      : 0 .. INDICES - 1;
  record_ix_t  : 0 .. SPARE;
  head_count_t : 0 .. HEADS;
  count_t      : 0 .. DEPTH;
  window_t     : 0 .. WINDOW;
  replay_count_t : 0 .. REPLAY_DEPTH;
  slot_t       : 0 .. SLOTS;
  pending_t    : 0 .. PENDING_MAX;
  ahead_t      : 0 .. HEADS + 2;

  -- a placement at one location, as the shard sees it
  place_t : enum { P_NONE, P_RESTING, P_FIRED, P_DISARMING };

  fire_t : record
    group : group_t;
    leg   : leg_t;
    index : index_t;
  end;

  stage_t : record
    valid : boolean;
    lane  : lane_t;
    group : group_t;
    leg   : leg_t;
    index : index_t;
    flag  : boolean;
  end;

  ctl_kind_t : enum { ARM, DISARM, CLOSE };
  ctl_t : record
    kind  : ctl_kind_t;
    group : group_t;
    leg   : leg_t;
    shard : lane_t;
    index : index_t;
  end;

  record_t : record
    valid : boolean;
    leg   : leg_t;
    shard : lane_t;
    index : index_t;
  end;

  word_t : record
    closing : boolean;
    pending : pending_t;
    rec     : array [record_ix_t] of record_t;
  end;

  bank_op_t : enum { OP_ARM, OP_DISARM, OP_CLOSE, OP_VISIT, OP_DONE };
  bank_stage_t : record
    valid  : boolean;
    op     : bank_op_t;
    group  : group_t;
    leg    : leg_t;
    shard  : lane_t;
    index  : index_t;
    replay : boolean;
    stored : word_t;
  end;

  result_t : record
    next_word  : word_t;
    send       : array [lane_t] of boolean;
    send_leg   : array [lane_t] of leg_t;
    send_index : array [lane_t] of index_t;
    replay     : boolean;
    free       : boolean;
    owed_set   : boolean;
    owed_clear : boolean;
  end;

  cancel_t : record
    group : group_t;
    leg   : leg_t;
    index : index_t;
  end;

  done_t : record
    group : group_t;
    ahead : ahead_t;
    fresh : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  -- fire lanes, A and B, outputs
  fire_queue   : array [lane_t] of array [0 .. HEADS - 1] of fire_t;
  fire_count   : array [lane_t] of head_count_t;
  stage_a      : stage_t;
  stage_b      : stage_t;
  last_valid   : boolean;
  last_group   : group_t;
  ord_held     : slot_t;
  cancel_held  : slot_t;
  closed_held  : slot_t;

  -- flag arrays and group words
  released     : array [group_t] of boolean;
  owed         : array [group_t] of boolean;
  word         : array [group_t] of word_t;

  -- control lane, replay, visits, bank pipeline
  ctl_queue    : array [0 .. DEPTH - 1] of ctl_t;
  ctl_count    : count_t;
  ca_valid     : boolean;
  ca           : ctl_t;
  replay_queue : array [0 .. REPLAY_DEPTH - 1] of ctl_t;
  replay_count : replay_count_t;
  replay_busy  : boolean;
  visit_valid  : boolean;
  visit_group  : group_t;
  prefer_visit : boolean;
  done_turn    : lane_t;
  s1           : bank_stage_t;
  s2           : bank_stage_t;
  s2_flag      : boolean;
  s2_hit       : boolean;
  s2_same      : boolean;
  prev_free    : boolean;

  -- cancels at the shards and answers queued in the link
  cxl_queue    : array [lane_t] of array [0 .. WINDOW - 1] of cancel_t;
  cxl_count    : array [lane_t] of window_t;
  done_queue   : array [lane_t] of array [0 .. WINDOW - 1] of done_t;
  done_count   : array [lane_t] of window_t;

  -- sequential reference, in admission order
  ref_released : array [group_t] of boolean;
  ref_owed     : array [group_t] of boolean;
  ref_word     : array [group_t] of word_t;

  -- shards, client and checker
  place        : array [group_t] of array [leg_t] of array [lane_t] of
                 array [index_t] of place_t;
  life_released: array [group_t] of boolean;
  close_sent   : array [group_t] of boolean;
  places_left  : 0 .. PLACES;
  cancels_left : 0 .. CANCELS;
  fires_left   : 0 .. FIRES;
  closes_left  : 0 .. CLOSES;
  idle         : boolean;

-- ===========================================================================
-- Functions
-- ===========================================================================
function fire_in_link(g : group_t) : boolean;
begin
  if (stage_a.valid & stage_a.group = g) | (stage_b.valid & stage_b.group = g) then
    return true;
  endif;
  for l : lane_t do
    for i := 0 to HEADS - 1 do
      if i < fire_count[l] & fire_queue[l][i].group = g then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function undecided(l : lane_t) : ahead_t;
begin
  return fire_count[l] + ((stage_a.valid & stage_a.lane = l) ? 1 : 0) +
         ((stage_b.valid & stage_b.lane = l) ? 1 : 0);
end;

function cancels_of(g : group_t) : pending_t;
var n : pending_t;
begin
  n := 0;
  for l : lane_t do
    for i := 0 to WINDOW - 1 do
      if i < cxl_count[l] & cxl_queue[l][i].group = g then
        n := n + 1;
      endif;
      if i < done_count[l] & done_queue[l][i].group = g then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if s1.valid & s1.op = OP_DONE & s1.group = g then
    n := n + 1;
  endif;
  if s2.valid & s2.op = OP_DONE & s2.group = g then
    n := n + 1;
  endif;
  return n;
end;

function arm_in_flight(g : group_t) : boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < ctl_count & ctl_queue[i].kind = ARM & ctl_queue[i].group = g then
      return true;
    endif;
  endfor;
  return (ca_valid & ca.kind = ARM & ca.group = g) |
         (exists i : 0 .. REPLAY_DEPTH - 1 do
            i < replay_count & replay_queue[i].group = g
          endexists) |
         (s1.valid & s1.op = OP_ARM & s1.group = g);
end;

function arm_ahead() : boolean;
begin
  return replay_count > 0 | (s1.valid & s1.op = OP_ARM) | (s2.valid & s2.op = OP_ARM);
end;

function wanted(w : word_t; flag : boolean; r : record_ix_t) : boolean;
begin
  return w.rec[r].valid & (r = SPARE | flag | w.closing);
end;

function want_any(w : word_t; flag : boolean) : boolean;
begin
  return exists r : record_ix_t do wanted(w, flag, r) endexists;
end;

function record_leg(w : word_t; r : record_ix_t) : leg_t;
begin
  if r = SPARE then
    return w.rec[r].leg;
  endif;
  return r;
end;

procedure clear_record(var x : record_t);
begin
  x.valid := false;
  x.leg := 0;
  x.shard := 0;
  x.index := 0;
end;

procedure clear_word(var w : word_t);
begin
  w.closing := false;
  w.pending := 0;
  for r : record_ix_t do
    clear_record(w.rec[r]);
  endfor;
end;

procedure clear_stage(var stage : bank_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- ===========================================================================
-- Group word transition
-- ===========================================================================
-- Both the S2 stage (with its forwarded word and flag) and the sequential
-- reference (with the word and flag in admission order) run this.
function step(op : bank_stage_t; w : word_t; flag : boolean) : result_t;
var
  res  : result_t;
  room : array [lane_t] of boolean;
  r    : record_ix_t;
begin
  res.next_word := w;
  res.replay := false;
  res.free := false;
  for l : lane_t do
    res.send[l] := false;
    res.send_leg[l] := 0;
    res.send_index[l] := 0;
    room[l] := cxl_count[l] + done_count[l] < WINDOW;
  endfor;

  switch op.op
  case OP_ARM:
    if !w.rec[op.leg].valid then
      res.next_word.rec[op.leg].valid := true;
      res.next_word.rec[op.leg].shard := op.shard;
      res.next_word.rec[op.leg].index := op.index;
    elsif !w.rec[SPARE].valid then
      res.next_word.rec[SPARE].valid := true;
      res.next_word.rec[SPARE].leg := op.leg;
      res.next_word.rec[SPARE].shard := op.shard;
      res.next_word.rec[SPARE].index := op.index;
    else
      res.replay := true;
    endif;

  case OP_DISARM:
    if w.rec[op.leg].valid & w.rec[op.leg].shard = op.shard &
       w.rec[op.leg].index = op.index then
      clear_record(res.next_word.rec[op.leg]);
    elsif w.rec[SPARE].valid & w.rec[SPARE].leg = op.leg &
          w.rec[SPARE].shard = op.shard & w.rec[SPARE].index = op.index then
      clear_record(res.next_word.rec[SPARE]);
    endif;

  -- one cancel per shard and cycle
  case OP_VISIT:
    for i : record_ix_t do
      r := i;
      if wanted(w, flag, r) & room[w.rec[r].shard] &
         !res.send[w.rec[r].shard] & res.next_word.pending < PENDING_MAX then
        res.send[w.rec[r].shard] := true;
        res.send_leg[w.rec[r].shard] := record_leg(w, r);
        res.send_index[w.rec[r].shard] := w.rec[r].index;
        clear_record(res.next_word.rec[r]);
        res.next_word.pending := res.next_word.pending + 1;
      endif;
    endfor;

  case OP_DONE:
    assert w.pending > 0 "cancel-done with no cancel pending";
    res.next_word.pending := w.pending - 1;

  case OP_CLOSE:
    res.next_word.closing := true;
  endswitch;

  res.free := (op.op = OP_CLOSE | op.op = OP_DISARM | op.op = OP_DONE) &
              res.next_word.closing & res.next_word.pending = 0 &
              !exists x : record_ix_t do res.next_word.rec[x].valid endexists &
              !(FIX_CLOSE_REPLAY = 1 &
                exists i : 0 .. REPLAY_DEPTH - 1 do
                  i < replay_count & replay_queue[i].group = op.group
                endexists);
  res.owed_set := !res.free &
                  (op.op = OP_CLOSE |
                   ((op.op = OP_ARM | op.op = OP_VISIT) &
                    want_any(res.next_word, flag)));
  res.owed_clear := res.free | (op.op = OP_VISIT & !want_any(res.next_word, flag));
  if res.free then
    clear_word(res.next_word);
  endif;
  return res;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================
startstate "reset"
begin
  undefine fire_queue;
  undefine ctl_queue;
  undefine cxl_queue;
  undefine done_queue;
  undefine stage_a;
  undefine stage_b;
  stage_a.valid := false;
  stage_b.valid := false;
  last_valid := false;
  undefine last_group;
  ord_held := 0;
  cancel_held := 0;
  closed_held := 0;
  ctl_count := 0;
  ca_valid := false;
  undefine ca;
  replay_count := 0;
  replay_busy := false;
  undefine replay_queue;
  visit_valid := false;
  undefine visit_group;
  prefer_visit := false;
  done_turn := 0;
  clear_stage(s1);
  clear_stage(s2);
  s2_flag := false;
  s2_hit := false;
  s2_same := false;
  prev_free := false;
  for l : lane_t do
    fire_count[l] := 0;
    cxl_count[l] := 0;
    done_count[l] := 0;
  endfor;
  for g : group_t do
    released[g] := false;
    owed[g] := false;
    clear_word(word[g]);
    ref_released[g] := false;
    ref_owed[g] := false;
    clear_word(ref_word[g]);
    life_released[g] := false;
    close_sent[g] := false;
    for leg : leg_t do
      for l : lane_t do
        for i : index_t do
          place[g][leg][l][i] := P_NONE;
        endfor;
      endfor;
    endfor;
  endfor;
  places_left := PLACES;
  cancels_left := CANCELS;
  fires_left := FIRES;
  closes_left := CLOSES;
  idle := false;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================
-- Every stage reads the registers as they were at the start of the cycle,
-- and every write takes effect at its end. In admission order the S2
-- operation of a cycle comes before the fire decided in that cycle.
ruleset ord_ready : boolean; older : lane_t; scan : 0 .. GROUPS do
rule "cycle"
  true
==>
var
  ord_room      : boolean;
  rsp_room      : boolean;
  go            : boolean;
  pick          : lane_t;
  release_now   : boolean;
  release_group : group_t;
  order_now     : boolean;
  suppress_now  : boolean;
  g             : group_t;
  w             : word_t;
  flag_s2       : boolean;
  res           : result_t;
  ref           : result_t;
  write_valid   : boolean;
  write_group   : group_t;
  closed_room   : boolean;
  done_any      : boolean;
  done_lane     : lane_t;
  ctl_ready     : boolean;
  ctl_op        : ctl_t;
  ctl_replay    : boolean;
  take_ctl      : boolean;
  take_visit    : boolean;
  visit_ready   : boolean;
  issue         : bank_stage_t;
begin
  idle := false;

  -- ------------------------------------------------------------------------
  -- Pick into A, only with output room
  -- ------------------------------------------------------------------------
  ord_room := (stage_a.valid ? 1 : 0) + (stage_b.valid ? 1 : 0) + ord_held < SLOTS;
  rsp_room := (stage_a.valid ? 1 : 0) + (stage_b.valid ? 1 : 0) + cancel_held < SLOTS;
  go := (fire_count[0] > 0 | fire_count[1] > 0) & ord_room & rsp_room;
  pick := older;
  if fire_count[pick] = 0 then
    pick := 1 - older;
  endif;

  -- ------------------------------------------------------------------------
  -- Group word stage S2, then the reference
  -- ------------------------------------------------------------------------
  write_valid := s2.valid;
  undefine write_group;
  undefine res;
  undefine ref;
  if s2.valid then
    g := s2.group;
    write_group := g;
    if s2_same then
      w := word[g];
    else
      w := s2.stored;
    endif;
    cover "word taken from the previous write" s2_same & !prev_free;
    cover "release caught by the S1 compare" s2_hit & !s2_flag;
    cover "flag of a group freed just ahead" s2_same & prev_free;
    flag_s2 := !(s2_same & prev_free) & (s2_flag | s2_hit);
    res := step(s2, w, flag_s2);
    ref := step(s2, ref_word[g], ref_released[g]);

    assert res = ref "group word stage differs from the reference";
    assert res.free | !res.next_word.closing | res.next_word.pending > 0 |
           (exists x : record_ix_t do res.next_word.rec[x].valid endexists) |
           (FIX_CLOSE_REPLAY = 1 &
            exists i : 0 .. REPLAY_DEPTH - 1 do
              i < replay_count & replay_queue[i].group = g
            endexists)
      "closing group left with nothing to wait for";

    cover "ARM recorded in the spare record"
      s2.op = OP_ARM & !res.replay & w.rec[s2.leg].valid;
    cover "ARM replayed" s2.op = OP_ARM & res.replay;
    cover "replayed ARM recorded" s2.op = OP_ARM & s2.replay & !res.replay;
    cover "visit leaves a cancel owed for lack of window"
      s2.op = OP_VISIT & want_any(res.next_word, flag_s2);
    cover "CLOSE finishes at once" s2.op = OP_CLOSE & res.free;
    -- The serial lane admits a CLOSE only with no ARM in flight, and the
    -- router holds later placements of the group, so this row of the word
    -- transition cannot be reached. It is asserted here instead of covered.
    assert SERIAL_ARM = 0 | !(s2.op = OP_ARM & w.closing)
      "ARM admitted while its group closes";
    cover "three records valid"
      forall r : record_ix_t do res.next_word.rec[r].valid endforall;

    -- the replay register
    if s2.op = OP_ARM then
      if s2.replay then
        replay_busy := false;
        if !res.replay then
          for i := 0 to REPLAY_DEPTH - 1 do
            if i < REPLAY_DEPTH - 1 then
              replay_queue[i] := replay_queue[i + 1];
            endif;
          endfor;
          undefine replay_queue[REPLAY_DEPTH - 1];
          replay_count := replay_count - 1;
        endif;
      elsif res.replay then
        assert replay_count < REPLAY_DEPTH "replay register lost an ARM";
        replay_queue[replay_count].kind := ARM;
        replay_queue[replay_count].group := g;
        replay_queue[replay_count].leg := s2.leg;
        replay_queue[replay_count].shard := s2.shard;
        replay_queue[replay_count].index := s2.index;
        replay_count := replay_count + 1;
      endif;
    endif;

    if res.free then
      assert !fire_in_link(g) "group freed while one of its fires is in the link";
      assert cancels_of(g) = 1 & s2.op = OP_DONE | cancels_of(g) = 0
        "group freed while a cancel is unanswered";
      assert !arm_in_flight(g) "group freed while one of its ARMs is in flight";
      assert forall leg : leg_t do forall l : lane_t do forall i : index_t do
               place[g][leg][l][i] != P_RESTING & place[g][leg][l][i] != P_FIRED
             endforall endforall endforall
        "group freed while one of its legs rests or fires";
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Decision in B, with the release of the previous cycle bypassed
  -- ------------------------------------------------------------------------
  release_now := false;
  order_now := false;
  suppress_now := false;
  undefine release_group;
  if stage_b.valid then
    g := stage_b.group;
    assert place[g][stage_b.leg][stage_b.lane][stage_b.index] = P_FIRED
      "fire without a fired leg";
    place[g][stage_b.leg][stage_b.lane][stage_b.index] := P_NONE;
    for i := 0 to WINDOW - 1 do
      if i < done_count[stage_b.lane] & done_queue[stage_b.lane][i].ahead > 0 then
        done_queue[stage_b.lane][i].ahead := done_queue[stage_b.lane][i].ahead - 1;
      endif;
    endfor;
    cover "release bypassed to the next fire"
      !stage_b.flag & last_valid & last_group = g;
    if stage_b.flag | (last_valid & last_group = g) then
      suppress_now := true;
    else
      release_now := true;
      release_group := g;
      order_now := true;
    endif;
    assert release_now = !(ref_released[g] & !(write_valid & ref.free & write_group = g))
      "fire decision differs from the reference";
    cover "fire releases a closing group" release_now & ref_word[g].closing;
    if release_now then
      assert !life_released[g] "group released twice in one lifetime";
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Issue S0: cancel-dones first, then control and visits in turn
  -- ------------------------------------------------------------------------
  closed_room := ((s1.valid & (s1.op = OP_CLOSE | s1.op = OP_DONE | s1.op = OP_DISARM)) ? 1 : 0) +
                 ((s2.valid & (s2.op = OP_CLOSE | s2.op = OP_DONE | s2.op = OP_DISARM)) ? 1 : 0) +
                 closed_held < SLOTS;
  done_any := false;
  undefine done_lane;
  for offset := 0 to LANES - 1 do
    if !done_any then
      done_lane := (done_turn + offset) % LANES;
      if done_count[done_lane] > 0 then
        cover "cancel-done waits for an earlier fire"
          done_queue[done_lane][0].ahead > 0;
        if done_queue[done_lane][0].ahead = 0 & closed_room &
           !(s2.valid & s2.group = done_queue[done_lane][0].group) then
          done_any := true;
        endif;
      endif;
    endif;
  endfor;

  -- the replay register holds the control lane while it is full
  ctl_replay := replay_count > 0;
  if ctl_replay then
    ctl_ready := !replay_busy;
    ctl_op := replay_queue[0];
  else
    ctl_ready := ca_valid & !(SERIAL_ARM = 1 & arm_ahead());
    cover "control lane waits behind an ARM in flight"
      ca_valid & SERIAL_ARM = 1 & arm_ahead();
    if ca_valid then
      ctl_op := ca;
    else
      undefine ctl_op;
    endif;
  endif;
  ctl_ready := ctl_ready & !(s2.valid & s2.group = ctl_op.group) &
               (ctl_op.kind = ARM | closed_room);
  visit_ready := visit_valid & !(s2.valid & s2.group = visit_group);
  take_ctl := !done_any & ctl_ready & (!visit_ready | !prefer_visit);
  take_visit := !done_any & visit_ready & !take_ctl;

  clear_stage(issue);
  if done_any then
    issue.valid := true;
    issue.op := OP_DONE;
    issue.group := done_queue[done_lane][0].group;
    issue.replay := false;
    for i := 0 to WINDOW - 1 do
      if i < WINDOW - 1 then
        done_queue[done_lane][i] := done_queue[done_lane][i + 1];
      endif;
    endfor;
    undefine done_queue[done_lane][WINDOW - 1];
    done_count[done_lane] := done_count[done_lane] - 1;
    done_turn := (done_lane + 1) % LANES;
  elsif take_ctl then
    issue.valid := true;
    switch ctl_op.kind
    case ARM:    issue.op := OP_ARM;
    case DISARM: issue.op := OP_DISARM;
    case CLOSE:  issue.op := OP_CLOSE;
    endswitch;
    issue.group := ctl_op.group;
    issue.replay := ctl_replay;
    if ctl_op.kind != CLOSE then
      issue.leg := ctl_op.leg;
      issue.shard := ctl_op.shard;
      issue.index := ctl_op.index;
    endif;
  elsif take_visit then
    issue.valid := true;
    issue.op := OP_VISIT;
    issue.group := visit_group;
    issue.replay := false;
  endif;
  if issue.valid then
    issue.stored := word[issue.group];
  endif;
  if take_ctl | take_visit then
    prefer_visit := take_ctl;
  endif;

  -- ------------------------------------------------------------------------
  -- Stage registers
  -- ------------------------------------------------------------------------
  -- S1 to S2, with the flag read and both same-group compares made in S1
  if s1.valid then
    s2_flag := released[s1.group];
    s2_hit := release_now & release_group = s1.group;
    s2_same := s2.valid & s2.group = s1.group;
    prev_free := s2_same & res.free;
  else
    s2_flag := false;
    s2_hit := false;
    s2_same := false;
    prev_free := false;
  endif;
  s2 := s1;
  s1 := issue;

  -- B and A
  if stage_a.valid then
    stage_b := stage_a;
    stage_b.flag := released[stage_a.group];
  else
    undefine stage_b;
    stage_b.valid := false;
  endif;
  assert !(fire_count[0] > 0 | fire_count[1] > 0) | !ord_room | !rsp_room | go
    "a waiting fire was not admitted";
  if go then
    cover "fire admitted while the bank is busy" s1.valid | s2.valid;
    stage_a.valid := true;
    stage_a.lane := pick;
    stage_a.group := fire_queue[pick][0].group;
    stage_a.leg := fire_queue[pick][0].leg;
    stage_a.index := fire_queue[pick][0].index;
    undefine stage_a.flag;
    for i := 0 to HEADS - 1 do
      if i < HEADS - 1 then
        fire_queue[pick][i] := fire_queue[pick][i + 1];
      endif;
    endfor;
    undefine fire_queue[pick][HEADS - 1];
    fire_count[pick] := fire_count[pick] - 1;
  else
    undefine stage_a;
    stage_a.valid := false;
  endif;
  last_valid := release_now;
  if release_now then
    last_group := release_group;
  else
    undefine last_group;
  endif;

  -- control admission register and visit register
  if (!ca_valid | (take_ctl & !ctl_replay)) & ctl_count > 0 then
    ca_valid := true;
    ca := ctl_queue[0];
    for i := 0 to DEPTH - 1 do
      if i < DEPTH - 1 then
        ctl_queue[i] := ctl_queue[i + 1];
      endif;
    endfor;
    undefine ctl_queue[DEPTH - 1];
    ctl_count := ctl_count - 1;
  elsif take_ctl & !ctl_replay then
    ca_valid := false;
    undefine ca;
  endif;
  if take_ctl & ctl_replay then
    replay_busy := true;
  endif;
  if !visit_valid | take_visit then
    if scan < GROUPS then
      visit_valid := owed[scan];
      visit_group := scan;
    else
      visit_valid := false;
    endif;
    if !visit_valid then
      undefine visit_group;
    endif;
  endif;

  -- word write, cancels, flag arrays and the reference
  if write_valid then
    word[write_group] := res.next_word;
    ref_word[write_group] := ref.next_word;
    for l : lane_t do
      if res.send[l] then
        assert cxl_count[l] < WINDOW "cancel window overrun";
        cxl_queue[l][cxl_count[l]].group := write_group;
        cxl_queue[l][cxl_count[l]].leg := res.send_leg[l];
        cxl_queue[l][cxl_count[l]].index := res.send_index[l];
        cxl_count[l] := cxl_count[l] + 1;
      endif;
    endfor;
  endif;
  for x : group_t do
    released[x] := (released[x] | (release_now & release_group = x)) &
                   !(write_valid & res.free & write_group = x);
    owed[x] := (owed[x] & !(write_valid & res.owed_clear & write_group = x)) |
               (write_valid & res.owed_set & write_group = x) |
               (release_now & release_group = x);
    if write_valid & write_group = x then
      ref_released[x] := ref_released[x] & !ref.free;
      ref_owed[x] := (ref_owed[x] & !ref.owed_clear) | ref.owed_set;
    endif;
    if release_now & release_group = x then
      ref_released[x] := true;
      ref_owed[x] := true;
    endif;
  endfor;
  if release_now then
    life_released[release_group] := true;
  endif;
  if write_valid & res.free then
    life_released[write_group] := false;
    close_sent[write_group] := false;
  endif;

  -- outputs
  if ord_ready & ord_held > 0 then
    ord_held := ord_held - 1;
  endif;
  if order_now then
    assert ord_held < SLOTS "child-order output overflow";
    ord_held := ord_held + 1;
  endif;
  if cancel_held > 0 then
    cancel_held := cancel_held - 1;
  elsif closed_held > 0 then
    closed_held := closed_held - 1;
  endif;
  if suppress_now then
    assert cancel_held < SLOTS "response output overflow";
    cancel_held := cancel_held + 1;
  endif;
  if write_valid & res.free then
    assert closed_held < SLOTS "GROUP_CLOSED output overflow";
    closed_held := closed_held + 1;
  endif;

  -- wait counts are taken at the clock edge
  for l : lane_t do
    for i := 0 to WINDOW - 1 do
      if i < done_count[l] then
        done_queue[l][i].fresh := false;
      endif;
    endfor;
  endfor;
end;
endruleset;

-- ===========================================================================
-- Shards and client, between clock edges
-- ===========================================================================
-- Any placement at a free location, except into a closing group
ruleset g : group_t; leg : leg_t; l : lane_t; i : index_t do
  rule "shard sends an ARM"
    places_left > 0 & ctl_count < DEPTH & !close_sent[g] & place[g][leg][l][i] = P_NONE
  ==>
  begin
    idle := false;
    ctl_queue[ctl_count].kind := ARM;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := leg;
    ctl_queue[ctl_count].shard := l;
    ctl_queue[ctl_count].index := i;
    ctl_count := ctl_count + 1;
    place[g][leg][l][i] := P_RESTING;
    places_left := places_left - 1;
  end;

  rule "client cancels a leg"
    cancels_left > 0 & place[g][leg][l][i] = P_RESTING
  ==>
  begin
    idle := false;
    place[g][leg][l][i] := P_DISARMING;
    cancels_left := cancels_left - 1;
  end;

  -- other shards' control messages may overtake it
  rule "shard sends a DISARM"
    ctl_count < DEPTH & place[g][leg][l][i] = P_DISARMING
  ==>
  begin
    idle := false;
    ctl_queue[ctl_count].kind := DISARM;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := leg;
    ctl_queue[ctl_count].shard := l;
    ctl_queue[ctl_count].index := i;
    ctl_count := ctl_count + 1;
    place[g][leg][l][i] := P_NONE;
  end;

  rule "shard sends a fire"
    fires_left > 0 & fire_count[l] < HEADS & place[g][leg][l][i] = P_RESTING
  ==>
  begin
    idle := false;
    fire_queue[l][fire_count[l]].group := g;
    fire_queue[l][fire_count[l]].leg := leg;
    fire_queue[l][fire_count[l]].index := i;
    fire_count[l] := fire_count[l] + 1;
    for c := 0 to WINDOW - 1 do
      if c < done_count[l] & done_queue[l][c].fresh then
        cover "cancel-done counts a fire of its own cycle" true;
        done_queue[l][c].ahead := done_queue[l][c].ahead + 1;
      endif;
    endfor;
    place[g][leg][l][i] := P_FIRED;
    fires_left := fires_left - 1;
  end;
endruleset;

ruleset g : group_t do
  rule "client sends CLOSE"
    closes_left > 0 & ctl_count < DEPTH & !close_sent[g]
  ==>
  begin
    idle := false;
    ctl_queue[ctl_count].kind := CLOSE;
    ctl_queue[ctl_count].group := g;
    undefine ctl_queue[ctl_count].leg;
    undefine ctl_queue[ctl_count].shard;
    undefine ctl_queue[ctl_count].index;
    ctl_count := ctl_count + 1;
    close_sent[g] := true;
    closes_left := closes_left - 1;
  end;
endruleset;

-- The shard removes the leg if it still rests at the location
ruleset l : lane_t do
  rule "shard answers a cancel"
    cxl_count[l] > 0
  ==>
  var c : cancel_t;
  begin
    idle := false;
    c := cxl_queue[l][0];
    for i := 0 to WINDOW - 1 do
      if i < WINDOW - 1 then
        cxl_queue[l][i] := cxl_queue[l][i + 1];
      endif;
    endfor;
    undefine cxl_queue[l][WINDOW - 1];
    cxl_count[l] := cxl_count[l] - 1;
    if place[c.group][c.leg][l][c.index] = P_RESTING then
      place[c.group][c.leg][l][c.index] := P_NONE;
    endif;
    assert done_count[l] < WINDOW "cancel-done queue overflow";
    done_queue[l][done_count[l]].group := c.group;
    done_queue[l][done_count[l]].ahead := undecided(l);
    done_queue[l][done_count[l]].fresh := true;
    done_count[l] := done_count[l] + 1;
  end;
endruleset;

-- ===========================================================================
-- Drained
-- ===========================================================================
-- The checker runs with stuttering deadlock detection, so a state that no
-- rule can change is an error. A drained link may set the idle bit, which
-- every other rule clears.
function drained() : boolean;
begin
  return !stage_a.valid & !stage_b.valid & ord_held = 0 & cancel_held = 0 &
         closed_held = 0 & ctl_count = 0 & !ca_valid & replay_count = 0 &
         !s1.valid & !s2.valid & !visit_valid &
         (forall l : lane_t do
            fire_count[l] = 0 & cxl_count[l] = 0 & done_count[l] = 0
          endforall) &
         (forall g : group_t do
            !owed[g] & !word[g].closing &
            forall leg : leg_t do forall l : lane_t do forall i : index_t do
              !(released[g] & place[g][leg][l][i] = P_RESTING) &
              place[g][leg][l][i] != P_DISARMING
            endforall endforall endforall
          endforall);
end;

rule "drained"
  !idle & drained()
==>
begin
  idle := true;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================
invariant "link state equals the reference"
  forall g : group_t do
    released[g] = ref_released[g] & owed[g] = ref_owed[g] & word[g] = ref_word[g]
  endforall;

invariant "released flag follows the lifetime's decisions"
  forall g : group_t do
    life_released[g] = ref_released[g]
  endforall;

invariant "a wanted record has its owed bit"
  forall g : group_t do
    want_any(ref_word[g], ref_released[g]) -> ref_owed[g]
  endforall;

invariant "pending counts the cancels of the group"
  forall g : group_t do
    ref_word[g].pending = cancels_of(g)
  endforall;

invariant "a resting leg of a released or closing group has a cancel coming"
  forall g : group_t do forall leg : leg_t do forall l : lane_t do forall i : index_t do
    ((ref_released[g] | ref_word[g].closing) & place[g][leg][l][i] = P_RESTING) ->
    (arm_in_flight(g) | (s2.valid & s2.op = OP_ARM & s2.group = g) |
     (exists c : 0 .. WINDOW - 1 do
        c < cxl_count[l] & cxl_queue[l][c].group = g &
        cxl_queue[l][c].leg = leg & cxl_queue[l][c].index = i
      endexists) |
     (ref_word[g].rec[leg].valid & ref_word[g].rec[leg].shard = l &
      ref_word[g].rec[leg].index = i) |
     (ref_word[g].rec[SPARE].valid & ref_word[g].rec[SPARE].leg = leg &
      ref_word[g].rec[SPARE].shard = l & ref_word[g].rec[SPARE].index = i))
  endforall endforall endforall endforall;
