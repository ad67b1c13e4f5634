-- CONSTANTS AND TYPES

const
  SLOTS: 2;
  SEGMENTS: 2;
  GROUPS: 2;
  UPDATES: 2;
  RING_COMMANDS: 1;
  PORTS: 1;
  QUEUE_DEPTH: 2;

type
  Slot: 0..SLOTS-1;
  Segment: 0..SEGMENTS-1;
  Group: 0..GROUPS-1;
  GroupCount: 0..GROUPS;
  Port: 0..PORTS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  -- Version 0 is the image in backing store at start, version k is written by update k
  Version: 0..UPDATES;
  UpdateIndex: 1..UPDATES;
  UpdateCount: 0..UPDATES;

  Engine: enum { UPDATE, FILL, FLUSH };
  Requester: enum { UPDATE_FIRST, UPDATE_SECOND, FILL_ENGINE, RING_ENGINE };

  Image: record
    segment: Segment;
    version: Version;
  end;

  SlotState: record
    valid: boolean;
    dirty: boolean;
    pinned: boolean;
    tag: Segment;
    version: Version;
  end;

  MetadataResponse: record
    present: boolean;
    hit: boolean;
    slot: Slot;
    tag: Segment;
    version: Version;
    dirty: boolean;
    pinned: boolean;
  end;

  Request: record
    engine: Engine;
    write: boolean;
    slot: Slot;
    group: Group;
    data: Image;
  end;

  ReadReturn: record
    engine: Engine;
    group: Group;
    data: Image;
  end;

  LookupState: enum { L_IDLE, L_WAIT, L_META, L_GROUP };
  Lookup: record
    state: LookupState;
    segment: Segment;
    group: Group;
    slot: Slot;
    version: Version;
    allowed: array [Version] of boolean;
    must_hit: boolean;
  end;

  UpdateState: enum { U_NONE, U_QUERY, U_READ, U_EDIT, U_WRITE, U_WAIT_ACK, U_RESPOND, U_DONE };
  Outcome: enum { OK, NO_CHANGE, MISS };
  Update: record
    state: UpdateState;
    segment: Segment;
    locked: boolean;
    hit: boolean;
    slot: Slot;
    base: Version;
    outcome: Outcome;
    issued: GroupCount;
    received: GroupCount;
    writes: GroupCount;
    acks: GroupCount;
    committed: boolean;
  end;

  FillState: enum { F_IDLE, F_QUERY, F_CHECK, F_POLL, F_DRAIN, F_FLUSH, F_DATA, F_WAIT_ACK, F_DONE };
  Fill: record
    state: FillState;
    slot: Slot;
    segment: Segment;
    victim_valid: boolean;
    victim: Segment;
    victim_dirty: boolean;
    victim_version: Version;
    issued: GroupCount;
    received: GroupCount;
    acks: GroupCount;
  end;

  RingOp: enum { CLEAN, INVALIDATE };
  RingState: enum { R_IDLE, R_QUERY, R_CHECK, R_POLL, R_FLUSH };
  RingCommand: record
    state: RingState;
    op: RingOp;
    slot: Slot;
    segment: Segment;
    version: Version;
    issued: GroupCount;
    received: GroupCount;
  end;

  BankOwner: enum { NOBODY, FILL_OWNS, RING_OWNS };

-- STATE

var
  slots: array [Slot] of SlotState;
  sram: array [Slot] of array [Group] of Image;
  backing: array [Segment] of Version;
  reference: array [Segment] of Version;

  md_response: array [Requester] of MetadataResponse;
  requests: array [QueueIndex] of Request;
  request_count: QueueCount;
  returns: array [QueueIndex] of ReadReturn;
  return_count: QueueCount;
  acks: array [QueueIndex] of Engine;
  ack_count: QueueCount;
  pending_writes: array [Slot] of 0..QUEUE_DEPTH * 2;
  writer: array [Slot] of Engine;

  lookups: array [Port] of Lookup;
  drain: array [Requester] of array [Port] of boolean;

  updates: array [UpdateIndex] of Update;
  accepted: UpdateCount;
  answered: UpdateCount;

  fill: Fill;
  ring: RingCommand;
  ring_commands: 0..RING_COMMANDS;
  bank_owner: BankOwner;

