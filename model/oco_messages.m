-- ===========================================================================
-- oco_messages.m    OCO messages between shards, link and client
-- ===========================================================================
-- Reduced from the design: two shards with two store entries each, one
-- group reused over two CLOSEs, three placements, and one cancel in flight
-- per shard instead of four. Rows hold one instrument and side, updates are
-- reduced to a trigger crossing, and child orders and responses reach the
-- client at once. An ARM is in the link's control queue when its ACCEPTED
-- leaves, as the transport delays give.

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  SHARDS      : 2;
  ENTRIES     : 2;
  PLACES      : 3;
  CLOSES      : 2;
  CMD_DEPTH   : 2;
  LANE_DEPTH  : 2;
  CANCEL_MAX  : 1;

type
  shard_t     : 0 .. SHARDS - 1;
  entry_t     : 0 .. ENTRIES - 1;
  leg_t       : 0 .. 1;
  handle_t    : 0 .. PLACES - 1;
  epoch_t     : 0 .. CLOSES;
  cmd_count_t : 0 .. CMD_DEPTH;
  lane_count_t: 0 .. LANE_DEPTH;
  cxl_count_t : 0 .. CANCEL_MAX;
  pending_t   : 0 .. SHARDS * CANCEL_MAX;

  -- where a placement physically is
  place_state_t : enum { P_QUEUED, P_RESTING, P_FIRED, P_IN_LANE, P_GONE };

  placement_t : record
    state     : place_state_t;
    leg       : leg_t;
    shard     : shard_t;
    index     : entry_t;
    epoch     : epoch_t;
    replaced  : boolean;
    responded : boolean;
    ended     : boolean;
    cancelled : boolean;
  end;

  store_entry_t : record
    used    : boolean;
    handle  : handle_t;
    resting : boolean;
  end;

  -- messages
  cmd_op_t  : enum { PLACE, CANCEL };
  cmd_msg_t : record
    op     : cmd_op_t;
    handle : handle_t;
    index  : entry_t;
  end;

  ctl_kind_t : enum { ARM, DISARM };
  ctl_msg_t  : record
    kind   : ctl_kind_t;
    leg    : leg_t;
    index  : entry_t;
    handle : handle_t;
  end;

  fire_msg_t : record
    handle : handle_t;
    leg    : leg_t;
    index  : entry_t;
  end;

  -- the handle is the checker's, the link sends only the location
  cxl_msg_t : record
    leg    : leg_t;
    index  : entry_t;
    handle : handle_t;
  end;

  cxd_msg_t : record
    leg     : leg_t;
    removed : boolean;
  end;

  -- link group word
  leg_record_t : record
    valid  : boolean;
    sent   : boolean;
    shard  : shard_t;
    index  : entry_t;
    handle : handle_t;
  end;

  close_state_t : enum { CL_NONE, CL_SENT, CL_BARRIER, CL_CLOSING };

-- ===========================================================================
-- State
-- ===========================================================================
var
  placement   : array [handle_t] of placement_t;
  next_handle : 0 .. PLACES;
  client_epoch: epoch_t;
  closing     : boolean;

  store       : array [shard_t] of array [entry_t] of store_entry_t;

  cmd_queue   : array [shard_t] of array [0 .. CMD_DEPTH - 1] of cmd_msg_t;
  cmd_count   : array [shard_t] of cmd_count_t;
  ctl_queue   : array [shard_t] of array [0 .. LANE_DEPTH - 1] of ctl_msg_t;
  ctl_count   : array [shard_t] of lane_count_t;
  fire_queue  : array [shard_t] of array [0 .. LANE_DEPTH - 1] of fire_msg_t;
  fire_count  : array [shard_t] of lane_count_t;
  cxl_queue   : array [shard_t] of array [0 .. CANCEL_MAX - 1] of cxl_msg_t;
  cxl_count   : array [shard_t] of cxl_count_t;
  cxd_queue   : array [shard_t] of array [0 .. CANCEL_MAX - 1] of cxd_msg_t;
  cxd_count   : array [shard_t] of cxl_count_t;

  released    : boolean;
  leg_record  : array [leg_t] of leg_record_t;
  pending     : pending_t;
  outstanding : array [shard_t] of cxl_count_t;
  close_state : close_state_t;
  barrier     : array [shard_t] of lane_count_t;
  link_epoch  : epoch_t;
  releases    : 0 .. 2;

