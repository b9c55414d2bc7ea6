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
  -- cycle in every TURN_PERIOD at most. The search lets a turn fall in any
  -- cycle, which covers every period, and the drain below takes one every
  -- TURN_PERIOD cycles.
  FLUSH_TURNS: false;
  TURN_PERIOD: 4;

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
    turn: array [group_t] of path_t;
    used: array [group_t] of 0..MAX_WEIGHT;

    -- link partner
    outstanding: array [path_t] of credit_t;

    -- checks only: block owner, place in its queue (0 at the head), and
    -- pool credit returned while path 2 waits
    owner: array [block_t] of path_or_none_t;
    place: array [block_t] of queued_t;
    wait_grants: 0..WAIT_BOUND;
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

function free_block(var s: pipe_t; path: path_t): block_or_none_t;
begin
  for block: block_t do
    if block >= first_block(path) & block <= first_block(path) + queue_limit(path)
       & s.owner[block] = FREE then
      return block;
    endif;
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
  return !s.reservation.valid | s.reservation.path = path;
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

-- Counts this cycle's enqueue to memory, so the read may hit the NEXT entry
-- being written.
function wants_refill(var s: pipe_t; path: path_t; enqueue_path: path_or_none_t): boolean;
var waiting: queued_t;
begin
  waiting := s.memory_count[path];
  if enqueue_path = path then
    if !direct_enqueue(s, path) then waiting := waiting + 1; endif;
  endif;
  return waiting > 0 & s.head_queue[path].count + in_flight(s, path) < HQ_DEPTH;
end;

-- The path picked last cycle reads first, so that a path picked every cycle
-- keeps its head queue filled.
function refill_priority(var s: pipe_t; enqueue_path: path_or_none_t): boolean;
begin
  if BROKEN = 6 | !s.pick.valid then return false; endif;
  return wants_refill(s, s.pick.path, enqueue_path);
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
  want_refill: array [path_t] of boolean;
  read_address: array [path_t] of block_t;
  refill_found: boolean;
  refill_path: path_t;
  read_data: entry_t;
  head_count: 0..HQ_DEPTH;
  follower_read: boolean;
