-- Sub-bank read-modify-write pipeline

const
  -- COPY_LIFETIME true keeps the row copy in the column write registers
  -- after its write edge, and false drops it there. COPY_AT_AL false lets
  -- only A1 take the copy, never the AL load. LRU_DISCARD false keeps a
  -- posted LRU word when a row write to its row issues. GUESS_IN_FLIGHT
  -- false takes the early victim guess from the row read at TA alone, as if
  -- no row write of its row were in flight.
  COPY_LIFETIME: true;
  COPY_AT_AL: true;
  LRU_DISCARD: true;
  GUESS_IN_FLIGHT: true;

  REQUEST_BUDGET: 4;
  INPUT_DEPTH: 2;
  VICTIM_DEPTH: 2;
  READOUT_DEPTH: 4;
  ROW_CAPACITY: 4;
  COUNT_RANGE: 16;
  IDLE: 23;

  -- At most three row writes of one row are in flight when a row write
  -- issues, in RD, AL and A1 or A2
  FLIGHT_LIMIT: 3;

  -- Stages that issue looks at for row writes in flight, TA to A2
  FLIGHT_STAGES: 5;

type
  -- rows 0 and 1 in bank 0, row 2 in bank 1
  RowIndex: 0..2;
  Bank: 0..1;
  SuperTag: 0..1;
  Block: 0..2;
  Slot: 0..1;
  Value: 0..1;
  Size: 0..ROW_CAPACITY+2;
  Opcode: enum {READ, FILL, WRITE, INVALIDATE};
  Seq: 0..REQUEST_BUDGET-1;
  SeqCount: 0..REQUEST_BUDGET;

  -- Row writes done so far, which the RTL counts modulo COUNT_RANGE
  WriteCount: 0..REQUEST_BUDGET;
  FlightCount: 0..FLIGHT_LIMIT;
  FlightSize: 0..FLIGHT_LIMIT*2;
  FlightStage: 0..FLIGHT_STAGES-1;
  Claim: 0..1;

  -- Menu entries 0 to 19 go to row 0. Entries 20 and 21 read rows 1 and 2,
  -- and entry 22 writes row 1.
  Choice: 0..IDLE;

  Request: record
    op: Opcode;
    row: RowIndex;
    block: Block;
    slot: Slot;
    value: Value;
    seq: Seq;
  end;

  LineState: record
    valid: boolean;
    dirty: boolean;
  end;

  TagEntry: record
    block: Block;
    line: array [Slot] of LineState;
  end;

  -- Tag macro 4 holds mru and tag[1].line[1]
  RowState: record
    tag: array [SuperTag] of TagEntry;
    mru: SuperTag;
    data: array [SuperTag] of array [Slot] of Value;
  end;

  -- A fill or write of another super-block of the head's row in the first
  -- or last stage that holds a fill or write of any row
  FlightClaim: record
    valid: boolean;
    block: Block;
  end;

  -- Row writes of the head's row in flight from TA to A2, as issue
  -- registers them for the victim guess. Stores are the fills and writes,
  -- counted by super-block. The size is the sum of the sizes that the
  -- guess adds, full_size that of every store, and grown_credit the units
  -- credited to claims whose lines grow. The claims are the
  -- stores of other super-blocks in the first and last stages, same_claim
  -- tells that both are of one super-block, and claims_full that a store
  -- of another super-block is in a stage between them.
  Flight: record
    stores: array [Block] of FlightCount;
    size: FlightSize;
    full_size: FlightSize;
    grown_credit: FlightSize;
    claims: array [Claim] of FlightClaim;
    same_claim: boolean;
    claims_full: boolean;
    written_other: boolean;
    written_line: boolean;
  end;

  -- TA, RD and AL of a row write. The row is the one read at TA, and from
  -- the AL edge the one that AL loaded.
  EarlyStage: record
    valid: boolean;
    request: Request;
    row: RowState;
    count: WriteCount;
    may_victim: boolean;
    from_copy: boolean;
  end;

  -- A1 holds the result of its pass, A2 has it in the copy
  LateStage: record
    valid: boolean;
    request: Request;
    final: boolean;
    result: RowState;
  end;

  -- Column write registers of the data and tag stores
  Copy: record
    valid: boolean;
    row: RowIndex;
    written: boolean;
    index: WriteCount;
    state: RowState;
  end;

  CompressorStage: record
    valid: boolean;
    seq: Seq;
  end;

  ReadTag: record
    valid: boolean;
    row: RowIndex;
    hit_tag: SuperTag;
    line_valid: boolean;
    line_dirty: boolean;
  end;

  PostedWord: record
    valid: boolean;
    row: RowIndex;
    mru: SuperTag;
    line_valid: boolean;
    line_dirty: boolean;
  end;

  Victim: record
    row: RowIndex;
    block: Block;
    slot: Slot;
    data: Value;
  end;

  ReferenceLine: record
    present: boolean;
    dirty: boolean;
    data: Value;
  end;

