// Tag compare and posted LRU updates

module tag_lookup
  import llc_pkg::*;
#(
  parameter int PENDING = 5
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,

  // stage TA
  input  logic ta_valid,
  input  logic ta_read,
  input  logic ta_store,
  input  logic [PENDING-2:0] ta_flight_stores,
  input  logic [PENDING-2:0] ta_flight_others,
  input  logic [3:0] ta_flight_sizes [3],
  input  logic [PENDING-2:0] ta_claim_stages [2],
  input  logic [TAG_BITS-1:0] ta_claim_tags [2],
  input  logic [1:0] ta_claim_lines [2],
  input  logic [3:0] c3_size,
  input  logic ta_written_other,
  input  logic ta_written_line,
  input  logic [LINE_ADDR_BITS-1:0] ta_line_address,
  input  logic [TAG_ROW_BITS-1:0] tag_row,

  // stage RD
  output logic rd_hit,
  output logic rd_may_victim,
  output logic rd_dirty,
  output logic [4:0] rd_start,
  output logic [3:0] rd_size,
  output logic [TAG_ROW_BITS-1:0] rd_tag_row,

  // posted LRU words
  input  logic [1:0] port_busy,
  input  logic walking,
  input  logic [PENDING-1:0] pending_valid,
  input  logic [ROW_INDEX_BITS-1:0] pending_row [PENDING],
  output logic [1:0] lru_write,
  output logic [1:0] lru_pending,
  output logic [MACRO_ADDR_BITS-1:0] lru_address [2],
  output logic [63:0] lru_word [2]
);

  localparam int LRU_WORD_LSB = (TAG_MACROS - 1) * 64;

  logic [TAG_BITS-1:0] request_tag;
  logic [1:0] request_line;
  logic [SUPER_TAGS-1:0] match;
  logic [LINE_STATE_BITS-1:0] field [SUPER_TAGS];
  logic [LINE_STATE_BITS-1:1] hit_field;
  logic [1:0] hit_index;
  logic lookup_hit;
  logic rd_read_hit;
  logic [1:0] rd_index;
  logic [ROW_INDEX_BITS-1:0] rd_row;
  logic rd_clk;

  // Compare the four super-tags
  assign request_tag = ta_line_address[LINE_ADDR_BITS-1 -: TAG_BITS];
  assign request_line = ta_line_address[1:0];

  for (genvar index = 0; index < SUPER_TAGS; index++) begin : super_tag_compare
    assign field[index] = tag_row[SUPER_TAG_BITS*index + TAG_BITS + LINE_STATE_BITS*request_line +: LINE_STATE_BITS];
    assign match[index] = (tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == request_tag) & field[index][0];
  end

  // Pick the hit line's field
  // Tags of present super-tags are unique, so at most one super-tag matches
  // and the select is an AND-OR of the match bits.
  always_comb begin
    hit_field = '0;
    for (int index = 0; index < SUPER_TAGS; index++) begin
      hit_field = hit_field | (field[index][LINE_STATE_BITS-1:1] & {(LINE_STATE_BITS - 1){match[index]}});
    end
  end

  assign hit_index = {match[2] | match[3], match[1] | match[3]};

  assign lookup_hit = |match;

  // Tell early whether the row write may send a victim
  // An invalidate sends its own line if that line is dirty. A fill or write
  // of super-block S sends a victim only when it evicts another super-tag
  // that holds a dirty line, and it evicts only when S needs a super-tag and
  // none is free, or when its line does not fit in the row's segments. The
  // row read at TA misses the row writes of its row that were in flight at
  // issue. Of these, only a fill or write adds segments, at most its line's
  // size, and it takes a free super-tag only if its super-block is not in the
  // row read at TA. Lines are packed from the row start, so a fill or write of
  // a line that the row read at TA holds adds no more than its new size less
  // its present size; the first and last fills or writes in flight are
  // credited with the smaller of the two sizes. Only a write makes a line
  // dirty, in its own super-block. So an invalidate also guesses
  // a victim behind a write of its own line in flight, and a fill or write
  // guesses one where another super-block may be dirty and the row may run
  // out of room: a line that ends at or beyond segment 24 less the sizes in
  // flight, or fewer free super-tags than S, if it is not present, and the
  // other super-blocks in flight that are not present need, one for each
  // super-block. Issue stops on this guess until A1 knows, so that no later
  // request of the row gets its response ahead of the victim.
  localparam int ROOM_LIMIT = ROW_SEGS - LINE_SEGS;

  logic [SUPER_TAGS-1:0] owner;
  logic [SUPER_TAGS-1:0] present;
  logic [SUPER_TAGS-1:0] dirty_lines;
  logic [ROOM_LIMIT:0] late_lines [SUPER_TAGS];
  logic [ROOM_LIMIT:0] late_at;
  logic [3:0] stage_size [PENDING-1];
  logic [5:0] flight_segments;
  logic [6:0] room_base;
  logic [SUPER_TAGS-1:0] claim_match [2];
  logic [3:0] claim_credits [2][SUPER_TAGS];
  logic [3:0] claim_size [2];
  logic [1:0] claim_stored;
  logic [1:0] claim_valid;
  logic [1:0] claims;
  logic [3:0] credit [2];
  logic same_claim;
  logic claims_full;
  logic other_dirty;
  logic [2:0] free_tags;
  logic rd_store;
  logic rd_other_dirty;
  logic [ROOM_LIMIT:0] rd_late_at;
  logic [6:0] rd_room_base;
  logic [3:0] rd_credit [2];
  logic [6:0] rd_room_limit;
  logic rd_segments_tight;
  logic rd_owned;
  logic [2:0] rd_free_tags;
  logic [1:0] rd_claims;
  logic rd_claims_full;
  logic [2:0] rd_needed_tags;
  logic rd_tags_tight;
  logic rd_written_line;
  logic [2:0] rd_size_field;

  // Add up the sizes of the fills and writes in flight
  // The sum comes from registers, so TA finds the room it leaves early. The
  // credits of the first and last stages picked for the claims come from the
  // tag row, and RD takes them off the sum.
  assign stage_size = '{c3_size, ta_flight_sizes[0], ta_flight_sizes[1], ta_flight_sizes[2]};

  always_comb begin
    flight_segments = 6'd0;
    for (int stage = 0; stage < PENDING - 1; stage++) begin
      if (ta_flight_stores[stage]) begin
        flight_segments = flight_segments + 6'(stage_size[stage]);
      end
    end
  end

  assign room_base = 7'(ROOM_LIMIT) - 7'(flight_segments);

  // A claim gets a credit only at a stage that holds a fill or write, and the
  // last claim only at a stage other than the first's
  assign claim_stored[0] = |(ta_flight_stores & ta_claim_stages[0]);
  assign claim_stored[1] = |(ta_flight_stores & ta_claim_stages[1] & ~ta_claim_stages[0]);

  // Find the line size of each claim's stage
  always_comb begin
    for (int claim = 0; claim < 2; claim++) begin
      claim_size[claim] = '0;
      for (int stage = 0; stage < PENDING - 1; stage++) begin
        claim_size[claim] = claim_size[claim] | (stage_size[stage] & {4{ta_claim_stages[claim][stage]}});
      end
    end
  end

  for (genvar index = 0; index < SUPER_TAGS; index++) begin : dirty_check
    logic [3:0] line_valid;
    logic [3:0] dirty_valid;
    logic [ROOM_LIMIT:0] line_late [4];
    logic [5:0] line_last [4];

    for (genvar line = 0; line < 4; line++) begin : line_check
      localparam int FIELD_LSB = SUPER_TAG_BITS * index + TAG_BITS + LINE_STATE_BITS * line;

      assign line_valid[line] = tag_row[FIELD_LSB];
      assign dirty_valid[line] = tag_row[FIELD_LSB] & tag_row[FIELD_LSB + 1];
      assign line_last[line] = 6'(tag_row[FIELD_LSB + 2 +: 5]) + 6'(tag_row[FIELD_LSB + 7 +: 3]);
      for (genvar limit = 0; limit <= ROOM_LIMIT; limit++) begin : limit_check
        assign line_late[line][limit] = line_valid[line] & (line_last[line] >= 6'(limit));
      end
    end

    assign late_lines[index] = line_late[0] | line_late[1] | line_late[2] | line_late[3];
    assign owner[index] = tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == request_tag;
    assign present[index] = |line_valid;
    assign dirty_lines[index] = |dirty_valid;

    // Find the super-blocks in flight that are present, and credit each claim
    // whose line is present with the smaller of its present and new sizes
    for (genvar claim = 0; claim < 2; claim++) begin : claim_check
      logic [LINE_STATE_BITS-1:0] claim_field;
      logic [3:0] present_size;

      assign claim_field = tag_row[SUPER_TAG_BITS*index + TAG_BITS + LINE_STATE_BITS*ta_claim_lines[claim]
                                   +: LINE_STATE_BITS];
      assign claim_match[claim][index] = (tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == ta_claim_tags[claim]) & present[index];
      assign present_size = {1'b0, claim_field[9:7]} + 4'd1;
      assign claim_credits[claim][index] = (present_size < claim_size[claim] ? present_size : claim_size[claim])
                                           & {4{claim_match[claim][index] & claim_field[0]}};
    end
  end

  // Tell for each segment up to the limit whether a line ends at or beyond it
  // The tag row comes late in TA, so TA compares the line ends with fixed
  // segments only, and RD picks the segment of the sum that applies.
  assign late_at = late_lines[0] | late_lines[1] | late_lines[2] | late_lines[3];

  // Tags of present super-tags are unique, so at most one credit of a claim is not zero
  for (genvar claim = 0; claim < 2; claim++) begin : claim_credit
    assign credit[claim] = (claim_credits[claim][0] | claim_credits[claim][1] | claim_credits[claim][2]
                            | claim_credits[claim][3]) & {4{claim_stored[claim]}};
  end

  // Count the fills and writes in flight of other super-blocks that are not present
  // Issue picks the first and last of the stages that hold a fill or write. Any
  // other one of another super-block counts as no free super-tag.
  assign claim_valid[0] = |(ta_flight_others & ta_claim_stages[0]);
  assign claim_valid[1] = |(ta_flight_others & ta_claim_stages[1] & ~ta_claim_stages[0]);
  assign claims_full = |(ta_flight_others & ~(ta_claim_stages[0] | ta_claim_stages[1]));
  // Two claims of one super-block need one super-tag
  assign same_claim = ta_claim_tags[0] == ta_claim_tags[1];
  assign claims = {claim_valid[1] & ~|claim_match[1] & ~(claim_valid[0] & same_claim), claim_valid[0] & ~|claim_match[0]};

  // Collect the other terms
  assign other_dirty = |(dirty_lines & ~owner) | ta_written_other;
  assign free_tags = 3'($countones(~present));

  // Stage RD registers
  clock_gate u_rd_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (reset) begin
      rd_read_hit <= 1'b0;
    end
    else begin
      rd_read_hit <= ta_valid & ta_read & lookup_hit;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_hit <= lookup_hit;
    rd_store <= ta_store;
    rd_other_dirty <= other_dirty;
    rd_late_at <= late_at;
    rd_room_base <= room_base;
    rd_credit <= credit;
    rd_owned <= |(owner & present);
    rd_free_tags <= free_tags;
    rd_claims <= claims;
    rd_claims_full <= claims_full;
    rd_written_line <= ta_written_line;
    rd_dirty <= hit_field[1];
    rd_start <= hit_field[6:2];
    rd_size_field <= hit_field[9:7];
    rd_index <= hit_index;
    rd_row <= ta_line_address[2 +: ROW_INDEX_BITS];
    rd_tag_row <= tag_row;
  end

  // Finish the size and victim guess after the register
  assign rd_size = {1'b0, rd_size_field} + 4'd1;
  assign rd_needed_tags = 3'(rd_claims[0]) + 3'(rd_claims[1]) + {2'd0, ~rd_owned};
  assign rd_tags_tight = rd_claims_full | (rd_free_tags < rd_needed_tags);
  // The credits are no larger than the sizes of their stages, so the limit is
  // at most the room limit, and below zero no room is left
  assign rd_room_limit = rd_room_base + 7'(rd_credit[0]) + 7'(rd_credit[1]);
  assign rd_segments_tight = rd_room_limit[6] | rd_late_at[rd_room_limit[4:0]];
  assign rd_may_victim = rd_store ? (rd_other_dirty & (rd_segments_tight | rd_tags_tight)) : ((rd_hit & rd_dirty) | rd_written_line);

  // Posted LRU buffer of each bank
  // A buffered word also holds bits of super-tag 3, so it is dropped as soon as
  // a row write to its row is in flight, or it would restore old tag bits.
  for (genvar bank = 0; bank < 2; bank++) begin : posted
    logic entry_valid;
    logic [MACRO_ADDR_BITS-1:0] entry_address;
    logic [63:0] entry_word;
    logic [25:0] base_word;
    logic [63:0] merged_word;
    logic this_bank;
    logic same_row;
    logic discard;
    logic new_conflict;
    logic take;
    logic entry_clk;

    assign this_bank = rd_row[0] == 1'(bank);
    assign same_row = entry_valid & (entry_address == rd_row[ROW_INDEX_BITS-1:1]);

    // Look for row writes in flight to either row
    always_comb begin
      discard = 1'b0;
      new_conflict = 1'b0;
      for (int stage = 0; stage < PENDING; stage++) begin
        if (pending_valid[stage] && pending_row[stage] == {entry_address, 1'(bank)}) begin
          discard = entry_valid;
        end
        if (pending_valid[stage] && pending_row[stage] == rd_row) begin
          new_conflict = 1'b1;
        end
      end
    end

    // Merge a hit into the word of its row
    assign base_word = same_row ? entry_word[25:0] : rd_tag_row[LRU_WORD_LSB +: 26];
    assign merged_word = {{(64 - 20 - LRU_BITS){1'b0}}, make_newest(base_word[20 +: LRU_BITS], rd_index), base_word[19:0]};

    // Write on a free port cycle
    assign lru_write[bank] = entry_valid & ~discard & ~port_busy[bank] & ~walking;
    assign lru_pending[bank] = entry_valid;
    assign lru_address[bank] = entry_address;
    assign lru_word[bank] = entry_word;

    // Drop a hit to another row while full
    assign take = advance & rd_read_hit & this_bank & ~new_conflict & (~entry_valid | same_row | lru_write[bank] | discard);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(take | lru_write[bank] | discard | reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_valid <= 1'b0;
      end
      else begin
        entry_valid <= take;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (take) begin
        entry_address <= rd_row[ROW_INDEX_BITS-1:1];
        entry_word <= merged_word;
      end
    end
  end

endmodule
