// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_early,
  output logic reset
);

  logic sync_first;
  logic sync_second;
  logic sync_third;

  // Synchronize assertion and release alike
  // The early reset leaves the second stage, so the first feeds nothing but the second.
  always_ff @(posedge clk) begin
    sync_first <= reset_n_in;
    sync_second <= sync_first;
    sync_third <= sync_second;
  end

  assign reset_early = ~sync_second;
  assign reset = ~sync_third;

endmodule
