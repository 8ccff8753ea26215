-- Sub-bank message channels

const
  -- Set VICTIM_WAIT to false to let requests pass an unaccepted victim of
  -- their row. Set SLICE_WAITS_FOR_RESPONSE to true for a slice that takes a
  -- victim only after every request it sent before seeing it is answered.
  VICTIM_WAIT: true;
  SLICE_WAITS_FOR_RESPONSE: false;

  REQUEST_BUDGET: 4;
  INPUT_DEPTH: 2;
  PIPE_DEPTH: 3;
  RESPONSE_DEPTH: 2;
  VICTIM_DEPTH: 2;
  READOUT_DEPTH: 2;
  ROW_CAPACITY: 2;
  LINE_COUNT: 3;

type
  -- lines 0 and 1 share super-block 0, line 2 is super-block 1
  Line: 0..LINE_COUNT-1;
  Block: 0..1;
  Value: 0..1;
  Opcode: enum {READ, FILL, WRITE, INVALIDATE};
  Seq: 0..REQUEST_BUDGET-1;
  SeqCount: 0..REQUEST_BUDGET;

  Request: record
    op: Opcode;
    line: Line;
    value: Value;
    seq: Seq;
  end;

  PipeEntry: record
    request: Request;
    decided: boolean;
    hit: boolean;
    data: Value;
  end;

  Response: record
    seq: Seq;
    hit: boolean;
    data: Value;
  end;

  Victim: record
    line: Line;
    data: Value;
  end;

  StoredLine: record
    valid: boolean;
    dirty: boolean;
    data: Value;
  end;

  Sent: record
    op: Opcode;
    line: Line;
    expected: Value;
    must_miss: boolean;
    overtaken: boolean;
  end;

  Fetched: record
    valid: boolean;
    data: Value;
  end;

var
  -- slice side
  offer_valid: boolean;
  offer: Request;
  next_seq: SeqCount;
  next_response: SeqCount;
  sent: array [Seq] of Sent;
  memory: array [Line] of Value;
  last_written: array [Line] of Value;
  invalidated: array [Line] of boolean;
  fetched: array [Line] of Fetched;
  victim_mark: SeqCount;

  -- sub-bank side
  input_count: 0..INPUT_DEPTH;
  input: array [0..INPUT_DEPTH-1] of Request;
  pipe_count: 0..PIPE_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of PipeEntry;
  row: array [Line] of StoredLine;
  unwritten: SeqCount;
  decided_unwritten: SeqCount;
  readout_count: 0..READOUT_DEPTH;
  readout: array [0..READOUT_DEPTH-1] of Victim;
  response_count: 0..RESPONSE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  victim_count: 0..VICTIM_DEPTH;
  victims: array [0..VICTIM_DEPTH-1] of Victim;

  -- reference
  executed_value: array [Line] of Value;
  owed: array [Line] of 0..2;

function block_of(line: Line): Block;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function valid_lines(): 0..LINE_COUNT;
var
  count: 0..LINE_COUNT;
begin
  count := 0;
  for line: Line do
    if row[line].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function is_row_write(op: Opcode): boolean;
begin
  return op != READ;
end;

function stalled(): boolean;
begin
  return response_count = RESPONSE_DEPTH;
end;

function victim_pending(): boolean;
begin
  return readout_count > 0 | victim_count > 0;
end;

-- Find the youngest victim of the line, else its memory value
function value_below(line: Line): Value;
var
  data: Value;
begin
  data := memory[line];
  for index: 0..VICTIM_DEPTH-1 do
    if index < victim_count then
      if victims[index].line = line then
        data := victims[index].data;
      end;
    end;
  end;
  for index: 0..READOUT_DEPTH-1 do
    if index < readout_count then
      if readout[index].line = line then
        data := readout[index].data;
      end;
    end;
  end;
  return data;
end;

function copies_in_flight(line: Line): 0..VICTIM_DEPTH+READOUT_DEPTH;
var
  count: 0..VICTIM_DEPTH+READOUT_DEPTH;
begin
  count := 0;
  for index: 0..VICTIM_DEPTH-1 do
    if index < victim_count then
      if victims[index].line = line then
        count := count + 1;
      end;
    end;
  end;
  for index: 0..READOUT_DEPTH-1 do
    if index < readout_count then
      if readout[index].line = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure drop_line(line: Line);
begin
  if row[line].dirty then
    readout[readout_count].line := line;
    readout[readout_count].data := row[line].data;
    readout_count := readout_count + 1;
  end;
  row[line].valid := false;
  row[line].dirty := false;
  undefine row[line].data;
end;

procedure mark_victim_seen();
begin
  if victim_count > 0 then
    victim_mark := next_seq;
  else
    victim_mark := 0;
  end;
end;

