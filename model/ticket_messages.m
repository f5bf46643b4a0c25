-- Ticket message model

const
  TICKETS: 8;
  IN_FLIGHT_LIMIT: 7;
  FRAGMENTS: 8;
  ACCESSING_LIMIT: 3;
  ACCESSES: 2;
  REPLAY_DEPTH: 1;
  INPUT_DEPTH: 2;
  ISSUE_DEPTH: 2;
  RELEASE_DEPTH: 2;

  -- Set one of these to 1 to make the model wrong on purpose. Each must
  -- then fail a check; run_models.sh does so for every one of them.
  BROKEN_SEVEN_LIMIT: 0;
  BROKEN_RETRY_ORDER: 0;
  BROKEN_STALE_RELEASE: 0;
  BROKEN_RELEASE_ORDER: 0;
  BROKEN_FULL_QUEUE: 0;
  BROKEN_OLDEST_RETRY: 0;
  BROKEN_WAKE_UP: 0;

type
  ticket_t: 0..TICKETS-1;
  count_t: 0..TICKETS-1;
  access_t: 1..ACCESSES;
  next_t: 1..ACCESSES+1;
  op_t: enum { LOAD, STORE };
  status_t: enum { STATUS_DONE, STATUS_RETRY, STATUS_ERROR };
  phase_t: enum { RUNNING, FINISHED };

  request_t: record
    ticket: ticket_t;
    op: op_t;
    access: access_t;
  end;

  lane_t: record
    request: request_t;
    woken: boolean;
  end;

  -- Fields are undefined whenever they are idle, so that idle fragments
  -- and empty channel slots compare equal.
  fragment_t: record
    phase: phase_t;
    next: next_t;
    store: array [access_t] of boolean;
    outstanding: access_t;
    retried: array [access_t] of boolean;
    reply: status_t;
  end;

