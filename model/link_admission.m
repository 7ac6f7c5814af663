-- ===========================================================================
-- link_admission.m    Link admission pipeline, one rule per cycle
-- ===========================================================================
-- Two fire lanes, two groups on two banks, one cancel outstanding per shard
-- and a bounded number of fires, ARMs and CLOSEs. DISARM is left out, and a
-- group is freed only when none of its fires is left in the link, which the
-- message model shows the cancel-done ordering to give.

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  LANES      : 2;
  GROUPS     : 2;
  DEPTH      : 2;
  SEQS       : 2;
  FIRES      : 4;
  ARMS       : 4;
  CLOSES     : 2;
  CANCEL_MAX : 1;

type
  lane_t   : 0 .. LANES - 1;
  group_t  : 0 .. GROUPS - 1;
  leg_t    : 0 .. 1;
  seq_t    : 0 .. SEQS - 1;
  tag_t    : 0 .. FIRES;
  count_t  : 0 .. DEPTH;

  -- leg L of every group rests in shard L, so a fire of leg L uses lane L
  leg_state_t : enum { L_NONE, L_RESTING, L_FIRED, L_REMOVED };

  fire_t : record
    group : group_t;
    seq   : seq_t;
    tag   : tag_t;
  end;

  admitted_t : record
    valid : boolean;
    lane  : lane_t;
    group : group_t;
    tag   : tag_t;
    seen  : boolean;
  end;

  ctl_kind_t : enum { ARM, CLOSE };
  ctl_t : record
    kind  : ctl_kind_t;
    group : group_t;
    leg   : leg_t;
  end;

  bank_op_t : enum { OP_NONE, OP_CONTROL, OP_CANCEL };
  bank_stage_t : record
    op    : bank_op_t;
    msg   : ctl_t;
  end;

  word_state_t : enum { W_FREE, W_ARMED, W_RELEASED };
  word_t : record
    state    : word_state_t;
    recorded : array [leg_t] of boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  -- fire lanes and pipeline
  fire_queue  : array [lane_t] of array [0 .. DEPTH - 1] of fire_t;
  fire_count  : array [lane_t] of count_t;
  admitted    : admitted_t;
  order_valid : boolean;
  order_lane  : lane_t;
  order_tag   : tag_t;
  bypass_valid: boolean;
  bypass_group: group_t;

  -- group tables
  released    : array [group_t] of boolean;
  winner      : array [group_t] of leg_t;
  owed        : array [group_t] of boolean;
  closing     : array [group_t] of boolean;
  word        : array [group_t] of word_t;
  bank        : array [group_t] of bank_stage_t;

  -- control lane and cancels
  ctl_queue   : array [0 .. DEPTH - 1] of ctl_t;
  ctl_count   : count_t;
  outstanding : array [lane_t] of 0 .. CANCEL_MAX;
  cancel_group: array [lane_t] of group_t;
  group_out   : array [group_t] of 0 .. LANES;

  -- shards and checker
  leg_state   : array [group_t] of array [leg_t] of leg_state_t;
  fires_left  : 0 .. FIRES;
  arms_left   : 0 .. ARMS;
  closes_left : 0 .. CLOSES;
  close_sent  : array [group_t] of boolean;
  next_tag    : array [lane_t] of tag_t;
  last_tag    : array [lane_t] of tag_t;
  last_answer : array [lane_t] of tag_t;
  releases    : array [group_t] of 0 .. 2;

-- ===========================================================================
-- Helpers
-- ===========================================================================
function fire_in_link(g : group_t) : boolean;
begin
  if admitted.valid & admitted.group = g then
    return true;
  endif;
  for l : lane_t do
    for i := 0 to DEPTH - 1 do
      if i < fire_count[l] & fire_queue[l][i].group = g then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function control_queued(g : group_t) : boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < ctl_count & ctl_queue[i].group = g then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop_fire(l : lane_t);
begin
  for i := 0 to DEPTH - 1 do
    if i < DEPTH - 1 then
      fire_queue[l][i] := fire_queue[l][i + 1];
    endif;
  endfor;
  undefine fire_queue[l][DEPTH - 1];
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

-- Every write of a group word must agree with the released flag as it will
-- be at the end of the cycle.
procedure write_word(g : group_t; state : word_state_t; flag_next : boolean);
begin
  word[g].state := state;
  assert (state = W_RELEASED) = flag_next
    "released flag and group word disagree after a write";
end;

procedure free_group(g : group_t);
begin
  word[g].state := W_FREE;
  word[g].recorded[0] := false;
  word[g].recorded[1] := false;
  released[g] := false;
  undefine winner[g];
  closing[g] := false;
  owed[g] := false;
  close_sent[g] := false;
  releases[g] := 0;
  for leg : leg_t do
    leg_state[g][leg] := L_NONE;
  endfor;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================