startstate "empty"
  offer_valid := false;
  undefine offer;
  next_seq := 0;
  next_response := 0;
  undefine sent;
  victim_mark := 0;
  for line: Line do
    memory[line] := 0;
    last_written[line] := 0;
    invalidated[line] := false;
    fetched[line].valid := false;
    undefine fetched[line].data;
    row[line].valid := false;
    row[line].dirty := false;
    undefine row[line].data;
    executed_value[line] := 0;
    owed[line] := 0;
  end;
  input_count := 0;
  undefine input;
  pipe_count := 0;
  undefine pipe;
  unwritten := 0;
  decided_unwritten := 0;
  readout_count := 0;
  undefine readout;
  response_count := 0;
  undefine responses;
  victim_count := 0;
  undefine victims;
end;

-- Start with super-block 0 full and dirty, so that the first fill of line 2
-- evicts two dirty lines at once.
startstate "full row"
  offer_valid := false;
  undefine offer;
  next_seq := 0;
  next_response := 0;
  undefine sent;
  victim_mark := 0;
  for line: Line do
    memory[line] := 0;
    invalidated[line] := false;
    fetched[line].valid := false;
    undefine fetched[line].data;
    if line = 2 then
      row[line].valid := false;
      row[line].dirty := false;
      undefine row[line].data;
      last_written[line] := 0;
      executed_value[line] := 0;
      owed[line] := 0;
    else
      row[line].valid := true;
      row[line].dirty := true;
      row[line].data := 1;
      last_written[line] := 1;
      executed_value[line] := 1;
      owed[line] := 1;
    end;
  end;
  input_count := 0;
  undefine input;
  pipe_count := 0;
  undefine pipe;
  unwritten := 0;
  decided_unwritten := 0;
  readout_count := 0;
  undefine readout;
  response_count := 0;
  undefine responses;
  victim_count := 0;
  undefine victims;
end;

-- Slice offers a request
ruleset op: Opcode; line: Line; value: Value do
  rule "slice offers request"
    !offer_valid & next_seq < REQUEST_BUDGET
    & (op = WRITE | value = 0)
    & (op != FILL | fetched[line].valid)
  ==>
    offer_valid := true;
    offer.op := op;
    offer.line := line;
    offer.seq := next_seq;
    if op = WRITE then
      offer.value := value;
    elsif op = FILL then
      offer.value := fetched[line].data;
    else
      offer.value := 0;
    end;

    sent[next_seq].op := op;
    sent[next_seq].line := line;
    sent[next_seq].overtaken := false;
    if op = READ then
      sent[next_seq].expected := last_written[line];
      sent[next_seq].must_miss := invalidated[line];
    else
      undefine sent[next_seq].expected;
      undefine sent[next_seq].must_miss;
    end;

    -- Track what a later read must see
    if op = WRITE then
      last_written[line] := value;
      fetched[line].valid := false;
      undefine fetched[line].data;
      for seq: Seq do
        if seq < next_seq & seq >= next_response then
          if sent[seq].line = line then
            sent[seq].overtaken := true;
          end;
        end;
      end;
    end;
    if op = INVALIDATE then
      invalidated[line] := true;
    elsif op != READ then
      invalidated[line] := false;
    end;
    next_seq := next_seq + 1;
  end;
end;

-- Sub-bank takes the request into RQ
rule "request transfer"
  offer_valid & input_count < INPUT_DEPTH
==>
  input[input_count] := offer;
  input_count := input_count + 1;
  offer_valid := false;
  undefine offer;
end;

-- Issue the oldest request from RQ
rule "issue"
  input_count > 0 & !stalled() & pipe_count < PIPE_DEPTH
  & readout_count = 0
  & (!VICTIM_WAIT | !victim_pending())
  & (input[0].op != READ | unwritten = 0)
==>
  alias request: input[0] do
  alias entry: pipe[pipe_count] do
    entry.request := request;
    if request.op = READ then
      entry.decided := true;
      entry.hit := row[request.line].valid;
      if entry.hit then
        entry.data := row[request.line].data;
      else
        entry.data := 0;
      end;
    else
      entry.decided := false;
      entry.hit := true;
      entry.data := 0;
      unwritten := unwritten + 1;
    end;
  end;
  end;
  pipe_count := pipe_count + 1;
  for index: 0..INPUT_DEPTH-2 do
    input[index] := input[index + 1];
  end;
  input_count := input_count - 1;
  undefine input[input_count];
end;

-- Decide the oldest undecided row write (A1 and A2)
rule "decide row write"
  pipe_count > 0 & !stalled() & readout_count = 0
