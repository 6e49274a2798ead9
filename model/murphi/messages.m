-- Scratchpad column at the message level: two ports, two slices, two addresses, two tags

const
  PORTS: 2;
  SLICES: 2;
  DQ_SIZE: 2;
  QUEUE_SIZE: 1;

  -- Requests between the neighbour and a slice's request head, column-wide
  REQUEST_LIMIT: 2;

  -- Both tags name entry 0 of slice 0 and differ only in colour
  OWNER: 0;
  DESTINATION: 1;

type
  Port: 0..PORTS-1;
  Slice: 0..SLICES-1;
  Address: 0..1;
  Local: 0..1;
  Colour: 0..1;
  Mode: 0..1;
  Credit: 0..QUEUE_SIZE;
  DqIndex: 0..DQ_SIZE-1;
  DqCount: 0..DQ_SIZE;

  -- Word values: 0 is the reset content and port p stores p + 1
  Value: 0..2;

  Request: record
    full: boolean;
    store: boolean;
    address: Address;
    value: Value;
    colour: Colour;
    port: Port;
  end;

  SliceRequest: record
    full: boolean;
    store: boolean;
    local: Local;
    value: Value;
    colour: Colour;
    port: Port;
  end;

  Operand: record
    full: boolean;
    colour: Colour;
    value: Port;
  end;

  -- Results and pairs carry the identity of their halves, not the data: the load
  -- data is checked where the load reads it and then only moves
  Result: record
    full: boolean;
    colour: Colour;
  end;

  Pair: record
    full: boolean;
    colour: Colour;
    load_colour: Colour;
    operand_colour: Colour;
    operand: Port;
  end;

  Link: record
    credit: Credit;
  end;

  DqEntry: record
    local: Local;
    value: Value;
  end;

  TagEntry: record
    has_result: boolean;
    has_operand: boolean;
    colour: Colour;
    operand: Port;
  end;

  Outstanding: record
    load_sent: boolean;
    operand_sent: boolean;
    operand: Port;
    abandoned: boolean;
  end;

  Config: record
    valid: boolean;
    mode: Mode;
    table_clear: boolean;
  end;

var
  -- neighbour column
  outstanding: array[Colour] of Outstanding;
  misuse: boolean;
  quiet: boolean;
  requests: 0..REQUEST_LIMIT;

  -- port queues and their links from the neighbour
  request_link: array[Port] of Link;
  operand_link: array[Port] of Link;
  port_request: array[Port] of Request;
  port_operand: array[Port] of Operand;

  -- slices
  slice_request_link: array[Slice] of Link;
  slice_request: array[Slice] of SliceRequest;
  dq: array[Slice] of array[DqIndex] of DqEntry;
  dq_count: array[Slice] of DqCount;
  bank: array[Slice] of array[Local] of Value;
  memory: array[Slice] of array[Local] of Value;
  result_egress: array[Slice] of Result;

  -- owner slice tag match
  result_link: Link;
  result_ingress: Result;
  operand_ingress_link: Link;
  operand_ingress: Operand;
  entry: TagEntry;
  pair_egress: Pair;

  -- pair path
  pair_link: Link;
  port_pair: Pair;
  neighbour_pair_link: Link;

  -- configuration
  mode: Mode;
  configured: boolean;
  shadow: Config;
  pending: Config;

-- Interleave

function slice_of(m: Mode; a: Address): Slice;
begin
  if m = 0 then
    return a;
  end;
  return 0;
end;

function local_of(m: Mode; a: Address): Local;
begin
  if m = 0 then
    return 0;
  end;
  return a;
end;

-- Credits

procedure send(var l: Link);
begin
  if l.credit = 0 then
    error "send without credit";
  end;
  l.credit := l.credit - 1;
end;

-- A freed slot is credited at once; the register delay adds no new order at this level
procedure credit_now(var l: Link);
begin
  if l.credit = QUEUE_SIZE then
    error "credit overflow";
  end;
  l.credit := l.credit + 1;
end;

-- Column state

function column_idle(): boolean;
begin
  for p: Port do
    if port_request[p].full | port_operand[p].full then
      return false;
    end;
  end;
  for s: Slice do
    if slice_request[s].full | result_egress[s].full | dq_count[s] > 0 then
      return false;
    end;
  end;
  return !result_ingress.full & !operand_ingress.full;
end;

-- A commit waits only for requests, DQ stores and results before the table
function in_flight(): boolean;
begin
  for s: Slice do
    if slice_request[s].full | result_egress[s].full | dq_count[s] > 0 then
      return true;
    end;
  end;
  return result_ingress.full;
end;

