-- The bank may grant any eligible head in any order, so the checks hold
-- for every arbitration policy. SRAM timing, forwarding and the class
-- priority are in fdb_bank_pipe.m. Host requests and table writes are left
-- out, and a port keeps at most OUTSTANDING_LIMIT requests unanswered.

const
  PORT_COUNT : 2;
  WORD_COUNT : 2;
  QUEUE_DEPTH : 2;
  -- hardware allows one more than the queue depth, because a credit returns
  -- a cycle before its response; at 3 the model ran past five minutes
  OUTSTANDING_LIMIT : 2;

  -- the port's request register
  WIRE_DEPTH : 1;
  TABLE_KEY : 0;

  -- 0 none, 1 port ignores credits, 2 reads ignore their waits,
  -- 3 writes do not wait for older writes, 4 no response to writes,
  -- 5 two credits per grant, 6 two responses per lookup, 7 no tag compare,
  -- 8 no credit for writes, 9 grants do not clear waits,
  -- 10 writes never granted
  FAULT : 0;

type
  port_t : scalarset (PORT_COUNT);
  word_t : scalarset (WORD_COUNT);
  key_t : 0 .. 1;
  lane_t : 0 .. 1;
  byte_t : 0 .. 1;
  value_t : array [lane_t] of byte_t;
  mask_t : 1 .. 3;
  op_t : enum { LOOKUP, READ, WRITE };
  id_t : 0 .. OUTSTANDING_LIMIT;
  credit_t : 0 .. QUEUE_DEPTH;
  grants_t : 0 .. QUEUE_DEPTH;
  slot_t : 0 .. QUEUE_DEPTH - 1;
  wire_count_t : 0 .. WIRE_DEPTH;
  wire_slot_t : 0 .. WIRE_DEPTH - 1;
  return_t : 0 .. 2 * QUEUE_DEPTH;
  pending_t : 0 .. OUTSTANDING_LIMIT + 1;
  order_t : 0 .. OUTSTANDING_LIMIT;

  request_t : record
    op : op_t;
    key : key_t;
    word : word_t;
    mask : mask_t;
    data : value_t;
    id : id_t;
  end;

  entry_t : record
    request : request_t;
    wait : array [port_t] of grants_t;
    expect : value_t;
  end;

  -- expect is the arrival-order value, carried for the check only
  response_t : record
    id : id_t;
    hit : boolean;
    data : value_t;
    expect : value_t;
  end;

  sent_t : record
    op : op_t;
    key : key_t;
  end;

  port_state_t : record
    credit : credit_t;
    pending : pending_t;
    sent : array [order_t] of sent_t;
  end;

  request_wire_t : record
    count : wire_count_t;
    slot : array [wire_slot_t] of request_t;
  end;

  queue_t : record
    count : credit_t;
    entry : array [slot_t] of entry_t;
  end;

  response_wire_t : record
    count : pending_t;
    slot : array [order_t] of response_t;
  end;

var
  port : array [port_t] of port_state_t;
  request_wire : array [port_t] of request_wire_t;
  credit_wire : array [port_t] of return_t;
  queue : array [port_t] of queue_t;
  response_wire : array [port_t] of response_wire_t;
  image : array [word_t] of value_t;
  arrival_image : array [word_t] of value_t;

function lane_enabled(mask : mask_t; lane : lane_t) : boolean;
begin
  return (lane = 0 & mask != 2) | (lane = 1 & mask != 1);
end;

function can_send(p : port_t) : boolean;
begin
  return request_wire[p].count < WIRE_DEPTH
       & (port[p].credit > 0 & port[p].pending < OUTSTANDING_LIMIT
          | FAULT = 1 & port[p].pending <= OUTSTANDING_LIMIT);
end;