startstate "reset"
begin
  undefine fire_queue;
  undefine ctl_queue;
  undefine admitted;
  admitted.valid := false;
  order_valid := false;
  undefine order_lane;
  undefine order_tag;
  bypass_valid := false;
  undefine bypass_group;
  undefine cancel_group;
  for l : lane_t do
    fire_count[l] := 0;
    outstanding[l] := 0;
    next_tag[l] := 0;
    last_tag[l] := 0;
    last_answer[l] := 0;
  endfor;
  ctl_count := 0;
  for g : group_t do
    bank[g].op := OP_NONE;
    undefine bank[g].msg;
    group_out[g] := 0;
    free_group(g);
  endfor;
  fires_left := FIRES;
  arms_left := ARMS;
  closes_left := CLOSES;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================
ruleset ord_ready : boolean do
rule "cycle"
  true
==>
var
  order_room   : boolean;
  decided      : boolean;
  release_now  : boolean;
  release_group: group_t;
  flag_next    : array [group_t] of boolean;
  head_waiting : boolean;
  pick         : 0 .. LANES;
  g            : group_t;
  leg          : leg_t;
  msg          : ctl_t;
  pending      : boolean;
  written      : array [group_t] of boolean;
begin
  -- child-order register
  if order_valid & ord_ready then
    assert order_tag > last_tag[order_lane]
      "fires of one lane left out of order";
    last_tag[order_lane] := order_tag;
    order_valid := false;
    undefine order_lane;
    undefine order_tag;
  endif;
  order_room := !order_valid;

  -- OCO decision, with the last decision bypassed because the flag was read
  -- one cycle ahead at admission
  decided := false;
  release_now := false;
  undefine release_group;
  for x : group_t do
    flag_next[x] := released[x];
  endfor;
  head_waiting := fire_count[0] > 0 | fire_count[1] > 0;
  if admitted.valid & order_room then
    decided := true;
    g := admitted.group;
    cover "release bypassed to the next fire"
      !admitted.seen & bypass_valid & bypass_group = g;
    if admitted.seen | (bypass_valid & bypass_group = g) then
      -- suppressed, answered as OCO_CANCELLED
      assert admitted.tag > last_answer[admitted.lane]
        "fires of one lane were answered out of order";
      last_answer[admitted.lane] := admitted.tag;
    else
      release_now := true;
      release_group := g;
      flag_next[g] := true;
      winner[g] := admitted.lane;
      owed[g] := true;
      releases[g] := releases[g] + 1;
      order_valid := true;
      order_lane := admitted.lane;
      order_tag := admitted.tag;
    endif;
    bypass_valid := release_now;
    if release_now then
      bypass_group := g;
    else
      undefine bypass_group;
    endif;
    admitted.valid := false;
    undefine admitted.lane;
    undefine admitted.group;
    undefine admitted.tag;
    undefine admitted.seen;
  endif;

  -- admission, oldest head first; nothing but the decision stage holds it
  if !admitted.valid then
    pick := LANES;
    if fire_count[0] > 0 then
      pick := 0;
    endif;
    if fire_count[1] > 0 & (pick = LANES | fire_queue[1][0].seq < fire_queue[0][0].seq) then
      pick := 1;
    endif;
    if pick != LANES then
      admitted.valid := true;
      admitted.lane := pick;
      admitted.group := fire_queue[pick][0].group;
      admitted.tag := fire_queue[pick][0].tag;
      admitted.seen := released[fire_queue[pick][0].group];
      pop_fire(pick);
    endif;
  endif;
  assert !head_waiting | admitted.valid
    "a waiting fire was not admitted";

  -- bank second cycle: write back, with the same-group compare against this
  -- cycle's release
  for x : group_t do
    written[x] := bank[x].op != OP_NONE;
    if bank[x].op = OP_CONTROL then
      msg := bank[x].msg;
      if msg.kind = ARM then
        cover "ARM and release of one group in one cycle"
          release_now & release_group = x;
        word[x].recorded[msg.leg] := true;
        if flag_next[x] then
          owed[x] := true;
          write_word(x, W_RELEASED, flag_next[x]);
        else
          write_word(x, W_ARMED, flag_next[x]);
        endif;
      else
        closing[x] := true;
        owed[x] := true;
        if flag_next[x] then
          write_word(x, W_RELEASED, flag_next[x]);
        else
          write_word(x, word[x].state, flag_next[x]);
        endif;
      endif;
    elsif bank[x].op = OP_CANCEL then
      pending := false;
      for cancel_leg : leg_t do
        if word[x].recorded[cancel_leg] &
           (closing[x] | (flag_next[x] & winner[x] != cancel_leg)) then
          if outstanding[cancel_leg] < CANCEL_MAX then
            outstanding[cancel_leg] := outstanding[cancel_leg] + 1;
            cancel_group[cancel_leg] := x;
            group_out[x] := group_out[x] + 1;
            word[x].recorded[cancel_leg] := false;
            if leg_state[x][cancel_leg] = L_RESTING then
              leg_state[x][cancel_leg] := L_REMOVED;
            endif;
          else
            pending := true;
          endif;
        endif;
      endfor;
      if closing[x] & !pending & group_out[x] = 0 & !fire_in_link(x) &
         !(release_now & release_group = x) then
        assert releases[x] <= 1 "group released twice";
        free_group(x);
        flag_next[x] := false;
      else
        owed[x] := owed[x] | pending | (closing[x] & group_out[x] = 0);
        if flag_next[x] then
          write_word(x, W_RELEASED, flag_next[x]);
        else
          write_word(x, word[x].state, flag_next[x]);
        endif;
      endif;
    endif;
    bank[x].op := OP_NONE;
    undefine bank[x].msg;
  endfor;

  -- bank first cycle: one control message, or one owed group for the
  -- cancel scheduler on a bank that the control lane leaves idle
  if ctl_count > 0 & !written[ctl_queue[0].group] then
    msg := ctl_queue[0];
    bank[msg.group].op := OP_CONTROL;
    bank[msg.group].msg := msg;
    pop_ctl();
  endif;
  for x : group_t do
    if bank[x].op = OP_NONE & !written[x] & owed[x] then
      bank[x].op := OP_CANCEL;
      owed[x] := false;
    endif;
  endfor;

  for x : group_t do
    released[x] := flag_next[x];
  endfor;

