-- Bank pipeline model

const
  TICKETS: 8;
  FRAGMENTS: 4;
  LANES: 2;
  INPUT_DEPTH: 4;
  REPLAY_DEPTH: 3;

  -- Set one of these to 1 to make the model wrong on purpose. Each must
  -- then fail a check; run_models.sh does so for every one of them.
  BROKEN_HEAD_BYPASS: 0;
  BROKEN_WRITE_MATCH: 0;
  BROKEN_NEW_LANE_STALL: 0;
  BROKEN_OLDEST_FIRST: 0;
  BROKEN_FULL_COUNT: 0;
  BROKEN_FLUSH_WRITE: 0;
  BROKEN_DRAIN_PARK: 0;

  -- Set to 1 to hold lanes of one request to lane order, as the order table
  -- of the interface specification states. It fails once a lane returns retry.
  STRICT_LANE_ORDER: 0;

type
  ticket_t: 0..TICKETS-1;
  count_t: 0..TICKETS-1;
  lane_index_t: 0..LANES-1;
  action_t: enum { PERFORM, PARK, RETRY, FAIL };
  lane_state_t: enum { IDLE, SENT, DONE, RETRIED };
  mode_t: enum { FUNCTIONAL, DRAIN };

  lane_t: record
    ticket: ticket_t;
    index: lane_index_t;
  end;

  entry_t: record
    lane: lane_t;
    woken: boolean;
  end;

  -- shader side of one fragment, undefined while its ticket is free
  fragment_t: record
    lane: array [lane_index_t] of lane_state_t;
    behind: array [lane_index_t] of boolean;
  end;

var
  -- interlock tables of the one pixel
  head: ticket_t;
  count: count_t;

  -- input buffer, replay queue and decision stage register
  input: array [0..INPUT_DEPTH-1] of lane_t;
  input_count: 0..INPUT_DEPTH;
  queue: array [0..REPLAY_DEPTH-1] of entry_t;
  queue_count: 0..REPLAY_DEPTH;
  stage: lane_t;
  stage_action: action_t;
  mode: mode_t;

  fragment: array [ticket_t] of fragment_t;

function may_send(f: fragment_t; index: lane_index_t): boolean;
begin
  if f.lane[index] != IDLE & f.lane[index] != RETRIED then
    return false;
  end;
  return index = 0 | f.lane[0] != IDLE;
end;

function pending(ticket: ticket_t; index: lane_index_t): boolean;
begin
  return !isundefined(fragment[ticket].lane[index]) & fragment[ticket].lane[index] = SENT;
end;

-- Mark a lane returned, and free its sibling from having arrived behind it.
procedure finish_lane(lane: lane_t; state: lane_state_t);
begin
  assert pending(lane.ticket, lane.index) "return for a lane that is not in the bank";
  fragment[lane.ticket].lane[lane.index] := state;
  for i: lane_index_t do
    fragment[lane.ticket].behind[i] := false;
  end;
end;

procedure perform(lane: lane_t);
begin
  assert count > 0 & lane.ticket = head "pixel accessed by a fragment that is not the oldest in flight";
  assert !fragment[lane.ticket].behind[lane.index]
    "lane performed ahead of an earlier lane of its fragment";
  if STRICT_LANE_ORDER = 1 then
    for i: lane_index_t do
      assert i >= lane.index | fragment[lane.ticket].lane[i] = DONE
        "lane performed ahead of a lower lane of its request";
    end;
  end;
  finish_lane(lane, DONE);
end;

startstate "reset"
begin
  head := 0;
  count := 0;
  undefine input;
  input_count := 0;
  undefine queue;
  queue_count := 0;
  undefine stage;
  undefine stage_action;
  mode := FUNCTIONAL;
  undefine fragment;
end;

