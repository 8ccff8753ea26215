// LLC bench package

package llc_tb_pkg;

  // macro kinds for error injection
  localparam int KIND_DATA = 0;
  localparam int KIND_CHECK = 1;
  localparam int KIND_TAG = 2;

  // request record
  typedef struct {
    logic [1:0] opcode;
    logic [45:0] address;
    logic [11:0] id;
    logic [511:0] data;
    int gap;
    int mark;
  } request_t;

  // AXI4-Lite access for the bench master
  class axi_access;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
    logic [31:0] read_data;
    logic [1:0] response;
    bit address_done;
    bit data_done;
    bit done;
    bit aborted;
    int waited;
    int seen_valid;

    function new(input bit write_access, input logic [11:0] where, input logic [31:0] value,
                 input logic [3:0] bytes);
      write = write_access;
      address = where;
      data = value;
      strobe = bytes;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      read_data = '0;
      response = '0;
      address_done = 0;
      data_done = 0;
      done = 0;
      aborted = 0;
      waited = 0;
      seen_valid = 0;
    endfunction
  endclass

  // bench random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input longint unsigned seed);
    random_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // Use xorshift64* so that runs repeat whatever the SRAM models draw from $urandom
  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % $unsigned(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // address fields
  function automatic logic [45:0] line_address(input logic [28:0] tag, input int row, input int line);
    return {tag, 9'(row), 2'(line), 6'b0};
  endfunction

  function automatic int address_row(input logic [45:0] address);
    return int'(address[16:8]);
  endfunction

  function automatic int address_line(input logic [45:0] address);
    return int'(address[7:6]);
  endfunction

  function automatic logic [28:0] address_tag(input logic [45:0] address);
    return address[45:17];
  endfunction

  // error injection table
  logic [127:0] flip_masks [int];
  int flip_entries = 0;

  function automatic int flip_key(input int kind, input int bank, input int index, input int address);
    return (kind << 16) | (bank << 13) | (index << 8) | (address & 255);
  endfunction

  function automatic void inject_flip(input int kind, input int bank, input int index, input int address,
                                      input logic [127:0] mask);
    int key;
    key = flip_key(kind, bank, index, address);
    if (flip_masks.exists(key)) begin
      flip_masks[key] ^= mask;
    end
    else begin
      flip_masks[key] = mask;
    end
    flip_entries = flip_masks.num();
  endfunction

  function automatic void clear_flips();
    flip_masks.delete();
    flip_entries = 0;
  endfunction

  function automatic logic [127:0] flip_lookup(input int kind, input int bank, input int index, input int address);
    int key;
    if (flip_entries == 0) begin
      return '0;
    end
    key = flip_key(kind, bank, index, address);
    if (flip_masks.exists(key)) begin
      return flip_masks[key];
    end
    return '0;
  endfunction

  // Flip mask of one row segment with its check byte in bits 71:64
  function automatic logic [71:0] segment_flips(input int row, input int segment);
    logic [127:0] data_mask;
    logic [127:0] check_mask;
    int bank;
    int address;
    if (flip_entries == 0) begin
      return '0;
    end
    bank = row & 1;
    address = row >> 1;
    data_mask = flip_lookup(KIND_DATA, bank, segment / 2, address);
    check_mask = flip_lookup(KIND_CHECK, bank, segment / 16, address);
    return {check_mask[8 * (segment % 16) +: 8], data_mask[64 * (segment % 2) +: 64]};
  endfunction

  class macro_paths;

    static function bit is_digit(input byte character);
      return character >= "0" && character <= "9";
    endfunction

    // Match bank<b>_data<k>, bank<b>_check<c> or bank<b>_tag<k> anywhere in the path
    static function bit parse_macro_path(input string path, output int kind, output int bank, output int index);
      int length;
      int position;
      int cursor;
      int value;
      bit found;
      length = path.len();
      found = 0;
      kind = 0;
      bank = 0;
      index = 0;
      for (position = 0; position + 6 < length; position++) begin
        if (path.getc(position) == "b" && path.substr(position, position + 3) == "bank"
            && is_digit(path.getc(position + 4)) && path.getc(position + 5) == "_") begin
          int this_kind;
          cursor = position + 6;
          this_kind = -1;
          if (cursor + 3 < length && path.substr(cursor, cursor + 3) == "data") begin
            this_kind = KIND_DATA;
            cursor += 4;
          end
          else if (cursor + 4 < length && path.substr(cursor, cursor + 4) == "check") begin
            this_kind = KIND_CHECK;
            cursor += 5;
          end
          else if (cursor + 2 < length && path.substr(cursor, cursor + 2) == "tag") begin
            this_kind = KIND_TAG;
            cursor += 3;
          end
          if (this_kind >= 0 && cursor < length && is_digit(path.getc(cursor))) begin
            value = 0;
            while (cursor < length && is_digit(path.getc(cursor))) begin
              value = value * 10 + int'(path.getc(cursor) - "0");
              cursor++;
            end
            kind = this_kind;
            bank = int'(path.getc(position + 4) - "0");
            index = value;
            found = 1;
          end
        end
      end
      return found;
    endfunction

  endclass

  // XOR mask for one SRAM read, zero when nothing is injected
  function automatic logic [127:0] sram_read_flip(input string instance_path, input int address);
    int kind;
    int bank;
    int index;
    if (flip_entries == 0) begin
      return '0;
    end
    if (!macro_paths::parse_macro_path(instance_path, kind, bank, index)) begin
      return '0;
    end
    return flip_lookup(kind, bank, index, address);
  endfunction

endpackage