-- PROCEDURES

function requester_of(k: UpdateIndex): Requester;
begin
  if k = 1 then return UPDATE_FIRST; else return UPDATE_SECOND; endif;
end;

function locked_by_engine(s: Segment): boolean;
begin
  if fill.state != F_IDLE & fill.state != F_DONE then
    if fill.segment = s then return true; endif;
    if fill.state != F_QUERY & fill.victim_valid & fill.victim = s then return true; endif;
  endif;
  if ring.state = R_CHECK | ring.state = R_POLL | ring.state = R_FLUSH then
    if ring.segment = s then return true; endif;
  endif;
  return false;
end;

function locked(s: Segment): boolean;
begin
  return locked_by_engine(s) | exists k: UpdateIndex do updates[k].locked & updates[k].segment = s endexists;
end;

function cached(s: Segment): boolean;
begin
  return exists i: Slot do slots[i].valid & slots[i].tag = s endexists;
end;

-- Metadata query by tag with pin, or by slot; the response arrives later
procedure query_by_tag(who: Requester; s: Segment);
begin
  undefine md_response[who];
  md_response[who].present := true;
  md_response[who].hit := false;
  for i: Slot do
    if slots[i].valid & slots[i].tag = s then
      md_response[who].hit := true;
      md_response[who].slot := i;
      md_response[who].tag := s;
      md_response[who].version := slots[i].version;
      md_response[who].dirty := slots[i].dirty;
      md_response[who].pinned := slots[i].pinned;
      slots[i].pinned := true;
    endif;
  endfor;
end;

procedure query_by_slot(who: Requester; i: Slot);
begin
  undefine md_response[who];
  md_response[who].present := true;
  md_response[who].hit := slots[i].valid;
  md_response[who].slot := i;
  if slots[i].valid then
    md_response[who].tag := slots[i].tag;
    md_response[who].version := slots[i].version;
    md_response[who].dirty := slots[i].dirty;
    md_response[who].pinned := slots[i].pinned;
  endif;
end;

procedure consume(who: Requester);
begin
  undefine md_response[who];
  md_response[who].present := false;
end;

procedure issue(e: Engine; is_write: boolean; i: Slot; g: Group; s: Segment; v: Version);
begin
  if is_write then
    if pending_writes[i] > 0 & writer[i] != e then
      error "two writers on one slot";
    endif;
    writer[i] := e;
    pending_writes[i] := pending_writes[i] + 1;
  endif;
  undefine requests[request_count];
  requests[request_count].engine := e;
  requests[request_count].write := is_write;
  requests[request_count].slot := i;
  requests[request_count].group := g;
  if is_write then
    requests[request_count].data.segment := s;
    requests[request_count].data.version := v;
  endif;
  request_count := request_count + 1;
end;

procedure invalidate(i: Slot);
begin
  if slots[i].pinned then error "pinned slot invalidated"; endif;
  for p: Port do
    if lookups[p].state != L_IDLE & lookups[p].segment = slots[i].tag then
      lookups[p].must_hit := false;
    endif;
  endfor;
  undefine slots[i];
  slots[i].valid := false;
  slots[i].dirty := false;
  slots[i].pinned := false;
end;

procedure snapshot_drain(who: Requester);
begin
  for p: Port do
    drain[who][p] := lookups[p].state = L_META | lookups[p].state = L_GROUP;
  endfor;
end;

function drained(who: Requester): boolean;
begin
  return forall p: Port do !drain[who][p] endforall;
end;

procedure allow(s: Segment; v: Version);
begin
  for p: Port do
    if lookups[p].state != L_IDLE & lookups[p].segment = s then
      lookups[p].allowed[v] := true;
    endif;
  endfor;
end;

procedure finish_lookup(p: Port);
begin
  for r: Requester do drain[r][p] := false; endfor;
  undefine lookups[p];
  lookups[p].state := L_IDLE;
end;

-- START

