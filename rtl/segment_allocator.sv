// Row layout and splice

module segment_allocator
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,

  // stage RD into AL
  input  logic al_load,
  input  logic [ROW_BITS-1:0] rd_row,
  input  logic [TAG_ROW_BITS-1:0] rd_tag_row,
  input  logic [1:0] rd_opcode,
  input  logic rd_internal,
  input  logic [1:0] rd_error_index,
  input  logic [LINE_ADDR_BITS-1:0] rd_line_address,
  input  logic [3:0] rd_write_count,
  input  logic [ROW_INDEX_BITS-1:0] ta_row_index,
  input  logic [3:0] ta_write_count,

  // new line from the compressor (C3) and the encoder (EN)
  input  logic [3:0] new_size,
  input  logic [CODED_SEG_BITS-1:0] new_segments,
  output logic al_to_a1,

  // stage state for the interlocks
  output logic al_valid,
  output logic [ROW_INDEX_BITS-1:0] al_row_index,
  output logic a1_valid,
  output logic [ROW_INDEX_BITS-1:0] a1_row_index,
  output logic a2_valid,
  output logic [ROW_INDEX_BITS-1:0] a2_row_index,
  output logic hold,
  output logic [1:0] booked,
  output logic [3:0] write_count,

  // victim readout through the read side
  input  logic victim_select,
  input  logic victim_take,
  output logic victim_pending,
  output logic [ROW_BITS-1:0] aligner_row,
  output logic [4:0] victim_start,
  output logic [3:0] victim_size,
  output logic [LINE_ADDR_BITS-1:0] victim_line_address,

  // row write to the column write registers
  output logic write_load,
  output logic [ROW_BITS-1:0] write_row,
  output logic [TAG_ROW_BITS-1:0] write_tag_row,
  output logic [MACRO_ADDR_BITS-1:0] write_address,
  output logic [1:0] write_enable,
  input  logic [ROW_BITS-1:0] written_row,
  input  logic [TAG_ROW_BITS-1:0] written_tag_row,
  output logic internal_done,
  output logic [1:0] internal_done_index,

  // events
  output logic line_stored,
  output logic eviction,
  output logic occupancy_update,
  output logic signed [6:0] segments_delta,
  output logic signed [5:0] lines_delta
);

  localparam int SLOTS = SUPER_TAGS * 4;
  localparam int SHIFT_COPIES = 4;
  localparam int SELECT_COPIES = 10;
  localparam int ROW_GROUP_BITS = ROW_BITS / (SELECT_COPIES - 2);

  // Pair bit of the LRU matrix for first < second
  function automatic int pair_index(input int first, input int second);
    return first * (7 - first) / 2 + (second - first - 1);
  endfunction

  // Tell whether one super-tag was used more recently than another
  function automatic logic newer(input logic [LRU_BITS-1:0] order, input int first, input int second);
    if (first < second) begin
      return order[pair_index(first, second)];
    end
    return ~order[pair_index(second, first)];
  endfunction

  // Pick the least recently used member of a set
  function automatic logic [1:0] oldest(input logic [LRU_BITS-1:0] order, input logic [SUPER_TAGS-1:0] members);
    logic [1:0] result;
    logic found;
    logic older_than_all;
    result = '0;
    found = 1'b0;
    for (int candidate = 0; candidate < SUPER_TAGS; candidate++) begin
      older_than_all = members[candidate];
      for (int other = 0; other < SUPER_TAGS; other++) begin
        if (other != candidate && members[other] && !newer(order, other, candidate)) begin
          older_than_all = 1'b0;
        end
      end
      if (older_than_all && !found) begin
        result = 2'(candidate);
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Bit position of a line field in the tag row
  function automatic int field_lsb(input int slot);
    return SUPER_TAG_BITS * (slot / 4) + TAG_BITS + LINE_STATE_BITS * (slot % 4);
  endfunction

  // Stage AL registers
  // The AL and A1 rows are held inverted, since the kit's flip-flops have an
  // inverted output only; the selects in front produce the complement at no
  // cost.
  logic [ROW_BITS-1:0] al_row;
  logic [ROW_BITS-1:0] al_row_inverted;
  logic [TAG_ROW_BITS-1:0] al_tag_row;
  logic [1:0] al_opcode;
  logic al_internal;
  logic [1:0] al_error_index;
  logic [LINE_ADDR_BITS-1:0] al_line_address;
  logic [3:0] al_write_count;

  // Stage A1 registers
  logic [ROW_BITS-1:0] a1_row;
  logic [ROW_BITS-1:0] a1_row_inverted;
  logic [TAG_ROW_BITS-1:0] a1_tag_row;
  logic [1:0] a1_opcode;
  logic a1_internal;
  logic [1:0] a1_error_index;
  logic [LINE_ADDR_BITS-1:0] a1_line_address;
  logic [3:0] a1_write_count;
  logic [3:0] a1_size;
  logic a1_final;
  logic [SUPER_TAGS-1:0] a1_victim_mask;
  logic [1:0] a1_victim_tag;
  logic [5:0] a1_splice_point;
  logic [5:0] a1_removed;
  logic [3:0] a1_inserted_count;
  logic [3:0] a1_boundary;
  logic [4:0] a1_shift [SHIFT_COPIES];
  logic a1_clear_super_tag;
  logic a1_clear_slot;
  logic a1_set_slot;
  logic a1_set_tag;
  logic [3:0] a1_slot;
  logic a1_new_dirty;
  logic a1_stored;
  logic a1_eviction;
  logic signed [5:0] a1_lines_delta;
  logic [1:0] victim_line;
  logic victim_next;

  // Stage A2 registers and the row copy
  // The column write registers of the data and tag stores load the spliced
  // rows at the A2 edge, so they hold the newest copy.
  logic a2_final;
  logic [1:0] a2_opcode;
  logic a2_internal;
  logic [1:0] a2_error_index;
  logic [LINE_ADDR_BITS-1:0] a2_line_address;
  logic [3:0] a2_write_count;
  logic [3:0] a2_size;
  logic copy_valid;
  logic [ROW_INDEX_BITS-1:0] copy_row_index;
  logic copy_written;
  logic [3:0] copy_index;
  logic [ROW_BITS-1:0] newest_row;
  logic [TAG_ROW_BITS-1:0] newest_tag_row;

  // Stage moves
  logic loop;
  logic a1_load;
  logic a1_to_a2;
  logic write_now;

  assign loop = advance & a2_valid & ~a2_final;
  assign al_to_a1 = advance & al_valid & ~a1_valid & ~(a2_valid & ~a2_final);
  assign a1_load = al_to_a1 | loop;
  assign a1_to_a2 = advance & a1_valid & ~|a1_victim_mask & ~victim_pending;
  assign write_now = advance & a2_valid & a2_final;
  assign hold = (a1_valid & (|a1_victim_mask | victim_pending | ~a1_final)) | (a2_valid & ~a2_final);

  // Stage AL

  logic al_control_clk;
  logic al_data_clk;

  clock_gate u_al_control_gate (
    .clk(clk),
    .enable(al_load | al_to_a1 | reset),
    .scan_en(scan_en),
    .gated_clk(al_control_clk)
  );

  always_ff @(posedge al_control_clk) begin
    if (reset) begin
      al_valid <= 1'b0;
    end
    else begin
      al_valid <= al_load;
    end
  end

  clock_gate u_al_data_gate (
    .clk(clk),
    .enable(al_load | reset),
    .scan_en(scan_en),
    .gated_clk(al_data_clk)
  );

  // Load the copy in place of the row that was read
  // A copy that the read did not see and that is no longer the newest when
  // the request reaches A1 is always the newest one at its AL edge, since
  // copies are made at least two cycles apart. The request takes it here,
  // so that one copy is enough. The selects are registers: one copy for the
  // tag row and one each eighth of the data row.
  logic [SELECT_COPIES-2:0] load_copy;

  always_ff @(posedge al_data_clk) begin
    al_tag_row <= load_copy[0] ? newest_tag_row : rd_tag_row;
    al_opcode <= rd_opcode;
    al_internal <= rd_internal;
    al_error_index <= rd_error_index;
    al_line_address <= rd_line_address;
    al_write_count <= rd_write_count;
  end

  for (genvar group = 0; group < SELECT_COPIES - 2; group++) begin : load_group
    always_ff @(posedge al_data_clk) begin
      al_row_inverted[ROW_GROUP_BITS*group +: ROW_GROUP_BITS] <= ~(load_copy[group + 1]
          ? newest_row[ROW_GROUP_BITS*group +: ROW_GROUP_BITS] : rd_row[ROW_GROUP_BITS*group +: ROW_GROUP_BITS]);
    end
  end

  assign al_row = ~al_row_inverted;
  assign al_row_index = al_line_address[2 +: ROW_INDEX_BITS];

  // Stage A1: forward, match and decide

  logic [1:0] request_opcode;
  logic request_internal;
  logic [1:0] request_error_index;
  logic [LINE_ADDR_BITS-1:0] request_line_address;
  logic [3:0] request_write_count;
  logic [3:0] request_size;
  logic [TAG_BITS-1:0] request_tag;
  logic [1:0] request_line;
  logic looping;
  logic [ROW_BITS-1:0] source_row;
  logic [TAG_ROW_BITS-1:0] source_tag_row;

  // Take the request from AL, or from A2 for another pass
  always_comb begin
    if (looping) begin
      request_internal = a2_internal;
      request_error_index = a2_error_index;
      request_line_address = a2_line_address;
      request_write_count = a2_write_count;
      request_size = a2_size;
    end
    else begin
      request_internal = al_internal;
      request_error_index = al_error_index;
      request_line_address = al_line_address;
      request_write_count = al_write_count;
      request_size = new_size;
    end
  end

  // Forward the newest copy that the macros did not hold at TA
  // A further pass always takes the newest copy, which its own last pass
  // left. The selects are registers: two copies pick the halves of the tag
  // row and one each eighth of the data row.
  logic [SELECT_COPIES-1:0] take_newest;
  localparam int TAG_HALF_BITS = TAG_ROW_BITS / 2;

  assign looping = a2_valid & ~a2_final;

  for (genvar half = 0; half < 2; half++) begin : source_tag_half
    assign source_tag_row[TAG_HALF_BITS*half +: TAG_HALF_BITS] = take_newest[half]
        ? newest_tag_row[TAG_HALF_BITS*half +: TAG_HALF_BITS] : al_tag_row[TAG_HALF_BITS*half +: TAG_HALF_BITS];
  end

  for (genvar group = 0; group < SELECT_COPIES - 2; group++) begin : source_group
    assign source_row[ROW_GROUP_BITS*group +: ROW_GROUP_BITS] = take_newest[group + 2]
        ? newest_row[ROW_GROUP_BITS*group +: ROW_GROUP_BITS] : al_row[ROW_GROUP_BITS*group +: ROW_GROUP_BITS];
  end

  // Decode the source tag row
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_dirty;
  logic [3:0] slot_size [SLOTS];
  logic [4:0] start [SLOTS];
  logic [5:0] line_end [SLOTS];
  logic [SLOTS-1:0] last_valid;
  logic [5:0] row_end;
  logic [5:0] point [SLOTS + 1];
  logic [5:0] super_tag_size [SUPER_TAGS];
  logic [SUPER_TAGS-1:0] present;
  logic [SUPER_TAGS-1:0] match;
  logic [SLOTS-1:0] slot_fits;
  logic new_fits;
  logic [LRU_BITS-1:0] source_order;

  assign source_order = source_tag_row[LRU_LSB +: LRU_BITS];

  // Read the line fields
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_read
    logic [2:0] size_field;

    assign slot_valid[slot] = source_tag_row[field_lsb(slot)];
    assign slot_dirty[slot] = source_tag_row[field_lsb(slot) + 1];
    assign start[slot] = source_tag_row[field_lsb(slot) + 2 +: 5];
    assign size_field = source_tag_row[field_lsb(slot) + 7 +: 3];
    assign slot_size[slot] = slot_valid[slot] ? ({1'b0, size_field} + 4'd1) : 4'd0;
    assign line_end[slot] = 6'(start[slot]) + 6'(slot_size[slot]);
  end

  // Find where each slot's line begins or would be inserted
  // Lines are packed in slot order and their stored starts are kept exact,
  // so a slot's point is the start of the lowest valid slot at or above it,
  // or the end of the last line. One-hot masks keep each select a shallow
  // AND-OR tree.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : last_mark
    if (slot == SLOTS - 1) begin : top_slot
      assign last_valid[slot] = slot_valid[slot];
    end
    else begin : lower_slot
      assign last_valid[slot] = slot_valid[slot] & ~|slot_valid[SLOTS-1:slot+1];
    end
  end

  always_comb begin
    row_end = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      row_end = row_end | (line_end[slot] & {6{last_valid[slot]}});
    end
  end

  assign point[SLOTS] = row_end;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : point_select
    logic [SLOTS-1:0] first_valid;
    logic [5:0] first_start;

    for (genvar above = 0; above < SLOTS; above++) begin : first_mark
      if (above < slot) begin : below_slot
        assign first_valid[above] = 1'b0;
      end
      else if (above == slot) begin : same_slot
        assign first_valid[above] = slot_valid[above];
      end
      else begin : higher_slot
        assign first_valid[above] = slot_valid[above] & ~|slot_valid[above-1:slot];
      end
    end

    always_comb begin
      first_start = '0;
      for (int above = 0; above < SLOTS; above++) begin
        first_start = first_start | (6'(start[above]) & {6{first_valid[above]}});
      end
    end

    assign point[slot] = |slot_valid[SLOTS-1:slot] ? first_start : row_end;
  end

  // Add up the run of each super-tag and match the tags
  for (genvar index = 0; index < SUPER_TAGS; index++) begin : super_tag_match
    assign super_tag_size[index] = (6'(slot_size[4*index]) + 6'(slot_size[4*index+1]))
                                   + (6'(slot_size[4*index+2]) + 6'(slot_size[4*index+3]));
    assign present[index] = |slot_valid[4*index +: 4];
    assign match[index] = present[index] & (source_tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == request_tag);
  end

  // Check the room for the new size at every possible target slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : room_check
    assign slot_fits[slot] = (7'(row_end) - 7'(slot_size[slot]) + 7'(request_size)) <= 7'(ROW_SEGS);
  end

  assign new_fits = ~&present & ((7'(row_end) + 7'(request_size)) <= 7'(ROW_SEGS));

  // Decide what this pass does to the row
  logic present_hit;
  logic [1:0] match_index;
  logic [1:0] free_index;
  logic [1:0] target;
  logic [3:0] target_slot;
  logic line_valid;
  logic [3:0] old_size;
  logic store;
  logic invalidate;
  logic fits;
  logic [SUPER_TAGS-1:0] candidates;
  logic [1:0] evict_index;
  logic decide_final;
  logic [SUPER_TAGS-1:0] decide_victim_mask;
  logic [1:0] decide_victim_tag;
  logic [5:0] splice_point;
  logic [5:0] removed;
  logic [3:0] inserted;
  logic decide_clear_super_tag;
  logic decide_clear_slot;
  logic decide_set_slot;
  logic decide_set_tag;
  logic decide_new_dirty;
  logic decide_stored;
  logic decide_eviction;
  logic signed [5:0] decide_lines_delta;
  logic [3:0] decide_boundary;
  logic [4:0] decide_shift;
  logic [4:0] store_shift;
  logic [4:0] evict_shift;
  logic [4:0] invalidate_shift;

  always_comb begin
    match_index = '0;
    for (int index = SUPER_TAGS - 1; index >= 0; index--) begin
      if (match[index]) begin
        match_index = 2'(index);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int index = SUPER_TAGS - 1; index >= 0; index--) begin
      if (!present[index]) begin
        free_index = 2'(index);
      end
    end
  end

  assign present_hit = |match;
  assign target = present_hit ? match_index : free_index;
  assign target_slot = {target, request_line};
  assign line_valid = present_hit & slot_valid[target_slot];
  assign old_size = line_valid ? slot_size[target_slot] : 4'd0;
  assign store = (request_opcode == OP_FILL) | (request_opcode == OP_WRITE);
  assign invalidate = request_opcode == OP_INVALIDATE;

  // Take the room check of the target slot
  assign fits = present_hit ? slot_fits[target_slot] : new_fits;

  // Evict the oldest other than the target
  assign candidates = present & ~((present_hit ? 4'b0001 : 4'b0000) << match_index);
  assign evict_index = oldest(source_order, candidates);

  // Work out the rotation of every kind of pass beside the decision
  // A rotation is removed minus inserted segments, modulo the row.
  logic [4:0] slot_store_shift [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_shift
    assign slot_store_shift[slot] = 5'(slot_size[slot]) - 5'(request_size);
  end

  assign store_shift = present_hit ? slot_store_shift[target_slot] : (5'd0 - 5'(request_size));
  assign evict_shift = super_tag_size[evict_index][4:0];
  assign invalidate_shift = 5'(slot_size[target_slot]);

  always_comb begin
    decide_final = 1'b1;
    decide_victim_mask = '0;
    decide_boundary = target_slot;
    decide_shift = '0;
    decide_victim_tag = target;
    splice_point = '0;
    removed = '0;
    inserted = '0;
    decide_clear_super_tag = 1'b0;
    decide_clear_slot = 1'b0;
    decide_set_slot = 1'b0;
    decide_set_tag = 1'b0;
    decide_new_dirty = 1'b0;
    decide_stored = 1'b0;
    decide_eviction = 1'b0;
    decide_lines_delta = '0;
    if (store && fits) begin
      splice_point = point[5'(target_slot)];
      removed = 6'(old_size);
      inserted = request_size;
      decide_shift = store_shift;
      decide_set_slot = 1'b1;
      decide_set_tag = ~present_hit;
      decide_new_dirty = (request_opcode == OP_WRITE) | (line_valid & slot_dirty[target_slot]);
      decide_stored = 1'b1;
      decide_lines_delta = line_valid ? 6'sd0 : 6'sd1;
    end
    else if (store) begin
      decide_final = 1'b0;
      decide_victim_tag = evict_index;
      decide_victim_mask = slot_valid[4*evict_index +: 4] & slot_dirty[4*evict_index +: 4];
      splice_point = point[{1'b0, evict_index, 2'd0}];
      removed = super_tag_size[evict_index];
      decide_boundary = {evict_index, 2'd3};
      decide_shift = evict_shift;
      decide_clear_super_tag = 1'b1;
      decide_eviction = 1'b1;
      decide_lines_delta = -6'($countones(slot_valid[4*evict_index +: 4]));
    end
    else if (invalidate && line_valid) begin
      splice_point = point[5'(target_slot)];
      removed = 6'(old_size);
      decide_shift = invalidate_shift;
      decide_clear_slot = 1'b1;
      decide_lines_delta = -6'sd1;
      if (!request_internal && slot_dirty[target_slot]) begin
        decide_victim_mask = 4'b0001 << request_line;
      end
    end
  end

  // Stage A1 registers
  logic a1_control_clk;
  logic a1_data_clk;

  clock_gate u_a1_control_gate (
    .clk(clk),
    .enable(a1_load | a1_to_a2 | victim_next | reset),
    .scan_en(scan_en),
    .gated_clk(a1_control_clk)
  );

  always_ff @(posedge a1_control_clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
      a1_victim_mask <= '0;
    end
    else if (a1_load) begin
      a1_valid <= 1'b1;
      a1_victim_mask <= decide_victim_mask;
    end
    else if (a1_to_a2) begin
      a1_valid <= 1'b0;
    end
    else begin
      a1_victim_mask <= a1_victim_mask & ~(4'b0001 << victim_line);
    end
  end

  clock_gate u_a1_data_gate (
    .clk(clk),
    .enable(a1_load | reset),
    .scan_en(scan_en),
    .gated_clk(a1_data_clk)
  );

  always_ff @(posedge a1_data_clk) begin
    a1_row_inverted <= ~source_row;
    a1_tag_row <= source_tag_row;
    a1_opcode <= request_opcode;
    a1_internal <= request_internal;
    a1_error_index <= request_error_index;
    a1_line_address <= request_line_address;
    a1_write_count <= request_write_count;
    a1_size <= request_size;
    a1_final <= decide_final;
    a1_victim_tag <= decide_victim_tag;
    a1_splice_point <= splice_point;
    a1_removed <= removed;
    a1_inserted_count <= inserted;
    a1_boundary <= decide_boundary;
    for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
      a1_shift[copy] <= decide_shift;
    end
    a1_clear_super_tag <= decide_clear_super_tag;
    a1_clear_slot <= decide_clear_slot;
    a1_set_slot <= decide_set_slot;
    a1_set_tag <= decide_set_tag;
    a1_slot <= target_slot;
    a1_new_dirty <= decide_new_dirty;
    a1_stored <= decide_stored;
    a1_eviction <= decide_eviction;
    a1_lines_delta <= decide_lines_delta;
  end

  assign a1_row = ~a1_row_inverted;
  assign a1_row_index = a1_line_address[2 +: ROW_INDEX_BITS];

  // Victim readout from the A1 row
  // Register the next victim's start, size and address first, so that the
  // victims mask never reaches the aligner's rotation in the same cycle.

  logic [2:0] victim_size_field;
  logic victim_clk;

  always_comb begin
    victim_line = '0;
    for (int line = SUPER_TAGS - 1; line >= 0; line--) begin
      if (a1_victim_mask[line]) begin
        victim_line = 2'(line);
      end
    end
  end

  assign victim_next = a1_valid & |a1_victim_mask & (~victim_pending | victim_select);
  assign victim_size_field = a1_tag_row[SUPER_TAG_BITS*a1_victim_tag + TAG_BITS + LINE_STATE_BITS*victim_line + 7 +: 3];

  clock_gate u_victim_gate (
    .clk(clk),
    .enable(victim_next | victim_select | reset),
    .scan_en(scan_en),
    .gated_clk(victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    if (reset) begin
      victim_pending <= 1'b0;
    end
    else begin
      victim_pending <= victim_next;
    end
  end

  always_ff @(posedge victim_clk) begin
    victim_start <= a1_tag_row[SUPER_TAG_BITS*a1_victim_tag + TAG_BITS + LINE_STATE_BITS*victim_line + 2 +: 5];
    victim_size <= {1'b0, victim_size_field} + 4'd1;
    victim_line_address <= {a1_tag_row[SUPER_TAG_BITS*a1_victim_tag +: TAG_BITS], a1_row_index, victim_line};
  end

  // Inject the row copy into the aligner
  assign aligner_row = victim_take ? a1_row : rd_row;

  // Stage A2: one splice

  logic [SEG_BITS-1:0] old_segment [ROW_SEGS];
  logic [SEG_BITS-1:0] new_segment [LINE_SEGS];
  logic [SEG_BITS-1:0] shifted_16 [ROW_SEGS];
  logic [SEG_BITS-1:0] shifted_8 [ROW_SEGS];
  logic [SEG_BITS-1:0] shifted_4 [ROW_SEGS];
  logic [SEG_BITS-1:0] shifted_2 [ROW_SEGS];
  logic [SEG_BITS-1:0] shifted_1 [ROW_SEGS];
  logic [SEG_BITS-1:0] rotated_4 [LINE_SEGS];
  logic [SEG_BITS-1:0] rotated_2 [LINE_SEGS];
  logic [SEG_BITS-1:0] rotated_1 [LINE_SEGS];

  // Mark kept and inserted segments beside the shifter
  logic [ROW_SEGS-1:0] a1_below;
  logic [ROW_SEGS-1:0] a1_inserted;
  logic [2:0] a1_rotate;
  logic [5:0] insert_end;

  assign a1_rotate = a1_splice_point[2:0];
  assign insert_end = a1_splice_point + 6'(a1_inserted_count);

  for (genvar segment = 0; segment < ROW_SEGS; segment++) begin : splice_marks
    assign a1_below[segment] = 6'(segment) < a1_splice_point;
    assign a1_inserted[segment] = (6'(segment) >= a1_splice_point) & (6'(segment) < insert_end);
  end

  for (genvar segment = 0; segment < ROW_SEGS; segment++) begin : old_split
    assign old_segment[segment] = a1_row[SEG_BITS*segment +: SEG_BITS];
  end

  for (genvar segment = 0; segment < LINE_SEGS; segment++) begin : new_split
    assign new_segment[segment] = new_segments[SEG_BITS*segment +: SEG_BITS];
  end

  // Move the segments above the splice by removed minus inserted
  // The row rotates rather than shifts. Segments that wrap around land above
  // the new end of the row, in free space whose content no read judges. Each
  // run of eight segments has its own copy of the rotation register, so that
  // no select drives more than about 600 mux inputs.
  always_comb begin
    for (int segment = 0; segment < ROW_SEGS; segment++) begin
      shifted_16[segment] = a1_shift[segment / 8][4] ? old_segment[(segment + 16) % ROW_SEGS] : old_segment[segment];
    end
    for (int segment = 0; segment < ROW_SEGS; segment++) begin
      shifted_8[segment] = a1_shift[segment / 8][3] ? shifted_16[(segment + 8) % ROW_SEGS] : shifted_16[segment];
    end
    for (int segment = 0; segment < ROW_SEGS; segment++) begin
      shifted_4[segment] = a1_shift[segment / 8][2] ? shifted_8[(segment + 4) % ROW_SEGS] : shifted_8[segment];
    end
    for (int segment = 0; segment < ROW_SEGS; segment++) begin
      shifted_2[segment] = a1_shift[segment / 8][1] ? shifted_4[(segment + 2) % ROW_SEGS] : shifted_4[segment];
    end
    for (int segment = 0; segment < ROW_SEGS; segment++) begin
      shifted_1[segment] = a1_shift[segment / 8][0] ? shifted_2[(segment + 1) % ROW_SEGS] : shifted_2[segment];
    end
  end

  // Rotate the new segments to the splice point
  always_comb begin
    for (int segment = 0; segment < LINE_SEGS; segment++) begin
      rotated_4[segment] = a1_rotate[2] ? new_segment[(segment + 4) % LINE_SEGS] : new_segment[segment];
    end
    for (int segment = 0; segment < LINE_SEGS; segment++) begin
      rotated_2[segment] = a1_rotate[1] ? rotated_4[(segment + 6) % LINE_SEGS] : rotated_4[segment];
    end
    for (int segment = 0; segment < LINE_SEGS; segment++) begin
      rotated_1[segment] = a1_rotate[0] ? rotated_2[(segment + 7) % LINE_SEGS] : rotated_2[segment];
    end
  end

  // Choose kept, inserted or moved segments
  for (genvar segment = 0; segment < ROW_SEGS; segment++) begin : splice_select
    always_comb begin
      if (a1_below[segment]) begin
        write_row[SEG_BITS*segment +: SEG_BITS] = old_segment[segment];
      end
      else if (a1_inserted[segment]) begin
        write_row[SEG_BITS*segment +: SEG_BITS] = rotated_1[segment % LINE_SEGS];
      end
      else begin
        write_row[SEG_BITS*segment +: SEG_BITS] = shifted_1[segment];
      end
    end
  end

  // Update the tag row
  logic [TAG_ROW_BITS-1:0] edited_tag_row;
  logic [1:0] a1_target;

  assign a1_target = a1_slot[3:2];

  // Write each field through a decoded constant select
  // A variable part-select write becomes a shift from a negative offset in
  // the flattened netlist, and the netlist simulation reads that as zero.
  always_comb begin
    edited_tag_row = a1_tag_row;
    for (int index = 0; index < SUPER_TAGS; index++) begin
      if (a1_clear_super_tag && a1_victim_tag == 2'(index)) begin
        edited_tag_row[SUPER_TAG_BITS*index +: SUPER_TAG_BITS] = '0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (a1_clear_slot && a1_slot == 4'(slot)) begin
        edited_tag_row[field_lsb(slot) +: LINE_STATE_BITS] = '0;
      end
      if (a1_set_slot && a1_slot == 4'(slot)) begin
        edited_tag_row[field_lsb(slot) +: LINE_STATE_BITS] =
            {a1_size[2:0] - 3'd1, 5'd0, a1_new_dirty, 1'b1};
      end
    end
    for (int index = 0; index < SUPER_TAGS; index++) begin
      if (a1_set_tag && a1_target == 2'(index)) begin
        edited_tag_row[SUPER_TAG_BITS*index +: TAG_BITS] = a1_line_address[LINE_ADDR_BITS-1 -: TAG_BITS];
      end
    end
  end

  // Move the starts above the splice by inserted minus removed
  logic [4:0] start_delta;

  assign start_delta = 5'(a1_inserted_count) - 5'(a1_removed);

  always_comb begin
    write_tag_row = edited_tag_row;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (edited_tag_row[field_lsb(slot)] && 4'(slot) > a1_boundary) begin
        write_tag_row[field_lsb(slot) + 2 +: 5] = edited_tag_row[field_lsb(slot) + 2 +: 5] + start_delta;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (a1_set_slot && a1_slot == 4'(slot)) begin
        write_tag_row[field_lsb(slot) + 2 +: 5] = a1_splice_point[4:0];
      end
    end

    // Free the super-tags left without a valid line
    for (int index = 0; index < SUPER_TAGS; index++) begin
      if (!edited_tag_row[field_lsb(4*index)] && !edited_tag_row[field_lsb(4*index+1)]
          && !edited_tag_row[field_lsb(4*index+2)] && !edited_tag_row[field_lsb(4*index+3)]) begin
        write_tag_row[SUPER_TAG_BITS*index +: SUPER_TAG_BITS] = '0;
      end
    end
    write_tag_row[TAG_ROW_BITS-1:LRU_LSB + LRU_BITS] = '0;
  end

  assign write_load = a1_to_a2;
  assign write_address = a1_row_index[ROW_INDEX_BITS-1:1];

  // Stage A2 registers
  logic a2_control_clk;
  logic a2_data_clk;
  logic copy_control_clk;
  logic written_now;
  logic [3:0] index_now;

  clock_gate u_a2_control_gate (
    .clk(clk),
    .enable(a1_to_a2 | write_now | loop | reset),
    .scan_en(scan_en),
    .gated_clk(a2_control_clk)
  );

  always_ff @(posedge a2_control_clk) begin
    if (reset) begin
      a2_valid <= 1'b0;
    end
    else begin
      a2_valid <= a1_to_a2;
    end
  end

  clock_gate u_a2_data_gate (
    .clk(clk),
    .enable(a1_to_a2 | reset),
    .scan_en(scan_en),
    .gated_clk(a2_data_clk)
  );

  always_ff @(posedge a2_data_clk) begin
    a2_final <= a1_final;
    a2_opcode <= a1_opcode;
    a2_internal <= a1_internal;
    a2_error_index <= a1_error_index;
    a2_line_address <= a1_line_address;
    a2_write_count <= a1_write_count;
    a2_size <= a1_size;
  end

  assign newest_row = written_row;
  assign newest_tag_row = written_tag_row;

  assign a2_row_index = a2_line_address[2 +: ROW_INDEX_BITS];

  // Mark the copy in A2 written at its write edge
  assign written_now = write_now | copy_written;
  assign index_now = write_now ? write_count : copy_index;

  // Work out the copy state after this edge
  logic copy_valid_next;
  logic [ROW_INDEX_BITS-1:0] copy_row_index_next;
  logic copy_written_next;
  logic [3:0] copy_index_next;
  logic [ROW_INDEX_BITS-1:0] al_row_index_next;
  logic [3:0] al_write_count_next;
  logic forward_next;
  logic load_copy_next;

  assign copy_valid_next = a1_to_a2 | copy_valid;
  assign copy_row_index_next = a1_to_a2 ? a1_row_index : copy_row_index;
  assign copy_written_next = ~a1_to_a2 & written_now;
  assign copy_index_next = a1_to_a2 ? 4'd0 : index_now;

  assign al_row_index_next = al_load ? rd_line_address[2 +: ROW_INDEX_BITS] : al_row_index;
  assign al_write_count_next = al_load ? rd_write_count : al_write_count;

  // Decide the forwarding a cycle ahead
  // A copy not yet written is always newer than a request's read; a written
  // one is newer when its write index is at or above the count that the
  // request took at TA. The selects built from these flags are registers, so
  // the 2,624-bit selects at AL and A1 start at once. The AL load decides on
  // the request that RD takes at the same edge.
  logic [3:0] forward_distance;
  logic [3:0] load_distance;

  assign forward_distance = copy_index_next - al_write_count_next;
  assign forward_next = copy_valid_next & (copy_row_index_next == al_row_index_next)
                        & (~copy_written_next | (forward_distance < 4'd8));
  assign load_distance = copy_index_next - ta_write_count;
  assign load_copy_next = copy_valid_next & (copy_row_index_next == ta_row_index)
                          & (~copy_written_next | (load_distance < 4'd8));

  // Work out the source selects of the next A1 decision
  logic a2_valid_next;
  logic a2_final_next;
  logic looping_next;
  logic take_newest_next;

  assign a2_valid_next = (a1_to_a2 | write_now | loop) ? a1_to_a2 : a2_valid;
  assign a2_final_next = a1_to_a2 ? a1_final : a2_final;
  assign looping_next = a2_valid_next & ~a2_final_next;
  assign take_newest_next = looping_next | forward_next;

  // Work out the request of the next A1 decision
  // The tag, line and opcode that steer the decision are registers, so the
  // super-tag compare starts at once.
  logic [1:0] a2_opcode_next;
  logic [1:0] al_opcode_next;
  logic [TAG_BITS-1:0] decision_tag_next;
  logic [1:0] decision_line_next;
  logic [1:0] decision_opcode_next;

  assign a2_opcode_next = a1_to_a2 ? a1_opcode : a2_opcode;
  assign al_opcode_next = al_load ? rd_opcode : al_opcode;
  assign decision_opcode_next = looping_next ? a2_opcode_next : al_opcode_next;

  always_comb begin
    if (looping_next) begin
      decision_tag_next = a1_to_a2 ? a1_line_address[LINE_ADDR_BITS-1 -: TAG_BITS] : a2_line_address[LINE_ADDR_BITS-1 -: TAG_BITS];
      decision_line_next = a1_to_a2 ? a1_line_address[1:0] : a2_line_address[1:0];
    end
    else begin
      decision_tag_next = al_load ? rd_line_address[LINE_ADDR_BITS-1 -: TAG_BITS] : al_line_address[LINE_ADDR_BITS-1 -: TAG_BITS];
      decision_line_next = al_load ? rd_line_address[1:0] : al_line_address[1:0];
    end
  end

  clock_gate u_copy_control_gate (
    .clk(clk),
    .enable(a1_to_a2 | write_now | loop | al_load | reset),
    .scan_en(scan_en),
    .gated_clk(copy_control_clk)
  );

  // Keep the newest copy
  always_ff @(posedge copy_control_clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
      copy_row_index <= '0;
      copy_written <= 1'b0;
      copy_index <= '0;
      take_newest <= '0;
      request_tag <= '0;
      request_line <= '0;
      request_opcode <= '0;
    end
    else begin
      copy_valid <= copy_valid_next;
      copy_row_index <= copy_row_index_next;
      copy_written <= copy_written_next;
      copy_index <= copy_index_next;
      take_newest <= {SELECT_COPIES{take_newest_next}};
      request_tag <= decision_tag_next;
      request_line <= decision_line_next;
      request_opcode <= decision_opcode_next;
    end
  end

  // Register the copy select of the AL load
  // RD takes a new request at every advance, so the select follows it there.
  logic load_copy_clk;

  clock_gate u_load_copy_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(load_copy_clk)
  );

  always_ff @(posedge load_copy_clk) begin
    if (reset) begin
      load_copy <= '0;
    end
    else begin
      load_copy <= {(SELECT_COPIES - 1){load_copy_next}};
    end
  end

  // Count row writes
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(write_now | reset),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      write_count <= '0;
    end
    else begin
      write_count <= write_count + 4'd1;
    end
  end

  // Book the bank of the write at the next edge
  assign booked[0] = a2_valid & a2_final & ~a2_row_index[0];
  assign booked[1] = a2_valid & a2_final & a2_row_index[0];
  assign write_enable = booked & {2{advance}};
  assign internal_done = write_now & a2_internal;
  assign internal_done_index = a2_error_index;

  // Register the events of each pass
  logic event_clk;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(a1_to_a2 | occupancy_update | reset),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      occupancy_update <= 1'b0;
      line_stored <= 1'b0;
      eviction <= 1'b0;
    end
    else begin
      occupancy_update <= a1_to_a2;
      line_stored <= a1_to_a2 & a1_stored;
      eviction <= a1_to_a2 & a1_eviction;
    end
  end

  always_ff @(posedge event_clk) begin
    segments_delta <= 7'(a1_inserted_count) - 7'(a1_removed);
    lines_delta <= a1_lines_delta;
  end

endmodule
