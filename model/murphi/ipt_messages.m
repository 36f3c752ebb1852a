-- Update protocol, message level

const
  PORTS: 2;
  KEYS: 2;
  ENTRIES: 2;
  TRACKER: 1;

  -- Protocol options. The checked configuration sets all three to true.
  -- The make target also runs each one set to false and expects an error.
  FILL_FILTER: true;
  EPOCH_DRAIN: true;
  DRAIN_AT_FILL: true;

type
  Port: 0..PORTS-1;
  Key: 0..KEYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..TRACKER-1;
  Rank: 0..TRACKER-1;
  Epoch: 0..1;
  Count: 0..PORTS*TRACKER;

  Head: record
    valid: boolean;
    first: Entry;
  end;

  Row: record
    valid: boolean;
    key: Key;
    next: Entry;
    last: boolean;
  end;

  ProbeStage: enum { PROBE_IDLE, PROBE_QUEUED, PROBE_WALK, PROBE_NETWORK };

  Probe: record
    stage: ProbeStage;
    key: Key;
    at: Entry;
    epoch: Epoch;
    counted: boolean;
    found: boolean;
    block: Entry;
  end;

  TrackerEntry: record
    busy: boolean;
    key: Key;
    rank: Rank;
    allowed: array [Entry] of boolean;
    may_miss: boolean;
  end;

  VictimEntry: record
    valid: boolean;
    block: Entry;
  end;

  Filter: record
    armed: boolean;
    key: Key;
  end;

  Request: enum { REQ_NONE, REQ_INVALIDATE, REQ_RELEASE };
  Acknowledge: enum { ACK_NONE, ACK_INVALIDATE, ACK_RELEASE };

  EngineState: enum { ENGINE_IDLE, ENGINE_INVALIDATE, ENGINE_UNLINK, ENGINE_DRAIN,
                      ENGINE_FREE, ENGINE_RELEASE, ENGINE_ENTRY, ENGINE_HEAD };

  Engine: record
    state: EngineState;
    key: Key;
    entry: Entry;
    acked: array [Port] of boolean;
  end;

var
  head: Head;
  table: array [Entry] of Row;
  probe: array [Port] of array [Slot] of Probe;
  tracker: array [Port] of array [Slot] of TrackerEntry;
  victim: array [Port] of array [Key] of VictimEntry;
  filter: array [Port] of Filter;
  request: array [Port] of Request;
  acknowledge: array [Port] of Acknowledge;
  engine: Engine;
  epoch: Epoch;
  inflight: array [Epoch] of Count;

-- Table queries

function Owner(key: Key): Port;
begin
  return key % PORTS;
end;

function MappedTo(key: Key; entry: Entry): boolean;
var at: Entry;
begin
  if !head.valid then
    return false;
  endif;
  at := head.first;
  for hop: 1..ENTRIES do
    if table[at].key = key then
      return at = entry;
    endif;
    if table[at].last then
      return false;
    endif;
    at := table[at].next;
  endfor;
  return false;
end;

function Visible(port: Port; key: Key; entry: Entry): boolean;
begin
  return Owner(key) = port & MappedTo(key, entry);
end;

function Mapped(key: Key): boolean;
begin
  return exists entry: Entry do MappedTo(key, entry) endexists;
end;

function ChainLength(): 0..ENTRIES;
var at: Entry;
var length: 0..ENTRIES;
begin
  if !head.valid then
    return 0;
  endif;
  at := head.first;
  length := 0;
  for hop: 1..ENTRIES do
    length := length + 1;
    if table[at].last then
      return length;
    endif;
    at := table[at].next;
  endfor;
  return length;
end;

function OlderMiss(port: Port; slot: Slot): boolean;
begin
  return exists other: Slot do
    other != slot & tracker[port][other].busy
    & tracker[port][other].key = tracker[port][slot].key
    & tracker[port][other].rank < tracker[port][slot].rank
  endexists;
end;

function BusyCount(port: Port): 0..TRACKER;
var count: 0..TRACKER;
begin
  count := 0;
  for slot: Slot do
    if tracker[port][slot].busy then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Counted(e: Epoch): Count;
var count: Count;
begin
  count := 0;
  for port: Port do
    for slot: Slot do
      if probe[port][slot].stage != PROBE_IDLE & probe[port][slot].stage != PROBE_QUEUED then
        if probe[port][slot].counted then
          if probe[port][slot].epoch = e then
            count := count + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

