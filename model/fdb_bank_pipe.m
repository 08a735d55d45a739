-- One bank, cycle by cycle. Every rule firing is one clock edge, at which
-- each port may put one request into its queue. Host requests and table
-- writes are left out, so lookups only take grant slots.
--
-- The port's request register only delays a free choice by one edge, so it
-- is folded into the credit loop: a credit reaches the port's counter one
-- edge after the bank's registered credit output, and the counter is read
-- for the choice at the next edge, which is two edges after the grant.

const
  PORT_COUNT : 2;
  WORD_COUNT : 2;
  QUEUE_DEPTH : 2;

  -- requests a port may choose: idle, a lookup, then by word a read and
  -- writes with masks 11, 10 and 01
  LOOKUP_KINDS : 1;
  READ_KINDS : 1;
  MASK_KINDS : 3;
  WORD_KINDS : READ_KINDS + MASK_KINDS;
  CHOICE_COUNT : 1 + LOOKUP_KINDS + WORD_COUNT * WORD_KINDS;

  -- both words in image SRAM 0, or word w in image SRAM w
  SHARED_SRAM : false;

  FORWARDING : true;
  SAME_WORD_RULE : true;
  WRITEBACK_STALL : true;
  READS_FIRST : true;

  -- Longest wait of a queue head, in edges, or 0 to leave waits unchecked.
  -- The bound stands in for a liveness property, whose check did not finish
  -- in ten minutes.
  WAIT_LIMIT : 6;

type
  port_t : 0 .. PORT_COUNT - 1;
  winner_t : 0 .. PORT_COUNT;
  word_t : 0 .. WORD_COUNT - 1;
  lane_t : 0 .. 1;
  byte_t : 0 .. 1;
  value_t : array [lane_t] of byte_t;
  mask_t : 1 .. 3;
  op_t : enum { LOOKUP, READ, WRITE };
  count_t : 0 .. QUEUE_DEPTH;
  slot_t : 0 .. QUEUE_DEPTH - 1;
  order_count_t : 0 .. PORT_COUNT * QUEUE_DEPTH;
  order_slot_t : 0 .. PORT_COUNT * QUEUE_DEPTH - 1;
  choice_t : 0 .. CHOICE_COUNT - 1;
  third_choice_t : 0 .. (PORT_COUNT - 2) * (CHOICE_COUNT - 1);
  wait_t : 0 .. WAIT_LIMIT;

  entry_t : record
    op : op_t;
    word : word_t;
    mask : mask_t;
    data : value_t;
    expect : value_t;
    wait : array [port_t] of count_t;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of entry_t;
  end;

  arrival_t : record
    count : order_count_t;
    port : array [order_slot_t] of port_t;
  end;

  stage_t : record
    valid : boolean;
    op : op_t;
    word : word_t;
    mask : mask_t;
    data : value_t;
    expect : value_t;
    value : value_t;
  end;

var
  credit : array [port_t] of count_t;
  credit_return : winner_t;
  credit_counted : winner_t;
  queue : array [port_t] of queue_t;
  arrival : arrival_t;
  granted : stage_t;
  captured : stage_t;
  image : array [word_t] of value_t;
  arrival_image : array [word_t] of value_t;
  head_wait : array [port_t] of wait_t;

-- helpers

function sram_of(w : word_t) : word_t;
begin
  if SHARED_SRAM then
    return 0;
  end;
  return w;
end;

function lane_enabled(mask : mask_t; lane : lane_t) : boolean;
begin
  return (lane = 0 & mask != 2) | (lane = 1 & mask != 1);
end;

function merge(old : value_t; mask : mask_t; data : value_t) : value_t;
var result : value_t;
begin
  result := old;
  for l : lane_t do
    if lane_enabled(mask, l) then
      result[l] := data[l];
    end;
  end;
  return result;
end;

function same_word(a : entry_t; b : entry_t) : boolean;
begin
  return a.op != LOOKUP & b.op != LOOKUP & a.word = b.word;
end;

-- arbiter