end;
endruleset;

-- ===========================================================================
-- Shards and client, between clock edges
-- ===========================================================================
ruleset l : lane_t; g : group_t; s : seq_t do
  rule "shard sends a fire"
    fires_left > 0 & fire_count[l] < DEPTH & leg_state[g][l] = L_RESTING
  ==>
  begin
    fire_queue[l][fire_count[l]].group := g;
    fire_queue[l][fire_count[l]].seq := s;
    next_tag[l] := next_tag[l] + 1;
    fire_queue[l][fire_count[l]].tag := next_tag[l];
    fire_count[l] := fire_count[l] + 1;
    leg_state[g][l] := L_FIRED;
    fires_left := fires_left - 1;
  end;
endruleset;

ruleset g : group_t; leg : leg_t do
  rule "shard sends an ARM"
    arms_left > 0 & ctl_count < DEPTH & !close_sent[g] &
    leg_state[g][leg] = L_NONE
  ==>
  begin
    ctl_queue[ctl_count].kind := ARM;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := leg;
    ctl_count := ctl_count + 1;
    leg_state[g][leg] := L_RESTING;
    arms_left := arms_left - 1;
  end;
endruleset;

ruleset g : group_t do
  rule "client sends CLOSE"
    closes_left > 0 & ctl_count < DEPTH & !close_sent[g] &
    leg_state[g][0] != L_NONE & leg_state[g][1] != L_NONE
  ==>
  begin
    ctl_queue[ctl_count].kind := CLOSE;
    ctl_queue[ctl_count].group := g;
    ctl_queue[ctl_count].leg := 0;
    ctl_count := ctl_count + 1;
    close_sent[g] := true;
    closes_left := closes_left - 1;
  end;
endruleset;

-- A cancel-done arrives between edges and is applied at once, as the link
-- takes every cancel-done in the cycle it arrives.
ruleset cxd_lane : lane_t do
  rule "shard sends a cancel-done"
    outstanding[cxd_lane] > 0
  ==>
  var g : group_t;
  begin
    g := cancel_group[cxd_lane];
    outstanding[cxd_lane] := outstanding[cxd_lane] - 1;
    undefine cancel_group[cxd_lane];
    group_out[g] := group_out[g] - 1;
    if closing[g] then
      owed[g] := true;
    endif;
  end;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================
invariant "no group releases both legs"
  forall g : group_t do releases[g] <= 1 endforall;

invariant "a recorded losing leg always has its cancel owed"
  forall g : group_t do forall leg : leg_t do
    (released[g] & word[g].recorded[leg] & winner[g] != leg &
     bank[g].op = OP_NONE) -> owed[g]
  endforall endforall;

invariant "released flag set whenever the word says released"
  forall g : group_t do
    word[g].state = W_RELEASED -> released[g]
  endforall;

liveness "the link drains"
  !admitted.valid & !order_valid & ctl_count = 0 &
  forall l : lane_t do fire_count[l] = 0 & outstanding[l] = 0 endforall &
  forall g : group_t do
    !owed[g] & !closing[g] & bank[g].op = OP_NONE
  endforall;