-- ===========================================================================
-- Functions
-- ===========================================================================
-- The client places a leg again only after its last placement has had its
-- final outcome (REJECTED, CANCELLED, OCO_CANCELLED or its child order), and
-- on the same shard. NOT_FOUND is not an outcome of the placement.
function leg_free(leg : leg_t; s : shard_t) : boolean;
begin
  for h : handle_t do
    if h < next_handle & placement[h].epoch = client_epoch &
       placement[h].leg = leg &
       (!placement[h].ended | placement[h].shard != s) then
      return false;
    endif;
  endfor;
  return true;
end;

function all_ended() : boolean;
begin
  for h : handle_t do
    if h < next_handle & placement[h].epoch = client_epoch &
       !placement[h].ended then
      return false;
    endif;
  endfor;
  return true;
end;

function leg_live(epoch : epoch_t) : boolean;
begin
  for h : handle_t do
    if h < next_handle & placement[h].epoch = epoch &
       (placement[h].state = P_RESTING | placement[h].state = P_FIRED |
        placement[h].state = P_IN_LANE) then
      return true;
    endif;
  endfor;
  return false;
end;

function arm_queued(h : handle_t) : boolean;
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i < ctl_count[placement[h].shard] &
       ctl_queue[placement[h].shard][i].kind = ARM &
       ctl_queue[placement[h].shard][i].handle = h then
      return true;
    endif;
  endfor;
  return false;
end;

function cancel_queued(h : handle_t) : boolean;
begin
  for i := 0 to CANCEL_MAX - 1 do
    if i < cxl_count[placement[h].shard] &
       cxl_queue[placement[h].shard][i].leg = placement[h].leg &
       cxl_queue[placement[h].shard][i].index = placement[h].index then
      return true;
    endif;
  endfor;
  return false;
end;

-- A released group cancels every resting leg: its ARM is still queued, its
-- record owes the cancel, or the cancel is on its way to the shard.
function cancel_coming(h : handle_t) : boolean;
var leg : leg_t;
begin
  leg := placement[h].leg;
  return arm_queued(h) | cancel_queued(h) |
         (leg_record[leg].valid & !leg_record[leg].sent &
          leg_record[leg].handle = h);
end;

procedure clear_record(leg : leg_t);
begin
  leg_record[leg].valid := false;
  leg_record[leg].sent := false;
  undefine leg_record[leg].shard;
  undefine leg_record[leg].index;
  undefine leg_record[leg].handle;
end;

procedure free_entry(s : shard_t; e : entry_t);
begin
  store[s][e].used := false;
  store[s][e].resting := false;
  undefine store[s][e].handle;
end;

procedure end_placement(h : handle_t);
begin
  placement[h].state := P_GONE;
  placement[h].ended := true;
  placement[h].responded := true;
  undefine placement[h].index;
end;

-- Frees the group and answers GROUP_CLOSED
procedure free_group();
begin
  if exists s : shard_t do cxl_count[s] > 0 | cxd_count[s] > 0 endexists then
    error "group freed while a cancel is unanswered";
  endif;
  if leg_live(link_epoch) then
    error "group freed while one of its legs can still fire";
  endif;
  released := false;
  for l : leg_t do
    clear_record(l);
  endfor;
  releases := 0;
  link_epoch := link_epoch + 1;
  client_epoch := client_epoch + 1;
  close_state := CL_NONE;
  closing := false;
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

