-- ============================================================================
-- ha_aw_order.m  Cluster AW skid buffer, AXI ID order and held snoops
-- ============================================================================

const
  -- The skid slot behind a write held by the ID rule passes it whenever its
  -- own ID is free. Set to false for the earlier rule, which also needs the
  -- two writes in different lines, so that a free write in the held write's
  -- line stops AW.
  AW_PASS_ANY_LINE: true;

  -- An agent places a WriteBack or WriteClean on AW only while at most one
  -- of its outstanding writes has the ID of an older outstanding write. Set
  -- to false to let two held writes fill both slots ahead of the copyback.
  COPYBACK_ISSUE_RULE: true;

  WRITES: 4;
  READS: 2;
  LINES: 2;
  IDS: 2;

type
  Write: scalarset(WRITES);
  Read: scalarset(READS);
  Line: scalarset(LINES);
  Id: scalarset(IDS);
  Count: 0..WRITES;
  Position: 0..WRITES + READS;
  WriteKind: enum {WRITE_UNIQUE, WRITE_NO_SNOOP, WRITE_CLEAN};
  WritePlace: enum {W_FREE, W_WIRE, W_SKID, W_TRACKER, W_RESPONDED};
  ReadState: enum {R_FREE, R_TRACKER, R_SNOOP};
  RequestKind: enum {FROM_CLUSTER_AW, FROM_FABRIC_AR};

  ClusterWrite: record
    place: WritePlace;
    kind: WriteKind;
    line: Line;
    id: Id;
  end;

  FabricRead: record
    state: ReadState;
    line: Line;
  end;

  -- tracker entry, in allocation order
  Request: record
    kind: RequestKind;
    write: Write;
    read: Read;
  end;

var
  writes: array [Write] of ClusterWrite;
  reads: array [Read] of FabricRead;

  -- cluster writes in AW order, from AWVALID to the B handshake
  issued: array [Count] of Write;
  issued_count: Count;

  tracker: array [Position] of Request;
  tracker_count: Position;

  id_busy: array [Id] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function coherent(kind: WriteKind): boolean;
begin
  return kind != WRITE_NO_SNOOP;
end;

function age(w: Write): Count;
begin
  for n: Count do
    if n < issued_count & issued[n] = w then
      return n;
    end;
  end;
  error "write not in AW order";
end;

function older(v: Write; w: Write): boolean;
begin
  return age(v) < age(w);
end;

-- the agent's view: an older write of the same ID has not had its B
function repeats_id(w: Write): boolean;
begin
  return exists v: Write do
    v != w & writes[v].place != W_FREE & writes[v].id = writes[w].id & older(v, w)
  endexists;
end;

function repeat_count(): Count;
var count: Count;
begin
  count := 0;
  for w: Write do
    if writes[w].place != W_FREE & repeats_id(w) then
      count := count + 1;
    end;
  end;
  return count;
end;

function skid_count(): Count;
var count: Count;
begin
  count := 0;
  for w: Write do
    if writes[w].place = W_SKID then
      count := count + 1;
    end;
  end;
  return count;
end;

-- slot holding the older of the two skid writes
function skid_head(w: Write): boolean;
begin
  return writes[w].place = W_SKID
       & !exists v: Write do writes[v].place = W_SKID & older(v, w) endexists;
end;

function wire_head(w: Write): boolean;
begin
  return writes[w].place = W_WIRE
       & !exists v: Write do writes[v].place = W_WIRE & older(v, w) endexists;
end;

function request_line(request: Request): Line;
begin
  if request.kind = FROM_CLUSTER_AW then
    return writes[request.write].line;
  else
    return reads[request.read].line;
  end;
end;

function write_position(w: Write): Position;
begin
  for n: Position do
    if n < tracker_count & tracker[n].kind = FROM_CLUSTER_AW & tracker[n].write = w then
      return n;
    end;
  end;
  error "write not in the tracker";
end;

function read_position(r: Read): Position;
begin
  for n: Position do
    if n < tracker_count & tracker[n].kind = FROM_FABRIC_AR & tracker[n].read = r then
      return n;
    end;
  end;
  error "read not in the tracker";
end;

-- nothing older in the tracker on the same line
function line_head(position: Position): boolean;
var line: Line;
begin
  line := request_line(tracker[position]);
  for n: Position do
    if n < position & request_line(tracker[n]) = line then
      return false;
    end;
  end;
  return true;
end;

procedure allocate(request: Request);
begin
  assert tracker_count < WRITES + READS "tracker overflow";
  tracker[tracker_count] := request;
  tracker_count := tracker_count + 1;
end;

