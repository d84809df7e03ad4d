-- Lock protocol messages

const
  BUCKETS: 3;
  SLOTS: 1;
  KEYS: 3;
  HOST_KEYS: 2;
  VALUES: 2;
  OUTSTANDING: 2;
  LOCK_DEPTH: 4;
  RESERVE: 1;
  WAIT_DEPTH: 2;
  CONTEXTS: 2;
  LANE_QUEUE: 2;
  ENGINE_QUEUE: 2;
  RETURN_DEPTH: 2 * CONTEXTS + 1;
  LANE_OUT: 2;
  LANE_RESULTS: 2;
  MAX_KICKS: 2;

  -- Design rules. Each is set false once by the model run script to show
  -- that the checks below catch its loss.
  OLDER_WAIT_CHECK: true;
  CHAIN_FIRST: true;
  RELEASE_AFTER_TAKEN: true;
  HANDOFF_AFTER_RESULTS: true;
  RELEASE_AFTER_WRITES: true;

type
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  cell_t: 0..KEYS;                  -- KEYS marks an empty slot
  value_t: 0..VALUES;
  request_t: 0..OUTSTANDING-1;
  entry_t: 0..LOCK_DEPTH-1;
  count_t: 0..LOCK_DEPTH;
  wait_t: 0..WAIT_DEPTH-1;
  context_t: 0..CONTEXTS-1;
  kick_t: 0..MAX_KICKS;
  opcode_t: enum { OP_GET, OP_PUT, OP_DELETE };
  status_t: enum { HIT, MISS, UPDATED, INSERTED, DELETED, FULL, BUSY };
  phase_t: enum { IDLE, READ, READ_WAIT, LOCK_WAIT, UNWIND, WRITES_DONE, TAKEN, RELEASE };

  pair_t: record
    key: cell_t;
    value: value_t;
  end;

  bucket_data_t: array[slot_t] of pair_t;

  memory_request_t: record
    request: request_t;
    write: boolean;
    bucket: bucket_t;
    slot: slot_t;
    data: pair_t;
    release: boolean;
    lock_a: entry_t;
    lock_b: entry_t;
  end;

  response_t: record
    request: request_t;
    status: status_t;
    value: value_t;
  end;

var
  -- Host and its reference
  host: array[request_t] of record
    valid: boolean;
    key: key_t;
    opcode: opcode_t;
    value: value_t;
    age: request_t;
  end;
  reference: array[key_t] of pair_t;

  -- DRAM table of one rank
  table: array[bucket_t] of bucket_data_t;

  -- Front end
  front: array[request_t] of record
    valid: boolean;
    request: request_t;
  end;
  wait: array[wait_t] of record
    valid: boolean;
    request: request_t;
    bypass: 0..WAIT_DEPTH;
  end;
  lock: array[entry_t] of record
    valid: boolean;
    bucket: bucket_t;
    owner: request_t;
    releasing: boolean;
  end;

  -- Probe lane
  context: array[context_t] of record
    valid: boolean;
    request: request_t;
    lock_a: entry_t;
    lock_b: entry_t;
    issued: 0..2;
    granted: 0..2;
    have_a: boolean;
    have_b: boolean;
    data_a: bucket_data_t;
    data_b: bucket_data_t;
  end;
  lane_out: array[0..LANE_OUT-1] of record
    valid: boolean;
    handoff: boolean;
    response: response_t;
    lock_a: entry_t;
    lock_b: entry_t;
  end;

  -- Rank arbiter and in-order DRAM return
  lane_queue: array[0..LANE_QUEUE-1] of record
    valid: boolean;
    access: memory_request_t;
  end;
  engine_queue: array[0..ENGINE_QUEUE-1] of record
    valid: boolean;
    access: memory_request_t;
  end;
  returning: array[0..RETURN_DEPTH-1] of record
    valid: boolean;
    to_engine: boolean;
    request: request_t;
    data: bucket_data_t;
  end;

  -- Insertion engine with one chain
  handoff: record
    valid: boolean;
    request: request_t;
    lock_a: entry_t;
    lock_b: entry_t;
  end;
  chain: record
    phase: phase_t;
    request: request_t;
    key: key_t;
    held: array[entry_t] of boolean;
    hand: pair_t;
    current: bucket_t;
    wanted: bucket_t;
    kicks: kick_t;
    log: array[0..MAX_KICKS-1] of record
      bucket: bucket_t;
      slot: slot_t;
      data: pair_t;
    end;
    undo: kick_t;
    status: status_t;
    loose: cell_t;
  end;

  -- Response arbiter sources
  lane_results: array[0..LANE_RESULTS-1] of record
    valid: boolean;
    response: response_t;
  end;
  engine_result: record
    valid: boolean;
    response: response_t;
  end;

