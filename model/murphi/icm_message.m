const
  LATE_CHANGE: true;
  BEYOND_RESERVE: false;    -- startstates where a response needs more than the reserve covers

  POOLS: 2;
  MESSAGES: 2;              -- per pool, in channel order
  ENTRIES: 3;               -- descriptors between offer and grant
  REQUEST: 0;               -- egress port 28 or 29, channel 0
  RESPONSE: 1;              -- egress port 0 or 1, channel 4
  RESERVE: 2;
  SIZE_MAX: 3;
  NEED_MAX: 3;
  COUNT_MAX: 7;

type
  pool_t: 0..POOLS-1;
  message_t: 0..MESSAGES-1;
  count_t: 0..MESSAGES;
  entry_t: 0..ENTRIES-1;
  depth_t: 0..ENTRIES;
  bank_t: 0..1;
  need_t: 0..NEED_MAX;
  size_t: 0..SIZE_MAX;
  credit_t: 0..COUNT_MAX;
  sum_t: 0..15;
  status_t: enum { ABSENT, WAITING, FLIGHT, GRANTED };
  stage_t: enum { OFFERED, ACCEPTED, CHECKED };

  descriptor_t: record
    stage: stage_t;
    count: array [pool_t] of count_t;
    first: array [pool_t] of message_t;
    wave: count_t;
    granted: array [pool_t] of array [message_t] of boolean;
    shadow: array [pool_t] of boolean;
    denied: array [pool_t] of boolean;
  end;

var
  -- CONFIGURATION
  bank: array [pool_t] of bank_t;
  need_header: array [pool_t] of need_t;
  need_data: array [pool_t] of need_t;
  size_header: array [pool_t] of size_t;
  size_data: array [pool_t] of size_t;
  shared_size_header: size_t;
  shared_size_data: size_t;

  -- POOL WORDS AND SHARED POOLS
  dedicated_header: array [pool_t] of credit_t;
  borrowed_header: array [pool_t] of credit_t;
  dedicated_data: array [pool_t] of credit_t;
  borrowed_data: array [pool_t] of credit_t;
  shared_header: credit_t;
  shared_data: credit_t;
  repaid_header: array [pool_t] of credit_t;     -- on its way to the shared pool
  repaid_data: array [pool_t] of credit_t;
  lent_header: array [pool_t] of credit_t;       -- debited and not yet returned
  lent_data: array [pool_t] of credit_t;

  -- DESCRIPTORS
  queue: array [entry_t] of descriptor_t;
  queued: depth_t;

  -- PARSER
  status: array [pool_t] of array [message_t] of status_t;
  blocked: array [pool_t] of boolean;

  -- EGRESS PORTS
  arrived: array [pool_t] of count_t;
  returned: array [pool_t] of count_t;
  return_pending: array [pool_t] of boolean;

-- CONFIGURATION SCOPE

function restricted_pool(p: pool_t): boolean;
begin
  return p = REQUEST;
end;

function coverable(p: pool_t): boolean;
var reserve: sum_t;
begin
  reserve := 0;
  if restricted_pool(p) then
    reserve := RESERVE;
  end;
  return (need_header[p] <= size_header[p] | need_header[p] + reserve <= shared_size_header)
       & (need_data[p] <= size_data[p] | need_data[p] <= shared_size_data);
end;

-- A response must be covered by its own dedicated data, or by its dedicated header or the reserve.
function within_reserve(): boolean;
begin
  return need_data[RESPONSE] <= size_data[RESPONSE]
       & (need_header[RESPONSE] <= size_header[RESPONSE] | need_header[RESPONSE] <= RESERVE);
end;

function in_scope(): boolean;
begin
  for p: pool_t do
    if !coverable(p) then return false; end;
    if need_header[p] = 0 & size_header[p] != 0 then return false; end;
    if need_data[p] = 0 & size_data[p] != 0 then return false; end;
  end;
  if need_header[REQUEST] = NEED_MAX then return false; end;
  if BEYOND_RESERVE then
    return !within_reserve() & bank[REQUEST] = 0 & size_header[REQUEST] = 0 & size_data[REQUEST] = 0;
  end;
  return within_reserve();
