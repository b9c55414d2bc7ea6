-- Pick pipeline of the scheduling core, one rule firing per core_clk cycle

-- Every register of the enqueue, head-queue refill, grant, eligibility, pick
-- and reservation path is a field of one record, and the procedure cycle
-- computes one clock edge from it and from the cycle's inputs. The link
-- partner is reduced to the credit outstanding on each path, which it
-- returns one credit at a time in any cycle.

const
  NUM_PATHS: 3;
  NUM_GROUPS: 2;
  HQ_DEPTH: 4;
  QUEUE_LIMIT_0: 1;
  QUEUE_LIMIT_1: 2;
  QUEUE_LIMIT_2: 1;
  MAX_QUEUED: 6;
  POOL_ALLOC: 4;
  MAX_COST: 4;
  MAX_WEIGHT: 2;
  WAIT_BOUND: 8;
  DRAIN_CYCLES: 64;

  -- A flushing path outside the model takes the NEXT read port for one
  -- cycle in every TURN_PERIOD at most, and the pick is held in that cycle.
  -- The search lets a turn fall in any cycle, which covers every period, and
  -- the drain below takes one every TURN_PERIOD cycles.
  FLUSH_TURNS: false;
  TURN_PERIOD: 4;

  -- NEXT read tiers by heads plus a read in flight, as in the RTL: a short
  -- path holds fewer than SHORT_HEADS, a thin one fewer than THIN_HEADS
  SHORT_HEADS: 2;
  THIN_HEADS: 3;

  -- Release 1.2 holds the pick after a cycle in which a path is short and
  -- had wanted a read in the cycle before, and chain_last keeps its value in
  -- a held cycle as in a turn. false is 1.1.
  SHORT_HOLD: true;

  -- true lets a modelled path lose the read in any cycle to a short path of
  -- the full-size block; false gives the read to a modelled path whenever one
  -- wants it
  OTHER_READS: true;

  -- A path enabled again after an aborted flush: its heads fall to one or
  -- none while packets stay in NEXT.
  ABORTED_FLUSH: false;

  -- cycles in a row, turns not counted, in which some path may be short
  -- after wanting a read in the cycle before; 0 leaves the count out
  SHORT_BOUND: 0;

  -- held cycles after the last aborted flush; 0 leaves the count out
  HOLD_BOUND: 0;

  -- false picks any backlogged path and holds the counters, to check the
  -- head queues at a depth that the credit state would not leave room for
  CREDIT_MODEL: true;

  -- 0 is the pipeline as decided; every other value breaks one rule
  BROKEN: 0;

  NO_PATH: NUM_PATHS;
  FREE: NUM_PATHS;

  -- each path allocates from its own blocks, one more than its limit
  NUM_BLOCKS: QUEUE_LIMIT_0 + QUEUE_LIMIT_1 + QUEUE_LIMIT_2 + 3;

type
  path_t: 0..NUM_PATHS-1;
  path_or_none_t: 0..NUM_PATHS;
  group_t: 0..NUM_GROUPS-1;
  block_t: 0..NUM_BLOCKS-1;
  block_or_none_t: 0..NUM_BLOCKS;
  cost_t: 1..MAX_COST;
  spend_t: 0..MAX_COST;
  credit_t: -8..15;
  queued_t: 0..MAX_QUEUED;

  entry_t: record
    block: block_t;
    cost: cost_t;
  end;

  head_queue_t: record
    count: 0..HQ_DEPTH;
    slot: array [0..HQ_DEPTH-1] of entry_t;
  end;

  -- thresholds from the counters and head costs of the cycle before
  eligibility_t: record
    head0: boolean;
    head1: boolean;
    dedicated0: boolean;
    dedicated01: boolean;
    dedicated1: boolean;
    pool0: array [spend_t] of boolean;
    pool01: boolean;
    pool1: boolean;
  end;

  pipe_t: record
    -- path queues
    head_queue: array [path_t] of head_queue_t;
    memory_count: array [path_t] of queued_t;
    fetch: array [path_t] of block_t;
    tail: array [path_t] of block_t;
    link_next: array [block_t] of entry_t;
    next_read: record
      valid: boolean;
      path: path_t;
      data: entry_t;
    end;
    -- path picked in the last cycle whose pick was not held
    chain_last: path_or_none_t;
    -- pick held for a short path of the cycle before
    short_hold: boolean;
    -- the path wanted a NEXT read in the cycle before
    want_before: array [path_t] of boolean;
    -- the block of a path with no heads whose NEXT entry is still to be read,
    -- left by an aborted flush
    parked: array [path_t] of boolean;

    -- credit; a decoded grant carries one credit
    dedicated: array [path_t] of credit_t;
    debt: array [path_t] of credit_t;
    pool: credit_t;
    grant: record
      valid: boolean;
      path: path_t;
    end;

    -- scheduler
    eligibility: array [path_t] of eligibility_t;
    pick: record
      valid: boolean;
      path: path_t;
      pool: boolean;
      cost: cost_t;
      block: block_t;
    end;
    reservation: record
      valid: boolean;
      path: path_t;
    end;
    -- the last pick left the pool short of a backlogged path
    closed: boolean;
    turn: array [group_t] of path_t;
    used: array [group_t] of 0..MAX_WEIGHT;

    -- link partner
    outstanding: array [path_t] of credit_t;

    -- checks only: block owner, place in its queue (0 at the head), and
    -- pool credit returned while path 2 waits
    owner: array [block_t] of path_or_none_t;
    place: array [block_t] of queued_t;
    wait_grants: 0..WAIT_BOUND;
    short_run: 0..SHORT_BOUND+1;
    held: 0..HOLD_BOUND+1;
  end;

