-- ============================================================================
-- ha_messages.m  ACE messages between both agents and the home agent
-- ============================================================================

const
  -- An agent holds its snoop response for a line while it has a WriteBack or
  -- WriteClean of that line not yet accepted on AW. Set to false to see the
  -- write lost when it is still outside the block at the snoop.
  INTEGRATION_RULE: true;

  -- A WriteBack, WriteClean or Evict that reaches the head after its agent's
  -- presence bit was cleared leaves the directory alone. Set to true to apply
  -- the table's update anyway, which clears the other agent's unique bit.
  STALE_WRITE_UPDATES_DIRECTORY: false;

  -- ReadOnce and ReadNoSnoop snoop the other agent whenever its presence bit
  -- is set. Set to false for the earlier rule that snoops only a unique
  -- holder, which reads stale memory once a line is kept SharedDirty.
  READ_ONCE_SNOOPS_SHARED: true;

  CL: 0;
  FB: 1;

type
  Agent: 0..1;
  Value: 0..1;
  CacheState: enum {I, SC, SD, UC, UD};
  Opcode: enum {READ_SHARED, READ_UNIQUE, READ_ONCE, CLEAN_UNIQUE,
                WRITE_BACK, WRITE_CLEAN, EVICT, WRITE_UNIQUE};
  Place: enum {OUTSIDE, AW_SKID, TRACKER};
  SnoopKind: enum {SNP_READ_ONCE, SNP_READ_SHARED, SNP_CLEAN_INVALID};
  Phase: enum {H_LOOKUP, H_SNOOP, H_DATA, H_ACK};

  -- AC request to an agent
  SnoopMessage: record
    valid: boolean;
    kind: SnoopKind;
  end;

  -- CR response, with the CD line when data_transfer is set
  SnoopResponse: record
    valid: boolean;
    data_transfer: boolean;
    pass_dirty: boolean;
    data: Value;
    latest_at_answer: Value;  -- checking only, the line at the answer
  end;

  -- R or B response
  Response: record
    valid: boolean;
    is_read: boolean;
    is_shared: boolean;
    data: Value;
  end;

  AgentState: record
    state: CacheState;
    data: Value;
    busy: boolean;
    opcode: Opcode;
    place: Place;
    write_data: Value;
    w_sent: boolean;
    absorbed: boolean;
    ac: SnoopMessage;
    cr: SnoopResponse;
    response: Response;
    ack: boolean;
  end;

var
  agents: array [Agent] of AgentState;
  presence: array [Agent] of boolean;
  unique: boolean;
  memory: Value;
  latest: Value;
  chain: array [0..1] of Agent;
  chain_length: 0..2;
  phase: Phase;
  line_data: Value;

-- ============================================================================
-- Helpers
-- ============================================================================

function other(a: Agent): Agent;
begin
  return 1 - a;
end;

function is_write(op: Opcode): boolean;
begin
  return op = WRITE_BACK | op = WRITE_CLEAN | op = EVICT | op = WRITE_UNIQUE;
end;

function has_w_beats(op: Opcode): boolean;
begin
  return op = WRITE_BACK | op = WRITE_CLEAN | op = WRITE_UNIQUE;
end;

function is_copyback(op: Opcode): boolean;
begin
  return op = WRITE_BACK | op = WRITE_CLEAN;
end;

function returns_data(op: Opcode): boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE | op = READ_ONCE;
end;

function is_dirty(state: CacheState): boolean;
begin
  return state = SD | state = UD;
end;

function is_unique(state: CacheState): boolean;
begin
  return state = UC | state = UD;
end;

-- The snooped agent keeps dirty data or passes it, and a copyback in
-- progress leaves the line clean or invalid, so it never passes dirty.
function answer_allowed(state: CacheState; kind: SnoopKind; copyback: boolean;
                        data_transfer: boolean; pass_dirty: boolean;
                        next: CacheState): boolean;
begin
  if pass_dirty & !(data_transfer & is_dirty(state) & !copyback) then
    return false;
  end;
  if is_dirty(state) & !data_transfer then
    return false;
  end;
  if data_transfer & state = I & !copyback then
    return false;
  end;
  if is_dirty(next) & !(is_dirty(state) & !pass_dirty) then
    return false;
  end;
  if is_dirty(state) & !pass_dirty & !is_dirty(next) then
    return false;
  end;
  if state = I & next != I then
    return false;
  end;

  switch kind
  case SNP_CLEAN_INVALID:
    return next = I;
  case SNP_READ_SHARED:
    return next = I | next = SC | next = SD;
  case SNP_READ_ONCE:
    return next = I | next = SC | next = SD | next = state
         | (state = UD & next = UC);
  end;
end;