-- ids count from the oldest unanswered request, so that they repeat
procedure send(p : port_t; var request : request_t);
begin
  if port[p].credit > 0 then
    port[p].credit := port[p].credit - 1;
  end;
  request.id := port[p].pending;
  port[p].sent[port[p].pending].op := request.op;
  if request.op = LOOKUP then
    port[p].sent[port[p].pending].key := request.key;
  end;
  port[p].pending := port[p].pending + 1;

  request_wire[p].slot[request_wire[p].count] := request;
  request_wire[p].count := request_wire[p].count + 1;
end;

procedure renumber(p : port_t);
begin
  for s : wire_slot_t do
    if s < request_wire[p].count & request_wire[p].slot[s].id > 0 then
      request_wire[p].slot[s].id := request_wire[p].slot[s].id - 1;
    end;
  end;
  for s : slot_t do
    if s < queue[p].count & queue[p].entry[s].request.id > 0 then
      queue[p].entry[s].request.id := queue[p].entry[s].request.id - 1;
    end;
  end;
  for s : order_t do
    if s < response_wire[p].count & response_wire[p].slot[s].id > 0 then
      response_wire[p].slot[s].id := response_wire[p].slot[s].id - 1;
    end;
  end;
end;

function same_word(a : request_t; b : request_t) : boolean;
begin
  return a.op != LOOKUP & b.op != LOOKUP & a.word = b.word;
end;

startstate
begin
  for p : port_t do
    port[p].credit := QUEUE_DEPTH;
    port[p].pending := 0;
    undefine port[p].sent;
    request_wire[p].count := 0;
    undefine request_wire[p].slot;
    credit_wire[p] := 0;
    queue[p].count := 0;
    undefine queue[p].entry;
    response_wire[p].count := 0;
    undefine response_wire[p].slot;
  end;
  for w : word_t do
    for l : lane_t do
      image[w][l] := 0;
      arrival_image[w][l] := 0;
    end;
  end;
end;

-- port sends

ruleset p : port_t; k : key_t do
  rule "port sends lookup"
    can_send(p)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.op := LOOKUP;
    request.key := k;
    send(p, request);
  end;
end;

ruleset p : port_t; w : word_t do
  rule "port sends read"
    can_send(p)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.op := READ;
    request.word := w;
    send(p, request);
  end;
end;

ruleset p : port_t; w : word_t; m : mask_t do
  rule "port sends write"
    can_send(p)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.op := WRITE;
    request.word := w;
    request.mask := m;
    send(p, request);
  end;
end;

-- bank accepts

ruleset p : port_t do
  rule "bank accepts request"
    request_wire[p].count > 0
  ==>
  var request : request_t;
      entry : entry_t;
  begin
    request := request_wire[p].slot[0];
    for s : wire_slot_t do
      if s < request_wire[p].count - 1 then
        request_wire[p].slot[s] := request_wire[p].slot[s + 1];
      end;
    end;
    request_wire[p].count := request_wire[p].count - 1;
    undefine request_wire[p].slot[request_wire[p].count];

    if queue[p].count = QUEUE_DEPTH then
      error "request without credit";
    end;

    -- older queued entries to the same word
    undefine entry;
    for q : port_t do
      entry.wait[q] := 0;
      for s : slot_t do
        if q != p & s < queue[q].count then
          if same_word(queue[q].entry[s].request, request)
             & !(FAULT = 3 & queue[q].entry[s].request.op = WRITE & request.op = WRITE) then
            entry.wait[q] := s + 1;
          end;
        end;
      end;
    end;

    -- Write data is chosen here as the inverse of the bytes it replaces in
    -- arrival order. Values never steer control, and a write that changes
    -- every byte it writes makes any misordering visible.
    if request.op = READ then
      entry.expect := arrival_image[request.word];
    elsif request.op = WRITE then
      for l : lane_t do
        if lane_enabled(request.mask, l) then
          request.data[l] := 1 - arrival_image[request.word][l];
          arrival_image[request.word][l] := request.data[l];
        end;
      end;
    end;

    entry.request := request;
    queue[p].entry[queue[p].count] := entry;
    queue[p].count := queue[p].count + 1;
  end;
