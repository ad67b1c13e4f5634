-- CONSTANTS AND TYPES

const
  SLOTS: 2;
  GROUPS: 2;
  STARVE_CYCLES: 4;
  LOCK_DRAIN_CYCLES: 6;
  ENGINE_WAIT_BOUND: 7;
  RETURN_DEPTH: 2;
  QUEUE_DEPTH: 2;
  MD_LATENCY: 2;

type
  Slot: 0..SLOTS-1;
  Segment: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  GroupCount: 0..GROUPS;
  Version: 0..1;
  Engine: enum { UPDATE, FLUSH };

  Stage: record
    valid: boolean;
    segment: Segment;
    group: Group;
    hit: boolean;
    slot: Slot;
    version: Version;
  end;

  Access: record
    engine: Engine;
    write: boolean;
    slot: Slot;
    group: Group;
  end;

  ReadData: record
    engine: Engine;
    slot: Slot;
    group: Group;
    version: Version;
  end;

  UpdatePhase: enum { U_IDLE, U_QUERY, U_READ, U_WRITE, U_WAIT_ACK, U_UNLOCK, U_DONE };

-- STATE

var
  -- Slot table and macros
  valid: array [Slot] of boolean;
  tag: array [Slot] of Segment;
  fences: array [Slot] of Version;
  pinned: array [Slot] of boolean;
  sram: array [Slot] of array [Group] of Version;

  -- Lookup pipeline, the crossbar register ahead of B1 included
  crossbar: Stage;
  b1: Stage;
  b2: Stage;
  b3: Stage;

  -- Engine accesses
  engine_queue: array [0..QUEUE_DEPTH-1] of Access;
  engine_count: 0..QUEUE_DEPTH;
  engine_ready: boolean;
  engine_wait: 0..ENGINE_WAIT_BOUND + 1;
  engine_starve: boolean;
  macro: Access;
  macro_valid: boolean;
  return_register: array [0..RETURN_DEPTH-1] of ReadData;
  return_count: 0..RETURN_DEPTH;
  ack_valid: boolean;
  ack_engine: Engine;

  -- Reads in transfer order, for the return check
  expected: array [0..RETURN_DEPTH-1] of Access;
  expected_count: 0..RETURN_DEPTH;

  -- Update partition on segment 0, slot 0
  phase: UpdatePhase;
  locked: boolean;
  md_timer: 0..MD_LATENCY;
  drain_timer: 0..LOCK_DRAIN_CYCLES;
  reads_sent: GroupCount;
  reads_back: GroupCount;
  writes_sent: GroupCount;
  acks_back: GroupCount;

  -- Ring clean of segment 1, slot 1
  flush_sent: GroupCount;
  flush_back: GroupCount;

-- PROCEDURES

