const
  PORTS: 2;
  SLICES: 2;
  ORDER_DEPTH: 2;
  REQ_SLOTS: 2;
  OUT_QUEUE: 2;
  RSP_ENTRIES: 1;
  QUEUE_MAX: 2;
  TAGS: ORDER_DEPTH + 1;

type
  port_t: 0..PORTS-1;
  slice_t: 0..SLICES-1;
  tag_t: 0..TAGS-1;

  message_t: record
    port: port_t;
    tag: tag_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_MAX-1] of message_t;
    count: 0..QUEUE_MAX;
  end;

  order_queue_t: record
    entries: array [0..ORDER_DEPTH-1] of slice_t;
    count: 0..ORDER_DEPTH;
  end;

  head_t: record
    valid: boolean;
    slice: slice_t;
    tag: tag_t;
  end;

  output_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  head: array [port_t] of head_t;
  order: array [port_t] of order_queue_t;
  port_output: array [port_t] of output_t;
  last_grant: array [slice_t] of port_t;
  req_credits: array [slice_t] of 0..REQ_SLOTS;
  req_credit_pulses: array [slice_t] of 0..REQ_SLOTS;
  req_link: array [slice_t] of queue_t;
  slots: array [slice_t] of queue_t;
  out_queue: array [slice_t] of queue_t;
  rsp_credits: array [slice_t] of 0..RSP_ENTRIES;
  rsp_credit_pulses: array [slice_t] of 0..RSP_ENTRIES;
  rsp_link: array [slice_t] of queue_t;
  rsp_buffer: array [slice_t] of queue_t;
  closed: boolean;

-- queue helpers

