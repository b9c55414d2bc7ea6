-- Credit messages between the transmit scheduler and the link partner

-- The block sends packets on two paths, spending dedicated credit first and
-- the shared pool otherwise, and the partner returns a grant per path for
-- each packet that leaves its buffer. Every action is atomic here, so this
-- model checks the accounting rules and the messages, not the pipeline.

const
  NUM_PATHS: 2;
  POOL_ALLOC: 4;
  MAX_COST: 4;
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 5;
  GRANT_DEPTH: 6;

  -- 0 is the rule set as decided; every other value breaks one rule
  BROKEN: 0;

type
  path_t: 0..NUM_PATHS-1;
  cost_t: 1..MAX_COST;
  credit_t: -8..15;

  packet_t: record
    path: path_t;
    cost: cost_t;
  end;

  buffered_t: record
    cost: cost_t;
    granted: boolean;
  end;

  grant_t: record
    pool: boolean;
    path: path_t;
    count: 1..8;
  end;

var
  -- block
  queue: array [path_t] of record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of cost_t;
  end;
  enabled: array [path_t] of boolean;
  dedicated: array [path_t] of credit_t;
  debt: array [path_t] of credit_t;
  pool: credit_t;
  reserved: boolean;
  reserved_path: path_t;

  -- link, both directions
  link: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH-1] of packet_t;
  end;
  grants: record
    count: 0..GRANT_DEPTH;
    slot: array [0..GRANT_DEPTH-1] of grant_t;
  end;

  -- partner
  buffer: array [path_t] of record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH-1] of buffered_t;
  end;

-- configuration
function dedicated_alloc(path: path_t): 0..MAX_COST;
begin
  if path = 0 then return 1; endif;
  return 0;
end;

function group(path: path_t): 0..3;
begin
  return path;
end;

