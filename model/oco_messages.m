-- ===========================================================================
-- oco_messages.m    OCO messages between client, top, shards and link
-- ===========================================================================
-- Reduced from the design: two shards with two store entries each, one
-- group, three OCO placements, one client cancel, one CLOSE (so two
-- lifetimes) and one cancel in flight per shard instead of four. Rows hold
-- one instrument and side, and updates are reduced to a trigger crossing.
-- Every bus between partitions has the same delay, so a message is in the
-- receiver's queue when it leaves the sender, and the router sees a
-- response when it leaves. The client follows no rule. It and the market
-- can stop at any time, after which every CLOSE must still complete.
-- Shards, store entries, legs and handles are symmetric. Plain placements
-- are left out (PLAINS is raised only where a variant needs one), as are a
-- second CLOSE and the link's wait for a free group, other groups,
-- instruments and sides, and responses to the client other than the
-- router's answer count. An owed visit sends its cancels one step at a
-- time, so every order of them is explored.

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  SHARDS      : 2;
  ENTRIES     : 2;
  PLACES      : 3;
  PLAINS      : 0;
  CANCELS     : 1;
  CLOSES      : 1;
  CMD_DEPTH   : 2;
  LANE_DEPTH  : 2;
  CANCEL_MAX  : 1;
  PENDING_MAX : 2;
  TABLE_SIZE  : 1;

-- ===========================================================================
-- Design switches
-- ===========================================================================
-- The design has every switch at its value here. The variants in model.mk
-- change one each, and the model must then find an error.
  CLOSE_WAIT   : true;
  SHARD_COUNTS : true;
  GROUP_HOLD   : true;
  SHARD_HOLD   : true;
  LANE_HOLD    : true;
  SPARE_RECORD : true;
  OLD_CLOSE    : false;

type
  shard_t       : scalarset(SHARDS);
  entry_t       : scalarset(ENTRIES);
  leg_t         : scalarset(2);
  handle_t      : scalarset(PLACES);
  life_t        : 0 .. CLOSES;
  cmd_count_t   : 0 .. CMD_DEPTH;
  wait_t        : 0 .. SHARDS * CMD_DEPTH;
  lane_count_t  : 0 .. LANE_DEPTH;
  index_count_t : 0 .. ENTRIES;
  cxl_count_t   : 0 .. CANCEL_MAX;
  pending_t     : 0 .. PENDING_MAX;
  table_count_t : 0 .. TABLE_SIZE;

  -- where a placement physically is
  place_state_t : enum { P_FREE, P_SENT, P_RESTING, P_DECIDED, P_LANE,
                         P_GONE, P_DONE };

  -- Fields that no check can read any more are undefined, and a placement
  -- that no check can reach becomes P_DONE with nothing else defined.
  placement_t : record
    state    : place_state_t;
    leg      : leg_t;
    shard    : shard_t;
    index    : entry_t;
    unarmed  : boolean;
    bound    : life_t;
    armed    : boolean;
    life     : life_t;
    child    : boolean;
    cut      : boolean;
  end;

  store_entry_t : record
    used    : boolean;
    handle  : handle_t;
    resting : boolean;
  end;

  -- messages
  cmd_op_t : enum { PLACE, PLAIN, CANCEL, CLOSE };
  cmd_t    : record
    op     : cmd_op_t;
    handle : handle_t;
    shard  : shard_t;
  end;

  ctl_kind_t : enum { ARM, DISARM };
  ctl_msg_t  : record
    kind   : ctl_kind_t;
    leg    : leg_t;
    index  : entry_t;
    handle : handle_t;
  end;

  cxl_msg_t : record
    leg   : leg_t;
    index : entry_t;
  end;

  -- link group word
  leg_record_t : record
    valid : boolean;
    shard : shard_t;
    index : entry_t;
  end;

  spare_record_t : record
    valid : boolean;
    leg   : leg_t;
    shard : shard_t;
    index : entry_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  -- client
  placement    : array [handle_t] of placement_t;
  places_sent  : 0 .. PLACES;
  plains_sent  : 0 .. PLAINS;
  cancels_sent : 0 .. CANCELS;
  closes_sent  : 0 .. CLOSES;
  stopped      : boolean;

  -- router
  head_valid   : boolean;
  head         : cmd_t;
  close_held   : boolean;
  close_wait   : array [shard_t] of wait_t;
  close_total  : wait_t;
  table_count  : table_count_t;

  -- shards
  store        : array [shard_t] of array [entry_t] of store_entry_t;
  cmd_queue    : array [shard_t] of array [0 .. CMD_DEPTH - 1] of cmd_t;
  cmd_count    : array [shard_t] of cmd_count_t;
  index_queue  : array [shard_t] of array [0 .. ENTRIES - 1] of entry_t;
  index_count  : array [shard_t] of index_count_t;
  held_ahead   : array [shard_t] of array [0 .. CANCEL_MAX - 1] of index_count_t;
  held_count   : array [shard_t] of cxl_count_t;

  -- lanes and link queues
  ctl_queue    : array [shard_t] of array [0 .. LANE_DEPTH - 1] of ctl_msg_t;
  ctl_count    : array [shard_t] of lane_count_t;
  fire_queue   : array [shard_t] of array [0 .. LANE_DEPTH - 1] of handle_t;
  fire_count   : array [shard_t] of lane_count_t;
  cxl_queue    : array [shard_t] of array [0 .. CANCEL_MAX - 1] of cxl_msg_t;
  cxl_count    : array [shard_t] of cxl_count_t;
  done_ahead   : array [shard_t] of array [0 .. CANCEL_MAX - 1] of lane_count_t;
  done_count   : array [shard_t] of cxl_count_t;
  close_queue  : array [0 .. TABLE_SIZE - 1] of array [shard_t] of lane_count_t;
  close_count  : table_count_t;

  -- link group state
  released     : boolean;
  owed         : boolean;
  closing      : boolean;
  pending      : pending_t;
  leg_record   : array [leg_t] of leg_record_t;
  spare        : spare_record_t;
  outstanding  : array [shard_t] of cxl_count_t;
  replay_valid : boolean;
  replay       : ctl_msg_t;
  replay_shard : shard_t;
  life         : life_t;
  children     : 0 .. 1;

