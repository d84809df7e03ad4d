-- Lock stage, cycle by cycle

const
  BUCKETS: 4;
  KEYS: 3;
  LOCK_DEPTH: 5;

  -- Dispatch keeps 1 of 5 entries free for chains, scaled from 4 of 32.
  RESERVE: 1;

  WAIT_DEPTH: 4;
  HOLDERS: 2;
  CHAIN_BUCKETS: 3;
  ENGINE_ACTIONS: HOLDERS + BUCKETS + 2;

  -- Design rules. Each is set false by the model run script to show that
  -- the checks below catch its loss.
  OLDER_WAIT_CHECK: true;
  CHAIN_FIRST: true;
  NEW_ONLY_WHEN_IDLE: true;
  MASK_CLEARS: true;

  -- A waiting entry's mask gains only the sets of a chain or of an older
  -- entry. Set false, it gains every set on its buckets, which lets the
  -- bypass check be shown on its own with the older-entry check removed.
  MASK_OLDER_SETS_ONLY: true;

  -- The order check is turned off only to show the checks behind it.
  ORDER_CHECK: true;

type
  bucket_t: 0..BUCKETS-1;
  key_t: 0..KEYS-1;

  -- Lock entries are a scalarset, so states that differ only in entry
  -- numbering are folded. A free entry is in no mask, holder or chain, so
  -- the order in which entries are allocated does not matter.
  entry_t: scalarset(LOCK_DEPTH);

  wait_t: 0..WAIT_DEPTH-1;
  holder_t: 0..HOLDERS-1;
  count_t: 0..LOCK_DEPTH;
  mask_t: array[entry_t] of boolean;

var
  lock: array[entry_t] of record
    valid: boolean;
    bucket: bucket_t;
  end;

  holder: array[holder_t] of record
    valid: boolean;
    key: key_t;
    lock_a: entry_t;
    lock_b: entry_t;
  end;

  chain: record
    active: boolean;
    held: mask_t;
    count: 0..CHAIN_BUCKETS;
  end;

  wait: array[wait_t] of record
    valid: boolean;
    key: key_t;
    blocked: mask_t;
    bypass: 0..WAIT_DEPTH;
  end;

  hash: record
    valid: boolean;
    key: key_t;
  end;

-- Key to bucket map
-- Key 0 waits on buckets 0 and 1, while keys 1 and 2 each share one of
-- them and can be polled in turn to keep one of the two always locked.
function bucket_a(k: key_t): bucket_t;
begin
  switch k
  case 0: return 0;
  case 1: return 0;
  else return 1;
  endswitch;
end;

function bucket_b(k: key_t): bucket_t;
begin
  switch k
  case 0: return 1;
  case 1: return 2;
  else return 3;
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

function locked(b: bucket_t): boolean;
begin
  return exists e: entry_t do lock[e].valid & lock[e].bucket = b endexists;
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

function in_wait(k: key_t): boolean;
begin
  return exists i: wait_t do wait[i].valid & shares(wait[i].key, k) endexists;
end;

function wait_full(): boolean;
begin
  return forall i: wait_t do wait[i].valid endforall;
end;

-- Readiness reads only the mask, never the table, as the wait buffer has
-- no bucket compare of its own. A mask that misses an entry therefore
-- shows up as two owners of one bucket.
function wait_ready(i: wait_t; credit: boolean; free: count_t): boolean;
begin
  if !wait[i].valid | !credit | free < 2 + RESERVE then
    return false;
  end;
  for e: entry_t do
    if wait[i].blocked[e] then
      return false;
    end;
  end;
  if OLDER_WAIT_CHECK then
    for j: wait_t do
      if j < i & wait[j].valid & shares(wait[j].key, wait[i].key) then
        return false;
      end;
    end;
  end;
  return true;
end;

function release_bit(mask: 0..3; h: holder_t): boolean;
begin
  if h = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  end;
end;

-- Engine action of a cycle
-- One value a cycle: nothing, hand over holder h, request bucket b on the
-- chain port, or release the chain. The engine never does two at once.
function handoff(action: 0..ENGINE_ACTIONS - 1): 0..HOLDERS;
begin
  if action >= 1 & action <= HOLDERS then
    return action - 1;
  end;
  return HOLDERS;
end;

function chain_bucket(action: 0..ENGINE_ACTIONS - 1): 0..BUCKETS;
begin
  if action > HOLDERS & action <= HOLDERS + BUCKETS then
    return action - HOLDERS - 1;
  end;
  return BUCKETS;
end;

function release_chain(action: 0..ENGINE_ACTIONS - 1): boolean;
begin
  return action = ENGINE_ACTIONS - 1;
end;

