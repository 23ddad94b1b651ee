-- -----------------------------------------------------------------------------
-- message.m: replay protocol and clock-crossing handshakes
-- -----------------------------------------------------------------------------

-- SUBJECT selects the exchange checked in a run: 1 issue, result and replay
-- between scheduler and block, 2 command and snapshot handshakes. The two
-- share no state, so they are run apart. model.mk rewrites it per run.
const
  SUBJECT    : 1;
  WAIT_LIMIT : 16;

type
  op_t       : enum { PRODUCER, CONSUMER };
  schedule_t : enum { WAITING, IN_FLIGHT, REPLAYED, DONE };
  outcome_t  : enum { DELIVER, DENIED, BYPASS_MISS, NOT_READY };
  replays_t  : 0..3;

  flight_t : record
    reissue : boolean;
    alone   : boolean;
    ready   : boolean;
  end;

  transfer_t : enum { IDLE, WAIT };
  wait_t     : 0..WAIT_LIMIT;
  acted_t    : 0..2;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- scheduler and block
  schedule     : array [op_t] of schedule_t;
  replays      : array [op_t] of replays_t;
  flight       : array [op_t] of flight_t;
  tag_seen     : boolean;
  waits_on_tag : boolean;

  -- fabric domain
  transfer     : transfer_t;
  request      : boolean;
  wait_count   : wait_t;
  ack_view     : boolean;
  reset_view   : boolean;
  fabric_reset : boolean;

  -- core domain
  core_pin     : boolean;
  core_reset   : boolean;
  core_running : boolean;
  request_sync : boolean;
  ack          : boolean;

  -- observation of the transfer in progress
  acted        : acted_t;
  core_hit     : boolean;
  stopped_hit  : boolean;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for op : op_t do
    schedule[op] := WAITING;
    replays[op] := 0;
    undefine flight[op];
  endfor;
  tag_seen := false;
  waits_on_tag := false;

  transfer := IDLE;
  request := false;
  undefine wait_count;
  ack_view := false;
  reset_view := false;
  fabric_reset := false;

  core_pin := true;
  core_reset := false;
  core_running := true;
  request_sync := false;
  ack := false;

  acted := 0;
  undefine core_hit;
  undefine stopped_hit;
end;

-- -----------------------------------------------------------------------------
-- Scheduler: issue and reissue
-- -----------------------------------------------------------------------------

-- The consumer is woken by the producer's issue. A twice-replayed op goes
-- alone, and an op replayed as not ready waits for its source's tag.
ruleset op : op_t; alone : boolean do
  rule "issue"
    SUBJECT = 1 &
    (schedule[op] = WAITING | schedule[op] = REPLAYED) &
    (op = PRODUCER | schedule[PRODUCER] != WAITING) &
    (replays[op] < 2 | alone) &
    (op = PRODUCER | !waits_on_tag | tag_seen)
  ==>
  begin
    flight[op].reissue := schedule[op] = REPLAYED;
    flight[op].alone := alone;
    flight[op].ready := op = PRODUCER | tag_seen;
    schedule[op] := IN_FLIGHT;
  end;
end;

rule "issue both in one group"
  SUBJECT = 1 &
  schedule[PRODUCER] = WAITING & schedule[CONSUMER] = WAITING
==>
begin
  for op : op_t do
    flight[op].reissue := false;
    flight[op].alone := false;
    flight[op].ready := op = PRODUCER;
    schedule[op] := IN_FLIGHT;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Block: outcome of an op in flight
-- -----------------------------------------------------------------------------

-- Each outcome is offered only where the specification allows it. A consumer
-- can be delivered once its producer has been delivered, because the result
-- may still arrive in time for the bypass.
ruleset op : op_t; outcome : outcome_t do
  rule "return"
    SUBJECT = 1 & schedule[op] = IN_FLIGHT &
    (outcome != DENIED | !flight[op].alone) &
    (outcome != BYPASS_MISS | !flight[op].reissue) &
    (outcome != NOT_READY | (op = CONSUMER & !flight[op].ready)) &
    (outcome != DELIVER | op = PRODUCER | schedule[PRODUCER] = DONE)
  ==>
  begin
    if outcome = DELIVER then
      schedule[op] := DONE;
    else
      assert replays[op] < 3 "op replayed four times under the scheduler's duty";
      replays[op] := replays[op] + 1;
      schedule[op] := REPLAYED;
      if op = CONSUMER & outcome = NOT_READY then
        waits_on_tag := true;
      endif;
    endif;
    undefine flight[op];
  end;
end;