-- ===========================================================================
-- Functions
-- ===========================================================================
function closes_taken() : life_t;
begin
  if head_valid & head.op = CLOSE then
    return closes_sent - 1;
  endif;
  return closes_sent;
end;

function placements_queued(s : shard_t) : cmd_count_t;
var count : cmd_count_t;
begin
  count := 0;
  for i := 0 to CMD_DEPTH - 1 do
    if i < cmd_count[s] & cmd_queue[s][i].op != CANCEL then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function group_held() : boolean;
begin
  return GROUP_HOLD & (close_held | table_count > 0);
end;

function can_fire(h : handle_t) : boolean;
begin
  return placement[h].state = P_RESTING | placement[h].state = P_DECIDED |
         placement[h].state = P_LANE;
end;

function leg_wanted(l : leg_t) : boolean;
begin
  return leg_record[l].valid & (released | closing);
end;

function any_wanted() : boolean;
begin
  return spare.valid | exists l : leg_t do leg_wanted(l) endexists;
end;

function any_record() : boolean;
begin
  return spare.valid | exists l : leg_t do leg_record[l].valid endexists;
end;

function room(s : shard_t) : boolean;
begin
  return outstanding[s] < CANCEL_MAX & pending < PENDING_MAX;
end;

function group_free() : boolean;
begin
  return !released & !closing & pending = 0 & !any_record();
end;

function leg_matches(s : shard_t; msg : ctl_msg_t) : boolean;
begin
  return leg_record[msg.leg].valid & leg_record[msg.leg].shard = s &
         leg_record[msg.leg].index = msg.index;
end;

function spare_matches(s : shard_t; msg : ctl_msg_t) : boolean;
begin
  return spare.valid & spare.leg = msg.leg & spare.shard = s &
         spare.index = msg.index;
end;

function arm_room(msg : ctl_msg_t) : boolean;
begin
  return !leg_record[msg.leg].valid | (SPARE_RECORD & !spare.valid);
end;

function outstanding_total() : pending_t;
var total : pending_t;
begin
  total := 0;
  for s : shard_t do
    total := total + outstanding[s];
  endfor;
  return total;
end;

