-- SIZES
-- The PSN is scaled from 24 bits to 3. HALF stands for 2^23.
const
  PSN_SPACE: 8;
  HALF: 4;
  WINDOW: 4;                    -- PSNs the requester may have unacknowledged
  PACKETS: 4;
  START_PSN: 6;                 -- the sequence wraps through zero
  REQUEST_DEPTH: 3;
  RESPONSE_DEPTH: 2;
  DESC_DEPTH: 2;

type
  psn_t: 0..PSN_SPACE - 1;
  index_t: 0..PACKETS;          -- PACKETS means none or all
  count_t: 1..HALF;
  msn_t: 0..PACKETS;

  opcode_t: enum { SEND_FIRST, SEND_LAST, READ_REQUEST, SEND_ONLY };
  seq_t: enum { SEQ_IDLE, SEQ_SEND };
  verdict_t: enum { PASS, DUPLICATE, GAP };
  response_kind_t: enum { ACK, NAK, READ_RESPONSE };

  -- The packet's fields follow from its index. The responder reads only the
  -- PSN and opcode, and the index is kept as a ghost for the checks.
  request_t: record
    index: 0..PACKETS - 1;
  end;

  response_t: record
    kind: response_kind_t;
    psn: psn_t;
    index: index_t;             -- ghost
  end;

  descriptor_t: record
    verdict: verdict_t;
    psn: psn_t;
    is_read: boolean;
    nak_was_outstanding: boolean;
    index: index_t;             -- ghost
  end;