function FilteredResponse(): boolean;
begin
  for port: Port do
    for slot: Slot do
      if probe[port][slot].stage = PROBE_NETWORK & filter[port].armed then
        if probe[port][slot].found then
          if filter[port].key = probe[port][slot].key then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function Quiet(): boolean;
begin
  return engine.state = ENGINE_IDLE
    & forall port: Port do forall slot: Slot do !tracker[port][slot].busy endforall endforall;
end;

-- Idle records

procedure ClearProbe(port: Port; slot: Slot);
begin
  probe[port][slot].stage := PROBE_IDLE;
  undefine probe[port][slot].key;
  undefine probe[port][slot].at;
  undefine probe[port][slot].epoch;
  undefine probe[port][slot].counted;
  undefine probe[port][slot].found;
  undefine probe[port][slot].block;
end;

procedure ClearTracker(port: Port; slot: Slot);
begin
  tracker[port][slot].busy := false;
  undefine tracker[port][slot].key;
  undefine tracker[port][slot].rank;
  undefine tracker[port][slot].allowed;
  undefine tracker[port][slot].may_miss;
end;

procedure ClearRow(entry: Entry);
begin
  table[entry].valid := false;
  undefine table[entry].key;
  undefine table[entry].next;
  undefine table[entry].last;
end;

procedure Retire(port: Port; slot: Slot);
begin
  if probe[port][slot].counted then
    inflight[probe[port][slot].epoch] := inflight[probe[port][slot].epoch] - 1;
    probe[port][slot].counted := false;
  endif;
end;

procedure EngineIdle();
begin
  engine.state := ENGINE_IDLE;
  undefine engine.key;
  undefine engine.entry;
  undefine engine.acked;
end;

procedure SendAll(message: Request);
begin
  for port: Port do
    if request[port] != REQ_NONE then
      error "request channel to a port already holds a message";
    endif;
    request[port] := message;
    engine.acked[port] := false;
  endfor;
end;

startstate
begin
  head.valid := false;
  undefine head.first;
  for entry: Entry do
    ClearRow(entry);
  endfor;
  for port: Port do
    for slot: Slot do
      ClearProbe(port, slot);
      ClearTracker(port, slot);
    endfor;
    for key: Key do
      victim[port][key].valid := false;
      undefine victim[port][key].block;
    endfor;
    filter[port].armed := false;
    undefine filter[port].key;
    request[port] := REQ_NONE;
    acknowledge[port] := ACK_NONE;
  endfor;
  EngineIdle();
  epoch := 0;
  inflight[0] := 0;
  inflight[1] := 0;
end;

-- Port accepts a lookup that misses its victim cache

ruleset port: Port; key: Key; slot: Slot do
  rule "lookup miss"
    !victim[port][key].valid & !tracker[port][slot].busy
    & forall lower: Slot do lower < slot -> tracker[port][lower].busy endforall
  ==>
  begin
    tracker[port][slot].busy := true;
    tracker[port][slot].key := key;
    tracker[port][slot].rank := BusyCount(port) - 1;
    for entry: Entry do
      tracker[port][slot].allowed[entry] := Visible(port, key, entry);
    endfor;
    tracker[port][slot].may_miss := !(exists entry: Entry do Visible(port, key, entry) endexists);
    if probe[port][slot].stage != PROBE_IDLE then
      error "lookup sent for a slot whose probe is still live";
    endif;
    probe[port][slot].stage := PROBE_QUEUED;
    probe[port][slot].key := key;
  end;
endruleset;

-- Probe reads the anchor

ruleset port: Port; slot: Slot do
  rule "anchor read"
    probe[port][slot].stage = PROBE_QUEUED
  ==>
  begin
    probe[port][slot].epoch := epoch;
    probe[port][slot].counted := true;
    inflight[epoch] := inflight[epoch] + 1;
    if head.valid then
      probe[port][slot].stage := PROBE_WALK;
      probe[port][slot].at := head.first;
    else
      probe[port][slot].stage := PROBE_NETWORK;
      probe[port][slot].found := false;
    endif;
  end;
endruleset;

-- Probe reads one inverted entry