end;

-- bank grants

ruleset p : port_t do
  rule "bank grants head"
    queue[p].count > 0
    & (forall q : port_t do queue[p].entry[0].wait[q] = 0 end
       | FAULT = 2 & queue[p].entry[0].request.op = READ)
    & !(FAULT = 10 & queue[p].entry[0].request.op = WRITE)
  ==>
  var head : entry_t;
      response : response_t;
  begin
    head := queue[p].entry[0];
    for s : slot_t do
      if s < queue[p].count - 1 then
        queue[p].entry[s] := queue[p].entry[s + 1];
      end;
    end;
    queue[p].count := queue[p].count - 1;
    undefine queue[p].entry[queue[p].count];

    for q : port_t do
      for s : slot_t do
        if s < queue[q].count & FAULT != 9 then
          if queue[q].entry[s].wait[p] > 0 then
            queue[q].entry[s].wait[p] := queue[q].entry[s].wait[p] - 1;
          end;
        end;
      end;
    end;

    -- access
    undefine response;
    response.id := head.request.id;
    switch head.request.op
    case LOOKUP:
      response.hit := head.request.key = TABLE_KEY | FAULT = 7;
    case READ:
      response.data := image[head.request.word];
      response.expect := head.expect;
    case WRITE:
      for l : lane_t do
        if lane_enabled(head.request.mask, l) then
          image[head.request.word][l] := head.request.data[l];
        end;
      end;
    end;

    -- response and credit
    if !(FAULT = 4 & head.request.op = WRITE) then
      assert response_wire[p].count <= OUTSTANDING_LIMIT "response wire overflow";
      response_wire[p].slot[response_wire[p].count] := response;
      response_wire[p].count := response_wire[p].count + 1;
    end;
    if FAULT = 6 & head.request.op = LOOKUP then
      assert response_wire[p].count <= OUTSTANDING_LIMIT "response wire overflow";
      response_wire[p].slot[response_wire[p].count] := response;
      response_wire[p].count := response_wire[p].count + 1;
    end;
    if FAULT = 5 then
      credit_wire[p] := credit_wire[p] + 2;
    elsif !(FAULT = 8 & head.request.op = WRITE) then
      credit_wire[p] := credit_wire[p] + 1;
    end;
  end;
end;

-- port receives

ruleset p : port_t do
  rule "port receives credit"
    credit_wire[p] > 0
  ==>
  begin
    credit_wire[p] := credit_wire[p] - 1;
    if port[p].credit = QUEUE_DEPTH then
      error "credit beyond queue depth";
    end;
    port[p].credit := port[p].credit + 1;
  end;
end;

ruleset p : port_t do
  rule "port receives response"
    response_wire[p].count > 0
  ==>
  var response : response_t;
      sent : sent_t;
  begin
    response := response_wire[p].slot[0];
    for s : order_t do
      if s < response_wire[p].count - 1 then
        response_wire[p].slot[s] := response_wire[p].slot[s + 1];
      end;
    end;
    response_wire[p].count := response_wire[p].count - 1;
    undefine response_wire[p].slot[response_wire[p].count];

    if port[p].pending = 0 then
      error "response without request";
    end;
    if response.id != 0 then
      error "response out of order";
    end;

    sent := port[p].sent[0];
    if sent.op = LOOKUP then
      assert response.hit = (sent.key = TABLE_KEY) "lookup hit";
    elsif sent.op = READ then
      assert response.data = response.expect "read data";
    end;

    for s : order_t do
      if s < port[p].pending - 1 then
        port[p].sent[s] := port[p].sent[s + 1];
      end;
    end;
    port[p].pending := port[p].pending - 1;
    undefine port[p].sent[port[p].pending];
    renumber(p);
  end;
end;

invariant "image follows arrival order"
  (forall p : port_t do queue[p].count = 0 end) -> image = arrival_image;

liveness "requests drain"
  forall p : port_t do port[p].pending = 0 end;