procedure pop_ctl(s : shard_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i < LANE_DEPTH - 1 then
      ctl_queue[s][i] := ctl_queue[s][i + 1];
    endif;
  endfor;
  undefine ctl_queue[s][LANE_DEPTH - 1];
  ctl_count[s] := ctl_count[s] - 1;
end;

procedure push_ctl(s : shard_t; kind : ctl_kind_t; leg : leg_t; e : entry_t;
                   h : handle_t);
begin
  if ctl_count[s] = LANE_DEPTH then
    error "control message without a credit";
  endif;
  ctl_queue[s][ctl_count[s]].kind := kind;
  ctl_queue[s][ctl_count[s]].leg := leg;
  ctl_queue[s][ctl_count[s]].index := e;
  ctl_queue[s][ctl_count[s]].handle := h;
  ctl_count[s] := ctl_count[s] + 1;
end;

procedure pop_fire(s : shard_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i < LANE_DEPTH - 1 then
      fire_queue[s][i] := fire_queue[s][i + 1];
    endif;
  endfor;
  undefine fire_queue[s][LANE_DEPTH - 1];
  fire_count[s] := fire_count[s] - 1;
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

procedure push_cxd(s : shard_t; leg : leg_t; removed : boolean);
begin
  if cxd_count[s] = CANCEL_MAX then
    error "cancel-done lane overflow";
  endif;
  cxd_queue[s][cxd_count[s]].leg := leg;
  cxd_queue[s][cxd_count[s]].removed := removed;
  cxd_count[s] := cxd_count[s] + 1;
end;

procedure pop_cxd(s : shard_t);
begin
  for i := 0 to CANCEL_MAX - 1 do
    if i < CANCEL_MAX - 1 then
      cxd_queue[s][i] := cxd_queue[s][i + 1];
    endif;
  endfor;
  undefine cxd_queue[s][CANCEL_MAX - 1];
  cxd_count[s] := cxd_count[s] - 1;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================
startstate "reset"
begin
  undefine placement;
  next_handle := 0;
  client_epoch := 0;
  closing := false;

  for s : shard_t do
    for e : entry_t do
      free_entry(s, e);
    endfor;
    undefine cmd_queue[s];
    undefine ctl_queue[s];
    undefine fire_queue[s];
    undefine cxl_queue[s];
    undefine cxd_queue[s];
    cmd_count[s] := 0;
    ctl_count[s] := 0;
    fire_count[s] := 0;
    cxl_count[s] := 0;
    cxd_count[s] := 0;
    outstanding[s] := 0;
    barrier[s] := 0;
  endfor;

  released := false;
  for l : leg_t do
    clear_record(l);
  endfor;
  pending := 0;
  close_state := CL_NONE;
  link_epoch := 0;
  releases := 0;
end;

-- ===========================================================================
-- Client
-- ===========================================================================
ruleset l : leg_t; s : shard_t do
  rule "client places a leg"
    next_handle < PLACES & !closing & cmd_count[s] < CMD_DEPTH & leg_free(l, s)
  ==>
  var h : handle_t;
  begin
    h := next_handle;
    placement[h].state := P_QUEUED;
    placement[h].leg := l;
    placement[h].shard := s;
    undefine placement[h].index;
    placement[h].epoch := client_epoch;
    placement[h].replaced := exists g : handle_t do
      g < h & placement[g].epoch = client_epoch & placement[g].leg = l
    endexists;
    placement[h].responded := false;
    placement[h].ended := false;
    placement[h].cancelled := false;
    cmd_queue[s][cmd_count[s]].op := PLACE;
    cmd_queue[s][cmd_count[s]].handle := h;
    undefine cmd_queue[s][cmd_count[s]].index;
    cmd_count[s] := cmd_count[s] + 1;
    next_handle := next_handle + 1;
  end;
endruleset;

ruleset h : handle_t do
  rule "client cancels a leg"
    h < next_handle & placement[h].responded & !placement[h].ended &
    !placement[h].cancelled & cmd_count[placement[h].shard] < CMD_DEPTH
  ==>
  var s : shard_t;
  begin
    s := placement[h].shard;
    placement[h].cancelled := true;
    cmd_queue[s][cmd_count[s]].op := CANCEL;
    cmd_queue[s][cmd_count[s]].handle := h;
    cmd_queue[s][cmd_count[s]].index := placement[h].index;
    cmd_count[s] := cmd_count[s] + 1;
  end;
endruleset;

rule "client closes the group"
  !closing & client_epoch < CLOSES & all_ended()
==>
begin
  closing := true;
  if close_state != CL_NONE then
    error "CLOSE while the last one is open";
  endif;
  close_state := CL_SENT;
end;

-- ===========================================================================
-- Shards
-- ===========================================================================
ruleset s : shard_t do

  -- An OCO placement and a client cancel both need a control credit, because
  -- either can produce a control message.
  rule "shard places"
    cmd_count[s] > 0 & cmd_queue[s][0].op = PLACE & ctl_count[s] < LANE_DEPTH
  ==>
  var h : handle_t;
  begin
    h := cmd_queue[s][0].handle;
    if exists e : entry_t do !store[s][e].used endexists then
      for e : entry_t do
        if placement[h].state = P_QUEUED & !store[s][e].used then
          store[s][e].used := true;
          store[s][e].handle := h;
          store[s][e].resting := true;
          placement[h].state := P_RESTING;
          placement[h].index := e;
          placement[h].responded := true;
          push_ctl(s, ARM, placement[h].leg, e, h);
        endif;
      endfor;
    else
      end_placement(h);
    endif;
    pop_cmd(s);
  end;

  rule "shard takes client cancel"
    cmd_count[s] > 0 & cmd_queue[s][0].op = CANCEL & ctl_count[s] < LANE_DEPTH
  ==>
  var h : handle_t;
      e : entry_t;
      victim : handle_t;
  begin
    h := cmd_queue[s][0].handle;
    e := cmd_queue[s][0].index;
    if store[s][e].used & store[s][e].resting & store[s][e].handle = h then
      victim := store[s][e].handle;
      assert victim = h "client cancel removed a trigger it did not name";
      free_entry(s, e);
      push_ctl(s, DISARM, placement[victim].leg, e, victim);
      end_placement(victim);
    endif;
    pop_cmd(s);
  end;

  ruleset e : entry_t do
    rule "market crosses a trigger"
      store[s][e].used & store[s][e].resting
    ==>
    begin
      store[s][e].resting := false;
      placement[store[s][e].handle].state := P_FIRED;
    end;

    rule "shard sends a fire"
      store[s][e].used & !store[s][e].resting & fire_count[s] < LANE_DEPTH
    ==>
    var h : handle_t;
    begin
      h := store[s][e].handle;
      fire_queue[s][fire_count[s]].handle := h;
      fire_queue[s][fire_count[s]].leg := placement[h].leg;
      fire_queue[s][fire_count[s]].index := e;
      fire_count[s] := fire_count[s] + 1;
      placement[h].state := P_IN_LANE;
      free_entry(s, e);
    end;
  endruleset;

  -- A link cancel is answered at once, removed or not found. It matches a
  -- resting trigger of the group's leg at its index, which can be a
  -- replacement of the placement whose record sent it.
  rule "shard takes link cancel"
    cxl_count[s] > 0
  ==>
  var e : entry_t;
      h : handle_t;
      leg : leg_t;
  begin
    e := cxl_queue[s][0].index;
    leg := cxl_queue[s][0].leg;
    if store[s][e].used & store[s][e].resting &
       placement[store[s][e].handle].leg = leg then
      h := store[s][e].handle;
      assert placement[h].epoch = link_epoch & placement[h].leg = leg &
             released
        "link cancel removed a trigger it did not name";
      cover "cancel of a fired leg removed its replacement"
        h != cxl_queue[s][0].handle;
      free_entry(s, e);
      end_placement(h);
      push_cxd(s, leg, true);
    else
      push_cxd(s, leg, false);
    endif;
    pop_cxl(s);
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
      leg : leg_t;
  begin
    h := fire_queue[s][0].handle;
    leg := fire_queue[s][0].leg;
    if released then
      cover "replaced leg crosses after the group released"
        placement[h].replaced;
    else
      if placement[h].epoch != link_epoch then
        error "a leg of a closed group released a child order";
      endif;
      released := true;
      releases := releases + 1;
    endif;
    end_placement(h);
    pop_fire(s);
  end;

  rule "link admits a control message"
    ctl_count[s] > 0
  ==>
  var msg : ctl_msg_t;
  begin
    msg := ctl_queue[s][0];
    if msg.kind = ARM then
      if close_state = CL_CLOSING then
        error "ARM for a closing group";
      endif;
      if leg_record[msg.leg].valid &
         placement[leg_record[msg.leg].handle].state = P_RESTING then
        error "ARM replaced the record of a resting leg";
      endif;
      if released then
        cover "ARM for a released group with the cancel channel full"
          outstanding[s] = CANCEL_MAX;
      endif;
      leg_record[msg.leg].valid := true;
      leg_record[msg.leg].sent := false;
      leg_record[msg.leg].shard := s;
      leg_record[msg.leg].index := msg.index;
      leg_record[msg.leg].handle := msg.handle;
    else
      if leg_record[msg.leg].valid & leg_record[msg.leg].shard = s &
         leg_record[msg.leg].index = msg.index then
        if leg_record[msg.leg].handle != msg.handle then
          error "DISARM matched another placement's record";
        endif;
        clear_record(msg.leg);
      endif;
    endif;

    if close_state = CL_BARRIER & barrier[s] > 0 then
      barrier[s] := barrier[s] - 1;
    endif;
    pop_ctl(s);
  end;

  -- A cancel-done is applied on arrival. One that removed its trigger
  -- clears the leg's record if that record's cancel was sent.
  rule "link takes a cancel-done"
    cxd_count[s] > 0
  ==>
  var leg : leg_t;
  begin
    leg := cxd_queue[s][0].leg;
    if outstanding[s] = 0 | pending = 0 then
      error "cancel-done with no cancel outstanding";
    endif;
    outstanding[s] := outstanding[s] - 1;
    pending := pending - 1;
    if cxd_queue[s][0].removed & leg_record[leg].valid &
       leg_record[leg].sent then
      clear_record(leg);
    endif;
    pop_cxd(s);
    if close_state = CL_CLOSING & pending = 0 then
      free_group();
    endif;
  end;

endruleset;

-- A released group owes a cancel for every recorded leg whose cancel has
-- not been sent, the leg that released included.
ruleset l : leg_t do
  rule "link sends a cancel"
    released & close_state != CL_CLOSING &
    leg_record[l].valid & !leg_record[l].sent &
    outstanding[leg_record[l].shard] < CANCEL_MAX
  ==>
  var s : shard_t;
  begin
    s := leg_record[l].shard;
    if cxl_count[s] = CANCEL_MAX then
      error "cancel channel overflow";
    endif;
    cxl_queue[s][cxl_count[s]].leg := l;
    cxl_queue[s][cxl_count[s]].index := leg_record[l].index;
    cxl_queue[s][cxl_count[s]].handle := leg_record[l].handle;
    cxl_count[s] := cxl_count[s] + 1;
    outstanding[s] := outstanding[s] + 1;
    pending := pending + 1;
    leg_record[l].sent := true;
  end;
endruleset;

-- The CLOSE waits behind every control message queued when it arrived
rule "link takes CLOSE"
  close_state = CL_SENT
==>
begin
  for s : shard_t do
    barrier[s] := ctl_count[s];
  endfor;
  close_state := CL_BARRIER;
end;

-- Owed cancels are dropped, sent ones are waited for
rule "CLOSE takes effect"
  close_state = CL_BARRIER & forall s : shard_t do barrier[s] = 0 endforall
==>
begin
  for l : leg_t do
    clear_record(l);
  endfor;
  close_state := CL_CLOSING;
  if pending = 0 then
    free_group();
  endif;
end;

rule "quiet"
  close_state = CL_NONE &
  forall s : shard_t do
    cmd_count[s] = 0 & ctl_count[s] = 0 & fire_count[s] = 0 &
    cxl_count[s] = 0 & cxd_count[s] = 0
  endforall
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================
invariant "no group releases both legs"
  releases <= 1;

invariant "every outstanding cancel is in a channel"
  (forall s : shard_t do
     outstanding[s] = cxl_count[s] + cxd_count[s]
   endforall) &
  pending = outstanding[0] + outstanding[1];

invariant "a resting leg of a released group has a cancel coming"
  released ->
  forall h : handle_t do
    (h < next_handle & placement[h].epoch = link_epoch &
     placement[h].state = P_RESTING) -> cancel_coming(h)
  endforall;

liveness "every CLOSE completes"
  close_state = CL_NONE;
