-- One slice, one rule per clock cycle

const
  DQ_SIZE: 2;
  BUFFER_SIZE: 2;
  PAIR_SLOTS: 2;

type
  Row: 0..1;
  Entry: 0..1;
  Colour: 0..1;
  Half: enum { RESULT, OPERAND };
  Source: enum { DIRECT, TABLE, BUFFER };
  Bit: 0..1;

  -- Word values: 0 is the reset content, stores write 1 or 2
  Word: 0..2;
  DqIndex: 0..DQ_SIZE-1;
  DqCount: 0..DQ_SIZE;
  BufferIndex: 0..BUFFER_SIZE-1;
  BufferCount: 0..BUFFER_SIZE;
  SlotCount: 0..PAIR_SLOTS;

  -- New request at the head: 0 none, 1..2 load of row n-1, 3..4 store to row n-3
  RequestChoice: 0..4;
  -- New result or operand at the head: 0 none, else entry and colour
  TokenChoice: 0..4;

  Request: record
    full: boolean;
    store: boolean;
    row: Row;
    value: Word;
  end;

  Token: record
    full: boolean;
    entry: Entry;
    colour: Colour;
    value: Bit;
  end;

  DqEntry: record
    row: Row;
    value: Word;
  end;

  Presence: record
    has: array[Half] of boolean;
    colour: Colour;
  end;

  Buffered: record
    entry: Entry;
    half: Half;
    value: Bit;
  end;

  PairStage: record
    full: boolean;
    entry: Entry;
    colour: Colour;
    source: Source;
    result: Bit;
    operand: Bit;
  end;

var
  -- request side
  request: Request;
  dq: array[DqIndex] of DqEntry;
  dq_count: DqCount;
  bank: array[Row] of Word;
  result_egress: boolean;

  -- tag match
  result_head: Token;
  operand_head: Token;
  presence: array[Entry] of Presence;
  table: array[Entry] of array[Half] of Bit;
  buffer: array[BufferIndex] of Buffered;
  buffer_count: BufferCount;
  pair_stage: PairStage;
  pair_egress: SlotCount;

  -- Values alternate, so that two stores in a row or two uses of a half differ
  store_value: Word;
  half_value: array[Entry] of array[Half] of Bit;

  -- reference state
  memory: array[Row] of Word;
  expected: array[Entry] of array[Half] of Bit;

  -- per-cycle counters, zero between cycles
  bank_operations: 0..2;
  pairs_issued: 0..2;

function other(h: Half): Half;
begin
  if h = RESULT then
    return OPERAND;
  end;
  return RESULT;
end;

procedure take_token(choice: TokenChoice; h: Half; var t: Token);
begin
  t.full := true;
  t.entry := (choice - 1) / 2;
  t.colour := (choice - 1) % 2;
  t.value := half_value[t.entry][h];
  half_value[t.entry][h] := 1 - half_value[t.entry][h];
end;

function request_idle(): boolean;
begin
  return !request.full & dq_count = 0 & !result_egress;
end;

function match_idle(): boolean;
begin
  return !result_head.full & !operand_head.full & !pair_stage.full & pair_egress = 0
    & buffer_count = 0
    & forall e: Entry do !presence[e].has[RESULT] & !presence[e].has[OPERAND] end;
end;

function buffer_slot(e: Entry; h: Half): 0..BUFFER_SIZE;
begin
  for i: BufferIndex do
    if i < buffer_count then
      if buffer[i].entry = e & buffer[i].half = h then
        return i;
      end;
    end;
  end;
  return BUFFER_SIZE;
end;

