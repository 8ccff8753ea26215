// Line compressor

module compressor
  import llc_pkg::*;
#(
  parameter int WORDS_PER_CYCLE = 16,
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic in_compress_en,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [LINE_BITS-1:0] out_coded,
  output logic [3:0] out_size,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int ENTRIES = 4;
  localparam int PAIRS = LINE_WORDS / 2;
  localparam int PAIR_BITS = 2 * WORD_BITS;
  localparam int CHUNK_BITS = 64;
  localparam int CHUNKS = LINE_SEGS - 2;
  localparam int WINDOW_BITS = PAIR_BITS + CHUNK_BITS - 4;
  localparam int PAYLOAD_NIBBLES = CHUNKS * CHUNK_BITS / 4;

  // Refuse other widths
  if (WORDS_PER_CYCLE != LINE_WORDS) begin : width_check
    $error("compressor supports WORDS_PER_CYCLE = 16 only");
  end

  // Stage C1

  logic [WORD_BITS-1:0] word [LINE_WORDS];
  logic [3:0] fixed_code [LINE_WORDS];
  logic [LINE_WORDS-1:0] uncovered;
  logic [LINE_WORDS-1:0][ENTRIES:0] at_least;
  logic [LINE_WORDS-1:ENTRIES] later;
  logic [LINE_WORDS-1:0] candidate [ENTRIES];
  logic [WORD_BITS-1:0] entry [ENTRIES];

  // Split the line into words
  always_comb begin
    for (int i = 0; i < LINE_WORDS; i++) begin
      word[i] = in_line[WORD_BITS*i +: WORD_BITS];
    end
  end

  // Classify by fixed patterns
  always_comb begin
    for (int i = 0; i < LINE_WORDS; i++) begin
      uncovered[i] = 1'b0;
      if (word[i] == '0) begin
        fixed_code[i] = CODE_ZERO;
      end
      else if (word[i] == {{28{word[i][3]}}, word[i][3:0]}) begin
        fixed_code[i] = CODE_SEXT4;
      end
      else if (word[i] == {{24{word[i][7]}}, word[i][7:0]}) begin
        fixed_code[i] = CODE_SEXT8;
      end
      else if (word[i] == {4{word[i][7:0]}}) begin
        fixed_code[i] = CODE_REPEATED_BYTE;
      end
      else if (word[i] == {{16{word[i][15]}}, word[i][15:0]}) begin
        fixed_code[i] = CODE_SEXT16;
      end
      else if (word[i][15:0] == '0) begin
        fixed_code[i] = CODE_HIGH_HALF;
      end
      else if (word[i] == {{8{word[i][23]}}, word[i][23:16], {8{word[i][7]}}, word[i][7:0]}) begin
        fixed_code[i] = CODE_TWO_HALVES;
      end
      else begin
        fixed_code[i] = CODE_RAW;
        uncovered[i] = 1'b1;
      end
    end
  end

  // Count uncovered words ahead of each word
  assign at_least = words_ahead(uncovered);

  // Rank uncovered words
  // The first four uncovered words form the dictionary. Entry k can only serve a later word if it sits
  // at word 11 + k or below, so candidates above that are left out.
  always_comb begin
    for (int i = ENTRIES; i < LINE_WORDS; i++) begin
      later[i] = uncovered[i] && at_least[i][ENTRIES];
    end
    for (int k = 0; k < ENTRIES; k++) begin
      candidate[k] = '0;
      for (int i = k; i <= LINE_WORDS - ENTRIES - 1 + k; i++) begin
        candidate[k][i] = uncovered[i] && at_least[i][k] && !at_least[i][k+1];
      end
    end
  end

  // Select the dictionary words
  // A later word has at least four uncovered words ahead of it, so it sees
  // all four entries, and C2 compares it with them.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry[k] = '0;
      for (int i = k; i <= LINE_WORDS - ENTRIES - 1 + k; i++) begin
        entry[k] = entry[k] | (word[i] & {WORD_BITS{candidate[k][i]}});
      end
    end
  end

  // Register stage C1

  logic c1_control_clk;
  logic c1_data_clk;
  logic c1_valid;
  logic [SIDE_BITS-1:0] c1_side;
  logic [LINE_BITS-1:0] c1_line;
  logic [3:0] c1_fixed_code [LINE_WORDS];
  logic [LINE_WORDS-1:ENTRIES] c1_later;
  logic [WORD_BITS-1:0] c1_entry [ENTRIES];
  logic c1_compress_en;

  clock_gate u_c1_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(c1_control_clk)
  );

  // Load the C1 data at every advance
  // The issue decision behind in_valid comes too late for a gate enable, and
  // c1_valid alone tells whether the stage holds a line.
  clock_gate u_c1_data_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(c1_data_clk)
  );

  always_ff @(posedge c1_control_clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
    end
    else begin
      c1_valid <= in_valid;
    end
  end

  always_ff @(posedge c1_control_clk) begin
    c1_side <= in_side;
  end

  always_ff @(posedge c1_data_clk) begin
    c1_line <= in_line;
    c1_fixed_code <= fixed_code;
    c1_later <= later;
    c1_entry <= entry;
    c1_compress_en <= in_compress_en;
  end

  // Stage C2

  logic [WORD_BITS-1:0] c1_word [LINE_WORDS];
  logic [ENTRIES-1:0] high_hit [LINE_WORDS];
  logic [ENTRIES-1:0] full_hit [LINE_WORDS];
  logic [3:0] code [LINE_WORDS];
  logic [1:0] index [LINE_WORDS];
  logic [LINE_WORDS-1:0][3:0] length;
  logic [PAIRS-1:0][6:0] offset;
  logic [4:0] last_length;

  // Match later words with the dictionary
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      c1_word[j] = c1_line[WORD_BITS*j +: WORD_BITS];
      for (int k = 0; k < ENTRIES; k++) begin
        high_hit[j][k] = 1'b0;
        full_hit[j][k] = 1'b0;
        if (j >= ENTRIES) begin
          high_hit[j][k] = c1_later[j] && c1_word[j][31:16] == c1_entry[k][31:16];
          full_hit[j][k] = high_hit[j][k] && c1_word[j][15:0] == c1_entry[k][15:0];
        end
      end
    end
  end

  // Code dictionary matches
  // The lowest full match wins, then the lowest high-half match.
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      code[j] = c1_fixed_code[j];
      index[j] = '0;
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (high_hit[j][k]) begin
          code[j] = CODE_DICT_HIGH;
          index[j] = 2'(k);
        end
      end
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (full_hit[j][k]) begin
          code[j] = CODE_DICT_FULL;
          index[j] = 2'(k);
        end
      end
    end
  end

  // Take payload lengths from the match flags
  // The fixed code's length comes from its register, and a later word's
  // straight from its hits, so no length waits for the code select.
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      if (|full_hit[j]) begin
        length[j] = payload_nibbles(CODE_DICT_FULL);
      end
      else if (|high_hit[j]) begin
        length[j] = payload_nibbles(CODE_DICT_HIGH);
      end
      else begin
        length[j] = payload_nibbles(c1_fixed_code[j]);
      end
    end
  end

  // Sum offsets of pairs
  assign offset = pair_offsets(length);

  // Sum the last pair
  // C3 adds it to the last pair offset for the total, which keeps the longest sum out of C2.
  assign last_length = 5'(length[LINE_WORDS-2]) + 5'(length[LINE_WORDS-1]);

  // Register stage C2

  logic c2_control_clk;
  logic c2_data_clk;
  logic c2_valid;
  logic [SIDE_BITS-1:0] c2_side;
  logic [LINE_BITS-1:0] c2_line;
  logic [3:0] c2_code [LINE_WORDS];
  logic [1:0] c2_index [ENTRIES:LINE_WORDS-1];
  logic [6:0] c2_offset [1:PAIRS-1];
  logic [4:0] c2_last_length;
  logic c2_compress_en;

  clock_gate u_c2_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(c2_control_clk)
  );

  clock_gate u_c2_data_gate (
    .clk(clk),
    .enable((advance & c1_valid) | reset),
    .scan_en(scan_en),
    .gated_clk(c2_data_clk)
  );

  always_ff @(posedge c2_control_clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
    end
    else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge c2_control_clk) begin
    c2_side <= c1_side;
  end

  always_ff @(posedge c2_data_clk) begin
    c2_line <= c1_line;
    c2_code <= code;
    c2_index <= index[ENTRIES:LINE_WORDS-1];
    for (int p = 1; p < PAIRS; p++) begin
      c2_offset[p] <= offset[p];
    end
    c2_last_length <= last_length;
    c2_compress_en <= c1_compress_en;
  end

  // Stage C3

  logic [WORD_BITS-1:0] line_word [LINE_WORDS];
  logic [1:0] word_index [LINE_WORDS];
  logic [WORD_BITS-1:0] payload [LINE_WORDS];
  logic [PAIR_BITS-1:0] second [PAIRS];
  logic [6:0] pair_offset [PAIRS];
  logic [WINDOW_BITS-1:0] window [PAIRS];
  logic [CHUNK_BITS-1:0] chunk [CHUNKS];
  logic [7:0] total_length;
  logic raw;
  logic [3:0] size;
  logic [LINE_BITS-1:0] coded;

  // Decide size and raw
  always_comb begin
    total_length = 8'(c2_offset[PAIRS-1]) + 8'(c2_last_length);
    raw = !c2_compress_en || total_length > 8'(PAYLOAD_NIBBLES);
    if (raw) begin
      size = 4'(LINE_SEGS);
    end
    else begin
      size = 4'((total_length + 8'd31) >> 4);
    end
  end

  // Select payloads
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      line_word[j] = c2_line[WORD_BITS*j +: WORD_BITS];
      word_index[j] = (j >= ENTRIES) ? c2_index[j] : 2'd0;
      case (c2_code[j])
        CODE_SEXT4: payload[j] = {28'b0, line_word[j][3:0]};
        CODE_SEXT8: payload[j] = {24'b0, line_word[j][7:0]};
        CODE_SEXT16: payload[j] = {16'b0, line_word[j][15:0]};
        CODE_HIGH_HALF: payload[j] = {16'b0, line_word[j][31:16]};
        CODE_TWO_HALVES: payload[j] = {16'b0, line_word[j][23:16], line_word[j][7:0]};
        CODE_REPEATED_BYTE: payload[j] = {24'b0, line_word[j][7:0]};
        CODE_DICT_FULL: payload[j] = {30'b0, word_index[j]};
        CODE_DICT_HIGH: payload[j] = {12'b0, line_word[j][15:0], 2'b0, word_index[j]};
        CODE_RAW: payload[j] = line_word[j];
        default: payload[j] = '0;
      endcase
    end
  end

  // Join payload pairs
  // Placing pairs rather than single payloads halves the shifters that follow.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      case (c2_code[2*p])
        CODE_SEXT4, CODE_DICT_FULL: second[p] = {28'b0, payload[2*p+1], 4'b0};
        CODE_SEXT8, CODE_REPEATED_BYTE: second[p] = {24'b0, payload[2*p+1], 8'b0};
        CODE_SEXT16, CODE_HIGH_HALF, CODE_TWO_HALVES: second[p] = {16'b0, payload[2*p+1], 16'b0};
        CODE_DICT_HIGH: second[p] = {12'b0, payload[2*p+1], 20'b0};
        CODE_RAW: second[p] = {payload[2*p+1], 32'b0};
        default: second[p] = {32'b0, payload[2*p+1]};
      endcase
    end
  end

  // Shift pairs within chunks
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_offset[p] = (p >= 1) ? c2_offset[p] : 7'd0;
      window[p] = WINDOW_BITS'(second[p] | {32'b0, payload[2*p]}) << {pair_offset[p][3:0], 2'b00};
    end
  end

  // Gather windows into chunks
  // Pair p starts at nibble 16p or below, so only pairs with p >= s reach chunk s.
  always_comb begin
    for (int s = 0; s < CHUNKS; s++) begin
      chunk[s] = '0;
      for (int p = s; p < PAIRS; p++) begin
        chunk[s] = chunk[s] | ({CHUNK_BITS{pair_offset[p][6:4] == 3'(s)}} & window[p][CHUNK_BITS-1:0]);
      end
      if (s >= 1) begin
        for (int p = s - 1; p < PAIRS; p++) begin
          chunk[s] = chunk[s] | ({CHUNK_BITS{pair_offset[p][6:4] == 3'(s - 1)}} & CHUNK_BITS'(window[p][WINDOW_BITS-1:CHUNK_BITS]));
        end
      end
    end
  end

  // Assemble the coded line
  always_comb begin
    if (raw) begin
      coded = c2_line;
    end
    else begin
      coded = '0;
      for (int j = 0; j < LINE_WORDS; j++) begin
        coded[4*j +: 4] = c2_code[j];
      end
      for (int s = 0; s < CHUNKS; s++) begin
        coded[CHUNK_BITS*(s+1) +: CHUNK_BITS] = chunk[s];
      end
    end
  end

  // Register stage C3

  logic c3_control_clk;
  logic c3_data_clk;

  clock_gate u_c3_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(c3_control_clk)
  );

  clock_gate u_c3_data_gate (
    .clk(clk),
    .enable((advance & c2_valid) | reset),
    .scan_en(scan_en),
    .gated_clk(c3_data_clk)
  );

  always_ff @(posedge c3_control_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= c2_valid;
    end
  end

  always_ff @(posedge c3_control_clk) begin
    out_side <= c2_side;
  end

  always_ff @(posedge c3_data_clk) begin
    out_coded <= coded;
    out_size <= size;
  end

endmodule