var
  -- request buffer
  input_count: 0..INPUT_DEPTH;
  input: array [0..INPUT_DEPTH-1] of Request;
  next_seq: SeqCount;

  -- macros
  macro: array [RowIndex] of RowState;
  posted: array [Bank] of PostedWord;

  -- read side
  read_tag: ReadTag;
  next_response: SeqCount;

  -- row write side
  stage_ta: EarlyStage;
  stage_rd: EarlyStage;
  stage_al: EarlyStage;
  stage_a1: LateStage;
  stage_a2: LateStage;
  copy: Copy;
  write_count: WriteCount;
  compressor: array [1..3] of CompressorStage;

  -- victims
  readout_count: 0..READOUT_DEPTH;
  readout: array [0..READOUT_DEPTH-1] of Victim;
  victim_count: 0..VICTIM_DEPTH;
  victims: array [0..VICTIM_DEPTH-1] of Victim;

  -- reference
  reference: array [RowIndex] of array [Block] of array [Slot] of ReferenceLine;

function bank_of(row: RowIndex): Bank;
begin
  if row = 2 then
    return 1;
  end;
  return 0;
end;

function size_of(data: Value): Size;
begin
  return data + 1;
end;

function other(index: SuperTag): SuperTag;
begin
  return 1 - index;
end;

function tag_free(state: RowState; index: SuperTag): boolean;
begin
  return !state.tag[index].line[0].valid & !state.tag[index].line[1].valid;
end;

function tag_holds(state: RowState; index: SuperTag; block: Block): boolean;
begin
  return !tag_free(state, index) & !isundefined(state.tag[index].block)
    & state.tag[index].block = block;
end;

function row_holds(state: RowState; block: Block): boolean;
begin
  return tag_holds(state, 0, block) | tag_holds(state, 1, block);
end;

function used_size(state: RowState): Size;
var
  total: Size;
begin
  total := 0;
  for index: SuperTag do
    for slot: Slot do
      if state.tag[index].line[slot].valid & !isundefined(state.data[index][slot]) then
        total := total + size_of(state.data[index][slot]);
      end;
    end;
  end;
  return total;
end;

-- Compare a row with the reference, line by line
function matches_reference(var state: RowState; row: RowIndex): boolean;
var
  found: 0..4;
  expected: 0..6;
begin
  found := 0;
  for index: SuperTag do
    for slot: Slot do
      if state.tag[index].line[slot].valid then
        if isundefined(state.tag[index].block) | isundefined(state.data[index][slot]) then
          return false;
        end;
        alias line: reference[row][state.tag[index].block][slot] do
          if !line.present | line.dirty != state.tag[index].line[slot].dirty
             | line.data != state.data[index][slot] then
            return false;
          end;
        end;
        found := found + 1;
      elsif state.tag[index].line[slot].dirty then
        return false;
      end;
    end;
  end;
  if !tag_free(state, 0) & !tag_free(state, 1) then
    if state.tag[0].block = state.tag[1].block then
      return false;
    end;
  end;
  expected := 0;
  for block: Block do
    for slot: Slot do
      if reference[row][block][slot].present then
        expected := expected + 1;
      end;
    end;
  end;
  return found = expected & used_size(state) <= ROW_CAPACITY;
end;

function row_write_pending(row: RowIndex): boolean;
begin
  return (stage_ta.valid & stage_ta.request.row = row)
    | (stage_rd.valid & stage_rd.request.row = row)
    | (stage_al.valid & stage_al.request.row = row)
    | (stage_a1.valid & stage_a1.request.row = row)
    | (stage_a2.valid & stage_a2.request.row = row);
end;

function invalidate_pending(row: RowIndex): boolean;
begin
  return (stage_ta.valid & stage_ta.request.row = row & stage_ta.request.op = INVALIDATE)
    | (stage_rd.valid & stage_rd.request.row = row & stage_rd.request.op = INVALIDATE)
    | (stage_al.valid & stage_al.request.row = row & stage_al.request.op = INVALIDATE)
    | (stage_a1.valid & stage_a1.request.row = row & stage_a1.request.op = INVALIDATE)
    | (stage_a2.valid & stage_a2.request.row = row & stage_a2.request.op = INVALIDATE);
end;

-- Tell whether a request of the row after seq is in TA, RD or AL
function later_row_write(row: RowIndex; seq: Seq): boolean;
begin
  return (stage_ta.valid & stage_ta.request.row = row & stage_ta.request.seq > seq)
    | (stage_rd.valid & stage_rd.request.row = row & stage_rd.request.seq > seq)
    | (stage_al.valid & stage_al.request.row = row & stage_al.request.seq > seq);
end;

function victim_of_row(row: RowIndex): boolean;
begin
  for index: 0..READOUT_DEPTH-1 do
    if index < readout_count then
      if readout[index].row = row then
        return true;
      end;
    end;
  end;
  for index: 0..VICTIM_DEPTH-1 do
    if index < victim_count then
      if victims[index].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Tell whether a written copy came after a read that took count at TA
function written_after(index: WriteCount; count: WriteCount): boolean;
begin
  return (index + COUNT_RANGE - count) % COUNT_RANGE < COUNT_RANGE / 2;
end;

