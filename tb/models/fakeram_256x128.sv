// SRAM model 256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // Write exactly, unlike the kit model, which ORs
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read with injected flips, random data otherwise
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] ^ llc_tb_pkg::sram_read_flip(instance_path, int'(addr_in));
    end
    else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
