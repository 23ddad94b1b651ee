-- -----------------------------------------------------------------------------
-- pipeline.m: cycle model of the IS, AR, RD and OS stages
-- -----------------------------------------------------------------------------

-- HELD_STAGES and SEEDED_FAULT are rewritten per run by model.mk.
-- Seeded faults: 1 no write-through, 2 scoreboard ignored, 3 wrong-bank result
-- forwarded. Each must make the model fail.
const
  HELD_STAGES  : 2;
  SEEDED_FAULT : 0;
  JUNK         : 2;

type
  slot_t     : 0..1;
  side_t     : 0..1;
  held_t     : 1..HELD_STAGES;
  age_t      : 1..3;
  replays_t  : 0..2;
  value_t    : 0..2;
  shape_t    : 0..15;
  source_t   : enum { NO_SOURCE, REG0, REG1, REG2 };
  kind_t     : enum { IDLE, READ_PORT, READ_PORT_OWED, READ_BYPASS,
                      PRODUCER_REPLAYED, PRODUCER_DELIVERED };
  result_t   : enum { NO_RESULT, RESULT_REG0, RESULT_WRONG_BANK };
  producer_t : enum { WRITTEN, IN_FLIGHT, REPLAYED, EXECUTING };

  op_t : record
    valid    : boolean;
    source   : array [side_t] of source_t;
    bypass   : array [side_t] of boolean;
    reissue  : boolean;
    producer : boolean;
  end;

  ops_t    : array [slot_t] of op_t;
  ports_t  : array [source_t] of boolean;
  grants_t : array [slot_t] of boolean;

  group_t : record
    kind       : array [slot_t] of kind_t;
    port_value : value_t;
    usable     : boolean;
    through    : boolean;
  end;

  held_stage_t : record
    valid : boolean;
    value : value_t;
  end;

  held_array_t : array [held_t] of held_stage_t;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Register 0 has the one tracked producer and its consumers. Registers 1 and 2
-- are never written and are there to make three registers meet on two ports.
var
  version          : value_t;
  file_value       : value_t;
  written          : boolean;
  held             : held_array_t;
  tag_register     : result_t;
  request          : group_t;
  address          : group_t;
  read             : group_t;
  producer         : producer_t;
  producer_age     : age_t;
  producer_replays : replays_t;

-- -----------------------------------------------------------------------------
-- Issue menu
-- -----------------------------------------------------------------------------

procedure set_source(var op : op_t; side : side_t; name : source_t; bypass : boolean);
begin
  op.valid := true;
  op.source[side] := name;
  op.bypass[side] := bypass;
end;

function shape(index : shape_t) : op_t;
var
  op : op_t;
begin
  op.valid := index != 0;
  op.reissue := false;
  op.producer := false;
  for side : side_t do
    op.source[side] := NO_SOURCE;
    op.bypass[side] := false;
  endfor;

  switch index
  case 1:  set_source(op, 0, REG0, false);
  case 2:  set_source(op, 0, REG0, true);
  case 3:  set_source(op, 0, REG0, false); set_source(op, 1, REG1, false);
  case 4:  set_source(op, 0, REG0, true);  set_source(op, 1, REG1, false);
  case 5:  set_source(op, 0, REG1, false);
  case 6:  set_source(op, 0, REG1, false); set_source(op, 1, REG2, false);
  case 7:  set_source(op, 0, REG0, false); set_source(op, 1, REG0, true);
  case 8:  set_source(op, 0, REG1, true);  set_source(op, 1, REG0, false);
  case 9:  set_source(op, 0, REG0, true);  op.reissue := true;
  case 10: set_source(op, 0, REG0, true);  set_source(op, 1, REG1, false); op.reissue := true;
  case 11: op.producer := true;
  case 12: set_source(op, 0, REG1, false); op.producer := true;
  case 13: set_source(op, 0, REG1, false); set_source(op, 1, REG2, false); op.producer := true;
  case 14: set_source(op, 0, REG1, true);  op.producer := true;
  case 15: set_source(op, 0, REG1, true);  set_source(op, 1, REG2, false);
           op.producer := true; op.reissue := true;
  else
  endswitch;

  return op;
end;

-- -----------------------------------------------------------------------------
-- Port arbitration
-- -----------------------------------------------------------------------------

