// Row aligner unit bench

module row_aligner_tb;
  import unit_tb_pkg::*;

  localparam int SIDE_BITS = 5;
  localparam int ROW_SEGMENTS = 32;
  localparam int LINE_SEGMENTS = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [2303:0] in_row = '0;
  logic [4:0] in_start = '0;
  logic [3:0] in_size = '0;
  logic [SIDE_BITS-1:0] in_side = '0;

  logic out_valid;
  logic [575:0] out_segments;
  logic [3:0] out_size;
  logic [SIDE_BITS-1:0] out_side;


  row_aligner #(.SIDE_BITS(SIDE_BITS)) u_aligner (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_row(in_row),
    .in_start(in_start),
    .in_size(in_size),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_segments(out_segments),
    .out_size(out_size),
    .out_side(out_side)
  );

  always #5 clk = ~clk;

  initial watchdog(50ms);

  // Reference: output segment i is row segment (start + i) mod 32
  function automatic logic [575:0] reference_segments(input logic [2303:0] row, input int start);
    logic [575:0] segments;
    for (int segment = 0; segment < LINE_SEGMENTS; segment++) begin
      segments[72*segment +: 72] = row[72*((start + segment) % ROW_SEGMENTS) +: 72];
    end
    return segments;
  endfunction

  // Segment s holds its own index in every byte
  function automatic logic [2303:0] numbered_row();
    logic [2303:0] row;
    for (int segment = 0; segment < ROW_SEGMENTS; segment++) begin
      row[72*segment +: 72] = {9{8'(segment)}};
    end
    return row;
  endfunction

  // Apply one row and check the stage output after the edge
  task automatic step(input logic [2303:0] row, input int start);
    logic [575:0] expected;
    logic [3:0] size;
    logic [SIDE_BITS-1:0] side;
    size = 4'($urandom_range(1, 8));
    side = SIDE_BITS'($urandom);
    advance = 1'b1;
    in_valid = 1'b1;
    in_row = row;
    in_start = 5'(start);
    in_size = size;
    in_side = side;
    expected = reference_segments(row, start);
    @(negedge clk);
    checks++;
    if (out_valid !== 1'b1) begin
      fail("valid low after an advance with valid input");
    end
    if (out_size !== size || out_side !== side) begin
      fail("size or sideband not carried");
    end
    if (out_segments !== expected) begin
      for (int segment = 0; segment < LINE_SEGMENTS; segment++) begin
        if (out_segments[72*segment +: 72] !== expected[72*segment +: 72]) begin
          fail($sformatf("start %0d: output segment %0d is wrong", start, segment));
        end
      end
    end
  endtask

  logic [2303:0] row;
  logic [575:0] held;

  initial begin
    $display("row_aligner_tb: start");

    // Reset with valid input and the stage held
    check_reset_start(clk, reset, advance, in_valid, out_valid);

    // Every start on a numbered row
    $display("row_aligner_tb: numbered row, every start");
    for (int start = 0; start < ROW_SEGMENTS; start++) begin
      step(numbered_row(), start);
    end

    // Every start on random rows
    $display("row_aligner_tb: random rows, every start");
    for (int count = 0; count < 100; count++) begin
      row = random_words(72);
      for (int start = 0; start < ROW_SEGMENTS; start++) begin
        step(row, start);
      end
    end

    // Random rows and starts
    $display("row_aligner_tb: random rows and starts");
    for (int count = 0; count < 2000; count++) begin
      step(random_words(72), $urandom_range(31));
    end

    // Hold while advance is low
    $display("row_aligner_tb: hold and valid");
    step(random_words(72), 29);
    held = out_segments;
    advance = 1'b0;
    in_valid = 1'b0;
    in_row = random_words(72);
    in_start = 5'd3;
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b1 || out_segments !== held) begin
      fail("outputs moved while advance was low");
    end
    check_valid_clears(clk, reset, advance, in_valid, out_valid);

    finish_unit("row_aligner_tb", "vectors");
  end

endmodule
