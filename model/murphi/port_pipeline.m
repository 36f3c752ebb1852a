-- Port pipeline and update engine, cycle by cycle

const
  KEYS: 2;
  ENTRIES: 2;
  TRACKER: 2;
  VICTIM_ENTRIES: 2;
  QUEUE: 3;
  MAX_LOSSES: 2;

  -- Traffic. The engine run has no foreign probes, so skids never fill.
  -- The bank run has foreign probes and a fixed two-entry chain instead of the engine.
  ENGINE_COMMANDS: true;
  FOREIGN_TRAFFIC: false;

  -- Design options. The checked configurations use SKIDS 2 with both flags true.
  -- The make target also runs SKIDS 1 and each flag set to false and expects an error.
  SKIDS: 2;
  INVALIDATION_WINS: true;
  DRAIN_AT_NETWORK: true;

type
  Key: 0..KEYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..TRACKER-1;
  Rank: 0..TRACKER-1;
  Way: 0..VICTIM_ENTRIES-1;
  Epoch: 0..1;
  Count: 0..TRACKER;
  Place: 0..QUEUE-1;
  Arrival: 0..2;
  Fill: 0..QUEUE;
  Depth: 0..SKIDS;
  Level: 0..SKIDS+1;
  Losses: 0..MAX_LOSSES;

  Kind: enum { HOP, FOUND, MISS };

  -- Probe or result in flight
  Token: record
    valid: boolean;
    foreign: boolean;
    id: Slot;
    key: Key;
    epoch: Epoch;
    kind: Kind;
    entry: Entry;
  end;

  Row: record
    valid: boolean;
    key: Key;
    next: Entry;
    last: boolean;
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
    key: Key;
    block: Entry;
  end;

  EngineState: enum { ENGINE_IDLE, DELETE_ACK, DELETE_FIND, DELETE_HEAD_WRITE, DELETE_DRAIN,
                      DELETE_FREE, DELETE_DONE, INSERT_ENTRY, INSERT_HEAD_READ, INSERT_HEAD_WRITE };

  State: record
    -- port, victim compare and miss path
    compare: Token;
    tracker: array [Slot] of TrackerEntry;
    victim: array [Way] of VictimEntry;
    filter_armed: boolean;
    filter_key: Key;
    inv_req_in: boolean;
    inv_ack: boolean;
    lkp_out: Token;
    lrsp_in: Token;

    -- top, anchor and inverted stages
    lkp_top: Token;
    anchor_queue: array [Place] of Token;
    anchor_read: Token;
    head_result: Token;
    bank_queue: array [Place] of Token;
    bank_read: Token;
    result: array [Depth] of Token;
    losses: Losses;
    lrsp_top: Token;

    -- tables and engine
    head_valid: boolean;
    head_first: Entry;
    table: array [Entry] of Row;
    engine: EngineState;
    engine_key: Key;
    engine_entry: Entry;
    engine_before: Entry;
    engine_at_head: boolean;
    inv_req: boolean;
    inv_ack_in: boolean;
    epoch: Epoch;
    inflight: array [Epoch] of Count;
  end;

var
  s: State;

-- Token helpers

procedure Empty(var token: Token);
begin
  token.valid := false;
  undefine token.foreign;
  undefine token.id;
  undefine token.key;
  undefine token.epoch;
  undefine token.kind;
  undefine token.entry;
end;

function Occupied(var state: State): Level;
var level: Level;
begin
  level := 0;
  for depth: Depth do
    if state.result[depth].valid then
      level := level + 1;
    endif;
  endfor;
  return level;
end;

function QueueLevel(var queue: array [Place] of Token): Fill;
var level: Fill;
begin
  level := 0;
  for place: Place do
    if queue[place].valid then
      level := level + 1;
    endif;
  endfor;
  return level;
end;