function any_outstanding(): boolean;
begin
  for c: Colour do
    if outstanding[c].load_sent | outstanding[c].operand_sent then
      return true;
    end;
  end;
  return false;
end;

procedure forget(c: Colour);
begin
  undefine outstanding[c];
  outstanding[c].load_sent := false;
  outstanding[c].operand_sent := false;
  outstanding[c].abandoned := false;
end;

function pair_in_flight(c: Colour): boolean;
begin
  return pair_egress.full & pair_egress.colour = c | port_pair.full & port_pair.colour = c;
end;

-- Pair delivery check

procedure deliver(pair: Pair);
begin
  if pair.load_colour != pair.colour | pair.operand_colour != pair.colour then
    error "pair from mismatched tags";
  end;
  alias o: outstanding[pair.colour] do
    if !(o.load_sent & o.operand_sent) then
      error "pair for a tag with no load and operand outstanding";
    end;
    if pair.operand != o.operand then
      error "pair carries the wrong operand";
    end;
    forget(pair.colour);
  end;
end;

procedure make_pair(c: Colour; operand: Port; load_colour: Colour; operand_colour: Colour);
begin
  if pair_egress.full then
    error "pair without a reserved egress slot";
  end;
  pair_egress.full := true;
  pair_egress.colour := c;
  pair_egress.load_colour := load_colour;
  pair_egress.operand_colour := operand_colour;
  pair_egress.operand := operand;
end;

procedure clear_entry();
begin
  undefine entry;
  entry.has_result := false;
  entry.has_operand := false;
end;

-- The interleave mode is chosen at the start and rewritten unchanged by each commit
ruleset start_mode: Mode do
startstate
begin
  for c: Colour do
    forget(c);
  end;
  misuse := false;
  quiet := false;
  requests := 0;

  for p: Port do
    request_link[p].credit := 0;
    operand_link[p].credit := 0;
    undefine port_request[p];
    port_request[p].full := false;
    undefine port_operand[p];
    port_operand[p].full := false;
  end;

  for s: Slice do
    slice_request_link[s].credit := QUEUE_SIZE;
    undefine slice_request[s];
    slice_request[s].full := false;
    undefine dq[s];
    dq_count[s] := 0;
    for l: Local do
      bank[s][l] := 0;
      memory[s][l] := 0;
    end;
    undefine result_egress[s];
    result_egress[s].full := false;
  end;

  result_link.credit := QUEUE_SIZE;
  undefine result_ingress;
  result_ingress.full := false;
  operand_ingress_link.credit := QUEUE_SIZE;
  undefine operand_ingress;
  operand_ingress.full := false;
  clear_entry();
  undefine pair_egress;
  pair_egress.full := false;

  pair_link.credit := QUEUE_SIZE;
  undefine port_pair;
  port_pair.full := false;
  neighbour_pair_link.credit := QUEUE_SIZE;

  -- After a core reset the ring side commits its shadow again, without the clear bit
  mode := start_mode;
  configured := false;
  shadow.valid := true;
  shadow.mode := start_mode;
  shadow.table_clear := false;
  undefine pending;
  pending.valid := false;
end;
end;

-- Neighbour: requests

-- Stores go to address 0 only, which both ports load; this keeps the model under five minutes
ruleset p: Port; a: 0..0 do
  rule "store"
    request_link[p].credit > 0 & !quiet & requests < REQUEST_LIMIT
  ==>
  begin
    requests := requests + 1;
    send(request_link[p]);
    if port_request[p].full then
      error "request into a full port queue";
    end;
    port_request[p].full := true;
    port_request[p].store := true;
    port_request[p].address := a;
    port_request[p].port := p;
    port_request[p].value := p + 1;
  end;
end;

ruleset p: Port; a: Address; c: Colour do
  rule "load"
    request_link[p].credit > 0 & !quiet & !outstanding[c].load_sent & !outstanding[c].abandoned
    & requests < REQUEST_LIMIT
  ==>
  begin
    requests := requests + 1;
    -- A second live tag on one entry breaks the interface rule; we allow it to check that it ends in drops
    if outstanding[1 - c].load_sent | outstanding[1 - c].operand_sent then
      misuse := true;
    end;
    send(request_link[p]);
    if port_request[p].full then
      error "request into a full port queue";
    end;
    port_request[p].full := true;
    port_request[p].store := false;
    port_request[p].address := a;
    port_request[p].colour := c;
    port_request[p].port := p;
    outstanding[c].load_sent := true;
  end;
end;

