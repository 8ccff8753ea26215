// Event and occupancy counters

module event_counters (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic count_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [8:0] counter_clear,
  /* verilator lint_on UNUSEDSIGNAL */

  // events
  input logic read_hit,
  input logic read_miss,
  input logic uncorrectable,
  input logic dirty_lost,
  input logic [3:0] corrected,
  input logic line_stored,
  input logic eviction,
  input logic victim_sent,

  // occupancy changes
  input logic signed [6:0] segments_delta,
  input logic signed [5:0] lines_delta,
  input logic occupancy_update,

  output logic [31:0] corrected_count,
  output logic [31:0] uncorrectable_count,
  output logic [31:0] read_hit_count,
  output logic [31:0] read_miss_count,
  output logic [31:0] lines_stored_count,
  output logic [31:0] eviction_count,
  output logic [31:0] victim_count,
  output logic [15:0] occupancy_segments,
  output logic [15:0] occupancy_lines,
  output logic dirty_lost_event
);

  localparam int COUNTERS = 7;

  logic [3:0] increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic dirty_lost_delayed;
  logic occupancy_clk;

  // increments in register order
  assign increment[0] = corrected;
  assign increment[1] = {3'b000, uncorrectable};
  assign increment[2] = {3'b000, read_hit};
  assign increment[3] = {3'b000, read_miss};
  assign increment[4] = {3'b000, line_stored};
  assign increment[5] = {3'b000, eviction};
  assign increment[6] = {3'b000, victim_sent};

  // saturating event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counting;
    logic [31:0] value;
    logic [32:0] sum;
    logic counter_clk;

    assign counting = count_enable & (increment[index] != 4'd0);
    assign sum = {1'b0, value} + {29'd0, increment[index]};
    assign count[index] = value;

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counting | counter_clear[index] | reset),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    // The gate opens only to count, clear or reset, so the register needs no hold.
    always_ff @(posedge counter_clk) begin
      if (reset | counter_clear[index]) begin
        value <= '0;
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end
  end

  assign corrected_count = count[0];
  assign uncorrectable_count = count[1];
  assign read_hit_count = count[2];
  assign read_miss_count = count[3];
  assign lines_stored_count = count[4];
  assign eviction_count = count[5];
  assign victim_count = count[6];

  // Occupancy is an exact count and never saturates, since 512 rows of 32 segments fit in 16 bits.
  clock_gate u_occupancy_gate (
    .clk(clk),
    .enable(occupancy_update | reset),
    .scan_en(scan_en),
    .gated_clk(occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (reset) begin
      occupancy_segments <= '0;
      occupancy_lines <= '0;
    end else begin
      occupancy_segments <= occupancy_segments + {{9{segments_delta[6]}}, segments_delta};
      occupancy_lines <= occupancy_lines + {{10{lines_delta[5]}}, lines_delta};
    end
  end

  // Stretch the pulse to two cycles, so that an edge of the half-rate AXI clock sees it.
  always_ff @(posedge clk) begin
    if (reset) begin
      dirty_lost_delayed <= 1'b0;
      dirty_lost_event <= 1'b0;
    end else begin
      dirty_lost_delayed <= dirty_lost;
      dirty_lost_event <= dirty_lost | dirty_lost_delayed;
    end
  end

endmodule