ruleset dirty: boolean do
  startstate "victim clean or dirty"
  begin
    for i: Slot do
      undefine slots[i];
      slots[i].valid := false;
      slots[i].dirty := false;
      slots[i].pinned := false;
      for g: Group do
        undefine sram[i][g];
      endfor;
      undefine writer[i];
      pending_writes[i] := 0;
    endfor;
    slots[0].valid := true;
    slots[0].dirty := dirty;
    slots[0].tag := 0;
    slots[0].version := 0;
    for g: Group do
      sram[0][g].segment := 0;
      sram[0][g].version := 0;
    endfor;
    for s: Segment do
      backing[s] := 0;
      reference[s] := 0;
    endfor;
    for r: Requester do
      undefine md_response[r];
      md_response[r].present := false;
      for p: Port do drain[r][p] := false; endfor;
    endfor;
    undefine requests;
    request_count := 0;
    undefine returns;
    return_count := 0;
    undefine acks;
    ack_count := 0;
    for p: Port do
      undefine lookups[p];
      lookups[p].state := L_IDLE;
    endfor;
    for k: UpdateIndex do
      undefine updates[k];
      updates[k].state := U_NONE;
      updates[k].locked := false;
      updates[k].committed := false;
    endfor;
    accepted := 0;
    answered := 0;
    undefine fill;
    fill.state := F_IDLE;
    undefine ring;
    ring.state := R_IDLE;
    ring_commands := 0;
    bank_owner := NOBODY;
  end;
endruleset;

-- BANK

rule "bank serves engine request"
  request_count > 0
  & (requests[0].write ? ack_count < QUEUE_DEPTH : return_count < QUEUE_DEPTH)
==>
var head: Request;
begin
  head := requests[0];
  for q: QueueIndex do
    if q + 1 < request_count then requests[q] := requests[q + 1]; else undefine requests[q]; endif;
  endfor;
  request_count := request_count - 1;

  if head.write then
    switch head.engine
    case UPDATE:
      if !(slots[head.slot].valid & slots[head.slot].pinned & slots[head.slot].tag = head.data.segment) then
        error "update write outside the pinned slot of its segment";
      endif;
    case FILL:
      if slots[head.slot].valid | slots[head.slot].pinned then
        error "fill write into a valid or pinned slot";
      endif;
    else
      error "flush engine wrote";
    endswitch;
    sram[head.slot][head.group] := head.data;
    acks[ack_count] := head.engine;
    ack_count := ack_count + 1;
  else
    if head.engine = FLUSH & slots[head.slot].pinned then
      error "flush read from a pinned slot";
    endif;
    returns[return_count].engine := head.engine;
    returns[return_count].group := head.group;
    returns[return_count].data := sram[head.slot][head.group];
    return_count := return_count + 1;
  endif;
end;

-- LOOKUPS

ruleset p: Port; s: Segment; g: Group do
  rule "lookup accepted"
    lookups[p].state = L_IDLE
  ==>
  begin
    lookups[p].state := L_WAIT;
    lookups[p].segment := s;
    lookups[p].group := g;
    for v: Version do lookups[p].allowed[v] := false; endfor;
    lookups[p].allowed[reference[s]] := true;
    for k: UpdateIndex do
      if updates[k].state != U_NONE & updates[k].state != U_DONE & updates[k].segment = s then
        lookups[p].allowed[k] := true;
      endif;
    endfor;
    lookups[p].must_hit := fill.state = F_WAIT_ACK & fill.segment = s;
    for i: Slot do
      if slots[i].valid & slots[i].tag = s & !locked_by_engine(s) then
        lookups[p].must_hit := true;
      endif;
    endfor;
  end;
endruleset;