function needs_file(op : op_t; side : side_t) : boolean;
begin
  return op.valid & op.source[side] != NO_SOURCE & (op.reissue | !op.bypass[side]);
end;

function read_count(op : op_t) : 0..2;
begin
  if needs_file(op, 0) & needs_file(op, 1) & op.source[0] != op.source[1] then
    return 2;
  elsif needs_file(op, 0) | needs_file(op, 1) then
    return 1;
  endif;
  return 0;
end;

-- Every register of the model is in bank 0, which has two ports.
procedure arbitrate(ops : ops_t; var granted : grants_t; var port : ports_t);
var
  used  : 0..2;
  extra : 0..2;
begin
  used := 0;
  for name : source_t do
    port[name] := false;
  endfor;

  for count : 0..2 do
    for slot : slot_t do
      if ops[slot].valid & read_count(ops[slot]) = count then
        extra := 0;
        for side : side_t do
          if needs_file(ops[slot], side) & !port[ops[slot].source[side]] then
            if side = 1 & ops[slot].source[1] = ops[slot].source[0] then
            else
              extra := extra + 1;
            endif;
          endif;
        endfor;
        granted[slot] := used + extra <= 2;
        if granted[slot] then
          used := used + extra;
          for side : side_t do
            if needs_file(ops[slot], side) then
              port[ops[slot].source[side]] := true;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;

  for slot : slot_t do
    if !ops[slot].valid then
      granted[slot] := false;
    endif;
  endfor;
end;

-- A source of another register resolves only through a port, because those
-- registers are never on the bypass.
function other_miss(op : op_t; port : ports_t) : boolean;
begin
  for side : side_t do
    if op.source[side] != NO_SOURCE & op.source[side] != REG0 & !port[op.source[side]] then
      return true;
    endif;
  endfor;
  return false;
end;

function reads_register0(op : op_t) : boolean;
begin
  return op.source[0] = REG0 | op.source[1] = REG0;
end;

-- Only ops whose outcome depends on register 0 or on the producer are kept
-- past issue. Every other op returns in OS with an outcome fixed here.
function classify(op : op_t; granted : boolean; port : ports_t; owed : boolean) : kind_t;
begin
  if !op.valid then
    return IDLE;
  endif;

  if op.producer then
    if !granted | other_miss(op, port) then
      return PRODUCER_REPLAYED;
    endif;
    return PRODUCER_DELIVERED;
  endif;

  if !granted | other_miss(op, port) | !reads_register0(op) then
    return IDLE;
  endif;

  if port[REG0] then
    if owed then
      return READ_PORT_OWED;
    endif;
    return READ_PORT;
  endif;
  return READ_BYPASS;
end;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function has_port(group : group_t) : boolean;
begin
  return group.kind[0] = READ_PORT | group.kind[0] = READ_PORT_OWED |
         group.kind[1] = READ_PORT | group.kind[1] = READ_PORT_OWED;
end;

function group_reads(group : group_t) : boolean;
begin
  return has_port(group) | group.kind[0] = READ_BYPASS | group.kind[1] = READ_BYPASS;
end;

function register0_free() : boolean;
begin
  if tag_register = RESULT_REG0 | group_reads(request) | group_reads(address) | group_reads(read) then
    return false;
  endif;
  for stage : held_t do
    if held[stage].valid then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_ports(var group : group_t);
begin
  undefine group.port_value;
  undefine group.usable;
  undefine group.through;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  version := 0;
  file_value := 0;
  written := true;
  for stage : held_t do
    held[stage].valid := false;
    undefine held[stage].value;
  endfor;
  tag_register := NO_RESULT;
  for slot : slot_t do
    request.kind[slot] := IDLE;
    address.kind[slot] := IDLE;
    read.kind[slot] := IDLE;
  endfor;
  clear_ports(request);
  clear_ports(address);
  clear_ports(read);
  producer := WRITTEN;
  undefine producer_age;
  producer_replays := 0;
end;

-- -----------------------------------------------------------------------------
-- One core_clk edge
-- -----------------------------------------------------------------------------

