-- ===========================================================================
-- link_admission.m    Link admission and group word pipeline, per cycle
-- ===========================================================================
-- Reduced from the design: two fire lanes and shards instead of four, one
-- head register per lane, two groups on two banks, leg L of every group
-- resting in shard L, a cancel window of one per shard instead of four,
-- three fires, three ARMs and two CLOSEs. The four control lanes and the
-- CLOSE queue are one queue here, so the CLOSE barrier holds by
-- construction (the message model checks it). DISARM, client cancels and
-- leg locations are left out. The response output is always ready, so only
-- the child-order output stalls admission. The owed scan may offer any owed
-- group in any cycle, or none, and either lane may hold the older head.

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  LANES       : 2;
  GROUPS      : 2;
  HEADS       : 1;
  DEPTH       : 1;
  FIRES       : 3;
  ARMS        : 3;
  CLOSES      : 2;
  WINDOW      : 1;
  SLOTS       : 4;
  PENDING_MAX : 7;

type
  lane_t       : 0 .. LANES - 1;
  group_t      : 0 .. GROUPS - 1;
  leg_t        : 0 .. 1;
  tag_t        : 0 .. FIRES;
  head_count_t : 0 .. HEADS;
  count_t      : 0 .. DEPTH;
  slot_t       : 0 .. SLOTS;
  pending_t    : 0 .. PENDING_MAX;

  -- a leg's final outcome is its child order, its suppression or its removal
  leg_state_t : enum { L_NONE, L_RESTING, L_FIRED, L_DONE };

  fire_t : record
    group : group_t;
    tag   : tag_t;
  end;

  stage_t : record
    valid : boolean;
    lane  : lane_t;
    group : group_t;
    tag   : tag_t;
    flag  : boolean;
  end;

  ctl_kind_t : enum { ARM, CLOSE };
  ctl_t : record
    kind  : ctl_kind_t;
    group : group_t;
    leg   : leg_t;
  end;

  leg_word_t : record
    recorded : boolean;
    sent     : boolean;
  end;

  word_t : record
    closing : boolean;
    pending : pending_t;
    legs    : array [leg_t] of leg_word_t;
  end;

  bank_op_t : enum { OP_ARM, OP_CLOSE, OP_VISIT, OP_DONE };
  bank_stage_t : record
    valid   : boolean;
    op      : bank_op_t;
    group   : group_t;
    leg     : leg_t;
    removed : boolean;
    stored  : word_t;
  end;

  cancel_t : record
    valid   : boolean;
    group   : group_t;
    removed : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  -- fire lanes, A and B, outputs
  fire_queue  : array [lane_t] of array [0 .. HEADS - 1] of fire_t;
  fire_count  : array [lane_t] of head_count_t;
  stage_a     : stage_t;
  stage_b     : stage_t;
  last_valid  : boolean;
  last_group  : group_t;
  ord_held    : slot_t;
  cancel_held : slot_t;
  closed_held : slot_t;

  -- flag arrays and group words
  released    : array [group_t] of boolean;
  owed        : array [group_t] of boolean;
  word        : array [group_t] of word_t;

  -- control lane, visits, bank pipeline
  ctl_queue   : array [0 .. DEPTH - 1] of ctl_t;
  ctl_count   : count_t;
  ca_valid    : boolean;
  ca          : ctl_t;
  visit_valid : boolean;
  visit_group : group_t;
  prefer_visit: boolean;
  done_turn   : lane_t;
  s1          : bank_stage_t;
  s2          : bank_stage_t;
  s2_flag     : boolean;
  s2_hit      : boolean;
  s2_same     : boolean;
  prev_free   : boolean;

  -- cancels in flight and answers queued, per shard
  cxl         : array [lane_t] of cancel_t;
  done        : array [lane_t] of cancel_t;

  -- shards, client and checker
  leg_state   : array [group_t] of array [leg_t] of leg_state_t;
  group_released : array [group_t] of boolean;
  close_sent  : array [group_t] of boolean;
  fires_left  : 0 .. FIRES;
  arms_left   : 0 .. ARMS;
  closes_left : 0 .. CLOSES;
  next_tag    : array [lane_t] of tag_t;
  last_tag    : array [lane_t] of tag_t;
  idle        : boolean;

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