-- Key to bucket map
-- Keys 0 and 1 share bucket 1. Key 2 is resident and only moved by chains.
function bucket_a(k: key_t): bucket_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  else return 2;
  endswitch;
end;

function bucket_b(k: key_t): bucket_t;
begin
  switch k
  case 0: return 1;
  case 1: return 2;
  else return 0;
  endswitch;
end;

function uses(k: key_t; b: bucket_t): boolean;
begin
  return bucket_a(k) = b | bucket_b(k) = b;
end;

function shares(k: key_t; other: key_t): boolean;
begin
  return uses(k, bucket_a(other)) | uses(k, bucket_b(other));
end;

function alternate(k: key_t; b: bucket_t): bucket_t;
begin
  if bucket_a(k) = b then
    return bucket_b(k);
  end;
  return bucket_a(k);
end;

function locked(b: bucket_t): boolean;
begin
  return exists e: entry_t do lock[e].valid & lock[e].bucket = b endexists;
end;

function owns(r: request_t; b: bucket_t): boolean;
begin
  return exists e: entry_t do
    lock[e].valid & lock[e].bucket = b & lock[e].owner = r & !lock[e].releasing
  endexists;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !lock[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function context_room(): boolean;
begin
  return !context[CONTEXTS - 1].valid;
end;

function waiting_on(k: key_t): boolean;
begin
  return exists i: wait_t do wait[i].valid & shares(host[wait[i].request].key, k) endexists;
end;

function key_count(k: key_t): 0..BUCKETS * SLOTS;
var n: 0..BUCKETS * SLOTS;
begin
  n := 0;
  for b: bucket_t do
    for s: slot_t do
      if table[b][s].key = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function find(data: bucket_data_t; k: cell_t): 0..SLOTS;
var found: 0..SLOTS;
begin
  found := SLOTS;
  for s: slot_t do
    if found = SLOTS & data[s].key = k then
      found := s;
    end;
  end;
  return found;
end;

procedure clear_pair(var p: pair_t);
begin
  p.key := KEYS;
  p.value := 0;
end;

procedure set_pair(var p: pair_t; k: cell_t; v: value_t);
begin
  p.key := k;
  p.value := v;
end;

-- Queue helpers
function lane_queue_room(): boolean;
begin
  return !lane_queue[LANE_QUEUE - 1].valid;
end;

function engine_queue_room(): boolean;
begin
  return !engine_queue[ENGINE_QUEUE - 1].valid;
end;

function engine_queue_empty(): boolean;
begin
  return !engine_queue[0].valid;
end;

procedure push_lane_access(r: request_t; write: boolean; b: bucket_t; s: slot_t; k: cell_t; v: value_t;
                           release: boolean; lock_a: entry_t; lock_b: entry_t);
var placed: boolean;
begin
  placed := false;
  for i := 0 to LANE_QUEUE - 1 do
    if !placed & !lane_queue[i].valid then
      lane_queue[i].valid := true;
      lane_queue[i].access.request := r;
      lane_queue[i].access.write := write;
      lane_queue[i].access.bucket := b;
      if write then
        lane_queue[i].access.slot := s;
        set_pair(lane_queue[i].access.data, k, v);
      end;
      lane_queue[i].access.release := release;
      if release then
        lane_queue[i].access.lock_a := lock_a;
        lane_queue[i].access.lock_b := lock_b;
      end;
      placed := true;
    end;
  end;
  assert placed "lane queue overflow";
end;

procedure push_engine_access(write: boolean; b: bucket_t; s: slot_t; p: pair_t);
var placed: boolean;
begin
  placed := false;
  for i := 0 to ENGINE_QUEUE - 1 do
    if !placed & !engine_queue[i].valid then
      engine_queue[i].valid := true;
      engine_queue[i].access.request := chain.request;
      engine_queue[i].access.write := write;
      engine_queue[i].access.bucket := b;
      if write then
        engine_queue[i].access.slot := s;
        engine_queue[i].access.data := p;
      end;
      engine_queue[i].access.release := false;
      placed := true;
    end;
  end;
  assert placed "engine queue overflow";
end;

procedure push_lane_out(handing: boolean; r: request_t; st: status_t; v: value_t; lock_a: entry_t; lock_b: entry_t);
var placed: boolean;
begin
  placed := false;
  for i := 0 to LANE_OUT - 1 do
    if !placed & !lane_out[i].valid then
      lane_out[i].valid := true;
      lane_out[i].handoff := handing;
      lane_out[i].response.request := r;
      if handing then
        lane_out[i].lock_a := lock_a;
        lane_out[i].lock_b := lock_b;
      else
        lane_out[i].response.status := st;
        lane_out[i].response.value := v;
      end;
      placed := true;
    end;
  end;
  assert placed "lane output overflow";
end;

procedure pop_lane_out();
begin
  for i := 0 to LANE_OUT - 2 do
    lane_out[i] := lane_out[i + 1];
  end;
  lane_out[LANE_OUT - 1].valid := false;
  lane_out[LANE_OUT - 1].handoff := false;
  undefine lane_out[LANE_OUT - 1].response;
  undefine lane_out[LANE_OUT - 1].lock_a;
  undefine lane_out[LANE_OUT - 1].lock_b;
end;

procedure retire_context();
begin
  for i := 0 to CONTEXTS - 2 do
    context[i] := context[i + 1];
  end;
  context[CONTEXTS - 1].valid := false;
  undefine context[CONTEXTS - 1].request;
  undefine context[CONTEXTS - 1].lock_a;
  undefine context[CONTEXTS - 1].lock_b;
  context[CONTEXTS - 1].issued := 0;
  context[CONTEXTS - 1].granted := 0;
  context[CONTEXTS - 1].have_a := false;
  context[CONTEXTS - 1].have_b := false;
  undefine context[CONTEXTS - 1].data_a;
  undefine context[CONTEXTS - 1].data_b;
end;

procedure release_entry(e: entry_t);
begin
  assert lock[e].valid & !lock[e].releasing "release of an entry not held";
  lock[e].releasing := true;
end;

procedure chain_idle();
begin
  chain.phase := IDLE;
  undefine chain.request;
  undefine chain.key;
  for e: entry_t do
    chain.held[e] := false;
  end;
  undefine chain.hand;
  undefine chain.current;
  undefine chain.wanted;
  chain.kicks := 0;
  undefine chain.log;
  chain.undo := 0;
  undefine chain.status;
  chain.loose := KEYS;
end;

-- Lane context of a request
function context_of(r: request_t): 0..CONTEXTS;
var found: 0..CONTEXTS;
begin
  found := CONTEXTS;
  for c: context_t do
    if found = CONTEXTS & context[c].valid & context[c].request = r then
      found := c;
    end;
  end;
  return found;
end;

-- Dispatch a request into the lane
procedure dispatch(r: request_t);
var
  entry_a: entry_t;
  entry_b: entry_t;
  slot: context_t;
begin
  entry_b := 0;
  for e: entry_t do
    if !lock[e].valid then
      entry_b := e;
    end;
  end;
  entry_a := entry_b;
  for e: entry_t do
    if !lock[e].valid & e != entry_b then
      entry_a := e;
    end;
  end;
  assert entry_a != entry_b "dispatch found fewer than two free entries";
  lock[entry_a].valid := true;
  lock[entry_a].bucket := bucket_a(host[r].key);
  lock[entry_a].owner := r;
  lock[entry_a].releasing := false;
  lock[entry_b].valid := true;
  lock[entry_b].bucket := bucket_b(host[r].key);
  lock[entry_b].owner := r;
  lock[entry_b].releasing := false;

  slot := CONTEXTS - 1;
  for c := CONTEXTS - 1 to 0 by -1 do
    if !context[c].valid then
      slot := c;
    end;
  end;
  context[slot].valid := true;
  context[slot].request := r;
  context[slot].lock_a := entry_a;
  context[slot].lock_b := entry_b;

  -- Count bypasses of waiting requests
  for i: wait_t do
    if wait[i].valid & shares(host[wait[i].request].key, host[r].key) then
      wait[i].bypass := wait[i].bypass + 1;
      assert wait[i].bypass <= WAIT_DEPTH - 1 "waiting request bypassed too often";
    end;
  end;
end;

function wait_ready(i: wait_t): boolean;
var k: key_t;
begin
  if !wait[i].valid then
    return false;
  end;
  k := host[wait[i].request].key;
  if locked(bucket_a(k)) | locked(bucket_b(k)) | !context_room() | free_entries() < 2 + RESERVE then
    return false;
  end;
  if OLDER_WAIT_CHECK then
    for j: wait_t do
      if j < i & wait[j].valid & shares(host[wait[j].request].key, k) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure remove_wait(i: wait_t);
begin
  for j: wait_t do
    if j >= i & j < WAIT_DEPTH - 1 then
      wait[j] := wait[j + 1];
    end;
  end;
  wait[WAIT_DEPTH - 1].valid := false;
  undefine wait[WAIT_DEPTH - 1].request;
  wait[WAIT_DEPTH - 1].bypass := 0;
end;

procedure pop_front();
begin
  for i := 0 to OUTSTANDING - 2 do
    front[i] := front[i + 1];
  end;
  front[OUTSTANDING - 1].valid := false;
  undefine front[OUTSTANDING - 1].request;
end;

-- Start states
-- The resident key sits in either of its buckets, or is absent.
ruleset place: 0..2 do
startstate "resident key placed"
begin
  for r: request_t do
    host[r].valid := false;
    undefine host[r].key;
    undefine host[r].opcode;
    undefine host[r].value;
    undefine host[r].age;
    front[r].valid := false;
    undefine front[r].request;
  end;
  for k: key_t do
    clear_pair(reference[k]);
  end;
  for b: bucket_t do
    for s: slot_t do
      clear_pair(table[b][s]);
    end;
  end;
  for k: key_t do
    if k >= HOST_KEYS & place < 2 then
      if place = 0 then
        set_pair(table[bucket_a(k)][0], k, 1);
      else
        set_pair(table[bucket_b(k)][0], k, 1);
      end;
      set_pair(reference[k], k, 1);
    end;
  end;
  for i: wait_t do
    wait[i].valid := false;
    undefine wait[i].request;
    wait[i].bypass := 0;
  end;
  for e: entry_t do
    lock[e].valid := false;
    undefine lock[e].bucket;
    undefine lock[e].owner;
    lock[e].releasing := false;
  end;
  for c: context_t do
    context[c].valid := false;
    undefine context[c].request;
    undefine context[c].lock_a;
    undefine context[c].lock_b;
    context[c].issued := 0;
    context[c].granted := 0;
    context[c].have_a := false;
    context[c].have_b := false;
    undefine context[c].data_a;
    undefine context[c].data_b;
  end;
  for i := 0 to LANE_OUT - 1 do
    lane_out[i].valid := false;
    lane_out[i].handoff := false;
    undefine lane_out[i].response;
    undefine lane_out[i].lock_a;
    undefine lane_out[i].lock_b;
  end;
  for i := 0 to LANE_QUEUE - 1 do
    lane_queue[i].valid := false;
    undefine lane_queue[i].access;
  end;
  for i := 0 to ENGINE_QUEUE - 1 do
    engine_queue[i].valid := false;
    undefine engine_queue[i].access;
  end;
  for i := 0 to RETURN_DEPTH - 1 do
    returning[i].valid := false;
    returning[i].to_engine := false;
    undefine returning[i].request;
    undefine returning[i].data;
  end;
  handoff.valid := false;
  undefine handoff.request;
  undefine handoff.lock_a;
  undefine handoff.lock_b;
  chain_idle();
  for i := 0 to LANE_RESULTS - 1 do
    lane_results[i].valid := false;
    undefine lane_results[i].response;
  end;
  engine_result.valid := false;
  undefine engine_result.response;
end;
end;

-- Host issues a request
ruleset k: 0..HOST_KEYS-1; op: opcode_t; v: 1..VALUES do
rule "host request"
  (op = OP_PUT | v = 1) & exists i: request_t do !host[i].valid endexists
==>
var
  r: request_t;
  n: 0..OUTSTANDING;
  tail: request_t;
begin
  n := 0;
  r := OUTSTANDING - 1;
  for i := OUTSTANDING - 1 to 0 by -1 do
    if host[i].valid then
      n := n + 1;
    else
      r := i;
    end;
  end;
  host[r].valid := true;
  host[r].key := k;
  host[r].opcode := op;
  if op = OP_PUT then
    host[r].value := v;
  else
    host[r].value := 0;
  end;
  host[r].age := n;
  tail := OUTSTANDING - 1;
  for i := OUTSTANDING - 1 to 0 by -1 do
    if !front[i].valid then
      tail := i;
    end;
  end;
  front[tail].valid := true;
  front[tail].request := r;
end;
end;

-- Lock stage: one check and set
-- The chain port goes first, then the oldest ready wait-buffer entry, then
-- the new request.
rule "lock stage"
  chain.phase = LOCK_WAIT | front[0].valid | exists i: wait_t do wait_ready(i) endexists
==>
var
  chain_took: boolean;
  dispatched: boolean;
  chosen: 0..WAIT_DEPTH;
  free: count_t;
  r: request_t;
  k: key_t;
  blocked: boolean;
  wait_slot: 0..WAIT_DEPTH;
  chain_entry: entry_t;
  granted: boolean;
begin
  free := free_entries();
  chain_took := false;
  dispatched := false;
  chosen := WAIT_DEPTH;
  granted := false;

  -- Decide the wait-buffer and new-request candidates on the state before the chain grant
  for i: wait_t do
    if chosen = WAIT_DEPTH & wait_ready(i) then
      chosen := i;
    end;
  end;
  if front[0].valid then
    k := host[front[0].request].key;
    blocked := locked(bucket_a(k)) | locked(bucket_b(k)) | waiting_on(k) | !context_room()
               | free < 2 + RESERVE;
  end;

  -- Serve the chain port
  if chain.phase = LOCK_WAIT then
    chain_took := CHAIN_FIRST;
    granted := !locked(chain.wanted) & free >= 1;
    if granted then
      for e: entry_t do
        if !lock[e].valid then
          chain_entry := e;
        end;
      end;
      lock[chain_entry].valid := true;
      lock[chain_entry].bucket := chain.wanted;
      lock[chain_entry].owner := chain.request;
      lock[chain_entry].releasing := false;
      chain.held[chain_entry] := true;
      chain.current := chain.wanted;
      undefine chain.wanted;
      chain.phase := READ;
    else
      undefine chain.wanted;
      chain.status := BUSY;
      chain.undo := chain.kicks;
      chain.phase := UNWIND;
    end;
  end;

  -- Dispatch the oldest ready wait-buffer entry
  if !chain_took & chosen < WAIT_DEPTH then
    dispatched := true;
    r := wait[chosen].request;
    remove_wait(chosen);
    dispatch(r);
  end;

  -- Dispatch the new request or move it to the wait buffer
  if front[0].valid then
    r := front[0].request;
    if blocked then
      wait_slot := WAIT_DEPTH;
      for i: wait_t do
        if wait_slot = WAIT_DEPTH & !wait[i].valid then
          wait_slot := i;
        end;
      end;
      if wait_slot < WAIT_DEPTH then
        wait[wait_slot].valid := true;
        wait[wait_slot].request := r;
        wait[wait_slot].bypass := 0;
        pop_front();
      end;
    elsif !chain_took & !dispatched then
      pop_front();
      dispatch(r);
    end;
  end;
end;

-- Lock table applies a release
ruleset e: entry_t do
rule "lock release"
  lock[e].valid & lock[e].releasing
==>
begin
  lock[e].valid := false;
  undefine lock[e].bucket;
  undefine lock[e].owner;
  lock[e].releasing := false;
end;
end;

-- Lane issues its bucket reads in context order
rule "lane read"
  lane_queue_room() & exists c: context_t do context[c].valid & context[c].issued < 2 endexists
==>
var
  c: context_t;
  k: key_t;
begin
  c := CONTEXTS - 1;
  for i := CONTEXTS - 1 to 0 by -1 do
    if context[i].valid & context[i].issued < 2 then
      c := i;
    end;
  end;
  k := host[context[c].request].key;
  if context[c].issued = 0 then
    push_lane_access(context[c].request, false, bucket_a(k), 0, 0, 0, false, 0, 0);
  else
    push_lane_access(context[c].request, false, bucket_b(k), 0, 0, 0,
                     host[context[c].request].opcode = OP_GET, context[c].lock_a, context[c].lock_b);
  end;
  context[c].issued := context[c].issued + 1;
end;

-- Rank arbiter grants one request
-- Lane first with the engine served at least once in 16 grants is one of
-- the orders that a free choice covers.
ruleset from_engine: boolean do
rule "arbiter grant"
  (from_engine & engine_queue[0].valid) | (!from_engine & lane_queue[0].valid)
==>
var
  a: memory_request_t;
  c: 0..CONTEXTS;
  tail: 0..RETURN_DEPTH;
  displaced: pair_t;
begin
  if from_engine then
    a := engine_queue[0].access;
    for i := 0 to ENGINE_QUEUE - 2 do
      engine_queue[i] := engine_queue[i + 1];
    end;
    engine_queue[ENGINE_QUEUE - 1].valid := false;
    undefine engine_queue[ENGINE_QUEUE - 1].access;
  else
    a := lane_queue[0].access;
    for i := 0 to LANE_QUEUE - 2 do
      lane_queue[i] := lane_queue[i + 1];
    end;
    lane_queue[LANE_QUEUE - 1].valid := false;
    undefine lane_queue[LANE_QUEUE - 1].access;
  end;

  assert owns(a.request, a.bucket) "bucket accessed without its lock";

  if a.write then
    displaced := table[a.bucket][a.slot];
    table[a.bucket][a.slot] := a.data;
    if from_engine then
      chain.loose := displaced.key;
    end;
  else
    tail := RETURN_DEPTH;
    for i := RETURN_DEPTH - 1 to 0 by -1 do
      if !returning[i].valid then
        tail := i;
      end;
    end;
    assert tail < RETURN_DEPTH "return queue overflow";
    returning[tail].valid := true;
    returning[tail].to_engine := from_engine;
    returning[tail].request := a.request;
    returning[tail].data := table[a.bucket];
  end;

  -- Track lane grants
  if !from_engine & !a.write then
    c := context_of(a.request);
    assert c < CONTEXTS "read grant for a retired context";
    context[c].granted := context[c].granted + 1;
  end;
  if !from_engine & a.release then
    release_entry(a.lock_a);
    release_entry(a.lock_b);
  end;
end;
end;

-- DRAM returns the oldest read
rule "read return"
  returning[0].valid
==>
var
  c: 0..CONTEXTS;
  data: bucket_data_t;
begin
  data := returning[0].data;
  if !returning[0].to_engine then
    c := context_of(returning[0].request);
    assert c < CONTEXTS "lane data for a retired context";
    if !context[c].have_a then
      context[c].have_a := true;
      context[c].data_a := data;
    else
      context[c].have_b := true;
      context[c].data_b := data;
    end;

  -- Place the pair in an empty slot
  elsif chain.kicks > 0 & find(data, KEYS) < SLOTS then
    assert chain.phase = READ_WAIT "engine data without a read";
    push_engine_access(true, chain.current, find(data, KEYS), chain.hand);
    chain.status := INSERTED;
    chain.phase := WRITES_DONE;

  -- Unwind after the last kick
  elsif chain.kicks = MAX_KICKS then
    assert chain.phase = READ_WAIT "engine data without a read";
    chain.status := FULL;
    chain.undo := chain.kicks;
    chain.phase := UNWIND;

  -- Log the victim, write the pair over it and lock the victim's other bucket
  else
    assert chain.phase = READ_WAIT "engine data without a read";
    assert data[chain.kicks % SLOTS].key != KEYS "engine kicked an empty slot";
    chain.log[chain.kicks].bucket := chain.current;
    chain.log[chain.kicks].slot := chain.kicks % SLOTS;
    chain.log[chain.kicks].data := data[chain.kicks % SLOTS];
    push_engine_access(true, chain.current, chain.kicks % SLOTS, chain.hand);
    chain.hand := data[chain.kicks % SLOTS];
    chain.kicks := chain.kicks + 1;
    chain.wanted := alternate(chain.hand.key, chain.current);
    chain.phase := LOCK_WAIT;
  end;

  for i := 0 to RETURN_DEPTH - 2 do
    returning[i] := returning[i + 1];
  end;
  returning[RETURN_DEPTH - 1].valid := false;
  returning[RETURN_DEPTH - 1].to_engine := false;
  undefine returning[RETURN_DEPTH - 1].request;
  undefine returning[RETURN_DEPTH - 1].data;
end;

-- Lane finishes its oldest context
rule "lane finish"
  context[0].valid & context[0].have_a & context[0].have_b & !lane_out[LANE_OUT - 1].valid
  & lane_queue_room()
==>
var
  r: request_t;
  k: key_t;
  in_a: 0..SLOTS;
  in_b: 0..SLOTS;
  empty_a: 0..SLOTS;
  empty_b: 0..SLOTS;
  old: pair_t;
begin
  r := context[0].request;
  k := host[r].key;
  in_a := find(context[0].data_a, k);
  in_b := find(context[0].data_b, k);
  empty_a := find(context[0].data_a, KEYS);
  empty_b := find(context[0].data_b, KEYS);
  if in_a < SLOTS then
    old := context[0].data_a[in_a];
  elsif in_b < SLOTS then
    old := context[0].data_b[in_b];
  else
    clear_pair(old);
  end;

  switch host[r].opcode
  case OP_GET:
    if old.key = k then
      push_lane_out(false, r, HIT, old.value, 0, 0);
    else
      push_lane_out(false, r, MISS, 0, 0, 0);
    end;

  case OP_PUT:
    if in_a < SLOTS then
      push_lane_access(r, true, bucket_a(k), in_a, k, host[r].value, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, UPDATED, old.value, 0, 0);
    elsif in_b < SLOTS then
      push_lane_access(r, true, bucket_b(k), in_b, k, host[r].value, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, UPDATED, old.value, 0, 0);
    elsif empty_a < SLOTS then
      push_lane_access(r, true, bucket_a(k), empty_a, k, host[r].value, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, INSERTED, 0, 0, 0);
    elsif empty_b < SLOTS then
      push_lane_access(r, true, bucket_b(k), empty_b, k, host[r].value, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, INSERTED, 0, 0, 0);
    else
      push_lane_out(true, r, INSERTED, 0, context[0].lock_a, context[0].lock_b);
    end;

  case OP_DELETE:
    if in_a < SLOTS then
      push_lane_access(r, true, bucket_a(k), in_a, KEYS, 0, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, DELETED, old.value, 0, 0);
    elsif in_b < SLOTS then
      push_lane_access(r, true, bucket_b(k), in_b, KEYS, 0, true, context[0].lock_a, context[0].lock_b);
      push_lane_out(false, r, DELETED, old.value, 0, 0);
    else
      release_entry(context[0].lock_a);
      release_entry(context[0].lock_b);
      push_lane_out(false, r, MISS, 0, 0, 0);
    end;
  endswitch;

  retire_context();
end;

-- Lane output moves on in data order
rule "lane result out"
  lane_out[0].valid & !lane_out[0].handoff & !lane_results[LANE_RESULTS - 1].valid
==>
var tail: 0..LANE_RESULTS;
begin
  tail := LANE_RESULTS;
  for i := LANE_RESULTS - 1 to 0 by -1 do
    if !lane_results[i].valid then
      tail := i;
    end;
  end;
  lane_results[tail].valid := true;
  lane_results[tail].response := lane_out[0].response;
  pop_lane_out();
end;

-- A hand-off leaves the lane only after every earlier result has been
-- taken by the response arbiter, so the engine's answer cannot pass them.
rule "lane hand-off out"
  lane_out[0].valid & lane_out[0].handoff & !handoff.valid
  & (!HANDOFF_AFTER_RESULTS | !lane_results[0].valid)
==>
begin
  handoff.valid := true;
  handoff.request := lane_out[0].response.request;
  handoff.lock_a := lane_out[0].lock_a;
  handoff.lock_b := lane_out[0].lock_b;
  pop_lane_out();
end;

-- Engine opens a chain
rule "engine start"
  handoff.valid & chain.phase = IDLE
==>
var r: request_t;
begin
  r := handoff.request;
  chain.request := r;
  chain.key := host[r].key;
  chain.held[handoff.lock_a] := true;
  chain.held[handoff.lock_b] := true;
  set_pair(chain.hand, host[r].key, host[r].value);
  chain.loose := host[r].key;
  chain.current := bucket_a(host[r].key);
  chain.kicks := 0;
  chain.undo := 0;
  chain.phase := READ;
  handoff.valid := false;
  undefine handoff.request;
  undefine handoff.lock_a;
  undefine handoff.lock_b;
end;

-- Engine reads its current bucket
rule "engine read"
  chain.phase = READ & engine_queue_room()
==>
begin
  push_engine_access(false, chain.current, 0, chain.hand);
  chain.phase := READ_WAIT;
end;

-- Engine rewrites one logged step, newest first
rule "engine unwind"
  chain.phase = UNWIND & engine_queue_room()
==>
begin
  if chain.undo = 0 then
    chain.phase := WRITES_DONE;
  else
    chain.undo := chain.undo - 1;
    push_engine_access(true, chain.log[chain.undo].bucket, chain.log[chain.undo].slot,
                       chain.log[chain.undo].data);
  end;
end;

-- Engine answers once its writes are granted
rule "engine respond"
  chain.phase = WRITES_DONE & (!RELEASE_AFTER_WRITES | engine_queue_empty()) & !engine_result.valid
==>
begin
  engine_result.valid := true;
  engine_result.response.request := chain.request;
  engine_result.response.status := chain.status;
  engine_result.response.value := 0;
  if RELEASE_AFTER_TAKEN then
    chain.phase := TAKEN;
  else
    chain.phase := RELEASE;
  end;
end;

-- Engine releases its entries
-- With the response still in the arbiter's engine queue, a later lane
-- result on the same key could be sent first, so the release waits for the
-- credit that says the response was taken.
rule "engine release"
  chain.phase = RELEASE | (chain.phase = TAKEN & !engine_result.valid)
==>
begin
  if RELEASE_AFTER_WRITES then
    assert engine_queue_empty() "engine released with writes pending";
    if chain.status = INSERTED then
      assert chain.loose = KEYS "chain ended holding a displaced pair";
    else
      assert chain.loose = chain.key "unwind did not restore the table";
    end;
  end;
  for e: entry_t do
    if chain.held[e] then
      release_entry(e);
    end;
  end;
  chain_idle();
end;

-- Host takes a response from any source
ruleset from_engine: boolean do
rule "host response"
  (from_engine & engine_result.valid) | (!from_engine & lane_results[0].valid)
==>
var
  resp: response_t;
  r: request_t;
  k: key_t;
begin
  if from_engine then
    resp := engine_result.response;
    engine_result.valid := false;
    undefine engine_result.response;
  else
    resp := lane_results[0].response;
    for i := 0 to LANE_RESULTS - 2 do
      lane_results[i] := lane_results[i + 1];
    end;
    lane_results[LANE_RESULTS - 1].valid := false;
    undefine lane_results[LANE_RESULTS - 1].response;
  end;
  r := resp.request;
  k := host[r].key;
  assert host[r].valid "response without a request";

  -- Check order on the key
  for i: request_t do
    assert !(host[i].valid & i != r & host[i].key = k & host[i].age < host[r].age)
      "response overtook an older request on its key";
  end;

  -- Check the result against the reference
  switch host[r].opcode
  case OP_GET:
    if resp.status = HIT then
      assert reference[k].key = k & reference[k].value = resp.value "OP_GET returned a wrong value";
    else
      assert resp.status = MISS & reference[k].key = KEYS "OP_GET missed a present key";
    end;
  case OP_PUT:
    if resp.status = UPDATED then
      assert reference[k].key = k & reference[k].value = resp.value "OP_PUT updated a wrong value";
      set_pair(reference[k], k, host[r].value);
    elsif resp.status = INSERTED then
      assert reference[k].key = KEYS "OP_PUT inserted a present key";
      set_pair(reference[k], k, host[r].value);
    else
      assert (resp.status = FULL | resp.status = BUSY) & reference[k].key = KEYS
        "OP_PUT refused a present key";
    end;
  case OP_DELETE:
    if resp.status = DELETED then
      assert reference[k].key = k & reference[k].value = resp.value "OP_DELETE removed a wrong value";
      clear_pair(reference[k]);
    else
      assert resp.status = MISS & reference[k].key = KEYS "OP_DELETE missed a present key";
    end;
  endswitch;

  -- Retire the request and close the age gap
  for i: request_t do
    if host[i].valid & host[i].age > host[r].age then
      host[i].age := host[i].age - 1;
    end;
  end;
  host[r].valid := false;
  undefine host[r].key;
  undefine host[r].opcode;
  undefine host[r].value;
  undefine host[r].age;
end;
end;

-- Checks
function pending_write(k: key_t): boolean;
begin
  return exists i: 0..LANE_QUEUE-1 do
    lane_queue[i].valid & lane_queue[i].access.write
    & (lane_queue[i].access.data.key = k | table[lane_queue[i].access.bucket][lane_queue[i].access.slot].key = k)
  endexists;
end;

invariant "one owner per bucket"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & lock[e].valid & lock[f].valid) -> lock[e].bucket != lock[f].bucket
    endforall
  endforall;

invariant "no key duplicated"
  forall k: key_t do
    key_count(k) + (chain.phase != IDLE & chain.loose = k ? 1 : 0) <= 1
  endforall;

invariant "no key lost"
  forall k: key_t do
    ((forall r: request_t do !(host[r].valid & host[r].key = k) endforall)
     & !(chain.phase != IDLE & chain.loose = k) & !pending_write(k))
    ->
    (key_count(k) = (reference[k].key = k ? 1 : 0)
     & forall b: bucket_t do forall s: slot_t do
         table[b][s].key = k -> table[b][s].value = reference[k].value
       endforall endforall)
  endforall;

liveness "every request is answered"
  forall r: request_t do !host[r].valid endforall;
