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
  output logic [2:0] stage_writes,
  output logic [2:0] stage_stores,
  output logic [3:0] stage_sizes [3],
  output logic [TAG_BITS+1:0] stage_tag_line [3],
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
  logic [5:0] al_row_end;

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
  logic [5:0] a1_row_end;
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
  logic [5:0] newest_row_end;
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
  logic [5:0] rd_row_end;

  // Find the end of the read row's last line
  logic [SLOTS-1:0] rd_last_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : rd_last_mark
    if (slot == SLOTS - 1) begin : top_slot
      assign rd_last_valid[slot] = rd_tag_row[field_lsb(slot)];
    end
    else begin : lower_slot
      logic [SLOTS-2-slot:0] above_valid;

      for (genvar above = slot + 1; above < SLOTS; above++) begin : above_mark
        assign above_valid[above-slot-1] = rd_tag_row[field_lsb(above)];
      end

      assign rd_last_valid[slot] = rd_tag_row[field_lsb(slot)] & ~|above_valid;
    end
  end

  always_comb begin
    rd_row_end = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rd_last_valid[slot]) begin
        rd_row_end = rd_row_end | (6'(rd_tag_row[field_lsb(slot) + 2 +: 5]) + 6'(rd_tag_row[field_lsb(slot) + 7 +: 3]) + 6'd1);
      end
    end
  end

  always_ff @(posedge al_data_clk) begin
    al_tag_row <= load_copy[0] ? newest_tag_row : rd_tag_row;
    al_row_end <= load_copy[0] ? newest_row_end : rd_row_end;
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

  // Decide the pass for each source row
  // Source 0 is the AL row and source 1 the newest copy. Both decisions run
  // side by side and a registered select picks one at the end, so that the
  // select drives the few result bits rather than the whole tag row. Tags of
  // present super-tags are unique, so at most one super-tag matches.
  localparam int SOURCES = 2;
  localparam int RESULT_COPIES = 4;
  localparam int RESULT_BITS = 53;

  logic [TAG_ROW_BITS-1:0] candidate_tag_row [SOURCES];
  logic [5:0] candidate_row_end [SOURCES];
  logic [RESULT_BITS-1:0] result [SOURCES];
  logic [RESULT_COPIES-1:0] take_newest_result;
  logic [RESULT_BITS-1:0] decision;
  logic store;
  logic invalidate;
  logic [3:0] request_line_mask [SOURCES];

  assign candidate_tag_row[0] = al_tag_row;
  assign candidate_tag_row[1] = newest_tag_row;
  assign candidate_row_end[0] = al_row_end;
  assign candidate_row_end[1] = newest_row_end;
  assign store = (request_opcode == OP_FILL) | (request_opcode == OP_WRITE);
  assign invalidate = request_opcode == OP_INVALIDATE;

  for (genvar source = 0; source < SOURCES; source++) begin : source_decision
    logic [TAG_ROW_BITS-1:0] tag_row;
    logic [SLOTS-1:0] slot_valid;
    logic [SLOTS-1:0] slot_dirty;
    logic [3:0] slot_size [SLOTS];
    logic [4:0] start [SLOTS];
    logic [5:0] row_end;
    logic [5:0] point [SLOTS + 1];
    logic [5:0] super_tag_size [SUPER_TAGS];
    logic [5:0] lines_removed [SUPER_TAGS];
    logic [SUPER_TAGS-1:0] present;
    logic [SUPER_TAGS-1:0] match;
    logic [LRU_BITS-1:0] order;

    assign tag_row = candidate_tag_row[source];
    assign row_end = candidate_row_end[source];
    assign order = tag_row[LRU_LSB +: LRU_BITS];

    // Read the line fields
    for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_read
      logic [2:0] size_field;

      assign slot_valid[slot] = tag_row[field_lsb(slot)];
      assign slot_dirty[slot] = tag_row[field_lsb(slot) + 1];
      assign start[slot] = tag_row[field_lsb(slot) + 2 +: 5];
      assign size_field = tag_row[field_lsb(slot) + 7 +: 3];
      assign slot_size[slot] = slot_valid[slot] ? ({1'b0, size_field} + 4'd1) : 4'd0;
    end

    // Find where each slot's line begins or would be inserted
    // Lines are packed in slot order and their stored starts are kept exact,
    // so a slot's point is the start of the lowest valid slot at or above it,
    // or the end of the last line. One-hot masks keep each select a shallow
    // AND-OR tree.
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
      assign lines_removed[index] = -6'($countones(slot_valid[4*index +: 4]));
      assign present[index] = |slot_valid[4*index +: 4];
      assign match[index] = present[index] & (tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == request_tag);
    end

    // Pick the request's line in each super-tag
    // The room check compares the line that the store replaces with the
    // excess of the row end plus the new size over the row, which comes from
    // registers alone.
    logic [SUPER_TAGS-1:0] line_valid_at;
    logic [SUPER_TAGS-1:0] line_dirty_at;
    logic [3:0] line_size_at [SUPER_TAGS];
    logic [5:0] line_point_at [SUPER_TAGS];
    logic [SUPER_TAGS-1:0] line_fits_at;
    logic signed [6:0] excess;
    logic [4:0] line_shift_at [SUPER_TAGS];
    logic [4:0] store_shift;

    assign excess = 7'(row_end) + 7'(request_size) - 7'(ROW_SEGS);

    for (genvar index = 0; index < SUPER_TAGS; index++) begin : line_pick
      always_comb begin
        line_valid_at[index] = 1'b0;
        line_dirty_at[index] = 1'b0;
        line_size_at[index] = '0;
        line_point_at[index] = '0;
        for (int line = 0; line < 4; line++) begin
          line_valid_at[index] = line_valid_at[index] | (slot_valid[4*index+line] & request_line_mask[source][line]);
          line_dirty_at[index] = line_dirty_at[index] | (slot_dirty[4*index+line] & request_line_mask[source][line]);
          line_size_at[index] = line_size_at[index] | (slot_size[4*index+line] & {4{request_line_mask[source][line]}});
          line_point_at[index] = line_point_at[index] | (point[4*index+line] & {6{request_line_mask[source][line]}});
        end
      end

      assign line_shift_at[index] = 5'(line_size_at[index]) - 5'(request_size);
      assign line_fits_at[index] = excess <= $signed(7'(line_size_at[index]));
    end

    // Find the target super-tag
    logic [SUPER_TAGS-1:0] free_mask;
    logic [SUPER_TAGS-1:0] target_mask;
    logic present_hit;
    logic [1:0] target;
    logic line_valid;
    logic line_dirty;
    logic [3:0] old_size;
    logic [5:0] target_point;
    logic fits;

    for (genvar index = 0; index < SUPER_TAGS; index++) begin : free_mark
      if (index == 0) begin : lowest
        assign free_mask[index] = ~present[index];
      end
      else begin : higher
        assign free_mask[index] = ~present[index] & &present[index-1:0];
      end
    end

    assign present_hit = |match;
    assign target_mask = present_hit ? match : free_mask;
    assign target = {target_mask[2] | target_mask[3], target_mask[1] | target_mask[3]};
    assign line_valid = |(match & line_valid_at);
    assign line_dirty = |(match & line_valid_at & line_dirty_at);

    // Take the size and rotation of the replaced line by the match
    // A miss replaces nothing, so its rotation is the new size alone.
    always_comb begin
      old_size = '0;
      target_point = '0;
      store_shift = (5'd0 - 5'(request_size)) & {5{~present_hit}};
      for (int index = 0; index < SUPER_TAGS; index++) begin
        old_size = old_size | (line_size_at[index] & {4{match[index]}});
        target_point = target_point | (line_point_at[index] & {6{target_mask[index]}});
        store_shift = store_shift | (line_shift_at[index] & {5{match[index]}});
      end
    end

    assign fits = present_hit ? |(match & line_fits_at) : (~&present & (excess <= 7'sd0));

    // Evict the oldest other than the target
    // With no candidate the eviction falls on super-tag 0.
    logic [SUPER_TAGS-1:0] candidates;
    logic [SUPER_TAGS-1:0] oldest_mask;
    logic [SUPER_TAGS-1:0] evict_mask;
    logic [1:0] evict_index;
    logic [SUPER_TAGS-1:0] evict_dirty;
    logic [5:0] evict_point;
    logic [5:0] evict_size;
    logic [5:0] evict_lines;

    assign candidates = present & ~match;

    for (genvar candidate = 0; candidate < SUPER_TAGS; candidate++) begin : oldest_mark
      logic [SUPER_TAGS-1:0] beaten;

      for (genvar other = 0; other < SUPER_TAGS; other++) begin : pair_check
        if (other == candidate) begin : same
          assign beaten[other] = 1'b0;
        end
        else begin : different
          assign beaten[other] = candidates[other] & ~newer(order, other, candidate);
        end
      end

      assign oldest_mask[candidate] = candidates[candidate] & ~|beaten;
    end

    assign evict_mask = {oldest_mask[3:1], oldest_mask[0] | ~|oldest_mask[3:1]};
    assign evict_index = {evict_mask[2] | evict_mask[3], evict_mask[1] | evict_mask[3]};

    always_comb begin
      evict_dirty = '0;
      evict_point = '0;
      evict_size = '0;
      evict_lines = '0;
      for (int index = 0; index < SUPER_TAGS; index++) begin
        evict_dirty = evict_dirty | (slot_valid[4*index +: 4] & slot_dirty[4*index +: 4] & {4{evict_mask[index]}});
        evict_point = evict_point | (point[4*index] & {6{evict_mask[index]}});
        evict_size = evict_size | (super_tag_size[index] & {6{evict_mask[index]}});
        evict_lines = evict_lines | (lines_removed[index] & {6{evict_mask[index]}});
      end
    end

    // Decide what this pass does to the row
    // Each result is an AND-OR of the three kinds of pass, so that the late
    // room check only steers the last gate.
    logic store_fits;
    logic store_evicts;
    logic invalidate_hit;
    logic splice_kept;
    logic [SUPER_TAGS-1:0] result_victim_mask;
    logic [1:0] result_victim_tag;
    logic [5:0] result_splice_point;
    logic [5:0] result_removed;
    logic [3:0] result_inserted;
    logic [3:0] result_boundary;
    logic [4:0] result_shift;
    logic [5:0] result_lines_delta;
    logic result_new_dirty;

    assign store_fits = store & fits;
    assign store_evicts = store & ~fits;
    assign invalidate_hit = invalidate & line_valid;
    assign splice_kept = store_fits | invalidate_hit;

    assign result_victim_mask = store_evicts ? evict_dirty
        : (request_line_mask[source] & {4{invalidate_hit & ~request_internal & line_dirty}});
    assign result_victim_tag = store_evicts ? evict_index : target;
    assign result_splice_point = store_evicts ? evict_point : (target_point & {6{splice_kept}});
    assign result_removed = store_evicts ? evict_size : (6'(old_size) & {6{splice_kept}});
    assign result_inserted = request_size & {4{store_fits}};
    assign result_boundary = store_evicts ? {evict_index, 2'd3} : {target, request_line};
    assign result_shift = store_evicts ? evict_size[4:0]
        : ((store_shift & {5{store_fits}}) | (5'(old_size) & {5{invalidate_hit}}));
    assign result_lines_delta = store_evicts ? evict_lines
        : ((line_valid ? 6'd0 : 6'd1) & {6{store_fits}}) | ({6{invalidate_hit}});
    assign result_new_dirty = store_fits & ((request_opcode == OP_WRITE) | line_dirty);

    assign result[source] = {
      ~store_evicts,
      result_victim_mask,
      result_victim_tag,
      result_splice_point,
      result_removed,
      result_inserted,
      result_boundary,
      result_shift,
      store_evicts,
      invalidate_hit,
      store_fits,
      store_fits & ~present_hit,
      target,
      result_new_dirty,
      store_fits,
      store_evicts,
      result_lines_delta,
      row_end
    };
  end

  // Pick the decision of the row that A1 takes
  for (genvar copy = 0; copy < RESULT_COPIES; copy++) begin : result_select
    localparam int LOW = RESULT_BITS * copy / RESULT_COPIES;
    localparam int HIGH = RESULT_BITS * (copy + 1) / RESULT_COPIES;

    assign decision[HIGH-1:LOW] = take_newest_result[copy] ? result[1][HIGH-1:LOW] : result[0][HIGH-1:LOW];
  end

  logic decide_final;
  logic [SUPER_TAGS-1:0] decide_victim_mask;
  logic [1:0] decide_victim_tag;
  logic [5:0] splice_point;
  logic [5:0] removed;
  logic [3:0] inserted;
  logic [3:0] decide_boundary;
  logic [4:0] decide_shift;
  logic decide_clear_super_tag;
  logic decide_clear_slot;
  logic decide_set_slot;
  logic decide_set_tag;
  logic [1:0] target;
  logic decide_new_dirty;
  logic decide_stored;
  logic decide_eviction;
  logic signed [5:0] decide_lines_delta;
  logic [5:0] decide_row_end;
  logic [3:0] target_slot;

  assign {
    decide_final,
    decide_victim_mask,
    decide_victim_tag,
    splice_point,
    removed,
    inserted,
    decide_boundary,
    decide_shift,
    decide_clear_super_tag,
    decide_clear_slot,
    decide_set_slot,
    decide_set_tag,
    target,
    decide_new_dirty,
    decide_stored,
    decide_eviction,
    decide_lines_delta,
    decide_row_end
  } = decision;

  assign target_slot = {target, request_line};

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
    a1_row_end <= decide_row_end;
  end

  assign a1_row = ~a1_row_inverted;
  assign a1_row_index = a1_line_address[2 +: ROW_INDEX_BITS];

  // Victim readout from the A1 row
  // Register the next victim's start, size and address first, so that the
  // victims mask never reaches the aligner's rotation in the same cycle.

  logic [2:0] victim_size_field;
  logic [2:0] victim_size_held;
  logic [4:0] victim_start_next;
  logic [SUPER_TAGS-1:0] victim_tag_mask;
  logic [3:0] victim_line_mask;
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

  // Pick the victim's field by one-hot masks
  assign victim_line_mask[0] = a1_victim_mask[0];
  assign victim_line_mask[1] = a1_victim_mask[1] & ~a1_victim_mask[0];
  assign victim_line_mask[2] = a1_victim_mask[2] & ~|a1_victim_mask[1:0];
  assign victim_line_mask[3] = a1_victim_mask[3] & ~|a1_victim_mask[2:0];

  for (genvar index = 0; index < SUPER_TAGS; index++) begin : victim_tag_decode
    assign victim_tag_mask[index] = a1_victim_tag == 2'(index);
  end

  always_comb begin
    victim_size_field = '0;
    victim_start_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (victim_tag_mask[slot / 4] && victim_line_mask[slot % 4]) begin
        victim_size_field = victim_size_field | a1_tag_row[field_lsb(slot) + 7 +: 3];
        victim_start_next = victim_start_next | a1_tag_row[field_lsb(slot) + 2 +: 5];
      end
    end
  end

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
    victim_start <= victim_start_next;
    victim_size_held <= victim_size_field;
    victim_line_address <= {a1_tag_row[SUPER_TAG_BITS*a1_victim_tag +: TAG_BITS], a1_row_index, victim_line};
  end

  assign victim_size = {1'b0, victim_size_held} + 4'd1;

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

    // Make the stored line's super-tag the newest
    if (a1_set_slot) begin
      write_tag_row[LRU_LSB +: LRU_BITS] = make_newest(a1_tag_row[LRU_LSB +: LRU_BITS], a1_target);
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
    // Move the row end by the pass
    // Lines stay packed from segment 0 without gaps, so the end of the
    // written row is the old end plus inserted less removed segments, and the
    // newest copy needs no decode before A1 takes it.
    newest_row_end <= a1_row_end + 6'(a1_inserted_count) - a1_removed;
  end

  assign newest_row = written_row;
  assign newest_tag_row = written_tag_row;

  assign a2_row_index = a2_line_address[2 +: ROW_INDEX_BITS];
  assign stage_writes = {a2_opcode == OP_WRITE, a1_opcode == OP_WRITE, al_opcode == OP_WRITE};
  assign stage_stores = {a2_opcode != OP_INVALIDATE, a1_opcode != OP_INVALIDATE, al_opcode != OP_INVALIDATE};
  assign stage_sizes[0] = new_size;
  assign stage_sizes[1] = a1_size;
  assign stage_sizes[2] = a2_size;
  assign stage_tag_line[0] = {al_line_address[LINE_ADDR_BITS-1 -: TAG_BITS], al_line_address[1:0]};
  assign stage_tag_line[1] = {a1_line_address[LINE_ADDR_BITS-1 -: TAG_BITS], a1_line_address[1:0]};
  assign stage_tag_line[2] = {a2_line_address[LINE_ADDR_BITS-1 -: TAG_BITS], a2_line_address[1:0]};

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
      take_newest_result <= '0;
      request_tag <= '0;
      request_line <= '0;
      for (int source = 0; source < SOURCES; source++) begin
        request_line_mask[source] <= '0;
      end
      request_opcode <= '0;
    end
    else begin
      copy_valid <= copy_valid_next;
      copy_row_index <= copy_row_index_next;
      copy_written <= copy_written_next;
      copy_index <= copy_index_next;
      take_newest <= {SELECT_COPIES{take_newest_next}};
      take_newest_result <= {RESULT_COPIES{take_newest_next}};
      request_tag <= decision_tag_next;
      request_line <= decision_line_next;
      for (int source = 0; source < SOURCES; source++) begin
        request_line_mask[source] <= 4'b0001 << decision_line_next;
      end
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