-- the snooped agent's own copyback, inside the block and not yet absorbed
function copyback_inside(a: Agent): boolean;
begin
  return agents[a].busy & is_copyback(agents[a].opcode)
       & agents[a].place != OUTSIDE & !agents[a].absorbed;
end;

procedure allocate(a: Agent);
begin
  assert chain_length < 2 "tracker chain overflow";
  chain[chain_length] := a;
  chain_length := chain_length + 1;
  agents[a].place := TRACKER;
end;

procedure clear_agent_request(a: Agent);
begin
  agents[a].busy := false;
  undefine agents[a].opcode;
  undefine agents[a].place;
  undefine agents[a].write_data;
  undefine agents[a].w_sent;
  undefine agents[a].absorbed;
  agents[a].ack := false;
end;

procedure clear_snoop(a: Agent);
begin
  agents[a].ac.valid := false;
  undefine agents[a].ac.kind;
end;

procedure clear_snoop_response(a: Agent);
begin
  agents[a].cr.valid := false;
  undefine agents[a].cr.data_transfer;
  undefine agents[a].cr.pass_dirty;
  undefine agents[a].cr.data;
  undefine agents[a].cr.latest_at_answer;
end;

procedure clear_response(a: Agent);
begin
  agents[a].response.valid := false;
  undefine agents[a].response.is_read;
  undefine agents[a].response.is_shared;
  undefine agents[a].response.data;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle"
begin
  for a: Agent do
    agents[a].state := I;
    undefine agents[a].data;
    clear_agent_request(a);
    clear_snoop(a);
    clear_snoop_response(a);
    clear_response(a);
    presence[a] := false;
  end;
  unique := false;
  memory := 0;
  latest := 0;
  undefine chain;
  chain_length := 0;
  phase := H_LOOKUP;
  undefine line_data;
end;

-- ============================================================================
-- Agents
-- ============================================================================

ruleset a: Agent do

  -- New transactions
  ruleset op: Opcode; value: Value do
    rule "agent issues request"
      !agents[a].busy
      & (value = 0 | op = WRITE_UNIQUE)
      & ((op = READ_SHARED  & agents[a].state = I)
       | (op = READ_ONCE    & agents[a].state = I)
       | (op = READ_UNIQUE  & (agents[a].state = I | agents[a].state = SC))
       | (op = CLEAN_UNIQUE & (agents[a].state = SC | agents[a].state = SD))
       | (op = WRITE_BACK   & is_dirty(agents[a].state))
       | (op = WRITE_CLEAN  & is_dirty(agents[a].state))
       | (op = EVICT        & (agents[a].state = SC | agents[a].state = UC))
       | (op = WRITE_UNIQUE & agents[a].state = I))
    ==>
    begin
      agents[a].busy := true;
      agents[a].opcode := op;
      agents[a].place := OUTSIDE;
      agents[a].absorbed := false;
      agents[a].w_sent := !has_w_beats(op);

      switch op
      case WRITE_BACK:
        agents[a].write_data := agents[a].data;
        agents[a].state := I;
        undefine agents[a].data;
      case WRITE_CLEAN:
        agents[a].write_data := agents[a].data;
        agents[a].state := agents[a].state = UD ? UC : SC;
      case EVICT:
        agents[a].state := I;
        undefine agents[a].data;
      case WRITE_UNIQUE:
        agents[a].write_data := value;
      else
      end;
    end;
  end;

  -- Stores, never while a WriteClean of the line is in progress
  ruleset value: Value do
    rule "agent stores"
      is_unique(agents[a].state)
      & agents[a].data != value
      & !(agents[a].busy & agents[a].opcode = WRITE_CLEAN)
    ==>
    begin
      agents[a].state := UD;
      agents[a].data := value;
      latest := value;
    end;
  end;

  rule "agent drops clean line silently"
    (agents[a].state = SC | agents[a].state = UC) & !agents[a].busy
  ==>
  begin
    agents[a].state := I;
    undefine agents[a].data;
  end;

  rule "agent gives up unique silently"
    is_unique(agents[a].state)
  ==>
  begin
    agents[a].state := agents[a].state = UD ? SD : SC;
  end;

  -- AR and AW handshakes
  rule "port accepts AR"
    agents[a].busy & agents[a].place = OUTSIDE & !is_write(agents[a].opcode)
  ==>
  begin
    allocate(a);
  end;

  rule "port accepts AW into skid buffer"
    agents[a].busy & agents[a].place = OUTSIDE & is_write(agents[a].opcode)
  ==>
  begin
    agents[a].place := AW_SKID;
  end;

  rule "intake allocates AW"
    agents[a].busy & agents[a].place = AW_SKID
  ==>
  begin
    allocate(a);
  end;

  rule "agent sends W beats"
    agents[a].busy & !agents[a].w_sent & agents[a].place != OUTSIDE
  ==>
  begin
    agents[a].w_sent := true;
  end;

  -- Snoop answers
  ruleset data_transfer: boolean; pass_dirty: boolean; next: CacheState do
    rule "agent answers snoop"
      agents[a].ac.valid & !agents[a].cr.valid
      & !(INTEGRATION_RULE & agents[a].busy & is_copyback(agents[a].opcode)
          & agents[a].place = OUTSIDE)
      & answer_allowed(agents[a].state, agents[a].ac.kind,
                       agents[a].busy & is_copyback(agents[a].opcode),
                       data_transfer, pass_dirty, next)
    ==>
    var copyback: boolean;
        kind: SnoopKind;
        before: CacheState;
    begin
      copyback := agents[a].busy & is_copyback(agents[a].opcode);
      kind := agents[a].ac.kind;
      before := agents[a].state;
      agents[a].cr.valid := true;
      agents[a].cr.data_transfer := data_transfer;
      agents[a].cr.pass_dirty := pass_dirty;
      agents[a].cr.latest_at_answer := latest;
      if data_transfer then
        if copyback then
          agents[a].cr.data := agents[a].write_data;
        else
          agents[a].cr.data := agents[a].data;
        end;
      end;

      agents[a].state := next;
      if next = I then
        undefine agents[a].data;
      end;

      cover "snoop answered during own copyback" copyback;
      cover "line kept SharedDirty after ReadShared snoop"
        kind = SNP_READ_SHARED & next = SD;
      cover "dirty passed after ReadShared snoop"
        kind = SNP_READ_SHARED & pass_dirty;
      cover "ReadOnce snoop of a SharedDirty line"
        kind = SNP_READ_ONCE & before = SD;
      cover "ReadOnce snoop of a SharedClean line"
        kind = SNP_READ_ONCE & before = SC;

      clear_snoop(a);
    end;
  end;

  -- R and B
  rule "agent takes response"
    agents[a].response.valid
  ==>
  begin
    if !agents[a].busy | agents[a].ack then
      error "response without a transaction";
    end;
    if agents[a].response.is_read = is_write(agents[a].opcode) then
      error "response of the wrong channel";
    end;

    switch agents[a].opcode
    case READ_SHARED:
      assert agents[a].response.data = latest "ReadShared returned stale data";
      agents[a].data := agents[a].response.data;
      agents[a].state := agents[a].response.is_shared ? SC : UC;
      cover "ReadShared answered IsShared" agents[a].response.is_shared;
    case READ_UNIQUE:
      assert agents[a].response.data = latest "ReadUnique returned stale data";
      agents[a].data := agents[a].response.data;
      agents[a].state := UC;
    case CLEAN_UNIQUE:
      -- A line lost to an earlier snoop stays invalid.
      if agents[a].state = SC then
        agents[a].state := UC;
      elsif agents[a].state = SD then
        agents[a].state := UD;
      end;
    else
    end;

    agents[a].ack := true;
    clear_response(a);
  end;