ruleset p: Port do
  rule "lookup granted"
    lookups[p].state = L_WAIT & !locked(lookups[p].segment)
  ==>
  begin
    lookups[p].state := L_META;
  end;

  rule "lookup tag and fence compare"
    lookups[p].state = L_META
  ==>
  begin
    if cached(lookups[p].segment) then
      for i: Slot do
        if slots[i].valid & slots[i].tag = lookups[p].segment then
          lookups[p].slot := i;
          lookups[p].version := slots[i].version;
        endif;
      endfor;
      lookups[p].state := L_GROUP;
    else
      if lookups[p].must_hit then
        error "lookup missed a segment that it must see";
      endif;
      finish_lookup(p);
    endif;
  end;

  rule "lookup group read and response"
    lookups[p].state = L_GROUP
  ==>
  var data: Image;
  begin
    data := sram[lookups[p].slot][lookups[p].group];
    if isundefined(data.segment) then
      error "lookup read an unwritten group";
    endif;
    if data.segment != lookups[p].segment | data.version != lookups[p].version then
      error "lookup returned a mix of two images";
    endif;
    if !lookups[p].allowed[data.version] then
      error "lookup returned a mapping older than allowed";
    endif;
    finish_lookup(p);
  end;
endruleset;

-- RETURN REGISTER AND WRITE ACKNOWLEDGE

rule "read data granted"
  return_count > 0
==>
var head: ReadReturn;
var taken: boolean;
begin
  head := returns[0];
  for q: QueueIndex do
    if q + 1 < return_count then returns[q] := returns[q + 1]; else undefine returns[q]; endif;
  endfor;
  return_count := return_count - 1;
  taken := false;

  switch head.engine
  case UPDATE:
    for k: UpdateIndex do
      if updates[k].state = U_READ & updates[k].received < updates[k].issued then
        if taken then error "read data for two updates"; endif;
        taken := true;
        if head.group != updates[k].received then
          error "update read data out of order";
        endif;
        if head.data.segment != updates[k].segment then
          error "update read another segment";
        endif;
        if head.group = 0 then
          updates[k].base := head.data.version;
        elsif head.data.version != updates[k].base then
          error "update read a torn segment";
        endif;
        updates[k].received := updates[k].received + 1;
        if updates[k].received = GROUPS then
          updates[k].state := U_EDIT;
          updates[k].issued := 0;
          updates[k].received := 0;
        endif;
      endif;
    endfor;
  case FLUSH:
    if fill.state = F_FLUSH & fill.received < fill.issued then
      taken := true;
      if head.group != fill.received then error "flush data out of order"; endif;
      if head.data.segment != fill.victim | head.data.version != fill.victim_version then
        error "victim flush carries a torn image";
      endif;
      fill.received := fill.received + 1;
    endif;
    if ring.state = R_FLUSH & ring.received < ring.issued then
      if taken then error "flush data for two engines"; endif;
      taken := true;
      if head.group != ring.received then error "flush data out of order"; endif;
      if head.data.segment != ring.segment | head.data.version != ring.version then
        error "clean flush carries a torn image";
      endif;
      ring.received := ring.received + 1;
    endif;
  else
    error "read data for the fill engine";
  endswitch;

  if !taken then error "unexpected read data"; endif;
end;

rule "write acknowledge"
  ack_count > 0
==>
var head: Engine;
var taken: boolean;
begin
  head := acks[0];
  for q: QueueIndex do
    if q + 1 < ack_count then acks[q] := acks[q + 1]; else undefine acks[q]; endif;
  endfor;
  ack_count := ack_count - 1;
  taken := false;

  switch head
  case UPDATE:
    for k: UpdateIndex do
      if (updates[k].state = U_WRITE | updates[k].state = U_WAIT_ACK) & updates[k].acks < updates[k].issued then
        if taken then error "write acknowledge for two updates"; endif;
        taken := true;
        updates[k].acks := updates[k].acks + 1;
        pending_writes[updates[k].slot] := pending_writes[updates[k].slot] - 1;
      endif;
    endfor;
  case FILL:
    if (fill.state = F_DATA | fill.state = F_WAIT_ACK) & fill.acks < fill.issued then
      taken := true;
      fill.acks := fill.acks + 1;
      pending_writes[fill.slot] := pending_writes[fill.slot] - 1;
    endif;
  else
  endswitch;

  if !taken then error "unexpected write acknowledge"; endif;
end;

-- UPDATE PARTITION

