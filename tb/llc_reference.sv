// LLC sub-bank reference model

package llc_reference;

  import llc_tb_pkg::*;

  // counter indexes
  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_READ_HITS = 2;
  localparam int COUNT_READ_MISSES = 3;
  localparam int COUNT_LINES_STORED = 4;
  localparam int COUNT_EVICTIONS = 5;
  localparam int COUNT_VICTIMS = 6;
  localparam int COUNTERS = 7;

  // Treat a hit's posted LRU update as certain only after this many quiet cycles in its bank
  localparam int QUIET_CYCLES = 16;

  // Stop when a row's possible states grow past this
  localparam int CANDIDATE_LIMIT = 512;

  //--------------------------------------------------------------------------
  // Compressed line format
  //--------------------------------------------------------------------------

  class llc_format;

    static function bit covers_sign_extended(input logic [31:0] word, input int bits);
      logic [31:0] extended;
      extended = word;
      for (int bit_index = bits; bit_index < 32; bit_index++) begin
        extended[bit_index] = word[bits - 1];
      end
      return extended == word;
    endfunction

    // Fixed pattern code of a word, or -1
    static function int fixed_code(input logic [31:0] word);
      logic [15:0] low_half;
      logic [15:0] high_half;
      if (word == 0) begin
        return 0;
      end
      if (covers_sign_extended(word, 4)) begin
        return 1;
      end
      if (covers_sign_extended(word, 8)) begin
        return 2;
      end
      if (word[7:0] == word[15:8] && word[7:0] == word[23:16] && word[7:0] == word[31:24]) begin
        return 6;
      end
      if (covers_sign_extended(word, 16)) begin
        return 3;
      end
      if (word[15:0] == 0) begin
        return 4;
      end
      low_half = {{8{word[7]}}, word[7:0]};
      high_half = {{8{word[23]}}, word[23:16]};
      if (word[15:0] == low_half && word[31:16] == high_half) begin
        return 5;
      end
      return -1;
    endfunction

    static function int payload_bits(input int code);
      case (code)
        0: return 0;
        1: return 4;
        2: return 8;
        3: return 16;
        4: return 16;
        5: return 16;
        6: return 8;
        7: return 4;
        8: return 20;
        9: return 32;
        default: return 0;
      endcase
    endfunction

    // Compress one line to coded segments and a size of 1 to 8 (8 is raw)
    static function void compress_line(input logic [511:0] line, input bit enable,
                                          output logic [511:0] coded, output int size);
      logic [1023:0] stream;
      logic [31:0] dictionary [4];
      int dictionary_count;
      int position;
      logic [31:0] word;
      int code;
      logic [31:0] payload;
      int index;

      // Store raw when compression is off
      if (!enable) begin
        coded = line;
        size = 8;
        return;
      end

      stream = '0;
      dictionary_count = 0;
      position = 64;
      for (int word_index = 0; word_index < 16; word_index++) begin
        word = line[32 * word_index +: 32];
        code = fixed_code(word);
        payload = '0;
        case (code)
          1: payload = {28'b0, word[3:0]};
          2: payload = {24'b0, word[7:0]};
          6: payload = {24'b0, word[7:0]};
          3: payload = {16'b0, word[15:0]};
          4: payload = {16'b0, word[31:16]};
          5: payload = {16'b0, word[23:16], word[7:0]};
          default: ;
        endcase

        // Apply the dictionary rule to uncovered words
        if (code < 0) begin
          if (dictionary_count < 4) begin
            dictionary[dictionary_count] = word;
            dictionary_count++;
            code = 9;
            payload = word;
          end
          else begin
            index = -1;
            for (int entry = 3; entry >= 0; entry--) begin
              if (dictionary[entry] == word) begin
                index = entry;
              end
            end
            if (index >= 0) begin
              code = 7;
              payload = {30'b0, 2'(index)};
            end
            else begin
              for (int entry = 3; entry >= 0; entry--) begin
                if (dictionary[entry][31:16] == word[31:16]) begin
                  index = entry;
                end
              end
              if (index >= 0) begin
                code = 8;
                payload = {12'b0, word[15:0], 2'b00, 2'(index)};
              end
              else begin
                code = 9;
                payload = word;
              end
            end
          end
        end

        stream[4 * word_index +: 4] = 4'(code);
        for (int bit_index = 0; bit_index < payload_bits(code); bit_index++) begin
          stream[position + bit_index] = payload[bit_index];
        end
        position += payload_bits(code);
      end

      size = (position + 63) / 64;
      if (size > 7) begin
        coded = line;
        size = 8;
      end
      else begin
        coded = stream[511:0];
      end
    endfunction

    static function int compressed_size(input logic [511:0] line, input bit enable);
      logic [511:0] coded;
      int size;
      compress_line(line, enable, coded, size);
      return size;
    endfunction

    // Expand a coded line of the given size
    static function logic [511:0] decompress_line(input logic [511:0] coded, input int size);
      logic [511:0] line;
      logic [31:0] dictionary [4];
      int dictionary_count;
      int position;
      int code;
      logic [31:0] payload;
      logic [31:0] word;
      if (size >= 8) begin
        return coded;
      end
      line = '0;
      dictionary_count = 0;
      position = 64;
      for (int entry = 0; entry < 4; entry++) begin
        dictionary[entry] = '0;
      end
      for (int word_index = 0; word_index < 16; word_index++) begin
        code = int'(coded[4 * word_index +: 4]);
        payload = '0;
        for (int bit_index = 0; bit_index < payload_bits(code); bit_index++) begin
          payload[bit_index] = coded[position + bit_index];
        end
        position += payload_bits(code);
        case (code)
          0: word = '0;
          1: word = {{28{payload[3]}}, payload[3:0]};
          2: word = {{24{payload[7]}}, payload[7:0]};
          3: word = {{16{payload[15]}}, payload[15:0]};
          4: word = {payload[15:0], 16'b0};
          5: word = {{8{payload[15]}}, payload[15:8], {8{payload[7]}}, payload[7:0]};
          6: word = {4{payload[7:0]}};
          7: word = dictionary[payload[1:0]];
          8: word = {dictionary[payload[1:0]][31:16], payload[19:4]};
          9: begin
            word = payload;
            if (dictionary_count < 4) begin
              dictionary[dictionary_count] = payload;
              dictionary_count++;
            end
          end
          default: word = '0;
        endcase
        line[32 * word_index +: 32] = word;
      end
      return line;
    endfunction

    // SEC-DED code

    // Place data bit k on the k-th position from 3 that is not a power of two
    static int positions [64];
    static logic [63:0] check_masks [7];
    static bit tables_built = 0;

    static function void build_tables();
      int position;
      if (tables_built) begin
        return;
      end
      position = 2;
      for (int data_bit = 0; data_bit < 64; data_bit++) begin
        position++;
        while ((position & (position - 1)) == 0) begin
          position++;
        end
        positions[data_bit] = position;
      end
      for (int check_bit = 0; check_bit < 7; check_bit++) begin
        check_masks[check_bit] = '0;
        for (int data_bit = 0; data_bit < 64; data_bit++) begin
          check_masks[check_bit][data_bit] = ((positions[data_bit] >> check_bit) & 1) != 0;
        end
      end
      tables_built = 1;
    endfunction

    static function int data_position(input int data_bit);
      build_tables();
      return positions[data_bit];
    endfunction

    static function logic [7:0] ecc_check(input logic [63:0] data);
      logic [7:0] check;
      build_tables();
      for (int check_bit = 0; check_bit < 7; check_bit++) begin
        check[check_bit] = ^(data & check_masks[check_bit]);
      end
      check[7] = ^data ^ ^check[6:0];
      return check;
    endfunction

    // Decode one stored segment to 0 (clean), 1 (corrected) or 2 (uncorrectable)
    static function int ecc_decode(input logic [71:0] stored, output logic [63:0] data);
      logic [7:0] recomputed;
      logic [6:0] syndrome;
      bit parity;
      int position;
      data = stored[63:0];
      recomputed = ecc_check(stored[63:0]);
      syndrome = recomputed[6:0] ^ stored[70:64];
      parity = ^stored;
      if (!parity && syndrome == 0) begin
        return 0;
      end
      if (!parity) begin
        return 2;
      end
      if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
        return 1;
      end
      if (syndrome > 71) begin
        return 2;
      end
      for (int data_bit = 0; data_bit < 64; data_bit++) begin
        position = data_position(data_bit);
        if (position == int'(syndrome)) begin
          data[data_bit] = ~data[data_bit];
        end
      end
      return 1;
    endfunction

  endclass

  // Format entry points
  // Keep the work in the class above, because the simulator copies a package function into every caller.
  function automatic void compress_line(input logic [511:0] line, input bit enable, output logic [511:0] coded,
                                        output int size);
    llc_format::compress_line(line, enable, coded, size);
  endfunction

  function automatic int compressed_size(input logic [511:0] line, input bit enable);
    return llc_format::compressed_size(line, enable);
  endfunction

  function automatic logic [511:0] decompress_line(input logic [511:0] coded, input int size);
    return llc_format::decompress_line(coded, size);
  endfunction

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    return llc_format::ecc_check(data);
  endfunction

  function automatic int ecc_decode(input logic [71:0] stored, output logic [63:0] data);
    return llc_format::ecc_decode(stored, data);
  endfunction

  //--------------------------------------------------------------------------
  // LRU orders
  //--------------------------------------------------------------------------

  // Each of the 24 orders lists the super-tags oldest first
  int lru_orders [24][4];
  int lru_after_use [24][4];
  bit lru_tables_built = 0;

  function automatic int lru_find(input int order [4]);
    for (int index = 0; index < 24; index++) begin
      if (lru_orders[index] == order) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void build_lru_tables();
    int count;
    int order [4];
    int used [4];
    if (lru_tables_built) begin
      return;
    end
    count = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int third = 0; third < 4; third++) begin
          for (int fourth = 0; fourth < 4; fourth++) begin
            if (first != second && first != third && first != fourth && second != third
                && second != fourth && third != fourth) begin
              lru_orders[count] = '{first, second, third, fourth};
              count++;
            end
          end
        end
      end
    end
    for (int index = 0; index < 24; index++) begin
      for (int used_tag = 0; used_tag < 4; used_tag++) begin
        int slot;
        slot = 0;
        for (int rank = 0; rank < 4; rank++) begin
          if (lru_orders[index][rank] != used_tag) begin
            order[slot] = lru_orders[index][rank];
            slot++;
          end
        end
        order[3] = used_tag;
        lru_after_use[index][used_tag] = lru_find(order);
      end
    end
    lru_tables_built = 1;
  endfunction

  // Order of a cleared tag row, all matrix bits zero and super-tag 0 oldest
  function automatic int lru_reset_order();
    build_lru_tables();
    return lru_find('{0, 1, 2, 3});
  endfunction

  // LRU matrix bits of an order
  function automatic logic [5:0] lru_matrix(input int order_index);
    int rank [4];
    logic [5:0] matrix;
    int pair;
    for (int position = 0; position < 4; position++) begin
      rank[lru_orders[order_index][position]] = position;
    end
    pair = 0;
    matrix = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        matrix[pair] = rank[first] > rank[second];
        pair++;
      end
    end
    return matrix;
  endfunction

  function automatic int oldest_in(input int order_index, input int members);
    for (int rank = 0; rank < 4; rank++) begin
      if (((members >> lru_orders[order_index][rank]) & 1) != 0) begin
        return lru_orders[order_index][rank];
      end
    end
    return -1;
  endfunction

  function automatic int unsigned lru_use_set(input int unsigned orders, input int used_tag);
    int unsigned result;
    result = 0;
    for (int index = 0; index < 24; index++) begin
      if (((orders >> index) & 1) != 0) begin
        result |= 1 << lru_after_use[index][used_tag];
      end
    end
    return result;
  endfunction

  function automatic string lru_text(input int unsigned orders);
    string text;
    text = "";
    for (int index = 0; index < 24; index++) begin
      if (((orders >> index) & 1) != 0) begin
        text = {text, $sformatf(" %0d%0d%0d%0d", lru_orders[index][0], lru_orders[index][1],
                                lru_orders[index][2], lru_orders[index][3])};
      end
    end
    return text;
  endfunction

  //--------------------------------------------------------------------------
  // Row state
  //--------------------------------------------------------------------------

  typedef struct {
    longint serial;
    logic [1:0] opcode;
    bit hit;
    logic [511:0] data;
  } expected_response_t;

  typedef struct {
    logic [45:0] address;
    logic [511:0] data;
    longint serial;
  } expected_victim_t;

  typedef struct {
    int super_tag;
    longint serial;
  } pending_use_t;

  // One possible state of a row, with what it still expects to see
  class row_candidate;
    logic [28:0] tag [4];
    bit valid [4][4];
    bit dirty [4][4];
    int size [4][4];
    logic [511:0] data [4][4];
    int unsigned lru_set;
    expected_response_t responses [$];
    expected_victim_t victims [$];
    pending_use_t uses [$];
    longint count_low [8];
    longint count_high [8];
    bit lost_low;
    bit lost_high;

    function new();
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        tag[super_tag] = '0;
        for (int line = 0; line < 4; line++) begin
          valid[super_tag][line] = 0;
          dirty[super_tag][line] = 0;
          size[super_tag][line] = 0;
          data[super_tag][line] = '0;
        end
      end
      lru_set = 1 << lru_reset_order();
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_low[counter] = 0;
        count_high[counter] = 0;
      end
      lost_low = 0;
      lost_high = 0;
    endfunction

    function row_candidate copy();
      row_candidate other;
      other = new();
      other.tag = tag;
      other.valid = valid;
      other.dirty = dirty;
      other.size = size;
      other.data = data;
      other.lru_set = lru_set;
      other.responses = responses;
      other.victims = victims;
      other.uses = uses;
      other.count_low = count_low;
      other.count_high = count_high;
      other.lost_low = lost_low;
      other.lost_high = lost_high;
      return other;
    endfunction

    function bit is_free(input int super_tag);
      return !(valid[super_tag][0] || valid[super_tag][1] || valid[super_tag][2] || valid[super_tag][3]);
    endfunction

    function int find_super_tag(input logic [28:0] wanted);
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        if (!is_free(super_tag) && tag[super_tag] == wanted) begin
          return super_tag;
        end
      end
      return -1;
    endfunction

    function int lowest_free();
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        if (is_free(super_tag)) begin
          return super_tag;
        end
      end
      return -1;
    endfunction

    function int used_segments();
      int total;
      total = 0;
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        for (int line = 0; line < 4; line++) begin
          if (valid[super_tag][line]) begin
            total += size[super_tag][line];
          end
        end
      end
      return total;
    endfunction

    function int valid_lines();
      int total;
      total = 0;
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        for (int line = 0; line < 4; line++) begin
          total += int'(valid[super_tag][line]);
        end
      end
      return total;
    endfunction

    // Start of a line as the sum of the valid lines in lower slots
    function int start_of(input int super_tag, input int line);
      int total;
      total = 0;
      for (int slot = 0; slot < 4 * super_tag + line; slot++) begin
        if (valid[slot / 4][slot % 4]) begin
          total += size[slot / 4][slot % 4];
        end
      end
      return total;
    endfunction

    function void count(input int counter, input longint amount);
      count_low[counter] += amount;
      count_high[counter] += amount;
    endfunction

    function void remove_line(input int super_tag, input int line);
      valid[super_tag][line] = 0;
      dirty[super_tag][line] = 0;
      size[super_tag][line] = 0;
      data[super_tag][line] = '0;
    endfunction

    function bit same_as(input row_candidate other);
      if (lru_set == 0 || other.lru_set == 0) begin
        return 0;
      end
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        if (is_free(super_tag) != other.is_free(super_tag)) begin
          return 0;
        end
        if (!is_free(super_tag) && tag[super_tag] != other.tag[super_tag]) begin
          return 0;
        end
        for (int line = 0; line < 4; line++) begin
          if (valid[super_tag][line] != other.valid[super_tag][line]) begin
            return 0;
          end
          if (valid[super_tag][line] && (dirty[super_tag][line] != other.dirty[super_tag][line]
              || size[super_tag][line] != other.size[super_tag][line]
              || data[super_tag][line] !== other.data[super_tag][line])) begin
            return 0;
          end
        end
      end
      if (responses.size() != other.responses.size() || victims.size() != other.victims.size()
          || uses.size() != other.uses.size()) begin
        return 0;
      end
      foreach (responses[index]) begin
        if (responses[index].serial != other.responses[index].serial
            || responses[index].hit != other.responses[index].hit
            || responses[index].data !== other.responses[index].data) begin
          return 0;
        end
      end
      foreach (victims[index]) begin
        if (victims[index].address != other.victims[index].address
            || victims[index].data !== other.victims[index].data
            || victims[index].serial != other.victims[index].serial) begin
          return 0;
        end
      end
      foreach (uses[index]) begin
        if (uses[index].super_tag != other.uses[index].super_tag
            || uses[index].serial != other.uses[index].serial) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void merge(input row_candidate other);
      lru_set |= other.lru_set;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (other.count_low[counter] < count_low[counter]) begin
          count_low[counter] = other.count_low[counter];
        end
        if (other.count_high[counter] > count_high[counter]) begin
          count_high[counter] = other.count_high[counter];
        end
      end
      lost_low &= other.lost_low;
      lost_high |= other.lost_high;
    endfunction

    function string describe(input int row);
      string text;
      text = $sformatf("row %0d lru{%s}", row, lru_text(lru_set));
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        if (!is_free(super_tag)) begin
          text = {text, $sformatf(" st%0d tag %h:", super_tag, tag[super_tag])};
          for (int line = 0; line < 4; line++) begin
            if (valid[super_tag][line]) begin
              text = {text, $sformatf(" l%0d%s@%0d+%0d", line, dirty[super_tag][line] ? "d" : "c",
                                      start_of(super_tag, line), size[super_tag][line])};
            end
          end
        end
      end
      return text;
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // Whole sub-bank
  //--------------------------------------------------------------------------

  typedef struct {
    int row;
    longint serial;
    longint cycle;
    bit quiet;
  } pending_hit_t;

  class llc_model;
    row_candidate rows [512][$];
    bit row_waits_victim [512];
    int rows_waiting_victim;
    bit compress_enable;
    bit count_enable;
    longint serial;
    pending_hit_t bank_hits [2][$];
    bit sticky_low;
    bit sticky_high;
    string message;
    int largest_candidate_count;
    longint disturbances [$];
    longint last_bank_accept [2];

    function new();
      build_lru_tables();
      compress_enable = 1;
      count_enable = 1;
      serial = 0;
      sticky_low = 0;
      sticky_high = 0;
      largest_candidate_count = 1;
      reset_core();
    endfunction

    // Empty the cache as a core reset does, keeping control bits and the sticky bit
    function void reset_core();
      row_candidate empty;
      for (int row = 0; row < 512; row++) begin
        if (rows[row].size() > 0) begin
          bit all_lost;
          bit any_lost;
          all_lost = 1;
          any_lost = 0;
          foreach (rows[row][index]) begin
            all_lost &= rows[row][index].lost_low;
            any_lost |= rows[row][index].lost_high;
          end
          sticky_low |= all_lost;
          sticky_high |= any_lost;
        end
        rows[row].delete();
        empty = new();
        rows[row].push_back(empty);
        row_waits_victim[row] = 0;
      end
      rows_waiting_victim = 0;
      bank_hits[0].delete();
      bank_hits[1].delete();
      last_bank_accept = '{-1000, -1000};
    endfunction

    // Note a cycle in which stalls, victims or injected errors may delay posted LRU writes
    function void note_disturbance(input longint cycle);
      if (disturbances.size() == 0 || disturbances[$] != cycle) begin
        disturbances.push_back(cycle);
      end
      while (disturbances.size() > 0 && disturbances[0] < cycle - 4 * QUIET_CYCLES) begin
        void'(disturbances.pop_front());
      end
    endfunction

    function bit disturbed_between(input longint first, input longint last);
      foreach (disturbances[index]) begin
        if (disturbances[index] >= first && disturbances[index] <= last) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void reset_axi();
      compress_enable = 1;
      count_enable = 1;
      clear_sticky();
    endfunction

    function void clear_sticky();
      sticky_low = 0;
      sticky_high = 0;
      for (int row = 0; row < 512; row++) begin
        foreach (rows[row][index]) begin
          rows[row][index].lost_low = 0;
          rows[row][index].lost_high = 0;
        end
      end
    endfunction

    function void clear_counter(input int counter);
      for (int row = 0; row < 512; row++) begin
        foreach (rows[row][index]) begin
          rows[row][index].count_low[counter] = 0;
          rows[row][index].count_high[counter] = 0;
        end
      end
    endfunction

    function void refresh_row(input int row);
      bit waits;
      waits = 0;
      foreach (rows[row][index]) begin
        waits |= rows[row][index].victims.size() > 0;
      end
      if (waits != row_waits_victim[row]) begin
        rows_waiting_victim += waits ? 1 : -1;
        row_waits_victim[row] = waits;
      end
      if (rows[row].size() > largest_candidate_count) begin
        largest_candidate_count = rows[row].size();
      end
    endfunction

    function bit victims_expected();
      return rows_waiting_victim > 0;
    endfunction

    function int candidates(input int row);
      return rows[row].size();
    endfunction

    function string describe_row(input int row);
      string text;
      text = "";
      foreach (rows[row][index]) begin
        text = {text, $sformatf("\n    candidate %0d: %s", index, rows[row][index].describe(row))};
      end
      return text;
    endfunction

    // Merge candidates that no longer differ
    function void merge_row(input int row);
      row_candidate kept [$];
      bit merged;
      foreach (rows[row][index]) begin
        merged = 0;
        foreach (kept[other]) begin
          if (!merged && kept[other].same_as(rows[row][index])) begin
            kept[other].merge(rows[row][index]);
            merged = 1;
          end
        end
        if (!merged) begin
          kept.push_back(rows[row][index]);
        end
      end
      rows[row] = kept;
      refresh_row(row);
    endfunction

    // Judge injected flips in the segments of one line
    function void line_errors(input row_candidate state, input int row, input int super_tag, input int line,
                              output int corrected, output bit uncorrectable);
      logic [511:0] coded;
      int size;
      int start;
      logic [71:0] flips;
      logic [71:0] stored;
      logic [63:0] decoded;
      int outcome;
      corrected = 0;
      uncorrectable = 0;
      if (flip_entries == 0) begin
        return;
      end
      compress_line(state.data[super_tag][line], state.size[super_tag][line] < 8, coded, size);
      start = state.start_of(super_tag, line);
      for (int segment = 0; segment < state.size[super_tag][line]; segment++) begin
        flips = segment_flips(row, (start + segment) % 32);
        if (flips != 0) begin
          stored = {ecc_check(coded[64 * segment +: 64]), coded[64 * segment +: 64]} ^ flips;
          outcome = ecc_decode(stored, decoded);
          if (outcome == 2) begin
            uncorrectable = 1;
          end
          else if (outcome == 1) begin
            corrected++;
            if (decoded != coded[64 * segment +: 64]) begin
              message = $sformatf("model: segment %0d of row %0d decodes wrongly", start + segment, row);
            end
          end
        end
      end
    endfunction

    // Flag injected flips that a row write would copy into lines that stay.
    // Stop there, since the model would no longer know those lines' stored bits.
    function bit flips_reach_kept_lines(input row_candidate earlier, input row_candidate later, input int row);
      int start;
      if (flip_entries == 0) begin
        return 0;
      end
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        for (int line = 0; line < 4; line++) begin
          if (earlier.valid[super_tag][line] && later.valid[super_tag][line]
              && earlier.data[super_tag][line] === later.data[super_tag][line]
              && earlier.size[super_tag][line] == later.size[super_tag][line]) begin
            start = earlier.start_of(super_tag, line);
            for (int segment = 0; segment < earlier.size[super_tag][line]; segment++) begin
              if (segment_flips(row, start + segment) != 0) begin
                return 1;
              end
            end
          end
        end
      end
      return 0;
    endfunction

    // Send or drop the line of an eviction or invalidate
    function void write_back(input row_candidate state, input int row, input int super_tag, input int line,
                             input longint request);
      int corrected;
      bit uncorrectable;
      expected_victim_t victim;
      if (!state.dirty[super_tag][line]) begin
        return;
      end
      line_errors(state, row, super_tag, line, corrected, uncorrectable);
      if (uncorrectable) begin
        if (count_enable) begin
          state.count(COUNT_UNCORRECTABLE, 1);
        end
        state.lost_low = 1;
        state.lost_high = 1;
        return;
      end
      if (count_enable) begin
        state.count(COUNT_CORRECTED, corrected);
        state.count(COUNT_VICTIMS, 1);
      end
      victim.address = line_address(state.tag[super_tag], row, line);
      victim.data = state.data[super_tag][line];
      victim.serial = request;
      state.victims.push_back(victim);
    endfunction

    function void evict(input row_candidate state, input int row, input int super_tag, input longint request);
      for (int line = 0; line < 4; line++) begin
        if (state.valid[super_tag][line]) begin
          write_back(state, row, super_tag, line, request);
          state.remove_line(super_tag, line);
        end
      end
      if (count_enable) begin
        state.count(COUNT_EVICTIONS, 1);
      end
    endfunction

    // Apply the hit updates of a bank once its next request shows whether they had time to land
    function void settle_hits(input int bank, input longint cycle);
      bit certain;
      int row;
      foreach (bank_hits[bank][entry]) begin
        certain = bank_hits[bank][entry].quiet && cycle - bank_hits[bank][entry].cycle > QUIET_CYCLES
                  && !disturbed_between(bank_hits[bank][entry].cycle, bank_hits[bank][entry].cycle + QUIET_CYCLES);
        row = bank_hits[bank][entry].row;
        foreach (rows[row][index]) begin
          row_candidate state;
          state = rows[row][index];
          for (int use_index = 0; use_index < state.uses.size(); use_index++) begin
            if (state.uses[use_index].serial == bank_hits[bank][entry].serial) begin
              if (certain) begin
                state.lru_set = lru_use_set(state.lru_set, state.uses[use_index].super_tag);
              end
              else begin
                state.lru_set |= lru_use_set(state.lru_set, state.uses[use_index].super_tag);
              end
              state.uses.delete(use_index);
              break;
            end
          end
        end
        merge_row(row);
      end
      bank_hits[bank].delete();
    endfunction

    // Settle every pending hit update with what the quiet time so far shows
    function void settle_all(input longint cycle);
      settle_hits(0, cycle);
      settle_hits(1, cycle);
    endfunction

    function void read_one(input row_candidate state, input int row, input logic [28:0] tag, input int line,
                           input longint request);
      expected_response_t response;
      int super_tag;
      int corrected;
      bit uncorrectable;
      row_candidate earlier;
      pending_use_t use_entry;
      response.serial = request;
      response.opcode = 0;
      response.hit = 0;
      response.data = '0;
      super_tag = state.find_super_tag(tag);
      if (super_tag >= 0 && state.valid[super_tag][line]) begin
        line_errors(state, row, super_tag, line, corrected, uncorrectable);
        if (uncorrectable) begin
          // Remove the line as the internal invalidate does, without a victim
          earlier = state.copy();
          if (state.dirty[super_tag][line]) begin
            state.lost_low = 1;
            state.lost_high = 1;
          end
          state.remove_line(super_tag, line);
          if (flips_reach_kept_lines(earlier, state, row)) begin
            message = $sformatf("bench: injected flips in row %0d reach lines that an internal invalidate keeps", row);
          end
          if (count_enable) begin
            state.count(COUNT_UNCORRECTABLE, 1);
            state.count(COUNT_READ_MISSES, 1);
          end
        end
        else begin
          response.hit = 1;
          response.data = state.data[super_tag][line];
          if (count_enable) begin
            state.count(COUNT_READ_HITS, 1);
            state.count(COUNT_CORRECTED, corrected);
          end
          use_entry.super_tag = super_tag;
          use_entry.serial = request;
          state.uses.push_back(use_entry);
        end
      end
      else if (count_enable) begin
        state.count(COUNT_READ_MISSES, 1);
      end
      state.responses.push_back(response);
    endfunction

    function void invalidate_one(input row_candidate state, input int row, input logic [28:0] tag,
                                 input int line, input longint request);
      expected_response_t response;
      int super_tag;
      row_candidate earlier;
      super_tag = state.find_super_tag(tag);
      if (super_tag >= 0 && state.valid[super_tag][line]) begin
        earlier = state.copy();
        write_back(state, row, super_tag, line, request);
        state.remove_line(super_tag, line);
        if (flips_reach_kept_lines(earlier, state, row)) begin
          message = $sformatf("bench: injected flips in row %0d reach lines that an invalidate keeps", row);
        end
      end
      response.serial = request;
      response.opcode = 3;
      response.hit = 1;
      response.data = '0;
      state.responses.push_back(response);
    endfunction

    // Store a line as the newest super-tag, evicting least recently used super-tags one pass at a time
    function void store_one(input row_candidate start_state, input int row, input logic [28:0] tag,
                            input int line, input logic [511:0] line_data, input int new_size, input bit write,
                            input longint request, ref row_candidate results [$]);
      row_candidate work [$];
      row_candidate state;
      row_candidate earlier;
      row_candidate branch;
      expected_response_t response;
      int target;
      bit present;
      int need;
      int members;
      int unsigned parts [4];
      int passes;
      work.push_back(start_state);
      earlier = start_state.copy();
      while (work.size() > 0) begin
        state = work.pop_front();
        target = state.find_super_tag(tag);
        present = target >= 0 && state.valid[target][line];
        need = new_size - (present ? state.size[target][line] : 0);
        members = 0;
        if (target < 0) begin
          target = state.lowest_free();
        end
        if (target >= 0 && need <= 32 - state.used_segments()) begin
          // Place the line in the target super-tag
          if (state.is_free(target)) begin
            state.tag[target] = tag;
          end
          state.dirty[target][line] = write || (present && state.dirty[target][line]);
          state.valid[target][line] = 1;
          state.size[target][line] = new_size;
          state.data[target][line] = line_data;
          state.lru_set = lru_use_set(state.lru_set, target);
          if (count_enable) begin
            state.count(COUNT_LINES_STORED, 1);
          end

          response.serial = request;
          response.opcode = write ? 2 : 1;
          response.hit = 1;
          response.data = '0;
          state.responses.push_back(response);
          if (flips_reach_kept_lines(earlier, state, row)) begin
            message = $sformatf("bench: injected flips in row %0d reach lines that a row write keeps", row);
          end
          results.push_back(state);
          continue;
        end

        // Evict the oldest valid super-tag other than the target, branching where the order is unknown
        for (int super_tag = 0; super_tag < 4; super_tag++) begin
          if (!state.is_free(super_tag) && super_tag != target) begin
            members |= 1 << super_tag;
          end
        end
        if (members == 0) begin
          message = $sformatf("model: row %0d has no super-tag to evict", row);
          return;
        end
        parts = '{0, 0, 0, 0};
        for (int order = 0; order < 24; order++) begin
          if (((state.lru_set >> order) & 1) != 0) begin
            parts[oldest_in(order, members)] |= 1 << order;
          end
        end
        for (int super_tag = 0; super_tag < 4; super_tag++) begin
          if (parts[super_tag] != 0) begin
            branch = state.copy();
            branch.lru_set = parts[super_tag];
            evict(branch, row, super_tag, request);
            work.push_back(branch);
          end
        end
      end
    endfunction

    // Apply one accepted request to every possible state of its row
    function longint accept(input logic [1:0] opcode, input logic [45:0] address, input logic [511:0] line_data,
                            input longint cycle, input bit quiet);
      int row;
      int bank;
      int line;
      logic [28:0] tag;
      row_candidate results [$];
      int new_size;
      pending_hit_t hit_entry;
      bit any_hit;
      row = address_row(address);
      bank = row & 1;
      line = address_line(address);
      tag = address_tag(address);
      serial++;
      settle_hits(bank, cycle);
      quiet = quiet && cycle - last_bank_accept[bank] > QUIET_CYCLES
              && !disturbed_between(cycle - QUIET_CYCLES, cycle);
      last_bank_accept[bank] = cycle;
      new_size = compressed_size(line_data, compress_enable);
      any_hit = 0;
      foreach (rows[row][index]) begin
        case (opcode)
          0: begin
            read_one(rows[row][index], row, tag, line, serial);
            any_hit |= rows[row][index].uses.size() > 0;
            results.push_back(rows[row][index]);
          end
          1, 2: begin
            store_one(rows[row][index], row, tag, line, line_data, new_size, opcode == 2, serial, results);
          end
          default: begin
            invalidate_one(rows[row][index], row, tag, line, serial);
            results.push_back(rows[row][index]);
          end
        endcase
      end
      rows[row] = results;
      merge_row(row);
      if (any_hit) begin
        hit_entry.row = row;
        hit_entry.serial = serial;
        hit_entry.cycle = cycle;
        hit_entry.quiet = quiet;
        bank_hits[bank].push_back(hit_entry);
      end
      if (rows[row].size() > CANDIDATE_LIMIT) begin
        message = $sformatf("bench: row %0d has %0d possible states, more than the model follows", row,
                            rows[row].size());
      end
      return serial;
    endfunction

    // Check a response against every possible state and keep those that agree.
    // Every later request of a row must follow its victims.
    function bit check_response(input longint request, input logic [1:0] opcode, input logic [45:0] address,
                                input bit hit, input logic [511:0] data);
      int row;
      row_candidate kept [$];
      bit agrees;
      bit victim_late;
      string expectation;
      row = address_row(address);
      expectation = "";
      victim_late = 0;
      foreach (rows[row][index]) begin
        row_candidate state;
        state = rows[row][index];
        agrees = state.responses.size() > 0 && state.responses[0].serial == request;
        if (agrees) begin
          if (expectation == "") begin
            expectation = state.responses[0].hit
                          ? $sformatf("hit with %h", state.responses[0].data) : "miss";
          end
          if (state.responses[0].hit != hit || (hit && state.responses[0].data !== data)) begin
            agrees = 0;
          end
        end
        foreach (state.victims[victim]) begin
          if (state.victims[victim].serial < request) begin
            if (agrees) begin
              victim_late = 1;
            end
            agrees = 0;
          end
        end
        if (agrees) begin
          void'(state.responses.pop_front());
          kept.push_back(state);
        end
      end
      if (kept.size() == 0) begin
        if (victim_late) begin
          message = $sformatf("response %0d to %h came before a victim of an earlier request to its row%s",
                              request, address, describe_row(row));
        end
        else begin
          message = $sformatf("response %0d to %h: %s, expected %s%s", request, address,
                              hit ? $sformatf("hit with %h", data) : "miss", expectation, describe_row(row));
        end
        return 0;
      end
      rows[row] = kept;
      merge_row(row);
      return 1;
    endfunction

    function bit check_victim(input logic [45:0] address, input logic [511:0] data);
      int row;
      row_candidate kept [$];
      bit address_known;
      row = address_row(address);
      address_known = 0;
      foreach (rows[row][index]) begin
        row_candidate state;
        state = rows[row][index];
        foreach (state.victims[victim]) begin
          if (state.victims[victim].address[45:6] == address[45:6]) begin
            address_known = 1;
            if (state.victims[victim].data === data) begin
              state.victims.delete(victim);
              kept.push_back(state);
              break;
            end
          end
        end
      end
      if (kept.size() == 0) begin
        message = address_known
                  ? $sformatf("victim %h has wrong data %h%s", address, data, describe_row(row))
                  : $sformatf("victim %h was not expected%s", address, describe_row(row));
        return 0;
      end
      rows[row] = kept;
      merge_row(row);
      return 1;
    endfunction

    // Drop states whose victims should have arrived by now
    function bit victims_drained();
      for (int row = 0; row < 512; row++) begin
        if (row_waits_victim[row]) begin
          row_candidate kept [$];
          string missing;
          missing = "";
          foreach (rows[row][index]) begin
            if (rows[row][index].victims.size() == 0) begin
              kept.push_back(rows[row][index]);
            end
            else if (missing == "") begin
              missing = $sformatf("%h", rows[row][index].victims[0].address);
            end
          end
          if (kept.size() == 0) begin
            message = $sformatf("victim %s never came%s", missing, describe_row(row));
            return 0;
          end
          rows[row] = kept;
          merge_row(row);
        end
      end
      return 1;
    endfunction

    // Counter range over every row's possible states
    function void counter_range(input int counter, output longint low, output longint high);
      longint row_low;
      longint row_high;
      low = 0;
      high = 0;
      for (int row = 0; row < 512; row++) begin
        row_low = rows[row][0].count_low[counter];
        row_high = rows[row][0].count_high[counter];
        foreach (rows[row][index]) begin
          if (rows[row][index].count_low[counter] < row_low) begin
            row_low = rows[row][index].count_low[counter];
          end
          if (rows[row][index].count_high[counter] > row_high) begin
            row_high = rows[row][index].count_high[counter];
          end
        end
        low += row_low;
        high += row_high;
      end
      if (low > 64'hFFFF_FFFF) begin
        low = 64'hFFFF_FFFF;
      end
      if (high > 64'hFFFF_FFFF) begin
        high = 64'hFFFF_FFFF;
      end
    endfunction

    function void occupancy_range(output longint segments_low, output longint segments_high,
                                  output longint lines_low, output longint lines_high);
      int value;
      int row_segments_low;
      int row_segments_high;
      int row_lines_low;
      int row_lines_high;
      segments_low = 0;
      segments_high = 0;
      lines_low = 0;
      lines_high = 0;
      for (int row = 0; row < 512; row++) begin
        row_segments_low = 99;
        row_segments_high = -1;
        row_lines_low = 99;
        row_lines_high = -1;
        foreach (rows[row][index]) begin
          value = rows[row][index].used_segments();
          row_segments_low = value < row_segments_low ? value : row_segments_low;
          row_segments_high = value > row_segments_high ? value : row_segments_high;
          value = rows[row][index].valid_lines();
          row_lines_low = value < row_lines_low ? value : row_lines_low;
          row_lines_high = value > row_lines_high ? value : row_lines_high;
        end
        segments_low += row_segments_low;
        segments_high += row_segments_high;
        lines_low += row_lines_low;
        lines_high += row_lines_high;
      end
    endfunction

    function void sticky_range(output bit low, output bit high);
      low = sticky_low;
      high = sticky_high;
      for (int row = 0; row < 512; row++) begin
        bit all_lost;
        bit any_lost;
        all_lost = 1;
        any_lost = 0;
        foreach (rows[row][index]) begin
          all_lost &= rows[row][index].lost_low;
          any_lost |= rows[row][index].lost_high;
        end
        low |= all_lost;
        high |= any_lost;
      end
    endfunction

    // Lines that some state still holds
    function void possible_lines(ref logic [45:0] addresses [$]);
      bit seen [logic [45:0]];
      logic [45:0] address;
      for (int row = 0; row < 512; row++) begin
        foreach (rows[row][index]) begin
          for (int super_tag = 0; super_tag < 4; super_tag++) begin
            for (int line = 0; line < 4; line++) begin
              if (rows[row][index].valid[super_tag][line]) begin
                address = line_address(rows[row][index].tag[super_tag], row, line);
                if (!seen.exists(address)) begin
                  seen[address] = 1;
                  addresses.push_back(address);
                end
              end
            end
          end
        end
      end
    endfunction

    // Whether a line is present in every state (1), in none (0), or open (-1)
    function int line_known(input logic [45:0] address);
      int row;
      int super_tag;
      int present;
      int absent;
      row = address_row(address);
      present = 0;
      absent = 0;
      foreach (rows[row][index]) begin
        super_tag = rows[row][index].find_super_tag(address_tag(address));
        if (super_tag >= 0 && rows[row][index].valid[super_tag][address_line(address)]) begin
          present++;
        end
        else begin
          absent++;
        end
      end
      return absent == 0 ? 1 : (present == 0 ? 0 : -1);
    endfunction

    // Start and size of a line in the first state that holds it
    function bit line_place(input logic [45:0] address, output int start, output int size, output bit dirty);
      int row;
      int super_tag;
      row = address_row(address);
      start = 0;
      size = 0;
      dirty = 0;
      foreach (rows[row][index]) begin
        super_tag = rows[row][index].find_super_tag(address_tag(address));
        if (super_tag >= 0 && rows[row][index].valid[super_tag][address_line(address)]) begin
          start = rows[row][index].start_of(super_tag, address_line(address));
          size = rows[row][index].size[super_tag][address_line(address)];
          dirty = rows[row][index].dirty[super_tag][address_line(address)];
          return 1;
        end
      end
      return 0;
    endfunction

    function bit row_known(input int row);
      return rows[row].size() == 1;
    endfunction

    function int unsigned row_lru(input int row);
      return rows[row][0].lru_set;
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // Line makers
  //--------------------------------------------------------------------------

  class llc_lines;

    // Random word of one class (0 zero, 1 small, 2 byte, 3 repeated byte, 4 halfword,
    // 5 high halfword, 6 two halves, 7 random)
    static function logic [31:0] word_of_class(input int word_class);
      logic [31:0] word;
      word = random_word();
      case (word_class)
        0: return '0;
        1: return {{28{word[3]}}, word[3:0]};
        2: return {{24{word[7]}}, word[7:0]};
        3: return {4{word[7:0]}};
        4: return {{16{word[15]}}, word[15:0]};
        5: return {word[31:16] | 16'h0001, 16'h0000};
        6: return {{8{word[23]}}, word[23:16], {8{word[7]}}, word[7:0]};
        default: return word;
      endcase
    endfunction

    // Random line with a mix of every word class and dictionary matches
    static function logic [511:0] random_line();
      logic [511:0] line;
      logic [31:0] recent [4];
      int style;
      int word_class;
      style = random_below(10);
      for (int entry = 0; entry < 4; entry++) begin
        recent[entry] = random_word();
      end
      for (int word_index = 0; word_index < 16; word_index++) begin
        case (style)
          0: word_class = 0;
          1: word_class = 7;
          2: word_class = random_below(3);
          default: word_class = random_below(9);
        endcase
        if (word_class == 8) begin
          // Repeat a recent word whole or by its high half
          line[32 * word_index +: 32] = recent[random_below(4)];
          if (random_chance(50)) begin
            line[32 * word_index +: 16] = 16'(random_word());
          end
        end
        else begin
          line[32 * word_index +: 32] = word_of_class(word_class);
          if (word_class == 7) begin
            recent[random_below(4)] = line[32 * word_index +: 32];
          end
        end
      end
      return line;
    endfunction

    // Line whose compressed size is exactly the given one (8 means raw)
    static function logic [511:0] line_of_size(input int size);
      logic [511:0] line;
      int budget;
      int word_index;
      int attempt;
      logic [31:0] word;
      if (size <= 1) begin
        return '0;
      end
      if (size > 8) begin
        size = 8;
      end
      for (attempt = 0; attempt < 1000; attempt++) begin
        line = '0;
        if (size >= 8) begin
          budget = 448 + random_below(64);
        end
        else begin
          budget = 64 * (size - 2) + 1 + random_below(64);
        end
        word_index = 0;
        while (budget > 0 && word_index < 16) begin
          if (budget >= 32) begin
            word = random_word();
            if (word[31:24] == 0 || word[31:24] == 8'hFF) begin
              word[31:24] = 8'h5A;
            end
            word[15] = ~word[31];
            line[32 * word_index +: 32] = word;
            budget -= 32;
          end
          else if (budget > 8) begin
            line[32 * word_index +: 32] = {16'h0000, 1'b0, 15'(random_word()) | 15'h0100};
            budget -= 16;
          end
          else if (budget > 4) begin
            line[32 * word_index +: 32] = {24'h000000, 1'b0, 7'(random_word()) | 7'h10};
            budget -= 8;
          end
          else begin
            line[32 * word_index +: 32] = {28'h0000000, 4'(random_word() | 1) & 4'h7};
            budget -= 4;
          end
          word_index++;
        end
        // Spread the words over the line
        for (int swap = 0; swap < 16; swap++) begin
          int other;
          logic [31:0] held;
          other = random_below(16);
          held = line[32 * swap +: 32];
          line[32 * swap +: 32] = line[32 * other +: 32];
          line[32 * other +: 32] = held;
        end
        if (compressed_size(line, 1) == size) begin
          return line;
        end
      end
      return line;
    endfunction

    // Check the format functions against each other
    static function string self_check(input int lines);
      logic [511:0] line;
      logic [511:0] coded;
      int size;
      logic [63:0] data;
      logic [63:0] decoded;
      logic [71:0] stored;
      for (int index = 0; index < lines; index++) begin
        if (index < 8) begin
          line = line_of_size(index + 1);
        end
        else begin
          line = random_line();
        end
        compress_line(line, 1, coded, size);
        if (index < 8 && size != index + 1) begin
          return $sformatf("line maker gave size %0d for %0d", size, index + 1);
        end
        if (decompress_line(coded, size) !== line) begin
          return $sformatf("compressed line %h does not expand back", line);
        end
        if (size < 8 && (coded >> (64 * size)) != 0) begin
          return $sformatf("compressed line %h has bits past its size", line);
        end
        data = {random_word(), random_word()};
        stored = {ecc_check(data), data};
        if (ecc_decode(stored, decoded) != 0) begin
          return "clean segment flagged";
        end
        for (int flip = 0; flip < 72; flip++) begin
          if (ecc_decode(stored ^ (72'b1 << flip), decoded) != 1 || decoded != data) begin
            return $sformatf("single flip %0d not corrected", flip);
          end
        end
        if (ecc_decode(stored ^ (72'b1 << random_below(36)) ^ (72'b1 << (36 + random_below(36))), decoded) != 2) begin
          return "double flip not flagged";
        end
      end
      if (ecc_check('0) != 0) begin
        return "zero segment has a non-zero check byte";
      end
      return "";
    endfunction

  endclass

  function automatic logic [511:0] random_line();
    return llc_lines::random_line();
  endfunction

  function automatic logic [511:0] line_of_size(input int size);
    return llc_lines::line_of_size(size);
  endfunction

  function automatic string self_check(input int lines);
    return llc_lines::self_check(lines);
  endfunction

endpackage