procedure Pop(var queue: array [Place] of Token);
begin
  for place: Place do
    if place < QUEUE - 1 then
      queue[place] := queue[place + 1];
    endif;
  endfor;
  Empty(queue[QUEUE - 1]);
end;

procedure Push(var queue: array [Place] of Token; token: Token);
var done: boolean;
begin
  done := false;
  for place: Place do
    if !done & !queue[place].valid then
      queue[place] := token;
      done := true;
    endif;
  endfor;
  if !done then
    error "probe queue overflow";
  endif;
end;

-- Table queries

function MappedTo(var state: State; key: Key; entry: Entry): boolean;
var at: Entry;
begin
  if !state.head_valid then
    return false;
  endif;
  at := state.head_first;
  for hop: 1..ENTRIES do
    if state.table[at].key = key then
      return at = entry;
    endif;
    if state.table[at].last then
      return false;
    endif;
    at := state.table[at].next;
  endfor;
  return false;
end;

function Mapped(var state: State; key: Key): boolean;
begin
  return exists entry: Entry do MappedTo(state, key, entry) endexists;
end;

function Foreign(): boolean;
var live: boolean;
begin
  live := s.bank_read.valid & s.bank_read.foreign;
  for place: Place do
    live := live | s.bank_queue[place].valid & s.bank_queue[place].foreign;
  endfor;
  for depth: Depth do
    live := live | s.result[depth].valid & s.result[depth].foreign;
  endfor;
  return live;
end;

function Quiet(): boolean;
begin
  return s.engine = ENGINE_IDLE & forall slot: Slot do !s.tracker[slot].busy endforall;
end;

-- Read one inverted entry

procedure Compare(var state: State; var token: Token);
var at: Entry;
begin
  if token.foreign then
    token.kind := MISS;
    return;
  endif;
  at := token.entry;
  if !state.table[at].valid then
    error "probe reads a freed entry";
  endif;
  if state.table[at].key = token.key then
    token.kind := FOUND;
  elsif state.table[at].last then
    token.kind := MISS;
    undefine token.entry;
  else
    token.entry := state.table[at].next;
  endif;
end;

-- Retire a probe from its epoch

procedure Retire(var next: State; token: Token);
begin
  if token.foreign then
    return;
  endif;
  if next.inflight[token.epoch] = 0 then
    error "epoch count underflow";
  endif;
  next.inflight[token.epoch] := next.inflight[token.epoch] - 1;
end;

-- Advance every register by one mclk cycle

