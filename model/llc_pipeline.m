-- Sub-bank read-modify-write pipeline

const
  -- COPY_LIFETIME true keeps a forwarding copy until every row write that
  -- read the row before the copy's write has passed A1, and false drops it
  -- at its write edge. LRU_DISCARD false keeps a posted LRU word when a row
  -- write to its row issues.
  COPY_LIFETIME: true;
  LRU_DISCARD: true;

  REQUEST_BUDGET: 4;
  INPUT_DEPTH: 2;
  VICTIM_DEPTH: 2;
  READOUT_DEPTH: 4;
  ROW_CAPACITY: 4;
  STORE_DEPTH: 3;
  IDLE: 23;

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

  EarlyStage: record
    valid: boolean;
    request: Request;
    snapshot: RowState;
    forward_newest: Seq;
    forward_oldest: Seq;
    working: boolean;
    working_row: RowState;
    pass_wait: boolean;
  end;

  LateStage: record
    valid: boolean;
    request: Request;
    result: RowState;
  end;

  Copy: record
    valid: boolean;
    row: RowIndex;
    writer: Seq;
    state: RowState;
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
  booking: array [Bank] of array [1..5] of boolean;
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
  store: array [0..STORE_DEPTH-1] of Copy;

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

function copies_live(): 0..STORE_DEPTH+1;
var
  count: 0..STORE_DEPTH+1;
begin
  count := 0;
  if stage_a2.valid then
    count := 1;
  end;
  for index: 0..STORE_DEPTH-1 do
    if store[index].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A waiting row write still needs the copy of writer
