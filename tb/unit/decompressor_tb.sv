// Decompressor unit bench

module decompressor_tb;
  import llc_pkg::*;
  import unit_tb_pkg::*;

  localparam int SIDE_BITS = 5;
  localparam int STAGES = 3;
  localparam int ROUND_TRIPS = 4000;
  localparam int DIRECT_LINES = 3000;

  logic clk = 1'b0;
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
  typedef struct {
    logic [511:0] line;
    logic [SIDE_BITS-1:0] side;
  } line_entry;

  stage_model #(line_entry, STAGES) compressor_model = new();
  stage_model #(line_entry, STAGES) expected = new();

  int advance_percent = 100;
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

  initial watchdog(20ms);

  always #5 clk = ~clk;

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

  // Compare the outputs with the last expected stage
  function automatic void check_outputs();
    line_entry entry;
    entry = expected.last_payload();
    if (expected.judge_valid(out_valid)) begin
      if (out_side !== entry.side) begin
        fail($sformatf("%s: out_side %h, expected %h", expected.last_name(), out_side, entry.side));
      end
      if (out_line !== entry.line) begin
        fail($sformatf("%s: line %h, expected %h", expected.last_name(), out_line, entry.line));
      end
    end
  endfunction

  // Run one clock: check, drive, and follow both units at the edge
  // While advance is low the inputs carry garbage, which the units must not take.
  task automatic cycle(input logic valid, input logic [511:0] new_line, input logic enable, input logic [511:0] new_coded, input logic [3:0] new_size, input string name, output logic taken);
    line_entry entry;
    @(negedge clk);
    check_outputs();
    advance = draw_advance(advance_percent);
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
      compressor_model.clear();
      expected.clear();
    end
    if (advance) begin
      if (direct) begin
        entry.line = reference_decompress(new_coded, new_size);
        entry.side = direct_side;
        expected.advance(reset, direct_valid, entry, name);
      end
      else begin
        garbage_lines += int'(compressor_model.last_valid() && coded_size < 4'd7);
        expected.advance(reset, compressor_model.last_valid(), compressor_model.last_payload(),
                         compressor_model.last_name());
      end
      entry.line = new_line;
      entry.side = line_side;
      compressor_model.advance(reset, line_valid, entry, name);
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
    send_line(mixed_line(), 1'b0, "compression off");
    drain();
    $display("decompressor_tb: random round trips");
    advance_percent = 70;
    for (int count = 0; count < ROUND_TRIPS; count++) begin
      if ($urandom_range(9) == 0) begin
        cycle(1'b0, mixed_line(), 1'b1, '0, 4'd1, "bubble", taken);
      end
      send_line(mixed_line(), $urandom_range(19) != 0, $sformatf("round trip %0d", count));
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
    reset_while_held(clk, reset, advance, out_valid);
    compressor_model.clear();
    expected.clear();
    drain();
    send_coded(coded_line, size, "after reset");
    drain();

    if (garbage_lines < ROUND_TRIPS / 2) begin
      fail($sformatf("only %0d round trips carried garbage", garbage_lines));
    end
    $display("decompressor_tb: %0d round trips carried garbage beyond their size", garbage_lines);
    finish_unit("decompressor_tb", "cycles");
  end

endmodule