var
  pipe: pipe_t;

-- configuration
function group(path: path_t): group_t;
begin
  if path = 0 then return 0; endif;
  return 1;
end;

function dedicated_alloc(path: path_t): credit_t;
begin
  if path = 0 then return 2; endif;
  return 0;
end;

function weight(path: path_t): 1..MAX_WEIGHT;
begin
  if path = 1 then return 2; endif;
  return 1;
end;

function path_cost(path: path_t): cost_t;
begin
  switch path
    case 0: return 2;
    case 1: return 1;
    else return MAX_COST;
  endswitch;
end;

function queue_limit(path: path_t): queued_t;
begin
  switch path
    case 0: return QUEUE_LIMIT_0;
    case 1: return QUEUE_LIMIT_1;
    else return QUEUE_LIMIT_2;
  endswitch;
end;

function first_block(path: path_t): block_t;
begin
  switch path
    case 0: return 0;
    case 1: return QUEUE_LIMIT_0 + 1;
    else return QUEUE_LIMIT_0 + QUEUE_LIMIT_1 + 2;
  endswitch;
end;

-- helpers
function minimum(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then return a; endif;
  return b;
end;

function in_flight(var s: pipe_t; path: path_t): 0..1;
begin
  if s.next_read.valid & s.next_read.path = path then return 1; endif;
  return 0;
end;

function queued(var s: pipe_t; path: path_t): queued_t;
begin
  return s.head_queue[path].count + s.memory_count[path] + in_flight(s, path);
end;

function all_empty(var s: pipe_t): boolean;
begin
  return forall path: path_t do queued(s, path) = 0 endforall;
end;

-- Blocks go round the path's own set, so that the blocks of a queue follow
-- one another. Taking the lowest free block gave each queue many namings and
-- the runs a hundred times the states. A released block now stays free until
-- the path has used every other block.
function free_block(var s: pipe_t; path: path_t): block_or_none_t;
var next: block_t;
begin
  if queued(s, path) > 0 then
    if s.tail[path] = first_block(path) + queue_limit(path) then
      next := first_block(path);
    else
      next := s.tail[path] + 1;
    endif;
    if s.owner[next] = FREE then return next; endif;
    return NUM_BLOCKS;
  endif;
  for block := first_block(path) to first_block(path) + queue_limit(path) do
    if s.owner[block] = FREE then return block; endif;
  endfor;
  return NUM_BLOCKS;
end;

-- head known to the pick: the second entry for the path picked last cycle
function backlogged(var s: pipe_t; path: path_t): boolean;
begin
  if s.pick.valid & s.pick.path = path then
    return s.eligibility[path].head1;
  endif;
  return s.eligibility[path].head0;
end;

function dedicated_ok(var s: pipe_t; path: path_t): boolean;
begin
  if s.pick.valid & s.pick.path = path then
    if s.pick.pool then return s.eligibility[path].dedicated1; endif;
    return s.eligibility[path].dedicated01;
  endif;
  return s.eligibility[path].dedicated0;
end;

function pool_ok(var s: pipe_t; path: path_t): boolean;
begin
  if s.pick.valid & s.pick.path = path then
    if BROKEN = 1 then
      -- pool test from the old pool value
      return s.eligibility[path].pool1;
    endif;
    if s.pick.pool then return s.eligibility[path].pool01; endif;
    return s.eligibility[path].pool1;
  endif;
  if s.pick.valid & s.pick.pool & BROKEN != 1 then
    return s.eligibility[path].pool0[s.pick.cost];
  endif;
  return s.eligibility[path].pool0[0];
end;

function pool_open(var s: pipe_t; path: path_t): boolean;
begin
  return (!s.reservation.valid | s.reservation.path = path) & !s.closed;
end;

-- An enqueue goes straight into the head queue when nothing of its path is
-- in memory or being read, and otherwise behind the tail through NEXT.
function direct_enqueue(var s: pipe_t; path: path_t): boolean;
begin
  if BROKEN = 5 then
    -- direct write whenever the head queue has room
    return s.head_queue[path].count < HQ_DEPTH & in_flight(s, path) = 0;
  endif;
  return s.memory_count[path] = 0 & in_flight(s, path) = 0
         & s.head_queue[path].count < HQ_DEPTH;
end;

function supply(var s: pipe_t; path: path_t): 0..HQ_DEPTH;
begin
  return s.head_queue[path].count + in_flight(s, path);
end;

-- A block linked behind the tail waits in NEXT from the cycle after its
-- write, so no read names the entry being written. NEXT has no bypass.
function wants_refill(var s: pipe_t; path: path_t; enqueue_path: path_or_none_t): boolean;
var waiting: queued_t;
begin
  waiting := s.memory_count[path];
  if BROKEN = 7 & enqueue_path = path then
    -- the block counts in the cycle of its write
    if !direct_enqueue(s, path) then waiting := waiting + 1; endif;
  endif;
  return waiting > 0 & supply(s, path) < HQ_DEPTH;
end;

-- 3 short, 2 thin, 1 any other path that wants a read, 0 none
function read_tier(var s: pipe_t; path: path_t; enqueue_path: path_or_none_t): 0..3;
var heads: 0..HQ_DEPTH;
begin
  if !wants_refill(s, path, enqueue_path) then return 0; endif;
  heads := supply(s, path);
  if heads < SHORT_HEADS then return 3; endif;
  if heads < THIN_HEADS then return 2; endif;
  return 1;
end;

function top_tier(var s: pipe_t; enqueue_path: path_or_none_t): 0..3;
var best: 0..3;
begin
  best := 0;
  for path: path_t do
    if read_tier(s, path, enqueue_path) > best then
      best := read_tier(s, path, enqueue_path);
    endif;
  endfor;
  return best;
end;

function any_short(var s: pipe_t; enqueue_path: path_or_none_t): boolean;
begin
  return exists path: path_t do read_tier(s, path, enqueue_path) = 3 endexists;
end;

-- The path picked last before any turn reads ahead of the round-robin when it
-- is thin and no path is short. Another thin path would otherwise take the
-- read that it needs to be picked again next cycle, and two backlogged paths
-- could settle into picks in alternate cycles.
function read_claim(var s: pipe_t; enqueue_path: path_or_none_t; top: 0..3): path_or_none_t;
begin
  if BROKEN = 6 | s.chain_last = NO_PATH | top = 3 then return NO_PATH; endif;
  if read_tier(s, s.chain_last, enqueue_path) != 2 then return NO_PATH; endif;
  return s.chain_last;
end;

-- Outside a turn a modelled path may read if it holds the claim, or if no
-- path holds it and the path is in the highest tier that wants a read. No
-- read for a modelled path stands for a short path of the full-size block
-- winning the round-robin, which it may in any cycle.
function read_allowed(var s: pipe_t; path: path_t; enqueue_path: path_or_none_t): boolean;
var
  tier: 0..3;
  other: 0..3;
begin
  tier := read_tier(s, path, enqueue_path);
  if tier = 0 then return false; endif;
  for path_other: path_t do
    if path_other != path then
      other := read_tier(s, path_other, enqueue_path);
      if other > tier then return false; endif;
      -- another thin path holds the claim
      if other = 2 & tier = 2 & path_other = s.chain_last & BROKEN != 6 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- the read that the drain makes: the claim, else the lowest path of the
-- highest tier
function drain_read(var s: pipe_t): path_or_none_t;
var
  top: 0..3;
  claim: path_or_none_t;
begin
  top := top_tier(s, NO_PATH);
  if top = 0 then return NO_PATH; endif;
  claim := read_claim(s, NO_PATH, top);
  if claim != NO_PATH then return claim; endif;
  for path: path_t do
    if read_tier(s, path, NO_PATH) = top then return path; endif;
  endfor;
  return NO_PATH;
end;

-- one core_clk cycle
procedure cycle(var s: pipe_t; enqueue_path: path_or_none_t; grant_path: path_or_none_t;
                pick_choice: path_or_none_t; refill_choice: path_or_none_t; framer_ready: boolean;
                flush_turn: boolean);
var
  has_head: array [path_t] of boolean;
  dedicated_covers: array [path_t] of boolean;
  pool_covers: array [path_t] of boolean;
  eligible: array [path_t] of boolean;
  candidate: path_t;
  found: boolean;

  picked: boolean;
  pick_group: group_t;
  pick_path: path_t;
  pick_pool: boolean;
  pick_cost: cost_t;
  pick_block: block_t;
  keeps_turn: boolean;

  first_found: boolean;
  first_group: group_t;
  first_path: path_t;
  lacks_pool: boolean;
  short_pool: boolean;
  next_closed: boolean;
  closing: boolean;
  next_dedicated: boolean;
  next_pool: boolean;
  holds: boolean;
  next_reservation_valid: boolean;
  next_reservation_path: path_t;

  repay: credit_t;
  new_dedicated: array [path_t] of credit_t;
  new_debt: array [path_t] of credit_t;
  new_pool: credit_t;
  new_eligibility: array [path_t] of eligibility_t;
  cost0: cost_t;
  cost1: cost_t;

  new_head_queue: array [path_t] of head_queue_t;
  new_memory_count: array [path_t] of queued_t;
  enqueued_block: block_t;
  enqueue_cost: cost_t;
  direct: boolean;
  to_memory: array [path_t] of 0..1;
  write_valid: boolean;
  write_address: block_t;
  write_data: entry_t;
  read_address: array [path_t] of block_t;
  refill_found: boolean;
  refill_path: path_t;
  read_data: entry_t;
  kept: array [path_t] of head_queue_t;
  follower_read: boolean;
  hold: boolean;
  short_now: boolean;
  short_backlogged: boolean;
  short_wanted: boolean;
  want_now: array [path_t] of boolean;
  release_parked: boolean;
begin
  -- a turn, or the short hold registered in the cycle before, holds the pick
  hold := flush_turn | s.short_hold;
  short_now := any_short(s, enqueue_path);
  for path: path_t do
    want_now[path] := wants_refill(s, path, enqueue_path);
  endfor;
  short_backlogged := exists path: path_t do
                        read_tier(s, path, enqueue_path) = 3 & s.want_before[path]
                      endexists;
  short_wanted := short_backlogged;
  if BROKEN = 13 then
    -- want_before taken from this cycle
    short_wanted := short_now;
  endif;

  -- A turn masks the enabled paths, so the cycle after it is never held.
  if flush_turn then short_wanted := false; endif;

  -- eligibility from the registered thresholds and the last pick's spend
  for path: path_t do
    has_head[path] := backlogged(s, path);
    if has_head[path] then
      assert s.head_queue[path].count > 0 "path order: eligibility for a path with an empty head queue";
    endif;
    if CREDIT_MODEL then
      dedicated_covers[path] := dedicated_ok(s, path);
      pool_covers[path] := pool_ok(s, path) & pool_open(s, path);
      eligible[path] := framer_ready & has_head[path]
                        & (dedicated_covers[path] | pool_covers[path]);
    else
      eligible[path] := pick_choice = path & has_head[path];
    endif;

    -- a held pick, as a framer that is not ready would
    if hold then eligible[path] := false; endif;
  endfor;

  -- strict priority, then weighted round-robin from the turn holder
  picked := false;
  keeps_turn := false;
  if !CREDIT_MODEL & pick_choice != NO_PATH then
    picked := eligible[pick_choice];
    pick_path := pick_choice;
  endif;
  for g := NUM_GROUPS-1 to 0 by -1 do
    if CREDIT_MODEL & !picked & exists path: path_t do group(path) = g & eligible[path] endexists then
      picked := true;
      pick_group := g;
    endif;
  endfor;
  if picked & CREDIT_MODEL then
    candidate := s.turn[pick_group];
    if group(candidate) = pick_group & eligible[candidate]
       & s.used[pick_group] < weight(candidate) then
      keeps_turn := true;
      pick_path := candidate;
    else
      found := false;
      for step: 1..NUM_PATHS do
        candidate := (s.turn[pick_group] + step) % NUM_PATHS;
        if !found & group(candidate) = pick_group & eligible[candidate] then
          pick_path := candidate;
          found := true;
        endif;
      endfor;
    endif;
  endif;
  if picked then
    pick_pool := false;
    if CREDIT_MODEL then pick_pool := !dedicated_covers[pick_path]; endif;
    pick_cost := s.head_queue[pick_path].slot[0].cost;
    pick_block := s.head_queue[pick_path].slot[0].block;
    assert s.owner[pick_block] = pick_path & s.place[pick_block] = 0
      "path order: picked packet is not the oldest of its path";
  endif;

  -- pool reservation for the first backlogged path in pick order
  first_found := false;
  for g := NUM_GROUPS-1 to 0 by -1 do
    if CREDIT_MODEL & !first_found & exists path: path_t do group(path) = g & has_head[path] endexists then
      first_found := true;
      first_group := g;
    endif;
  endfor;
  lacks_pool := false;
  short_pool := false;
  if first_found then
    candidate := s.turn[first_group];
    if group(candidate) = first_group & has_head[candidate]
       & s.used[first_group] < weight(candidate) then
      first_path := candidate;
    else
      found := false;
      for step: 1..NUM_PATHS do
        candidate := (s.turn[first_group] + step) % NUM_PATHS;
        if !found & group(candidate) = first_group & has_head[candidate] then
          first_path := candidate;
          found := true;
        endif;
      endfor;
    endif;
    lacks_pool := !dedicated_covers[first_path] & !pool_covers[first_path]
                  & s.head_queue[first_path].slot[0].cost <= POOL_ALLOC;
    short_pool := !dedicated_covers[first_path] & !pool_ok(s, first_path)
                  & s.head_queue[first_path].slot[0].cost <= POOL_ALLOC;
  endif;
  if BROKEN = 3 | !CREDIT_MODEL then
    -- no reservation
    lacks_pool := false;
    short_pool := false;
  endif;

  holds := s.reservation.valid & !(picked & pick_path = s.reservation.path);
  if BROKEN = 4 then
    -- reservation kept after its holder is picked
    holds := s.reservation.valid;
  endif;
  next_reservation_valid := false;
  if holds then
    next_reservation_valid := true;
    next_reservation_path := s.reservation.path;
    if lacks_pool & first_path != s.reservation.path
       & group(first_path) > group(s.reservation.path) then
      next_reservation_path := first_path;
    endif;
  elsif short_pool then
    next_reservation_valid := true;
    next_reservation_path := first_path;
  endif;

  -- counters: the pick's spend and the decoded grant both apply
  new_pool := s.pool;
  for path: path_t do
    new_dedicated[path] := s.dedicated[path];
    new_debt[path] := s.debt[path];
  endfor;
  if picked & CREDIT_MODEL then
    if pick_pool then
      new_pool := new_pool - pick_cost;
      new_debt[pick_path] := new_debt[pick_path] + pick_cost;
    else
      new_dedicated[pick_path] := new_dedicated[pick_path] - pick_cost;
    endif;
  endif;
  repay := 0;
  if s.grant.valid then
    repay := minimum(s.debt[s.grant.path], 1);
    new_debt[s.grant.path] := new_debt[s.grant.path] - repay;
    new_pool := new_pool + repay;
    if BROKEN = 8 then
      -- broken: the repaid credit is added to the pool twice
      new_pool := new_pool + repay;
    endif;
    if BROKEN = 2 then
      -- the repaid credit is added to the dedicated counter as well
      new_dedicated[s.grant.path] := new_dedicated[s.grant.path] + 1;
    else
      new_dedicated[s.grant.path] := new_dedicated[s.grant.path] + 1 - repay;
    endif;
  endif;
  assert new_pool >= 0
         & forall path: path_t do new_dedicated[path] >= 0 & new_debt[path] >= 0 endforall
    "counter below zero";

  -- head queues: pop, refill data, then the enqueue
  for path: path_t do
    new_head_queue[path] := s.head_queue[path];
    kept[path] := s.head_queue[path];
    new_memory_count[path] := s.memory_count[path];
    to_memory[path] := 0;
  endfor;
  if picked then
    for i: 0..HQ_DEPTH-2 do
      new_head_queue[pick_path].slot[i] := new_head_queue[pick_path].slot[i+1];
    endfor;
    undefine new_head_queue[pick_path].slot[HQ_DEPTH-1];
    new_head_queue[pick_path].count := new_head_queue[pick_path].count - 1;
  endif;
  if s.next_read.valid then
    assert new_head_queue[s.next_read.path].count < HQ_DEPTH "path order: head queue overflow on refill";
    new_head_queue[s.next_read.path].slot[new_head_queue[s.next_read.path].count] := s.next_read.data;
    new_head_queue[s.next_read.path].count := new_head_queue[s.next_read.path].count + 1;
    kept[s.next_read.path].slot[kept[s.next_read.path].count] := s.next_read.data;
    kept[s.next_read.path].count := kept[s.next_read.path].count + 1;
  endif;

  write_valid := false;
  if enqueue_path != NO_PATH then
    enqueued_block := free_block(s, enqueue_path);
    enqueue_cost := path_cost(enqueue_path);
    if queued(s, enqueue_path) > 0 then
      write_valid := true;
      write_address := s.tail[enqueue_path];
      write_data.block := enqueued_block;
      write_data.cost := enqueue_cost;
    endif;
    direct := direct_enqueue(s, enqueue_path);
    if direct then
      assert new_head_queue[enqueue_path].count < HQ_DEPTH "path order: head queue overflow on enqueue";
      new_head_queue[enqueue_path].slot[new_head_queue[enqueue_path].count].block := enqueued_block;
      new_head_queue[enqueue_path].slot[new_head_queue[enqueue_path].count].cost := enqueue_cost;
      new_head_queue[enqueue_path].count := new_head_queue[enqueue_path].count + 1;
      kept[enqueue_path].slot[kept[enqueue_path].count].block := enqueued_block;
      kept[enqueue_path].slot[kept[enqueue_path].count].cost := enqueue_cost;
      kept[enqueue_path].count := kept[enqueue_path].count + 1;
    else
      to_memory[enqueue_path] := 1;
      new_memory_count[enqueue_path] := new_memory_count[enqueue_path] + 1;
    endif;
  endif;

  -- NEXT read: none in a flush turn, else a path that the read order allows
  for path: path_t do
    if in_flight(s, path) = 1 then
      read_address[path] := s.next_read.data.block;
    elsif s.memory_count[path] + to_memory[path] > 0 then
      read_address[path] := s.fetch[path];
    endif;
  endfor;
  refill_found := false;
  if !flush_turn & refill_choice != NO_PATH then
    assert read_allowed(s, refill_choice, enqueue_path) "path order: refill out of the read order";
    refill_found := true;
    refill_path := refill_choice;
  endif;
  if refill_found then
    assert s.owner[read_address[refill_path]] = refill_path
      "path order: refill reads the link of a block that has left its queue";
    read_data := s.link_next[read_address[refill_path]];
    assert !isundefined(read_data.block) "path order: refill read an unwritten link entry";
  endif;
  release_parked := false;
  if refill_found then
    release_parked := s.parked[refill_path] & in_flight(s, refill_path) = 0;
  endif;

  -- Eligibility register, from this cycle's counters and the heads that the
  -- path keeps if it is not picked, which include this cycle's refill data
  -- and direct enqueue. The last of them may be picked only once the NEXT
  -- entry of its block is read, in this cycle, or when nothing follows it,
  -- because the read order and flush turns can keep the port from the path
  -- after the pick.
  for path: path_t do
    follower_read := s.memory_count[path] + to_memory[path] = 0;
    if refill_found then
      if refill_path = path then follower_read := true; endif;
    endif;
    if BROKEN = 6 | BROKEN = 9 then
      -- the last head leaves whether or not its NEXT entry was read
      follower_read := true;
    endif;
    if BROKEN = 10 & !flush_turn then
      -- the claim of the path picked last taken for its read
      if read_claim(s, enqueue_path, top_tier(s, enqueue_path)) = path then
        follower_read := true;
      endif;
    endif;
    new_eligibility[path].head0 := kept[path].count >= 2 | (kept[path].count = 1 & follower_read);
    new_eligibility[path].head1 := kept[path].count >= 3 | (kept[path].count = 2 & follower_read);

    -- the credit tests stay undefined where the counters are held
    if CREDIT_MODEL then
      new_eligibility[path].dedicated0 := false;
      new_eligibility[path].dedicated01 := false;
      new_eligibility[path].dedicated1 := false;
      for spend: spend_t do new_eligibility[path].pool0[spend] := false; endfor;
      new_eligibility[path].pool01 := false;
      new_eligibility[path].pool1 := false;
    endif;
    if CREDIT_MODEL & kept[path].count >= 1 then
      cost0 := kept[path].slot[0].cost;
      new_eligibility[path].dedicated0 := s.dedicated[path] >= cost0;
      for spend: spend_t do
        new_eligibility[path].pool0[spend] := s.pool >= cost0 + spend;
      endfor;
    endif;
    if CREDIT_MODEL & kept[path].count >= 2 then
      cost1 := kept[path].slot[1].cost;
      new_eligibility[path].dedicated01 := s.dedicated[path] >= cost0 + cost1;
      new_eligibility[path].dedicated1 := s.dedicated[path] >= cost1;
      new_eligibility[path].pool01 := s.pool >= cost0 + cost1;
      new_eligibility[path].pool1 := s.pool >= cost1;
    endif;
  endfor;

  -- Pool closing: after a pick that spends the pool, or a pick of the holder,
  -- the next cycle's tests against every backlogged path, the picked one with
  -- the packet it sends and with its next packet
  next_closed := false;
  closing := CREDIT_MODEL & picked;
  if closing then
    closing := pick_pool | (s.reservation.valid & s.reservation.path = pick_path);
  endif;
  if closing then
    for path: path_t do
      if new_eligibility[path].head0 then
        next_pool := new_eligibility[path].pool0[pick_pool ? pick_cost : 0];
        if BROKEN = 1 & path = pick_path then
          next_pool := new_eligibility[path].pool0[0];
        endif;
        if !new_eligibility[path].dedicated0 & !next_pool
           & kept[path].slot[0].cost <= POOL_ALLOC then
          next_closed := true;
        endif;
      endif;
      if path = pick_path & new_eligibility[path].head1 then
        if pick_pool then
          next_dedicated := new_eligibility[path].dedicated1;
          next_pool := new_eligibility[path].pool01;
        else
          next_dedicated := new_eligibility[path].dedicated01;
          next_pool := new_eligibility[path].pool1;
        endif;
        if BROKEN = 1 then
          next_pool := new_eligibility[path].pool1;
        endif;
        if !next_dedicated & !next_pool & kept[path].slot[1].cost <= POOL_ALLOC then
          next_closed := true;
        endif;
      endif;
    endfor;
  endif;

  -- clock edge
  if write_valid then
    s.link_next[write_address] := write_data;
  endif;
  if enqueue_path != NO_PATH then
    s.place[enqueued_block] := queued(s, enqueue_path);
    s.owner[enqueued_block] := enqueue_path;
    if direct then s.fetch[enqueue_path] := enqueued_block; endif;
    s.tail[enqueue_path] := enqueued_block;
  endif;
  if picked then
    undefine s.place[pick_block];
    for block := first_block(pick_path) to first_block(pick_path) + queue_limit(pick_path) do
      if s.owner[block] = pick_path & !isundefined(s.place[block]) then
        s.place[block] := s.place[block] - 1;
      endif;
    endfor;
  endif;

  -- the framer releases the block picked in the last cycle
  if s.pick.valid then
    assert !(write_valid & write_address = s.pick.block) "path order: link written for a released block";
    s.owner[s.pick.block] := FREE;
    undefine s.link_next[s.pick.block];
  endif;

  if release_parked then
    s.owner[read_address[refill_path]] := FREE;
    undefine s.link_next[read_address[refill_path]];
    s.parked[refill_path] := false;
  endif;

  if s.next_read.valid then
    s.fetch[s.next_read.path] := s.next_read.data.block;
  endif;
  if refill_found then
    new_memory_count[refill_path] := new_memory_count[refill_path] - 1;
    s.next_read.valid := true;
    s.next_read.path := refill_path;
    s.next_read.data := read_data;
  else
    s.next_read.valid := false;
    undefine s.next_read.path;
    undefine s.next_read.data;
  endif;
  for path: path_t do
    s.head_queue[path] := new_head_queue[path];
    s.memory_count[path] := new_memory_count[path];
    if queued(s, path) = 0 then
      undefine s.fetch[path];
      undefine s.tail[path];
    endif;
  endfor;

  s.pool := new_pool;
  for path: path_t do
    s.dedicated[path] := new_dedicated[path];
    s.debt[path] := new_debt[path];
  endfor;
  s.eligibility := new_eligibility;

  if grant_path = NO_PATH then
    s.grant.valid := false;
    undefine s.grant.path;
  else
    s.grant.valid := true;
    s.grant.path := grant_path;
    s.outstanding[grant_path] := s.outstanding[grant_path] - 1;
  endif;

  if BROKEN = 11 then
    -- the short hold forgets chain_last
    if !flush_turn then s.chain_last := picked ? pick_path : NO_PATH; endif;
  elsif !hold then
    s.chain_last := picked ? pick_path : NO_PATH;
  endif;
  if SHORT_HOLD & BROKEN = 12 then
    -- a held cycle does not hold the next
    s.short_hold := short_wanted & !hold;
  elsif SHORT_HOLD then
    s.short_hold := short_wanted;
  endif;
  s.want_before := want_now;
  if HOLD_BOUND > 0 & s.short_hold & s.held <= HOLD_BOUND then
    s.held := s.held + 1;
  endif;
  if SHORT_BOUND > 0 & !flush_turn then
    if !short_backlogged then
      s.short_run := 0;
    elsif s.short_run <= SHORT_BOUND then
      s.short_run := s.short_run + 1;
    endif;
  endif;

  if picked then
    s.pick.valid := true;
    s.pick.path := pick_path;
    s.pick.pool := pick_pool;
    s.pick.cost := pick_cost;
    s.pick.block := pick_block;
    if CREDIT_MODEL then
      s.outstanding[pick_path] := s.outstanding[pick_path] + pick_cost;
      if keeps_turn then
        s.used[pick_group] := s.used[pick_group] + 1;
      else
        s.turn[pick_group] := pick_path;
        s.used[pick_group] := 1;
      endif;
    endif;
  else
    s.pick.valid := false;
    undefine s.pick.path;
    undefine s.pick.pool;
    undefine s.pick.cost;
    undefine s.pick.block;
  endif;

  s.closed := next_closed;
  s.reservation.valid := next_reservation_valid;
  if next_reservation_valid then
    s.reservation.path := next_reservation_path;
  else
    undefine s.reservation.path;
  endif;

  -- pool credit returned while the cost-4 path waits
  if (picked & pick_path = 2) | queued(s, 2) = 0 then
    s.wait_grants := 0;
  elsif repay > 0 then
    assert s.wait_grants < WAIT_BOUND "starvation: path 2 waited through too many pool returns";
    s.wait_grants := s.wait_grants + 1;
  endif;
end;

-- inputs of one cycle
function inputs_possible(var s: pipe_t; enqueue_path: path_or_none_t; grant_path: path_or_none_t;
                         pick_choice: path_or_none_t; refill_choice: path_or_none_t;
                         framer_ready: boolean; flush_turn: boolean): boolean;
begin
  if flush_turn then
    if !FLUSH_TURNS | refill_choice != NO_PATH | pick_choice != NO_PATH then
      return false;
    endif;
  endif;
  if pick_choice != NO_PATH & s.short_hold then return false; endif;
  if !OTHER_READS & !flush_turn & refill_choice = NO_PATH then
    if top_tier(s, enqueue_path) > 0 then return false; endif;
  endif;
  if CREDIT_MODEL then
    if pick_choice != NO_PATH | refill_choice != NO_PATH then return false; endif;
    if grant_path != NO_PATH then
      if s.outstanding[grant_path] = 0 then return false; endif;
    endif;
  else
    if grant_path != NO_PATH | !framer_ready then return false; endif;
    if pick_choice != NO_PATH then
      if !backlogged(s, pick_choice) then return false; endif;
    endif;
  endif;
  if enqueue_path != NO_PATH then
    if queued(s, enqueue_path) >= queue_limit(enqueue_path) then return false; endif;
  endif;
  if refill_choice != NO_PATH then
    if !read_allowed(s, refill_choice, enqueue_path) then return false; endif;
  endif;
  if enqueue_path != NO_PATH then
    if free_block(s, enqueue_path) = NUM_BLOCKS then return false; endif;
  endif;
  return true;
end;

-- Nothing moves: no pick, NEXT read or grant under way, and every credit home.
-- A path that could never leave again reaches such a state once input stops.
function quiescent(var s: pipe_t): boolean;
begin
  return !s.pick.valid & !s.next_read.valid & !s.grant.valid
         & forall path: path_t do s.outstanding[path] = 0 endforall;
end;

-- Enqueues stop, the framer stays ready, the partner returns one credit a
-- cycle, lowest path first, a flush takes every turn it may, and the read
-- goes to the lowest path that the read order allows; every queued packet
-- must then leave.
function drains(s: pipe_t): boolean;
var
  trial: pipe_t;
  grant_path: path_or_none_t;
  pick_choice: path_or_none_t;
  refill_choice: path_or_none_t;
  flush_turn: boolean;
begin
  trial := s;
  for count: 1..DRAIN_CYCLES do
    if all_empty(trial) then return true; endif;
    flush_turn := FLUSH_TURNS & (count - 1) % TURN_PERIOD = 0;
    grant_path := NO_PATH;
    pick_choice := NO_PATH;
    refill_choice := NO_PATH;
    if !flush_turn then refill_choice := drain_read(trial); endif;
    for path: path_t do
      if CREDIT_MODEL & grant_path = NO_PATH & trial.outstanding[path] > 0 then
        grant_path := path;
      endif;
      if !CREDIT_MODEL & !flush_turn & pick_choice = NO_PATH & backlogged(trial, path) then
        pick_choice := path;
      endif;
    endfor;
    cycle(trial, NO_PATH, grant_path, pick_choice, refill_choice, true, flush_turn);
  endfor;
  return all_empty(trial);
end;

-- start after reset and credit initialization
startstate "credit initialization"
begin
  for path: path_t do
    pipe.head_queue[path].count := 0;
    undefine pipe.head_queue[path].slot;
    pipe.memory_count[path] := 0;
    undefine pipe.fetch[path];
    undefine pipe.tail[path];
    pipe.dedicated[path] := dedicated_alloc(path);
    pipe.debt[path] := 0;
    pipe.outstanding[path] := 0;

    pipe.eligibility[path].head0 := false;
    pipe.eligibility[path].head1 := false;
    pipe.eligibility[path].dedicated0 := false;
    pipe.eligibility[path].dedicated01 := false;
    pipe.eligibility[path].dedicated1 := false;
    for spend: spend_t do pipe.eligibility[path].pool0[spend] := false; endfor;
    pipe.eligibility[path].pool01 := false;
    pipe.eligibility[path].pool1 := false;
  endfor;

  for block: block_t do
    pipe.owner[block] := FREE;
  endfor;
  undefine pipe.link_next;
  undefine pipe.place;

  pipe.next_read.valid := false;
  undefine pipe.next_read.path;
  undefine pipe.next_read.data;
  pipe.chain_last := NO_PATH;
  pipe.short_hold := false;
  for path: path_t do
    pipe.want_before[path] := false;
    pipe.parked[path] := false;
  endfor;
  pipe.short_run := 0;
  pipe.held := 0;

  pipe.pool := POOL_ALLOC;
  pipe.grant.valid := false;
  undefine pipe.grant.path;

  pipe.pick.valid := false;
  undefine pipe.pick.path;
  undefine pipe.pick.pool;
  undefine pipe.pick.cost;
  undefine pipe.pick.block;
  pipe.reservation.valid := false;
  undefine pipe.reservation.path;
  pipe.closed := false;
  for g: group_t do
    pipe.turn[g] := NUM_PATHS-1;
    pipe.used[g] := 0;
  endfor;

  pipe.wait_grants := 0;
end;

-- Nothing waits in NEXT in the credit run, and a flush turn holds the pick as a
-- framer that is not ready does, so framer_ready covers the turns.
ruleset enqueue_path: path_or_none_t; grant_path: path_or_none_t; framer_ready: boolean do
  rule "cycle"
    CREDIT_MODEL
    & inputs_possible(pipe, enqueue_path, grant_path, NO_PATH, NO_PATH, framer_ready, false)
  ==>
  begin
    cycle(pipe, enqueue_path, grant_path, NO_PATH, NO_PATH, framer_ready, false);
  end;
end;

ruleset enqueue_path: path_or_none_t; pick_choice: path_or_none_t; refill_choice: path_or_none_t do
  rule "cycle with a free pick"
    !CREDIT_MODEL
    & inputs_possible(pipe, enqueue_path, NO_PATH, pick_choice, refill_choice, true, false)
  ==>
  begin
    cycle(pipe, enqueue_path, NO_PATH, pick_choice, refill_choice, true, false);
  end;
end;

ruleset enqueue_path: path_or_none_t do
  rule "flush turn"
    !CREDIT_MODEL & FLUSH_TURNS
    & inputs_possible(pipe, enqueue_path, NO_PATH, NO_PATH, NO_PATH, true, true)
  ==>
  begin
    cycle(pipe, enqueue_path, NO_PATH, NO_PATH, NO_PATH, true, true);
  end;
end;

-- An aborted flush leaves the path enabled with its oldest heads released
-- and keep heads or none left, while packets stay in NEXT. With no head and
-- no read under way, the block of the last head is kept for its NEXT entry
-- until that entry is read. The rule stands for the cycles of the flush.
-- want_before is not masked by the enable, so it holds whatever the path
-- wanted in the last cycle of its flush. That is false only when the queue
-- in NEXT started again in that cycle, and the search takes both.
ruleset path: path_t; keep: 0..1; wanted: boolean do
  rule "aborted flush"
    ABORTED_FLUSH & !CREDIT_MODEL
    & pipe.memory_count[path] > 0 & pipe.head_queue[path].count > keep
  ==>
  var
    count: 0..HQ_DEPTH;
    dropped: 0..HQ_DEPTH;
    block: block_t;
  begin
    count := pipe.head_queue[path].count;
    dropped := count - keep;
    for i: 0..HQ_DEPTH-1 do
      if i < dropped then
        block := pipe.head_queue[path].slot[i].block;
        undefine pipe.place[block];
        if i = count - 1 & in_flight(pipe, path) = 0 then
          pipe.parked[path] := true;
        else
          pipe.owner[block] := FREE;
          undefine pipe.link_next[block];
        endif;
      endif;
    endfor;
    for b: block_t do
      if pipe.owner[b] = path & !isundefined(pipe.place[b]) then
        pipe.place[b] := pipe.place[b] - dropped;
      endif;
    endfor;
    for i: 0..HQ_DEPTH-1 do
      if i < keep then
        pipe.head_queue[path].slot[i] := pipe.head_queue[path].slot[i + dropped];
      else
        undefine pipe.head_queue[path].slot[i];
      endif;
    endfor;
    pipe.head_queue[path].count := keep;
    pipe.eligibility[path].head0 := false;
    pipe.eligibility[path].head1 := false;
    pipe.want_before[path] := wanted;
    pipe.short_run := 0;
    pipe.held := 0;
  end;
end;

-- properties
invariant "no credit spent twice: path credit outstanding matches the counters"
  forall path: path_t do
    dedicated_alloc(path) - pipe.dedicated[path] + pipe.debt[path]
      = pipe.outstanding[path] + (pipe.grant.valid & pipe.grant.path = path ? 1 : 0)
  endforall;

invariant "no credit spent twice: pool plus debts equals the allocation"
  pipe.pool + pipe.debt[0] + pipe.debt[1] + pipe.debt[2] = POOL_ALLOC;

-- A pick shifts the heads and the places together, so checking the newest
-- head is enough.
invariant "path order: the head queue holds its path's oldest packets in order"
  forall path: path_t do
    pipe.head_queue[path].count > 0
    -> (pipe.owner[pipe.head_queue[path].slot[pipe.head_queue[path].count - 1].block] = path
        & pipe.place[pipe.head_queue[path].slot[pipe.head_queue[path].count - 1].block]
          = pipe.head_queue[path].count - 1)
  endforall;

invariant "refill: no enabled path stays short of heads beyond the bound"
  SHORT_BOUND = 0 | pipe.short_run <= SHORT_BOUND;

invariant "refill: no more held cycles than the bound after the last aborted flush"
  HOLD_BOUND = 0 | pipe.held <= HOLD_BOUND;

-- A rule, not an invariant, so that the drain runs once for each state rather
-- than once for each rule that reaches it.
rule "drain"
  quiescent(pipe)
==>
begin
  assert drains(pipe) "no deadlock: every queued packet leaves once input stops and credit returns";
end;