end;

-- ============================================================================
-- Home agent
-- ============================================================================

rule "home looks up head"
  chain_length > 0 & phase = H_LOOKUP
==>
var r: Agent;
    o: Agent;
    op: Opcode;
    snoop: boolean;
    kind: SnoopKind;
begin
  r := chain[0];
  o := other(r);
  op := agents[r].opcode;

  switch op
  case READ_ONCE:
    snoop := presence[o] & (READ_ONCE_SNOOPS_SHARED | unique);
    kind := SNP_READ_ONCE;
  case READ_SHARED:
    snoop := presence[o];
    kind := SNP_READ_SHARED;
  case READ_UNIQUE, CLEAN_UNIQUE, WRITE_UNIQUE:
    snoop := presence[o];
    kind := SNP_CLEAN_INVALID;
  else
    snoop := false;
  end;

  if snoop then
    if agents[o].ac.valid | agents[o].cr.valid then
      error "snoop channel busy";
    end;
    agents[o].ac.valid := true;
    agents[o].ac.kind := kind;
    phase := H_SNOOP;
  else
    phase := H_DATA;
  end;
end;

rule "home takes unexpected snoop response"
  exists a: Agent do agents[a].cr.valid endexists & phase != H_SNOOP
==>
begin
  error "snoop response with no snoop outstanding";
end;

-- The snooped agent's own copyback is searched for when its CR arrives.
rule "home takes snoop response"
  phase = H_SNOOP
  & agents[other(chain[0])].cr.valid
  & (copyback_inside(other(chain[0])) -> agents[other(chain[0])].w_sent)
==>
var r: Agent;
    o: Agent;