ruleset k: UpdateIndex; s: Segment do
  rule "update accepted"
    accepted = k - 1
    & !locked_by_engine(s)
    & (k = 1 | updates[k - 1].state = U_WAIT_ACK | updates[k - 1].state = U_RESPOND | updates[k - 1].state = U_DONE)
  ==>
  begin
    accepted := k;
    updates[k].state := U_QUERY;
    updates[k].segment := s;
    allow(s, k);
    query_by_tag(requester_of(k), s);
  end;
endruleset;

ruleset k: UpdateIndex do
  rule "update lock"
    updates[k].state != U_NONE & updates[k].state != U_DONE & !updates[k].locked
  ==>
  begin
    updates[k].locked := true;
    snapshot_drain(requester_of(k));
  end;

  rule "update metadata response"
    updates[k].state = U_QUERY & md_response[requester_of(k)].present
  ==>
  var response: MetadataResponse;
  begin
    response := md_response[requester_of(k)];
    consume(requester_of(k));
    updates[k].hit := response.hit;
    if !response.hit then
      updates[k].outcome := MISS;
      updates[k].state := U_RESPOND;
    else
      updates[k].slot := response.slot;
      -- The segment buffer is reused only while the previous update still pins the slot, because a slot that was
      -- unpinned in between may have been invalidated and filled again
      if k > 1 & response.pinned & updates[k - 1].hit & updates[k - 1].segment = updates[k].segment then
        if updates[k - 1].outcome = OK then
          updates[k].base := k - 1;
        else
          updates[k].base := updates[k - 1].base;
        endif;
        updates[k].state := U_EDIT;
      else
        updates[k].issued := 0;
        updates[k].received := 0;
        updates[k].state := U_READ;
      endif;
    endif;
  end;

  rule "update group read"
    updates[k].state = U_READ & updates[k].issued < GROUPS & request_count < QUEUE_DEPTH
  ==>
  begin
    issue(UPDATE, false, updates[k].slot, updates[k].issued, 0, 0);
    updates[k].issued := updates[k].issued + 1;
  end;

  rule "update edits the map"
    updates[k].state = U_EDIT
    & updates[k].locked
    & drained(requester_of(k))
    & (k = 1 | updates[k - 1].committed | updates[k - 1].outcome = MISS)
  ==>
  begin
    updates[k].outcome := OK;
    updates[k].writes := GROUPS;
    updates[k].issued := 0;
    updates[k].acks := 0;
    updates[k].state := U_WRITE;
  end;

  rule "update changes nothing"
    updates[k].state = U_EDIT
  ==>
  begin
    updates[k].outcome := NO_CHANGE;
    updates[k].writes := 0;
    updates[k].issued := 0;
    updates[k].acks := 0;
    updates[k].state := U_WAIT_ACK;
  end;

  rule "update group write"
    updates[k].state = U_WRITE & request_count < QUEUE_DEPTH
  ==>
  begin
    issue(UPDATE, true, updates[k].slot, updates[k].issued, updates[k].segment, k);
    updates[k].issued := updates[k].issued + 1;
    if updates[k].issued = updates[k].writes then
      updates[k].state := U_WAIT_ACK;
    endif;
  end;

  -- A commit waits for the next update's metadata response, so that it knows whether that update holds the same slot
  rule "update commit"
    updates[k].state = U_WAIT_ACK
    & updates[k].locked
    & updates[k].acks = updates[k].writes
    & (k = 1 | updates[k - 1].committed | updates[k - 1].outcome = MISS)
    & (k = UPDATES | updates[k + 1].state != U_QUERY)
  ==>
  var i: Slot;
  var keep: boolean;
  begin
    i := updates[k].slot;
    if updates[k].acks != updates[k].issued then error "commit before every write acknowledge"; endif;
    if !(slots[i].valid & slots[i].pinned & slots[i].tag = updates[k].segment) then
      error "commit to a slot that no longer holds the segment";
    endif;
    keep := false;
    if k < UPDATES then
      if updates[k + 1].state != U_NONE & updates[k + 1].state != U_DONE & updates[k + 1].hit & updates[k + 1].slot = i then
        keep := true;
      endif;
    endif;
    if updates[k].outcome = OK then
      if updates[k].base != reference[updates[k].segment] then
        error "update applied out of acceptance order";
      endif;
      reference[updates[k].segment] := k;
      slots[i].version := k;
    endif;
    slots[i].dirty := true;
    slots[i].pinned := keep;
    updates[k].committed := true;
    updates[k].state := U_RESPOND;
  end;

  rule "update response"
    updates[k].state = U_RESPOND & updates[k].locked & answered = k - 1
  ==>
  begin
    updates[k].locked := false;
    for p: Port do drain[requester_of(k)][p] := false; endfor;
    answered := k;
    updates[k].state := U_DONE;
  end;