-- Tell whether the copy is newer than the row that a stage read
function copy_newer(var stage: EarlyStage): boolean;
begin
  if !copy.valid then
    return false;
  end;
  if copy.row != stage.request.row then
    return false;
  end;
  if !copy.written then
    return true;
  end;
  return written_after(copy.index, stage.count);
end;

procedure clear_flight(var flight: Flight);
begin
  for block: Block do
    flight.stores[block] := 0;
  end;
  flight.size := 0;
  flight.full_size := 0;
  flight.grown_credit := 0;
  for claim: Claim do
    flight.claims[claim].valid := false;
    undefine flight.claims[claim].block;
  end;
  flight.same_claim := false;
  flight.claims_full := false;
  flight.written_other := false;
  flight.written_line := false;
end;

-- Give the units of a store's line that the row read at TA holds, up to
-- the store's new size, so that the store adds no more than its growth
function line_credit(var state: RowState; pending: Request): FlightSize;
begin
  for index: SuperTag do
    if tag_holds(state, index, pending.block)
       & state.tag[index].line[pending.slot].valid
       & !isundefined(state.data[index][pending.slot]) then
      if size_of(state.data[index][pending.slot]) >= size_of(pending.value) then
        return size_of(pending.value);
      else
        return size_of(state.data[index][pending.slot]);
      end;
    end;
  end;
  return 0;
end;

-- Add the row write of one stage if it is of the request's row
-- A claim stage is the first or last stage that holds a fill or write of
-- any row. A store in a claim stage adds its size less the credit of its
-- line, and one of another super-block is a claim. One of another super-block in
-- any other stage leaves no super-tag free.
procedure note_flight(var flight: Flight; var state: RowState; pending: Request;
                      request: Request; first: boolean; last: boolean);
var
  credit: FlightSize;
begin
  if pending.row != request.row | pending.op = INVALIDATE then
    return;
  end;
  flight.stores[pending.block] := flight.stores[pending.block] + 1;
  flight.full_size := flight.full_size + size_of(pending.value);
  if first | last then
    credit := line_credit(state, pending);
    flight.size := flight.size + size_of(pending.value) - credit;
    if credit > 0 & credit < size_of(pending.value) then
      flight.grown_credit := flight.grown_credit + credit;
    end;
  else
    flight.size := flight.size + size_of(pending.value);
  end;
  if pending.block != request.block then
    if first then
      flight.claims[0].valid := true;
      flight.claims[0].block := pending.block;
    elsif last then
      flight.claims[1].valid := true;
      flight.claims[1].block := pending.block;
    else
      flight.claims_full := true;
    end;
    if pending.op = WRITE then
      flight.written_other := true;
    end;
  elsif pending.op = WRITE & pending.slot = request.slot then
    flight.written_line := true;
  end;
end;

-- Sum up the row writes of the request's row in flight at issue
-- The stages go from TA to A2, and TA holds no row write when a row write
-- issues. As in the RTL, the first and last stages are picked among the
-- fills and writes of every row, so a store of another row may take a
-- claim stage and leave a store of this row in a stage between them.
function writes_in_flight(var state: RowState; request: Request): Flight;
var
  flight: Flight;
  valid: array [FlightStage] of boolean;
  pending: array [FlightStage] of Request;
  found: boolean;
  first: FlightStage;
  last: FlightStage;
begin
  clear_flight(flight);
  if !GUESS_IN_FLIGHT then
    return flight;
  end;
  valid[0] := stage_ta.valid;
  valid[1] := stage_rd.valid;
  valid[2] := stage_al.valid;
  valid[3] := stage_a1.valid;
  valid[4] := stage_a2.valid;
  if stage_ta.valid then
    pending[0] := stage_ta.request;
  end;
  if stage_rd.valid then
    pending[1] := stage_rd.request;
  end;
  if stage_al.valid then
    pending[2] := stage_al.request;
  end;
  if stage_a1.valid then
    pending[3] := stage_a1.request;
  end;
  if stage_a2.valid then
    pending[4] := stage_a2.request;
  end;

  -- Pick the first and last stages that hold a fill or write of any row
  found := false;
  for stage: FlightStage do
    if valid[stage] then
      if pending[stage].op != INVALIDATE then
        if !found then
          first := stage;
          found := true;
        end;
        last := stage;
      end;
    end;
  end;

  for stage: FlightStage do
    if valid[stage] then
      note_flight(flight, state, pending[stage], request,
                  found & stage = first, found & stage = last & stage != first);
    end;
  end;
  flight.same_claim := flight.claims[0].valid & flight.claims[1].valid
    & flight.claims[0].block = flight.claims[1].block;
  return flight;
end;

-- Tell whether a store may find no free super-tag for its super-block
-- A store in flight takes a free super-tag only if its super-block is not
-- in the row read at TA. Only the claims are compared with the row, and
-- two claims of one super-block need one super-tag. A store of another
-- super-block in a stage between them leaves none free.
function tags_tight(var state: RowState; request: Request; flight: Flight): boolean;
var
  free_tags: 0..2;
  needed: 0..3;
