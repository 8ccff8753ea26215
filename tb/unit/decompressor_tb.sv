// Decompressor unit bench

module decompressor_tb;
  import llc_pkg::*;

  localparam int SIDE_BITS = 5;
  localparam int STAGES = 3;
  localparam int ROUND_TRIPS = 4000;
  localparam int DIRECT_LINES = 3000;

  logic clk;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic direct = 1'b0;

  // compressor side
  logic line_valid = 1'b0;
  logic [511:0] line = '0;
  logic compress_en = 1'b1;
  logic [SIDE_BITS-1:0] line_side = '0;
  logic coded_valid;
  logic [511:0] coded;
  logic [3:0] coded_size;
  logic [SIDE_BITS-1:0] coded_side;

  // decompressor side
  logic [511:0] garbage = '0;
  logic direct_valid = 1'b0;
  logic [511:0] direct_coded = '0;
  logic [3:0] direct_size = 4'd1;
  logic [SIDE_BITS-1:0] direct_side = '0;
  logic in_valid;
  logic [511:0] in_coded;
  logic [3:0] in_size;
  logic [SIDE_BITS-1:0] in_side;
  logic out_valid;
  logic [511:0] out_line;
  logic [SIDE_BITS-1:0] out_side;

  // expected pipeline contents, compressor then decompressor
  logic compressor_valid [STAGES];
  logic [511:0] compressor_line [STAGES];
  logic [SIDE_BITS-1:0] compressor_side [STAGES];
  string compressor_name [STAGES];
  logic expected_valid [STAGES];
  logic [511:0] expected_line [STAGES];
  logic [SIDE_BITS-1:0] expected_side [STAGES];
  string expected_name [STAGES];

  int advance_percent = 100;
  int errors = 0;
  int checks = 0;
  int garbage_lines = 0;

  compressor #(.WORDS_PER_CYCLE(16), .SIDE_BITS(SIDE_BITS)) u_compressor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(line_valid),
    .in_line(line),
    .in_compress_en(compress_en),
    .in_side(line_side),
    .out_valid(coded_valid),
    .out_coded(coded),
    .out_size(coded_size),
    .out_side(coded_side)
  );

  decompressor #(.WORDS_PER_CYCLE(16), .SIDE_BITS(SIDE_BITS)) u_decompressor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_coded(in_coded),
    .in_size(in_size),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_line(out_line),
    .out_side(out_side)
  );

  // Fill the segments beyond the size with garbage on the way
  always_comb begin
    if (direct) begin
      in_valid = direct_valid;
      in_coded = direct_coded;
      in_size = direct_size;
      in_side = direct_side;
    end
    else begin
      in_valid = coded_valid;
      in_coded = coded;
      for (int s = 1; s < 8; s++) begin
        if (s >= int'(coded_size)) begin
          in_coded[64*s +: 64] = garbage[64*s +: 64];
        end
      end
      in_size = coded_size;
      in_side = coded_side;
    end
  end

  // Run the clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Give the payload length in bits of each code
  function automatic int payload_bits(input logic [3:0] code);
    case (code)
      4'd1: return 4;
      4'd2: return 8;
      4'd3: return 16;
      4'd4: return 16;
      4'd5: return 16;
      4'd6: return 8;
      4'd7: return 4;
      4'd8: return 20;
      4'd9: return 32;
      default: return 0;
    endcase
  endfunction

  // Decompress a line by reading payloads bit by bit
  function automatic logic [511:0] reference_decompress(input logic [511:0] coded_line, input logic [3:0] size);
    logic [31:0] dictionary [$];
    logic [511:0] result;
    logic [31:0] payload;
    logic [31:0] word;
    logic [3:0] code;
    int position;
    if (size == 4'd8) begin
      return coded_line;
    end
    position = 64;
    for (int i = 0; i < 16; i++) begin
      code = coded_line[4*i +: 4];
      payload = '0;
      for (int b = 0; b < payload_bits(code); b++) begin
        payload[b] = (position < 64 * int'(size)) ? coded_line[position] : 1'b0;
        position++;
      end
      case (code)
        4'd1: word = 32'(signed'(payload[3:0]));
        4'd2: word = 32'(signed'(payload[7:0]));
        4'd3: word = 32'(signed'(payload[15:0]));
        4'd4: word = {payload[15:0], 16'd0};
        4'd5: word = {16'(signed'(payload[15:8])), 16'(signed'(payload[7:0]))};
        4'd6: word = {4{payload[7:0]}};
        4'd7: word = dictionary[payload[1:0]];
        4'd8: word = {dictionary[payload[1:0]][31:16], payload[19:4]};
        4'd9: word = payload;
        default: word = '0;
      endcase
      if (code == 4'd9 && dictionary.size() < 4) begin
        dictionary.push_back(payload);
      end
      result[32*i +: 32] = word;
    end
    return result;
  endfunction

  // Build a coded line from random codes and payloads
  // Dictionary codes come only after four raw words, as the encoder writes them. Codes 10 to 15 are
  // mixed in, and the bits of dictionary indexes that the encoder leaves zero are random here.
  function automatic void random_coded(output logic [511:0] coded_line, output logic [3:0] size);
    logic [3:0] code;
    int raw_words;
    int position;
    int bits;
    coded_line = '0;
    raw_words = 0;
    position = 64;
    for (int i = 0; i < 16; i++) begin
      do begin
        code = 4'($urandom_range(15));
      end while ((code == 4'd7 || code == 4'd8) && raw_words < 4);
      bits = payload_bits(code);
      if (position + bits > 7 * 64) begin
        code = 4'(10 + $urandom_range(5));
        bits = 0;
      end
      raw_words += int'(code == 4'd9);
      coded_line[4*i +: 4] = code;
      for (int b = 0; b < bits; b++) begin
        coded_line[position] = 1'($urandom());
        position++;
      end
    end
    size = 4'((position + 63) / 64);
  endfunction

  // Tell whether a value fits a signed field of the given width
  function automatic bit fits_signed(input logic [31:0] value, input int width);
    int signed number;
    number = signed'(value);
    return number >= -(1 <<< (width - 1)) && number < (1 <<< (width - 1));
  endfunction

  // Draw a word that no fixed pattern covers
  function automatic logic [31:0] uncovered_word();
    logic [31:0] x;
    do begin
      x = $urandom();
    end while (fits_signed(x, 16) || x[15:0] == 16'd0 || (x[31:24] == x[7:0] && x[23:16] == x[7:0] && x[15:8] == x[7:0]) || (fits_signed(32'(signed'(x[15:0])), 8) && fits_signed(32'(signed'(x[31:16])), 8)));
    return x;
  endfunction

  // Draw one word of the given kind
  function automatic logic [31:0] kind_word(input int kind, input logic [31:0] pool [4]);
    logic [7:0] byte_value;
    case (kind)
      0: return 32'd0;
      1: return 32'(signed'(4'($urandom())));
      2: return 32'(signed'(8'($urandom())));
      3: begin
        byte_value = 8'($urandom());
        return {4{byte_value}};
      end
      4: return 32'(signed'(16'($urandom())));
      5: return {16'($urandom()), 16'd0};
      6: return {16'(signed'(8'($urandom()))), 16'(signed'(8'($urandom())))};
      7: return pool[$urandom_range(3)];
      8: return {pool[$urandom_range(3)][31:16], 16'($urandom())};
      default: return $urandom();
    endcase
  endfunction

  // Draw a line from a few kinds, so that sizes spread over the whole range
  function automatic logic [511:0] random_line();
    logic [511:0] result;
    logic [31:0] pool [4];
    int kinds [3];
    for (int k = 0; k < 4; k++) begin
      pool[k] = uncovered_word();
    end
    for (int k = 0; k < 3; k++) begin
      kinds[k] = $urandom_range(9);
    end
    for (int i = 0; i < 16; i++) begin
      result[32*i +: 32] = kind_word(kinds[$urandom_range(2)], pool);
    end
    return result;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Compare the outputs with the last expected stage
  function automatic void check_outputs();
    checks++;
    if (out_valid !== expected_valid[STAGES-1]) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expected_valid[STAGES-1]));
    end
    if (expected_valid[STAGES-1] === 1'b1) begin
      if (out_side !== expected_side[STAGES-1]) begin
        fail($sformatf("%s: out_side %h, expected %h", expected_name[STAGES-1], out_side, expected_side[STAGES-1]));
      end
      if (out_line !== expected_line[STAGES-1]) begin
        fail($sformatf("%s: line %h, expected %h", expected_name[STAGES-1], out_line, expected_line[STAGES-1]));
      end
    end
  endfunction

  // Run one clock: check, drive, and follow both units at the edge
  // While advance is low the inputs carry garbage, which the units must not take.
  task automatic cycle(input logic valid, input logic [511:0] new_line, input logic enable, input logic [511:0] new_coded, input logic [3:0] new_size, input string name, output logic taken);
    @(negedge clk);
    check_outputs();
    advance = ($urandom_range(99) < advance_percent);
    garbage = {16{$urandom()}};
    line_side = SIDE_BITS'($urandom());
    direct_side = SIDE_BITS'($urandom());
    if (advance) begin
      line_valid = valid && !direct;
      line = new_line;
      compress_en = enable;
      direct_valid = valid && direct;
      direct_coded = new_coded;
      direct_size = new_size;
    end
    else begin
      line_valid = 1'($urandom());
      line = {16{$urandom()}};
      compress_en = 1'($urandom());
      direct_valid = 1'($urandom());
      direct_coded = {16{$urandom()}};
      direct_size = 4'($urandom());
    end
    @(posedge clk);
    taken = advance && !reset;
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        compressor_valid[s] = 1'b0;
        expected_valid[s] = 1'b0;
      end
    end
    if (advance) begin
      for (int s = STAGES - 1; s > 0; s--) begin
        expected_valid[s] = reset ? 1'b0 : expected_valid[s-1];
        expected_line[s] = expected_line[s-1];
        expected_side[s] = expected_side[s-1];
        expected_name[s] = expected_name[s-1];
      end
      if (direct) begin
        expected_valid[0] = reset ? 1'b0 : direct_valid;
        expected_line[0] = reference_decompress(new_coded, new_size);
        expected_side[0] = direct_side;
        expected_name[0] = name;
      end
      else begin
        expected_valid[0] = reset ? 1'b0 : compressor_valid[STAGES-1];
        expected_line[0] = compressor_line[STAGES-1];
        expected_side[0] = compressor_side[STAGES-1];
        expected_name[0] = compressor_name[STAGES-1];
        garbage_lines += int'(compressor_valid[STAGES-1] && coded_size < 4'd7);
      end
      for (int s = STAGES - 1; s > 0; s--) begin
        compressor_valid[s] = reset ? 1'b0 : compressor_valid[s-1];
        compressor_line[s] = compressor_line[s-1];
        compressor_side[s] = compressor_side[s-1];
        compressor_name[s] = compressor_name[s-1];
      end
      compressor_valid[0] = reset ? 1'b0 : line_valid;
      compressor_line[0] = new_line;
      compressor_side[0] = line_side;
      compressor_name[0] = name;
    end
  endtask

  // Send one line through both units, waiting for an advance
  task automatic send_line(input logic [511:0] new_line, input logic enable, input string name);
    logic taken;
    do begin
      cycle(1'b1, new_line, enable, '0, 4'd1, name, taken);
    end while (!taken);
  endtask

  // Send one coded line straight to the decompressor
  task automatic send_coded(input logic [511:0] new_coded, input logic [3:0] new_size, input string name);
    logic taken;
    do begin
      cycle(1'b1, '0, 1'b1, new_coded, new_size, name, taken);
    end while (!taken);
  endtask

  // Let both pipelines empty
  task automatic drain();
    logic taken;
    for (int count = 0; count < 3 * STAGES; count++) begin
      do begin
        cycle(1'b0, '0, 1'b1, '0, 4'd1, "bubble", taken);
      end while (!taken);
    end
  endtask

  initial begin
    logic [511:0] coded_line;
    logic [3:0] size;
    logic taken;

    $display("decompressor_tb: start");
    for (int s = 0; s < STAGES; s++) begin
      compressor_valid[s] = 1'b0;
      expected_valid[s] = 1'b0;
    end
    repeat (3) begin
      cycle(1'b0, '0, 1'b1, '0, 4'd1, "reset", taken);
    end
    @(negedge clk);
    reset = 1'b0;
    drain();

    // Round trips through the compressor, with garbage beyond each size
    $display("decompressor_tb: directed round trips");
    send_line('0, 1'b1, "all zero");
    send_line({16{32'h8000_0001}}, 1'b1, "all raw");
    send_line(random_line(), 1'b0, "compression off");
    drain();
    $display("decompressor_tb: random round trips");
    advance_percent = 70;
    for (int count = 0; count < ROUND_TRIPS; count++) begin
      if ($urandom_range(9) == 0) begin
        cycle(1'b0, random_line(), 1'b1, '0, 4'd1, "bubble", taken);
      end
      send_line(random_line(), $urandom_range(19) != 0, $sformatf("round trip %0d", count));
      if (count % 1000 == 999) begin
        $display("decompressor_tb: %0d round trips", count + 1);
      end
    end
    drain();

    // Coded lines straight in, with codes 10 to 15 and garbage beyond each size
    $display("decompressor_tb: codes 10 to 15");
    direct = 1'b1;
    advance_percent = 100;
    coded_line = {{7{64'hDEAD_BEEF_0BAD_F00D}}, 64'hFEDC_BAFE_DCBA_FEDC};
    send_coded(coded_line, 4'd1, "codes 10 to 15 alone");
    coded_line = '0;
    for (int i = 0; i < 16; i++) begin
      coded_line[4*i +: 4] = (i % 2 == 0) ? 4'(10 + (i / 2) % 6) : 4'd1;
    end
    coded_line[64 +: 32] = 32'h7654_3210;
    coded_line[96 +: 32] = {32{1'b1}};
    send_coded(coded_line, 4'd2, "codes 10 to 15 between payloads");
    drain();
    $display("decompressor_tb: random coded lines");
    advance_percent = 70;
    for (int count = 0; count < DIRECT_LINES; count++) begin
      random_coded(coded_line, size);
      for (int s = int'(size); s < 8; s++) begin
        coded_line[64*s +: 64] = {$urandom(), $urandom()};
      end
      send_coded(coded_line, size, $sformatf("coded line %0d", count));
      if ($urandom_range(9) == 0) begin
        send_coded({16{$urandom()}}, 4'd8, $sformatf("raw line %0d", count));
      end
    end
    drain();

    // Reset clears valid even while advance is low
    $display("decompressor_tb: reset while held");
    advance_percent = 100;
    random_coded(coded_line, size);
    send_coded(coded_line, size, "before reset");
    send_coded(coded_line, size, "before reset");
    @(negedge clk);
    check_outputs();
    advance = 1'b0;
    reset = 1'b1;
    @(posedge clk);
    for (int s = 0; s < STAGES; s++) begin
      compressor_valid[s] = 1'b0;
      expected_valid[s] = 1'b0;
    end
    @(negedge clk);
    reset = 1'b0;
    if (out_valid !== 1'b0) begin
      fail("reset did not clear out_valid while advance was low");
    end
    drain();
    send_coded(coded_line, size, "after reset");
    drain();

    if (garbage_lines < ROUND_TRIPS / 2) begin
      fail($sformatf("only %0d round trips carried garbage", garbage_lines));
    end
    $display("decompressor_tb: %0d round trips carried garbage beyond their size", garbage_lines);
    $display("decompressor_tb: %0d cycles checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end
    else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