rule "producer result tag"
  SUBJECT = 1 & schedule[PRODUCER] = DONE & !tag_seen
==>
begin
  tag_seen := true;
end;

rule "next pair"
  SUBJECT = 1 & schedule[PRODUCER] = DONE & schedule[CONSUMER] = DONE & tag_seen
==>
begin
  for op : op_t do
    schedule[op] := WAITING;
    replays[op] := 0;
  endfor;
  tag_seen := false;
  waits_on_tag := false;
end;

-- -----------------------------------------------------------------------------
-- Core domain
-- -----------------------------------------------------------------------------

-- The synchronizer keeps sampling in reset. The acknowledge resets to 0, and
-- a request is acted on while it is up and not acknowledged.
function core_edge_changes() : boolean;
begin
  return core_running &
         (request_sync != request |
          core_reset != !core_pin |
          (!core_reset & request_sync & !ack) |
          (!request_sync & ack) | (core_reset & ack));
end;

rule "core edge"
  SUBJECT = 2 & core_edge_changes()
==>
begin
  if core_reset then
    ack := false;
  elsif request_sync & !ack then
    if acted < 2 then
      acted := acted + 1;
    endif;
    ack := true;
  elsif !request_sync then
    ack := false;
  endif;
  request_sync := request;
  core_reset := !core_pin;
end;

-- Core edges are far more frequent than fabric edges, so the fabric and the
-- pins move only once the core domain has settled or its clock is stopped.
function core_settled() : boolean;
begin
  return !core_edge_changes();
end;

rule "core reset asserted"
  SUBJECT = 2 & core_pin & core_settled()
==>
begin
  core_pin := false;
  if transfer = WAIT then
    core_hit := true;
  endif;
end;

rule "core reset released"
  SUBJECT = 2 & !core_pin & core_settled()
==>
begin
  core_pin := true;
end;

rule "core clock stops"
  SUBJECT = 2 & core_running & core_settled()
==>
begin
  core_running := false;
  if transfer = WAIT then
    stopped_hit := true;
  endif;
end;

rule "core clock starts"
  SUBJECT = 2 & !core_running
==>
begin
  core_running := true;
end;

-- -----------------------------------------------------------------------------
-- Fabric domain
-- -----------------------------------------------------------------------------

procedure finish(error_response : boolean);
begin
  if error_response then
    assert acted = 0 | core_hit | stopped_hit | fabric_reset "ERROR response but the command took effect";
    assert core_hit | stopped_hit | fabric_reset | wait_count < WAIT_LIMIT
      "wait limit reached with the core running";
  else
    assert acted >= 1 "OKAY response without an action";
    assert acted = 1 | core_hit "one request acted on twice without a core reset";
  endif;
  transfer := IDLE;
  undefine wait_count;
  undefine core_hit;
  undefine stopped_hit;
end;

-- A new request is raised only once the acknowledge of the last one is seen
-- low. The fabric reset ends the transfer but not its request, which falls
-- only when the acknowledge is seen, because a request cut short leaves an
-- acknowledge in flight that the next transfer would take for its own.
rule "fabric edge, transfer starts"
  SUBJECT = 2 & core_settled() & transfer = IDLE & !fabric_reset & !request & !ack_view & !reset_view
==>
begin
  transfer := WAIT;
  request := true;
  wait_count := 0;
  acted := 0;
  core_hit := !core_pin | core_reset;
  stopped_hit := !core_running;
end;

rule "fabric edge"
  SUBJECT = 2 & core_settled()
==>
begin
  ack_view := ack;
  reset_view := !core_pin;
  if transfer = WAIT then
    if ack_view then
      finish(false);
    elsif reset_view then
      finish(true);
    elsif wait_count = WAIT_LIMIT then
      finish(true);
    else
      wait_count := wait_count + 1;
    endif;
  elsif request & (ack_view | reset_view) then
    request := false;
  endif;
end;

rule "fabric reset asserted"
  SUBJECT = 2 & core_settled() & !fabric_reset
==>
begin
  fabric_reset := true;
  if transfer = WAIT then
    finish(true);
  endif;
end;

rule "fabric reset released"
  SUBJECT = 2 & core_settled() & fabric_reset
==>
begin
  fabric_reset := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "an idle fabric keeps no wait count"
  transfer = IDLE -> isundefined(wait_count);


liveness "every op is eventually done"
  SUBJECT != 1 | (schedule[PRODUCER] = DONE & schedule[CONSUMER] = DONE);

liveness "every transfer ends"
  SUBJECT != 2 | transfer = IDLE;
