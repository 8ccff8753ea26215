// Line decompressor

module decompressor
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
  input  logic [LINE_BITS-1:0] in_coded,
  input  logic [3:0] in_size,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [LINE_BITS-1:0] out_line,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int ENTRIES = 4;
  localparam int PAIRS = LINE_WORDS / 2;
  localparam int CHUNK_BITS = 64;
  localparam int PAIR_BITS = 2 * WORD_BITS;
  localparam int WINDOW_BITS = PAIR_BITS + CHUNK_BITS - 4;
  localparam int FIELD_BITS = LINE_BITS + CHUNK_BITS;

  // Refuse other widths
  if (WORDS_PER_CYCLE != LINE_WORDS) begin : width_check
    $error("decompressor supports WORDS_PER_CYCLE = 16 only");
  end

  // Stage D1

  logic raw;
  logic [LINE_BITS-1:0] field;
  logic [3:0] code [LINE_WORDS];
  logic [LINE_WORDS-1:0][3:0] length;
  logic [PAIRS-1:0][6:0] coded_offset;
  logic [6:0] offset [PAIRS];

  // Drop the code segment
  // Segments beyond the size may hold other lines, so they are cleared before anything reads them. A raw
  // line stays whole, and all its words decode as raw.
  always_comb begin
    raw = in_size >= 4'(LINE_SEGS);
    for (int s = 0; s < LINE_SEGS; s++) begin
      if (raw) begin
        field[CHUNK_BITS*s +: CHUNK_BITS] = in_coded[CHUNK_BITS*s +: CHUNK_BITS];
      end
      else if (s < LINE_SEGS - 1 && in_size > 4'(s + 1)) begin
        field[CHUNK_BITS*s +: CHUNK_BITS] = in_coded[CHUNK_BITS*(s+1) +: CHUNK_BITS];
      end
      else begin
        field[CHUNK_BITS*s +: CHUNK_BITS] = '0;
      end
    end
  end

  // Look up payload lengths
  // The lengths come from the code segment alone, and a raw line takes its
  // fixed offsets only after the sums, so the size stays off the adders.
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      code[j] = raw ? CODE_RAW : in_coded[4*j +: 4];
      length[j] = payload_nibbles(in_coded[4*j +: 4]);
    end
  end

  // Sum offsets of pairs
  assign coded_offset = pair_offsets(length);

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      offset[p] = raw ? 7'(2 * p * payload_nibbles(CODE_RAW)) : coded_offset[p];
    end
  end

  // Register stage D1

  logic d1_control_clk;
  logic d1_data_clk;
  logic d1_valid;
  logic [SIDE_BITS-1:0] d1_side;
  logic [LINE_BITS-1:0] d1_field;
  logic [3:0] d1_code [LINE_WORDS];
  logic [6:0] d1_offset [1:PAIRS-1];

  clock_gate u_d1_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(d1_control_clk)
  );

  clock_gate u_d1_data_gate (
    .clk(clk),
    .enable((advance & in_valid) | reset),
    .scan_en(scan_en),
    .gated_clk(d1_data_clk)
  );

  always_ff @(posedge d1_control_clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end
    else begin
      d1_valid <= in_valid;
    end
  end

  always_ff @(posedge d1_control_clk) begin
    d1_side <= in_side;
  end

  always_ff @(posedge d1_data_clk) begin
    d1_field <= field;
    d1_code <= code;
    d1_offset <= offset[1:PAIRS-1];
  end

  // Stage D2

  logic [FIELD_BITS-1:0] padded_field;
  logic [6:0] pair_offset [PAIRS];
  logic [WINDOW_BITS-1:0] window [PAIRS];
  logic [PAIR_BITS-1:0] pair [PAIRS];
  logic [WORD_BITS-1:0] payload [LINE_WORDS];
  logic [LINE_WORDS-1:0] raw_word;
  logic [LINE_WORDS-1:0][ENTRIES:0] at_least;
  logic [LINE_WORDS-1:0] entry_select [ENTRIES];

  // Take chunks of each pair
  // Pair p starts at nibble 16p or below, so its start lies in chunk p or below.
  always_comb begin
    padded_field = FIELD_BITS'(d1_field);
    for (int p = 0; p < PAIRS; p++) begin
      pair_offset[p] = (p >= 1) ? d1_offset[p] : 7'd0;
      window[p] = '0;
      for (int s = 0; s <= p; s++) begin
        window[p] = window[p] | ({WINDOW_BITS{pair_offset[p][6:4] == 3'(s)}} & padded_field[CHUNK_BITS*s +: WINDOW_BITS]);
      end
    end
  end

  // Split pairs into payloads
  // Each pair is shifted down once, and the second payload follows the first by the first one's length.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair[p] = PAIR_BITS'(window[p] >> {pair_offset[p][3:0], 2'b00});
      payload[2*p] = pair[p][WORD_BITS-1:0];
      case (d1_code[2*p])
        CODE_SEXT4, CODE_DICT_FULL: payload[2*p+1] = pair[p][4 +: WORD_BITS];
        CODE_SEXT8, CODE_REPEATED_BYTE: payload[2*p+1] = pair[p][8 +: WORD_BITS];
        CODE_SEXT16, CODE_HIGH_HALF, CODE_TWO_HALVES: payload[2*p+1] = pair[p][16 +: WORD_BITS];
        CODE_DICT_HIGH: payload[2*p+1] = pair[p][20 +: WORD_BITS];
        CODE_RAW: payload[2*p+1] = pair[p][32 +: WORD_BITS];
        default: payload[2*p+1] = pair[p][0 +: WORD_BITS];
      endcase
    end
  end

  // Count raw words ahead of each word
  always_comb begin
    for (int i = 0; i < LINE_WORDS; i++) begin
      raw_word[i] = d1_code[i] == CODE_RAW;
    end
  end

  assign at_least = words_ahead(raw_word);

  // Select dictionary words
  // The encoder codes its first four uncovered words raw, so they are the first four raw words.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_select[k] = '0;
      for (int i = k; i <= LINE_WORDS - ENTRIES - 1 + k; i++) begin
        entry_select[k][i] = raw_word[i] && at_least[i][k] && !at_least[i][k+1];
      end
    end
  end

  // Register stage D2

  logic d2_control_clk;
  logic d2_data_clk;
  logic d2_valid;
  logic [SIDE_BITS-1:0] d2_side;
  logic [WORD_BITS-1:0] d2_payload [LINE_WORDS];
  logic [3:0] d2_code [LINE_WORDS];
  logic [LINE_WORDS-1:0] d2_entry_select [ENTRIES];

  clock_gate u_d2_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(d2_control_clk)
  );

  clock_gate u_d2_data_gate (
    .clk(clk),
    .enable((advance & d1_valid) | reset),
    .scan_en(scan_en),
    .gated_clk(d2_data_clk)
  );

  always_ff @(posedge d2_control_clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end
    else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge d2_control_clk) begin
    d2_side <= d1_side;
  end

  always_ff @(posedge d2_data_clk) begin
    d2_payload <= payload;
    d2_code <= d1_code;
    d2_entry_select <= entry_select;
  end

  // Stage D3

  logic [WORD_BITS-1:0] entry [ENTRIES];
  logic [WORD_BITS-1:0] reference [LINE_WORDS];
  logic [WORD_BITS-1:0] line_word [LINE_WORDS];

  // Gather the dictionary
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry[k] = '0;
      for (int i = k; i <= LINE_WORDS - ENTRIES - 1 + k; i++) begin
        entry[k] = entry[k] | ({WORD_BITS{d2_entry_select[k][i]}} & d2_payload[i]);
      end
    end
  end

  // Expand words
  // A dictionary code can only follow four raw words, so words 0 to 3 decode it as zero like other
  // codes that are never written.
  always_comb begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      reference[j] = entry[d2_payload[j][1:0]];
      case (d2_code[j])
        CODE_SEXT4: line_word[j] = {{28{d2_payload[j][3]}}, d2_payload[j][3:0]};
        CODE_SEXT8: line_word[j] = {{24{d2_payload[j][7]}}, d2_payload[j][7:0]};
        CODE_SEXT16: line_word[j] = {{16{d2_payload[j][15]}}, d2_payload[j][15:0]};
        CODE_HIGH_HALF: line_word[j] = {d2_payload[j][15:0], 16'b0};
        CODE_TWO_HALVES: line_word[j] = {{8{d2_payload[j][15]}}, d2_payload[j][15:8], {8{d2_payload[j][7]}}, d2_payload[j][7:0]};
        CODE_REPEATED_BYTE: line_word[j] = {4{d2_payload[j][7:0]}};
        CODE_DICT_FULL: line_word[j] = (j >= ENTRIES) ? reference[j] : '0;
        CODE_DICT_HIGH: line_word[j] = (j >= ENTRIES) ? {reference[j][31:16], d2_payload[j][19:4]} : '0;
        CODE_RAW: line_word[j] = d2_payload[j];
        default: line_word[j] = '0;
      endcase
    end
  end

  // Register stage D3

  logic d3_control_clk;
  logic d3_data_clk;

  clock_gate u_d3_control_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(d3_control_clk)
  );

  clock_gate u_d3_data_gate (
    .clk(clk),
    .enable((advance & d2_valid) | reset),
    .scan_en(scan_en),
    .gated_clk(d3_data_clk)
  );

  always_ff @(posedge d3_control_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= d2_valid;
    end
  end

  always_ff @(posedge d3_control_clk) begin
    out_side <= d2_side;
  end

  // Hold the line inverted
  // The kit's flip-flops have an inverted output only, so a register that
  // holds the complement drives its loads without an inverter on each bit.
  logic [LINE_BITS-1:0] out_line_inverted;

  always_ff @(posedge d3_data_clk) begin
    for (int j = 0; j < LINE_WORDS; j++) begin
      out_line_inverted[WORD_BITS*j +: WORD_BITS] <= ~line_word[j];
    end
  end

  assign out_line = ~out_line_inverted;

endmodule