function writeback_next(p : port_t) : boolean;
begin
  return captured.valid
       & captured.op = WRITE
       & queue[p].entry[0].op != LOOKUP
       & sram_of(captured.word) = sram_of(queue[p].entry[0].word);
end;

function eligible(p : port_t) : boolean;
begin
  if queue[p].count = 0 then
    return false;
  end;
  if SAME_WORD_RULE then
    for q : port_t do
      if queue[p].entry[0].wait[q] != 0 then
        return false;
      end;
    end;
  end;
  if WRITEBACK_STALL & writeback_next(p) then
    return false;
  end;
  return true;
end;

function head_rank(p : port_t) : order_slot_t;
begin
  for i : order_slot_t do
    if i < arrival.count then
      if arrival.port[i] = p then
        return i;
      end;
    end;
  end;
  error "queue head missing from arrival order";
end;

function priority_class(p : port_t) : 0 .. 1;
begin
  if READS_FIRST & queue[p].entry[0].op = WRITE then
    return 1;
  end;
  return 0;
end;

function arbitrate() : winner_t;
var best : winner_t;
begin
  best := PORT_COUNT;
  for p : port_t do
    if eligible(p) then
      if best = PORT_COUNT then
        best := p;
      elsif priority_class(p) < priority_class(best)
          | (priority_class(p) = priority_class(best) & head_rank(p) < head_rank(best)) then
        best := p;
      end;
    end;
  end;
  return best;
end;

-- an older queued access to the same word, one of the two a write
function overtakes(p : port_t) : boolean;
var seen : array [port_t] of count_t;
    q : port_t;
begin
  for r : port_t do
    seen[r] := 0;
  end;
  for i : order_slot_t do
    if i < head_rank(p) then
      q := arrival.port[i];
      if same_word(queue[q].entry[seen[q]], queue[p].entry[0])
         & (queue[q].entry[seen[q]].op = WRITE | queue[p].entry[0].op = WRITE) then
        return true;
      end;
      seen[q] := seen[q] + 1;
    end;
  end;
  return false;
end;

-- queue operations

procedure pop(p : port_t);
var rank : order_slot_t;
begin
  rank := head_rank(p);
  for i : order_slot_t do
    if i >= rank & i < arrival.count - 1 then
      arrival.port[i] := arrival.port[i + 1];
    end;
  end;
  arrival.count := arrival.count - 1;
  undefine arrival.port[arrival.count];

  for s : slot_t do
    if s < queue[p].count - 1 then
      queue[p].entry[s] := queue[p].entry[s + 1];
    end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];

  for q : port_t do
    for s : slot_t do
      if s < queue[q].count then
        if queue[q].entry[s].wait[p] > 0 then
          queue[q].entry[s].wait[p] := queue[q].entry[s].wait[p] - 1;
        end;
      end;
    end;
  end;
end;

procedure enqueue(p : port_t; choice : choice_t);
var entry : entry_t;
    kind : 0 .. WORD_KINDS - 1;
begin
  assert queue[p].count < QUEUE_DEPTH "request without credit";
  credit[p] := credit[p] - 1;
  undefine entry;
  if choice <= LOOKUP_KINDS then
    entry.op := LOOKUP;
  else
    entry.word := (choice - LOOKUP_KINDS - 1) / WORD_KINDS;
    kind := (choice - LOOKUP_KINDS - 1) % WORD_KINDS;
    if kind < READ_KINDS then
      entry.op := READ;
    else
      entry.op := WRITE;
      entry.mask := 3 - (kind - READ_KINDS);
    end;
  end;

  -- older entries to the same word, by queue
  for q : port_t do
    entry.wait[q] := 0;
    for s : slot_t do
      if q != p & s < queue[q].count then
        if same_word(queue[q].entry[s], entry) then
          entry.wait[q] := s + 1;
        end;
      end;
    end;
  end;

  -- arrival-order reference; write data flips every byte it writes
  if entry.op = READ then
    entry.expect := arrival_image[entry.word];
  elsif entry.op = WRITE then
    for l : lane_t do
      if lane_enabled(entry.mask, l) then
        entry.data[l] := 1 - arrival_image[entry.word][l];
      end;
    end;
    arrival_image[entry.word] := merge(arrival_image[entry.word], entry.mask, entry.data);
  end;

  queue[p].entry[queue[p].count] := entry;
  queue[p].count := queue[p].count + 1;
  arrival.port[arrival.count] := p;
  arrival.count := arrival.count + 1;
