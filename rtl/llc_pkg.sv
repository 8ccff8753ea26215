// LLC sub-bank constants

package llc_pkg;

  // line and row sizes
  localparam int LINE_BITS = 512;
  localparam int WORD_BITS = 32;
  localparam int LINE_WORDS = 16;
  localparam int SEG_DATA_BITS = 64;
  localparam int SEG_CHECK_BITS = 8;
  localparam int SEG_BITS = 72;
  localparam int LINE_SEGS = 8;
  localparam int ROW_SEGS = 32;
  localparam int ROW_BITS = ROW_SEGS * SEG_BITS;
  localparam int CODED_SEG_BITS = LINE_SEGS * SEG_BITS;

  // address fields
  localparam int ADDR_BITS = 46;
  localparam int ID_BITS = 12;
  localparam int TAG_BITS = 29;
  localparam int ROW_INDEX_BITS = 9;
  localparam int MACRO_ADDR_BITS = 8;
  localparam int LINE_ADDR_BITS = ADDR_BITS - 6;

  // tag row layout
  localparam int SUPER_TAGS = 4;
  localparam int LINE_STATE_BITS = 10;
  localparam int SUPER_TAG_BITS = TAG_BITS + 4 * LINE_STATE_BITS;
  localparam int LRU_LSB = SUPER_TAGS * SUPER_TAG_BITS;
  localparam int LRU_BITS = 6;
  localparam int TAG_ROW_BITS = 320;
  localparam int TAG_MACROS = 5;
  localparam int DATA_MACROS = 16;
  localparam int CHECK_MACROS = 2;

  // request opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  // word codes of the compressed format
  localparam logic [3:0] CODE_ZERO = 4'd0;
  localparam logic [3:0] CODE_SEXT4 = 4'd1;
  localparam logic [3:0] CODE_SEXT8 = 4'd2;
  localparam logic [3:0] CODE_SEXT16 = 4'd3;
  localparam logic [3:0] CODE_HIGH_HALF = 4'd4;
  localparam logic [3:0] CODE_TWO_HALVES = 4'd5;
  localparam logic [3:0] CODE_REPEATED_BYTE = 4'd6;
  localparam logic [3:0] CODE_DICT_FULL = 4'd7;
  localparam logic [3:0] CODE_DICT_HIGH = 4'd8;
  localparam logic [3:0] CODE_RAW = 4'd9;

  // scan chains
  localparam int SCAN_CHAINS = 16;

  // dictionary size
  localparam int DICTIONARY_ENTRIES = 4;

  // Payload nibbles of each word code
  function automatic logic [3:0] payload_nibbles(input logic [3:0] code);
    case (code)
      CODE_SEXT4: return 4'd1;
      CODE_SEXT8: return 4'd2;
      CODE_SEXT16: return 4'd4;
      CODE_HIGH_HALF: return 4'd4;
      CODE_TWO_HALVES: return 4'd4;
      CODE_REPEATED_BYTE: return 4'd2;
      CODE_DICT_FULL: return 4'd1;
      CODE_DICT_HIGH: return 4'd5;
      CODE_RAW: return 4'd8;
      default: return 4'd0;
    endcase
  endfunction

  // Join two range counts
  // A count is kept as flags that say "at least m words" for m = 1 to 4, which joins in two gate levels.
  function automatic logic [DICTIONARY_ENTRIES:1] join_counts(input logic [DICTIONARY_ENTRIES:1] lower, input logic [DICTIONARY_ENTRIES:1] upper);
    logic [DICTIONARY_ENTRIES:1] joined;
    for (int m = 1; m <= DICTIONARY_ENTRIES; m++) begin
      joined[m] = lower[m] | upper[m];
      for (int x = 1; x < m; x++) begin
        joined[m] = joined[m] | (lower[x] & upper[m-x]);
      end
    end
    return joined;
  endfunction

  // Make one super-tag newer than each other
  function automatic logic [LRU_BITS-1:0] make_newest(input logic [LRU_BITS-1:0] order, input logic [1:0] used);
    logic [LRU_BITS-1:0] result;
    int pair;
    result = order;
    pair = 0;
    for (int first = 0; first < SUPER_TAGS; first++) begin
      for (int second = first + 1; second < SUPER_TAGS; second++) begin
        if (used == 2'(first)) begin
          result[pair] = 1'b1;
        end
        if (used == 2'(second)) begin
          result[pair] = 1'b0;
        end
        pair++;
      end
    end
    return result;
  endfunction

  // Count flagged words ahead of each word
  // Bit m of word i's result is set when at least m flagged words stand below word i.
  function automatic logic [LINE_WORDS-1:0][DICTIONARY_ENTRIES:0] words_ahead(input logic [LINE_WORDS-1:0] flags);
    logic [DICTIONARY_ENTRIES:1] count [5][LINE_WORDS];
    logic [LINE_WORDS-1:0][DICTIONARY_ENTRIES:0] at_least;
    for (int i = 0; i < LINE_WORDS; i++) begin
      count[0][i] = {{(DICTIONARY_ENTRIES-1){1'b0}}, flags[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < LINE_WORDS; i++) begin
        if (i >= (1 << level)) begin
          count[level+1][i] = join_counts(count[level][i-(1<<level)], count[level][i]);
        end
        else begin
          count[level+1][i] = count[level][i];
        end
      end
    end
    at_least[0] = {{DICTIONARY_ENTRIES{1'b0}}, 1'b1};
    for (int i = 1; i < LINE_WORDS; i++) begin
      at_least[i] = {count[4][i-1], 1'b1};
    end
    return at_least;
  endfunction

  // Sum the payload lengths ahead of each pair of words
  // A parallel prefix over the pair lengths keeps each sum three adders deep.
  function automatic logic [LINE_WORDS/2-1:0][6:0] pair_offsets(input logic [LINE_WORDS-1:0][3:0] lengths);
    logic [6:0] span [4][LINE_WORDS/2];
    logic [LINE_WORDS/2-1:0][6:0] offsets;
    for (int p = 0; p < LINE_WORDS / 2; p++) begin
      span[0][p] = 7'(lengths[2*p]) + 7'(lengths[2*p+1]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int p = 0; p < LINE_WORDS / 2; p++) begin
        if (p >= (1 << level)) begin
          span[level+1][p] = span[level][p] + span[level][p-(1<<level)];
        end
        else begin
          span[level+1][p] = span[level][p];
        end
      end
    end
    offsets[0] = '0;
    for (int p = 1; p < LINE_WORDS / 2; p++) begin
      offsets[p] = span[3][p-1];
    end
    return offsets;
  endfunction

  // Place data and check bits on code positions
  function automatic logic [SEG_BITS-1:0] code_word(input logic [SEG_DATA_BITS-1:0] data, input logic [SEG_CHECK_BITS-1:0] check);
    logic [SEG_BITS-1:0] word;
    int data_index;
    int check_index;
    word[0] = check[SEG_CHECK_BITS-1];
    data_index = 0;
    check_index = 0;
    for (int position = 1; position < SEG_BITS; position++) begin
      if ((position & (position - 1)) == 0) begin
        word[position] = check[check_index];
        check_index++;
      end
      else begin
        word[position] = data[data_index];
        data_index++;
      end
    end
    return word;
  endfunction

  // Sum the positions of set bits
  function automatic logic [6:0] position_sum(input logic [SEG_BITS-1:0] word);
    logic [6:0] sum;
    sum = '0;
    for (int position = 1; position < SEG_BITS; position++) begin
      for (int j = 0; j < 7; j++) begin
        if (position[j]) begin
          sum[j] ^= word[position];
        end
      end
    end
    return sum;
  endfunction

endpackage
