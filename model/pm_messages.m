-- PM control messages

const
  TUNNEL_DEPTH : 2;
  -- One entry fewer than the RTL. With one far-end request outstanding at most an enter
  -- request, a wake request and an answer are queued, so a fourth entry is never needed.
  -- Several far-end requests fill it with their answers alone.
  QUEUE_DEPTH : 3;
  STORE_DEPTH : 1;
  -- Request numbers modulo 4, which holds the window below without aliasing
  TAG_COUNT : 4;
  -- Far-end requests, resends included, whose numbers may be in flight at once, at most
  -- TAG_COUNT. With 1 the far end waits for each answer. With more it sends its request again
  -- with a new number while the earlier ones are unanswered, and takes an answer to any request
  -- of the same wait. make model checks 1 here and 3 in a copy without TLPs.
  FAR_REQUESTS : 1;
  -- One far-end number for each request in flight. With 2 numbers and one request every safety
  -- check holds, but the liveness proof overruns the 300 s limit.
  FAR_TAG_COUNT : FAR_REQUESTS;

  -- Rules added by this model, set one false to replay its counterexample
  FIX_PULSE_NOT_EMPTY : true;
  FIX_GRANT_CANCEL : true;
  FIX_GRANT_WAKE : true;
  FIX_ANSWER_TAG : true;
  FIX_RESET_LINK : true;
  FIX_RESET_FLUSH : true;
  FIX_WAKE_REPLACE : true;
  FIX_WAKE_HOLD : true;
  -- Its counterexample needs several far-end requests, make old_rule replays it
  FIX_OWN_PLACE : true;
  -- A message that meets a full queue in a cycle in which the head leaves takes the freed
  -- place, as from release 2.0. False gives release 1.3's rule, which make rule_1_3 replays.
  FIX_POP_PLACE : true;
  -- Answers take the freed place as well. False turns back only this half of FIX_POP_PLACE,
  -- which make answer_drop_rule replays.
  FIX_ANSWER_POP_PLACE : true;

  -- Newer request numbers that a request may see while it or its answer is in flight.
  -- It bounds the response time-outs across a stopped tun_out or a slow far end, except
  -- those that only replace the queued wake request.
  ANSWER_WINDOW : 3;

type
  Level : enum { L0, L0S, ASPM_L1, PCIPM_L1 };
  Kind : enum { ENTER_REQUEST, ENTER_ACCEPT, ENTER_REJECT, WAKE_REQUEST, WAKE_ACK, TLP };
  Tag : 0..TAG_COUNT - 1;
  Item : record
    kind : Kind;
    state : Level;
    tag : Tag;
    -- taken by the far end before a core reset of the block
    before_reset : boolean;
  end;
  Channel : record
    count : 0..TUNNEL_DEPTH;
    entry : array [0..TUNNEL_DEPTH - 1] of Item;
  end;
  MessageQueue : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH - 1] of Item;
  end;

  EngineState : enum { E_L0, E_L0S, E_L1, E_ENTRY, E_GRANT_WAIT, E_WAKING };
  FarState : enum { F_L0, F_ENTRY, F_L1, F_WAKING };
  LinkState : enum { LINK_L0, LINK_L0S, LINK_ASPM_L1, LINK_PCIPM_L1, LINK_TRANSITION };
  ControllerState : enum { C_L0, C_ENTERING, C_LOW_POWER, C_EXITING };

var
  -- tunnel stream, down is tun_out, up is tun_in
  down : Channel;
  up : Channel;

  -- PM engine
  engine : EngineState;
  target : Level;
  granted_reported : boolean;
  exit_request : boolean;
  h2t_hold : boolean;
  request_seen_low : boolean;
  request_tag : Tag;
  -- after a core reset, until a grant in flight would have been reported
  settling : boolean;
  ack_out : boolean;
  nak_out : boolean;
  -- own requests and answers on their way to tun_out
  queue : MessageQueue;
  -- head entry replaced in the current cycle, false between cycles
  head_replaced : boolean;
  -- head offered to tun_out and not yet popped in the current cycle, false between cycles
  queue_popping : boolean;
  -- entry written over by an own message in the current cycle, false between cycles
  queue_evicted : boolean;
  -- answer dropped at the queue in the current cycle, false between cycles
  answer_dropped : boolean;

  -- engine input registers
  request_q : boolean;
  request_kind_q : Level;
  link_q : LinkState;
  h2t_accepted_q : boolean;
  t2h_accepted_q : boolean;
  h2t_empty_q : boolean;
  t2h_empty_q : boolean;

  -- stores, TLPs between the port registers
  h2t_count : 0..STORE_DEPTH;
  t2h_count : 0..STORE_DEPTH;

  -- far end
  far : FarState;
  far_level : Level;
  -- requests of the far end's current wait, at most FAR_REQUESTS
  far_outstanding : 0..FAR_REQUESTS;
  -- number of the far end's latest request
  far_tag : 0..FAR_TAG_COUNT - 1;
  -- an answer to a waiting far-end request was lost at the queue, until the far end takes one
  far_lost : boolean;

  -- link controller
  controller : ControllerState;
  link : LinkState;
  link_sampled : boolean;
  request : boolean;
  request_kind : Level;
  controller_level : Level;

  -- a grant the engine lost in a core reset
  grant_lost : boolean;