end;

startstate
begin
  credit_return := PORT_COUNT;
  credit_counted := PORT_COUNT;
  for p : port_t do
    credit[p] := QUEUE_DEPTH;
    queue[p].count := 0;
    undefine queue[p].entry;
    head_wait[p] := 0;
  end;
  arrival.count := 0;
  undefine arrival.port;
  undefine granted;
  granted.valid := false;
  undefine captured;
  captured.valid := false;
  for w : word_t do
    for l : lane_t do
      image[w][l] := 0;
      arrival_image[w][l] := 0;
    end;
  end;
end;

-- a third port is there only when PORT_COUNT is 3
ruleset choice0 : choice_t; choice1 : choice_t; choice2 : third_choice_t do
  rule "clock edge"
    (choice0 = 0 | credit[0] > 0)
    & (choice1 = 0 | credit[1] > 0)
    & (choice2 = 0 | credit[PORT_COUNT - 1] > 0)
  ==>
  var winner : winner_t;
      sram_image : array [word_t] of value_t;
      merged : value_t;
      forward : boolean;
      queued : array [port_t] of count_t;
  begin
    winner := arbitrate();
    if winner != PORT_COUNT then
      if writeback_next(winner) then
        error "image SRAM read and write-back at one edge";
      end;
      if overtakes(winner) then
        error "same-word access out of arrival order";
      end;
    end;
    sram_image := image;
    for p : port_t do
      queued[p] := queue[p].count;
    end;

    -- edge 4: response, or write-back of the merged word
    if captured.valid then
      if captured.op = READ then
        assert captured.value = captured.expect "read data";
      elsif captured.op = WRITE then
        merged := merge(captured.value, captured.mask, captured.data);
        image[captured.word] := merged;
      end;
    end;

    -- edge 3: capture, or forward from the write one stage ahead
    forward := FORWARDING & granted.valid & captured.valid & captured.op = WRITE
             & granted.op != LOOKUP & captured.word = granted.word;
    captured := granted;
    if forward then
      captured.value := merged;
    end;

    -- edge 2: grant
    undefine granted;
    granted.valid := false;
    if winner != PORT_COUNT then
      granted.valid := true;
      granted.op := queue[winner].entry[0].op;
      if granted.op != LOOKUP then
        granted.word := queue[winner].entry[0].word;
        granted.value := sram_image[granted.word];
      end;
      if granted.op = READ then
        granted.expect := queue[winner].entry[0].expect;
      elsif granted.op = WRITE then
        granted.mask := queue[winner].entry[0].mask;
        granted.data := queue[winner].entry[0].data;
      end;
      pop(winner);
    end;

    -- head waits
    for p : port_t do
      if queued[p] = 0 | winner = p | WAIT_LIMIT = 0 then
        head_wait[p] := 0;
      elsif head_wait[p] = WAIT_LIMIT then
        error "queue head waits beyond the limit";
      else
        head_wait[p] := head_wait[p] + 1;
      end;
    end;

    -- edge 1: queues capture, lower requester first
    if choice0 != 0 then
      enqueue(0, choice0);
    end;
    if choice1 != 0 then
      enqueue(1, choice1);
    end;
    if choice2 != 0 then
      enqueue(PORT_COUNT - 1, choice2);
    end;

    -- credit output register, then the port's counter
    if credit_counted != PORT_COUNT then
      credit[credit_counted] := credit[credit_counted] + 1;
    end;
    credit_counted := credit_return;
    credit_return := winner;
  end;
end;

invariant "image follows arrival order"
  (forall p : port_t do queue[p].count = 0 end) & !granted.valid & !captured.valid
  -> image = arrival_image;