ruleset p: Port; c: Colour do
  rule "operand"
    operand_link[p].credit > 0 & !quiet & !outstanding[c].operand_sent & !outstanding[c].abandoned
  ==>
  begin
    if outstanding[1 - c].load_sent | outstanding[1 - c].operand_sent then
      misuse := true;
    end;
    send(operand_link[p]);
    if port_operand[p].full then
      error "operand into a full port queue";
    end;
    port_operand[p].full := true;
    port_operand[p].colour := c;
    port_operand[p].value := p;
    outstanding[c].operand_sent := true;
    outstanding[c].operand := p;
  end;
end;

-- Neighbour: ring writes

ruleset table_clear: boolean do
  rule "ring write"
    !shadow.valid & !pending.valid & (!table_clear | column_idle())
  ==>
  begin
    shadow.valid := true;
    shadow.mode := mode;
    shadow.table_clear := table_clear;

    -- Tags still open at a clear write are given up, and the neighbour sends nothing
    -- more until the core has copied the clear
    if table_clear then
      quiet := true;
      for c: Colour do
        if (outstanding[c].load_sent | outstanding[c].operand_sent) & !pair_in_flight(c) then
          outstanding[c].abandoned := true;
        end;
      end;
    end;
  end;
end;

-- Configuration handshake and commit

rule "core copies shadow"
  shadow.valid & !pending.valid
==>
begin
  pending := shadow;
  undefine shadow;
  shadow.valid := false;
  quiet := false;
end;

rule "commit applied"
  pending.valid & !in_flight()
==>
begin
  mode := pending.mode;
  if pending.table_clear then
    if entry.has_result | entry.has_operand then
      if !outstanding[entry.colour].abandoned then
        error "clear discards a half sent after the clear was written";
      end;
    end;
    clear_entry();
    for c: Colour do
      if outstanding[c].abandoned then
        forget(c);
      end;
    end;
    misuse := false;
  end;
  if !configured then
    for p: Port do
      request_link[p].credit := QUEUE_SIZE;
      operand_link[p].credit := QUEUE_SIZE;
    end;
  end;
  configured := true;
  undefine pending;
  pending.valid := false;
end;

-- Request crossbar

ruleset p: Port do
  rule "request crossbar"
    port_request[p].full & !pending.valid
    & slice_request_link[slice_of(mode, port_request[p].address)].credit > 0
  ==>
  var s: Slice;
  var r: Request;
  begin
    r := port_request[p];
    s := slice_of(mode, r.address);
    send(slice_request_link[s]);
    if slice_request[s].full then
      error "request into a full slice queue";
    end;
    slice_request[s].full := true;
    slice_request[s].store := r.store;
    slice_request[s].local := local_of(mode, r.address);
    slice_request[s].port := p;
    if r.store then
      slice_request[s].value := r.value;
    else
      slice_request[s].colour := r.colour;
    end;
    undefine port_request[p];
    port_request[p].full := false;
    credit_now(request_link[p]);
  end;
end;

-- Slice request head

ruleset s: Slice do
  rule "store into DQ"
    slice_request[s].full & slice_request[s].store
  ==>
  var r: SliceRequest;
  begin
    r := slice_request[s];
    if dq_count[s] = DQ_SIZE then
      bank[s][dq[s][0].local] := dq[s][0].value;
      for i: DqIndex do
        if i + 1 < dq_count[s] then
          dq[s][i] := dq[s][i + 1];
        end;
      end;
      dq_count[s] := dq_count[s] - 1;
      undefine dq[s][dq_count[s]];
    end;
    dq[s][dq_count[s]].local := r.local;
    dq[s][dq_count[s]].value := r.value;
    dq_count[s] := dq_count[s] + 1;
    memory[s][r.local] := r.value;
    requests := requests - 1;
    undefine slice_request[s];
    slice_request[s].full := false;
    credit_now(slice_request_link[s]);
  end;

  rule "load"
    slice_request[s].full & !slice_request[s].store & !result_egress[s].full
  ==>
  var r: SliceRequest;
  var v: Value;
  begin
    r := slice_request[s];
    v := bank[s][r.local];
    for i: DqIndex do
      if i < dq_count[s] then
        if dq[s][i].local = r.local then
          v := dq[s][i].value;
        end;
      end;
    end;

    if v != memory[s][r.local] then
      error "load misses the last store accepted before it";
    end;

    requests := requests - 1;
    result_egress[s].full := true;
    result_egress[s].colour := r.colour;
    undefine slice_request[s];
    slice_request[s].full := false;
    credit_now(slice_request_link[s]);
  end;

  -- Lazy drain: only with no request at the head
  rule "DQ drain"
    dq_count[s] > 0 & !slice_request[s].full
  ==>
  begin
    bank[s][dq[s][0].local] := dq[s][0].value;
    for i: DqIndex do
      if i + 1 < dq_count[s] then
        dq[s][i] := dq[s][i + 1];
      end;
    end;
    dq_count[s] := dq_count[s] - 1;
    undefine dq[s][dq_count[s]];
  end;

  -- Result crossbar
  rule "result crossbar"
    result_egress[s].full & result_link.credit > 0
  ==>
  begin
    send(result_link);
    if result_ingress.full then
      error "result into a full ingress queue";
    end;
    result_ingress := result_egress[s];
    undefine result_egress[s];
    result_egress[s].full := false;
  end;
