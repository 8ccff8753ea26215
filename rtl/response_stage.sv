// Response station and output buffer

module response_stage
  import llc_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic advance,

  // from the decompressor
  input  logic in_valid,
  input  logic [ID_BITS-1:0] in_id,
  input  logic in_hit,
  input  logic in_data_valid,
  input  logic [LINE_BITS-1:0] in_data,

  // a response held in the station behind a full buffer, one copy per user
  output logic [COPIES-1:0] full_copies,

  // response pins
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [LINE_BITS-1:0] rsp_data,
  output logic rsp_hit,
  output logic [ID_BITS-1:0] rsp_id
);

  logic station_valid;
  logic [ID_BITS-1:0] station_id;
  logic station_hit;
  logic [LINE_BITS-1:0] station_data;
  logic [ID_BITS-1:0] skid_id;
  logic skid_hit;
  logic [LINE_BITS-1:0] skid_data;
  logic [LINE_BITS-1:0] rsp_data_inverted;
  logic write_phase;
  logic read_phase;
  logic waiting;
  logic blocked;
  logic full;
  logic station_load;
  logic incoming;
  logic output_load;
  logic station_clk;
  logic output_clk;
  logic skid_clk;
  logic [COPIES-1:0] station_copy;
  logic [COPIES-1:0] valid_copy;
  logic [COPIES-1:0] read_copy;
  logic [COPIES-1:0] write_copy;

  // Station ST
  // The station keeps its response while the buffer is full; entries
  // without a response pass it meanwhile.
  assign blocked = rsp_valid & waiting;
  assign full = blocked & station_valid;
  assign station_load = advance & ~full;

  clock_gate u_station_gate (
    .clk(clk),
    .enable(station_load | reset),
    .scan_en(scan_en),
    .gated_clk(station_clk)
  );

  always_ff @(posedge station_clk) begin
    if (reset) begin
      station_valid <= 1'b0;
      station_copy <= '0;
    end
    else begin
      station_valid <= in_valid;
      station_copy <= {COPIES{in_valid}};
    end
  end

  // Zero the line of misses and acknowledgements
  always_ff @(posedge station_clk) begin
    station_id <= in_id;
    station_hit <= in_hit;
    station_data <= in_data & {LINE_BITS{in_data_valid}};
  end

  // Buffer moves
  // Every entry from the station is written into the skid entry, and the
  // output register takes it from there or straight from the station. Only
  // the output register's gate sees rsp_ready; the skid entry counts as full
  // while its write phase differs from the output register's read phase.
  assign incoming = station_load & station_valid;
  assign waiting = write_phase ^ read_phase;
  assign output_load = ~rsp_valid | rsp_ready;

  // Copy the occupancy registers for each user of the stall
  assign full_copies = valid_copy & (write_copy ^ read_copy) & station_copy;

  // Output register RS
  // Its gate opens from the ready pin itself, so the register holds in the
  // very cycle in which the slice drops ready.
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      read_phase <= 1'b0;
      valid_copy <= '0;
      read_copy <= '0;
    end
    else begin
      rsp_valid <= waiting | incoming;
      read_phase <= read_phase ^ (waiting | incoming);
      valid_copy <= {COPIES{waiting | incoming}};
      read_copy <= {COPIES{read_phase ^ (waiting | incoming)}};
    end
  end

  // Hit flag
  // It is cleared by reset and stays low while the register is empty, so that it never takes an unknown payload bit.
  always_ff @(posedge output_clk) begin
    if (reset) begin
      rsp_hit <= 1'b0;
    end
    else if (waiting) begin
      rsp_hit <= skid_hit;
    end
    else begin
      rsp_hit <= station_hit & incoming;
    end
  end

  always_ff @(posedge output_clk) begin
    if (waiting) begin
      rsp_id <= skid_id;
      rsp_data_inverted <= ~skid_data;
    end
    else begin
      rsp_id <= station_id;
      rsp_data_inverted <= ~station_data;
    end
  end

  // Hold the output line inverted
  // The kit's flip-flops have an inverted output only, so a register that
  // holds the complement drives the pins without an inverter on each bit.
  assign rsp_data = ~rsp_data_inverted;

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
      write_copy <= '0;
    end
    else begin
      write_phase <= ~write_phase;
      write_copy <= {COPIES{~write_phase}};
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_id <= station_id;
    skid_hit <= station_hit;
    skid_data <= station_data;
  end

endmodule