begin
  -- eligibility from the registered thresholds and the last pick's spend
  for path: path_t do
    has_head[path] := backlogged(s, path);
    dedicated_covers[path] := dedicated_ok(s, path);
    pool_covers[path] := pool_ok(s, path) & pool_open(s, path);
    if has_head[path] then
      assert s.head_queue[path].count > 0 "path order: eligibility for a path with an empty head queue";
    endif;
    if CREDIT_MODEL then
      eligible[path] := framer_ready & has_head[path]
                        & (dedicated_covers[path] | pool_covers[path]);
    else
      eligible[path] := pick_choice = path & has_head[path];
    endif;
  endfor;

  -- strict priority, then weighted round-robin from the turn holder
  picked := false;
  keeps_turn := false;
  for g := NUM_GROUPS-1 to 0 by -1 do
    if !picked & exists path: path_t do group(path) = g & eligible[path] endexists then
      picked := true;
      pick_group := g;
    endif;
  endfor;
  if picked then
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
    pick_pool := CREDIT_MODEL & !dedicated_covers[pick_path];
    pick_cost := s.head_queue[pick_path].slot[0].cost;
    pick_block := s.head_queue[pick_path].slot[0].block;
    assert s.owner[pick_block] = pick_path & s.place[pick_block] = 0
      "path order: picked packet is not the oldest of its path";
  endif;

  -- pool reservation for the first backlogged path in pick order
  first_found := false;
  for g := NUM_GROUPS-1 to 0 by -1 do
    if !first_found & exists path: path_t do group(path) = g & has_head[path] endexists then
      first_found := true;
      first_group := g;
    endif;
  endfor;
  lacks_pool := false;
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
  endif;
  if BROKEN = 3 | !CREDIT_MODEL then
    -- no reservation
    lacks_pool := false;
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
  elsif lacks_pool then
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

  -- eligibility register, from this cycle's counters and head queues
  for path: path_t do
    new_eligibility[path].dedicated0 := false;
    new_eligibility[path].dedicated01 := false;
    new_eligibility[path].dedicated1 := false;
    for spend: spend_t do new_eligibility[path].pool0[spend] := false; endfor;
    new_eligibility[path].pool01 := false;
    new_eligibility[path].pool1 := false;
    if s.head_queue[path].count >= 1 then
      cost0 := s.head_queue[path].slot[0].cost;
      new_eligibility[path].dedicated0 := s.dedicated[path] >= cost0;
      for spend: spend_t do
        new_eligibility[path].pool0[spend] := s.pool >= cost0 + spend;
      endfor;
    endif;
    if s.head_queue[path].count >= 2 then
      cost1 := s.head_queue[path].slot[1].cost;
      new_eligibility[path].dedicated01 := s.dedicated[path] >= cost0 + cost1;
      new_eligibility[path].dedicated1 := s.dedicated[path] >= cost1;
      new_eligibility[path].pool01 := s.pool >= cost0 + cost1;
      new_eligibility[path].pool1 := s.pool >= cost1;
    endif;
  endfor;

  -- head queues: pop, refill data, then the enqueue
  for path: path_t do
    new_head_queue[path] := s.head_queue[path];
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
    else
      to_memory[enqueue_path] := 1;
      new_memory_count[enqueue_path] := new_memory_count[enqueue_path] + 1;
    endif;
  endif;

  -- NEXT read: none in a flush turn, else the path picked last cycle first,
  -- else any path that wants one
  for path: path_t do
    want_refill[path] := wants_refill(s, path, enqueue_path);
    if in_flight(s, path) = 1 then
      read_address[path] := s.next_read.data.block;
    elsif s.memory_count[path] + to_memory[path] > 0 then
      read_address[path] := s.fetch[path];
    endif;
  endfor;
  refill_found := false;
  if !flush_turn & refill_priority(s, enqueue_path) then
    refill_found := true;
    refill_path := s.pick.path;
  elsif !flush_turn & refill_choice != NO_PATH then
    assert want_refill[refill_choice] "path order: refill granted to a path that wants none";
    refill_found := true;
    refill_path := refill_choice;
  endif;
  if refill_found then
    assert s.owner[read_address[refill_path]] = refill_path
      "path order: refill reads the link of a block that has left its queue";
    if write_valid & write_address = read_address[refill_path] & BROKEN != 7 then
      -- the memory returns old data on a read and write of one address
      read_data := write_data;
    else
      read_data := s.link_next[read_address[refill_path]];
    endif;
    assert !isundefined(read_data.block) "path order: refill read an unwritten link entry";
  endif;

  -- A path's last head may be picked only once the NEXT entry of its block
  -- has been read, or when nothing follows it, because the refill can miss
  -- the cycle after the pick (a flush turn, or a path short of heads in the
  -- full-size block).
  for path: path_t do
    head_count := s.head_queue[path].count;
    follower_read := in_flight(s, path) = 1
                     | s.memory_count[path] + to_memory[path] = 0;
    if refill_found then
      if refill_path = path then follower_read := true; endif;
    endif;
    if BROKEN = 6 | BROKEN = 9 then
      -- the last head leaves whether or not its NEXT entry was read
      follower_read := true;
    endif;
    new_eligibility[path].head0 := head_count >= 2 | (head_count = 1 & follower_read);
    new_eligibility[path].head1 := head_count >= 3 | (head_count = 2 & follower_read);
  endfor;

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
    for block: block_t do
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
    if !FLUSH_TURNS | refill_choice != NO_PATH then return false; endif;
  endif;
  if refill_choice != NO_PATH then
    if CREDIT_MODEL then return false; endif;
  endif;
  if enqueue_path != NO_PATH then
    if queued(s, enqueue_path) >= queue_limit(enqueue_path)
       | free_block(s, enqueue_path) = NUM_BLOCKS then
      return false;
    endif;
  endif;
  if CREDIT_MODEL then
    if pick_choice != NO_PATH then return false; endif;
    if grant_path != NO_PATH then
      if s.outstanding[grant_path] = 0 then return false; endif;
    endif;
  else
    if grant_path != NO_PATH | !framer_ready then return false; endif;
    if pick_choice != NO_PATH then
      if !backlogged(s, pick_choice) then return false; endif;
    endif;
  endif;
  if refill_choice != NO_PATH & !flush_turn then
    if !wants_refill(s, refill_choice, enqueue_path) | refill_priority(s, enqueue_path) then
      return false;
    endif;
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
-- cycle, lowest path first, and a flush takes every turn it may; every
-- queued packet must then leave.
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
    grant_path := NO_PATH;
    pick_choice := NO_PATH;
    refill_choice := NO_PATH;
    for path: path_t do
      if refill_choice = NO_PATH & wants_refill(trial, path, NO_PATH) then
        refill_choice := path;
      endif;
      if CREDIT_MODEL & grant_path = NO_PATH & trial.outstanding[path] > 0 then
        grant_path := path;
      endif;
      if !CREDIT_MODEL & pick_choice = NO_PATH & backlogged(trial, path) then
        pick_choice := path;
      endif;
    endfor;
    flush_turn := FLUSH_TURNS & (count - 1) % TURN_PERIOD = 0;
    if refill_priority(trial, NO_PATH) | flush_turn then refill_choice := NO_PATH; endif;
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
  for g: group_t do
    pipe.turn[g] := NUM_PATHS-1;
    pipe.used[g] := 0;
  endfor;

  pipe.wait_grants := 0;
end;

-- Nothing waits in NEXT in the credit run, so a flush turn would change nothing.
ruleset enqueue_path: path_or_none_t; grant_path: path_or_none_t; framer_ready: boolean do
  rule "cycle"
    CREDIT_MODEL
    & inputs_possible(pipe, enqueue_path, grant_path, NO_PATH, NO_PATH, framer_ready, false)
  ==>
  begin
    cycle(pipe, enqueue_path, grant_path, NO_PATH, NO_PATH, framer_ready, false);
  end;
end;

ruleset enqueue_path: path_or_none_t; pick_choice: path_or_none_t; refill_choice: path_or_none_t;
        flush_turn: boolean do
  rule "cycle with a free pick"
    !CREDIT_MODEL
    & inputs_possible(pipe, enqueue_path, NO_PATH, pick_choice, refill_choice, true, flush_turn)
  ==>
  begin
    cycle(pipe, enqueue_path, NO_PATH, pick_choice, refill_choice, true, flush_turn);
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

invariant "no deadlock: every queued packet leaves once input stops and credit returns"
  quiescent(pipe) -> drains(pipe);