ruleset port: Port; slot: Slot do
  rule "entry read"
    probe[port][slot].stage = PROBE_WALK
  ==>
  var at: Entry;
  begin
    at := probe[port][slot].at;
    if !table[at].valid then
      error "probe reads a freed entry";
    endif;
    if table[at].key = probe[port][slot].key & Owner(table[at].key) = port then
      probe[port][slot].stage := PROBE_NETWORK;
      probe[port][slot].found := true;
      probe[port][slot].block := at;
      undefine probe[port][slot].at;
    elsif table[at].last then
      probe[port][slot].stage := PROBE_NETWORK;
      probe[port][slot].found := false;
      undefine probe[port][slot].at;
    else
      probe[port][slot].at := table[at].next;
    endif;
    if probe[port][slot].stage = PROBE_NETWORK & !DRAIN_AT_FILL then
      Retire(port, slot);
    endif;
  end;
endruleset;

-- Port takes a response and makes its fill decision

ruleset port: Port; slot: Slot do
  rule "response"
    probe[port][slot].stage = PROBE_NETWORK
  ==>
  var key: Key;
  var fill: boolean;
  begin
    if !tracker[port][slot].busy then
      error "response for an idle tracker entry";
    endif;
    key := tracker[port][slot].key;
    if probe[port][slot].found then
      if !tracker[port][slot].allowed[probe[port][slot].block] then
        error "lookup returns a block its key did not map to during the lookup";
      endif;
      fill := !victim[port][key].valid & !OlderMiss(port, slot);
      if FILL_FILTER & filter[port].armed then
        if filter[port].key = key then
          fill := false;
        endif;
      endif;
      if fill then
        victim[port][key].valid := true;
        victim[port][key].block := probe[port][slot].block;
      endif;
    else
      if !tracker[port][slot].may_miss then
        error "lookup misses a key that stayed mapped during the lookup";
      endif;
    endif;
    Retire(port, slot);
    for other: Slot do
      if other != slot & tracker[port][other].busy then
        if tracker[port][other].rank > tracker[port][slot].rank then
          tracker[port][other].rank := tracker[port][other].rank - 1;
        endif;
      endif;
    endfor;
    ClearTracker(port, slot);
    ClearProbe(port, slot);
  end;
endruleset;

-- Port takes an invalidation or a release

ruleset port: Port do
  rule "port request"
    request[port] != REQ_NONE
  ==>
  begin
    if acknowledge[port] != ACK_NONE then
      error "acknowledge channel to the engine already holds a message";
    endif;
    switch request[port]
    case REQ_INVALIDATE:
      if filter[port].armed then
        error "invalidation while the fill filter is armed";
      endif;
      victim[port][engine.key].valid := false;
      undefine victim[port][engine.key].block;
      filter[port].armed := true;
      filter[port].key := engine.key;
      acknowledge[port] := ACK_INVALIDATE;
    case REQ_RELEASE:
      if !filter[port].armed then
        error "release of a fill filter that is not armed";
      endif;
      filter[port].armed := false;
      undefine filter[port].key;
      acknowledge[port] := ACK_RELEASE;
    endswitch;
    request[port] := REQ_NONE;
  end;
endruleset;

-- Engine takes an acknowledge

ruleset port: Port do
  rule "engine acknowledge"
    acknowledge[port] != ACK_NONE
  ==>
  begin
    switch acknowledge[port]
    case ACK_INVALIDATE:
      if engine.state != ENGINE_INVALIDATE | engine.acked[port] then
        error "unexpected invalidation acknowledge";
      endif;
    case ACK_RELEASE:
      if engine.state != ENGINE_RELEASE | engine.acked[port] then
        error "unexpected release acknowledge";
      endif;
    endswitch;
    engine.acked[port] := true;
    acknowledge[port] := ACK_NONE;
    if forall other: Port do engine.acked[other] endforall then
      if engine.state = ENGINE_INVALIDATE then
        engine.state := ENGINE_UNLINK;
      else
        EngineIdle();
      endif;
    endif;
  end;
endruleset;

-- Start a delete

ruleset key: Key do
  rule "delete start"
    engine.state = ENGINE_IDLE
  ==>
  begin
    engine.state := ENGINE_INVALIDATE;
    engine.key := key;
    SendAll(REQ_INVALIDATE);
  end;
endruleset;

-- Unlink with one write