-- ===========================================================================
-- Procedures
-- ===========================================================================
procedure clear_leg_record(l : leg_t);
begin
  leg_record[l].valid := false;
  undefine leg_record[l].shard;
  undefine leg_record[l].index;
end;

procedure clear_spare();
begin
  spare.valid := false;
  undefine spare.leg;
  undefine spare.shard;
  undefine spare.index;
end;

procedure free_entry(s : shard_t; e : entry_t);
begin
  store[s][e].used := false;
  store[s][e].resting := false;
  undefine store[s][e].handle;
end;

procedure retire(h : handle_t);
begin
  undefine placement[h];
  placement[h].state := P_DONE;
end;

-- A placement whose ARM is still on its way keeps what the ARM's checks
-- read.
procedure end_placement(h : handle_t);
begin
  if placement[h].unarmed then
    placement[h].state := P_GONE;
    undefine placement[h].leg;
    undefine placement[h].shard;
    undefine placement[h].index;
  else
    retire(h);
  endif;
end;

procedure count_child();
begin
  if children = 1 then
    error "P1: a second child order in one lifetime";
  endif;
  children := 1;
end;

-- queues
procedure pop_cmd(s : shard_t);
begin
  for i := 0 to CMD_DEPTH - 1 do
    if i < CMD_DEPTH - 1 then
      cmd_queue[s][i] := cmd_queue[s][i + 1];
    endif;
  endfor;
  undefine cmd_queue[s][CMD_DEPTH - 1];
  cmd_count[s] := cmd_count[s] - 1;
end;

procedure push_ctl(s : shard_t; kind : ctl_kind_t; h : handle_t);
var i : lane_count_t;
begin
  if ctl_count[s] = LANE_DEPTH then
    error "control message without a credit";
  endif;
  i := ctl_count[s];
  ctl_queue[s][i].kind := kind;
  ctl_queue[s][i].leg := placement[h].leg;
  ctl_queue[s][i].index := placement[h].index;
  if kind = ARM then
    ctl_queue[s][i].handle := h;
  endif;
  ctl_count[s] := ctl_count[s] + 1;
end;