endruleset;

-- FILL ENGINE

ruleset i: Slot; s: Segment do
  rule "fill header"
    fill.state = F_IDLE & bank_owner = NOBODY & !cached(s)
  ==>
  begin
    bank_owner := FILL_OWNS;
    fill.state := F_QUERY;
    fill.slot := i;
    fill.segment := s;
    snapshot_drain(FILL_ENGINE);
    query_by_slot(FILL_ENGINE, i);
  end;
endruleset;

-- The victim is locked before its pin is checked; an update accepted before the lock has pinned the slot by then
rule "fill victim lookup"
  fill.state = F_QUERY & md_response[FILL_ENGINE].present
==>
var response: MetadataResponse;
begin
  response := md_response[FILL_ENGINE];
  consume(FILL_ENGINE);
  fill.victim_valid := response.hit;
  if response.hit then
    fill.victim := response.tag;
    snapshot_drain(FILL_ENGINE);
    query_by_slot(FILL_ENGINE, fill.slot);
    fill.state := F_CHECK;
  else
    undefine fill.victim;
    fill.state := F_DRAIN;
  endif;
end;

rule "fill pin check"
  fill.state = F_CHECK & md_response[FILL_ENGINE].present
==>
var response: MetadataResponse;
begin
  response := md_response[FILL_ENGINE];
  consume(FILL_ENGINE);
  if response.pinned then
    fill.state := F_POLL;
  else
    fill.victim_dirty := response.dirty;
    fill.victim_version := response.version;
    fill.state := F_DRAIN;
  endif;
end;

rule "fill pin poll"
  fill.state = F_POLL
==>
begin
  query_by_slot(FILL_ENGINE, fill.slot);
  fill.state := F_CHECK;
end;

rule "fill drained"
  fill.state = F_DRAIN & drained(FILL_ENGINE)
==>
begin
  fill.issued := 0;
  fill.received := 0;
  fill.acks := 0;
  if fill.victim_valid & fill.victim_dirty then
    fill.state := F_FLUSH;
  else
    if fill.victim_valid then invalidate(fill.slot); endif;
    fill.state := F_DATA;
  endif;
end;

rule "fill victim read"
  fill.state = F_FLUSH & fill.issued < GROUPS & request_count < QUEUE_DEPTH
==>
begin
  issue(FLUSH, false, fill.slot, fill.issued, 0, 0);
  fill.issued := fill.issued + 1;
end;

rule "fill victim written back"
  fill.state = F_FLUSH & fill.received = GROUPS
==>
begin
  backing[fill.victim] := fill.victim_version;
  invalidate(fill.slot);
  fill.issued := 0;
  fill.received := 0;
  fill.state := F_DATA;
end;

rule "fill data beat"
  fill.state = F_DATA & request_count < QUEUE_DEPTH
==>
begin
  issue(FILL, true, fill.slot, fill.issued, fill.segment, backing[fill.segment]);
  fill.issued := fill.issued + 1;
  if fill.issued = GROUPS then
    fill.state := F_WAIT_ACK;
  endif;
end;

rule "fill metadata write"
  fill.state = F_WAIT_ACK & fill.acks = GROUPS
