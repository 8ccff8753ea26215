// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_early,
  output logic reset
);

  logic sync_first;
  logic sync_second;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    sync_first <= reset_n_in;
    sync_second <= sync_first;
  end

  assign reset_early = ~sync_first;
  assign reset = ~sync_second;

endmodule