procedure retire(position: Position);
begin
  for n: Position do
    if n >= position & n + 1 < tracker_count then
      tracker[n] := tracker[n + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

procedure pop_skid(w: Write);
var request: Request;
begin
  -- AXI: a write enters only after every older write of its ID has its B
  assert !repeats_id(w) "write enters ahead of an older write of its ID";
  id_busy[writes[w].id] := true;
  writes[w].place := W_TRACKER;
  request.kind := FROM_CLUSTER_AW;
  request.write := w;
  undefine request.read;
  allocate(request);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle"
begin
  for w: Write do
    writes[w].place := W_FREE;
    undefine writes[w].kind;
    undefine writes[w].line;
    undefine writes[w].id;
  end;
  for r: Read do
    reads[r].state := R_FREE;
    undefine reads[r].line;
  end;
  undefine issued;
  issued_count := 0;
  undefine tracker;
  tracker_count := 0;
  for i: Id do
    id_busy[i] := false;
  end;
end;

-- ============================================================================
-- Cluster
-- ============================================================================

ruleset w: Write; kind: WriteKind; line: Line; id: Id do
  rule "cluster places write on AW"
    writes[w].place = W_FREE
    & !(coherent(kind)
        & exists v: Write do
            writes[v].place != W_FREE & coherent(writes[v].kind) & writes[v].line = line
          endexists)
    & !(COPYBACK_ISSUE_RULE & kind = WRITE_CLEAN & repeat_count() > 1)
  ==>
  begin
    writes[w].place := W_WIRE;
    writes[w].kind := kind;
    writes[w].line := line;
    writes[w].id := id;
    issued[issued_count] := w;
    issued_count := issued_count + 1;
  end;
end;

-- Integration rule: the snoop response for a line waits while the cluster's
-- WriteClean of that line is on AW and not yet accepted.
ruleset r: Read do
  rule "cluster answers snoop"
    reads[r].state = R_SNOOP
    & !exists w: Write do
        writes[w].place = W_WIRE & writes[w].kind = WRITE_CLEAN & writes[w].line = reads[r].line
      endexists
  ==>
  begin
    cover "snoop answered with a WriteClean of its line in the skid buffer"
      exists w: Write do
        writes[w].place = W_SKID & writes[w].kind = WRITE_CLEAN & writes[w].line = reads[r].line
      endexists;
    retire(read_position(r));
    reads[r].state := R_FREE;
    undefine reads[r].line;
  end;
end;

ruleset w: Write do
  rule "cluster takes B"
    writes[w].place = W_RESPONDED
  ==>
  var position: Count;
  begin
    retire(write_position(w));
    id_busy[writes[w].id] := false;
    position := age(w);
    for n: Count do
      if n >= position & n + 1 < issued_count then
        issued[n] := issued[n + 1];
      end;
    end;
    issued_count := issued_count - 1;
    undefine issued[issued_count];
    writes[w].place := W_FREE;
    undefine writes[w].kind;
    undefine writes[w].line;
    undefine writes[w].id;
  end;
end;

-- ============================================================================
-- Fabric
-- ============================================================================

-- every fabric read snoops the cluster, one read per line at a time
ruleset r: Read; line: Line do
  rule "fabric read enters the tracker"
    reads[r].state = R_FREE
    & !exists q: Read do reads[q].state != R_FREE & reads[q].line = line endexists
  ==>
  var request: Request;
  begin
    reads[r].state := R_TRACKER;
    reads[r].line := line;
    request.kind := FROM_FABRIC_AR;
    request.read := r;
    undefine request.write;
    allocate(request);
  end;
end;

-- ============================================================================
-- Cluster AW port
-- ============================================================================

ruleset w: Write do
  rule "port accepts AW into a skid slot"
    wire_head(w) & skid_count() < 2
  ==>
  begin
    writes[w].place := W_SKID;
  end;

  rule "skid head enters the tracker"
    skid_head(w) & !id_busy[writes[w].id]
  ==>
  begin
    pop_skid(w);
  end;
end;

ruleset head: Write; w: Write do
  rule "skid slot passes a held head"
    skid_head(head) & id_busy[writes[head].id]
    & writes[w].place = W_SKID & w != head & !id_busy[writes[w].id]
    & (AW_PASS_ANY_LINE | writes[w].line != writes[head].line)
  ==>
  begin
    cover "write passes a held write of its own line"
      writes[w].line = writes[head].line;
    cover "WriteClean passes a held write"
      writes[w].kind = WRITE_CLEAN;
    pop_skid(w);
  end;
end;

-- ============================================================================
-- Tracker and the cluster's snoop port
-- ============================================================================

-- one snoop at a time on the cluster's AC channel
ruleset r: Read do
  rule "home snoops the cluster"
    reads[r].state = R_TRACKER & line_head(read_position(r))
    & !exists q: Read do reads[q].state = R_SNOOP endexists
  ==>
  begin
    reads[r].state := R_SNOOP;
  end;
end;

ruleset w: Write do
  rule "home answers write on B"
    writes[w].place = W_TRACKER & line_head(write_position(w))
  ==>
  begin
    writes[w].place := W_RESPONDED;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most two writes in the skid slots"
  skid_count() <= 2;

invariant "a busy ID has exactly one write in the tracker"
  forall i: Id do
    id_busy[i] = exists w: Write do
                   (writes[w].place = W_TRACKER | writes[w].place = W_RESPONDED)
                   & writes[w].id = i
                 endexists
  endforall;

cover "both skid slots held by the ID rule"
  exists v: Write do exists w: Write do
    v != w & writes[v].place = W_SKID & writes[w].place = W_SKID
    & id_busy[writes[v].id] & id_busy[writes[w].id]
  endexists endexists;

cover "WriteClean on AW while its line's snoop waits and a held write is in a slot"
  exists w: Write do exists r: Read do exists h: Write do
    writes[w].place = W_WIRE & writes[w].kind = WRITE_CLEAN
    & reads[r].state = R_SNOOP & reads[r].line = writes[w].line
    & writes[h].place = W_SKID & id_busy[writes[h].id]
  endexists endexists endexists;

liveness "every request completes"
  forall w: Write do writes[w].place = W_FREE endforall
  & forall r: Read do reads[r].state = R_FREE endforall;
