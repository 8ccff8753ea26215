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
  input  logic [1:0] ta_row_writes,
  input  logic [1:0] ta_other_writes,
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
  // issue, which come as counts and flags from issue: each of them adds at
  // most one line's segments to the row and takes at most one free
  // super-tag, and only a write makes a line dirty, in its own super-block;
  // three or more of them count as a full row.
  // So an invalidate also guesses a victim behind a write of its own line in
  // flight, and a fill or write guesses one where another super-block may be
  // dirty and the row may run out of room after the writes in flight: a line
  // that ends beyond segment 24 less a line's segments for each of them, or
  // fewer free super-tags than the writes in flight of other super-blocks,
  // and S, if it is not present, need. Issue stops on this guess until A1
  // knows, so that no later request of the row gets its response ahead of
  // the victim.
  logic [SUPER_TAGS-1:0] owner;
  logic [SUPER_TAGS-1:0] present;
  logic [SUPER_TAGS-1:0] dirty_lines;
  logic [SUPER_TAGS-1:0] late_lines [3];
  logic other_dirty;
  logic segments_tight;
  logic tags_tight;
  logic [2:0] free_tags;
  logic [2:0] other_tags;
  logic rd_store;
  logic rd_other_dirty;
  logic rd_row_tight;
  logic rd_written_line;
  logic [2:0] rd_size_field;

  for (genvar index = 0; index < SUPER_TAGS; index++) begin : dirty_check
    logic [3:0] line_valid;
    logic [3:0] dirty_valid;
    logic [5:0] line_last [4];

    for (genvar line = 0; line < 4; line++) begin : line_check
      localparam int FIELD_LSB = SUPER_TAG_BITS * index + TAG_BITS + LINE_STATE_BITS * line;

      assign line_valid[line] = tag_row[FIELD_LSB];
      assign dirty_valid[line] = tag_row[FIELD_LSB] & tag_row[FIELD_LSB + 1];
      assign line_last[line] = 6'(tag_row[FIELD_LSB + 2 +: 5]) + 6'(tag_row[FIELD_LSB + 7 +: 3]);
    end

    // Lines whose last segment is at or beyond 24, 16 and 8
    for (genvar writes = 0; writes < 3; writes++) begin : late_check
      logic [3:0] line_late;

      for (genvar line = 0; line < 4; line++) begin : line_late_check
        assign line_late[line] = line_valid[line] & (line_last[line] >= 6'(ROW_SEGS - LINE_SEGS * (writes + 1)));
      end

      assign late_lines[writes][index] = |line_late;
    end

    assign owner[index] = tag_row[SUPER_TAG_BITS*index +: TAG_BITS] == request_tag;
    assign present[index] = |line_valid;
    assign dirty_lines[index] = |dirty_valid;
  end

  // Register the terms apart, so that the tag compare only selects at the end
  assign other_dirty = |(dirty_lines & ~owner) | ta_written_other;
  assign free_tags = 3'($countones(~present));
  assign other_tags = 3'(ta_other_writes);
  assign tags_tight = |(owner & present) ? (free_tags < other_tags) : (free_tags <= other_tags);

  always_comb begin
    case (ta_row_writes)
      2'd0: segments_tight = |late_lines[0];
      2'd1: segments_tight = |late_lines[1];
      2'd2: segments_tight = |late_lines[2];
      default: segments_tight = 1'b1;
    endcase
  end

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
    rd_row_tight <= segments_tight | tags_tight;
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
  assign rd_may_victim = rd_store ? (rd_other_dirty & rd_row_tight) : ((rd_hit & rd_dirty) | rd_written_line);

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