procedure empty(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function reads_committed(): 0..RETURN_DEPTH + QUEUE_DEPTH + 1;
var count: 0..RETURN_DEPTH + QUEUE_DEPTH + 1;
begin
  count := return_count;
  if macro_valid & !macro.write then count := count + 1; endif;
  for q: 0..QUEUE_DEPTH-1 do
    if q < engine_count & !engine_queue[q].write then count := count + 1; endif;
  endfor;
  return count;
end;

-- START

startstate
begin
  for i: Slot do
    valid[i] := true;
    tag[i] := i;
    fences[i] := 0;
    pinned[i] := false;
    for g: Group do sram[i][g] := 0; endfor;
  endfor;
  empty(crossbar);
  empty(b1);
  empty(b2);
  empty(b3);
  undefine engine_queue;
  engine_count := 0;
  engine_ready := true;
  engine_wait := 0;
  engine_starve := false;
  undefine macro;
  macro_valid := false;
  undefine return_register;
  return_count := 0;
  ack_valid := false;
  undefine ack_engine;
  undefine expected;
  expected_count := 0;
  phase := U_IDLE;
  locked := false;
  md_timer := 0;
  drain_timer := 0;
  reads_sent := 0;
  reads_back := 0;
  writes_sent := 0;
  acks_back := 0;
  flush_sent := 0;
  flush_back := 0;
end;

-- CLOCK

-- One firing is one clock cycle. The inputs of the cycle are the lookup offered to the crossbar (0 none, else
-- segment and group), the engine that offers an access, whether the update is offered, and the read bus grant.
ruleset lookup: 0..SLOTS * GROUPS; offer: 0..2; accept: boolean; grant: boolean do
  rule "cycle"
    true
  ==>
  var next_crossbar: Stage;
  var next_b1: Stage;
  var next_b2: Stage;
  var next_b3: Stage;
  var head: Access;
  var issue: boolean;
  var wanted: boolean;
  var access: Access;
  var popped: ReadData;
  var commit: boolean;
  var lookup_segment: Segment;
  var was_locked: boolean;
  begin
    was_locked := locked;

    -- MACRO CYCLE
    if macro_valid then
      if b3.valid & b3.hit & b3.group = macro.group then
        error "lookup and engine access on one pair in one cycle";
      endif;
    endif;

    -- B3 macro read
    if b3.valid & b3.hit then
      if sram[b3.slot][b3.group] != b3.version then
        error "lookup saw a half-written segment";
      endif;
    endif;

    -- RETURN REGISTER POP
    if grant & return_count > 0 then
      popped := return_register[0];
      if expected_count = 0 then error "read data with no read outstanding"; endif;
      if popped.engine != expected[0].engine | popped.group != expected[0].group | popped.slot != expected[0].slot then
        error "engine read returned out of order or tagged wrong";
      endif;
      if popped.engine = UPDATE then
        if phase != U_READ then error "update read data in the wrong phase"; endif;
        reads_back := reads_back + 1;
      else
        flush_back := flush_back + 1;
      endif;
      if return_count = 2 then return_register[0] := return_register[1]; else undefine return_register[0]; endif;
      undefine return_register[1];
      return_count := return_count - 1;
      if expected_count = 2 then expected[0] := expected[1]; else undefine expected[0]; endif;
      undefine expected[1];
      expected_count := expected_count - 1;
    endif;

    -- WRITE ACKNOWLEDGE
    if ack_valid then
      if ack_engine != UPDATE | phase != U_WAIT_ACK & phase != U_WRITE then
        error "unexpected write acknowledge";
      endif;
      acks_back := acks_back + 1;
    endif;
    ack_valid := false;
    undefine ack_engine;

    -- MACRO ACCESS LANDS
    if macro_valid then
      if macro.write then
        sram[macro.slot][macro.group] := 1;
        ack_valid := true;
        ack_engine := macro.engine;
      else
        if return_count = RETURN_DEPTH then error "return register overflow"; endif;
        return_register[return_count].engine := macro.engine;
        return_register[return_count].slot := macro.slot;
        return_register[return_count].group := macro.group;
        return_register[return_count].version := sram[macro.slot][macro.group];
        return_count := return_count + 1;
      endif;
    endif;
    undefine macro;
    macro_valid := false;

    -- ENGINE ISSUE
    -- A lookup in B2 drives its pair's address at the end of the cycle, so the head access waits
    if engine_count > 0 then
      head := engine_queue[0];
      issue := !(b2.valid & b2.hit & b2.group = head.group);
      if issue then
        macro := head;
        macro_valid := true;
        if engine_count = 2 then engine_queue[0] := engine_queue[1]; else undefine engine_queue[0]; endif;
        undefine engine_queue[1];
        engine_count := engine_count - 1;
        engine_wait := 0;
      else
        engine_wait := engine_wait + 1;
        if engine_wait > ENGINE_WAIT_BOUND then error "engine access starved"; endif;
      endif;
    endif;

    -- METADATA
    commit := false;
    if phase = U_WAIT_ACK & acks_back = GROUPS then
      commit := true;
    endif;

    -- LOOKUP PIPELINE
    next_b3 := b2;
    next_b2 := b1;
    if b1.valid then
      next_b2.hit := valid[0] & tag[0] = b1.segment | valid[1] & tag[1] = b1.segment;
      if next_b2.hit then
        if valid[0] & tag[0] = b1.segment then next_b2.slot := 0; else next_b2.slot := 1; endif;
      endif;
    endif;
    if b2.valid & b2.hit then
      next_b3.version := fences[b2.slot];
    endif;
    next_b1 := crossbar;

    -- CROSSBAR GRANT
    empty(next_crossbar);
    if lookup > 0 then
      lookup_segment := (lookup - 1) / GROUPS;
      if !(locked & lookup_segment = 0) & !engine_starve then
        next_crossbar.valid := true;
        next_crossbar.segment := lookup_segment;
        next_crossbar.group := (lookup - 1) % GROUPS;
        next_crossbar.hit := false;
      endif;
    endif;

    -- ENGINE TRANSFER
    wanted := false;
    undefine access;
    if offer = 1 then
      if phase = U_READ & reads_sent < GROUPS then
        wanted := true;
        access.engine := UPDATE;
        access.write := false;
        access.slot := 0;
        access.group := reads_sent;
      elsif phase = U_WRITE & writes_sent < GROUPS & drain_timer = LOCK_DRAIN_CYCLES then
        wanted := true;
        access.engine := UPDATE;
        access.write := true;
        access.slot := 0;
        access.group := writes_sent;
      endif;
    elsif offer = 2 & flush_sent < GROUPS then
      wanted := true;
      access.engine := FLUSH;
      access.write := false;
      access.slot := 1;
      access.group := flush_sent;
    endif;
    if wanted & engine_ready then
      if engine_count = QUEUE_DEPTH then error "engine queue overflow"; endif;
      engine_queue[engine_count] := access;
      engine_count := engine_count + 1;
      if access.write then
        writes_sent := writes_sent + 1;
      else
        if expected_count = RETURN_DEPTH then error "more reads outstanding than the return register holds"; endif;
        expected[expected_count] := access;
        expected_count := expected_count + 1;
        if access.engine = UPDATE then reads_sent := reads_sent + 1; else flush_sent := flush_sent + 1; endif;
      endif;
    endif;

    -- UPDATE PARTITION
    switch phase
    case U_IDLE:
      if accept then
        -- Metadata query with pin, in the cycle of acceptance
        pinned[0] := true;
        locked := true;
        md_timer := 0;
        phase := U_QUERY;
      endif;
    case U_QUERY:
      -- An update that follows one on the same segment works from the segment buffer and reads nothing
      if md_timer + 1 = MD_LATENCY then
        if accept then phase := U_WRITE; else phase := U_READ; endif;
      else
        md_timer := md_timer + 1;
      endif;
    case U_READ:
      if reads_back = GROUPS then phase := U_WRITE; endif;
    case U_WRITE:
      if writes_sent = GROUPS then phase := U_WAIT_ACK; endif;
    case U_WAIT_ACK:
      if commit then
        fences[0] := 1;
        pinned[0] := false;
        phase := U_UNLOCK;
      endif;
    case U_UNLOCK:
      -- The lock is released in the cycle after the commit transfer
      locked := false;
      phase := U_DONE;
    else
    endswitch;
    if was_locked & phase != U_DONE & drain_timer < LOCK_DRAIN_CYCLES then
      drain_timer := drain_timer + 1;
    endif;
    if phase = U_DONE then
      drain_timer := 0;
      md_timer := 0;
    endif;

    -- REGISTERS
    crossbar := next_crossbar;
    b1 := next_b1;
    b2 := next_b2;
    b3 := next_b3;
    engine_starve := engine_count > 0 & engine_wait >= STARVE_CYCLES;
    engine_ready := engine_count <= QUEUE_DEPTH - 1 & reads_committed() <= RETURN_DEPTH - 1;
  end;
endruleset;

-- INVARIANTS

invariant "return register within its depth"
  return_count + (macro_valid & !macro.write ? 1 : 0) <= RETURN_DEPTH;

invariant "pinned slot holds the updated segment"
  pinned[0] -> valid[0] & tag[0] = 0;

liveness "engines finish"
  phase = U_DONE & flush_back = GROUPS & engine_count = 0 & !macro_valid & return_count = 0;
