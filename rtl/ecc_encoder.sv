// ECC encoder

module ecc_encoder
  import llc_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [CODED_SEG_BITS-1:0] out_segments,
  output logic [SIDE_BITS-1:0] out_side
);

  // Sum the data bits whose positions have even weight
  // This equals the parity of the data and c[6:0], without waiting for c[6:0].
  function automatic logic overall_parity(input logic [SEG_DATA_BITS-1:0] data);
    logic parity;
    int data_index;
    parity = 1'b0;
    data_index = 0;
    for (int position = 1; position < SEG_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (^7'(position) == 1'b0) begin
          parity ^= data[data_index];
        end
        data_index++;
      end
    end
    return parity;
  endfunction

  logic [CODED_SEG_BITS-1:0] segments;
  logic stage_clk;

  // Encode each segment
  for (genvar segment = 0; segment < LINE_SEGS; segment++) begin : segment_code
    logic [SEG_DATA_BITS-1:0] data;
    logic [6:0] low_check;

    assign data = in_data[SEG_DATA_BITS*segment +: SEG_DATA_BITS];
    assign low_check = position_sum(code_word(data, '0));
    assign segments[SEG_BITS*segment +: SEG_BITS] = {overall_parity(data), low_check, data};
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
    out_side <= in_side;
  end

endmodule
