// Row aligner unit bench

module row_aligner_tb;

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

  int errors = 0;
  int checks = 0;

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

  // Stop a hung run
  initial begin
    #50ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Reference: output segment i is row segment (start + i) mod 32
  function automatic logic [575:0] reference_segments(input logic [2303:0] row, input int start);
    logic [575:0] segments;
    for (int segment = 0; segment < LINE_SEGMENTS; segment++) begin
      segments[72*segment +: 72] = row[72*((start + segment) % ROW_SEGMENTS) +: 72];
    end
    return segments;
  endfunction

  function automatic logic [2303:0] random_row();
    logic [2303:0] row;
    for (int word = 0; word < 72; word++) begin
      row[32*word +: 32] = $urandom;
    end
    return row;
  endfunction

  // Segment s holds its own index in every byte
  function automatic logic [2303:0] numbered_row();
    logic [2303:0] row;
    for (int segment = 0; segment < ROW_SEGMENTS; segment++) begin
      row[72*segment +: 72] = {9{8'(segment)}};
    end
    return row;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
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
    in_valid = 1'b1;
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid not cleared by reset");
    end
    reset = 1'b0;
    in_valid = 1'b0;
    advance = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid set without valid input");
    end

    // Every start on a numbered row
    $display("row_aligner_tb: numbered row, every start");
    for (int start = 0; start < ROW_SEGMENTS; start++) begin
      step(numbered_row(), start);
    end

    // Every start on random rows
    $display("row_aligner_tb: random rows, every start");
    for (int count = 0; count < 100; count++) begin
      row = random_row();
      for (int start = 0; start < ROW_SEGMENTS; start++) begin
        step(row, start);
      end
    end

    // Random rows and starts
    $display("row_aligner_tb: random rows and starts");
    for (int count = 0; count < 2000; count++) begin
      step(random_row(), $urandom_range(31));
    end

    // Hold while advance is low
    $display("row_aligner_tb: hold and valid");
    step(random_row(), 29);
    held = out_segments;
    advance = 1'b0;
    in_valid = 1'b0;
    in_row = random_row();
    in_start = 5'd3;
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b1 || out_segments !== held) begin
      fail("outputs moved while advance was low");
    end
    advance = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid stayed high after an advance without valid input");
    end

    // Reset clears valid even while advance is low
    in_valid = 1'b1;
    @(negedge clk);
    advance = 1'b0;
    reset = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("reset did not clear valid while advance was low");
    end

    $display("row_aligner_tb: %0d vectors checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end
    else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