var
  -- shader, indexed by ticket
  fragment: array [ticket_t] of fragment_t;

  -- rasterizer
  raster_waiting: 0..ISSUE_DEPTH;
  raster_in_flight: 0..FRAGMENTS;
  raster_oldest: ticket_t;

  -- channels
  issue_channel: 0..ISSUE_DEPTH;
  ticket_channel: array [0..ISSUE_DEPTH-1] of ticket_t;
  ticket_count: 0..ISSUE_DEPTH;
  release_channel: 0..RELEASE_DEPTH;
  stale_release: boolean;
  input_channel: array [0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;

  -- bank interlock
  head: ticket_t;
  count: count_t;
  replay: array [0..REPLAY_DEPTH-1] of lane_t;
  replay_count: 0..REPLAY_DEPTH;
  order_error: boolean;

  -- pixel contents: the store that it holds, undefined for a released fragment's
  tile_ticket: ticket_t;
  tile_access: access_t;

function in_flight(ticket: ticket_t): boolean;
begin
  return (ticket + TICKETS - head) % TICKETS < count;
end;

function running_fragments(): 0..TICKETS;
var n: 0..TICKETS;
begin
  n := 0;
  for t: ticket_t do
    if !isundefined(fragment[t].phase) & fragment[t].phase = RUNNING then
      n := n + 1;
    end;
  end;
  return n;
end;

function woken_index(): 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count & replay[i].woken then
      return i;
    end;
  end;
  return REPLAY_DEPTH;
end;

function may_release(t: ticket_t): boolean;
var done_sending: boolean;
begin
  if isundefined(fragment[t].phase) then
    return false;
  end;
  if fragment[t].phase = FINISHED then
    return true;
  end;

  -- wrong variant: release once the last access is sent, not returned
  if BROKEN_RELEASE_ORDER = 1 then
    done_sending := fragment[t].next = ACCESSES + 1;
    for a: access_t do
      if fragment[t].retried[a] then
        done_sending := false;
      end;
    end;
    return done_sending;
  end;
  return false;
end;

procedure clear_all();
begin
  for t: ticket_t do
    undefine fragment[t];
  end;
  raster_waiting := 0;
  raster_in_flight := 0;
  undefine raster_oldest;
  issue_channel := 0;
  undefine ticket_channel;
  ticket_count := 0;
  release_channel := 0;
  stale_release := false;
  undefine input_channel;
  input_count := 0;
  head := 0;
  count := 0;
  undefine replay;
  replay_count := 0;
  order_error := false;
  undefine tile_ticket;
  undefine tile_access;
end;

procedure send_reply(ticket: ticket_t; status: status_t);
begin
  assert !isundefined(fragment[ticket].phase) "return to a ticket with no fragment";
  assert isundefined(fragment[ticket].reply) "second return to one fragment";
  fragment[ticket].reply := status;
end;

procedure remove_lane(slot: 0..REPLAY_DEPTH-1);
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i >= slot & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  undefine replay[replay_count - 1];
  replay_count := replay_count - 1;
end;

procedure pop_input();
begin
  for i := 0 to INPUT_DEPTH - 1 do
    if i + 1 < input_count then
      input_channel[i] := input_channel[i + 1];
    end;
  end;
  undefine input_channel[input_count - 1];
  input_count := input_count - 1;
end;

procedure perform(request: request_t);
var expected: 0..ACCESSES;
begin
  assert raster_in_flight > 0 & request.ticket = raster_oldest
    "pixel accessed by a fragment that is not the oldest in flight";

  if request.op = STORE then
    if !isundefined(tile_ticket) then
      assert tile_ticket = request.ticket & tile_access < request.access
        "store performed out of ticket or program order";
    end;
    tile_ticket := request.ticket;
    tile_access := request.access;
  else
    expected := 0;
    for a: access_t do
      if a < request.access & fragment[request.ticket].store[a] then
        expected := a;
      end;
    end;
    if expected = 0 then
      assert isundefined(tile_ticket) "load sees a later store";
    else
      assert !isundefined(tile_ticket) & tile_ticket = request.ticket & tile_access = expected
        "load misses the latest store in ticket and program order";
    end;
  end;

  send_reply(request.ticket, STATUS_DONE);
end;

startstate "reset"
begin
  clear_all();
end;

-- Rasterizer

-- The issue waits for the ring to clear a set order error only to keep the
-- state count down. Nothing in the bank reads the error bit.
rule "rasterizer issues a fragment"
  !stale_release & !order_error & raster_waiting < ISSUE_DEPTH
  & raster_waiting + raster_in_flight < FRAGMENTS
==>
begin
  issue_channel := issue_channel + 1;
  raster_waiting := raster_waiting + 1;
end;

ruleset accessing: boolean do
  rule "rasterizer hands a ticket to the shader"
    ticket_count > 0 & (!accessing | running_fragments() < ACCESSING_LIMIT)
  ==>
  var t: ticket_t;
  begin
    t := ticket_channel[0];
    for i := 0 to ISSUE_DEPTH - 1 do
      if i + 1 < ticket_count then
        ticket_channel[i] := ticket_channel[i + 1];
      end;
    end;
    undefine ticket_channel[ticket_count - 1];
    ticket_count := ticket_count - 1;

    assert raster_waiting > 0 "ticket with no issue waiting";
    if raster_in_flight = 0 then
      raster_oldest := t;
    else
      assert t = (raster_oldest + raster_in_flight) % TICKETS "ticket out of issue order";
    end;
    assert isundefined(fragment[t].phase) "ticket of a fragment in flight given again";
    raster_waiting := raster_waiting - 1;
    raster_in_flight := raster_in_flight + 1;

    -- start the fragment, or pass it straight through if it does not access the pixel
    if accessing then
      fragment[t].phase := RUNNING;
      fragment[t].next := 1;
      for a: access_t do
        fragment[t].retried[a] := false;
      end;
    else
      fragment[t].phase := FINISHED;
    end;
  end;
end;

rule "rasterizer releases the oldest fragment"
  raster_in_flight > 0 & release_channel < RELEASE_DEPTH & may_release(raster_oldest)
==>
begin
  if !isundefined(tile_ticket) & tile_ticket = raster_oldest then
    undefine tile_ticket;
    undefine tile_access;
  end;
  undefine fragment[raster_oldest];
  release_channel := release_channel + 1;
  raster_in_flight := raster_in_flight - 1;
  if raster_in_flight = 0 then
    undefine raster_oldest;
  else
    raster_oldest := (raster_oldest + 1) % TICKETS;
  end;
end;

-- Shader

ruleset t: ticket_t; op: op_t do
  rule "shader sends the next access"
    !isundefined(fragment[t].phase) & fragment[t].phase = RUNNING
    & isundefined(fragment[t].outstanding) & fragment[t].next <= ACCESSES
    & (BROKEN_RETRY_ORDER = 1 | forall a: access_t do !fragment[t].retried[a] end)
    & input_count < INPUT_DEPTH
  ==>
  var a: access_t;
  begin
    a := fragment[t].next;
    fragment[t].store[a] := op = STORE;
    fragment[t].outstanding := a;
    fragment[t].next := a + 1;
    input_channel[input_count].ticket := t;
    input_channel[input_count].op := op;
    input_channel[input_count].access := a;
    input_count := input_count + 1;
  end;
end;

ruleset t: ticket_t; a: access_t do
  rule "shader reissues a retried access"
    !isundefined(fragment[t].phase) & fragment[t].phase = RUNNING
    & isundefined(fragment[t].outstanding) & fragment[t].retried[a]
    & input_count < INPUT_DEPTH
  ==>
  begin
    fragment[t].retried[a] := false;
    fragment[t].outstanding := a;
    input_channel[input_count].ticket := t;
    input_channel[input_count].op := fragment[t].store[a] ? STORE : LOAD;
    input_channel[input_count].access := a;
    input_count := input_count + 1;
  end;
end;

ruleset t: ticket_t do
  rule "shader takes a return"
    !isundefined(fragment[t].phase) & !isundefined(fragment[t].reply)
  ==>
  var a: access_t;
  var finished: boolean;
  begin
    assert !isundefined(fragment[t].outstanding) "return with no request outstanding";
    a := fragment[t].outstanding;
    undefine fragment[t].outstanding;

    switch fragment[t].reply
    case STATUS_RETRY:
      fragment[t].retried[a] := true;
    case STATUS_ERROR:
      error "access of a fragment in flight returned error";
    endswitch;
    undefine fragment[t].reply;

    -- finish the fragment once every access has returned done
    if fragment[t].phase = RUNNING & fragment[t].next = ACCESSES + 1 then
      finished := true;
      for b: access_t do
        if fragment[t].retried[b] then
          finished := false;
        end;
      end;
      if finished then
        fragment[t].phase := FINISHED;
        undefine fragment[t].next;
        undefine fragment[t].store;
        undefine fragment[t].retried;
      end;
    end;
  end;
end;

-- Bank interlock

rule "bank takes an issue"
  issue_channel > 0 & (count < IN_FLIGHT_LIMIT | BROKEN_SEVEN_LIMIT = 1)
==>
begin
  assert ticket_count < ISSUE_DEPTH "ticket channel overflow";
  ticket_channel[ticket_count] := (head + count) % TICKETS;
  ticket_count := ticket_count + 1;
  count := (count + 1) % TICKETS;
  issue_channel := issue_channel - 1;
end;

rule "bank takes a release"
  release_channel > 0 | stale_release
==>
var stale: boolean;
begin
  stale := stale_release;
  if stale then
    stale_release := false;
  else
    release_channel := release_channel - 1;
  end;

  if count = 0 & BROKEN_STALE_RELEASE = 0 then
    assert stale "release of a fragment in flight dropped";
    order_error := true;
  else
    head := (head + 1) % TICKETS;
    count := (count + TICKETS - 1) % TICKETS;
    if BROKEN_WAKE_UP = 0 then
      for i := 0 to REPLAY_DEPTH - 1 do
        if i < replay_count & replay[i].request.ticket = head then
          replay[i].woken := true;
        end;
      end;
    end;
  end;
end;

rule "bank replays a woken lane"
  woken_index() < REPLAY_DEPTH
==>
var slot: 0..REPLAY_DEPTH-1;
var request: request_t;
begin
  slot := woken_index();
  request := replay[slot].request;
  if !in_flight(request.ticket) then
    remove_lane(slot);
    send_reply(request.ticket, STATUS_ERROR);
  elsif request.ticket = head then
    remove_lane(slot);
    perform(request);
  else
    replay[slot].woken := false;
  end;
end;

rule "bank takes a new lane"
  input_count > 0 & woken_index() = REPLAY_DEPTH
  & (BROKEN_FULL_QUEUE = 0 | replay_count < REPLAY_DEPTH
     | input_channel[0].ticket = head | !in_flight(input_channel[0].ticket))
==>
var request: request_t;
begin
  request := input_channel[0];
  pop_input();
  if !in_flight(request.ticket) then
    send_reply(request.ticket, STATUS_ERROR);
  elsif request.ticket = head & (BROKEN_OLDEST_RETRY = 0 | replay_count < REPLAY_DEPTH) then
    perform(request);
  elsif replay_count < REPLAY_DEPTH then
    assert request.ticket != head "lane of the oldest fragment parked";
    replay[replay_count].request := request;
    replay[replay_count].woken := false;
    replay_count := replay_count + 1;
  else
    assert request.ticket != head "lane of the oldest fragment retried";
    send_reply(request.ticket, STATUS_RETRY);
  end;
end;

-- Core reset, with the neighbours' fragments dropped

-- A reset is taken only while at most one fragment is in flight. A reset
-- that could be taken in any state would lead every stuck state back to
-- the start and hide a deadlock from the checker.
ruleset stale: boolean do
  rule "core reset"
    raster_in_flight <= 1
  ==>
  begin
    clear_all();
    stale_release := stale;
  end;
end;

rule "ring clears the order error"
  order_error
==>
begin
  order_error := false;
end;

-- Properties

invariant "count matches the fragments in flight"
  count = raster_in_flight + ticket_count + release_channel;

invariant "head is the oldest fragment not yet released"
  raster_in_flight > 0 -> (raster_oldest + TICKETS - head) % TICKETS = release_channel;

invariant "no lane parked at the head without a wake-up"
  forall i: 0..REPLAY_DEPTH-1 do
    isundefined(replay[i].woken) | replay[i].woken | replay[i].request.ticket != head
  end;

-- Scenarios that the checks must reach

cover "two issues wait at a pixel with six in flight"
  count = 6 & issue_channel = 2;

cover "an issue waits at a pixel with seven in flight"
  count = IN_FLIGHT_LIMIT & issue_channel > 0;

cover "tickets in flight wrap past seven"
  count >= 2 & head = TICKETS - 1;

cover "a lane returns retry with the replay queue full"
  replay_count = REPLAY_DEPTH
  & exists t: ticket_t do
      !isundefined(fragment[t].reply) & fragment[t].reply = STATUS_RETRY
    end;

cover "a stale release set the order error"
  order_error;