procedure pop_ctl(s : shard_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i < LANE_DEPTH - 1 then
      ctl_queue[s][i] := ctl_queue[s][i + 1];
    endif;
  endfor;
  undefine ctl_queue[s][LANE_DEPTH - 1];
  ctl_count[s] := ctl_count[s] - 1;

  for c := 0 to TABLE_SIZE - 1 do
    if c < close_count & close_queue[c][s] > 0 then
      close_queue[c][s] := close_queue[c][s] - 1;
    endif;
  endfor;
end;

procedure pop_index(s : shard_t);
begin
  for i := 0 to ENTRIES - 1 do
    if i + 1 < index_count[s] then
      index_queue[s][i] := index_queue[s][i + 1];
    else
      undefine index_queue[s][i];
    endif;
  endfor;
  index_count[s] := index_count[s] - 1;

  for i := 0 to CANCEL_MAX - 1 do
    if i < held_count[s] & held_ahead[s][i] > 0 then
      held_ahead[s][i] := held_ahead[s][i] - 1;
    endif;
  endfor;
end;

procedure pop_fire(s : shard_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i + 1 < fire_count[s] then
      fire_queue[s][i] := fire_queue[s][i + 1];
    else
      undefine fire_queue[s][i];
    endif;
  endfor;
  fire_count[s] := fire_count[s] - 1;

  for i := 0 to CANCEL_MAX - 1 do
    if i < done_count[s] & done_ahead[s][i] > 0 then
      done_ahead[s][i] := done_ahead[s][i] - 1;
    endif;
  endfor;
end;

procedure pop_cxl(s : shard_t);
begin
  for i := 0 to CANCEL_MAX - 1 do
    if i < CANCEL_MAX - 1 then
      cxl_queue[s][i] := cxl_queue[s][i + 1];
    endif;
  endfor;
  undefine cxl_queue[s][CANCEL_MAX - 1];
  cxl_count[s] := cxl_count[s] - 1;
end;

procedure push_held(s : shard_t; ahead : index_count_t);
begin
  if held_count[s] = CANCEL_MAX then
    error "cancel-done queue overflow at the shard";
  endif;
  held_ahead[s][held_count[s]] := ahead;
  held_count[s] := held_count[s] + 1;
end;

procedure pop_held(s : shard_t);
begin
  for i := 0 to CANCEL_MAX - 1 do
    if i + 1 < held_count[s] then
      held_ahead[s][i] := held_ahead[s][i + 1];
    else
      undefine held_ahead[s][i];
    endif;
  endfor;
  held_count[s] := held_count[s] - 1;
end;

procedure push_done(s : shard_t; ahead : lane_count_t);
begin
  if done_count[s] = CANCEL_MAX then
    error "cancel-done queue overflow at the link";
  endif;
  done_ahead[s][done_count[s]] := ahead;
  done_count[s] := done_count[s] + 1;
end;

procedure pop_done(s : shard_t);
begin
  for i := 0 to CANCEL_MAX - 1 do
    if i + 1 < done_count[s] then
      done_ahead[s][i] := done_ahead[s][i + 1];
    else
      undefine done_ahead[s][i];
    endif;
  endfor;
  done_count[s] := done_count[s] - 1;
end;

-- link group word
procedure arm_leg(msg : ctl_msg_t);
var h : handle_t;
begin
  h := msg.handle;
  placement[h].armed := true;
  placement[h].unarmed := false;
  undefine placement[h].bound;
  placement[h].life := life;
  placement[h].cut := false;
  if placement[h].child then
    count_child();
  endif;
  placement[h].child := false;
  if placement[h].state = P_GONE then
    retire(h);
  endif;
end;

procedure apply_arm(s : shard_t; msg : ctl_msg_t);
begin
  if !leg_record[msg.leg].valid then
    leg_record[msg.leg].valid := true;
    leg_record[msg.leg].shard := s;
    leg_record[msg.leg].index := msg.index;
  else
    spare.valid := true;
    spare.leg := msg.leg;
    spare.shard := s;
    spare.index := msg.index;
  endif;
  arm_leg(msg);
  if any_wanted() then
    owed := true;
  endif;
end;

procedure send_cancel(s : shard_t; l : leg_t; e : entry_t);
begin
  if cxl_count[s] = CANCEL_MAX then
    error "cancel channel overflow";
  endif;
  cxl_queue[s][cxl_count[s]].leg := l;
  cxl_queue[s][cxl_count[s]].index := e;
  cxl_count[s] := cxl_count[s] + 1;
  outstanding[s] := outstanding[s] + 1;
  pending := pending + 1;
end;

-- placement answers, counted by the router
procedure count_answer(s : shard_t);
begin
  if close_held & SHARD_COUNTS & close_wait[s] > 0 then
    close_wait[s] := close_wait[s] - 1;
  elsif close_held & !SHARD_COUNTS & close_total > 0 then
    close_total := close_total - 1;
  endif;
end;

-- GROUP_CLOSED: the checks of the lifetime that ends, then a free word
procedure finish_close();
begin
  if pending != 0 | any_record() then
    error "GROUP_CLOSED with a record or a cancel left";
  endif;
  for h : handle_t do
    if placement[h].state != P_FREE & placement[h].state != P_DONE then
      if placement[h].armed & placement[h].life = life & can_fire(h) then
        error "P2: GROUP_CLOSED while a leg of the lifetime can still fire";
      endif;
      if placement[h].unarmed & placement[h].bound <= life then
        error "P1: a leg accepted ahead of the CLOSE is left to a later lifetime";
      endif;
      if placement[h].unarmed & placement[h].cut then
        error "link cancel removed a leg of a later lifetime";
      endif;
    endif;
  endfor;

  closing := false;
  released := false;
  children := 0;
  life := life + 1;

  if table_count = 0 then
    error "GROUP_CLOSED that the router does not expect";
  endif;
  table_count := table_count - 1;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================
startstate "reset"
begin
  undefine placement;
  for h : handle_t do
    placement[h].state := P_FREE;
  endfor;
  places_sent := 0;
  plains_sent := 0;
  cancels_sent := 0;
  closes_sent := 0;
  stopped := false;

  head_valid := false;
  undefine head;
  close_held := false;
  for s : shard_t do
    close_wait[s] := 0;
  endfor;
  close_total := 0;
  table_count := 0;

  for s : shard_t do
    for e : entry_t do
      free_entry(s, e);
    endfor;
    undefine cmd_queue[s];
    undefine index_queue[s];
    undefine held_ahead[s];
    undefine ctl_queue[s];
    undefine fire_queue[s];
    undefine cxl_queue[s];
    undefine done_ahead[s];
    cmd_count[s] := 0;
    index_count[s] := 0;
    held_count[s] := 0;
    ctl_count[s] := 0;
    fire_count[s] := 0;
    cxl_count[s] := 0;
    done_count[s] := 0;
    outstanding[s] := 0;
  endfor;
  undefine close_queue;
  close_count := 0;

  released := false;
  owed := false;
  closing := false;
  pending := 0;
  for l : leg_t do
    clear_leg_record(l);
  endfor;
  clear_spare();
  replay_valid := false;
  undefine replay;
  undefine replay_shard;
  life := 0;
  children := 0;
end;

-- ===========================================================================
-- Client and market
-- ===========================================================================
ruleset h : handle_t; l : leg_t; s : shard_t do
  rule "client places a leg"
    !stopped & !head_valid & places_sent < PLACES &
    placement[h].state = P_FREE
  ==>
  begin
    placement[h].state := P_SENT;
    placement[h].leg := l;
    placement[h].shard := s;
    placement[h].unarmed := false;
    placement[h].armed := false;
    placement[h].child := false;
    placement[h].cut := false;
    head_valid := true;
    head.op := PLACE;
    head.handle := h;
    head.shard := s;
    places_sent := places_sent + 1;
  end;
endruleset;

ruleset s : shard_t do
  rule "client places a plain order"
    !stopped & !head_valid & plains_sent < PLAINS
  ==>
  begin
    head_valid := true;
    head.op := PLAIN;
    undefine head.handle;
    head.shard := s;
    plains_sent := plains_sent + 1;
  end;
endruleset;

-- The client names a handle only after its ACCEPTED, and a cancel of a
-- leg that no longer rests is left out because the shard ignores it.
ruleset h : handle_t do
  rule "client cancels a placement"
    !stopped & !head_valid & cancels_sent < CANCELS &
    placement[h].state = P_RESTING
  ==>
  begin
    cancels_sent := cancels_sent + 1;
    head_valid := true;
    head.op := CANCEL;
    head.handle := h;
    head.shard := placement[h].shard;
  end;
endruleset;

rule "client closes the group"
  !stopped & !head_valid & closes_sent < CLOSES
==>
begin
  head_valid := true;
  head.op := CLOSE;
  undefine head.handle;
  undefine head.shard;
  closes_sent := closes_sent + 1;
end;

rule "client and market stop"
  !stopped
==>
begin
  stopped := true;
end;

-- ===========================================================================
-- Router
-- ===========================================================================
rule "router dispatches a command"
  head_valid & head.op != CLOSE & cmd_count[head.shard] < CMD_DEPTH &
  !(head.op = PLACE & group_held())
==>
var s : shard_t;
begin
  s := head.shard;
  cmd_queue[s][cmd_count[s]] := head;
  undefine cmd_queue[s][cmd_count[s]].shard;
  cmd_count[s] := cmd_count[s] + 1;
  head_valid := false;
  undefine head;
end;

-- The down-counters start at the placements dispatched and not answered,
-- per shard or in total.
rule "router takes a CLOSE"
  head_valid & head.op = CLOSE & !close_held
==>
begin
  close_held := true;
  for s : shard_t do
    if SHARD_COUNTS then
      close_wait[s] := placements_queued(s);
    else
      close_total := close_total + placements_queued(s);
    endif;
  endfor;
  head_valid := false;
  undefine head;
end;

rule "router sends the CLOSE to the link"
  close_held & table_count < TABLE_SIZE &
  (!CLOSE_WAIT |
   (close_total = 0 & forall s : shard_t do close_wait[s] = 0 endforall))
==>
begin
  if close_count = TABLE_SIZE then
    error "CLOSE queue overflow at the link";
  endif;
  for s : shard_t do
    close_queue[close_count][s] := ctl_count[s];
  endfor;
  close_count := close_count + 1;
  table_count := table_count + 1;
  close_held := false;
  for s : shard_t do
    close_wait[s] := 0;
  endfor;
  close_total := 0;
end;

-- ===========================================================================
-- Shards
-- ===========================================================================
ruleset s : shard_t do

  ruleset e : entry_t do
    rule "shard places a leg"
      cmd_count[s] > 0 & cmd_queue[s][0].op = PLACE &
      ctl_count[s] < LANE_DEPTH & !store[s][e].used
    ==>
    var h : handle_t;
    begin
      h := cmd_queue[s][0].handle;
      store[s][e].used := true;
      store[s][e].handle := h;
      store[s][e].resting := true;
      placement[h].state := P_RESTING;
      placement[h].index := e;
      placement[h].unarmed := true;
      placement[h].bound := closes_taken();
      push_ctl(s, ARM, h);
      count_answer(s);
      pop_cmd(s);
    end;
  endruleset;

  rule "shard rejects a leg"
    cmd_count[s] > 0 & cmd_queue[s][0].op = PLACE &
    forall e : entry_t do store[s][e].used endforall
  ==>
  begin
    retire(cmd_queue[s][0].handle);
    count_answer(s);
    pop_cmd(s);
  end;

  rule "shard answers a plain order"
    cmd_count[s] > 0 & cmd_queue[s][0].op = PLAIN
  ==>
  begin
    count_answer(s);
    pop_cmd(s);
  end;

  rule "shard takes a client cancel"
    cmd_count[s] > 0 & cmd_queue[s][0].op = CANCEL & ctl_count[s] < LANE_DEPTH
  ==>
  var h : handle_t;
  begin
    h := cmd_queue[s][0].handle;
    if placement[h].state = P_RESTING then
      free_entry(s, placement[h].index);
      push_ctl(s, DISARM, h);
      end_placement(h);
    endif;
    pop_cmd(s);
  end;

  ruleset e : entry_t do
    rule "market crosses a trigger"
      !stopped & store[s][e].used & store[s][e].resting
    ==>
    var h : handle_t;
    begin
      h := store[s][e].handle;
      store[s][e].resting := false;
      placement[h].state := P_DECIDED;
      undefine placement[h].leg;
      undefine placement[h].shard;
      undefine placement[h].index;
      index_queue[s][index_count[s]] := e;
      index_count[s] := index_count[s] + 1;
    end;
  endruleset;

  rule "shard sends a fire"
    index_count[s] > 0 & fire_count[s] < LANE_DEPTH
  ==>
  var e : entry_t;
      h : handle_t;
  begin
    e := index_queue[s][0];
    h := store[s][e].handle;
    fire_queue[s][fire_count[s]] := h;
    fire_count[s] := fire_count[s] + 1;
    placement[h].state := P_LANE;
    free_entry(s, e);
    pop_index(s);
  end;

  -- A not-found answer keeps the count of fires decided ahead of it
  rule "shard takes a link cancel"
    cxl_count[s] > 0
  ==>
  var e : entry_t;
      h : handle_t;
  begin
    e := cxl_queue[s][0].index;
    if store[s][e].used & store[s][e].resting &
       placement[store[s][e].handle].leg = cxl_queue[s][0].leg then
      h := store[s][e].handle;
      if placement[h].armed & placement[h].life != life then
        error "link cancel removed a leg of another lifetime";
      endif;
      free_entry(s, e);
      placement[h].cut := true;
      end_placement(h);
      push_held(s, 0);
    elsif SHARD_HOLD then
      push_held(s, index_count[s]);
    else
      push_held(s, 0);
    endif;
    pop_cxl(s);
  end;

  rule "shard sends a cancel-done"
    held_count[s] > 0 & held_ahead[s][0] = 0
  ==>
  begin
    if LANE_HOLD then
      push_done(s, fire_count[s]);
    else
      push_done(s, 0);
    endif;
    pop_held(s);
  end;

endruleset;

-- ===========================================================================
-- Link
-- ===========================================================================
ruleset s : shard_t do

  rule "link admits a fire"
    fire_count[s] > 0
  ==>
  var h : handle_t;
  begin
    h := fire_queue[s][0];
    if !released then
      cover "fire releases a closing group" closing;
      released := true;
      owed := true;
      if placement[h].armed then
        if placement[h].life != life then
          error "P2: a leg fired after its lifetime closed";
        endif;
        count_child();
      else
        placement[h].child := true;
      endif;
    endif;
    end_placement(h);
    pop_fire(s);
  end;

  -- A DISARM that matches both records clears record x only
  rule "link admits a control message"
    ctl_count[s] > 0 & !replay_valid
  ==>
  var msg : ctl_msg_t;
  begin
    msg := ctl_queue[s][0];
    pop_ctl(s);
    if msg.kind = ARM then
      if arm_room(msg) then
        apply_arm(s, msg);
      else
        replay_valid := true;
        replay := msg;
        replay_shard := s;
      endif;
    elsif leg_matches(s, msg) then
      cover "DISARM matches two records" spare_matches(s, msg);
      clear_leg_record(msg.leg);
    elsif spare_matches(s, msg) then
      clear_spare();
    endif;
  end;

  rule "link applies a cancel-done"
    done_count[s] > 0 & done_ahead[s][0] = 0
  ==>
  begin
    if outstanding[s] = 0 | pending = 0 then
      error "cancel-done with no cancel outstanding";
    endif;
    outstanding[s] := outstanding[s] - 1;
    pending := pending - 1;
    pop_done(s);
  end;

endruleset;

rule "link replays an ARM"
  replay_valid & arm_room(replay)
==>
begin
  apply_arm(replay_shard, replay);
  replay_valid := false;
  undefine replay;
  undefine replay_shard;
end;

-- One cancel per step, so every order of an owed visit is explored
ruleset l : leg_t do
  rule "link cancels a leg record"
    owed & leg_wanted(l) & room(leg_record[l].shard)
  ==>
  begin
    send_cancel(leg_record[l].shard, l, leg_record[l].index);
    clear_leg_record(l);
    owed := any_wanted();
  end;
endruleset;

rule "link cancels the spare record"
  owed & spare.valid & room(spare.shard)
==>
begin
  send_cancel(spare.shard, spare.leg, spare.index);
  clear_spare();
  owed := any_wanted();
end;

rule "link drops the owed bit"
  owed & !any_wanted()
==>
begin
  owed := false;
end;

-- The CLOSE waits behind every control message queued when it arrived and
-- behind a replayed ARM.
rule "link admits a CLOSE"
  close_count > 0 & !closing & !replay_valid &
  forall s : shard_t do close_queue[0][s] = 0 endforall
==>
begin
  for c := 0 to TABLE_SIZE - 1 do
    if c < TABLE_SIZE - 1 then
      close_queue[c] := close_queue[c + 1];
    endif;
  endfor;
  undefine close_queue[TABLE_SIZE - 1];
  close_count := close_count - 1;

  if group_free() then
    finish_close();
  else
    closing := true;
    owed := true;
    if OLD_CLOSE then
      for l : leg_t do
        clear_leg_record(l);
      endfor;
      clear_spare();
      owed := false;
    endif;
  endif;
end;

rule "link finishes a CLOSE"
  closing & pending = 0 & !any_record()
==>
begin
  finish_close();
end;

rule "quiet"
  !head_valid & !close_held & table_count = 0 & !replay_valid &
  forall s : shard_t do
    cmd_count[s] = 0 & index_count[s] = 0 & held_count[s] = 0 &
    ctl_count[s] = 0 & fire_count[s] = 0 & cxl_count[s] = 0 &
    done_count[s] = 0
  endforall
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================
invariant "a wanted record keeps the owed bit"
  any_wanted() -> owed;

invariant "every outstanding cancel is in a channel"
  (forall s : shard_t do
     outstanding[s] = cxl_count[s] + held_count[s] + done_count[s]
   endforall) &
  pending = outstanding_total();

liveness "P3: every CLOSE completes"
  !close_held & table_count = 0 & !(head_valid & head.op = CLOSE);

cover "OCO placement held for a closing group"
  head_valid & head.op = PLACE & group_held();

cover "ARM waits in the replay register"
  replay_valid;

cover "not found held at the shard behind a fire"
  exists s : shard_t do held_count[s] > 0 & held_ahead[s][0] > 0 endexists;

cover "cancel-done held at the link behind a fire"
  exists s : shard_t do done_count[s] > 0 & done_ahead[s][0] > 0 endexists;

cover "a leg armed in the second lifetime"
  exists h : handle_t do
    placement[h].state != P_FREE & placement[h].state != P_DONE &
    placement[h].armed & placement[h].life = 1
  endexists;
