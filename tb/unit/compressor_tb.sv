// Compressor unit bench

module compressor_tb;
  import llc_pkg::*;
  import unit_tb_pkg::*;

  localparam int SIDE_BITS = 5;
  localparam int STAGES = 3;
  localparam int RANDOM_LINES = 4000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_line = '0;
  logic in_compress_en = 1'b1;
  logic [SIDE_BITS-1:0] in_side = '0;

  logic out_valid;
  logic [511:0] out_coded;
  logic [3:0] out_size;
  logic [SIDE_BITS-1:0] out_side;

  // expected pipeline contents
  typedef struct {
    logic [511:0] coded;
    logic [3:0] size;
    logic [SIDE_BITS-1:0] side;
  } coded_entry;

  stage_model #(coded_entry, STAGES) expected = new();

  int advance_percent = 100;
  int size_seen [9];
  int code_seen [16];

  compressor #(.WORDS_PER_CYCLE(16), .SIDE_BITS(SIDE_BITS)) u_compressor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_line(in_line),
    .in_compress_en(in_compress_en),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_coded(out_coded),
    .out_size(out_size),
    .out_side(out_side)
  );

  initial watchdog(20ms);

  always #5 clk = ~clk;

  // Compress a line by appending codes and payloads bit by bit
  function automatic void reference_compress(input logic [511:0] line, input logic enable, output logic [511:0] coded, output logic [3:0] size);
    logic [31:0] dictionary [$];
    logic [31:0] x;
    logic [31:0] payload;
    logic [3:0] code;
    int bits;
    int position;
    int found;
    coded = '0;
    position = 64;
    for (int i = 0; i < 16; i++) begin
      x = line[32*i +: 32];
      code = fixed_class(x, payload, bits);
      if (code == 4'd9 && dictionary.size() < 4) begin
        dictionary.push_back(x);
        payload = x;
        bits = 32;
      end
      else if (code == 4'd9) begin
        found = -1;
        for (int k = 0; k < 4 && found < 0; k++) begin
          if (dictionary[k] == x) begin
            found = k;
          end
        end
        if (found >= 0) begin
          code = 4'd7;
          payload = 32'(found);
          bits = 4;
        end
        else begin
          for (int k = 0; k < 4 && found < 0; k++) begin
            if (dictionary[k][31:16] == x[31:16]) begin
              found = k;
            end
          end
          if (found >= 0) begin
            code = 4'd8;
            payload = 32'({x[15:0], 4'(found)});
            bits = 20;
          end
          else begin
            payload = x;
            bits = 32;
          end
        end
      end
      coded[4*i +: 4] = code;
      for (int b = 0; b < bits; b++) begin
        if (position < 512) begin
          coded[position] = payload[b];
        end
        position++;
      end
    end
    if (!enable || position > 7 * 64) begin
      coded = line;
      size = 4'd8;
    end
    else begin
      size = 4'((position + 63) / 64);
    end
  endfunction

  // Draw uncovered words with distinct high halves
  function automatic void distinct_words(input int count, output logic [31:0] words [16]);
    bit clash;
    for (int i = 0; i < count; i++) begin
      do begin
        words[i] = uncovered_word();
        clash = 1'b0;
        for (int k = 0; k < i; k++) begin
          clash |= words[k][31:16] == words[i][31:16];
        end
      end while (clash);
    end
  endfunction

  // Compare the outputs with the last expected stage
  function automatic void check_outputs();
    coded_entry entry;
    entry = expected.last_payload();
    if (expected.judge_valid(out_valid)) begin
      if (out_side !== entry.side) begin
        fail($sformatf("%s: out_side %h, expected %h", expected.last_name(), out_side, entry.side));
      end
      if (out_size !== entry.size || out_coded !== entry.coded) begin
        fail($sformatf("%s: size %0d coded %h, expected size %0d coded %h", expected.last_name(), out_size, out_coded, entry.size, entry.coded));
      end
      size_seen[out_size]++;
      for (int i = 0; i < 16 && out_size != 4'd8; i++) begin
        code_seen[out_coded[4*i +: 4]]++;
      end
    end
  endfunction

  // Run one clock: check, drive, and follow the DUT at the edge
  // While advance is low the inputs carry garbage, which the unit must not take.
  task automatic cycle(input logic valid, input logic [511:0] line, input logic enable, input string name, output logic taken);
    coded_entry entry;
    @(negedge clk);
    check_outputs();
    advance = draw_advance(advance_percent);
    in_side = SIDE_BITS'($urandom());
    if (advance) begin
      in_valid = valid;
      in_line = line;
      in_compress_en = enable;
    end
    else begin
      in_valid = 1'($urandom());
      in_line = {16{$urandom()}};
      in_compress_en = 1'($urandom());
    end
    @(posedge clk);
    taken = advance && !reset;
    if (reset) begin
      expected.clear();
    end
    if (advance) begin
      reference_compress(line, enable, entry.coded, entry.size);
      entry.side = in_side;
      expected.advance(reset, valid, entry, name);
    end
  endtask

  // Send one line, waiting for an advance
  task automatic send(input logic [511:0] line, input logic enable, input string name);
    logic taken;
    do begin
      cycle(1'b1, line, enable, name, taken);
    end while (!taken);
  endtask

  // Send a line and make sure the reference gives the size the test was built for
  task automatic send_sized(input logic [511:0] line, input logic enable, input logic [3:0] size, input string name);
    logic [511:0] coded;
    logic [3:0] reference_size;
    reference_compress(line, enable, coded, reference_size);
    if (reference_size != size) begin
      fail($sformatf("%s: reference size %0d, built for %0d", name, reference_size, size));
    end
    send(line, enable, name);
  endtask

  // Let the pipeline empty
  task automatic drain();
    logic taken;
    for (int count = 0; count < 2 * STAGES; count++) begin
      do begin
        cycle(1'b0, '0, 1'b1, "bubble", taken);
      end while (!taken);
    end
  endtask

  // Put a list of words into a line
  function automatic logic [511:0] pack_words(input logic [31:0] words [16]);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = words[i];
    end
    return line;
  endfunction

  initial begin
    logic [31:0] words [16];
    logic [31:0] pool [16];
    logic [511:0] line;
    logic taken;
    int missing;

    $display("compressor_tb: start");
    repeat (3) begin
      cycle(1'b0, '0, 1'b1, "reset", taken);
    end
    @(negedge clk);
    reset = 1'b0;
    drain();

    // Fixed patterns at their edges
    $display("compressor_tb: pattern edges");
    words = '{32'h0000_0000, 32'h0000_0007, 32'hFFFF_FFF8, 32'h0000_0008, 32'hFFFF_FFF7, 32'h0000_007F, 32'hFFFF_FF80, 32'h8080_8080, 32'h0000_0080, 32'hFFFF_7FFF, 32'h0001_0000, 32'h8000_0000, 32'h0012_FF80, 32'hFF80_007F, 32'hFFFF_FFFF, 32'h7F7F_7F7F};
    send(pack_words(words), 1'b1, "pattern edges");
    words = '{32'h0000_8000, 32'h0080_0000, 32'h0100_0080, 32'h00FF_00FF, 32'hFF00_FF00, 32'h0101_0101, 32'hFEFE_FEFE, 32'h0000_7FFF, 32'hFFFF_8000, 32'h0080_0080, 32'hFF7F_FF7F, 32'h0010_0000, 32'h1234_0000, 32'h0007_FFF9, 32'h007F_0000, 32'hFFF8_0000};
    send(pack_words(words), 1'b1, "pattern near misses");

    // Directed line shapes
    $display("compressor_tb: directed lines");
    send_sized('0, 1'b1, 4'd1, "all zero");
    distinct_words(16, words);
    send_sized(pack_words(words), 1'b1, 4'd8, "all raw");
    distinct_words(12, pool);
    for (int i = 0; i < 16; i++) begin
      words[i] = (i < 4) ? 32'd0 : pool[i-4];
    end
    send_sized(pack_words(words), 1'b1, 4'd7, "exactly seven segments");
    words[0] = 32'd3;
    send_sized(pack_words(words), 1'b1, 4'd8, "eight segments needed");
    for (int i = 0; i < 16; i++) begin
      words[i] = (i < 8) ? 32'd0 : pool[i-8];
    end
    words[0] = 32'h0000_1234;
    send_sized(pack_words(words), 1'b1, 4'd6, "six segments");
    distinct_words(4, pool);
    for (int i = 0; i < 16; i++) begin
      words[i] = pool[i % 4];
    end
    send(pack_words(words), 1'b1, "dictionary full then matches");
    for (int i = 4; i < 16; i++) begin
      words[i] = {pool[15 - i > 3 ? 3 : 15 - i][31:16], 16'(i * 4099)};
    end
    send(pack_words(words), 1'b1, "high-half matches");

    // Lowest entry wins, and a full match beats an earlier high-half match
    distinct_words(4, pool);
    words = '{default: 32'd0};
    words[0] = pool[0];
    words[1] = {pool[0][31:16], pool[1][15:0]};
    words[2] = pool[2];
    words[3] = {pool[0][31:16], pool[3][15:0]};
    words[5] = words[3];
    words[6] = {pool[0][31:16], 16'h5A5A};
    words[7] = pool[2];
    words[9] = words[1];
    words[10] = words[0];
    words[12] = {pool[2][31:16], 16'hA5A5};
    words[15] = pool[1];
    send(pack_words(words), 1'b1, "lowest entry first");

    // Repeated words among the first four uncovered ones
    words = '{default: 32'd0};
    words[1] = pool[0];
    words[2] = pool[0];
    words[4] = pool[1];
    words[6] = pool[0];
    words[8] = pool[0];
    words[9] = pool[1];
    words[13] = pool[2];
    words[14] = {pool[1][31:16], 16'h0001};
    send(pack_words(words), 1'b1, "repeated dictionary entries");

    // Fixed patterns go before the dictionary
    words = '{default: 32'd0};
    words[0] = pool[0];
    words[1] = pool[1];
    words[2] = pool[2];
    words[3] = pool[3];
    words[4] = {pool[0][31:16], 16'd0};
    words[5] = {pool[1][31:16], 16'h0001};
    words[6] = 32'(signed'(pool[2][15:0]));
    send(pack_words(words), 1'b1, "patterns before the dictionary");

    // Compression turned off
    send_sized('0, 1'b0, 4'd8, "disabled zero line");
    send(mixed_line(), 1'b0, "disabled random line");
    drain();

    // Random lines with stalls, bubbles and garbage while held
    $display("compressor_tb: random lines");
    advance_percent = 70;
    for (int count = 0; count < RANDOM_LINES; count++) begin
      line = mixed_line();
      if ($urandom_range(9) == 0) begin
        cycle(1'b0, line, 1'b1, "bubble", taken);
      end
      send(line, $urandom_range(19) != 0, $sformatf("random line %0d", count));
      if (count % 1000 == 999) begin
        $display("compressor_tb: %0d random lines", count + 1);
      end
    end
    drain();

    // Reset clears valid even while advance is low
    $display("compressor_tb: reset while held");
    advance_percent = 100;
    send(mixed_line(), 1'b1, "before reset");
    send(mixed_line(), 1'b1, "before reset");
    @(negedge clk);
    check_outputs();
    reset_while_held(clk, reset, advance, out_valid);
    expected.clear();
    drain();
    send(mixed_line(), 1'b1, "after reset");
    drain();

    // Make sure the random lines reached every size and code
    missing = 0;
    for (int size = 1; size <= 8; size++) begin
      if (size_seen[size] == 0) begin
        fail($sformatf("size %0d never produced", size));
        missing++;
      end
    end
    for (int code = 0; code < 10; code++) begin
      if (code_seen[code] == 0) begin
        fail($sformatf("code %0d never produced", code));
        missing++;
      end
    end
    $display("compressor_tb: sizes 1..8 seen %0d %0d %0d %0d %0d %0d %0d %0d times", size_seen[1], size_seen[2], size_seen[3], size_seen[4], size_seen[5], size_seen[6], size_seen[7], size_seen[8]);

    finish_unit("compressor_tb", "cycles");
  end

endmodule