procedure Cycle(request: 0..KEYS; lose: boolean; other: boolean; command: 0..KEYS*(ENTRIES+1));
var n: State;
var token: Token;
var arrival: array [Arrival] of Token;
var arrivals: 0..3;
var inv_now: boolean;
var fill: boolean;
var fill_key: Key;
var fill_block: Entry;
var anchor_busy: boolean;
var bank_busy: boolean;
var result_leaves: boolean;
var head_leaves: boolean;
var network_taken: boolean;
var free_way: boolean;
var compare_free: boolean;
var allocated: boolean;
var at: Entry;
begin
  n := s;

  -- Engine access to the single-port macros this cycle
  anchor_busy := s.engine = DELETE_FIND & s.engine_at_head
               | s.engine = DELETE_HEAD_WRITE
               | s.engine = INSERT_HEAD_READ | s.engine = INSERT_HEAD_WRITE;
  bank_busy := s.engine = DELETE_FIND & !s.engine_at_head
             | s.engine = DELETE_FREE | s.engine = INSERT_ENTRY;

  -- Fill decision and tracker update
  inv_now := s.inv_req_in & !s.inv_ack;
  fill := false;
  token := s.lrsp_in;
  if token.valid then
    if !s.tracker[token.id].busy then
      error "response for an idle tracker entry";
    endif;
    if token.kind = FOUND then
      if !s.tracker[token.id].allowed[token.entry] then
        error "lookup returns a block its key did not map to during the lookup";
      endif;
      fill := true;
      fill_key := token.key;
      fill_block := token.entry;
      if exists way: Way do s.victim[way].valid & s.victim[way].key = token.key endexists then
        fill := false;
      endif;
      if exists other: Slot do
           other != token.id & s.tracker[other].busy
           & s.tracker[other].key = token.key & s.tracker[other].rank < s.tracker[token.id].rank
         endexists then
        fill := false;
      endif;
      if s.filter_armed then
        if s.filter_key = token.key then
          fill := false;
        endif;
      endif;
      if INVALIDATION_WINS & inv_now then
        if s.engine_key = token.key then
          fill := false;
        endif;
      endif;
    else
      if !s.tracker[token.id].may_miss then
        error "lookup misses a key that stayed mapped during the lookup";
      endif;
    endif;
    for other: Slot do
      if other != token.id & s.tracker[other].busy then
        if s.tracker[other].rank > s.tracker[token.id].rank then
          n.tracker[other].rank := s.tracker[other].rank - 1;
        endif;
      endif;
    endfor;
    n.tracker[token.id].busy := false;
    undefine n.tracker[token.id].key;
    undefine n.tracker[token.id].rank;
    undefine n.tracker[token.id].allowed;
    undefine n.tracker[token.id].may_miss;
  endif;

  -- Invalidate against stored entries, then arm the filter
  if inv_now then
    for way: Way do
      if s.victim[way].valid then
        if s.victim[way].key = s.engine_key then
          n.victim[way].valid := false;
          undefine n.victim[way].key;
          undefine n.victim[way].block;
        endif;
      endif;
    endfor;
    n.filter_armed := true;
    n.filter_key := s.engine_key;
    n.inv_ack := true;
  elsif !s.inv_req_in & s.inv_ack then
    n.filter_armed := false;
    undefine n.filter_key;
    n.inv_ack := false;
  endif;

  -- Write the fill into a free way
  if fill then
    free_way := false;
    for way: Way do
      if !free_way & !n.victim[way].valid then
        n.victim[way].valid := true;
        n.victim[way].key := fill_key;
        n.victim[way].block := fill_block;
        free_way := true;
      endif;
    endfor;
    if !free_way then
      error "victim cache full with two keys, so it holds a duplicate";
    endif;
  endif;

  -- Partition input register
  n.lrsp_in := s.lrsp_top;

  -- Response network and crossbar from the result register
  result_leaves := false;
  network_taken := false;
  Empty(n.lrsp_top);
  for index: Arrival do
    Empty(arrival[index]);
  endfor;
  arrivals := 0;
  token := s.result[0];
  if token.valid & !lose then
    result_leaves := true;
    if token.kind = HOP then
      arrival[arrivals] := token;
      arrivals := arrivals + 1;
    elsif !token.foreign then
      n.lrsp_top := token;
      network_taken := true;
      if DRAIN_AT_NETWORK then
        Retire(n, token);
      endif;
    endif;
  endif;
  if token.valid & lose then
    n.losses := s.losses + 1;
  else
    n.losses := 0;
  endif;

  -- Empty bucket answers from the head register
  head_leaves := false;
  Empty(n.head_result);
  token := s.head_result;
  if token.valid then
    if token.kind = HOP then
      head_leaves := true;
      arrival[arrivals] := token;
      arrivals := arrivals + 1;
    elsif !network_taken then
      head_leaves := true;
      n.lrsp_top := token;
      if DRAIN_AT_NETWORK then
        Retire(n, token);
      endif;
    else
      n.head_result := token;
    endif;
  endif;

  -- Probe of another port arrives over the crossbar
  if other then
    arrival[arrivals].valid := true;
    arrival[arrivals].foreign := true;
    arrival[arrivals].kind := HOP;
    arrivals := arrivals + 1;
  endif;

  -- Shift the result register and its skids
  if result_leaves then
    for depth: Depth do
      if depth < SKIDS then
        n.result[depth] := s.result[depth + 1];
      endif;
    endfor;
    Empty(n.result[SKIDS]);
  endif;

  -- Inverted read data, compare, capture behind the held result
  token := s.bank_read;
  if token.valid then
    Compare(s, token);
    if token.kind != HOP & !DRAIN_AT_NETWORK then
      Retire(n, token);
    endif;
    free_way := false;
    for depth: Depth do
      if !free_way & !n.result[depth].valid then
        n.result[depth] := token;
        free_way := true;
      endif;
    endfor;
    if !free_way then
      error "inverted read lost behind a held result";
    endif;
  endif;

  -- Issue one inverted read, queue first, while every skid is empty
  Empty(n.bank_read);
  if !bank_busy & Occupied(s) <= 1 then
    if s.bank_queue[0].valid then
      n.bank_read := s.bank_queue[0];
      Pop(n.bank_queue);
    elsif arrival[0].valid then
      n.bank_read := arrival[0];
      arrival[0] := arrival[1];
      arrival[1] := arrival[2];
      Empty(arrival[2]);
    endif;
  endif;
  for index: Arrival do
    if arrival[index].valid then
      Push(n.bank_queue, arrival[index]);
    endif;
  endfor;

  -- Anchor read data to the head register
  token := s.anchor_read;
  if token.valid then
    if s.head_valid then
      token.kind := HOP;
      token.entry := s.head_first;
    else
      token.kind := MISS;
      if !DRAIN_AT_NETWORK then
        Retire(n, token);
      endif;
    endif;
    if n.head_result.valid then
      error "anchor read lost behind a held head";
    endif;
    n.head_result := token;
  endif;

  -- Issue one anchor read and tag its epoch
  Empty(n.anchor_read);
  if !anchor_busy & s.anchor_queue[0].valid & (!s.head_result.valid | head_leaves) then
    token := s.anchor_queue[0];
    token.epoch := s.epoch;
    n.anchor_read := token;
    n.inflight[s.epoch] := n.inflight[s.epoch] + 1;
    Pop(n.anchor_queue);
  endif;
  if s.lkp_top.valid then
    Push(n.anchor_queue, s.lkp_top);
  endif;
  n.lkp_top := s.lkp_out;

  -- Victim compare, or hold while the invalidation takes the port
  Empty(n.lkp_out);
  compare_free := !s.compare.valid;
  token := s.compare;
  if token.valid & !inv_now then
    if exists way: Way do s.victim[way].valid & s.victim[way].key = token.key endexists then
      compare_free := true;
    else
      allocated := false;
      for slot: Slot do
        if !allocated & !s.tracker[slot].busy then
          allocated := true;
          n.tracker[slot].busy := true;
          n.tracker[slot].key := token.key;
          n.tracker[slot].rank := 0;
          for other: Slot do
            if other != slot & n.tracker[other].busy then
              n.tracker[slot].rank := n.tracker[slot].rank + 1;
            endif;
          endfor;
          for entry: Entry do
            n.tracker[slot].allowed[entry] := MappedTo(s, token.key, entry);
          endfor;
          n.tracker[slot].may_miss := !Mapped(s, token.key);
          token.id := slot;
          n.lkp_out := token;
        endif;
      endfor;
      compare_free := allocated;
    endif;
  endif;
  if compare_free then
    Empty(n.compare);
    if request < KEYS then
      n.compare.valid := true;
      n.compare.foreign := false;
      n.compare.key := request;
    endif;
  endif;

  -- Port-side copies of the handshake
  n.inv_req_in := s.inv_req;
  n.inv_ack_in := s.inv_ack;

  -- Update engine
  switch s.engine
  case ENGINE_IDLE:
    if command >= 1 & command <= KEYS then
      n.engine := DELETE_ACK;
      n.engine_key := command - 1;
      n.inv_req := true;
    elsif command > KEYS then
      n.engine := INSERT_ENTRY;
      n.engine_key := (command - KEYS - 1) / ENTRIES;
      n.engine_entry := (command - KEYS - 1) % ENTRIES;
    endif;

  case DELETE_ACK:
    if s.inv_ack_in then
      n.engine := DELETE_FIND;
      n.engine_at_head := false;
      for entry: Entry do
        if MappedTo(s, s.engine_key, entry) then
          n.engine_entry := entry;
          n.engine_at_head := s.head_first = entry;
          for before: Entry do
            if s.table[before].valid then
              if !s.table[before].last then
                if s.table[before].next = entry & MappedTo(s, s.table[before].key, before) then
                  n.engine_before := before;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endfor;
      if !Mapped(s, s.engine_key) then
        n.engine := DELETE_FREE;
      endif;
    endif;

  case DELETE_FIND:
    -- Head unlink reads the anchor word here and writes it next cycle
    if s.engine_at_head then
      n.engine := DELETE_HEAD_WRITE;
    else
      at := s.engine_before;
      n.table[at].last := s.table[s.engine_entry].last;
      if s.table[s.engine_entry].last then
        undefine n.table[at].next;
      else
        n.table[at].next := s.table[s.engine_entry].next;
      endif;
      n.epoch := 1 - s.epoch;
      n.engine := DELETE_DRAIN;
    endif;

  case DELETE_HEAD_WRITE:
    if s.table[s.engine_entry].last then
      n.head_valid := false;
      undefine n.head_first;
    else
      n.head_first := s.table[s.engine_entry].next;
    endif;
    n.epoch := 1 - s.epoch;
    n.engine := DELETE_DRAIN;

  case DELETE_DRAIN:
    if s.inflight[1 - s.epoch] = 0 then
      n.engine := DELETE_FREE;
    endif;

  case DELETE_FREE:
    if Mapped(s, s.engine_key) then
      error "delete frees an entry that is still linked";
    endif;
    if !isundefined(s.engine_entry) then
      n.table[s.engine_entry].valid := false;
      undefine n.table[s.engine_entry].key;
      undefine n.table[s.engine_entry].next;
      undefine n.table[s.engine_entry].last;
    endif;
    n.inv_req := false;
    n.engine := DELETE_DONE;

  case DELETE_DONE:
    if !s.inv_ack_in then
      n.engine := ENGINE_IDLE;
      undefine n.engine_key;
      undefine n.engine_entry;
      undefine n.engine_before;
      undefine n.engine_at_head;
    endif;

  case INSERT_ENTRY:
    n.table[s.engine_entry].valid := true;
    n.table[s.engine_entry].key := s.engine_key;
    n.table[s.engine_entry].last := !s.head_valid;
    if s.head_valid then
      n.table[s.engine_entry].next := s.head_first;
    endif;
    n.engine := INSERT_HEAD_READ;

  case INSERT_HEAD_READ:
    n.engine := INSERT_HEAD_WRITE;

  case INSERT_HEAD_WRITE:
    n.head_valid := true;
    n.head_first := s.engine_entry;
    n.engine := ENGINE_IDLE;
    undefine n.engine_key;
    undefine n.engine_entry;
  endswitch;

  -- Lookups in flight see every mapping made or removed while they live
  for slot: Slot do
    if n.tracker[slot].busy then
      for entry: Entry do
        if MappedTo(n, n.tracker[slot].key, entry) then
          n.tracker[slot].allowed[entry] := true;
        endif;
      endfor;
      if !Mapped(n, n.tracker[slot].key) then
        n.tracker[slot].may_miss := true;
      endif;
    endif;
  endfor;

  s := n;