procedure push(var queue: queue_t; message: message_t; limit: 0..QUEUE_MAX);
begin
  assert queue.count < limit "queue overflow";
  queue.entries[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i := 0 to QUEUE_MAX-2 do
    if i + 1 < queue.count then
      queue.entries[i] := queue.entries[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

procedure clear_queue(var queue: queue_t);
begin
  undefine queue.entries;
  queue.count := 0;
end;

-- tags count the responses still owed ahead of a request, so the oldest has tag 0

procedure age_queue(var queue: queue_t; port: port_t);
begin
  for i := 0 to QUEUE_MAX-1 do
    if i < queue.count then
      if queue.entries[i].port = port then
        assert queue.entries[i].tag > 0 "second response to one request";
        queue.entries[i].tag := queue.entries[i].tag - 1;
      end;
    end;
  end;
end;

procedure age(port: port_t);
begin
  if head[port].valid then
    assert head[port].tag > 0 "response before its request was sent";
    head[port].tag := head[port].tag - 1;
  end;
  for s: slice_t do
    age_queue(req_link[s], port);
    age_queue(slots[s], port);
    age_queue(out_queue[s], port);
    age_queue(rsp_link[s], port);
    age_queue(rsp_buffer[s], port);
  end;
end;

function waiting(port: port_t; slice: slice_t): boolean;
begin
  for i := 0 to ORDER_DEPTH-1 do
    if i < order[port].count then
      if order[port].entries[i] = slice then
        return true;
      end;
    end;
  end;
  return false;
end;

function held_by(queue: queue_t; port: port_t): 0..QUEUE_MAX;
var
  total: 0..QUEUE_MAX;
begin
  total := 0;
  for i := 0 to QUEUE_MAX-1 do
    if i < queue.count then
      if queue.entries[i].port = port then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function ordered(port: port_t; slice: slice_t): 0..ORDER_DEPTH;
var
  total: 0..ORDER_DEPTH;
begin
  total := 0;
  for i := 0 to ORDER_DEPTH-1 do
    if i < order[port].count then
      if order[port].entries[i] = slice then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function carried(port: port_t; slice: slice_t): 0..ORDER_DEPTH + 1;
var
  total: 0..ORDER_DEPTH + 1;
begin
  total := held_by(req_link[slice], port) + held_by(slots[slice], port)
    + held_by(out_queue[slice], port) + held_by(rsp_link[slice], port)
    + held_by(rsp_buffer[slice], port);
  if head[port].valid then
    if head[port].slice = slice then
      total := total + 1;
    end;
  end;
  return total;
end;

function empty(): boolean;
begin
  for p: port_t do
    if head[p].valid | order[p].count > 0 | port_output[p].valid then
      return false;
    end;
  end;
  for s: slice_t do
    if req_link[s].count > 0 | slots[s].count > 0 | out_queue[s].count > 0
       | rsp_link[s].count > 0 | rsp_buffer[s].count > 0
       | req_credit_pulses[s] > 0 | rsp_credit_pulses[s] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- noc request accepted into the port stage

ruleset p: port_t; s: slice_t do
  rule "accept"
    !closed & !head[p].valid & order[p].count < ORDER_DEPTH
  ==>
  begin
    head[p].valid := true;
    head[p].slice := s;
    head[p].tag := order[p].count + (port_output[p].valid ? 1 : 0);
    order[p].entries[order[p].count] := s;
    order[p].count := order[p].count + 1;
  end;
end;

-- crossbar arbiter, round robin per slice

ruleset s: slice_t do
  rule "grant"
    req_credits[s] > 0 & exists p: port_t do head[p].valid & head[p].slice = s end
  ==>
  var
    winner: port_t;
    candidate: port_t;
    found: boolean;
    message: message_t;
  begin
    winner := last_grant[s];
    found := false;
    for offset := 1 to PORTS do
      candidate := (last_grant[s] + offset) % PORTS;
      if !found & head[candidate].valid & head[candidate].slice = s then
        winner := candidate;
        found := true;
      end;
    end;
    assert head[winner].valid & head[winner].slice = s "arbiter picked an idle port";
    message.port := winner;
    message.tag := head[winner].tag;
    push(req_link[s], message, REQ_SLOTS);
    req_credits[s] := req_credits[s] - 1;
    last_grant[s] := winner;
    undefine head[winner];
    head[winner].valid := false;
  end;
end;

-- slice input slots and in-order issue

ruleset s: slice_t do
  rule "slice takes request"
    req_link[s].count > 0
  ==>
  begin
    assert slots[s].count < REQ_SLOTS "request arrived without a free slot";
    push(slots[s], req_link[s].entries[0], REQ_SLOTS);
    pop(req_link[s]);
  end;

  rule "slice issues"
    slots[s].count > 0 & out_queue[s].count + slots[s].count <= OUT_QUEUE
  ==>
  begin
    push(out_queue[s], slots[s].entries[0], OUT_QUEUE);
    pop(slots[s]);
    assert req_credit_pulses[s] < REQ_SLOTS "request credit pulses overflow";
    req_credit_pulses[s] := req_credit_pulses[s] + 1;
  end;

  rule "request credit returns"
    req_credit_pulses[s] > 0
  ==>
  begin
    req_credit_pulses[s] := req_credit_pulses[s] - 1;
    assert req_credits[s] < REQ_SLOTS "request credit beyond the slot count";
    req_credits[s] := req_credits[s] + 1;
  end;

  rule "slice sends response"
    out_queue[s].count > 0 & rsp_credits[s] > 0
  ==>
  begin
    push(rsp_link[s], out_queue[s].entries[0], RSP_ENTRIES);
    pop(out_queue[s]);
    rsp_credits[s] := rsp_credits[s] - 1;
  end;

  rule "top takes response"
    rsp_link[s].count > 0
  ==>
  begin
    assert rsp_buffer[s].count < RSP_ENTRIES "response arrived without a free entry";
    assert waiting(rsp_link[s].entries[0].port, s) "response that no port waits for";
    push(rsp_buffer[s], rsp_link[s].entries[0], RSP_ENTRIES);
    pop(rsp_link[s]);
  end;

  rule "response credit returns"
    rsp_credit_pulses[s] > 0
  ==>
  begin
    rsp_credit_pulses[s] := rsp_credit_pulses[s] - 1;
    assert rsp_credits[s] < RSP_ENTRIES "response credit beyond the entry count";
    rsp_credits[s] := rsp_credits[s] + 1;
  end;
end;

-- response path, one slice at the head of each order queue

ruleset p: port_t do
  rule "port takes response"
    order[p].count > 0 & !port_output[p].valid
    & rsp_buffer[order[p].entries[0]].count > 0
    & rsp_buffer[order[p].entries[0]].entries[0].port = p
  ==>
  var
    slice: slice_t;
  begin
    slice := order[p].entries[0];
    port_output[p].valid := true;
    port_output[p].tag := rsp_buffer[slice].entries[0].tag;
    pop(rsp_buffer[slice]);
    for i := 0 to ORDER_DEPTH-2 do
      if i + 1 < order[p].count then
        order[p].entries[i] := order[p].entries[i+1];
      end;
    end;
    order[p].count := order[p].count - 1;
    undefine order[p].entries[order[p].count];
    assert rsp_credit_pulses[slice] < RSP_ENTRIES "response credit pulses overflow";
    rsp_credit_pulses[slice] := rsp_credit_pulses[slice] + 1;
  end;

  rule "noc takes response"
    port_output[p].valid
  ==>
  begin
    assert port_output[p].tag = 0 "response out of request order";
    undefine port_output[p];
    port_output[p].valid := false;
    age(p);
  end;
end;

-- drain check, with no new requests every state must drain, so a stuck
-- state that is not empty is reported as a deadlock

rule "stop requests"
  !closed
==>
begin
  closed := true;
end;

rule "resume requests"
  closed & empty()
==>
begin
  closed := false;
end;

startstate
begin
  for p: port_t do
    undefine head[p];
    head[p].valid := false;
    undefine order[p].entries;
    order[p].count := 0;
    undefine port_output[p];
    port_output[p].valid := false;
  end;
  for s: slice_t do
    last_grant[s] := PORTS - 1;
    req_credits[s] := REQ_SLOTS;
    req_credit_pulses[s] := 0;
    rsp_credits[s] := RSP_ENTRIES;
    rsp_credit_pulses[s] := 0;
    clear_queue(req_link[s]);
    clear_queue(slots[s]);
    clear_queue(out_queue[s]);
    clear_queue(rsp_link[s]);
    clear_queue(rsp_buffer[s]);
  end;
  closed := false;
end;

-- credit accounting

invariant "request credits conserved"
  forall s: slice_t do
    req_credits[s] + req_credit_pulses[s] + req_link[s].count + slots[s].count = REQ_SLOTS
  end;

invariant "response credits conserved"
  forall s: slice_t do
    rsp_credits[s] + rsp_credit_pulses[s] + rsp_link[s].count + rsp_buffer[s].count = RSP_ENTRIES
  end;

invariant "output queue within its size"
  forall s: slice_t do
    out_queue[s].count <= OUT_QUEUE
  end;

-- one response per request

invariant "every outstanding request is held once"
  forall p: port_t do
    forall s: slice_t do
      ordered(p, s) = carried(p, s)
    end
  end;