startstate "empty"
begin
  for e: entry_t do
    lock[e].valid := false;
    undefine lock[e].bucket;
  end;
  for h: holder_t do
    holder[h].valid := false;
    undefine holder[h].key;
    undefine holder[h].lock_a;
    undefine holder[h].lock_b;
  end;
  chain.active := false;
  for e: entry_t do
    chain.held[e] := false;
  end;
  chain.count := 0;
  for i: wait_t do
    wait[i].valid := false;
    undefine wait[i].key;
    for e: entry_t do
      wait[i].blocked[e] := false;
    end;
    wait[i].bypass := 0;
  end;
  hash.valid := false;
  undefine hash.key;
end;

-- One clock cycle
-- Every check reads the state at the start of the cycle. Sets and clears
-- are collected and applied together at the end, so a request in cycle t
-- sees exactly the sets and clears of cycle t-1. The lane's context credit
-- is a free choice in every cycle, which covers any count and any return
-- pattern.
ruleset arrival: 0..KEYS do
ruleset engine: 0..ENGINE_ACTIONS - 1 do
ruleset release_lane: 0..3 do
ruleset credit: boolean do
rule "cycle"
  (handoff(engine) = HOLDERS | (holder[handoff(engine)].valid & !chain.active
                                & !release_bit(release_lane, handoff(engine)))) &
  (chain_bucket(engine) = BUCKETS | (chain.active & chain.count < CHAIN_BUCKETS)) &
  (!release_chain(engine) | chain.active) &
  (release_lane = 0 | ((release_lane % 2 = 0 | holder[0].valid) & (release_lane / 2 = 0 | holder[1].valid)))
==>
var
  request_bucket: 0..BUCKETS;
  handing: 0..HOLDERS;
  releasing_chain: boolean;
  free: count_t;
  setting: mask_t;
  set_bucket: array[entry_t] of bucket_t;
  clearing: mask_t;
  chain_took: boolean;
  chain_entry: entry_t;
  granted: boolean;
  chosen: 0..WAIT_DEPTH;
  dispatch_key: key_t;
  dispatching: boolean;
  entry_a: entry_t;
  entry_b: entry_t;
  found: 0..2;
  slot: 0..HOLDERS;
  new_taken: boolean;
  new_blocked: boolean;
  enter_wait: boolean;
  enter_mask: mask_t;
  next_wait: 0..WAIT_DEPTH;