end;

-- WAITING MESSAGES

-- Waiting messages are the denied ones to replay and the new ones behind them, in channel order.
function sendable(p: pool_t): count_t;
var count: count_t;
begin
  if blocked[p] then return 0; end;
  count := 0;
  for m: message_t do
    if status[p][m] = WAITING then
      count := count + 1;
    elsif count > 0 & status[p][m] != ABSENT then
      error "parser holds a message behind one it must replay";
    end;
  end;
  return count;
end;

function first_waiting(p: pool_t): message_t;
begin
  for m: message_t do
    if status[p][m] = WAITING then return m; end;
  end;
  error "no message waiting";
  return 0;
end;

function offered_pending(): boolean;
begin
  for e: entry_t do
    if e < queued & queue[e].stage = OFFERED then return true; end;
  end;
  return false;
end;

function holds_pool(p: pool_t): boolean;
begin
  for e: entry_t do
    if e < queued & queue[e].count[p] > 0 then return true; end;
  end;
  return false;
end;

function next_unchecked(): depth_t;
begin
  for e: entry_t do
    if e < queued & queue[e].stage != CHECKED then return e; end;
  end;
  return queued;
end;

-- SHARED CHECK OF ONE WAVE

function wave_size(e: entry_t): count_t;
begin
  if queue[e].count[0] > queue[e].count[1] then
    return queue[e].count[0];
  end;
  return queue[e].count[1];
end;

procedure check_wave(e: entry_t);
var
  w: count_t;
  present: array [pool_t] of boolean;
  ask_header: array [pool_t] of need_t;
  ask_data: array [pool_t] of need_t;
  restricted: array [pool_t] of boolean;
  alone: array [pool_t] of boolean;
  ok: array [pool_t] of boolean;
  counted: boolean;
  others_header: sum_t;
  others_data: sum_t;
  header_ok: boolean;
  data_ok: boolean;
begin
  w := queue[e].wave;

  -- asks
  for p: pool_t do
    present[p] := queue[e].count[p] > w;
    ask_header[p] := 0;
    ask_data[p] := 0;
    if present[p] then
      if dedicated_header[p] < need_header[p] then ask_header[p] := need_header[p]; end;
      if dedicated_data[p] < need_data[p] then ask_data[p] := need_data[p]; end;
    end;
    restricted[p] := LATE_CHANGE & restricted_pool(p) & ask_header[p] > 0;
  end;

  -- a pool that the balance cannot cover on its own asks nothing of the others
  for p: pool_t do
    alone[p] := !LATE_CHANGE
              | (ask_header[p] = 0 | shared_header >= ask_header[p] + (restricted[p] ? RESERVE : 0))
              & (ask_data[p] = 0 | shared_data >= ask_data[p]);
  end;

  -- checks in bank order
  for p: pool_t do
    ok[p] := false;
    if present[p] then
      others_header := 0;
      others_data := 0;
      for q: pool_t do
        if restricted[p] then
          counted := q != p & alone[q] & (bank[q] < bank[p] | !restricted[q]);
        else
          counted := alone[q] & bank[q] < bank[p] & !restricted[q];
        end;
        if counted then
          others_header := others_header + ask_header[q];
          others_data := others_data + ask_data[q];
        end;
      end;
      if restricted[p] then
        header_ok := shared_header >= others_header + ask_header[p] + RESERVE;
        data_ok := shared_data >= others_data + ask_data[p];
      else
        header_ok := ask_header[p] = 0 | shared_header >= others_header + ask_header[p];
        data_ok := ask_data[p] = 0 | shared_data >= others_data + ask_data[p];
      end;
      ok[p] := !queue[e].shadow[p] & header_ok & data_ok;
    end;
  end;

  -- debits and denials
  for p: pool_t do
    if present[p] then
      queue[e].granted[p][w] := ok[p];
      if ok[p] then
        assert shared_header >= ask_header[p] "shared header pool lends more than it holds";
        assert shared_data >= ask_data[p] "shared data pool lends more than it holds";
        shared_header := shared_header - ask_header[p];
        shared_data := shared_data - ask_data[p];
        if ask_header[p] = 0 then
          dedicated_header[p] := dedicated_header[p] - need_header[p];
        else
          borrowed_header[p] := borrowed_header[p] + need_header[p];
        end;
        if ask_data[p] = 0 then
          dedicated_data[p] := dedicated_data[p] - need_data[p];
        else
          borrowed_data[p] := borrowed_data[p] + need_data[p];
        end;
        lent_header[p] := lent_header[p] + need_header[p];
        lent_data[p] := lent_data[p] + need_data[p];
      else
        queue[e].denied[p] := true;
        for f: entry_t do
          if f >= e & f < queued then
            queue[f].shadow[p] := true;
          end;
        end;
      end;
    end;
  end;

  queue[e].wave := w + 1;
  if w + 1 = wave_size(e) then
    queue[e].stage := CHECKED;
    undefine queue[e].wave;
  end;