==>
var i: Slot;
begin
  i := fill.slot;
  if slots[i].valid | slots[i].pinned then error "fill completes into a taken slot"; endif;
  slots[i].valid := true;
  slots[i].dirty := false;
  slots[i].pinned := false;
  slots[i].tag := fill.segment;
  slots[i].version := backing[fill.segment];
  for p: Port do drain[FILL_ENGINE][p] := false; endfor;
  undefine fill;
  fill.state := F_DONE;
  bank_owner := NOBODY;
end;

-- RING COMMANDS

ruleset i: Slot; op: RingOp do
  rule "ring command"
    ring.state = R_IDLE & bank_owner = NOBODY & ring_commands < RING_COMMANDS
  ==>
  begin
    bank_owner := RING_OWNS;
    ring_commands := ring_commands + 1;
    ring.state := R_QUERY;
    ring.op := op;
    ring.slot := i;
    query_by_slot(RING_ENGINE, i);
  end;
endruleset;

procedure ring_done();
begin
  undefine ring;
  ring.state := R_IDLE;
  bank_owner := NOBODY;
end;

rule "ring slot lookup"
  ring.state = R_QUERY & md_response[RING_ENGINE].present
==>
var response: MetadataResponse;
begin
  response := md_response[RING_ENGINE];
  consume(RING_ENGINE);
  if response.hit then
    ring.segment := response.tag;
    query_by_slot(RING_ENGINE, ring.slot);
    ring.state := R_CHECK;
  else
    ring_done();
  endif;
end;

rule "ring pin check"
  ring.state = R_CHECK & md_response[RING_ENGINE].present
==>
var response: MetadataResponse;
begin
  response := md_response[RING_ENGINE];
  consume(RING_ENGINE);
  if response.pinned then
    ring.state := R_POLL;
  elsif ring.op = INVALIDATE then
    -- Invalidate drops a dirty image on purpose, so the map falls back to backing store
    reference[ring.segment] := backing[ring.segment];
    allow(ring.segment, backing[ring.segment]);
    invalidate(ring.slot);
    ring_done();
  elsif response.dirty then
    ring.version := response.version;
    ring.issued := 0;
    ring.received := 0;
    ring.state := R_FLUSH;
  else
    ring_done();
  endif;
end;

rule "ring pin poll"
  ring.state = R_POLL
==>
begin
  query_by_slot(RING_ENGINE, ring.slot);
  ring.state := R_CHECK;
end;

rule "ring clean read"
  ring.state = R_FLUSH & ring.issued < GROUPS & request_count < QUEUE_DEPTH
==>
begin
  issue(FLUSH, false, ring.slot, ring.issued, 0, 0);
  ring.issued := ring.issued + 1;
end;

rule "ring clean written back"
  ring.state = R_FLUSH & ring.received = GROUPS
==>
begin
  if slots[ring.slot].pinned then error "pinned slot cleaned"; endif;
  backing[ring.segment] := ring.version;
  slots[ring.slot].dirty := false;
  ring_done();
end;

-- INVARIANTS

invariant "one slot per segment"
  forall i: Slot do forall j: Slot do
    (i != j & slots[i].valid & slots[j].valid) -> slots[i].tag != slots[j].tag
  endforall endforall;

invariant "map held in the slot or in backing store"
  forall s: Segment do
    (cached(s) ->
      exists i: Slot do slots[i].valid & slots[i].tag = s & slots[i].version = reference[s]
        & (slots[i].dirty | backing[s] = reference[s]) endexists)
    & (!cached(s) -> backing[s] = reference[s])
  endforall;

invariant "pinned slot belongs to an update"
  forall i: Slot do
    slots[i].pinned ->
      exists k: UpdateIndex do updates[k].state != U_NONE & updates[k].state != U_DONE
        & updates[k].state != U_QUERY & updates[k].hit & updates[k].slot = i endexists
      | exists k: UpdateIndex do updates[k].state = U_QUERY endexists
  endforall;

liveness "every request answered"
  (forall p: Port do lookups[p].state = L_IDLE endforall)
  & (forall k: UpdateIndex do updates[k].state = U_NONE | updates[k].state = U_DONE endforall)
  & (fill.state = F_IDLE | fill.state = F_DONE)
  & ring.state = R_IDLE;