-- helpers
function minimum(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then return a; endif;
  return b;
end;

function head_cost(path: path_t): cost_t;
begin
  return queue[path].slot[0];
end;

function dedicated_covers(path: path_t): boolean;
begin
  return dedicated[path] >= head_cost(path);
end;

function pool_covers(path: path_t): boolean;
begin
  if BROKEN = 4 then
    -- pool tested against one credit instead of the cost
    return pool >= 1;
  endif;
  if BROKEN = 5 then
    -- pool only once the dedicated counter is empty
    return pool >= head_cost(path) & dedicated[path] = 0;
  endif;
  return pool >= head_cost(path);
end;

function pool_open(path: path_t): boolean;
begin
  return !reserved | reserved_path = path;
end;

function outstanding(path: path_t): credit_t;
var total: credit_t;
begin
  total := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < link.count then
      if link.slot[i].path = path then total := total + link.slot[i].cost; endif;
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < buffer[path].count then
      if !buffer[path].slot[i].granted then total := total + buffer[path].slot[i].cost; endif;
    endif;
  endfor;
  for i: 0..GRANT_DEPTH-1 do
    if i < grants.count then
      if !grants.slot[i].pool & grants.slot[i].path = path then
        total := total + grants.slot[i].count;
      endif;
    endif;
  endfor;
  return total;
end;

function pool_grants_in_flight(): credit_t;
var total: credit_t;
begin
  total := 0;
  for i: 0..GRANT_DEPTH-1 do
    if i < grants.count then
      if grants.slot[i].pool then total := total + grants.slot[i].count; endif;
    endif;
  endfor;
  return total;
end;

function partner_pool_use(): credit_t;
var
  total: credit_t;
  held: credit_t;
begin
  total := 0;
  for path: path_t do
    held := 0;
    for i: 0..LINK_DEPTH-1 do
      if i < buffer[path].count then held := held + buffer[path].slot[i].cost; endif;
    endfor;
    if held > dedicated_alloc(path) then
      total := total + held - dedicated_alloc(path);
    endif;
  endfor;
  return total;
end;

procedure send_grant(pool_grant: boolean; path: path_t; count: cost_t);
begin
  assert grants.count < GRANT_DEPTH "grant channel full";
  grants.slot[grants.count].pool := pool_grant;
  grants.slot[grants.count].path := path;
  grants.slot[grants.count].count := count;
  grants.count := grants.count + 1;
end;

procedure pop_buffer(path: path_t);
begin
  for i: 0..LINK_DEPTH-2 do
    buffer[path].slot[i] := buffer[path].slot[i+1];
  endfor;
  undefine buffer[path].slot[LINK_DEPTH-1];
  buffer[path].count := buffer[path].count - 1;
  if buffer[path].count = 0 then undefine buffer[path].slot; endif;
end;

-- start after reset and credit initialization
startstate "credit initialization"
begin
  for path: path_t do
    queue[path].count := 0;
    undefine queue[path].slot;
    enabled[path] := true;
    dedicated[path] := dedicated_alloc(path);
    debt[path] := 0;
    buffer[path].count := 0;
    undefine buffer[path].slot;
  endfor;
  pool := 0;
  reserved := false;
  undefine reserved_path;
  link.count := 0;
  undefine link.slot;
  grants.count := 0;
  undefine grants.slot;
  send_grant(true, 0, POOL_ALLOC);
  undefine grants.slot[0].path;
end;

-- adapter completes a packet
ruleset path: path_t; cost: cost_t do
  rule "enqueue"
    (cost = 1 | cost = MAX_COST) & queue[path].count < QUEUE_DEPTH
  ==>
  begin
    queue[path].slot[queue[path].count] := cost;
    queue[path].count := queue[path].count + 1;
  end;
end;

-- pick and send, dedicated first, never split
ruleset path: path_t do
  rule "send"
    enabled[path] & queue[path].count > 0 & link.count < LINK_DEPTH
    & (dedicated_covers(path) | (pool_covers(path) & pool_open(path)))
  ==>
  var cost: cost_t;
  begin
    cost := head_cost(path);
    if dedicated_covers(path) then
      dedicated[path] := dedicated[path] - cost;
    else
      pool := pool - cost;
      debt[path] := debt[path] + cost;
    endif;
    if reserved & reserved_path = path then
      reserved := false;
      undefine reserved_path;
    endif;

    link.slot[link.count].path := path;
    link.slot[link.count].cost := cost;
    link.count := link.count + 1;

    queue[path].count := queue[path].count - 1;
    for i: 0..QUEUE_DEPTH-2 do
      if i < queue[path].count then
        queue[path].slot[i] := queue[path].slot[i+1];
      endif;
    endfor;
    undefine queue[path].slot[queue[path].count];
  end;
end;

-- Which path is first in pick order is left open here, so any path that
-- lacks only pool credit may reserve, and a higher group may take over.
ruleset path: path_t do
  rule "reserve pool"
    enabled[path] & queue[path].count > 0 & head_cost(path) <= POOL_ALLOC
    & !dedicated_covers(path) & !(pool_covers(path) & pool_open(path))
    & (!reserved | (reserved_path != path & group(path) > group(reserved_path)))
  ==>
  begin
    reserved := true;
    reserved_path := path;
  end;
end;

-- software
rule "disable path 1"
  enabled[1]
==>
begin
  enabled[1] := false;
  if reserved & reserved_path = 1 then
    reserved := false;
    undefine reserved_path;
  endif;
end;

rule "enable path 1"
  !enabled[1]
==>
begin
  enabled[1] := true;
end;

-- partner receives
rule "partner receives"
  link.count > 0
==>
var packet: packet_t;
begin
  packet := link.slot[0];
  for i: 0..LINK_DEPTH-2 do
    link.slot[i] := link.slot[i+1];
  endfor;
  undefine link.slot[LINK_DEPTH-1];
  link.count := link.count - 1;
  if link.count = 0 then undefine link.slot; endif;

  assert buffer[packet.path].count < LINK_DEPTH "partner buffer overflow: path buffer full";
  buffer[packet.path].slot[buffer[packet.path].count].cost := packet.cost;
  buffer[packet.path].slot[buffer[packet.path].count].granted := false;
  buffer[packet.path].count := buffer[packet.path].count + 1;
  assert partner_pool_use() <= POOL_ALLOC "partner buffer overflow: shared pool exceeded";
end;

-- partner forwards a packet and returns its credit
ruleset path: path_t do
  rule "partner frees"
    buffer[path].count > 0 & grants.count < GRANT_DEPTH
  ==>
  var entry: buffered_t;
  begin
    entry := buffer[path].slot[0];
    pop_buffer(path);
    if !entry.granted then
      send_grant(false, path, entry.cost);
    endif;
  end;
end;

-- broken partner: grants when it starts forwarding, before the space is free
ruleset path: path_t do
  rule "partner grants early"
    BROKEN = 3 & buffer[path].count > 0 & grants.count < GRANT_DEPTH
    & !buffer[path].slot[0].granted
  ==>
  begin
    buffer[path].slot[0].granted := true;
    send_grant(false, path, buffer[path].slot[0].cost);
  end;
end;

-- block receives a grant
rule "grant arrives"
  grants.count > 0
==>
var grant: grant_t;
var repay: credit_t;
begin
  grant := grants.slot[0];
  for i: 0..GRANT_DEPTH-2 do
    grants.slot[i] := grants.slot[i+1];
  endfor;
  undefine grants.slot[GRANT_DEPTH-1];
  grants.count := grants.count - 1;
  if grants.count = 0 then undefine grants.slot; endif;

  if grant.pool then
    pool := pool + grant.count;
  elsif BROKEN = 1 & !enabled[grant.path] then
    -- grant to a disabled path dropped and counted
  else
    if BROKEN = 2 then
      repay := 0;
    else
      repay := minimum(debt[grant.path], grant.count);
    endif;
    debt[grant.path] := debt[grant.path] - repay;
    if BROKEN != 6 then
      -- broken: the repaid credit never reaches the pool
      pool := pool + repay;
    endif;
    dedicated[grant.path] := dedicated[grant.path] + grant.count - repay;
  endif;
end;

-- properties
invariant "no credit spent twice: no counter below zero"
  pool >= 0 & forall path: path_t do dedicated[path] >= 0 & debt[path] >= 0 endforall;

invariant "partner view: each path's outstanding credit matches the block's counters"
  forall path: path_t do
    dedicated_alloc(path) - dedicated[path] + debt[path] = outstanding(path)
  endforall;

invariant "partner view: no path holds more dedicated credit than its allocation"
  forall path: path_t do dedicated[path] <= dedicated_alloc(path) endforall;

invariant "partner view: pool plus debts plus pool grants in flight equals the allocation"
  pool + debt[0] + debt[1] + pool_grants_in_flight() = POOL_ALLOC;

-- adapters may stop, so every queue can empty unless a path is stuck
liveness "no deadlock: every queue can drain"
  forall path: path_t do queue[path].count = 0 endforall;