ruleset shape0 : shape_t; shape1 : 0..10; result : result_t do
  rule "edge"
    -- scheduler
    (shape0 < 11 | shape0 = 15 | (producer = WRITTEN & register0_free())) &
    (shape0 != 15 | (producer = REPLAYED & (producer_replays < 2 | shape1 = 0))) &
    (result != RESULT_REG0 | producer = EXECUTING)
  ==>
  var
    ops       : ops_t;
    granted   : grants_t;
    port      : ports_t;
    owed      : boolean;
    live      : boolean;
    found     : boolean;
    value     : value_t;
    delivered : boolean;
    allocate  : boolean;
    next      : group_t;
    older     : held_array_t;
  begin

    -- live result
    live := tag_register = RESULT_REG0 | (SEEDED_FAULT = 3 & tag_register = RESULT_WRONG_BANK);

    -- OS: outcome of the read group
    for slot : slot_t do
      switch read.kind[slot]
      case READ_PORT, READ_PORT_OWED, READ_BYPASS:
        found := false;
        if live then
          found := true;
          value := (tag_register = RESULT_REG0) ? version : JUNK;
        else
          for stage : held_t do
            if !found & held[stage].valid then
              found := true;
              value := held[stage].value;
            endif;
          endfor;
        endif;
        delivered := found;
        if !found & read.kind[slot] != READ_BYPASS & read.usable then
          delivered := true;
          value := read.port_value;
        endif;
        if delivered then
          assert value = version "operand is not the latest value of its register";
        endif;
        if !delivered & read.kind[slot] = READ_PORT_OWED then
          error "reissued op, alone and ready, was replayed";
        endif;
        if !delivered & read.kind[slot] != READ_BYPASS & producer = WRITTEN then
          error "not ready although the result had arrived";
        endif;
      case PRODUCER_REPLAYED:
        assert producer = IN_FLIGHT & producer_age = 3 "producer returned out of order";
        assert producer_replays < 2 "producer replayed three times";
        producer := REPLAYED;
        producer_replays := producer_replays + 1;
        undefine producer_age;
      case PRODUCER_DELIVERED:
        assert producer = IN_FLIGHT & producer_age = 3 "producer returned out of order";
        producer := EXECUTING;
        producer_replays := 0;
        undefine producer_age;
      else
      endswitch;
    endfor;

    if producer = IN_FLIGHT then
      assert producer_age < 3 "producer did not return";
      producer_age := producer_age + 1;
    endif;

    -- RD: write-through into the slot read register
    read := address;
    if has_port(read) then
      if read.through then
        assert held[1].valid "write-through without a held result";
        read.port_value := held[1].value;
        read.usable := true;
      endif;
      undefine read.through;
    endif;

    -- AR: read address and scoreboard sampled at this edge
    address := request;
    if has_port(address) then
      address.through := live & SEEDED_FAULT != 1;
      address.port_value := live ? JUNK : file_value;
      address.usable := written | SEEDED_FAULT = 2;
    endif;

    -- IS: issue and arbitration
    ops[0] := shape(shape0);
    ops[1] := shape(shape1);
    arbitrate(ops, granted, port);
    for slot : slot_t do
      owed := ops[slot].reissue & !ops[1 - slot].valid &
              reads_register0(ops[slot]) & producer = WRITTEN;
      if ops[slot].reissue & !ops[1 - slot].valid then
        assert granted[slot] & !other_miss(ops[slot], port) "reissued op alone was denied";
      endif;
      next.kind[slot] := classify(ops[slot], granted[slot], port, owed);
    endfor;
    clear_ports(next);
    request := next;

    allocate := ops[0].producer & !ops[0].reissue;
    if ops[0].producer then
      producer := IN_FLIGHT;
      producer_age := 1;
    endif;
    if allocate then
      version := 1 - version;
    endif;

    -- file write and scoreboard, the clear wins
    if live then
      file_value := (tag_register = RESULT_REG0) ? version : JUNK;
      written := true;
    endif;
    if ops[0].producer then
      written := false;
    endif;

    -- held stages
    older := held;
    for stage : held_t do
      if stage > 1 then
        held[stage] := older[stage - 1];
      endif;
    endfor;
    held[1].valid := live;
    if live then
      held[1].value := (tag_register = RESULT_REG0) ? version : JUNK;
    else
      undefine held[1].value;
    endif;

    -- result tag of this cycle
    tag_register := result;
    if result = RESULT_REG0 then
      producer := WRITTEN;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "file holds a real value"
  file_value != JUNK | SEEDED_FAULT = 3;

invariant "written bit set only over the latest value"
  written -> (file_value = version | SEEDED_FAULT = 3);
