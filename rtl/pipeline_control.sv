// Issue, interlocks and stage control

module pipeline_control
  import llc_pkg::*;
#(
  parameter int SIDE_BITS = 58,
  parameter int PENDING = 5,
  parameter int ADVANCE_COPIES = 7,
  parameter int COLUMNS = 18
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // request buffer head
  input  logic head_valid,
  input  logic [1:0] head_opcode,
  input  logic [LINE_ADDR_BITS-1:0] head_line_address,
  input  logic [ID_BITS-1:0] head_id,
  output logic issue_head,
  output logic accept_enable,

  // pipeline advance, one copy per unit
  output logic [ADVANCE_COPIES-1:0] advance_copies,
  input  logic [ADVANCE_COPIES+COLUMNS+1:0] response_full,

  // macro read port at TA
  output logic [MACRO_ADDR_BITS-1:0] read_address,
  output logic ta_valid,
  output logic ta_read,
  output logic ta_store,
  output logic [PENDING-2:0] ta_flight_stores,
  output logic [PENDING-2:0] ta_flight_others,
  output logic [3:0] ta_flight_sizes [3],
  output logic [PENDING-2:0] ta_claim_stages [2],
  output logic [TAG_BITS-1:0] ta_claim_tags [2],
  output logic [1:0] ta_claim_lines [2],
  output logic ta_written_other,
  output logic ta_written_line,
  output logic [COLUMNS:0] ta_bank_copies,
  output logic [LINE_ADDR_BITS-1:0] ta_line_address,
  output logic [3:0] ta_write_count,
  output logic [COLUMNS-1:0] row_load,

  // lookup results at RD
  input  logic rd_hit,
  input  logic rd_may_victim,
  input  logic rd_dirty,
  input  logic [4:0] rd_start,
  input  logic [3:0] rd_size,

  // row write side
  output logic al_load,
  output logic [1:0] rd_opcode,
  output logic rd_internal,
  output logic [1:0] rd_error_index,
  output logic [LINE_ADDR_BITS-1:0] rd_line_address,
  output logic [3:0] rd_write_count,
  input  logic al_valid,
  input  logic [ROW_INDEX_BITS-1:0] al_row_index,
  input  logic a1_valid,
  input  logic [ROW_INDEX_BITS-1:0] a1_row_index,
  input  logic a2_valid,
  input  logic [ROW_INDEX_BITS-1:0] a2_row_index,
  input  logic [2:0] stage_writes,
  input  logic [2:0] stage_stores,
  input  logic [3:0] stage_sizes [3],
  input  logic [TAG_BITS+1:0] stage_tag_line [3],
  input  logic al_to_a1,
  input  logic hold,
  input  logic [1:0] booked,
  input  logic [3:0] write_count,
  input  logic internal_done,
  input  logic [1:0] internal_done_index,

  // compressor
  output logic compress_valid,
  output logic compress_advance,
  input  logic compressed_valid,

  // victim readout
  input  logic victim_pending,
  input  logic [4:0] victim_start,
  input  logic [3:0] victim_size,
  input  logic [LINE_ADDR_BITS-1:0] victim_line_address,
  output logic victim_select,
  output logic victim_take,

  // aligner input and output (AL)
  output logic aligner_valid,
  output logic [4:0] aligner_start,
  output logic [3:0] aligner_size,
  output logic [SIDE_BITS-1:0] aligner_side,
  input  logic aligned_valid,
  input  logic [SIDE_BITS-1:0] aligned_side,

  // decoder output (EC) into the decompressor
  input  logic checked_valid,
  input  logic [SIDE_BITS-1:0] checked_side,
  input  logic checked_uncorrectable,
  input  logic [3:0] checked_corrected,
  output logic [SIDE_BITS-1:0] decompress_side,

  // decompressor output (D3) to the stations
  input  logic line_valid,
  input  logic [SIDE_BITS-1:0] line_side,
  output logic response_valid,
  output logic [ID_BITS-1:0] response_id,
  output logic response_hit,
  output logic response_data_valid,
  output logic victim_valid,
  output logic [LINE_ADDR_BITS-1:0] victim_address,
  output logic victim_slot,
  input  logic victim_accepted,
  input  logic victim_accepted_slot,

  // posted LRU words
  output logic [1:0] port_busy,
  output logic [PENDING-1:0] pending_valid,
  output logic [ROW_INDEX_BITS-1:0] pending_row [PENDING],

  // tag clear walk
  output logic walking,
  output logic clear_enable,
  output logic [MACRO_ADDR_BITS-1:0] clear_address,

  // events of the row write passes, registered once in the allocator
  input  logic pass_line_stored,
  input  logic pass_eviction,
  input  logic pass_occupancy_update,
  input  logic signed [6:0] pass_segments_delta,
  input  logic signed [5:0] pass_lines_delta,

  // events to the counters, registered twice
  output logic read_hit_event,
  output logic read_miss_event,
  output logic uncorrectable_event,
  output logic dirty_lost_event,
  output logic [3:0] corrected_event,
  output logic victim_sent_event,
  output logic line_stored_event,
  output logic eviction_event,
  output logic occupancy_update_event,
  output logic signed [6:0] segments_delta_event,
  output logic signed [5:0] lines_delta_event
);

  // read side sideband fields
  localparam int SIDE_LINE = 0;
  localparam int SIDE_ID = LINE_ADDR_BITS;
  localparam int SIDE_RESPOND = SIDE_ID + ID_BITS;
  localparam int SIDE_VICTIM = SIDE_RESPOND + 1;
  localparam int SIDE_READ = SIDE_VICTIM + 1;
  localparam int SIDE_HIT = SIDE_READ + 1;
  localparam int SIDE_DIRTY = SIDE_HIT + 1;
  localparam int SIDE_SLOT = SIDE_DIRTY + 1;
  localparam int ERROR_ENTRIES = 4;
  localparam int READS_IN_FLIGHT = 4;

  // Stall on the response buffer
  // The pipeline stops while the buffer holds two responses, the station a
  // third and D3 a fourth, all registered. Entries without a response
  // (victims, internal invalidates, bubbles) keep moving past a blocked
  // response channel, so a victim behind at most three responses still
  // leaves. Every unit and every row column gets its own copy of the four
  // state registers, so each advance is a gate or two from registers next to
  // its loads.
  localparam int COPIES = 2 + ADVANCE_COPIES + COLUMNS;

  logic advance;
  logic [COPIES-1:0] stall_copies;
  logic [1:0] response_ahead;
  logic [COPIES-1:0] response_last;
  logic ahead_clk;

  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(ahead_clk)
  );

  // Track which decompressor stages hold a response, D3 in every copy
  always_ff @(posedge ahead_clk) begin
    if (reset) begin
      response_ahead <= '0;
      response_last <= '0;
    end
    else begin
      response_ahead <= {response_ahead[0], checked_valid & checked_side[SIDE_RESPOND]};
      response_last <= {COPIES{response_ahead[1]}};
    end
  end

  assign stall_copies = response_full & response_last;
  assign advance = ~stall_copies[0];
  assign compress_advance = ~stall_copies[1] & ~(compressed_valid & ~al_to_a1);
  assign advance_copies = ~stall_copies[2 +: ADVANCE_COPIES];
  assign row_load = ~stall_copies[2 + ADVANCE_COPIES +: COLUMNS] & {COLUMNS{ta_valid}};

  // Internal invalidates after uncorrectable reads

  logic [ERROR_ENTRIES-1:0] error_valid;
  logic [ERROR_ENTRIES-1:0] error_issued;
  logic [LINE_ADDR_BITS-1:0] error_line [ERROR_ENTRIES];
  logic internal_pending;
  logic [1:0] internal_index;
  logic [LINE_ADDR_BITS-1:0] internal_line;
  logic [1:0] error_free_index;

  always_comb begin
    error_free_index = '0;
    for (int entry = ERROR_ENTRIES - 1; entry >= 0; entry--) begin
      if (!error_valid[entry]) begin
        error_free_index = 2'(entry);
      end
    end
  end

  // Stage registers TA and RD

  logic ta_bank;
  logic ta_write;
  logic ta_internal;
  logic ta_respond;
  logic [1:0] ta_opcode;
  logic [ID_BITS-1:0] ta_id;
  logic [1:0] ta_error_index;
  logic rd_valid;
  logic rd_read;
  logic rd_write;
  logic rd_respond;
  logic [ID_BITS-1:0] rd_id;

  // Victim slots
  // A victim takes a slot from its injection until the slice takes it, so
  // at most two victims are in flight and the victim buffer never fills up.

  logic [1:0] slot_valid;
  logic [ROW_INDEX_BITS-1:0] slot_row [2];
  logic free_slot;
  logic any_free_slot;

  assign any_free_slot = ~&slot_valid;
  assign free_slot = slot_valid[0];

  // Issue from RQ

  logic candidate_valid;
  logic candidate_internal;
  logic [1:0] candidate_opcode;
  logic [LINE_ADDR_BITS-1:0] candidate_line;
  logic [ROW_INDEX_BITS-1:0] candidate_row;
  logic candidate_bank;
  logic candidate_write;
  logic write_row_match;
  logic [PENDING-1:0] row_matches;
  logic [PENDING-1:0] block_matches;
  logic [PENDING-1:0] line_matches;
  logic [PENDING-1:0] pending_writes;
  logic [PENDING-1:0] pending_stores;
  logic [PENDING-2:0] store_stages;
  logic [PENDING-2:0] claim_stages [2];
  logic [TAG_BITS-1:0] claim_tags [2];
  logic [1:0] claim_lines [2];
  logic [TAG_BITS+1:0] pending_tag_line [PENDING];
  logic read_row_match;
  logic victim_row_match;
  logic [READS_IN_FLIGHT-1:0] read_flight_valid;
  logic [ROW_INDEX_BITS-1:0] read_flight_row [READS_IN_FLIGHT];
  logic blocked;
  logic issue;

  // Put internal invalidates ahead of new requests
  assign candidate_internal = internal_pending;
  assign candidate_valid = internal_pending | head_valid;
  assign candidate_opcode = internal_pending ? OP_INVALIDATE : head_opcode;
  assign candidate_line = internal_pending ? internal_line : head_line_address;
  assign candidate_row = candidate_line[2 +: ROW_INDEX_BITS];
  assign candidate_bank = candidate_row[0];
  assign candidate_write = internal_pending | (head_opcode != OP_READ);

  // Row writes in flight, TA to A2
  assign pending_valid = {a2_valid, a1_valid, al_valid, rd_valid & rd_write, ta_valid & ta_write};
  assign pending_row[0] = ta_line_address[2 +: ROW_INDEX_BITS];
  assign pending_row[1] = rd_line_address[2 +: ROW_INDEX_BITS];
  assign pending_row[2] = al_row_index;
  assign pending_row[3] = a1_row_index;
  assign pending_row[4] = a2_row_index;

  // Read hits in flight, TA to EC
  // A row write waits for them, so that the invalidate after an
  // uncorrectable read still comes right after that read.
  assign read_flight_valid[0] = ta_valid & ta_read;
  assign read_flight_valid[1] = rd_valid & rd_read & rd_hit;
  assign read_flight_valid[2] = aligned_valid & aligned_side[SIDE_READ] & aligned_side[SIDE_HIT];
  assign read_flight_valid[3] = checked_valid & checked_side[SIDE_READ] & checked_side[SIDE_HIT];
  assign read_flight_row[0] = ta_line_address[2 +: ROW_INDEX_BITS];
  assign read_flight_row[1] = rd_line_address[2 +: ROW_INDEX_BITS];
  assign read_flight_row[2] = aligned_side[SIDE_LINE + 2 +: ROW_INDEX_BITS];
  assign read_flight_row[3] = checked_side[SIDE_LINE + 2 +: ROW_INDEX_BITS];

  assign pending_writes = {stage_writes, rd_opcode == OP_WRITE, ta_opcode == OP_WRITE};
  assign pending_stores = {stage_stores, rd_opcode != OP_INVALIDATE, ta_opcode != OP_INVALIDATE};
  assign pending_tag_line[0] = {ta_line_address[LINE_ADDR_BITS-1 -: TAG_BITS], ta_line_address[1:0]};
  assign pending_tag_line[1] = {rd_line_address[LINE_ADDR_BITS-1 -: TAG_BITS], rd_line_address[1:0]};
  assign pending_tag_line[2] = stage_tag_line[0];
  assign pending_tag_line[3] = stage_tag_line[1];
  assign pending_tag_line[4] = stage_tag_line[2];

  // Compare the row writes in flight with the candidate's row, super-block and line
  always_comb begin
    for (int stage = 0; stage < PENDING; stage++) begin
      row_matches[stage] = pending_valid[stage] && pending_row[stage] == candidate_row;
      block_matches[stage] = pending_tag_line[stage][TAG_BITS+1:2] == candidate_line[LINE_ADDR_BITS-1 -: TAG_BITS];
      line_matches[stage] = block_matches[stage] && pending_tag_line[stage][1:0] == candidate_line[1:0];
    end
  end

  assign write_row_match = |row_matches;

  // Pick the first and last stages from RD to A2 that hold a fill or write
  // The tag lookup compares their tags and lines with the row read at TA.
  assign store_stages = pending_valid[PENDING-1:1] & pending_stores[PENDING-1:1];

  always_comb begin
    claim_stages[0] = '0;
    claim_stages[1] = '0;
    for (int stage = PENDING - 2; stage >= 0; stage--) begin
      if (store_stages[stage]) begin
        claim_stages[0] = '0;
        claim_stages[0][stage] = 1'b1;
      end
    end
    for (int stage = 0; stage < PENDING - 1; stage++) begin
      if (store_stages[stage]) begin
        claim_stages[1] = '0;
        claim_stages[1][stage] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int claim = 0; claim < 2; claim++) begin
      claim_tags[claim] = '0;
      claim_lines[claim] = '0;
      for (int stage = 0; stage < PENDING - 1; stage++) begin
        claim_tags[claim] = claim_tags[claim] | (pending_tag_line[stage+1][TAG_BITS+1:2] & {TAG_BITS{claim_stages[claim][stage]}});
        claim_lines[claim] = claim_lines[claim] | (pending_tag_line[stage+1][1:0] & {2{claim_stages[claim][stage]}});
      end
    end
  end

  always_comb begin
    read_row_match = 1'b0;
    for (int stage = 0; stage < READS_IN_FLIGHT; stage++) begin
      if (read_flight_valid[stage] && read_flight_row[stage] == candidate_row) begin
        read_row_match = 1'b1;
      end
    end
  end

  always_comb begin
    victim_row_match = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_valid[slot] && slot_row[slot] == candidate_row) begin
        victim_row_match = 1'b1;
      end
    end
  end

  // Hold early for a row write that may send a victim
  // From RD until A1 decides, so that only a read of another row, issued
  // right behind it, gets its response ahead of the victim.
  logic early_hold;
  logic al_may_victim;
  logic early_clk;

  assign early_hold = (rd_valid & rd_write & ~rd_internal & rd_may_victim) | (al_valid & al_may_victim);

  clock_gate u_early_gate (
    .clk(clk),
    .enable(al_load | al_to_a1 | reset),
    .scan_en(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (reset) begin
      al_may_victim <= 1'b0;
    end
    else begin
      al_may_victim <= al_load & ~rd_internal & rd_may_victim;
    end
  end

  // Wait at RQ
  always_comb begin
    blocked = ~advance | walking | hold | early_hold | booked[candidate_bank] | victim_row_match;
    if (candidate_write) begin
      if ((ta_valid & ta_write) | (compressed_valid & ~al_to_a1)) begin
        blocked = 1'b1;
      end
      if (!candidate_internal && read_row_match) begin
        blocked = 1'b1;
      end
    end
    else if (write_row_match) begin
      blocked = 1'b1;
    end
  end

  assign issue = candidate_valid & ~blocked;
  assign issue_head = issue & ~candidate_internal;
  assign accept_enable = ~walking;

  // Read the row at TA, again while the pipeline stalls
  // A stalled TA reads its row once more at every stalled edge, so that the
  // macro output is valid at the edge at which RD finally loads. The macros
  // read whenever their bank's port may be used, so no read enable waits for
  // the issue decision.
  assign read_address = advance ? candidate_row[ROW_INDEX_BITS-1:1] : ta_line_address[2 + 1 +: MACRO_ADDR_BITS];

  // Tell from registers alone which bank ports may be taken at the next edge
  // A posted LRU word goes only where no request can issue, no stalled TA
  // reads again and no row write is booked.
  for (genvar bank = 0; bank < 2; bank++) begin : port_guess
    assign port_busy[bank] = booked[bank] | walking
                             | (head_valid & (head_line_address[2] == 1'(bank)))
                             | (internal_pending & (internal_line[2] == 1'(bank)))
                             | (ta_valid & (ta_bank == 1'(bank)));
  end

  // Start the compressor with every row write
  assign compress_valid = issue & candidate_write;

  logic ta_clk;

  clock_gate u_ta_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(ta_clk)
  );

  always_ff @(posedge ta_clk) begin
    if (reset) begin
      ta_valid <= 1'b0;
    end
    else begin
      ta_valid <= issue;
    end
  end

  always_ff @(posedge ta_clk) begin
    ta_read <= ~candidate_write;
    ta_store <= ~candidate_internal & ((head_opcode == OP_FILL) | (head_opcode == OP_WRITE));

    // Note the fills and writes of the row in flight from RD to A2
    // A row write never issues behind one in TA. The line size of the one in
    // RD comes from C3 during TA.
    ta_flight_stores <= row_matches[PENDING-1:1] & pending_stores[PENDING-1:1];
    ta_flight_others <= row_matches[PENDING-1:1] & pending_stores[PENDING-1:1] & ~block_matches[PENDING-1:1];
    ta_flight_sizes <= stage_sizes;
    ta_claim_stages <= claim_stages;
    ta_claim_tags <= claim_tags;
    ta_claim_lines <= claim_lines;

    ta_written_other <= |(row_matches & pending_writes & ~block_matches);
    ta_written_line <= |(row_matches & pending_writes & line_matches);
    ta_write <= candidate_write;
    ta_internal <= candidate_internal;
    ta_respond <= ~candidate_internal;
    ta_opcode <= candidate_opcode;
    ta_id <= head_id;
    ta_line_address <= candidate_line;
    ta_bank_copies <= {(COLUMNS + 1){candidate_line[2]}};
    ta_write_count <= write_count;
    ta_error_index <= internal_index;
  end

  // Give the row and tag bank selects their own copies of the bank bit
  assign ta_bank = ta_line_address[2];

  logic rd_clk;

  clock_gate u_rd_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end
    else begin
      rd_valid <= ta_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_read <= ta_read;
    rd_write <= ta_write;
    rd_internal <= ta_internal;
    rd_respond <= ta_respond;
    rd_opcode <= ta_opcode;
    rd_id <= ta_id;
    rd_line_address <= ta_line_address;
    rd_write_count <= ta_write_count;
    rd_error_index <= ta_error_index;
  end

  assign al_load = advance & rd_valid & rd_write;

  // Aligner input: the RD entry, or a victim once TA and RD have drained

  // Steer the aligner input from registers only; the stage gate does the holding
  assign victim_take = victim_pending & ~(rd_valid & rd_respond);
  assign victim_select = advance & victim_take & any_free_slot;

  always_comb begin
    aligner_side = '0;
    if (victim_take) begin
      aligner_valid = any_free_slot;
      aligner_start = victim_start;
      aligner_size = victim_size;
      aligner_side[SIDE_LINE +: LINE_ADDR_BITS] = victim_line_address;
      aligner_side[SIDE_VICTIM] = 1'b1;
      aligner_side[SIDE_DIRTY] = 1'b1;
      aligner_side[SIDE_SLOT] = free_slot;
    end
    else begin
      aligner_valid = rd_valid & rd_respond;
      aligner_start = rd_start;
      aligner_size = rd_size;
      aligner_side[SIDE_LINE +: LINE_ADDR_BITS] = rd_line_address;
      aligner_side[SIDE_ID +: ID_BITS] = rd_id;
      aligner_side[SIDE_RESPOND] = 1'b1;
      aligner_side[SIDE_READ] = rd_read;
      aligner_side[SIDE_HIT] = rd_read & rd_hit;
      aligner_side[SIDE_DIRTY] = rd_dirty;
    end
  end

  // Stage EC: judge the checked line

  logic checked_read_hit;
  logic checked_victim;
  logic squash;
  logic read_error;
  logic victim_error;
  logic final_hit;
  logic checked_step;

  assign checked_read_hit = checked_side[SIDE_READ] & checked_side[SIDE_HIT];
  assign checked_victim = checked_side[SIDE_VICTIM];
  assign checked_step = advance & checked_valid;

  // Turn later hits on a failed line into misses
  // They were issued before its invalidate and would report the same error again.
  always_comb begin
    squash = 1'b0;
    for (int entry = 0; entry < ERROR_ENTRIES; entry++) begin
      if (error_valid[entry] && error_line[entry] == checked_side[SIDE_LINE +: LINE_ADDR_BITS]) begin
        squash = checked_read_hit;
      end
    end
  end

  assign read_error = checked_read_hit & checked_uncorrectable & ~squash;
  assign victim_error = checked_victim & checked_uncorrectable;
  assign final_hit = checked_read_hit & ~checked_uncorrectable & ~squash;

  always_comb begin
    decompress_side = checked_side;
    decompress_side[SIDE_HIT] = final_hit;
    decompress_side[SIDE_VICTIM] = checked_victim & ~victim_error;
  end

  // Register the events of EC and of the victim buffer twice
  // The counters sit at the far end of the spine and lag by two cycles,
  // which keeps the judging logic, the long wires and the 32-bit increments
  // in separate cycles.
  logic read_hit_now;
  logic read_miss_now;
  logic uncorrectable_now;
  logic dirty_lost_now;
  logic [3:0] corrected_now;
  logic read_hit_held;
  logic read_miss_held;
  logic uncorrectable_held;
  logic dirty_lost_held;
  logic [3:0] corrected_held;
  logic victim_sent_held;
  logic any_now;
  logic any_held;
  logic any_event;
  logic first_event_clk;
  logic second_event_clk;

  assign read_hit_now = checked_step & final_hit;
  assign read_miss_now = checked_step & checked_side[SIDE_READ] & ~final_hit;
  assign uncorrectable_now = checked_step & (read_error | victim_error);
  assign dirty_lost_now = checked_step & ((read_error & checked_side[SIDE_DIRTY]) | victim_error);
  assign corrected_now = (checked_step & (final_hit | (checked_victim & ~victim_error))) ? checked_corrected : 4'd0;
  assign any_now = read_hit_now | read_miss_now | uncorrectable_now | dirty_lost_now | (corrected_now != '0) | victim_accepted;
  assign any_held = read_hit_held | read_miss_held | uncorrectable_held | dirty_lost_held | (corrected_held != '0) | victim_sent_held;
  assign any_event = read_hit_event | read_miss_event | uncorrectable_event | dirty_lost_event | (corrected_event != '0)
                     | victim_sent_event | line_stored_event | eviction_event | occupancy_update_event;

  clock_gate u_first_event_gate (
    .clk(clk),
    .enable(any_now | any_held | reset),
    .scan_en(scan_en),
    .gated_clk(first_event_clk)
  );

  always_ff @(posedge first_event_clk) begin
    if (reset) begin
      read_hit_held <= 1'b0;
      read_miss_held <= 1'b0;
      uncorrectable_held <= 1'b0;
      dirty_lost_held <= 1'b0;
      corrected_held <= '0;
      victim_sent_held <= 1'b0;
    end
    else begin
      read_hit_held <= read_hit_now;
      read_miss_held <= read_miss_now;
      uncorrectable_held <= uncorrectable_now;
      dirty_lost_held <= dirty_lost_now;
      corrected_held <= corrected_now;
      victim_sent_held <= victim_accepted;
    end
  end

  clock_gate u_second_event_gate (
    .clk(clk),
    .enable(any_held | pass_occupancy_update | any_event | reset),
    .scan_en(scan_en),
    .gated_clk(second_event_clk)
  );

  always_ff @(posedge second_event_clk) begin
    if (reset) begin
      read_hit_event <= 1'b0;
      read_miss_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      dirty_lost_event <= 1'b0;
      corrected_event <= '0;
      victim_sent_event <= 1'b0;
      line_stored_event <= 1'b0;
      eviction_event <= 1'b0;
      occupancy_update_event <= 1'b0;
    end
    else begin
      read_hit_event <= read_hit_held;
      read_miss_event <= read_miss_held;
      uncorrectable_event <= uncorrectable_held;
      dirty_lost_event <= dirty_lost_held;
      corrected_event <= corrected_held;
      victim_sent_event <= victim_sent_held;
      line_stored_event <= pass_line_stored;
      eviction_event <= pass_eviction;
      occupancy_update_event <= pass_occupancy_update;
    end
  end

  always_ff @(posedge second_event_clk) begin
    segments_delta_event <= pass_segments_delta;
    lines_delta_event <= pass_lines_delta;
  end

  // Queue the internal invalidate
  logic error_clk;
  logic error_enqueue;

  assign error_enqueue = checked_step & read_error;

  // Work out the queue after this edge
  logic [ERROR_ENTRIES-1:0] error_valid_next;
  logic [ERROR_ENTRIES-1:0] error_issued_next;
  logic [LINE_ADDR_BITS-1:0] error_line_next [ERROR_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ERROR_ENTRIES; entry++) begin
      error_valid_next[entry] = error_valid[entry];
      error_issued_next[entry] = error_issued[entry];
      error_line_next[entry] = error_line[entry];
      if (internal_done && internal_done_index == 2'(entry)) begin
        error_valid_next[entry] = 1'b0;
      end
      if (error_enqueue && error_free_index == 2'(entry)) begin
        error_valid_next[entry] = 1'b1;
        error_issued_next[entry] = 1'b0;
        error_line_next[entry] = checked_side[SIDE_LINE +: LINE_ADDR_BITS];
      end
    end
  end

  // Pick the next internal invalidate both ways
  // The head of the queue is a register, worked out here for an edge that
  // issues the current head and for one that does not, so that the late
  // issue decision only steers the last select.
  logic [ERROR_ENTRIES-1:0] waiting_kept;
  logic [ERROR_ENTRIES-1:0] waiting_taken;
  logic [1:0] index_kept;
  logic [1:0] index_taken;
  logic internal_taken;

  assign waiting_kept = error_valid_next & ~error_issued_next;
  assign waiting_taken = waiting_kept & ~(4'b0001 << internal_index);
  assign internal_taken = issue & candidate_internal;

  always_comb begin
    index_kept = '0;
    index_taken = '0;
    for (int entry = ERROR_ENTRIES - 1; entry >= 0; entry--) begin
      if (waiting_kept[entry]) begin
        index_kept = 2'(entry);
      end
      if (waiting_taken[entry]) begin
        index_taken = 2'(entry);
      end
    end
  end

  // Issue the head only while it waits
  clock_gate u_error_gate (
    .clk(clk),
    .enable(error_enqueue | internal_pending | internal_done | reset),
    .scan_en(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (reset) begin
      error_valid <= '0;
      error_issued <= '0;
      internal_pending <= 1'b0;
      internal_index <= '0;
    end
    else begin
      error_valid <= error_valid_next;
      error_issued <= error_issued_next | ({ERROR_ENTRIES{internal_taken}} & (4'b0001 << internal_index));
      if (internal_taken) begin
        internal_pending <= |waiting_taken;
        internal_index <= index_taken;
      end
      else begin
        internal_pending <= |waiting_kept;
        internal_index <= index_kept;
      end
    end
  end

  always_ff @(posedge error_clk) begin
    error_line <= error_line_next;
    internal_line <= internal_taken ? error_line_next[index_taken] : error_line_next[index_kept];
  end

  // Stage D3 into the stations

  assign response_valid = line_valid & line_side[SIDE_RESPOND];
  assign response_id = line_side[SIDE_ID +: ID_BITS];
  assign response_hit = ~line_side[SIDE_READ] | line_side[SIDE_HIT];
  assign response_data_valid = line_side[SIDE_READ] & line_side[SIDE_HIT];
  assign victim_valid = line_valid & line_side[SIDE_VICTIM];
  assign victim_address = line_side[SIDE_LINE +: LINE_ADDR_BITS];
  assign victim_slot = line_side[SIDE_SLOT];

  // Take and release victim slots
  logic slot_clk;
  logic drop_release;

  assign drop_release = checked_step & victim_error;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(victim_select | victim_accepted | drop_release | reset),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      slot_valid <= '0;
    end
    else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (victim_accepted && victim_accepted_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (drop_release && checked_side[SIDE_SLOT] == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (victim_select && free_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_row[slot] <= victim_line_address[2 +: ROW_INDEX_BITS];
        end
      end
    end
  end

  // Clear the tag store after reset

  logic walk_clk;

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(walking | reset),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      walking <= 1'b1;
      clear_address <= '0;
    end
    else begin
      walking <= clear_address != '1;
      clear_address <= clear_address + 1'b1;
    end
  end

  assign clear_enable = walking & ~reset;

endmodule