-- One clock cycle. The rule's parameters are the cycle's inputs: a lane
-- arriving from the spine (fragment offset from head and lane number, an
-- offset of FRAGMENTS for none), a release, an issue and an MBIST flush.
ruleset offset: 0..FRAGMENTS; index: lane_index_t; release: boolean; issue: boolean;
        flush: boolean do
  rule "cycle"
    -- arrivals only from fragments in flight, in lane order, while the port is open
    (offset = FRAGMENTS & index = 0
     | offset < count & mode = FUNCTIONAL & !flush & input_count < INPUT_DEPTH
       & may_send(fragment[(head + offset) % TICKETS], index))
    -- releases in issue order once every lane of the oldest fragment is done
    & (!release | (count > 0 & forall i: lane_index_t do fragment[head].lane[i] = DONE end))
    -- issues only outside MBIST, within the model's fragment limit
    & (!issue | (mode = FUNCTIONAL & count < FRAGMENTS))
    & (!flush | mode = FUNCTIONAL)
  ==>
  var head_next: ticket_t;
  var count_next: count_t;
  var decide_head: ticket_t;
  var decide_count: count_t;
  var draining: boolean;
  var wakes: boolean;
  var selected: boolean;
  var lane: lane_t;
  var slot: 0..REPLAY_DEPTH;
  var action: action_t;
  var write_stage: boolean;
  var write_woken: boolean;
  var ticket: ticket_t;
  begin
    -- head and count after this cycle's release
    head_next := head;
    count_next := count;
    if release then
      head_next := (head + 1) % TICKETS;
      count_next := count - 1;
    end;
    draining := mode = DRAIN | flush;

    -- finish the lane in the decision stage register
    write_stage := false;
    write_woken := false;
    if !isundefined(stage_action) then
      switch stage_action
      case PERFORM:
        perform(stage);
      case PARK:
        if flush & BROKEN_FLUSH_WRITE = 0 then
          finish_lane(stage, RETRIED);
        else
          write_stage := true;
          write_woken := release & stage.ticket = head_next & BROKEN_WRITE_MATCH = 0;
        end;
      case RETRY:
        finish_lane(stage, RETRIED);
      case FAIL:
        error "lane of a fragment in flight returned error";
      endswitch;
    end;

    -- select the oldest woken lane, else a new lane unless a replay is due
    selected := false;
    slot := REPLAY_DEPTH;
    for i := 0 to REPLAY_DEPTH - 1 do
      if i < queue_count & queue[i].woken then
        if slot = REPLAY_DEPTH | BROKEN_OLDEST_FIRST = 1 then
          slot := i;
        end;
      end;
    end;
    wakes := write_woken;
    for i := 0 to REPLAY_DEPTH - 1 do
      if release & i < queue_count & queue[i].lane.ticket = head_next then
        wakes := true;
      end;
    end;
    if slot < REPLAY_DEPTH then
      lane := queue[slot].lane;
      selected := true;
      for i := 0 to REPLAY_DEPTH - 1 do
        if i >= slot & i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    elsif input_count > 0 & (!wakes | BROKEN_NEW_LANE_STALL = 1) then
      lane := input[0];
      selected := true;
      for i := 0 to INPUT_DEPTH - 1 do
        if i + 1 < input_count then
          input[i] := input[i + 1];
        end;
      end;
      undefine input[input_count - 1];
      input_count := input_count - 1;
    end;

    -- wake parked lanes, or return them all with retry on a flush
    if flush then
      for i := 0 to REPLAY_DEPTH - 1 do
        if i < queue_count then
          finish_lane(queue[i].lane, RETRIED);
        end;
      end;
      undefine queue;
      queue_count := 0;
    elsif release then
      for i := 0 to REPLAY_DEPTH - 1 do
        if i < queue_count & queue[i].lane.ticket = head_next then
          queue[i].woken := true;
        end;
      end;
    end;

    -- write the parked lane of the stage register into the queue
    if write_stage then
      assert queue_count < REPLAY_DEPTH "replay queue overflow";
      queue[queue_count].lane := stage;
      queue[queue_count].woken := write_woken;
      queue_count := queue_count + 1;
    end;

    -- decide the selected lane against head after this cycle's release
    undefine stage;
    undefine stage_action;
    if selected then
      decide_head := head_next;
      decide_count := count_next;
      if BROKEN_HEAD_BYPASS = 1 then
        decide_head := head;
        decide_count := count;
      end;
      if (lane.ticket + TICKETS - decide_head) % TICKETS >= decide_count then
        action := FAIL;
      elsif lane.ticket = decide_head then
        action := PERFORM;
      elsif draining & BROKEN_DRAIN_PARK = 0 then
        action := RETRY;
      elsif queue_count >= REPLAY_DEPTH
            & (BROKEN_FULL_COUNT = 0 | !write_stage | queue_count > REPLAY_DEPTH) then
        action := RETRY;
      else
        action := PARK;
      end;
      stage := lane;
      stage_action := action;
    end;

    -- take the arriving lane into the input buffer
    if offset < FRAGMENTS then
      ticket := (head + offset) % TICKETS;
      input[input_count].ticket := ticket;
      input[input_count].index := index;
      input_count := input_count + 1;
      fragment[ticket].lane[index] := SENT;
      fragment[ticket].behind[index] := pending(ticket, 1 - index);
    end;

    -- release the oldest fragment and issue a new one
    if release then
      undefine fragment[head];
    end;
    head := head_next;
    count := count_next;
    if issue then
      ticket := (head + count) % TICKETS;
      for i: lane_index_t do
        fragment[ticket].lane[i] := IDLE;
        fragment[ticket].behind[i] := false;
      end;
      count := count + 1;
    end;

    -- leave MBIST once the bank is empty
    if flush then
      mode := DRAIN;
    elsif mode = DRAIN & input_count = 0 & queue_count = 0 & isundefined(stage_action) then
      mode := FUNCTIONAL;
    end;
  end;
end;

invariant "no lane parked with the ticket at head unless woken"
  forall i: 0..REPLAY_DEPTH-1 do
    isundefined(queue[i].woken) | queue[i].woken | queue[i].lane.ticket != head
  end;

invariant "no lane parked while MBIST drains"
  mode = DRAIN -> queue_count = 0 & (isundefined(stage_action) | stage_action != PARK);

cover "the replay queue is full"
  queue_count = REPLAY_DEPTH;

cover "two woken lanes wait to replay"
  queue_count >= 2 & queue[0].woken & queue[1].woken;

cover "a lane arrives behind a pending lane of its own fragment"
  exists t: ticket_t do
    exists i: lane_index_t do
      !isundefined(fragment[t].behind[i]) & fragment[t].behind[i]
    end
  end;

cover "lanes wait in the input buffer while MBIST drains"
  mode = DRAIN & input_count > 0;