end;

-- START

ruleset
  request_bank: bank_t;
  header_request: need_t; data_request: need_t; size_header_request: 0..1; size_data_request: 0..1;
  header_response: need_t; data_response: need_t; size_header_response: 0..1; size_data_response: 0..1;
  shared_header_size: 2..3; shared_data_size: 1..2
do
startstate
  bank[REQUEST] := request_bank;
  bank[RESPONSE] := 1 - request_bank;
  need_header[REQUEST] := header_request;
  need_data[REQUEST] := data_request;
  size_header[REQUEST] := size_header_request;
  size_data[REQUEST] := size_data_request;
  need_header[RESPONSE] := header_response;
  need_data[RESPONSE] := data_response;
  size_header[RESPONSE] := size_header_response;
  size_data[RESPONSE] := size_data_response;
  shared_size_header := shared_header_size;
  shared_size_data := shared_data_size;

  for p: pool_t do
    dedicated_header[p] := size_header[p];
    dedicated_data[p] := size_data[p];
    borrowed_header[p] := 0;
    borrowed_data[p] := 0;
    repaid_header[p] := 0;
    repaid_data[p] := 0;
    lent_header[p] := 0;
    lent_data[p] := 0;
    blocked[p] := false;
    arrived[p] := 0;
    returned[p] := 0;
    return_pending[p] := false;
    for m: message_t do
      status[p][m] := ABSENT;
    end;
  end;
  shared_header := shared_size_header;
  shared_data := shared_size_data;
  undefine queue;
  queued := 0;
end;
end;

-- PARSER
-- Messages reach the parser in channel order, and it packs every message it may send into its next
-- descriptor. So a replay goes out with whatever waits beside it, as a parser filling its flits would do.

ruleset p: pool_t do
rule "message reaches the parser"
  exists m: message_t do status[p][m] = ABSENT end
==>
begin
  for m: message_t do
    if status[p][m] = ABSENT then
      status[p][m] := WAITING;
      return;
    end;
  end;
end;
end;

rule "offer descriptor"
  queued < ENTRIES & !offered_pending() & sendable(REQUEST) + sendable(RESPONSE) > 0
==>
var e: entry_t;
begin
  e := queued;
  queue[e].stage := OFFERED;
  for p: pool_t do
    queue[e].count[p] := sendable(p);
    queue[e].shadow[p] := false;
    queue[e].denied[p] := false;
    if queue[e].count[p] > 0 then
      queue[e].first[p] := first_waiting(p);
      for m: message_t do
        if status[p][m] = WAITING then
          status[p][m] := FLIGHT;
        end;
      end;
    end;

    -- offered before the grant of a descriptor that denied the pool
    for f: entry_t do
      if f < queued & queue[f].denied[p] then
        queue[e].shadow[p] := true;
      end;
    end;
  end;
  queued := queued + 1;
end;

-- PARTITION

rule "accept descriptor"
  queued > 0 & queue[queued - 1].stage = OFFERED
==>
begin
  queue[queued - 1].stage := ACCEPTED;
  queue[queued - 1].wave := 0;
end;

rule "check wave"
  next_unchecked() < queued & queue[next_unchecked()].stage = ACCEPTED
==>
begin
  check_wave(next_unchecked());
