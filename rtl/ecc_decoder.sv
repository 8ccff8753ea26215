// ECC decoder

module ecc_decoder
  import llc_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [CODED_SEG_BITS-1:0] in_segments,
  input  logic [3:0] in_size,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic [LINE_BITS-1:0] out_data,
  output logic [3:0] out_corrected,
  output logic out_uncorrectable,
  output logic [3:0] out_size,
  output logic [SIDE_BITS-1:0] out_side
);

  // Take the data bits off their positions
  function automatic logic [SEG_DATA_BITS-1:0] word_data(input logic [SEG_BITS-1:0] word);
    logic [SEG_DATA_BITS-1:0] data;
    int data_index;
    data_index = 0;
    for (int position = 1; position < SEG_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[data_index] = word[position];
        data_index++;
      end
    end
    return data;
  endfunction

  logic [LINE_BITS-1:0] corrected_data;
  logic [LINE_SEGS-1:0] single_error;
  logic [LINE_SEGS-1:0] double_error;
  logic [LINE_SEGS-1:0] judged;
  logic [LINE_SEGS-1:0] corrected_flags;
  logic [LINE_SEGS-1:0] uncorrectable_flags;
  logic stage_clk;

  // Check and correct each segment
  for (genvar segment = 0; segment < LINE_SEGS; segment++) begin : segment_check
    logic [SEG_BITS-1:0] word;
    logic [SEG_BITS-1:0] flip;
    logic [6:0] syndrome;
    logic parity;

    assign word = code_word(in_segments[SEG_BITS*segment +: SEG_DATA_BITS], in_segments[SEG_BITS*segment + SEG_DATA_BITS +: SEG_CHECK_BITS]);
    assign syndrome = position_sum(word);
    assign parity = ^word;

    // Invert the bit at the syndrome position
    // Leave the parity out of this, as it is the deepest term. A segment with even parity and a
    // syndrome that names a data bit is uncorrectable, so its data is not used.
    for (genvar position = 0; position < SEG_BITS; position++) begin : position_flip
      assign flip[position] = (syndrome == 7'(position));
    end

    assign corrected_data[SEG_DATA_BITS*segment +: SEG_DATA_BITS] = word_data(word ^ flip);
    assign single_error[segment] = parity & (syndrome < 7'(SEG_BITS));
    assign double_error[segment] = parity ? (syndrome >= 7'(SEG_BITS)) : (syndrome != '0);
    assign judged[segment] = (4'(segment) < in_size);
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

  // Register the segment flags
  // The count and the uncorrectable flag are formed after the register,
  // where the paths have room, which keeps the adder off the syndrome path.
  always_ff @(posedge stage_clk) begin
    out_data <= corrected_data;
    corrected_flags <= single_error & judged;
    uncorrectable_flags <= double_error & judged;
    out_size <= in_size;
    out_side <= in_side;
  end

  // Count corrected segments of the line
  always_comb begin
    out_corrected = '0;
    for (int segment = 0; segment < LINE_SEGS; segment++) begin
      out_corrected += 4'(corrected_flags[segment]);
    end
  end

  assign out_uncorrectable = |uncorrectable_flags;

endmodule