rule "delete unlink"
  engine.state = ENGINE_UNLINK
==>
var found: boolean;
var entry: Entry;
begin
  found := false;
  for candidate: Entry do
    if MappedTo(engine.key, candidate) then
      found := true;
      entry := candidate;
    endif;
  endfor;
  if !found then
    engine.state := ENGINE_RELEASE;
    SendAll(REQ_RELEASE);
  else
    engine.entry := entry;
    if head.first = entry then
      if table[entry].last then
        head.valid := false;
        undefine head.first;
      else
        head.first := table[entry].next;
      endif;
    else
      for before: Entry do
        if table[before].valid then
          if !table[before].last then
            if table[before].next = entry & MappedTo(table[before].key, before) then
              table[before].last := table[entry].last;
              if table[entry].last then
                undefine table[before].next;
              else
                table[before].next := table[entry].next;
              endif;
            endif;
          endif;
        endif;
      endfor;
    endif;
    for port: Port do
      for slot: Slot do
        if tracker[port][slot].busy then
          if tracker[port][slot].key = engine.key then
            tracker[port][slot].may_miss := true;
          endif;
        endif;
      endfor;
    endfor;
    if EPOCH_DRAIN then
      epoch := 1 - epoch;
    endif;
    engine.state := ENGINE_DRAIN;
  endif;
end;

-- Wait for the old epoch to drain

rule "delete drain"
  engine.state = ENGINE_DRAIN & (!EPOCH_DRAIN | inflight[1 - epoch] = 0)
==>
begin
  engine.state := ENGINE_FREE;
end;

-- Free the entry, then release the filters

rule "delete free"
  engine.state = ENGINE_FREE
==>
begin
  ClearRow(engine.entry);
  engine.state := ENGINE_RELEASE;
  SendAll(REQ_RELEASE);
end;

-- Insert at the chain head

ruleset key: Key; entry: Entry do
  rule "insert start"
    engine.state = ENGINE_IDLE & !Mapped(key) & !table[entry].valid
  ==>
  begin
    engine.state := ENGINE_ENTRY;
    engine.key := key;
    engine.entry := entry;
  end;
endruleset;

rule "insert entry"
  engine.state = ENGINE_ENTRY
==>
begin
  table[engine.entry].valid := true;
  table[engine.entry].key := engine.key;
  if head.valid then
    table[engine.entry].last := false;
    table[engine.entry].next := head.first;
  else
    table[engine.entry].last := true;
  endif;
  engine.state := ENGINE_HEAD;
end;

rule "insert head"
  engine.state = ENGINE_HEAD
==>
begin
  head.valid := true;
  head.first := engine.entry;
  for port: Port do
    for slot: Slot do
      if tracker[port][slot].busy then
        if tracker[port][slot].key = engine.key & Owner(engine.key) = port then
          tracker[port][slot].allowed[engine.entry] := true;
        endif;
      endif;
    endfor;
  endfor;
  EngineIdle();
end;

-- Ownership

invariant "a victim entry always matches the table"
  forall port: Port do forall key: Key do
    victim[port][key].valid -> MappedTo(key, victim[port][key].block)
  endforall endforall;

invariant "a port caches only its own keys"
  forall port: Port do forall key: Key do
    victim[port][key].valid -> Owner(key) = port
  endforall endforall;

invariant "no filter is armed while the engine is idle"
  engine.state = ENGINE_IDLE -> forall port: Port do !filter[port].armed endforall;

-- Drain bookkeeping

invariant "epoch counts match the counted probes"
  forall e: Epoch do inflight[e] = Counted(e) endforall;

invariant "chains stay within the table"
  ChainLength() <= ENTRIES;

-- Deadlock

liveness "the engine and every lookup can finish"
  Quiet();

-- Reached cases

cover "a response meets an armed filter for its key"
  FilteredResponse();

cover "an old-epoch probe holds the drain"
  engine.state = ENGINE_DRAIN & inflight[1 - epoch] > 0;

cover "a probe walks the chain during the drain"
  engine.state = ENGINE_DRAIN
  & exists port: Port do exists slot: Slot do
      probe[port][slot].stage = PROBE_WALK
    endexists endexists;

cover "a freed entry is reused for the other owner"
  engine.state = ENGINE_HEAD & Owner(engine.key) != 0 & head.valid;
