-- ============================================================================
-- ha_pipeline.m  Tracker and directory bank, cycle by cycle
-- ============================================================================

const
  -- A retiring entry wakes a successor allocated in its own retiring cycle.
  -- Set to false to see that successor wait for ever.
  WAKE_ALLOCATED_SUCCESSOR: true;

  -- An eviction entry stays out of its line's chain, and later requests to
  -- the victim line are held by the eviction-slot replay alone. Set to true
  -- to make the eviction the chain's tail, which lets a request behind it
  -- overtake an older request that is replaying.
  EVICTION_JOINS_CHAIN: false;

  GENERAL_ENTRIES: 2;
  EVICT_RESERVE: 1;
  ENTRIES: GENERAL_ENTRIES + EVICT_RESERVE;
  LINES: 3;
  WAYS: 2;

type
  Entry: 0..ENTRIES - 1;
  EntryOrNone: 0..ENTRIES;
  Line: 0..LINES - 1;
  Way: 0..WAYS - 1;
  Agent: 0..1;
  Kind: enum {READ, WRITE_BACK, EVICTION};
  Status: enum {WAITING, READY, IN_PIPE, REPLAY, DECIDED, EVICT_WAIT};

  DirectoryWay: record
    valid: boolean;
    tag: Line;
    present: array [Agent] of boolean;
  end;

  Row: array [Way] of DirectoryWay;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    kind: Kind;
    agent: Agent;
    status: Status;
    waits_on: Entry;
    is_tail: boolean;
    older: array [Entry] of boolean;   -- checking only, per-line order
  end;

  EvictionSlot: record
    busy: boolean;
    allocated: boolean;
    line: Line;
    present: array [Agent] of boolean;
  end;

var
  entries: array [Entry] of TrackerEntry;

  -- bank pipeline
  stage2: EntryOrNone;
  stage3: EntryOrNone;
  row3: Row;
  macro: Row;
  pending_valid: boolean;
  pending: Row;
  history: array [1..3] of boolean;
  victim_pointer: Way;
  slot: EvictionSlot;

  -- checking only
  directory: Row;
  held: array [Agent] of array [Line] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_way(var way: DirectoryWay);
begin
  way.valid := false;
  undefine way.tag;
  for a: Agent do
    way.present[a] := false;
  end;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].valid := false;
  undefine entries[e].line;
  undefine entries[e].kind;
  undefine entries[e].agent;
  undefine entries[e].status;
  undefine entries[e].waits_on;
  undefine entries[e].is_tail;
  for f: Entry do
    entries[f].older[e] := false;
  end;
  for f: Entry do
    entries[e].older[f] := false;
  end;
end;

procedure clear_slot();
begin
  slot.busy := false;
  slot.allocated := false;
  undefine slot.line;
  undefine slot.present;
end;

function bank_can_take(): boolean;
var count: 0..3;
begin
  count := 0;
  for i: 1..3 do
    if history[i] then
      count := count + 1;
    end;
  end;
  return count < 2;
end;

function outstanding(a: Agent; x: Line): boolean;
begin
  return exists e: Entry do
    entries[e].valid & entries[e].kind != EVICTION
    & entries[e].agent = a & entries[e].line = x
  endexists;
end;

function eviction_pending(): boolean;
begin
  return slot.busy & !slot.allocated;
end;

function ready_exists(): boolean;
begin
  return exists f: Entry do
    entries[f].valid & entries[f].status = READY
  endexists;
end;

function tail_of(x: Line): EntryOrNone;
begin
  for e: Entry do
    if entries[e].valid & entries[e].line = x & entries[e].is_tail then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for e: Entry do
    clear_entry(e);
  end;
  stage2 := ENTRIES;
  stage3 := ENTRIES;
  undefine row3;
  for w: Way do
    clear_way(macro[w]);
    clear_way(directory[w]);
  end;
  pending_valid := false;
  undefine pending;
  for i: 1..3 do
    history[i] := false;
  end;
  victim_pointer := 0;
  clear_slot();
  for a: Agent do
    for x: Line do
      held[a][x] := false;
    end;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Each firing is one clock edge. The parameters are the cycle's inputs: the
-- entry whose last handshake completes and the request offered at the ports.
-- The intake takes the lowest-numbered ready entry.
ruleset retiring: EntryOrNone;
        arrive: boolean; agent: Agent; kind: Kind; line: Line do