function cancel_in_flight(g : group_t) : boolean;
begin
  return (exists l : lane_t do
            (cxl[l].valid & cxl[l].group = g) | (done[l].valid & done[l].group = g)
          endexists) |
         (s1.valid & s1.op = OP_DONE & s1.group = g);
end;

function arm_in_flight(g : group_t; leg : leg_t) : boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < ctl_count & ctl_queue[i].kind = ARM & ctl_queue[i].group = g &
       ctl_queue[i].leg = leg then
      return true;
    endif;
  endfor;
  return (ca_valid & ca.kind = ARM & ca.group = g & ca.leg = leg) |
         (s1.valid & s1.op = OP_ARM & s1.group = g & s1.leg = leg) |
         (s2.valid & s2.op = OP_ARM & s2.group = g & s2.leg = leg);
end;

function bank_busy(g : group_t) : boolean;
begin
  return (s1.valid & s1.group = g) | (s2.valid & s2.group = g);
end;

procedure clear_word(var w : word_t);
begin
  w.closing := false;
  w.pending := 0;
  for leg : leg_t do
    w.legs[leg].recorded := false;
    w.legs[leg].sent := false;
  endfor;
end;

procedure clear_stage(var stage : bank_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure pop_fire(l : lane_t);
begin
  for i := 0 to HEADS - 1 do
    if i < HEADS - 1 then
      fire_queue[l][i] := fire_queue[l][i + 1];
    endif;
  endfor;
  undefine fire_queue[l][HEADS - 1];
  fire_count[l] := fire_count[l] - 1;
end;

procedure pop_ctl();
begin
  for i := 0 to DEPTH - 1 do
    if i < DEPTH - 1 then
      ctl_queue[i] := ctl_queue[i + 1];
    endif;
  endfor;
  undefine ctl_queue[DEPTH - 1];
  ctl_count := ctl_count - 1;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================
startstate "reset"
begin
  undefine fire_queue;
  undefine ctl_queue;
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
    undefine cxl[l];
    undefine done[l];
    cxl[l].valid := false;
    done[l].valid := false;
    next_tag[l] := 0;
    last_tag[l] := 0;
  endfor;
  for g : group_t do
    released[g] := false;
    owed[g] := false;
    clear_word(word[g]);
    group_released[g] := false;
    close_sent[g] := false;
    for leg : leg_t do
      leg_state[g][leg] := L_NONE;
    endfor;
  endfor;
  fires_left := FIRES;
  arms_left := ARMS;
  closes_left := CLOSES;
  idle := false;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================
-- Every stage reads the registers as they were at the start of the cycle,
-- and every write takes effect at its end.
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
  next_word     : word_t;
  flag_s2       : boolean;
  active        : boolean;
  room          : array [lane_t] of boolean;
  send          : array [leg_t] of boolean;
  want_next     : boolean;
  free_now      : boolean;
  owed_set      : boolean;
  owed_clear    : boolean;
  closed_room   : boolean;
  done_any      : boolean;
  done_lane     : lane_t;
  take_ca       : boolean;
  take_visit    : boolean;
  ca_ready      : boolean;
  visit_ready   : boolean;
  issue         : bank_stage_t;
  write_valid   : boolean;
  write_group   : group_t;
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
  -- Decision in B, with the release of the previous cycle bypassed
  -- ------------------------------------------------------------------------
  release_now := false;
  order_now := false;
  suppress_now := false;
  undefine release_group;
  if stage_b.valid then
    g := stage_b.group;
    assert stage_b.tag > last_tag[stage_b.lane]
      "fires of one lane decided out of order";
    last_tag[stage_b.lane] := stage_b.tag;
    assert leg_state[g][stage_b.lane] = L_FIRED "fire without a fired leg";
    leg_state[g][stage_b.lane] := L_DONE;
    cover "release bypassed to the next fire"
      !stage_b.flag & last_valid & last_group = g;
    if stage_b.flag | (last_valid & last_group = g) then
      suppress_now := true;
    else
      assert !group_released[g] "group released twice";
      release_now := true;
      release_group := g;
      order_now := true;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Group word stage S2
  -- ------------------------------------------------------------------------
  free_now := false;
  owed_set := false;
  owed_clear := false;
  for leg : leg_t do
    send[leg] := false;
  endfor;
  write_valid := s2.valid;
  undefine write_group;
  undefine next_word;
  if s2.valid then
    g := s2.group;
    write_group := g;
    if s2_same then
      w := word[g];
    else
      w := s2.stored;
    endif;
    assert w = word[g] "group word stage missed a write";
    cover "word taken from the previous write" s2_same & !prev_free;
    cover "release caught by the S1 compare" s2_hit & !s2_flag;
    cover "flag of a group freed just ahead" s2_same & prev_free;
    flag_s2 := !(s2_same & prev_free) & (s2_flag | s2_hit);
    assert flag_s2 = group_released[g] "group word stage saw a stale flag";
    active := flag_s2 & !w.closing;

    for l : lane_t do
      room[l] := (cxl[l].valid ? 1 : 0) + (done[l].valid ? 1 : 0) < WINDOW;
    endfor;

    next_word := w;
    cover "ARM and release of one group in one cycle"
      s2.op = OP_ARM & release_now & release_group = g;
    if s2.op = OP_ARM & !w.closing then
      next_word.legs[s2.leg].recorded := true;
      next_word.legs[s2.leg].sent := false;
    endif;
    -- pending also counts answers still queued or in the pipeline, so it
    -- can pass the window and has a limit of its own
    if s2.op = OP_VISIT & active then
      for leg : leg_t do
        if w.legs[leg].recorded & !w.legs[leg].sent & room[leg] &
           next_word.pending < PENDING_MAX then
          send[leg] := true;
          next_word.legs[leg].sent := true;
          next_word.pending := next_word.pending + 1;
        endif;
      endfor;
    endif;
    if s2.op = OP_DONE then
      assert w.pending > 0 "cancel-done with no cancel pending";
      next_word.pending := w.pending - 1;
      if s2.removed & w.legs[s2.leg].sent then
        next_word.legs[s2.leg].recorded := false;
        next_word.legs[s2.leg].sent := false;
      endif;
    endif;
    if s2.op = OP_CLOSE then
      next_word.closing := true;
      for leg : leg_t do
        next_word.legs[leg].recorded := false;
        next_word.legs[leg].sent := false;
      endfor;
    endif;

    want_next := exists leg : leg_t do
      next_word.legs[leg].recorded & !next_word.legs[leg].sent
    endexists;
    free_now := (s2.op = OP_CLOSE | s2.op = OP_DONE) & next_word.closing &
                next_word.pending = 0;
    owed_set := (s2.op = OP_ARM | s2.op = OP_VISIT) & active & want_next;
    cover "visit leaves a cancel owed for lack of window"
      s2.op = OP_VISIT & active & want_next;
    owed_clear := s2.op = OP_CLOSE | (s2.op = OP_VISIT & !(active & want_next));

    if free_now then
      assert !fire_in_link(g) "group freed while one of its fires is in the link";
      assert !(exists l : lane_t do
                 (cxl[l].valid & cxl[l].group = g) | (done[l].valid & done[l].group = g)
               endexists) &
             !(s1.valid & s1.op = OP_DONE & s1.group = g)
        "group freed while a cancel is unanswered";
      clear_word(next_word);
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Issue S0: cancel-dones first, then control and visits in turn
  -- ------------------------------------------------------------------------
  closed_room := ((s1.valid & (s1.op = OP_CLOSE | s1.op = OP_DONE)) ? 1 : 0) +
                 ((s2.valid & (s2.op = OP_CLOSE | s2.op = OP_DONE)) ? 1 : 0) +
                 closed_held < SLOTS;
  done_any := false;
  undefine done_lane;
  for step := 0 to LANES - 1 do
    if !done_any then
      done_lane := (done_turn + step) % LANES;
      if done[done_lane].valid & closed_room &
         !(s2.valid & s2.group = done[done_lane].group) then
        done_any := true;
      endif;
    endif;
  endfor;
  ca_ready := ca_valid & !(s2.valid & s2.group = ca.group) &
              (ca.kind != CLOSE | closed_room);
  visit_ready := visit_valid & !(s2.valid & s2.group = visit_group);
  take_ca := !done_any & ca_ready & (!visit_ready | !prefer_visit);
  take_visit := !done_any & visit_ready & !take_ca;

  clear_stage(issue);
  if done_any then
    issue.valid := true;
    issue.op := OP_DONE;
    issue.group := done[done_lane].group;
    issue.leg := done_lane;
    issue.removed := done[done_lane].removed;
    undefine done[done_lane];
    done[done_lane].valid := false;
    done_turn := (done_lane + 1) % LANES;
  elsif take_ca then
    issue.valid := true;
    issue.op := (ca.kind = ARM) ? OP_ARM : OP_CLOSE;
    issue.group := ca.group;
    issue.leg := ca.leg;
  elsif take_visit then
    issue.valid := true;
    issue.op := OP_VISIT;
    issue.group := visit_group;
  endif;
  if issue.valid then
    issue.stored := word[issue.group];
  endif;
  if take_ca | take_visit then
    prefer_visit := take_ca;
  endif;

  -- ------------------------------------------------------------------------
  -- Stage registers
  -- ------------------------------------------------------------------------
  -- S1 to S2, with the flag read and both same-group compares made in S1
  if s1.valid then
    s2_flag := released[s1.group];
    s2_hit := release_now & release_group = s1.group;
    s2_same := s2.valid & s2.group = s1.group;
    prev_free := s2_same & free_now;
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
    cover "fire admitted while a cancel waits for its window"
      exists x : group_t do owed[x] endexists &
      exists l : lane_t do cxl[l].valid | done[l].valid endexists;
    stage_a.valid := true;
    stage_a.lane := pick;
    stage_a.group := fire_queue[pick][0].group;
    stage_a.tag := fire_queue[pick][0].tag;
    undefine stage_a.flag;
    pop_fire(pick);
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
  if (!ca_valid | take_ca) & ctl_count > 0 then
    ca_valid := true;
    ca := ctl_queue[0];
    pop_ctl();
  elsif take_ca then
    ca_valid := false;
    undefine ca;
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

  -- word write, flag arrays and cancels
  if write_valid then
    word[write_group] := next_word;
    for leg : leg_t do
      if send[leg] then
        assert !cxl[leg].valid "cancel window overrun";
        cxl[leg].valid := true;
        cxl[leg].group := write_group;
      endif;
    endfor;
  endif;
  for x : group_t do
    released[x] := (released[x] | (release_now & release_group = x)) &
                   !(free_now & write_group = x);
    owed[x] := (owed[x] & !(owed_clear & write_group = x)) |
               (owed_set & write_group = x) |
               (release_now & release_group = x);
  endfor;
  if release_now then
    group_released[release_group] := true;
  endif;
  if free_now then
    group_released[write_group] := false;
    close_sent[write_group] := false;
    for leg : leg_t do
      leg_state[write_group][leg] := L_NONE;
    endfor;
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
  if free_now then
    assert closed_held < SLOTS "GROUP_CLOSED output overflow";
    closed_held := closed_held + 1;
  endif;
end;
endruleset;

-- ===========================================================================
-- Shards and client, between clock edges
-- ===========================================================================
ruleset l : lane_t; g : group_t do
  rule "shard sends a fire"
    fires_left > 0 & fire_count[l] < HEADS & leg_state[g][l] = L_RESTING
  ==>
  begin
    idle := false;
    fire_queue[l][fire_count[l]].group := g;
    next_tag[l] := next_tag[l] + 1;
    fire_queue[l][fire_count[l]].tag := next_tag[l];
    fire_count[l] := fire_count[l] + 1;
    leg_state[g][l] := L_FIRED;
    fires_left := fires_left - 1;
  end;
endruleset;

-- A leg is placed again only after its last placement's final outcome
ruleset g : group_t; leg : leg_t do
  rule "shard sends an ARM"
    arms_left > 0 & ctl_count < DEPTH & !close_sent[g] &
    (leg_state[g][leg] = L_NONE | leg_state[g][leg] = L_DONE)
  ==>
  begin
    idle := false;
    ctl_queue[ctl_count].kind := ARM;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := leg;
    ctl_count := ctl_count + 1;
    leg_state[g][leg] := L_RESTING;
    arms_left := arms_left - 1;
  end;
endruleset;

-- CLOSE only after every placement of the group has its final outcome
ruleset g : group_t do
  rule "client sends CLOSE"
    closes_left > 0 & ctl_count < DEPTH & !close_sent[g] &
    (leg_state[g][0] = L_DONE | leg_state[g][1] = L_DONE) &
    forall leg : leg_t do
      leg_state[g][leg] = L_NONE | leg_state[g][leg] = L_DONE
    endforall
  ==>
  begin
    idle := false;
    ctl_queue[ctl_count].kind := CLOSE;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := 0;
    ctl_count := ctl_count + 1;
    close_sent[g] := true;
    closes_left := closes_left - 1;
  end;
endruleset;

-- The shard answers a link cancel at once, removing the leg if it rests
ruleset l : lane_t do
  rule "shard answers a cancel"
    cxl[l].valid
  ==>
  var g : group_t;
  begin
    idle := false;
    g := cxl[l].group;
    assert !done[l].valid "cancel-done queue overflow";
    done[l].valid := true;
    done[l].group := g;
    done[l].removed := leg_state[g][l] = L_RESTING;
    if leg_state[g][l] = L_RESTING then
      assert group_released[g] "cancel removed a leg of an unreleased group";
      leg_state[g][l] := L_DONE;
    endif;
    undefine cxl[l];
    cxl[l].valid := false;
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
         closed_held = 0 & ctl_count = 0 & !ca_valid & !s1.valid &
         !s2.valid & !visit_valid &
         (forall l : lane_t do
            fire_count[l] = 0 & !cxl[l].valid & !done[l].valid
          endforall) &
         (forall g : group_t do
            !owed[g] & !word[g].closing &
            forall leg : leg_t do
              !(released[g] & leg_state[g][leg] = L_RESTING)
            endforall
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
invariant "released flags follow the decisions"
  forall g : group_t do
    group_released[g] = released[g]
  endforall;

invariant "a recorded leg of a released group has its cancel owed"
  forall g : group_t do forall leg : leg_t do
    (released[g] & !word[g].closing & word[g].legs[leg].recorded &
     !word[g].legs[leg].sent & !bank_busy(g)) -> owed[g]
  endforall endforall;

invariant "a resting leg of a released group has a cancel coming"
  forall g : group_t do forall leg : leg_t do
    (released[g] & leg_state[g][leg] = L_RESTING) ->
    (arm_in_flight(g, leg) | (cxl[leg].valid & cxl[leg].group = g) |
     (word[g].legs[leg].recorded & !word[g].legs[leg].sent))
  endforall endforall;

invariant "pending cancels match the word"
  forall g : group_t do
    !bank_busy(g) ->
    word[g].pending = (cxl[0].valid & cxl[0].group = g ? 1 : 0) +
                      (cxl[1].valid & cxl[1].group = g ? 1 : 0) +
                      (done[0].valid & done[0].group = g ? 1 : 0) +
                      (done[1].valid & done[1].group = g ? 1 : 0)
  endforall;