begin
  request_bucket := chain_bucket(engine);
  handing := handoff(engine);
  releasing_chain := release_chain(engine);
  free := free_entries();
  for e: entry_t do
    setting[e] := false;
    clearing[e] := false;
    set_bucket[e] := 0;
    enter_mask[e] := false;
  end;
  chain_took := false;
  undefine chain_entry;
  granted := false;
  dispatching := false;
  new_taken := false;
  enter_wait := false;
  chosen := WAIT_DEPTH;

  -- Serve the chain port
  if request_bucket < BUCKETS then
    chain_took := CHAIN_FIRST;
    granted := !locked(request_bucket) & free >= 1;
    if granted then
      for e: entry_t do
        if !lock[e].valid & isundefined(chain_entry) then
          chain_entry := e;
        end;
      end;
      setting[chain_entry] := true;
      set_bucket[chain_entry] := request_bucket;
    end;
  end;

  -- Pick the oldest ready wait-buffer entry
  if !chain_took then
    for i: wait_t do
      if chosen = WAIT_DEPTH & wait_ready(i, credit, free) then
        chosen := i;
      end;
    end;
    if chosen < WAIT_DEPTH then
      dispatching := true;
      dispatch_key := wait[chosen].key;
      if ORDER_CHECK then
        for j: wait_t do
          assert !(j < chosen & wait[j].valid & shares(wait[j].key, dispatch_key))
            "wait-buffer entry overtook an older one on its bucket";
        end;
      end;
    end;
  end;

  -- Take the new request only in an idle cycle
  -- With the rule removed, a blocked request also enters the wait buffer
  -- in a cycle in which a wait-buffer entry dispatches.
  if hash.valid & !chain_took & !wait_full() & credit then
    new_blocked := locked(bucket_a(hash.key)) | locked(bucket_b(hash.key)) | in_wait(hash.key)
                   | free < 2 + RESERVE;
    if !dispatching then
      new_taken := true;
      if new_blocked then
        enter_wait := true;
      else
        dispatching := true;
        dispatch_key := hash.key;
      end;
    elsif !NEW_ONLY_WHEN_IDLE & new_blocked then
      new_taken := true;
      enter_wait := true;
    end;
  end;

  -- Allocate the two dispatch entries
  if dispatching then
    found := 0;
    for e: entry_t do
      if !lock[e].valid & !setting[e] then
        if found = 0 then
          entry_a := e;
        end;
        entry_b := e;
        if found < 2 then
          found := found + 1;
        end;
      end;
    end;
    assert found = 2 "dispatch found fewer than two free entries";
    setting[entry_a] := true;
    set_bucket[entry_a] := bucket_a(dispatch_key);
    setting[entry_b] := true;
    set_bucket[entry_b] := bucket_b(dispatch_key);
    slot := HOLDERS;
    for h: holder_t do
      if !holder[h].valid then
        slot := h;
      end;
    end;
    assert slot < HOLDERS "dispatch found no free holder";
  end;

  -- Count bypasses of waiting requests
  if dispatching then
    for i: wait_t do
      if wait[i].valid & i != chosen & shares(wait[i].key, dispatch_key) then
        wait[i].bypass := wait[i].bypass + 1;
        assert wait[i].bypass <= WAIT_DEPTH - 1 "waiting request bypassed too often";
      end;
    end;
  end;

  -- Build the mask of a request entering the wait buffer
  if enter_wait then
    for e: entry_t do
      if lock[e].valid & uses(hash.key, lock[e].bucket) then
        enter_mask[e] := true;
      end;
    end;
  end;

  -- Add the chain's and older entries' sets to the waiting masks
  for i: wait_t do
    if wait[i].valid then
      for e: entry_t do
        if setting[e] & uses(wait[i].key, set_bucket[e])
           & (!MASK_OLDER_SETS_ONLY | (granted & e = chain_entry) | chosen < i) then
          wait[i].blocked[e] := true;
        end;
      end;
    end;
  end;

  -- Collect the releases
  for h: holder_t do
    if release_bit(release_lane, h) then
      clearing[holder[h].lock_a] := true;
      clearing[holder[h].lock_b] := true;
      holder[h].valid := false;
      undefine holder[h].key;
      undefine holder[h].lock_a;
      undefine holder[h].lock_b;
    end;
  end;
  if releasing_chain then
    for e: entry_t do
      if chain.held[e] then
        clearing[e] := true;
      end;
      chain.held[e] := false;
    end;
    chain.active := false;
    chain.count := 0;
  end;

  -- Hand a holder over to the engine
  if handing < HOLDERS then
    chain.active := true;
    chain.held[holder[handing].lock_a] := true;
    chain.held[holder[handing].lock_b] := true;
    chain.count := 2;
    holder[handing].valid := false;
    undefine holder[handing].key;
    undefine holder[handing].lock_a;
    undefine holder[handing].lock_b;
  end;

  -- Record the chain grant
  if granted then
    chain.held[chain_entry] := true;
    chain.count := chain.count + 1;
  end;

  -- Record the dispatch
  if dispatching then
    holder[slot].valid := true;
    holder[slot].key := dispatch_key;
    holder[slot].lock_a := entry_a;
    holder[slot].lock_b := entry_b;
  end;

  -- Apply sets and clears
  for e: entry_t do
    if clearing[e] then
      assert !setting[e] "entry set and cleared in one cycle";
      lock[e].valid := false;
      undefine lock[e].bucket;
      if MASK_CLEARS then
        for i: wait_t do
          wait[i].blocked[e] := false;
        end;
        enter_mask[e] := false;
      end;
    end;
    if setting[e] then
      lock[e].valid := true;
      lock[e].bucket := set_bucket[e];
    end;
  end;

  -- Remove the dispatched entry and close the gap
  if chosen < WAIT_DEPTH then
    for i: wait_t do
      if i >= chosen & i < WAIT_DEPTH - 1 then
        wait[i] := wait[i + 1];
      end;
    end;
    wait[WAIT_DEPTH - 1].valid := false;
    undefine wait[WAIT_DEPTH - 1].key;
    for e: entry_t do
      wait[WAIT_DEPTH - 1].blocked[e] := false;
    end;
    wait[WAIT_DEPTH - 1].bypass := 0;
  end;

  -- Append the new request to the wait buffer
  if enter_wait then
    next_wait := WAIT_DEPTH;
    for i: wait_t do
      if next_wait = WAIT_DEPTH & !wait[i].valid then
        next_wait := i;
      end;
    end;
    assert next_wait < WAIT_DEPTH "request taken into a full wait buffer";
    wait[next_wait].valid := true;
    wait[next_wait].key := hash.key;
    wait[next_wait].blocked := enter_mask;
    wait[next_wait].bypass := 0;
  end;

  -- Refill the hash stage
  if new_taken then
    hash.valid := false;
    undefine hash.key;
  end;
  if arrival < KEYS & !hash.valid then
    hash.valid := true;
    hash.key := arrival;
  end;
end;
end;
end;
end;
end;

-- Checks
invariant "one owner per bucket"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & lock[e].valid & lock[f].valid) -> lock[e].bucket != lock[f].bucket
    endforall
  endforall;

invariant "wait buffer in age order"
  forall i: wait_t do
    (i > 0 & wait[i].valid) -> wait[i - 1].valid
  endforall;

liveness "every waiting request is dispatched"
  !hash.valid & forall i: wait_t do !wait[i].valid endforall;