==>
  var
    index: 0..PIPE_DEPTH;
    line: Line;
    was_dirty: boolean;
  begin
    index := 0;
    while index < pipe_count & pipe[index].decided do
      index := index + 1;
    end;
    if index < pipe_count then
      alias request: pipe[index].request do
        line := request.line;
        was_dirty := row[line].valid & row[line].dirty;
        if request.op = INVALIDATE then
          if row[line].valid then
            drop_line(line);
          end;
        else
          -- Evict the other super-block when the row is full
          if !row[line].valid & valid_lines() = ROW_CAPACITY then
            for other: Line do
              if block_of(other) != block_of(line) & row[other].valid then
                drop_line(other);
              end;
            end;
          end;
          if !row[line].valid then
            row[line].dirty := false;
          end;
          row[line].valid := true;
          row[line].data := request.value;
          if request.op = WRITE then
            row[line].dirty := true;
            executed_value[line] := request.value;
            if !was_dirty then
              owed[line] := owed[line] + 1;
            end;
          end;
        end;
      end;
      pipe[index].decided := true;
      decided_unwritten := decided_unwritten + 1;
    end;
end;

-- Write the oldest decided row once its victims are read out
rule "row write"
  decided_unwritten > 0 & !stalled() & readout_count = 0
==>
  decided_unwritten := decided_unwritten - 1;
  unwritten := unwritten - 1;
end;

-- Read a victim out of the row copy into the victim buffer
rule "victim readout"
  readout_count > 0 & !stalled() & victim_count < VICTIM_DEPTH
==>
  victims[victim_count] := readout[0];
  victim_count := victim_count + 1;
  if victim_count = 1 then
    mark_victim_seen();
  end;
  for index: 0..READOUT_DEPTH-2 do
    readout[index] := readout[index + 1];
  end;
  readout_count := readout_count - 1;
  undefine readout[readout_count];
end;

-- Move the oldest finished request into the response buffer
rule "response"
  pipe_count > 0 & pipe[0].decided & response_count < RESPONSE_DEPTH
==>
  responses[response_count].seq := pipe[0].request.seq;
  responses[response_count].hit := pipe[0].hit;
  responses[response_count].data := pipe[0].data;
  response_count := response_count + 1;
  for index: 0..PIPE_DEPTH-2 do
    pipe[index] := pipe[index + 1];
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- Slice takes a response
rule "slice takes response"
  response_count > 0
==>
  alias response: responses[0] do
    if next_response >= next_seq then
      error "response without a request";
    end;
    if response.seq != next_response then
      error "response out of request order";
    end;
    alias request: sent[response.seq] do
      if request.op != READ then
        if !response.hit then
          error "row write answered without hit";
        end;
      elsif response.hit then
        if request.must_miss then
          error "read hit after invalidate";
        end;
        if response.data != request.expected then
          error "read hit returned a stale value";
        end;
      else
        -- Fetch the line from memory after the miss
        if !request.overtaken then
          if memory[request.line] != request.expected then
            error "fetch after a read miss returned a stale value";
          end;
          fetched[request.line].valid := true;
          fetched[request.line].data := memory[request.line];
        end;
      end;
    end;
    undefine sent[response.seq];
  end;
  next_response := next_response + 1;
  for index: 0..RESPONSE_DEPTH-2 do
    responses[index] := responses[index + 1];
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- Slice takes a victim and writes it to memory
rule "slice takes victim"
  victim_count > 0
  & (!SLICE_WAITS_FOR_RESPONSE | next_response >= victim_mark)
==>
  alias victim: victims[0] do
    if owed[victim.line] = 0 then
      error "victim of a line that owes no write-back";
    end;
    owed[victim.line] := owed[victim.line] - 1;
    memory[victim.line] := victim.data;
  end;
  for index: 0..VICTIM_DEPTH-2 do
    victims[index] := victims[index + 1];
  end;
  victim_count := victim_count - 1;
  undefine victims[victim_count];
  mark_victim_seen();
end;

-- Cache and memory hold the last executed write
invariant "last written value held"
  forall line: Line do
    (row[line].valid -> row[line].data = executed_value[line])
    & (!(row[line].valid & row[line].dirty)
       -> value_below(line) = executed_value[line])
  end;

-- Each dirty episode is written back exactly once
invariant "write-back owed exactly once"
  forall line: Line do
    owed[line] = copies_in_flight(line)
      + (row[line].valid & row[line].dirty ? 1 : 0)
  end;

invariant "row within capacity"
  valid_lines() <= ROW_CAPACITY;

function drained(): boolean;
begin
  return !offer_valid & input_count = 0 & pipe_count = 0 & unwritten = 0
    & readout_count = 0 & response_count = 0 & victim_count = 0;
end;

-- Mark a drained state as a legal end
rule "drained"
  drained()
==>
end;

cover "read waits at RQ for a victim"
  input_count > 0 & input[0].op = READ & victim_pending() & unwritten = 0;

cover "read waits at RQ for a row write"
  input_count > 0 & input[0].op = READ & unwritten > 0;

cover "victim buffer full"
  victim_count = VICTIM_DEPTH;

cover "readout waits for the response buffer"
  readout_count > 0 & stalled();

cover "line dirty again while its victim waits"
  exists line: Line do
    row[line].valid & row[line].dirty & copies_in_flight(line) > 0
  end;