end;

startstate
begin
  Empty(s.compare);
  for slot: Slot do
    s.tracker[slot].busy := false;
    undefine s.tracker[slot].key;
    undefine s.tracker[slot].rank;
    undefine s.tracker[slot].allowed;
    undefine s.tracker[slot].may_miss;
  endfor;
  for way: Way do
    s.victim[way].valid := false;
    undefine s.victim[way].key;
    undefine s.victim[way].block;
  endfor;
  s.filter_armed := false;
  undefine s.filter_key;
  s.inv_req_in := false;
  s.inv_ack := false;
  Empty(s.lkp_out);
  Empty(s.lrsp_in);
  Empty(s.lkp_top);
  for place: Place do
    Empty(s.anchor_queue[place]);
    Empty(s.bank_queue[place]);
  endfor;
  Empty(s.anchor_read);
  Empty(s.head_result);
  Empty(s.bank_read);
  for depth: Depth do
    Empty(s.result[depth]);
  endfor;
  s.losses := 0;
  Empty(s.lrsp_top);
  s.head_valid := false;
  undefine s.head_first;
  for entry: Entry do
    s.table[entry].valid := false;
    undefine s.table[entry].key;
    undefine s.table[entry].next;
    undefine s.table[entry].last;
  endfor;

  -- Link every key when the engine is left out
  if !ENGINE_COMMANDS then
    for entry: Entry do
      s.table[entry].valid := true;
      s.table[entry].key := entry;
      s.table[entry].last := entry = 0;
      if entry > 0 then
        s.table[entry].next := entry - 1;
      endif;
    endfor;
    s.head_valid := true;
    s.head_first := ENTRIES - 1;
  endif;
  s.engine := ENGINE_IDLE;
  undefine s.engine_key;
  undefine s.engine_entry;
  undefine s.engine_before;
  undefine s.engine_at_head;
  s.inv_req := false;
  s.inv_ack_in := false;
  s.epoch := 0;
  s.inflight[0] := 0;
  s.inflight[1] := 0;