end;

ruleset p: pool_t do
rule "check return"
  return_pending[p]
==>
var
  repay_header: need_t;
  repay_data: need_t;
begin
  if lent_header[p] < need_header[p] | lent_data[p] < need_data[p] then
    error "return of credits that were never lent";
  end;
  repay_header := need_header[p];
  if borrowed_header[p] < repay_header then repay_header := borrowed_header[p]; end;
  repay_data := need_data[p];
  if borrowed_data[p] < repay_data then repay_data := borrowed_data[p]; end;

  borrowed_header[p] := borrowed_header[p] - repay_header;
  borrowed_data[p] := borrowed_data[p] - repay_data;
  dedicated_header[p] := dedicated_header[p] + need_header[p] - repay_header;
  dedicated_data[p] := dedicated_data[p] + need_data[p] - repay_data;
  repaid_header[p] := repaid_header[p] + repay_header;
  repaid_data[p] := repaid_data[p] + repay_data;
  lent_header[p] := lent_header[p] - need_header[p];
  lent_data[p] := lent_data[p] - need_data[p];
  return_pending[p] := false;
end;

rule "repaid credits reach the shared pool"
  repaid_header[p] + repaid_data[p] > 0
==>
begin
  shared_header := shared_header + repaid_header[p];
  shared_data := shared_data + repaid_data[p];
  repaid_header[p] := 0;
  repaid_data[p] := 0;
end;
end;

-- GRANT AT THE PARSER

rule "grant"
  queued > 0 & queue[0].stage = CHECKED
==>
var
  m: message_t;
begin
  for p: pool_t do
    for k := 0 to MESSAGES - 1 do
      if k < queue[0].count[p] then
        m := queue[0].first[p] + k;
        if status[p][m] != FLIGHT then
          error "grant for a message that is not in flight";
        end;
        if queue[0].granted[p][k] then
          if m != arrived[p] then
            error "channel order broken at the egress port";
          end;
          arrived[p] := arrived[p] + 1;
          status[p][m] := GRANTED;
        else
          status[p][m] := WAITING;
          blocked[p] := true;
        end;
      end;
    end;
  end;

  for e: entry_t do
    if e + 1 < queued then
      queue[e] := queue[e + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;

  -- replay once every descriptor sent with the pool is back
  for p: pool_t do
    if blocked[p] & !holds_pool(p) then
      blocked[p] := false;
    end;
  end;
end;

-- EGRESS PORTS
-- The spine link returns a request's credits only once this port has no response left to send. Responses
-- always drain.

ruleset p: pool_t do
rule "egress returns credits"
  arrived[p] > returned[p] & !return_pending[p]
  & (p = RESPONSE | arrived[RESPONSE] = MESSAGES)
==>
begin
  returned[p] := returned[p] + 1;
  return_pending[p] := true;
end;
end;

-- PROPERTIES

function idle(): boolean;
begin
  return forall p: pool_t do
    returned[p] = MESSAGES & !return_pending[p] & repaid_header[p] = 0 & repaid_data[p] = 0
  end;
end;

assume "configuration in scope" in_scope();

invariant "pool words conserve credits"
  forall p: pool_t do
    dedicated_header[p] + lent_header[p] = size_header[p] + borrowed_header[p]
    & dedicated_data[p] + lent_data[p] = size_data[p] + borrowed_data[p]
    & borrowed_header[p] <= lent_header[p]
    & borrowed_data[p] <= lent_data[p]
  end;

invariant "shared pools conserve credits"
  shared_header + borrowed_header[0] + borrowed_header[1] + repaid_header[0] + repaid_header[1]
    = shared_size_header
  & shared_data + borrowed_data[0] + borrowed_data[1] + repaid_data[0] + repaid_data[1] = shared_size_data;

invariant "every credit back when idle"
  idle() ->
    (shared_header = shared_size_header & shared_data = shared_size_data
     & forall p: pool_t do
         dedicated_header[p] = size_header[p] & dedicated_data[p] = size_data[p]
         & borrowed_header[p] = 0 & borrowed_data[p] = 0
       end);

liveness "every message granted and every credit back" idle();
