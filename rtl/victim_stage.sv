// Victim station and output buffer

module victim_stage
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,

  // from the decompressor
  input  logic in_valid,
  input  logic [LINE_ADDR_BITS-1:0] in_line_address,
  input  logic in_slot,
  input  logic [LINE_BITS-1:0] in_data,

  // victim slot release
  output logic accepted,
  output logic accepted_slot,

  // victim pins
  output logic vic_valid,
  input  logic vic_ready,
  output logic [LINE_BITS-1:0] vic_data,
  output logic [ADDR_BITS-1:0] vic_addr
);

  logic station_valid;
  logic [LINE_ADDR_BITS-1:0] station_line_address;
  logic station_slot;
  logic [LINE_BITS-1:0] station_data;
  logic [LINE_ADDR_BITS-1:0] skid_line_address;
  logic skid_slot;
  logic [LINE_BITS-1:0] skid_data;
  logic [LINE_BITS-1:0] vic_data_inverted;
  logic output_slot;
  logic write_phase;
  logic read_phase;
  logic taken_phase;
  logic seen_phase;
  logic taken_slot;
  logic waiting;
  logic incoming;
  logic output_load;
  logic station_clk;
  logic output_clk;
  logic skid_clk;
  logic seen_clk;

  // Station ST
  clock_gate u_station_gate (
    .clk(clk),
    .enable(advance | reset),
    .scan_en(scan_en),
    .gated_clk(station_clk)
  );

  always_ff @(posedge station_clk) begin
    if (reset) begin
      station_valid <= 1'b0;
    end
    else begin
      station_valid <= in_valid;
    end
  end

  always_ff @(posedge station_clk) begin
    station_line_address <= in_line_address;
    station_slot <= in_slot;
    station_data <= in_data;
  end

  // Buffer moves
  // Victims enter only against a free victim slot, so the buffer never
  // overflows and never stalls the pipeline. Only the output register's
  // gate sees vic_ready, as in response_stage.
  assign incoming = advance & station_valid;
  assign waiting = write_phase ^ read_phase;
  assign output_load = ~vic_valid | vic_ready;

  // Output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // Toggle the taken phase for each victim that leaves
  always_ff @(posedge output_clk) begin
    if (reset) begin
      vic_valid <= 1'b0;
      read_phase <= 1'b0;
      taken_phase <= 1'b0;
    end
    else begin
      vic_valid <= waiting | incoming;
      read_phase <= read_phase ^ (waiting | incoming);
      taken_phase <= taken_phase ^ vic_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    taken_slot <= output_slot;
    if (waiting) begin
      vic_addr <= {skid_line_address, 6'd0};
      output_slot <= skid_slot;
      vic_data_inverted <= ~skid_data;
    end
    else begin
      vic_addr <= {station_line_address, 6'd0};
      output_slot <= station_slot;
      vic_data_inverted <= ~station_data;
    end
  end

  // Hold the output line inverted
  // The kit's flip-flops have an inverted output only, so a register that
  // holds the complement drives the pins without an inverter on each bit.
  assign vic_data = ~vic_data_inverted;

  // Report each taken victim one cycle later
  // The report comes from registers only, so vic_ready reaches nothing but
  // the output gate.
  assign accepted = taken_phase ^ seen_phase;
  assign accepted_slot = taken_slot;

  clock_gate u_seen_gate (
    .clk(clk),
    .enable(accepted | reset),
    .scan_en(scan_en),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (reset) begin
      seen_phase <= 1'b0;
    end
    else begin
      seen_phase <= taken_phase;
    end
  end

  // Skid entry
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(incoming | reset),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      write_phase <= 1'b0;
    end
    else begin
      write_phase <= ~write_phase;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_line_address <= station_line_address;
    skid_slot <= station_slot;
    skid_data <= station_data;
  end

endmodule