end;

-- One clock edge with its free choices

ruleset request: 0..KEYS; lose: boolean; other: boolean; command: 0..KEYS*(ENTRIES+1) do
  rule "clock"
    (!lose | s.result[0].valid & s.losses < MAX_LOSSES)
    & (!other | FOREIGN_TRAFFIC & !Foreign())
    & (command = 0 | ENGINE_COMMANDS & (false
       | s.engine = ENGINE_IDLE & command <= KEYS
       | s.engine = ENGINE_IDLE & command > KEYS
         & !Mapped(s, (command - KEYS - 1) / ENTRIES)
         & !s.table[(command - KEYS - 1) % ENTRIES].valid))
  ==>
  begin
    Cycle(request, lose, other, command);
  end;
endruleset;

-- Ownership and data

invariant "a victim entry always matches the table"
  forall way: Way do
    s.victim[way].valid -> MappedTo(s, s.victim[way].key, s.victim[way].block)
  endforall;

invariant "no key has two victim entries"
  forall way: Way do forall other: Way do
    way != other & s.victim[way].valid & s.victim[other].valid -> s.victim[way].key != s.victim[other].key
  endforall endforall;

invariant "no filter is armed while the engine is idle"
  s.engine = ENGINE_IDLE -> !s.filter_armed & !s.inv_ack;

-- Deadlock

liveness "the engine and every lookup can finish"
  Quiet();

-- Reached cases

cover "a fill meets an invalidation of its key in one cycle"
  !ENGINE_COMMANDS
  | s.lrsp_in.valid & s.inv_req_in & !s.inv_ack
    & (isundefined(s.lrsp_in.kind) ? false : s.lrsp_in.kind = FOUND)
    & (isundefined(s.engine_key) ? false : s.lrsp_in.key = s.engine_key);

cover "a result held with both skids full"
  !FOREIGN_TRAFFIC | SKIDS = 2 & Occupied(s) = SKIDS + 1;

cover "an old-epoch probe holds the drain"
  !ENGINE_COMMANDS | s.engine = DELETE_DRAIN & s.inflight[1 - s.epoch] > 0;

cover "a freed entry is reused"
  !ENGINE_COMMANDS | s.engine = INSERT_HEAD_WRITE & s.head_valid;