end;

-- Operand crossbar

ruleset p: Port do
  rule "operand crossbar"
    port_operand[p].full & !pending.valid & operand_ingress_link.credit > 0
  ==>
  begin
    send(operand_ingress_link);
    if operand_ingress.full then
      error "operand into a full ingress queue";
    end;
    operand_ingress := port_operand[p];
    undefine port_operand[p];
    port_operand[p].full := false;
    credit_now(operand_link[p]);
  end;
end;

-- Tag match, one token at a time

rule "result at table"
  result_ingress.full
  & !(entry.has_operand & entry.colour = result_ingress.colour & pair_egress.full)
==>
var x: Result;
begin
  x := result_ingress;
  if entry.has_result then
    -- duplicate, dropped
  elsif entry.has_operand & entry.colour != x.colour then
    -- mismatch, dropped
  elsif entry.has_operand then
    make_pair(x.colour, entry.operand, x.colour, entry.colour);
    clear_entry();
  else
    entry.has_result := true;
    entry.colour := x.colour;
  end;
  undefine result_ingress;
  result_ingress.full := false;
  credit_now(result_link);
end;

rule "operand at table"
  operand_ingress.full
  & !(entry.has_result & entry.colour = operand_ingress.colour & pair_egress.full)
==>
var x: Operand;
begin
  x := operand_ingress;
  if entry.has_operand then
  elsif entry.has_result & entry.colour != x.colour then
  elsif entry.has_result then
    make_pair(x.colour, x.value, entry.colour, x.colour);
    clear_entry();
  else
    entry.has_operand := true;
    entry.colour := x.colour;
    entry.operand := x.value;
  end;
  undefine operand_ingress;
  operand_ingress.full := false;
  credit_now(operand_ingress_link);
end;

rule "direct pair"
  result_ingress.full & operand_ingress.full
  & !entry.has_result & !entry.has_operand
  & result_ingress.colour = operand_ingress.colour & !pair_egress.full
==>
begin
  make_pair(result_ingress.colour, operand_ingress.value,
            result_ingress.colour, operand_ingress.colour);
  undefine result_ingress;
  result_ingress.full := false;
  credit_now(result_link);
  undefine operand_ingress;
  operand_ingress.full := false;
  credit_now(operand_ingress_link);
end;

-- Pair crossbar and port output

rule "pair crossbar"
  pair_egress.full & pair_link.credit > 0
==>
begin
  send(pair_link);
  if port_pair.full then
    error "pair into a full port queue";
  end;
  port_pair := pair_egress;
  undefine pair_egress;
  pair_egress.full := false;
end;

rule "pair to neighbour"
  port_pair.full & neighbour_pair_link.credit > 0
==>
begin
  send(neighbour_pair_link);
  deliver(port_pair);
  credit_now(neighbour_pair_link);
  undefine port_pair;
  port_pair.full := false;
  credit_now(pair_link);
end;

-- Properties

invariant "credit conservation on port request links"
  forall p: Port do
    !configured | request_link[p].credit + (port_request[p].full ? 1 : 0) = QUEUE_SIZE
  end;

invariant "credit conservation on slice request links"
  forall s: Slice do
    slice_request_link[s].credit + (slice_request[s].full ? 1 : 0) = QUEUE_SIZE
  end;

invariant "credit conservation on the result link"
  result_link.credit + (result_ingress.full ? 1 : 0) = QUEUE_SIZE;

invariant "credit conservation on the pair link"
  pair_link.credit + (port_pair.full ? 1 : 0) = QUEUE_SIZE;

invariant "no port credit before the first commit"
  configured | forall p: Port do request_link[p].credit = 0 & operand_link[p].credit = 0 end;

invariant "parked half belongs to an outstanding tag"
  misuse
  | (entry.has_result -> outstanding[entry.colour].load_sent)
  & (entry.has_operand -> outstanding[entry.colour].operand_sent);

-- From every state the column can drain, answer every tag and apply any commit
liveness "column drains"
  !shadow.valid & !pending.valid & column_idle() & !any_outstanding()
  & !pair_egress.full & !port_pair.full;