begin
  r := chain[0];
  o := other(r);

  if agents[o].cr.pass_dirty then
    memory := agents[o].cr.data;
  end;

  if copyback_inside(o) then
    cover "copyback absorbed from AW skid buffer" agents[o].place = AW_SKID;
    cover "copyback absorbed from tracker" agents[o].place = TRACKER;
    memory := agents[o].write_data;
    agents[o].absorbed := true;
  end;

  if agents[o].cr.data_transfer then
    line_data := agents[o].cr.data;
  else
    line_data := memory;
  end;

  if returns_data(agents[r].opcode) then
    -- After a ReadOnce snoop the agent keeps the line and may write it back
    -- before the CR is taken, so the absorbed newer value is also correct.
    assert line_data = agents[o].cr.latest_at_answer | line_data = latest
      "snoop gave stale line data";
  end;

  clear_snoop_response(o);
  phase := H_DATA;
end;

rule "home responds"
  chain_length > 0 & phase = H_DATA & agents[chain[0]].w_sent
==>
var r: Agent;
    o: Agent;
    shared: boolean;
    update: boolean;
begin
  r := chain[0];
  o := other(r);
  shared := false;

  if agents[r].response.valid then
    error "response channel busy";
  end;

  if isundefined(line_data) then
    line_data := memory;
    if returns_data(agents[r].opcode) then
      assert line_data = latest "memory gave stale line data";
    end;
  end;

  -- A copyback whose agent lost its presence bit writes nothing.
  update := presence[r] | STALE_WRITE_UPDATES_DIRECTORY;

  switch agents[r].opcode
  case READ_SHARED:
    shared := presence[o];
    presence[r] := true;
    unique := !presence[o];
  case READ_UNIQUE, CLEAN_UNIQUE:
    presence[r] := true;
    presence[o] := false;
    unique := true;
  case WRITE_UNIQUE:
    memory := agents[r].write_data;
    latest := agents[r].write_data;
    presence[o] := false;
    unique := presence[r];
  case WRITE_BACK:
    if presence[r] & !agents[r].absorbed then
      memory := agents[r].write_data;
    end;
    if update then
      presence[r] := false;
      unique := false;
    end;
  case READ_ONCE:
  case WRITE_CLEAN:
    if presence[r] & !agents[r].absorbed then
      memory := agents[r].write_data;
    end;
  case EVICT:
    if update then
      presence[r] := false;
      unique := false;
    end;
  end;

  agents[r].response.valid := true;
  agents[r].response.is_read := !is_write(agents[r].opcode);
  agents[r].response.is_shared := shared;
  if returns_data(agents[r].opcode) then
    agents[r].response.data := line_data;
  end;
  undefine line_data;
  phase := H_ACK;
end;

rule "home takes unexpected acknowledge"
  exists a: Agent do
    agents[a].ack & !(phase = H_ACK & chain_length > 0 & chain[0] = a)
  endexists
==>
begin
  error "RACK or WACK with no response outstanding";
end;

rule "home retires head on RACK or WACK"
  chain_length > 0 & phase = H_ACK & agents[chain[0]].ack
==>
var r: Agent;
begin
  r := chain[0];
  cover "WriteBack ahead of other agent's request"
    agents[r].opcode = WRITE_BACK & chain_length = 2;
  clear_agent_request(r);
  if chain_length = 2 then
    chain[0] := chain[1];
  end;
  undefine chain[chain_length - 1];
  chain_length := chain_length - 1;
  phase := H_LOOKUP;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one unique copy"
  !(is_unique(agents[CL].state) & is_unique(agents[FB].state));

invariant "no unique copy beside another copy"
  forall a: Agent do
    is_unique(agents[a].state) -> agents[other(a)].state = I
  endforall;

invariant "at most one dirty copy"
  !(is_dirty(agents[CL].state) & is_dirty(agents[FB].state));

invariant "cached copies hold the latest value"
  forall a: Agent do
    agents[a].state != I -> agents[a].data = latest
  endforall;

invariant "directory includes every cached copy"
  forall a: Agent do
    (agents[a].state != I -> presence[a])
    & (is_unique(agents[a].state) -> unique & !presence[other(a)])
  endforall
  & (unique -> !(presence[CL] & presence[FB]));

invariant "memory is current when no agent holds dirty data"
  (forall a: Agent do
     !is_dirty(agents[a].state)
     & !(agents[a].busy & is_copyback(agents[a].opcode))
     & !agents[a].cr.valid
   endforall
   & phase != H_DATA)
  -> memory = latest;

cover "snoop waits for a copyback outside the block"
  exists a: Agent do
    agents[a].ac.valid & agents[a].busy & is_copyback(agents[a].opcode)
    & agents[a].place = OUTSIDE
  endexists;

cover "SharedClean beside SharedDirty"
  exists a: Agent do
    agents[a].state = SD & agents[other(a)].state = SC
  endexists;

liveness "every transaction completes"
  forall a: Agent do !agents[a].busy endforall;