var
  -- REQUESTER
  read_count: count_t;          -- chosen at the start, fixed for the run
  oldest: index_t;              -- first packet not acknowledged
  send_next: index_t;           -- next packet to send or resend
  sent_end: index_t;            -- packets sent at least once

  -- LINKS
  request_link: array [0..REQUEST_DEPTH - 1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  response_link: array [0..RESPONSE_DEPTH - 1] of response_t;
  response_count: 0..RESPONSE_DEPTH;

  -- RESPONDER CONTEXT
  expected_psn: psn_t;
  msn: msn_t;
  seq_state: seq_t;
  nak_outstanding: boolean;

  -- DESCRIPTOR QUEUE
  queue: array [0..DESC_DEPTH - 1] of descriptor_t;
  queue_count: 0..DESC_DEPTH;

  -- GHOSTS
  executed: index_t;            -- packets executed by the responder

-- PACKET TABLE
function opcode_of(i: 0..PACKETS - 1): opcode_t;
begin
  switch i
    case 0: return SEND_FIRST;
    case 1: return SEND_LAST;
    case 2: return READ_REQUEST;
  else
    return SEND_ONLY;
  end;
end;

function span_of(i: 0..PACKETS - 1): count_t;
begin
  if opcode_of(i) = READ_REQUEST then
    return read_count;
  end;
  return 1;
end;

function offset_of(i: index_t): 0..PACKETS * HALF;
var sum: 0..PACKETS * HALF;
begin
  sum := 0;
  for j := 0 to PACKETS - 1 do
    if j < i then
      sum := sum + span_of(j);
    end;
  end;
  return sum;
end;

function psn_of(i: index_t): psn_t;
begin
  return (START_PSN + offset_of(i)) % PSN_SPACE;
end;

function completes_message(op: opcode_t): boolean;
begin
  return op = SEND_LAST | op = SEND_ONLY | op = READ_REQUEST;
end;

function messages_before(i: index_t): msn_t;
var n: msn_t;
begin
  n := 0;
  for j := 0 to PACKETS - 1 do
    if j < i & completes_message(opcode_of(j)) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Packet index at PSN distance r from the oldest, or PACKETS if r falls
-- inside a READ's range or past the last packet sent.
function index_at(r: psn_t): index_t;
begin
  for j := 0 to PACKETS - 1 do
    if j >= oldest & j < sent_end & offset_of(j) - offset_of(oldest) = r then
      return j;
    end;
  end;
  return PACKETS;
end;

-- LINK HELPERS
procedure send_request(i: 0..PACKETS - 1);
begin
  request_link[request_count].index := i;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for k := 0 to REQUEST_DEPTH - 1 do
    if k + 1 < request_count then
      request_link[k] := request_link[k + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_link[request_count];
end;

procedure send_response(kind: response_kind_t; p: psn_t; i: index_t);
begin
  response_link[response_count].kind := kind;
  response_link[response_count].psn := p;
  response_link[response_count].index := i;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for k := 0 to RESPONSE_DEPTH - 1 do
    if k + 1 < response_count then
      response_link[k] := response_link[k + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_link[response_count];
end;

procedure push_descriptor(v: verdict_t; p: psn_t; is_read: boolean; i: index_t);
begin
  queue[queue_count].verdict := v;
  queue[queue_count].psn := p;
  queue[queue_count].is_read := is_read;
  queue[queue_count].nak_was_outstanding := nak_outstanding;
  queue[queue_count].index := i;
  queue_count := queue_count + 1;
end;

procedure pop_descriptor();
begin
  for k := 0 to DESC_DEPTH - 1 do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- START
ruleset c: count_t do
  startstate "start"
  begin
    read_count := c;
    oldest := 0;
    send_next := 0;
    sent_end := 0;
    undefine request_link;
    request_count := 0;
    undefine response_link;
    response_count := 0;
    expected_psn := START_PSN;
    msn := 0;
    seq_state := SEQ_IDLE;
    nak_outstanding := false;
    undefine queue;
    queue_count := 0;
    executed := 0;
  end;
end;

-- REQUESTER
rule "requester sends"
  send_next < PACKETS & request_count < REQUEST_DEPTH
  & (send_next < sent_end
     | offset_of(send_next) + span_of(send_next) - offset_of(oldest) <= WINDOW)
==>
begin
  send_request(send_next);
  send_next := send_next + 1;
  if send_next > sent_end then
    sent_end := send_next;
  end;
end;

-- The timer may expire at any time, which also covers early expiry.
rule "requester times out"
  send_next > oldest
==>
begin
  send_next := oldest;
end;

rule "requester receives"
  response_count > 0
==>
var
  message: response_t;
  r: psn_t;
  j: index_t;
begin
  message := response_link[0];
  pop_response();
  r := (message.psn - psn_of(oldest) + PSN_SPACE) % PSN_SPACE;
  j := index_at(r);

  if j < PACKETS then
    assert j = message.index "requester maps a response to the wrong packet";
    switch message.kind
      case ACK:
        assert opcode_of(j) != READ_REQUEST "ACK for a READ request";
        oldest := j + 1;
      case READ_RESPONSE:
        assert opcode_of(j) = READ_REQUEST "read response for a packet that is no READ";
        oldest := j + 1;
      case NAK:
        oldest := j;
        send_next := j;
    end;
    if send_next < oldest then
      send_next := oldest;
    end;
  elsif r >= PSN_SPACE - HALF & message.kind != NAK then
    -- Stale ACKs and read responses answer duplicates and are dropped.
    assert message.index < oldest "response taken as stale for an unacknowledged packet";
  else
    error "response that the requester does not expect";
  end;
end;

rule "requester done"
  oldest = PACKETS & request_count = 0 & response_count = 0 & queue_count = 0
==>
begin
end;

-- LINK FAULTS
ruleset k: 0..REQUEST_DEPTH - 1 do
  rule "request lost"
    k < request_count
  ==>
  begin
    for m := 0 to REQUEST_DEPTH - 1 do
      if m >= k & m + 1 < request_count then
        request_link[m] := request_link[m + 1];
      end;
    end;
    request_count := request_count - 1;
    undefine request_link[request_count];
  end;

  rule "request duplicated"
    k < request_count & request_count < REQUEST_DEPTH
  ==>
  begin
    for m := REQUEST_DEPTH - 1 to 1 by -1 do
      if m > k & m <= request_count then
        request_link[m] := request_link[m - 1];
      end;
    end;
    request_count := request_count + 1;
  end;
end;

ruleset k: 0..RESPONSE_DEPTH - 1 do
  rule "response lost"
    k < response_count
  ==>
  begin
    for m := 0 to RESPONSE_DEPTH - 1 do
      if m >= k & m + 1 < response_count then
        response_link[m] := response_link[m + 1];
      end;
    end;
    response_count := response_count - 1;
    undefine response_link[response_count];
  end;

  rule "response duplicated"
    k < response_count & response_count < RESPONSE_DEPTH
  ==>
  begin
    for m := RESPONSE_DEPTH - 1 to 1 by -1 do
      if m > k & m <= response_count then
        response_link[m] := response_link[m - 1];
      end;
    end;
    response_count := response_count + 1;
  end;
end;

-- RESPONDER VALIDATION
-- A full descriptor queue gives NO_SPACE, and the packet is then dropped
-- with no state change.
rule "responder validates"
  request_count > 0
==>
var
  i: 0..PACKETS - 1;
  op: opcode_t;
  p: psn_t;
  d: psn_t;
begin
  i := request_link[0].index;
  pop_request();
  op := opcode_of(i);
  p := psn_of(i);
  d := (p - expected_psn + PSN_SPACE) % PSN_SPACE;

  if d = 0 then
    if op = SEND_LAST then
      assert seq_state = SEQ_SEND "opcode order fails on a correct requester";
    else
      assert seq_state = SEQ_IDLE "opcode order fails on a correct requester";
    end;
    if queue_count < DESC_DEPTH then
      assert i = executed "new packet executed twice or out of order";
      push_descriptor(PASS, p, op = READ_REQUEST, i);
      expected_psn := (expected_psn + span_of(i)) % PSN_SPACE;
      if completes_message(op) then
        msn := msn + 1;
      end;
      seq_state := op = SEND_FIRST ? SEQ_SEND : SEQ_IDLE;
      nak_outstanding := false;
      executed := executed + 1;
    end;
  elsif d < HALF then
    assert i > executed "gap class for a packet that is executed or expected";
    if queue_count < DESC_DEPTH then
      -- A GAP descriptor carries the expected PSN, which the NAK must name.
      push_descriptor(GAP, expected_psn, false, executed);
      nak_outstanding := true;
    end;
  else
    assert i < executed "duplicate class for a packet not executed";
    if queue_count < DESC_DEPTH then
      push_descriptor(DUPLICATE, p, op = READ_REQUEST, i);
    end;
  end;
end;

-- TRANSPORT ENGINE
rule "transport engine answers"
  queue_count > 0 & response_count < RESPONSE_DEPTH
==>
var
  entry: descriptor_t;
begin
  entry := queue[0];
  pop_descriptor();
  switch entry.verdict
    case PASS, DUPLICATE:
      -- A duplicate READ is served again, as a READ is free of side effects.
      send_response(entry.is_read ? READ_RESPONSE : ACK, entry.psn, entry.index);
    case GAP:
      if !entry.nak_was_outstanding then
        send_response(NAK, entry.psn, entry.index);
      end;
  end;
end;

-- OWNERSHIP
invariant "expected PSN follows the responder's commits"
  expected_psn = psn_of(executed);

invariant "MSN counts completed messages"
  msn = messages_before(executed);

invariant "requester frees only executed packets"
  oldest <= executed;

invariant "responder executes only packets sent"
  executed <= sent_end;

invariant "sequence state is in a SEND only between First and Last"
  (seq_state = SEQ_SEND) = (executed = 1);

-- PROGRESS
liveness "every request completes"
  oldest = PACKETS;