rule "clock"
  (retiring = ENTRIES
   | (entries[retiring].valid & entries[retiring].status = DECIDED))
  & (arrive -> kind != EVICTION
               & !outstanding(agent, line)
               & (kind = READ -> !held[agent][line])
               & (kind = WRITE_BACK -> held[agent][line]))
  & (!arrive -> agent = 0 & kind = READ & line = 0)
  & (arrive -> !eviction_pending() & !ready_exists() & bank_can_take()
               & exists f: Entry do
                   f < GENERAL_ENTRIES & !entries[f].valid
                 endexists)
==>
var snapshot: array [Entry] of boolean;
    wake: EntryOrNone;
    new_row: Row;
    formed: boolean;
    decided_replay: boolean;
    hit: boolean;
    hit_way: Way;
    free: boolean;
    free_way: Way;
    victim: Way;
    x: Line;
    a: Agent;
    e: Entry;
    chosen: EntryOrNone;
    lookup: boolean;
    tail: EntryOrNone;
    read_row: Row;
    write_now: boolean;
    evicting: boolean;
    pick: EntryOrNone;
    general_free: EntryOrNone;
    reserve_free: EntryOrNone;
begin
  -- Registered free vector
  for f: Entry do
    snapshot[f] := entries[f].valid;
  end;

  -- Intake choice and hazard check see the entries as at the cycle start
  evicting := eviction_pending();
  tail := tail_of(line);
  pick := ENTRIES;
  if !evicting & bank_can_take() then
    for f: Entry do
      if pick = ENTRIES & entries[f].valid & entries[f].status = READY then
        pick := f;
      end;
    end;
  end;

  -- Retirement
  wake := ENTRIES;
  if retiring != ENTRIES then
    e := retiring;
    x := entries[e].line;
    assert forall f: Entry do !entries[e].older[f] endforall
      "request completes ahead of an older request to its line";

    switch entries[e].kind
    case READ:
      held[entries[e].agent][x] := true;
    case EVICTION:
      for b: Agent do
        if slot.present[b] then
          held[b][x] := false;
        end;
      end;
      clear_slot();
    else
    end;

    for f: Entry do
      if entries[f].valid & entries[f].status = WAITING
         & entries[f].waits_on = e then
        wake := f;
      end;
    end;
    if wake != ENTRIES then
      entries[wake].status := READY;
      undefine entries[wake].waits_on;
    end;

    clear_entry(e);
  end;

  -- Replays leave once the eviction slot is free
  if !slot.busy then
    for f: Entry do
      if entries[f].valid & entries[f].status = REPLAY then
        entries[f].status := READY;
      end;
    end;
  end;

  -- Eviction waits only for decided entries of its line
  for f: Entry do
    if entries[f].valid & entries[f].status = EVICT_WAIT then
      if !(exists g: Entry do
             entries[g].valid & g != retiring & entries[g].kind != EVICTION
             & entries[g].line = entries[f].line
             & entries[g].status = DECIDED
           endexists) then
        entries[f].status := DECIDED;
      end;
    end;
  end;

  -- E3 compare and new row
  formed := false;
  if stage3 != ENTRIES then
    e := stage3;
    x := entries[e].line;
    a := entries[e].agent;
    assert row3 = directory "lookup compares against a stale row";
    new_row := row3;
    decided_replay := false;

    hit := false;
    free := false;
    for w: Way do
      if new_row[w].valid & new_row[w].tag = x then
        hit := true;
        hit_way := w;
      end;
    end;
    for w: Way do
      if !new_row[w].valid & !free then
        free := true;
        free_way := w;
      end;
    end;

    if slot.busy & slot.line = x then
      decided_replay := true;
    elsif entries[e].kind = READ then
      if hit then
        new_row[hit_way].present[a] := true;
      elsif free then
        new_row[free_way].valid := true;
        new_row[free_way].tag := x;
        new_row[free_way].present[a] := true;
      elsif slot.busy then
        decided_replay := true;
      else
        victim := victim_pointer;
        slot.busy := true;
        slot.allocated := false;
        slot.line := new_row[victim].tag;
        slot.present := new_row[victim].present;
        clear_way(new_row[victim]);
        new_row[victim].valid := true;
        new_row[victim].tag := x;
        new_row[victim].present[a] := true;
        victim_pointer := (victim_pointer + 1) % WAYS;
      end;
    else
      if hit then
        new_row[hit_way].present[a] := false;
        if !new_row[hit_way].present[1 - a] then
          clear_way(new_row[hit_way]);
        end;
      end;
    end;

    entries[e].status := decided_replay ? REPLAY : DECIDED;
    directory := new_row;
    formed := true;
  end;

  -- E2 read, bypassed from the row one stage ahead or the pending write
  if stage2 != ENTRIES then
    if formed then
      cover "row taken from the stage ahead" true;
      read_row := new_row;
    elsif pending_valid then
      cover "row taken from the pending-write register" true;
      read_row := pending;
    else
      read_row := macro;
    end;
    row3 := read_row;
    write_now := false;
  else
    undefine row3;
    write_now := pending_valid;
  end;

  -- Posted write on an edge without a read
  if write_now then
    macro := pending;
    pending_valid := false;
    undefine pending;
  end;
  if formed then
    pending := new_row;
    pending_valid := true;
  end;

  stage3 := stage2;
  stage2 := ENTRIES;

  -- E1 intake, hazard check and allocation
  lookup := false;
  general_free := ENTRIES;
  reserve_free := ENTRIES;
  for f: Entry do
    if !snapshot[f] then
      if f < GENERAL_ENTRIES then
        if general_free = ENTRIES then
          general_free := f;
        end;
      elsif reserve_free = ENTRIES then
        reserve_free := f;
      end;
    end;
  end;

  if evicting then
    if reserve_free = ENTRIES then
      error "eviction finds no tracker entry";
    end;
    e := reserve_free;
    entries[e].valid := true;
    entries[e].line := slot.line;
    entries[e].kind := EVICTION;
    entries[e].status := EVICT_WAIT;
    entries[e].is_tail := false;
    if EVICTION_JOINS_CHAIN then
      for f: Entry do
        if entries[f].valid & entries[f].line = slot.line
           & entries[f].is_tail then
          entries[f].is_tail := false;
        end;
      end;
      entries[e].is_tail := true;
    end;
    slot.allocated := true;

  elsif pick != ENTRIES then
    entries[pick].status := IN_PIPE;
    stage2 := pick;
    lookup := true;

  elsif arrive then
    e := general_free;
    entries[e].valid := true;
    entries[e].line := line;
    entries[e].kind := kind;
    entries[e].agent := agent;
    entries[e].is_tail := true;
    for f: Entry do
      entries[e].older[f] := snapshot[f] & entries[f].valid
                             & entries[f].kind != EVICTION
                             & entries[f].line = line;
    end;
    if kind = WRITE_BACK then
      held[agent][line] := false;
    end;

    if tail = ENTRIES then
      entries[e].status := IN_PIPE;
      stage2 := e;
      lookup := true;
    else
      if tail != retiring then
        entries[tail].is_tail := false;
      end;
      if tail = retiring & WAKE_ALLOCATED_SUCCESSOR then
        cover "successor allocated in the retiring cycle" true;
        entries[e].status := READY;
      else
        entries[e].status := WAITING;
        entries[e].waits_on := tail;
      end;
    end;
  end;

  -- Two lookups in any four cycles
  history[3] := history[2];
  history[2] := history[1];
  history[1] := lookup;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "held line has a directory entry"
  forall b: Agent do forall x: Line do
    held[b][x] ->
      (exists w: Way do
         directory[w].valid & directory[w].tag = x & directory[w].present[b]
       endexists)
      | (slot.busy & slot.line = x & slot.present[b])
  endforall endforall;

invariant "one directory way per line"
  forall v: Way do forall w: Way do
    (v != w & directory[v].valid & directory[w].valid)
    -> directory[v].tag != directory[w].tag
  endforall endforall;

invariant "one eviction per line in flight"
  slot.busy -> !(exists w: Way do
                   directory[w].valid & directory[w].tag = slot.line
                 endexists);

cover "victim chosen" slot.busy;
cover "lookups at distance one" stage2 != ENTRIES & stage3 != ENTRIES;
cover "three entries on one line"
  exists x: Line do
    (exists e: Entry do entries[e].valid & entries[e].line = x
                        & entries[e].kind = EVICTION endexists)
    & (forall a: Agent do outstanding(a, x) endforall)
  endexists;

liveness "tracker drains"
  forall e: Entry do !entries[e].valid endforall;