begin
  free_tags := 0;
  for index: SuperTag do
    if tag_free(state, index) then
      free_tags := free_tags + 1;
    end;
  end;
  needed := 0;
  for claim: Claim do
    if flight.claims[claim].valid & !(claim = 1 & flight.same_claim) then
      if !row_holds(state, flight.claims[claim].block) then
        needed := needed + 1;
      end;
    end;
  end;
  if !row_holds(state, request.block) then
    needed := needed + 1;
  end;
  return flight.claims_full | free_tags < needed;
end;

-- Tell whether a store may find too few segments for its line
-- Lines are packed from the row start, so the RTL's end of the last line
-- plus the largest line and the stores in flight is here the units in use.
-- A claim whose line the row read at TA holds adds its new size less its
-- present size, or nothing, and every other store in flight adds its whole
-- size.
function segments_tight(var state: RowState; flight: Flight): boolean;
begin
  return used_size(state) + size_of(1) + flight.size > ROW_CAPACITY;
end;

-- Tell whether a super-block other than the store's own may be dirty
function dirty_other(var state: RowState; request: Request; flight: Flight): boolean;
begin
  if flight.written_other then
    return true;
  end;
  for index: SuperTag do
    if !tag_free(state, index) & !tag_holds(state, index, request.block) then
      for slot: Slot do
        if state.tag[index].line[slot].valid & state.tag[index].line[slot].dirty then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Tag lookup's guess at TA that the row write may send a victim
-- The row read at TA lacks the row writes of its row in flight at issue.
-- A fill or write in flight adds its own line unless the row holds it at
-- its new size or larger, and takes a super-tag only if its super-block is
-- not in the row. An invalidate only frees room, and only a write makes a
-- line dirty. The model follows the RTL's pick of the first and last
-- stages, so it checks the same stores against the row as the RTL does.
-- Only its units stand in for the RTL's segments.
function may_victim(var state: RowState; request: Request; flight: Flight): boolean;
begin
  -- Invalidate of a dirty line, or behind a write of its line
  if request.op = INVALIDATE then
    for index: SuperTag do
      if tag_holds(state, index, request.block)
         & state.tag[index].line[request.slot].valid
         & state.tag[index].line[request.slot].dirty then
        return true;
      end;
    end;
    return flight.written_line;
  end;

  -- Fill or write that may evict a dirty super-tag
  return dirty_other(state, request, flight)
    & (segments_tight(state, flight) | tags_tight(state, request, flight));
end;

-- Guess of the wider rule, in which every store in flight takes a largest
-- line and every one of another super-block takes a free super-tag
function wide_guess(var state: RowState; request: Request; flight: Flight): boolean;
var
  stores: 0..FLIGHT_LIMIT;
  others: 0..FLIGHT_LIMIT;
  free_tags: 0..2;
  needed: 0..FLIGHT_LIMIT+1;
begin
  stores := 0;
  others := 0;
  free_tags := 0;
  for block: Block do
    stores := stores + flight.stores[block];
    if block != request.block then
      others := others + flight.stores[block];
    end;
  end;
  for index: SuperTag do
    if tag_free(state, index) then
      free_tags := free_tags + 1;
    end;
  end;
  needed := others;
  if !row_holds(state, request.block) then
    needed := needed + 1;
  end;
  return dirty_other(state, request, flight)
    & (used_size(state) + (stores + 1) * size_of(1) > ROW_CAPACITY | free_tags < needed);
end;

procedure clear_tag(var state: RowState; index: SuperTag);
begin
  undefine state.tag[index].block;
  for slot: Slot do
    state.tag[index].line[slot].valid := false;
    state.tag[index].line[slot].dirty := false;
    undefine state.data[index][slot];
  end;
end;

procedure push_victim(row: RowIndex; block: Block; slot: Slot; data: Value);
begin
  if !reference[row][block][slot].dirty then
    error "victim of a line that owes no write-back";
  end;
  if readout_count = READOUT_DEPTH then
    error "readout queue overflow";
  end;
  readout[readout_count].row := row;
  readout[readout_count].block := block;
  readout[readout_count].slot := slot;
  readout[readout_count].data := data;
  readout_count := readout_count + 1;
end;

-- Remove one line from the row and the reference
procedure drop_line(var state: RowState; row: RowIndex; index: SuperTag; slot: Slot);
begin
  alias block: state.tag[index].block do
    if state.tag[index].line[slot].dirty then
      push_victim(row, block, slot, state.data[index][slot]);
    end;
    reference[row][block][slot].present := false;
    reference[row][block][slot].dirty := false;
    undefine reference[row][block][slot].data;
  end;
  state.tag[index].line[slot].valid := false;
  state.tag[index].line[slot].dirty := false;
  undefine state.data[index][slot];
end;

procedure evict_tag(var state: RowState; row: RowIndex; index: SuperTag);
begin
  for slot: Slot do
    if state.tag[index].line[slot].valid then
      drop_line(state, row, index, slot);
    end;
  end;
  clear_tag(state, index);
end;

-- Run one A1 pass and tell whether the request is done
function allocate(var state: RowState; request: Request): boolean;
var
  target: SuperTag;
  present: boolean;
  found: boolean;
  need: Size;
  old_size: Size;
  was_dirty: boolean;