-- Channel access

procedure push(var c : Channel; item : Item);
begin
  assert c.count < TUNNEL_DEPTH "tunnel channel overflow";
  c.entry[c.count] := item;
  c.count := c.count + 1;
end;

-- Build an item with its idle fields undefined

function make_item(kind : Kind; state : Level; tag : Tag; has_tag : boolean) : Item;
var item : Item;
begin
  undefine item;
  item.kind := kind;
  if kind = ENTER_REQUEST | kind = ENTER_ACCEPT | kind = ENTER_REJECT then
    item.state := state;
  endif;
  if has_tag & FIX_ANSWER_TAG then
    item.tag := tag;
  endif;
  if FIX_RESET_FLUSH & kind != TLP then
    item.before_reset := false;
  endif;
  return item;
end;

-- Request number of an item, to copy into its answer

function tag_of(item : Item) : Tag;
begin
  if FIX_ANSWER_TAG then
    return item.tag;
  endif;
  return 0;
end;

procedure pop(var c : Channel);
begin
  for i := 0 to TUNNEL_DEPTH - 2 do
    c.entry[i] := c.entry[i + 1];
  endfor;
  undefine c.entry[TUNNEL_DEPTH - 1];
  c.count := c.count - 1;
end;

-- Requests of the engine and their answers in flight

function own_item(item : Item) : boolean;
begin
  if item.kind = TLP then
    return false;
  endif;
  if FIX_RESET_FLUSH then
    return !item.before_reset;
  endif;
  return true;
end;

function is_request(item : Item) : boolean;
begin
  return item.kind = ENTER_REQUEST | item.kind = WAKE_REQUEST;
end;

function is_answer(item : Item) : boolean;
begin
  return item.kind = ENTER_ACCEPT | item.kind = ENTER_REJECT | item.kind = WAKE_ACK;
end;

-- Far-end numbers
-- They are carried by the far end's requests on tun_in and by the answers to them in the queue and
-- on tun_out.

function far_age(tag : Tag) : Tag;
begin
  return (far_tag + FAR_TAG_COUNT - tag) % FAR_TAG_COUNT;
end;

-- Answer to a request of the far end's current wait

function far_current(item : Item) : boolean;
begin
  if FIX_ANSWER_TAG then
    return far_age(item.tag) < far_outstanding;
  endif;
  return far_outstanding > 0;
end;

function far_oldest_age() : Tag;
var oldest : Tag;
begin
  oldest := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if is_answer(queue.entry[i]) & far_age(queue.entry[i].tag) > oldest then
        oldest := far_age(queue.entry[i].tag);
      endif;
    endif;
  endfor;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < down.count then
      if own_item(down.entry[i]) then
        if is_answer(down.entry[i]) & far_age(down.entry[i].tag) > oldest then
          oldest := far_age(down.entry[i].tag);
        endif;
      endif;
    endif;
    if i < up.count then
      if is_request(up.entry[i]) & far_age(up.entry[i].tag) > oldest then
        oldest := far_age(up.entry[i].tag);
      endif;
    endif;
  endfor;
  return oldest;
end;

-- Let the far end send a request only while at most FAR_REQUESTS of its numbers are then in flight
-- A far end that waits for each answer leaves no earlier answer in flight.

function far_window_open() : boolean;
begin
  return FAR_REQUESTS = 1 | !FIX_ANSWER_TAG | far_oldest_age() + 1 < FAR_TAG_COUNT;
end;

-- Renumber from the far end's latest request, as for the engine's numbers