function copy_needed(row: RowIndex; writer: Seq): boolean;
begin
  if stage_ta.valid & stage_ta.request.row = row & !isundefined(stage_ta.forward_newest) then
    if stage_ta.forward_oldest <= writer & writer <= stage_ta.forward_newest then
      return true;
    end;
  end;
  if stage_rd.valid & stage_rd.request.row = row & !isundefined(stage_rd.forward_newest) then
    if stage_rd.forward_oldest <= writer & writer <= stage_rd.forward_newest then
      return true;
    end;
  end;
  if stage_al.valid & stage_al.request.row = row & !isundefined(stage_al.forward_newest) then
    if stage_al.forward_oldest <= writer & writer <= stage_al.forward_newest then
      return true;
    end;
  end;
  return false;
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
    for step: 1..5 do
      booking[bank][step] := false;
    end;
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
  undefine store;
  for index: 0..STORE_DEPTH-1 do
    store[index].valid := false;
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
    hold: boolean;
    done: boolean;
    issue: boolean;
    head: Request;
    bank_write: array [Bank] of boolean;
    bank_read: array [Bank] of boolean;
    working: RowState;
    hit: boolean;
    hit_tag: SuperTag;
    data: Value;
    new_ta: EarlyStage;
    moved: boolean;
    drained: boolean;
    busy: boolean;
    newest: SeqCount;
    oldest: SeqCount;
  begin
    -- Note the work in flight for the deadlock check
    busy := stage_ta.valid | stage_rd.valid | stage_al.valid | stage_a1.valid
      | stage_a2.valid;
    drained := input_count = 0 & readout_count = 0 & victim_count = 0
      & !busy & !read_tag.valid;
    moved := read_tag.valid | (victim_ready & victim_count > 0)
      | (readout_count > 0 & victim_count < VICTIM_DEPTH) | (stage_al.valid & stage_al.pass_wait);

    -- Move victims before A1 adds new ones
    hold := readout_count > 0;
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

    -- Run A1 on the row write at AL
    done := false;
    if stage_al.valid & !hold then
      if stage_al.pass_wait then
        hold := true;
        stage_al.pass_wait := false;
      else
        if stage_al.working then
          working := stage_al.working_row;
        else
          working := stage_al.snapshot;
          if !isundefined(stage_al.forward_newest) then
            if stage_a2.valid & stage_a2.request.seq = stage_al.forward_newest then
              working := stage_a2.result;
              cover "row forwarded from A2" true;
            end;
            for index: 0..STORE_DEPTH-1 do
              if store[index].valid & store[index].writer = stage_al.forward_newest then
                working := store[index].state;
                cover "row forwarded from a written copy" true;
              end;
            end;
          end;
        end;
        if !matches_reference(working, stage_al.request.row) then
          error "row write at A1 lost an earlier row write";
        end;
        done := allocate(working, stage_al.request);
        cover "second eviction pass" !done & stage_al.working;
        if !done then
          hold := true;
          stage_al.working := true;
          stage_al.working_row := working;
          stage_al.pass_wait := true;
        end;
      end;
    end;

    -- Decide the issue of the RQ head
    issue := false;
    if input_count > 0 & !hold then
      head := input[0];
      issue := !booking[bank_of(head.row)][1] & !victim_of_row(head.row);
      if head.op = READ then
        issue := issue & !row_write_pending(head.row);
      else
        issue := issue & !stage_ta.valid;
      end;
      cover "read waits for a booked write" head.op = READ & booking[bank_of(head.row)][1]
        & !row_write_pending(head.row);
      cover "read waits for a row write of its row" head.op = READ & row_write_pending(head.row);
      cover "request waits for an unaccepted victim" victim_of_row(head.row) & readout_count = 0;
    end;
    cover "new requests wait while victims are read out" input_count > 0 & readout_count > 0;

    -- Port use of each bank at this edge
    for bank: Bank do
      bank_write[bank] := !hold & booking[bank][1];
      bank_read[bank] := issue & bank_of(head.row) = bank;
      if bank_write[bank] & bank_read[bank] then
        error "read and write on one bank port";
      end;
    end;
    if !hold & stage_a2.valid then
      if !bank_write[bank_of(stage_a2.request.row)] then
        error "row write without a booked cycle";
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
        new_ta.snapshot := macro[head.row];
        newest := REQUEST_BUDGET;
        oldest := REQUEST_BUDGET;
        if stage_a2.valid & stage_a2.request.row = head.row then
          newest := stage_a2.request.seq;
          oldest := stage_a2.request.seq;
        end;
        if stage_a1.valid & stage_a1.request.row = head.row then
          newest := stage_a1.request.seq;
          if oldest = REQUEST_BUDGET then
            oldest := stage_a1.request.seq;
          end;
        end;
        if stage_al.valid & stage_al.request.row = head.row then
          newest := stage_al.request.seq;
          if oldest = REQUEST_BUDGET then
            oldest := stage_al.request.seq;
          end;
        end;
        if stage_rd.valid & stage_rd.request.row = head.row then
          newest := stage_rd.request.seq;
          if oldest = REQUEST_BUDGET then
            oldest := stage_rd.request.seq;
          end;
        end;
        if newest = REQUEST_BUDGET then
          undefine new_ta.forward_newest;
          undefine new_ta.forward_oldest;
        else
          new_ta.forward_newest := newest;
          new_ta.forward_oldest := oldest;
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

    -- Advance the row write side
    if !hold then
      if stage_a2.valid then
        macro[stage_a2.request.row] := stage_a2.result;
        if COPY_LIFETIME then
          for index: 0..STORE_DEPTH-1 do
            if !store[index].valid & stage_a2.valid then
              store[index].valid := true;
              store[index].row := stage_a2.request.row;
              store[index].writer := stage_a2.request.seq;
              store[index].state := stage_a2.result;
              stage_a2.valid := false;
            end;
          end;
          if stage_a2.valid then
            error "copy store overflow";
          end;
        end;
      end;
      stage_a2 := stage_a1;
      undefine stage_a1;
      stage_a1.valid := false;
      if stage_al.valid & done then
        stage_a1.valid := true;
        stage_a1.request := stage_al.request;
        stage_a1.result := working;
      end;
      undefine stage_al;
      stage_al.valid := false;
      if stage_rd.valid then
        stage_al := stage_rd;
        stage_al.working := false;
        stage_al.pass_wait := false;
      end;
      stage_rd := stage_ta;
      undefine stage_ta;
      stage_ta.valid := false;
      if issue & head.op != READ then
        stage_ta := new_ta;
      end;
      for bank: Bank do
        for step: 1..4 do
          booking[bank][step] := booking[bank][step + 1];
        end;
        booking[bank][5] := issue & head.op != READ & bank_of(head.row) = bank;
      end;
    end;

    -- Drop copies that no waiting row write needs
    for index: 0..STORE_DEPTH-1 do
      if store[index].valid then
        if !copy_needed(store[index].row, store[index].writer) then
          undefine store[index];
          store[index].valid := false;
        end;
      end;
    end;

    -- Check the issue order, which fixes the response order
    if issue then
      if head.seq != next_response then
        error "response out of request order";
      end;
      next_response := next_response + 1;
    end;

    -- Stop when an idle cycle with vic_ready high moves nothing
    moved := moved | issue | (busy & !hold) | (stage_al.valid & stage_al.pass_wait);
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

-- Booking register names exactly the row writes in flight
invariant "booking matches row writes"
  forall bank: Bank do
    booking[bank][1] = (stage_a2.valid & bank_of(stage_a2.request.row) = bank)
    & booking[bank][2] = (stage_a1.valid & bank_of(stage_a1.request.row) = bank)
    & booking[bank][3] = (stage_al.valid & bank_of(stage_al.request.row) = bank)
    & booking[bank][4] = (stage_rd.valid & bank_of(stage_rd.request.row) = bank)
    & booking[bank][5] = (stage_ta.valid & bank_of(stage_ta.request.row) = bank)
  end;

invariant "row writes two stages apart"
  !(stage_ta.valid & stage_rd.valid) & !(stage_rd.valid & stage_al.valid)
  & !(stage_al.valid & stage_a1.valid) & !(stage_a1.valid & stage_a2.valid);

invariant "at most two copies"
  copies_live() <= 2;

cover "two copies live"
  copies_live() = 2;

cover "victim buffer full"
  victim_count = VICTIM_DEPTH;

-- A row without a row write in flight holds the reference content
invariant "macros hold every row write"
  forall row: RowIndex do
    row_write_pending(row) | matches_reference(macro[row], row)
  end;