procedure buffer_remove(i: BufferIndex);
begin
  for j: BufferIndex do
    if j >= i & j + 1 < buffer_count then
      buffer[j] := buffer[j + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure bank_write();
begin
  bank_operations := bank_operations + 1;
  bank[dq[0].row] := dq[0].value;
  for i: DqIndex do
    if i + 1 < dq_count then
      dq[i] := dq[i + 1];
    end;
  end;
  dq_count := dq_count - 1;
  undefine dq[dq_count];
end;

function visible(r: Row): Word;
var v: Word;
begin
  v := bank[r];
  for i: DqIndex do
    if i < dq_count then
      if dq[i].row = r then
        v := dq[i].value;
      end;
    end;
  end;
  return v;
end;

startstate
begin
  undefine request;
  request.full := false;
  undefine dq;
  dq_count := 0;
  for r: Row do
    bank[r] := 0;
    memory[r] := 0;
  end;
  result_egress := false;
  store_value := 1;
  for e: Entry do
    half_value[e][RESULT] := 0;
    half_value[e][OPERAND] := 0;
  end;

  undefine result_head;
  result_head.full := false;
  undefine operand_head;
  operand_head.full := false;
  for e: Entry do
    presence[e].has[RESULT] := false;
    presence[e].has[OPERAND] := false;
    undefine presence[e].colour;
  end;
  undefine table;
  undefine expected;
  undefine buffer;
  buffer_count := 0;
  undefine pair_stage;
  pair_stage.full := false;
  pair_egress := 0;

  bank_operations := 0;
  pairs_issued := 0;
end;

ruleset new_request: RequestChoice; new_result: TokenChoice; new_operand: TokenChoice;
        result_credit: boolean; pair_credit: boolean; cfg_clear: boolean do
  rule "cycle"
    -- A head that is still waiting holds its token; the column is idle at a clear.
    -- The request and tag-match sides share no state, so only one of them is driven at a time.
    (new_request = 0 | !request.full & match_idle())
    & (new_result = 0 | !result_head.full & request_idle())
    & (new_operand = 0 | !operand_head.full & request_idle())
    & (!cfg_clear | !result_head.full & !operand_head.full & new_result = 0 & new_operand = 0)
  ==>
  var r_token: Token;
  var o_token: Token;
  var r_pairs: boolean;
  var o_pairs: boolean;
  var r_parks: boolean;
  var o_parks: boolean;
  var r_done: boolean;
  var o_done: boolean;
  var direct: boolean;
  var write_busy: boolean;
  var slots: 0..PAIR_SLOTS;
  var taken: 0..BUFFER_SIZE;
  var drained: boolean;
  var next_presence: array[Entry] of Presence;
  var next_stage: PairStage;
  var request_taken: boolean;
  var read_half: Half;
  var written: array[Entry] of boolean;
  begin
    -- Heads this cycle
    if new_request != 0 then
      request.full := true;
      request.store := new_request >= 3;
      if new_request <= 2 then
        request.row := new_request - 1;
      else
        request.row := new_request - 3;
        request.value := store_value;
        store_value := 3 - store_value;
      end;
    end;
    if new_result != 0 then
      take_token(new_result, RESULT, result_head);
    end;
    if new_operand != 0 then
      take_token(new_operand, OPERAND, operand_head);
    end;

    -- Pair issued last cycle enters pair egress
    if pair_stage.full then
      pair_egress := pair_egress + 1;
    end;
    undefine next_stage;
    next_stage.full := false;

    -- Request head
    request_taken := false;
    if request.full & !request.store then
      if !result_egress then
        if visible(request.row) != memory[request.row] then
          error "load does not see the youngest older store";
        end;
        bank_operations := bank_operations + 1;
        result_egress := true;
        request_taken := true;
        undefine request;
        request.full := false;
      end;
    elsif request.full then
      if dq_count = DQ_SIZE then
        bank_write();
      end;
      dq[dq_count].row := request.row;
      dq[dq_count].value := request.value;
      dq_count := dq_count + 1;
      memory[request.row] := request.value;
      undefine request;
      request.full := false;
      request_taken := true;
    end;
    if !request_taken & dq_count > 0 then
      bank_write();
    end;
    if bank_operations > 1 then
      error "two bank operations in one cycle";
    end;

    -- Tag match, judged on the presence bits at the start of the cycle
    r_token := result_head;
    o_token := operand_head;
    r_pairs := false;
    o_pairs := false;
    r_parks := false;
    o_parks := false;
    r_done := false;
    o_done := false;
    direct := false;
    write_busy := false;
    drained := false;
    taken := BUFFER_SIZE;
    slots := PAIR_SLOTS - pair_egress;
    next_presence := presence;
    for e: Entry do
      written[e] := false;
    end;

    if r_token.full & o_token.full & r_token.entry = o_token.entry
       & !presence[r_token.entry].has[RESULT] & !presence[r_token.entry].has[OPERAND] then
      if r_token.colour = o_token.colour then
        -- Without a pair slot both wait; parking both would fill the entry with no pair
        if slots > 0 then
          direct := true;
          r_done := true;
          o_done := true;
        else
          r_token.full := false;
          o_token.full := false;
        end;
      else
        -- R alone this cycle; O waits and then meets R's half as a mismatch
        o_token.full := false;
      end;
    end;

    if direct then
      pairs_issued := pairs_issued + 1;
      next_stage.full := true;
      next_stage.entry := r_token.entry;
      next_stage.colour := r_token.colour;
      next_stage.source := DIRECT;
      next_stage.result := r_token.value;
      next_stage.operand := o_token.value;
    else
      -- result head
      if r_token.full then
        alias p: presence[r_token.entry] do
          if p.has[RESULT] then
            r_done := true;
          elsif p.has[OPERAND] & p.colour != r_token.colour then
            r_done := true;
          elsif p.has[OPERAND] then
            r_pairs := slots > 0;
            r_done := r_pairs;
          else
            r_parks := true;
          end;
        end;
      end;

      -- operand head
      if o_token.full then
        alias p: presence[o_token.entry] do
          if p.has[OPERAND] then
            o_done := true;
          elsif p.has[RESULT] & p.colour != o_token.colour then
            o_done := true;
          elsif p.has[RESULT] then
            o_pairs := slots > 0 & !r_pairs;
            o_done := o_pairs;
          else
            o_parks := true;
          end;
        end;
      end;

      -- pairs
      if r_pairs | o_pairs then
        pairs_issued := pairs_issued + 1;
        next_stage.full := true;
        if r_pairs then
          next_stage.entry := r_token.entry;
          next_stage.colour := r_token.colour;
          next_stage.result := r_token.value;
          read_half := OPERAND;
        else
          next_stage.entry := o_token.entry;
          next_stage.colour := o_token.colour;
          next_stage.operand := o_token.value;
          read_half := RESULT;
        end;

        -- The partner comes from the buffer if it is there, else from the table read port
        alias e: next_stage.entry do
          taken := buffer_slot(e, read_half);
          if taken < BUFFER_SIZE then
            next_stage.source := BUFFER;
            if read_half = RESULT then
              next_stage.result := buffer[taken].value;
            else
              next_stage.operand := buffer[taken].value;
            end;
          else
            next_stage.source := TABLE;
            if isundefined(table[e][read_half]) then
              error "pair reads a half that was never written";
            end;
            if read_half = RESULT then
              next_stage.result := table[e][RESULT];
            else
              next_stage.operand := table[e][OPERAND];
            end;
            undefine table[e][read_half];
          end;
          if read_half = RESULT & next_stage.result != expected[e][RESULT]
             | read_half = OPERAND & next_stage.operand != expected[e][OPERAND] then
            error "pair takes a stale half";
          end;
          next_presence[e].has[RESULT] := false;
          next_presence[e].has[OPERAND] := false;
          undefine next_presence[e].colour;
        end;
      end;

      -- parking: R first on the write port, the loser into the buffer
      if r_parks then
        write_busy := true;
        table[r_token.entry][RESULT] := r_token.value;
        written[r_token.entry] := true;
        r_done := true;
      end;
      if o_parks then
        if !write_busy then
          write_busy := true;
          table[o_token.entry][OPERAND] := o_token.value;
          written[o_token.entry] := true;
          o_done := true;
        elsif buffer_count < BUFFER_SIZE then
          buffer[buffer_count].entry := o_token.entry;
          buffer[buffer_count].half := OPERAND;
          buffer[buffer_count].value := o_token.value;
          buffer_count := buffer_count + 1;
          o_done := true;
        end;
      end;
      if r_parks then
        next_presence[r_token.entry].has[RESULT] := true;
        next_presence[r_token.entry].colour := r_token.colour;
        expected[r_token.entry][RESULT] := r_token.value;
      end;
      if o_parks & o_done then
        next_presence[o_token.entry].has[OPERAND] := true;
        next_presence[o_token.entry].colour := o_token.colour;
        expected[o_token.entry][OPERAND] := o_token.value;
      end;

      -- a half taken from the buffer leaves it and is never drained
      if taken < BUFFER_SIZE then
        if taken = 0 then
          drained := true;
        end;
        buffer_remove(taken);
      end;
      if !write_busy & !drained & buffer_count > 0 then
        table[buffer[0].entry][buffer[0].half] := buffer[0].value;
        written[buffer[0].entry] := true;
        buffer_remove(0);
      end;
    end;

    if pairs_issued > 1 then
      error "two pairs in one cycle";
    end;
    if next_stage.full then
      if next_stage.source = TABLE & written[next_stage.entry] then
        error "table read and write of one entry in one cycle";
      end;
    end;
    if next_stage.full then
      undefine expected[next_stage.entry];
    end;

    -- Heads consumed
    if r_done then
      undefine result_head;
      result_head.full := false;
    end;
    if o_done then
      undefine operand_head;
      operand_head.full := false;
    end;

    -- Egress credits from the spine
    if result_credit & result_egress then
      result_egress := false;
    end;
    if pair_credit & pair_egress > 0 then
      pair_egress := pair_egress - 1;
    end;

    presence := next_presence;
    pair_stage := next_stage;

    if cfg_clear then
      for e: Entry do
        presence[e].has[RESULT] := false;
        presence[e].has[OPERAND] := false;
        undefine presence[e].colour;
      end;
      undefine buffer;
      buffer_count := 0;
      undefine table;
      undefine expected;
    end;

    bank_operations := 0;
    pairs_issued := 0;
  end;
end;

-- Properties

invariant "DQ holds every store not yet in the bank"
  forall r: Row do visible(r) = memory[r] end;

invariant "presence bits agree with where each half lives"
  forall e: Entry do forall h: Half do
    presence[e].has[h]
      = (buffer_slot(e, h) < BUFFER_SIZE | !isundefined(table[e][h]))
    & !(buffer_slot(e, h) < BUFFER_SIZE & !isundefined(table[e][h]))
  end end;

invariant "buffer holds distinct halves"
  forall i: BufferIndex do forall j: BufferIndex do
    i < j & j < buffer_count -> !(buffer[i].entry = buffer[j].entry & buffer[i].half = buffer[j].half)
  end end;

invariant "pair egress never overflows"
  pair_egress + (pair_stage.full ? 1 : 0) <= PAIR_SLOTS;

cover "DQ full" dq_count = DQ_SIZE;
invariant "no entry holds both halves"
  forall e: Entry do !(presence[e].has[RESULT] & presence[e].has[OPERAND]) end;

cover "pair from the buffer" pair_stage.full & pair_stage.source = BUFFER;
cover "pair from the table" pair_stage.full & pair_stage.source = TABLE;
cover "direct pair" pair_stage.full & pair_stage.source = DIRECT;

liveness "slice drains"
  !request.full & dq_count = 0 & !result_head.full & !operand_head.full & !pair_stage.full;