procedure rotate_far_numbers();
begin
  if !FIX_ANSWER_TAG | far_tag = 0 then
    return;
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if is_answer(queue.entry[i]) then
        queue.entry[i].tag := (queue.entry[i].tag + FAR_TAG_COUNT - far_tag) % FAR_TAG_COUNT;
      endif;
    endif;
  endfor;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < down.count then
      if is_answer(down.entry[i]) then
        down.entry[i].tag := (down.entry[i].tag + FAR_TAG_COUNT - far_tag) % FAR_TAG_COUNT;
      endif;
    endif;
    if i < up.count then
      if is_request(up.entry[i]) then
        up.entry[i].tag := (up.entry[i].tag + FAR_TAG_COUNT - far_tag) % FAR_TAG_COUNT;
      endif;
    endif;
  endfor;
  far_tag := 0;
end;

-- Message queue access

function queue_holds(kind : Kind) : boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if queue.entry[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue.entry[i] := queue.entry[i + 1];
  endfor;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- Head leaves in the current cycle unless a replacement holds it back

function head_leaves() : boolean;
begin
  return queue_popping & !(head_replaced & FIX_WAKE_HOLD);
end;

-- Room for one more entry
-- From release 2.0 the place that the head frees in the same cycle counts. Releases 1.0 to 1.3
-- count a queue that pops in the cycle as full.

function queue_has_room(answer : boolean) : boolean;
begin
  if answer & !FIX_ANSWER_POP_PLACE then
    return queue.count < QUEUE_DEPTH;
  endif;
  return queue.count < QUEUE_DEPTH | (FIX_POP_PLACE & head_leaves());
end;

-- Append an entry, into the place that the head frees if the queue is full
-- The RTL writes the tail and moves the head on one edge. The model pops the head first, so
-- that its three entries never have to hold four, and the pop at the end of the cycle is skipped.

procedure queue_append(item : Item);
begin
  if queue.count = QUEUE_DEPTH then
    assert head_leaves() "entry appended to a full message queue";
    push(down, queue.entry[0]);
    queue_pop();
    queue_popping := false;
  endif;
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

-- Mark an answer lost at the queue while the far end waits for it

procedure note_lost(item : Item);
begin
  if is_answer(item) & far_current(item) then
    far_lost := true;
  endif;
end;

procedure queue_answer(item : Item);
begin
  if FAR_REQUESTS = 1 then
    assert !queue_holds(WAKE_ACK) & !queue_holds(ENTER_REJECT) "second answer owed to the far end";
    assert queue.count < QUEUE_DEPTH "answer dropped at a full message queue";
  endif;

  -- Drop an answer at a full queue
  if !queue_has_room(true) then
    note_lost(item);
    answer_dropped := true;
    return;
  endif;
  queue_append(item);
end;

-- Number each enter and wake request

procedure queue_request(kind : Kind; state : Level);
var item : Item;
begin
  if FIX_ANSWER_TAG then
    request_tag := (request_tag + 1) % TAG_COUNT;
  endif;
  item := make_item(kind, state, request_tag, true);

  -- Replace a wake request still queued
  if FIX_WAKE_REPLACE & kind = WAKE_REQUEST then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue.count then
        if queue.entry[i].kind = WAKE_REQUEST then
          queue.entry[i] := item;
          if i = 0 then
            head_replaced := true;
          endif;
          return;
        endif;
      endif;
    endfor;
  endif;

  -- Write over the newest entry of a queue that stays full
  -- Only a far end with several requests outstanding fills the queue. Without the rule the request
  -- is dropped, as in releases 1.0 to 1.2, and the invariants below find it missing. With a wake
  -- request the newest entry can be the engine's own enter request, which is then never sent.
  if queue.count = QUEUE_DEPTH then
    assert FAR_REQUESTS > 1 "message queue full at a request of the engine";
  endif;
  if !queue_has_room(false) then
    if FIX_OWN_PLACE then
      note_lost(queue.entry[QUEUE_DEPTH - 1]);
      queue.entry[QUEUE_DEPTH - 1] := item;
      queue_evicted := true;
    endif;
    return;
  endif;
  queue_append(item);
end;

-- Newer numbers since the oldest request in flight

function age(tag : Tag) : Tag;
begin
  return (request_tag + TAG_COUNT - tag) % TAG_COUNT;
end;

function oldest_age() : Tag;
var oldest : Tag;
begin
  oldest := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if is_request(queue.entry[i]) & age(queue.entry[i].tag) > oldest then
        oldest := age(queue.entry[i].tag);
      endif;
    endif;
  endfor;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < down.count then
      if own_item(down.entry[i]) then
        if is_request(down.entry[i]) & age(down.entry[i].tag) > oldest then
          oldest := age(down.entry[i].tag);
        endif;
      endif;
    endif;
    if i < up.count then
      if is_answer(up.entry[i]) & age(up.entry[i].tag) > oldest then
        oldest := age(up.entry[i].tag);
      endif;
    endif;
  endfor;
  return oldest;
end;

-- Renumber from the engine's latest request, which is then always 0 between rules
-- Only the distance between numbers matters, so all rotations share one state.

procedure rotate_numbers();
begin
  if !FIX_ANSWER_TAG | request_tag = 0 then
    return;
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if is_request(queue.entry[i]) then
        queue.entry[i].tag := (queue.entry[i].tag + TAG_COUNT - request_tag) % TAG_COUNT;
      endif;
    endif;
  endfor;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < down.count then
      if is_request(down.entry[i]) then
        down.entry[i].tag := (down.entry[i].tag + TAG_COUNT - request_tag) % TAG_COUNT;
      endif;
    endif;
    if i < up.count then
      if is_answer(up.entry[i]) then
        up.entry[i].tag := (up.entry[i].tag + TAG_COUNT - request_tag) % TAG_COUNT;
      endif;
    endif;
  endfor;
  request_tag := 0;
end;

function request_on_its_way() : boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if is_request(queue.entry[i]) & queue.entry[i].tag = request_tag then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < down.count then
      if own_item(down.entry[i]) then
        if is_request(down.entry[i]) & down.entry[i].tag = request_tag then
          return true;
        endif;
      endif;
    endif;
    if i < up.count then
      if is_answer(up.entry[i]) & up.entry[i].tag = request_tag then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function up_has_tlp() : boolean;
begin
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < up.count then
      if up.entry[i].kind = TLP then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function link_of(level : Level) : LinkState;
begin
  switch level
  case L0S: return LINK_L0S;
  case ASPM_L1: return LINK_ASPM_L1;
  case PCIPM_L1: return LINK_PCIPM_L1;
  else return LINK_L0;
  endswitch;
end;

-- Engine view of the paths

function h2t_path_empty() : boolean;
begin
  if FIX_PULSE_NOT_EMPTY then
    return h2t_empty_q & !h2t_accepted_q;
  endif;
  return h2t_empty_q;
end;

function t2h_path_empty() : boolean;
begin
  if FIX_PULSE_NOT_EMPTY then
    return t2h_empty_q & !t2h_accepted_q;
  endif;
  return t2h_empty_q;
end;

function t2h_hold() : boolean;
begin
  if engine = E_L0S | engine = E_L1 then
    return true;
  endif;
  return FIX_RESET_LINK & (settling | link_q != LINK_L0);
end;

-- Leave a granted state

procedure release_to_l0();
begin
  engine := E_L0;
  undefine target;
  granted_reported := false;
  exit_request := false;
  h2t_hold := false;
end;

procedure start_waking();
begin
  queue_request(WAKE_REQUEST, L0);
  engine := E_WAKING;
  undefine target;
  granted_reported := false;
  exit_request := false;
  h2t_hold := true;
end;

-- Engine next state from its input registers and one absorbed message

procedure engine_cycle(message : Item; has_message : boolean; timeout : boolean; idle_expired : boolean);
var answer : boolean;
    owed : Item;
begin
  ack_out := false;
  nak_out := false;
  answer := false;
  undefine owed;

  -- Answer far-end requests in every state, behind the engine's own request
  if has_message then
    switch message.kind
    case WAKE_REQUEST:
      owed := make_item(WAKE_ACK, L0, tag_of(message), true);
      if engine = E_L1 then
        exit_request := true;
      endif;
    case ENTER_REQUEST:
      owed := make_item(ENTER_REJECT, message.state, tag_of(message), true);
    case TLP:
      error "TLP delivered as a message";
    else
      -- Drop an answer to an earlier request
      if FIX_ANSWER_TAG then
        answer := message.tag = request_tag;
      else
        answer := true;
      endif;
    endswitch;
  endif;

  -- Drop a matching answer that the state does not wait for
  if answer & !(engine = E_ENTRY & (message.kind = ENTER_ACCEPT | message.kind = ENTER_REJECT)) &
     !(engine = E_WAKING & message.kind = WAKE_ACK) then
    if !(engine = E_WAKING & !FIX_ANSWER_TAG) then
      error "unexpected answer";
    endif;
    answer := false;
  endif;

  switch engine
  case E_L0:
    if request_q & request_seen_low then
      request_seen_low := false;
      if request_kind_q = L0S then
        if link_q = LINK_L0 & t2h_path_empty() & idle_expired & !t2h_hold() then
          ack_out := true;
          engine := E_L0S;
          target := L0S;
          granted_reported := false;
        else
          nak_out := true;
        endif;
      else
        -- The RTL sends an enter request only with its message register and H2T egress empty, and
        -- its queue then holds at most three of its four entries. The model's path view leaves
        -- messages out, so a free entry stands in for that.
        if link_q = LINK_L0 & h2t_path_empty() & t2h_path_empty() & idle_expired & !exit_request &
           queue.count < QUEUE_DEPTH then
          queue_request(ENTER_REQUEST, request_kind_q);
          h2t_hold := true;
          engine := E_ENTRY;
          target := request_kind_q;
        else
          nak_out := true;
        endif;
      endif;
    endif;

  case E_ENTRY:
    if h2t_accepted_q then
      nak_out := true;
      start_waking();
    elsif answer & message.kind = ENTER_ACCEPT then
      assert message.state = target "accept for another state";
      engine := E_GRANT_WAIT;
    elsif answer & message.kind = ENTER_REJECT then
      nak_out := true;
      release_to_l0();
    elsif timeout then
      nak_out := true;
      start_waking();
    endif;

  case E_GRANT_WAIT:
    if FIX_GRANT_CANCEL & h2t_accepted_q then
      nak_out := true;
      start_waking();
    elsif FIX_GRANT_WAKE & has_message & message.kind = WAKE_REQUEST then
      nak_out := true;
      release_to_l0();
    elsif t2h_path_empty() then
      assert t2h_count = 0 & !up_has_tlp() "C1: L1 granted with a T2H TLP on its way";
      assert h2t_count = 0 "L1 granted with an H2T TLP held";
      ack_out := true;
      engine := E_L1;
      granted_reported := false;
    endif;

  case E_L1:
    if link_q = link_of(target) then
      granted_reported := true;
    elsif link_q = LINK_L0 & granted_reported then
      if exit_request then
        release_to_l0();
      else
        start_waking();
      endif;
    endif;

  case E_L0S:
    if t2h_accepted_q then
      exit_request := true;
    endif;
    if link_q = LINK_L0S then
      granted_reported := true;
    elsif link_q = LINK_L0 & granted_reported then
      release_to_l0();
    endif;

  case E_WAKING:
    if answer & message.kind = WAKE_ACK then
      release_to_l0();
    elsif timeout then
      start_waking();
    endif;
  endswitch;

  if !isundefined(owed.kind) then
    queue_answer(owed);
  endif;

  -- Answer every request that the engine did not take in L0
  if request_q & request_seen_low then
    request_seen_low := false;
    nak_out := true;
  endif;
  if !request_q then
    request_seen_low := true;
  endif;

  -- Raise the exit request while the link is not in L0 outside a granted state
  if FIX_RESET_LINK & engine != E_L0S & engine != E_L1 then
    exit_request := link_q != LINK_L0;
  endif;
end;

-- Far end sends a TLP

procedure far_send(kind : Kind; state : Level);
begin
  push(up, make_item(kind, state, 0, false));
end;

-- Far end numbers each request of its own

procedure far_request(kind : Kind; state : Level);
begin
  if FIX_ANSWER_TAG then
    far_tag := (far_tag + 1) % FAR_TAG_COUNT;
  endif;
  push(up, make_item(kind, state, far_tag, true));
  rotate_far_numbers();
end;

-- Far end checks the number of an answer to its own request

procedure far_check_tag(item : Item);
begin
  if FIX_ANSWER_TAG then
    assert far_current(item) "answer with another number at the far end";
  endif;
end;

-- Answer with the tag of the request

procedure far_answer(kind : Kind; request : Item);
begin
  if FIX_RESET_FLUSH & request.before_reset then
    return;
  endif;
  if FIX_ANSWER_TAG then
    push(up, make_item(kind, request.state, request.tag, true));
  else
    push(up, make_item(kind, request.state, 0, false));
  endif;
end;

startstate "reset"
begin
  undefine down;
  undefine up;
  down.count := 0;
  up.count := 0;

  engine := E_L0;
  undefine target;
  granted_reported := false;
  exit_request := false;
  h2t_hold := false;
  request_seen_low := true;
  request_tag := 0;
  settling := false;
  ack_out := false;
  nak_out := false;
  undefine queue;
  queue.count := 0;
  head_replaced := false;
  queue_popping := false;
  queue_evicted := false;
  answer_dropped := false;

  request_q := false;
  undefine request_kind_q;
  link_q := LINK_L0;
  h2t_accepted_q := false;
  t2h_accepted_q := false;
  h2t_empty_q := true;
  t2h_empty_q := true;
  h2t_count := 0;
  t2h_count := 0;

  far := F_L0;
  undefine far_level;
  far_outstanding := 0;
  far_tag := 0;
  far_lost := false;

  controller := C_L0;
  link := LINK_L0;
  link_sampled := true;
  request := false;
  undefine request_kind;
  undefine controller_level;
  grant_lost := false;
end;

-- One core_clk cycle of the block

ruleset h2t_arrival : boolean; t2h_take : boolean; host_ready : boolean; tunnel_ready : boolean;
        timeout : boolean; idle_expired : boolean; settled : boolean do
rule "core cycle"
  (h2t_arrival -> (controller = C_L0 & link = LINK_L0 & h2t_count < STORE_DEPTH)) &
  (t2h_take -> up.count > 0) &
  (timeout -> ((engine = E_ENTRY | engine = E_WAKING) & (FIX_ANSWER_TAG -> oldest_age() < ANSWER_WINDOW))) &
  (idle_expired -> request_q) &
  (settled -> (settling & controller != C_ENTERING & link_sampled & link_q = link))
==>
var message : Item;
    has_message : boolean;
    t2h_arrived : boolean;
    message_out : boolean;
    head : Item;
    old_h2t_count : 0..STORE_DEPTH;
    old_t2h_count : 0..STORE_DEPTH;
begin
  old_h2t_count := h2t_count;
  old_t2h_count := t2h_count;
  message := make_item(TLP, L0, 0, false);
  has_message := false;
  t2h_arrived := false;

  -- Controller takes the answer of the previous cycle
  if ack_out then
    assert request "pm_ack without a request";
    request := false;
    controller := C_ENTERING;
    controller_level := request_kind;
    undefine request_kind;
  elsif nak_out then
    assert request "pm_nak without a request";
    request := false;
    undefine request_kind;
  endif;

  -- Take one beat from tun_in
  if t2h_take then
    if up.entry[0].kind = TLP then
      if t2h_count < STORE_DEPTH then
        t2h_count := t2h_count + 1;
        t2h_arrived := true;
        pop(up);
      endif;
    else
      message := up.entry[0];
      has_message := true;
      pop(up);
    endif;
  endif;

  -- Send on host_out
  if host_ready & !t2h_hold() & old_t2h_count > 0 then
    assert controller = C_L0 & link = LINK_L0 "T2H TLP sent to a host link not in L0";
    t2h_count := t2h_count - 1;
  endif;

  -- Send on tun_out, a message first
  message_out := tunnel_ready & down.count < TUNNEL_DEPTH & queue.count > 0;
  undefine head;
  if message_out then
    head := queue.entry[0];
  elsif tunnel_ready & down.count < TUNNEL_DEPTH & !h2t_hold & old_h2t_count > 0 then
    push(down, make_item(TLP, L0, 0, false));
    h2t_count := h2t_count - 1;
  endif;

  -- Advance the PM engine
  -- Its writes to the queue see the pop of the same cycle, as queue_write and own_evict do.
  queue_popping := message_out;
  engine_cycle(message, has_message, timeout, idle_expired);

  -- Pop the head that the queue offered at the start of the cycle
  -- The queue writes and pops on one edge, so a head replaced in this cycle would leave
  -- with its old number and free the entry that holds the new one. It is held back.
  if head_leaves() then
    push(down, head);
    queue_pop();
  endif;

  -- Check that an eviction leaves the queue full
  -- An entry written over in a cycle in which the head leaves is lost although a place comes
  -- free, as with release 1.3's rule (design review, Y6).
  assert !queue_evicted | queue.count = QUEUE_DEPTH "an own message evicts an entry only from a queue that stays full";

  -- Check that an answer is dropped only at a queue that stays full
  -- An own message of the same step may have taken the place that the head freed. That counts as no
  -- entry leaving, because the RTL offers the answer one cycle after the own message. Releases 1.0
  -- to 1.3 drop an answer in a cycle in which the head leaves, so only release 2.0's rule is checked.
  assert !FIX_POP_PLACE | !answer_dropped | queue.count = QUEUE_DEPTH "an answer is dropped only when it meets a full queue in a step in which no entry leaves";
  head_replaced := false;
  queue_popping := false;
  queue_evicted := false;
  answer_dropped := false;

  -- End the wait for a grant lost in the reset
  if settled then
    settling := false;
  endif;

  -- Take one beat from host_in
  if h2t_arrival then
    h2t_count := h2t_count + 1;
  endif;

  -- Capture the input registers
  request_q := request;
  if request then
    request_kind_q := request_kind;
  else
    undefine request_kind_q;
  endif;
  link_q := link;
  link_sampled := true;
  h2t_accepted_q := h2t_arrival;
  t2h_accepted_q := t2h_arrived;
  h2t_empty_q := old_h2t_count = 0;
  t2h_empty_q := old_t2h_count = 0;
  rotate_numbers();
end;
endruleset;

-- Far end drops the answers to requests taken before a core reset and withdraws its own request

procedure flush_answers();
var kept : Channel;
begin
  undefine kept;
  kept.count := 0;
  for i := 0 to TUNNEL_DEPTH - 1 do
    if i < up.count then
      if up.entry[i].kind = TLP then
        push(kept, up.entry[i]);
      endif;
    endif;
    if i < down.count then
      if down.entry[i].kind != TLP then
        down.entry[i].before_reset := true;
      endif;
    endif;
  endfor;
  up := kept;
  far_outstanding := 0;
  if far = F_ENTRY then
    far := F_L0;
  endif;
end;

-- Core reset alone, the stores and the message slots are lost
-- No reset comes while the far end has lost an answer, so that the liveness check below needs
-- its resend. After such a reset it would withdraw its request and the loss would not matter.

rule "core reset"
  !far_lost
==>
begin
  engine := E_WAKING;
  undefine target;
  granted_reported := false;
  exit_request := false;
  h2t_hold := true;
  request_seen_low := true;
  settling := FIX_RESET_LINK;
  grant_lost := controller != C_L0;
  ack_out := false;
  nak_out := false;
  undefine queue;
  queue.count := 0;
  request_tag := 0;
  queue_request(WAKE_REQUEST, L0);
  if FIX_RESET_FLUSH then
    flush_answers();
  endif;
  request_q := false;
  undefine request_kind_q;
  link_q := LINK_L0;
  h2t_accepted_q := false;
  t2h_accepted_q := false;
  h2t_empty_q := true;
  t2h_empty_q := true;
  h2t_count := 0;
  t2h_count := 0;
  rotate_numbers();
end;

-- Far end takes one item from tun_out

rule "far end receives"
  down.count > 0 & up.count < TUNNEL_DEPTH
==>
var item : Item;
begin
  item := down.entry[0];
  pop(down);
  -- Apply an answer taken before a core reset for its state alone
  if FIX_RESET_FLUSH & item.kind != TLP then
    if item.before_reset & (item.kind = WAKE_ACK | item.kind = ENTER_REJECT) then
      if item.kind = WAKE_ACK & far = F_WAKING then
        far := F_L0;
        undefine far_level;
      endif;
      return;
    endif;
  endif;
  switch item.kind
  case TLP:
    assert far = F_L0 | far = F_ENTRY "C3: H2T TLP sent to a far end in L1";
  case ENTER_REQUEST:
    if far = F_L0 then
      far_answer(ENTER_ACCEPT, item);
      far := F_L1;
      far_level := item.state;
    elsif far = F_ENTRY then
      far_answer(ENTER_REJECT, item);
    else
      error "enter request at a far end in L1";
    endif;
  case WAKE_REQUEST:
    far_answer(WAKE_ACK, item);
    if far != F_ENTRY then
      far := F_L0;
      undefine far_level;
    endif;
  case WAKE_ACK:
    -- Ignore an answer to an earlier wait
    if FAR_REQUESTS > 1 & !far_current(item) then
      return;
    endif;
    if far_outstanding = 0 then
      error "unexpected wake acknowledge at the far end";
    endif;
    far_check_tag(item);
    far_outstanding := 0;
    far_lost := false;
    if far = F_WAKING then
      far := F_L0;
      undefine far_level;
    endif;
  case ENTER_REJECT:
    if FAR_REQUESTS > 1 & !far_current(item) then
      return;
    endif;
    if far = F_ENTRY then
      far_check_tag(item);
      far := F_L0;
      far_outstanding := 0;
      far_lost := false;
    else
      error "unexpected enter reject at the far end";
    endif;
  case ENTER_ACCEPT:
    error "enter accept sent to the far end";
  endswitch;
end;

-- Nondeterministic choice of the far end's enter response

rule "far end rejects an enter request"
  down.count > 0 & up.count < TUNNEL_DEPTH & far = F_L0
==>
begin
  if down.entry[0].kind = ENTER_REQUEST then
    far_answer(ENTER_REJECT, down.entry[0]);
    pop(down);
  endif;
end;

rule "far end sends a T2H TLP"
  STORE_DEPTH > 0 & far = F_L0 & up.count < TUNNEL_DEPTH
==>
begin
  far_send(TLP, L0);
end;

rule "far end requests L1"
  far = F_L0 & far_outstanding = 0 & up.count < TUNNEL_DEPTH & far_window_open()
==>
begin
  far_outstanding := 1;
  far_request(ENTER_REQUEST, ASPM_L1);
  far := F_ENTRY;
end;

rule "far end wakes"
  far = F_L1 & far_outstanding = 0 & up.count < TUNNEL_DEPTH & far_window_open()
==>
begin
  far_outstanding := 1;
  far_request(WAKE_REQUEST, L0);
  far := F_WAKING;
end;

-- Far end sends its waiting request again with a new number, on a time-out of its own
-- Every number of the wait still counts. A far end back in L1 has no wake to send again.

rule "far end sends its request again"
  FAR_REQUESTS > 1 & far_outstanding > 0 & far != F_L1 & up.count < TUNNEL_DEPTH & far_window_open()
==>
begin
  if far_outstanding < FAR_REQUESTS then
    far_outstanding := far_outstanding + 1;
  endif;
  if far = F_ENTRY then
    far_request(ENTER_REQUEST, ASPM_L1);
  else
    far_request(WAKE_REQUEST, L0);
  endif;
end;

-- Link controller

ruleset kind : Level do
rule "controller requests"
  controller = C_L0 & link = LINK_L0 & !request & !ack_out & !nak_out & kind != L0
==>
begin
  request := true;
  request_kind := kind;
end;
endruleset;

rule "controller starts the transition"
  controller = C_ENTERING & link = LINK_L0 & link_sampled & controller_level != L0S
==>
begin
  link := LINK_TRANSITION;
  link_sampled := false;
end;

rule "controller reports the granted state"
  controller = C_ENTERING & link_sampled
==>
begin
  link := link_of(controller_level);
  link_sampled := false;
  controller := C_LOW_POWER;
end;

rule "controller exits"
  controller = C_LOW_POWER & link_sampled
==>
begin
  if controller_level = L0S then
    link := LINK_L0;
    controller := C_L0;
    undefine controller_level;
    grant_lost := false;
  else
    link := LINK_TRANSITION;
    controller := C_EXITING;
  endif;
  link_sampled := false;
end;

rule "controller reaches L0"
  controller = C_EXITING & link_sampled
==>
begin
  link := LINK_L0;
  link_sampled := false;
  controller := C_L0;
  undefine controller_level;
  grant_lost := false;
end;

-- Properties

invariant "C2: no T2H TLP waits without an exit request"
  (t2h_count > 0 & t2h_hold()) -> (exit_request | t2h_accepted_q | settling);

invariant "the enter request that the engine waits for is on its way"
  (FIX_ANSWER_TAG & engine = E_ENTRY) -> request_on_its_way();

invariant "the wake request that the engine waits for is on its way"
  (FIX_ANSWER_TAG & engine = E_WAKING) -> request_on_its_way();

invariant "both sides agree when quiet"
  (down.count = 0 & up.count = 0 & queue.count = 0 & !request & !ack_out & !nak_out &
   link_sampled & link_q = link & !request_q & !exit_request & h2t_count = 0 & t2h_count = 0 &
   (far = F_L0 | far = F_L1) & (controller = C_L0 | controller = C_LOW_POWER) &
   (engine = E_L0 | engine = E_L0S | engine = E_L1) & (engine = E_L0S -> granted_reported) &
   (engine = E_L1 -> link_q = link_of(target)) & (engine = E_L0S -> link_q = LINK_L0S))
  ->
  ((engine = E_L1) = (far = F_L1) &
   (engine = E_L1 -> far_level = target) &
   (engine = E_L0 -> (link = LINK_L0 | grant_lost)));

liveness "every request is answered and all paths return to L0"
  engine = E_L0 & far = F_L0 & controller = C_L0 & !request & down.count = 0 & up.count = 0 &
  queue.count = 0 & h2t_count = 0 & t2h_count = 0;

liveness "a far end that lost an answer takes one again"
  !far_lost;