begin
  found := false;
  for index: SuperTag do
    if !found & tag_holds(state, index, request.block) then
      target := index;
      found := true;
    end;
  end;
  present := false;
  if found then
    present := state.tag[target].line[request.slot].valid;
  end;

  -- Invalidate
  if request.op = INVALIDATE then
    if present then
      drop_line(state, request.row, target, request.slot);
      if tag_free(state, target) then
        clear_tag(state, target);
      end;
    end;
    return true;
  end;

  -- Lowest free super-tag for a new super-block
  if !found then
    for index: SuperTag do
      if !found & tag_free(state, index) then
        target := index;
        found := true;
      end;
    end;
  end;

  old_size := 0;
  if present then
    old_size := size_of(state.data[target][request.slot]);
  end;
  if found then
    if used_size(state) - old_size + size_of(request.value) <= ROW_CAPACITY then
      was_dirty := present & state.tag[target].line[request.slot].dirty;
      state.tag[target].block := request.block;
      state.tag[target].line[request.slot].valid := true;
      state.tag[target].line[request.slot].dirty := request.op = WRITE | was_dirty;
      state.data[target][request.slot] := request.value;
      state.mru := target;
      alias line: reference[request.row][request.block][request.slot] do
        line.present := true;
        line.dirty := request.op = WRITE | was_dirty;
        line.data := request.value;
      end;
      return true;
    end;
    if tag_free(state, other(target)) then
      error "line does not fit with the other super-tag free";
    end;
    evict_tag(state, request.row, other(target));
    return false;
  end;

  -- Evict the least recently used super-tag when none is free
  evict_tag(state, request.row, other(state.mru));
  return false;
end;

-- Build request choice of the slice's menu
procedure decode(choice: Choice; var request: Request);
begin
  undefine request;
  if choice < 20 then
    request.row := 0;
    request.block := (choice / 4) / 2;
    request.slot := (choice / 4) % 2;
    switch choice % 4
      case 0:
        request.op := READ;
        request.value := 0;
      case 1:
        request.op := FILL;
        request.value := 0;
      case 2:
        request.op := WRITE;
        request.value := 1;
      else
        request.op := INVALIDATE;
        request.value := 0;
    end;
  else
    request.block := 0;
    request.slot := 0;
    request.value := 1;
    request.op := READ;
    request.row := 1;
    if choice = 21 then
      request.row := 2;
    elsif choice = 22 then
      request.op := WRITE;
    end;
  end;
end;

procedure set_line(var state: RowState; index: SuperTag; block: Block; slot: Slot;
                   dirty: boolean; data: Value);
begin
  state.tag[index].block := block;
  state.tag[index].line[slot].valid := true;
  state.tag[index].line[slot].dirty := dirty;
  state.data[index][slot] := data;
end;

procedure reference_from(row: RowIndex);
begin
  for block: Block do
    for slot: Slot do
      reference[row][block][slot].present := false;
      reference[row][block][slot].dirty := false;
      undefine reference[row][block][slot].data;
    end;
  end;
  for index: SuperTag do
    for slot: Slot do
      if macro[row].tag[index].line[slot].valid then
        alias line: reference[row][macro[row].tag[index].block][slot] do
          line.present := true;
          line.dirty := macro[row].tag[index].line[slot].dirty;
          line.data := macro[row].data[index][slot];
        end;
      end;
    end;
  end;
end;

-- Fill row 0 with a small, least recent super-block 0 and a super-block 1
-- whose line 1 sits in tag macro 4. Rows 1 and 2 hold one clean line.
startstate
  input_count := 0;
  undefine input;
  next_seq := 0;
  next_response := 0;
  for row: RowIndex do
    clear_tag(macro[row], 0);
    clear_tag(macro[row], 1);
    macro[row].mru := 0;
  end;
  set_line(macro[0], 0, 0, 0, true, 0);
  set_line(macro[0], 1, 1, 0, true, 1);
  set_line(macro[0], 1, 1, 1, false, 0);
  macro[0].mru := 1;
  set_line(macro[1], 0, 0, 0, false, 0);
  set_line(macro[2], 0, 0, 0, false, 0);
  for row: RowIndex do
    reference_from(row);
  end;
  for bank: Bank do
    posted[bank].valid := false;
    undefine posted[bank].row;
    undefine posted[bank].mru;
    undefine posted[bank].line_valid;
    undefine posted[bank].line_dirty;
  end;
  undefine read_tag;
  read_tag.valid := false;
  undefine stage_ta;
  stage_ta.valid := false;
  undefine stage_rd;
  stage_rd.valid := false;
  undefine stage_al;
  stage_al.valid := false;
  undefine stage_a1;
  stage_a1.valid := false;
  undefine stage_a2;
  stage_a2.valid := false;
  undefine copy;
  copy.valid := false;
  write_count := 0;
  undefine compressor;
  for step: 1..3 do
    compressor[step].valid := false;
  end;
  readout_count := 0;
  undefine readout;
  victim_count := 0;
  undefine victims;
end;

