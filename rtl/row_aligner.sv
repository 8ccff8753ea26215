// Row aligner

module row_aligner
  import llc_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [ROW_BITS-1:0] in_row,
  input  logic [4:0] in_start,
  input  logic [3:0] in_size,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [CODED_SEG_BITS-1:0] out_segments,
  output logic [3:0] out_size,
  output logic [SIDE_BITS-1:0] out_side
);

  logic [SEG_BITS-1:0] row_segments [ROW_SEGS];
  logic [SEG_BITS-1:0] rotated_16 [LINE_SEGS + 15];
  logic [SEG_BITS-1:0] rotated_8 [LINE_SEGS + 7];
  logic [SEG_BITS-1:0] rotated_4 [LINE_SEGS + 3];
  logic [SEG_BITS-1:0] rotated_2 [LINE_SEGS + 1];
  logic [SEG_BITS-1:0] rotated_1 [LINE_SEGS];
  logic [CODED_SEG_BITS-1:0] segments;
  logic stage_clk;

  // Split the row into segments
  for (genvar segment = 0; segment < ROW_SEGS; segment++) begin : row_split
    assign row_segments[segment] = in_row[SEG_BITS*segment +: SEG_BITS];
  end

  // Rotate down by the start, largest step first
  // Each step keeps only the segments that the later steps still read.
  for (genvar segment = 0; segment < LINE_SEGS + 15; segment++) begin : step_16
    assign rotated_16[segment] = in_start[4] ? row_segments[(segment + 16) % ROW_SEGS] : row_segments[segment];
  end

  for (genvar segment = 0; segment < LINE_SEGS + 7; segment++) begin : step_8
    assign rotated_8[segment] = in_start[3] ? rotated_16[segment + 8] : rotated_16[segment];
  end

  for (genvar segment = 0; segment < LINE_SEGS + 3; segment++) begin : step_4
    assign rotated_4[segment] = in_start[2] ? rotated_8[segment + 4] : rotated_8[segment];
  end

  for (genvar segment = 0; segment < LINE_SEGS + 1; segment++) begin : step_2
    assign rotated_2[segment] = in_start[1] ? rotated_4[segment + 2] : rotated_4[segment];
  end

  for (genvar segment = 0; segment < LINE_SEGS; segment++) begin : step_1
    assign rotated_1[segment] = in_start[0] ? rotated_2[segment + 1] : rotated_2[segment];
    assign segments[SEG_BITS*segment +: SEG_BITS] = rotated_1[segment];
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  // Stage registers
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_segments <= segments;
    out_size <= in_size;
    out_side <= in_side;
  end

endmodule
