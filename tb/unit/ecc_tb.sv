// ECC unit bench

module ecc_tb;
  import unit_tb_pkg::*;

  localparam int SIDE_BITS = 6;
  localparam int SEGMENTS = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] encoder_data = '0;
  logic [575:0] decoder_segments = '0;
  logic [3:0] decoder_size = 4'd8;
  logic [SIDE_BITS-1:0] in_side = '0;

  logic encoder_valid;
  logic [575:0] encoder_segments;
  logic [SIDE_BITS-1:0] encoder_side;
  logic decoder_valid;
  logic [511:0] decoder_data;
  logic [3:0] decoder_corrected;
  logic decoder_uncorrectable;
  logic [3:0] decoder_out_size;
  logic [SIDE_BITS-1:0] decoder_side;
  logic any_valid;

  assign any_valid = encoder_valid | decoder_valid;


  ecc_encoder #(.SIDE_BITS(SIDE_BITS)) u_encoder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_data(encoder_data),
    .in_side(in_side),
    .out_valid(encoder_valid),
    .out_segments(encoder_segments),
    .out_side(encoder_side)
  );

  ecc_decoder #(.SIDE_BITS(SIDE_BITS)) u_decoder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_segments(decoder_segments),
    .in_size(decoder_size),
    .in_side(in_side),
    .out_valid(decoder_valid),
    .out_data(decoder_data),
    .out_corrected(decoder_corrected),
    .out_uncorrectable(decoder_uncorrectable),
    .out_size(decoder_out_size),
    .out_side(decoder_side)
  );

  always #5 clk = ~clk;

  initial watchdog(50ms);

  // Reference check byte, written from the code's definition
  function automatic logic [7:0] reference_check(input logic [63:0] data);
    logic [7:0] check;
    int data_index;
    check = '0;
    data_index = 0;
    for (int position = 1; position <= 71; position++) begin
      if ($countones(position) == 1) begin
        continue;
      end
      for (int j = 0; j < 7; j++) begin
        if ((position >> j) % 2 == 1) begin
          check[j] = check[j] ^ data[data_index];
        end
      end
      data_index++;
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [71:0] reference_segment(input logic [63:0] data);
    return {reference_check(data), data};
  endfunction

  function automatic logic [575:0] reference_line(input logic [511:0] line);
    logic [575:0] segments;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segments[72*segment +: 72] = reference_segment(line[64*segment +: 64]);
    end
    return segments;
  endfunction

  // Reference decode of one segment by the outcome table
  // The data bit that the syndrome names is inverted whatever the parity. With even parity the
  // segment is uncorrectable, and its data is not used.
  function automatic void reference_decode(input logic [71:0] segment, output logic [63:0] data, output logic single, output logic double);
    logic [7:0] check;
    logic [6:0] syndrome;
    logic parity;
    check = reference_check(segment[63:0]);
    syndrome = check[6:0] ^ segment[70:64];
    parity = ^segment;
    data = segment[63:0];
    single = 1'b0;
    double = 1'b0;
    if (syndrome <= 71 && $countones(syndrome) > 1) begin
      data[int'(syndrome) - 1 - $clog2(int'(syndrome) + 1)] ^= 1'b1;
    end
    if (parity == 1'b0 && syndrome != 0) begin
      double = 1'b1;
    end
    else if (parity == 1'b1 && syndrome > 71) begin
      double = 1'b1;
    end
    else if (parity == 1'b1) begin
      single = 1'b1;
    end
  endfunction

  function automatic void reference_decode_line(input logic [575:0] segments, input logic [3:0] size, output logic [511:0] line, output logic [3:0] corrected, output logic uncorrectable);
    logic [63:0] data;
    logic single;
    logic double;
    corrected = '0;
    uncorrectable = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      reference_decode(segments[72*segment +: 72], data, single, double);
      line[64*segment +: 64] = data;
      if (segment < size) begin
        corrected += 4'(single);
        uncorrectable |= double;
      end
    end
  endfunction

  // Apply one vector to both units and check them after the edge
  // The decoder is checked against the reference decode and, where the test knows them, against the
  // injected outcome (known = 1), with the data of the segments in known_data.
  task automatic step(input logic [511:0] line, input logic [575:0] segments, input logic [3:0] size, input logic known, input logic [7:0] known_data, input logic [511:0] known_line, input logic [3:0] known_corrected, input logic known_uncorrectable);
    logic [575:0] expected_segments;
    logic [511:0] expected_line;
    logic [3:0] expected_corrected;
    logic expected_uncorrectable;
    logic [SIDE_BITS-1:0] side;
    side = SIDE_BITS'($urandom);
    advance = 1'b1;
    in_valid = 1'b1;
    encoder_data = line;
    decoder_segments = segments;
    decoder_size = size;
    in_side = side;
    expected_segments = reference_line(line);
    reference_decode_line(segments, size, expected_line, expected_corrected, expected_uncorrectable);
    @(negedge clk);
    checks++;
    if (encoder_valid !== 1'b1 || decoder_valid !== 1'b1) begin
      fail("valid low after an advance with valid input");
    end
    if (encoder_side !== side || decoder_side !== side) begin
      fail("sideband not carried");
    end
    if (decoder_out_size !== size) begin
      fail("size not carried");
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (encoder_segments[72*segment +: 72] !== expected_segments[72*segment +: 72]) begin
        fail($sformatf("encoder: segment %0d, data %h gives %h, expected %h", segment, line[64*segment +: 64], encoder_segments[72*segment +: 72], expected_segments[72*segment +: 72]));
      end
    end
    if (decoder_data !== expected_line || decoder_corrected !== expected_corrected || decoder_uncorrectable !== expected_uncorrectable) begin
      fail($sformatf("decoder against reference: size %0d, corrected %0d/%0d, uncorrectable %b/%b, data %s", size, decoder_corrected, expected_corrected, decoder_uncorrectable, expected_uncorrectable, decoder_data === expected_line ? "equal" : "differs"));
    end
    if (known && (decoder_corrected !== known_corrected || decoder_uncorrectable !== known_uncorrectable)) begin
      fail($sformatf("decoder against injection: size %0d, corrected %0d/%0d, uncorrectable %b/%b", size, decoder_corrected, known_corrected, decoder_uncorrectable, known_uncorrectable));
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (known && known_data[segment] && decoder_data[64*segment +: 64] !== known_line[64*segment +: 64]) begin
        fail($sformatf("decoder against injection: data of segment %0d not restored", segment));
      end
    end
  endtask

  logic [511:0] line;
  logic [7:0] known_data;
  logic [575:0] coded;
  logic [575:0] damaged;
  logic [3:0] expected_corrected;
  logic expected_uncorrectable;
  int first_bit;
  int second_bit;
  int size;

  initial begin
    $display("ecc_tb: start");

    // Reset with valid input and the stage held
    check_reset_start(clk, reset, advance, in_valid, any_valid);

    // Known check bytes
    $display("ecc_tb: known check bytes");
    if (reference_check(64'h1) !== 8'h83 || reference_check(64'h2) !== 8'h85 || reference_check(64'h1 << 63) !== 8'hC7 || reference_check('0) !== 8'h00) begin
      fail("reference check function disagrees with hand-computed bytes");
    end
    step({8{64'h1}}, reference_line({8{64'h1}}), 4'd8, 1'b1, 8'hFF, {8{64'h1}}, 4'd0, 1'b0);
    if (encoder_segments[71:64] !== 8'h83) begin
      fail("encoder check byte of data 1 is not 83");
    end

    // Zero segment has zero check byte
    $display("ecc_tb: zero line");
    step('0, '0, 4'd8, 1'b1, 8'hFF, '0, 4'd0, 1'b0);
    if (encoder_segments !== '0) begin
      fail("zero line does not encode to zero");
    end

    // Encoder and clean decode on walking ones and random lines
    $display("ecc_tb: clean lines");
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      line = 512'h1 << bit_index;
      step(line, reference_line(line), 4'd8, 1'b1, 8'hFF, line, 4'd0, 1'b0);
    end
    for (int count = 0; count < 500; count++) begin
      line = 512'(random_words(16));
      step(line, reference_line(line), 4'((count % 8) + 1), 1'b1, 8'hFF, line, 4'd0, 1'b0);
    end

    // Every single-bit position of every segment
    $display("ecc_tb: single errors, each of 72 positions in each segment");
    for (int position = 0; position < 72; position++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        line = 512'(random_words(16));
        coded = reference_line(line);
        damaged = coded;
        damaged[72*segment + position] ^= 1'b1;
        step(line, damaged, 4'd8, 1'b1, 8'hFF, line, 4'd1, 1'b0);
      end
      line = 512'(random_words(16));
      damaged = reference_line(line);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        damaged[72*segment + position] ^= 1'b1;
      end
      step(line, damaged, 4'd8, 1'b1, 8'hFF, line, 4'd8, 1'b0);
    end

    // Random double errors
    $display("ecc_tb: random double errors");
    for (int count = 0; count < 3000; count++) begin
      line = 512'(random_words(16));
      damaged = reference_line(line);
      expected_uncorrectable = 1'b0;
      expected_corrected = '0;
      size = (count % 8) + 1;
      known_data = '1;
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        first_bit = $urandom_range(71);
        second_bit = (first_bit + 1 + $urandom_range(70)) % 72;
        case ($urandom_range(3))
          0: begin
          end
          1: begin
            damaged[72*segment + first_bit] ^= 1'b1;
            if (segment < size) begin
              expected_corrected++;
            end
          end
          default: begin
            damaged[72*segment + first_bit] ^= 1'b1;
            damaged[72*segment + second_bit] ^= 1'b1;
            known_data[segment] = 1'b0;
            if (segment < size) begin
              expected_uncorrectable = 1'b1;
            end
          end
        endcase
      end
      step(line, damaged, 4'(size), 1'b1, known_data, line, expected_corrected, expected_uncorrectable);
    end

    // Flags of segments at or above the size are dropped
    $display("ecc_tb: errors beyond the size");
    for (size = 1; size <= 8; size++) begin
      for (int count = 0; count < 200; count++) begin
        line = 512'(random_words(16));
        damaged = reference_line(line);
        known_data = '1;
        for (int segment = size; segment < SEGMENTS; segment++) begin
          first_bit = $urandom_range(71);
          second_bit = (first_bit + 1 + $urandom_range(70)) % 72;
          damaged[72*segment + first_bit] ^= 1'b1;
          if (count % 2 == 1) begin
            damaged[72*segment + second_bit] ^= 1'b1;
            known_data[segment] = 1'b0;
          end
        end
        step(line, damaged, 4'(size), 1'b1, known_data, line, 4'd0, 1'b0);
      end
    end

    // Arbitrary segments against the reference decode
    $display("ecc_tb: random segments against the reference");
    for (int count = 0; count < 3000; count++) begin
      step('0, 576'(random_words(18)), 4'($urandom_range(15)), 1'b0, '0, '0, '0, 1'b0);
    end

    // Hold while advance is low
    $display("ecc_tb: hold and valid");
    line = 512'(random_words(16));
    step(line, reference_line(line), 4'd5, 1'b1, 8'hFF, line, 4'd0, 1'b0);
    coded = encoder_segments;
    advance = 1'b0;
    in_valid = 1'b0;
    encoder_data = 512'(random_words(16));
    decoder_segments = 576'(random_words(18));
    repeat (4) @(negedge clk);
    if (encoder_valid !== 1'b1 || decoder_valid !== 1'b1 || encoder_segments !== coded || decoder_data !== line || decoder_out_size !== 4'd5) begin
      fail("outputs moved while advance was low");
    end
    check_valid_clears(clk, reset, advance, in_valid, any_valid);

    finish_unit("ecc_tb", "vectors");
  end

endmodule