ruleset choice: Choice; victim_ready: boolean; lru_write: boolean do
  rule "clock"
    (choice = IDLE | (next_seq < REQUEST_BUDGET & input_count < INPUT_DEPTH))
    & (!victim_ready | victim_count > 0)
    & (!lru_write | posted[0].valid | posted[1].valid)
  ==>
  var
    loop: boolean;
    write_now: boolean;
    a1_to_a2: boolean;
    al_to_a1: boolean;
    al_load: boolean;
    load_copy: boolean;
    forward: boolean;
    outlived: boolean;
    compress_advance: boolean;
    hold: boolean;
    early_hold: boolean;
    done: boolean;
    issue: boolean;
    head: Request;
    bank_write: array [Bank] of boolean;
    bank_read: array [Bank] of boolean;
    copied: RowState;
    copied_written: boolean;
    working: RowState;
    pass_request: Request;
    hit: boolean;
    hit_tag: SuperTag;
    data: Value;
    new_ta: EarlyStage;
    flight: Flight;
    reduced: Flight;
    held_other: boolean;
    victims_before: 0..READOUT_DEPTH;
    new_a1: LateStage;
    moved: boolean;
    drained: boolean;
  begin
    -- Work out every move from the registers before the edge
    loop := stage_a2.valid & !stage_a2.final;
    write_now := stage_a2.valid & stage_a2.final;
    a1_to_a2 := stage_a1.valid & readout_count = 0;
    al_to_a1 := stage_al.valid & !stage_a1.valid & !loop;
    al_load := stage_rd.valid;
    compress_advance := !(compressor[3].valid & !al_to_a1);
    hold := (stage_a1.valid & (readout_count > 0 | !stage_a1.final)) | loop;
    early_hold := (stage_rd.valid & stage_rd.may_victim) | (stage_al.valid & stage_al.may_victim);

    -- Decide the copy selects of AL and A1
    load_copy := COPY_AT_AL & al_load & copy_newer(stage_rd);
    forward := al_to_a1 & copy_newer(stage_al);
    outlived := al_to_a1 & stage_al.from_copy & copy.valid & copy.row != stage_al.request.row;
    cover "copy taken at AL outlives a newer copy of another row" outlived;
    undefine copied;
    undefine copied_written;
    if load_copy | forward | loop then
      copied := copy.state;
      copied_written := copy.written;
    end;

    -- Note the work in flight for the deadlock check
    drained := input_count = 0 & readout_count = 0 & victim_count = 0 & !read_tag.valid
      & !stage_ta.valid & !stage_rd.valid & !stage_al.valid & !stage_a1.valid & !stage_a2.valid;
    moved := read_tag.valid | stage_ta.valid | stage_rd.valid | al_to_a1 | a1_to_a2
      | stage_a2.valid | (victim_ready & victim_count > 0)
      | (readout_count > 0 & victim_count < VICTIM_DEPTH);

    -- Move victims before A1 adds new ones
    if victim_ready & victim_count > 0 then
      for index: 0..VICTIM_DEPTH-2 do
        victims[index] := victims[index + 1];
      end;
      victim_count := victim_count - 1;
      undefine victims[victim_count];
    end;
    if readout_count > 0 & victim_count < VICTIM_DEPTH then
      victims[victim_count] := readout[0];
      victim_count := victim_count + 1;
      for index: 0..READOUT_DEPTH-2 do
        readout[index] := readout[index + 1];
      end;
      readout_count := readout_count - 1;
      undefine readout[readout_count];
    end;

    -- Decide the issue of the RQ head
    issue := false;
    if input_count > 0 then
      head := input[0];
      issue := !hold & !early_hold & !victim_of_row(head.row)
        & !(write_now & bank_of(stage_a2.request.row) = bank_of(head.row));
      if head.op = READ then
        issue := issue & !row_write_pending(head.row);
      else
        issue := issue & !stage_ta.valid & compress_advance;
      end;
      cover "read waits for a booked write" head.op = READ & write_now
        & bank_of(stage_a2.request.row) = bank_of(head.row) & !row_write_pending(head.row);
      cover "read waits for a row write of its row" head.op = READ & row_write_pending(head.row);
      cover "request waits for an unaccepted victim" victim_of_row(head.row) & readout_count = 0;
      cover "row write waits for a possible victim" head.op != READ & early_hold & !hold;
      cover "new requests wait while victims are read out" readout_count > 0;
    end;

    -- Port use of each bank at this edge
    for bank: Bank do
      bank_write[bank] := write_now & bank_of(stage_a2.request.row) = bank;
      bank_read[bank] := issue & bank_of(head.row) = bank;
      if bank_write[bank] & bank_read[bank] then
        error "read and write on one bank port";
      end;
    end;

    -- Read the macros at TA
    if issue then
      if head.op = READ then
        hit := false;
        for index: SuperTag do
          if tag_holds(macro[head.row], index, head.block)
             & macro[head.row].tag[index].line[head.slot].valid then
            hit := true;
            hit_tag := index;
          end;
        end;
        alias line: reference[head.row][head.block][head.slot] do
          if hit then
            data := macro[head.row].data[hit_tag][head.slot];
            if !line.present then
              error "read hit a line that is absent";
            end;
            if data != line.data then
              error "read returned a stale value";
            end;
          elsif line.present then
            error "read missed a line that is present";
          end;
        end;
      else
        undefine new_ta;
        new_ta.valid := true;
        new_ta.request := head;
        new_ta.row := macro[head.row];
        new_ta.count := write_count;
        flight := writes_in_flight(macro[head.row], head);
        new_ta.may_victim := may_victim(macro[head.row], head, flight);
        new_ta.from_copy := false;

        -- Cover the guesses that the row writes in flight turn on
        -- No reached state has three fills or writes in flight at issue,
        -- so a store between the claim stages has no cover. Two claims of
        -- one super-block cannot decide the guess in the model's rows: they
        -- add two units, so only an empty row leaves room, and a dirty
        -- super-block then needs a write of two units in flight, which
        -- makes the stores in flight add at least three.
        -- That term has no cover either.
        clear_flight(reduced);
        cover "victim guess from a row write in flight"
          new_ta.may_victim & !may_victim(macro[head.row], head, reduced);
        reduced := flight;
        reduced.written_line := false;
        cover "victim guess only from a write of its line in flight"
          new_ta.may_victim & !may_victim(macro[head.row], head, reduced);
        reduced := flight;
        reduced.written_other := false;
        cover "victim guess only from a write of another super-block in flight"
          new_ta.may_victim & !may_victim(macro[head.row], head, reduced);
        reduced := flight;
        reduced.size := 0;
        cover "victim guess only from the sizes of the stores in flight"
          new_ta.may_victim & !may_victim(macro[head.row], head, reduced);
        reduced := flight;
        for claim: Claim do
          reduced.claims[claim].valid := false;
        end;
        reduced.same_claim := false;
        reduced.claims_full := false;
        cover "victim guess only from the super-tags of the stores in flight"
          new_ta.may_victim & !may_victim(macro[head.row], head, reduced);

        -- Cover the guesses that the narrower rule leaves off
        held_other := false;
        for block: Block do
          if block != head.block & flight.stores[block] > 0
             & row_holds(macro[head.row], block) then
            held_other := true;
          end;
        end;
        cover "no victim guess behind a store of a super-block in the row"
          held_other & head.op != INVALIDATE & !new_ta.may_victim
          & wide_guess(macro[head.row], head, flight);
        cover "no victim guess behind stores of lines smaller than the largest"
          !held_other & flight.size = flight.full_size & head.op != INVALIDATE
          & !new_ta.may_victim & wide_guess(macro[head.row], head, flight);
        reduced := flight;
        reduced.size := flight.full_size;
        cover "no victim guess behind a store of a line that the row holds at its size"
          head.op != INVALIDATE & !new_ta.may_victim
          & may_victim(macro[head.row], head, reduced);
        reduced := flight;
        reduced.size := flight.size + flight.grown_credit;
        cover "no victim guess behind a store of a line that grows in the row"
          head.op != INVALIDATE & !new_ta.may_victim
          & may_victim(macro[head.row], head, reduced);
        if invalidate_pending(head.row) then
          reduced := flight;
          reduced.size := flight.size + size_of(1);
          cover "no victim guess behind an invalidate of its row"
            head.op != INVALIDATE & !new_ta.may_victim
            & may_victim(macro[head.row], head, reduced);
        end;
      end;
    end;

    -- Write the posted LRU word on a free port cycle
    for bank: Bank do
      if lru_write & posted[bank].valid & !bank_write[bank] & !bank_read[bank] then
        alias buffer: posted[bank] do
          macro[buffer.row].mru := buffer.mru;
          macro[buffer.row].tag[1].line[1].valid := buffer.line_valid;
          macro[buffer.row].tag[1].line[1].dirty := buffer.line_dirty;
          undefine buffer;
          buffer.valid := false;
        end;
        cover "posted word written" true;
      end;
    end;

    -- Post the LRU word of the hit at RD unless its tag row went stale
    if read_tag.valid then
      alias buffer: posted[bank_of(read_tag.row)] do
        if !row_write_pending(read_tag.row)
           & !(issue & head.op != READ & head.row = read_tag.row) then
          if !buffer.valid then
            buffer.valid := true;
            buffer.row := read_tag.row;
            buffer.mru := read_tag.hit_tag;
            buffer.line_valid := read_tag.line_valid;
            buffer.line_dirty := read_tag.line_dirty;
          elsif buffer.row = read_tag.row then
            buffer.mru := read_tag.hit_tag;
            cover "hit merged into the posted word" true;
          else
            cover "hit dropped for another row" true;
          end;
        end;
      end;
    end;
    undefine read_tag;
    read_tag.valid := false;
    if issue & head.op = READ & hit then
      read_tag.valid := true;
      read_tag.row := head.row;
      read_tag.hit_tag := hit_tag;
      read_tag.line_valid := macro[head.row].tag[1].line[1].valid;
      read_tag.line_dirty := macro[head.row].tag[1].line[1].dirty;
    end;

    -- Discard a posted word when a row write to its row issues
    if LRU_DISCARD & issue & head.op != READ then
      alias buffer: posted[bank_of(head.row)] do
        if buffer.valid & buffer.row = head.row then
          undefine buffer;
          buffer.valid := false;
          cover "posted word discarded" true;
        end;
      end;
    end;

    -- Run A1 on the AL request, or on the copy for a further pass
    if al_to_a1 | loop then
      if loop then
        pass_request := stage_a2.request;
        working := copied;
        cover "further pass on its own copy" true;
      else
        pass_request := stage_al.request;
        if !compressor[3].valid | compressor[3].seq != pass_request.seq then
          error "compressor out of step with AL";
        end;
        if forward then
          working := copied;
          cover "copy forwarded at A1" !copied_written;
          cover "written copy forwarded at A1" copied_written;
        else
          working := stage_al.row;
        end;
      end;
      if !matches_reference(working, pass_request.row) then
        error "row write at A1 lost an earlier row write";
      end;
      victims_before := readout_count;
      done := allocate(working, pass_request);

      -- Check that no later request of the row has issued
      -- Its response slot was fixed at TA, so it would be answered ahead of
      -- the victim. Reads of the row wait for its row writes, so only row
      -- writes in TA to AL and the head issuing at this edge can be later.
      if readout_count > victims_before
         & (later_row_write(pass_request.row, pass_request.seq)
            | (issue & head.row = pass_request.row)) then
        error "request of a row issued before its victim was accepted";
      end;
      cover "second eviction pass" !done & loop;
      undefine new_a1;
      new_a1.valid := true;
      new_a1.request := pass_request;
      new_a1.final := done;
      new_a1.result := working;
    end;

    -- Write the row at the edge after A2
    if write_now then
      macro[stage_a2.request.row] := copy.state;
      copy.written := true;
      copy.index := write_count;
      write_count := write_count + 1;
      if !COPY_LIFETIME then
        undefine copy;
        copy.valid := false;
      end;
    end;

    -- Load the spliced row into the column write registers at A2
    if a1_to_a2 then
      if stage_a2.valid then
        error "row copies less than two edges apart";
      end;
      copy.valid := true;
      copy.row := stage_a1.request.row;
      copy.written := false;
      undefine copy.index;
      copy.state := stage_a1.result;
      stage_a2 := stage_a1;
      undefine stage_a2.result;
    elsif stage_a2.valid then
      undefine stage_a2;
      stage_a2.valid := false;
    end;

    -- Move the row write side
    if al_to_a1 | loop then
      stage_a1 := new_a1;
    elsif a1_to_a2 then
      undefine stage_a1;
      stage_a1.valid := false;
    end;
    if al_load then
      if stage_al.valid & !al_to_a1 then
        error "row write at RD overwrote the waiting AL";
      end;
      stage_al := stage_rd;
      stage_al.from_copy := load_copy;
      if load_copy then
        stage_al.row := copied;
        cover "copy loaded at AL" !copied_written;
        cover "written copy loaded at AL" copied_written;
      end;
    elsif al_to_a1 then
      undefine stage_al;
      stage_al.valid := false;
    end;
    cover "row write waits at AL" stage_al.valid & !al_to_a1;
    stage_rd := stage_ta;
    undefine stage_ta;
    stage_ta.valid := false;
    if issue & head.op != READ then
      stage_ta := new_ta;
    end;

    -- Move the compressor, which holds while C3 waits for AL
    if compress_advance then
      compressor[3] := compressor[2];
      compressor[2] := compressor[1];
      undefine compressor[1];
      compressor[1].valid := false;
      if issue & head.op != READ then
        compressor[1].valid := true;
        compressor[1].seq := head.seq;
      end;
    elsif issue & head.op != READ then
      error "row write issued into a held compressor";
    end;

    -- Check the issue order, which fixes the response order
    if issue then
      if head.seq != next_response then
        error "response out of request order";
      end;
      if victim_of_row(head.row) then
        error "request of a row issued before its victim was accepted";
      end;
      next_response := next_response + 1;
    end;

    -- Stop when an idle cycle with vic_ready high moves nothing
    moved := moved | issue;
    if choice = IDLE & (victim_ready | victim_count = 0) & !drained & !moved then
      error "deadlock: an idle cycle with vic_ready high moves nothing";
    end;

    -- Take the RQ head and a new request
    if issue then
      for index: 0..INPUT_DEPTH-2 do
        input[index] := input[index + 1];
      end;
      input_count := input_count - 1;
      undefine input[input_count];
    end;
    if choice != IDLE then
      decode(choice, input[input_count]);
      input[input_count].seq := next_seq;
      input_count := input_count + 1;
      next_seq := next_seq + 1;
    end;
  end;
end;

invariant "row writes two stages apart"
  !(stage_ta.valid & stage_rd.valid) & !(stage_a1.valid & stage_a2.valid);

-- A2 finds its own spliced row in the column write registers
invariant "copy holds the row in A2"
  stage_a2.valid -> (copy.valid & !copy.written & copy.row = stage_a2.request.row);

cover "victim buffer full"
  victim_count = VICTIM_DEPTH;

-- A row without a row write in flight holds the reference content
invariant "macros hold every row write"
  forall row: RowIndex do
    row_write_pending(row) | matches_reference(macro[row], row)
  end;
