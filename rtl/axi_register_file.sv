// AXI register file

module axi_register_file #(
  parameter int WORDS_PER_CYCLE = 16
) (
  input logic axi_clk,
  input logic axi_reset,
  input logic scan_en,
  input logic core_reset_early,
  input logic core_reset,
  input logic axi_reset_early,

  // AXI4-Lite slave
  input logic s_axi_awvalid,
  output logic s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic s_axi_wvalid,
  output logic s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_bvalid,
  input logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // to the core
  output logic compress_enable,
  output logic count_enable,
  output logic [8:0] counter_clear,

  // from the core
  input logic [31:0] corrected_count,
  input logic [31:0] uncorrectable_count,
  input logic [31:0] read_hit_count,
  input logic [31:0] read_miss_count,
  input logic [31:0] lines_stored_count,
  input logic [31:0] eviction_count,
  input logic [31:0] victim_count,
  input logic [15:0] occupancy_segments,
  input logic [15:0] occupancy_lines,
  input logic dirty_lost_event,
  input logic init_busy
);

  // register words
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CORRECTED_WORD = 10'h004;
  localparam logic [9:0] UNCORRECTABLE_WORD = 10'h005;
  localparam logic [9:0] READ_HITS_WORD = 10'h006;
  localparam logic [9:0] READ_MISSES_WORD = 10'h007;
  localparam logic [9:0] LINES_STORED_WORD = 10'h008;
  localparam logic [9:0] EVICTIONS_WORD = 10'h009;
  localparam logic [9:0] VICTIMS_WORD = 10'h00A;
  localparam logic [9:0] OCCUPANCY_WORD = 10'h00B;
  localparam int COUNTERS = 7;

  // register contents
  localparam logic [31:0] ID_VALUE = {16'h5342, 8'h01, 8'(WORDS_PER_CYCLE)};
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic ports_blocked;
  logic write_address_taken;
  logic write_data_taken;
  logic write_address_held;
  logic write_data_held;
  logic write_commit;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_next;
  logic [9:0] write_word;
  logic [1:0] write_bits;
  logic write_low_byte;
  logic write_listed;
  logic control_written;
  logic status_cleared;
  logic [8:0] counter_clear_next;
  logic dirty_lost;
  logic read_address_taken;
  logic read_valid_next;
  logic [9:0] read_word;
  logic read_listed;
  logic [31:0] read_value;
  logic write_address_clk;
  logic write_data_clk;
  logic read_clk;
  logic register_clk;

  // The core resets come straight from clk registers with no synchronizer, because the clocks are
  // synchronous and this is a single-cycle path of clk.
  assign ports_blocked = axi_reset_early | axi_reset | core_reset_early | core_reset;

  // write handshake
  assign write_address_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign write_commit = write_address_held & write_data_held;
  assign write_address_held_next = (write_address_held | write_address_taken) & ~write_commit;
  assign write_data_held_next = (write_data_held | write_data_taken) & ~write_commit;
  assign write_response_next = write_commit | (s_axi_bvalid & ~s_axi_bready);

  // read handshake
  assign read_address_taken = s_axi_arvalid & s_axi_arready;
  assign read_valid_next = read_address_taken | (s_axi_rvalid & ~s_axi_rready);

  // handshake state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axi_bvalid <= write_response_next;
      if (write_commit) begin
        s_axi_bresp <= write_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      s_axi_rvalid <= read_valid_next;
    end
  end

  // The readies need no reset branch, since ports_blocked holds them low in either reset.
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= ~ports_blocked & ~write_address_held_next & ~write_response_next;
    s_axi_wready <= ~ports_blocked & ~write_data_held_next & ~write_response_next;
    s_axi_arready <= ~ports_blocked & ~read_valid_next;
  end

  // hold the write address
  clock_gate u_write_address_gate (
    .clk(axi_clk),
    .enable(write_address_taken | axi_reset),
    .scan_en(scan_en),
    .gated_clk(write_address_clk)
  );

  // The gate opens only for a taken address or the reset, so the register loads on every edge.
  always_ff @(posedge write_address_clk) begin
    write_word <= s_axi_awaddr[11:2];
  end

  // hold the write data
  clock_gate u_write_data_gate (
    .clk(axi_clk),
    .enable(write_data_taken | axi_reset),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_bits <= s_axi_wdata[1:0];
    write_low_byte <= s_axi_wstrb[0];
  end

  // decode the write
  assign write_listed = (write_word <= OCCUPANCY_WORD) & (write_word != 10'h003);
  assign control_written = (write_word == CTRL_WORD) & write_low_byte;
  assign status_cleared = (write_word == STATUS_WORD) & write_low_byte & write_bits[0];

  // Bits 7 and 8 stand for the occupancy halves, which no write clears.
  always_comb begin
    counter_clear_next = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear_next[index] = write_commit & (write_word == CORRECTED_WORD + 10'(index));
    end
  end

  // control, status and clear strobes
  clock_gate u_register_gate (
    .clk(axi_clk),
    .enable(write_commit | dirty_lost_event | (|counter_clear) | axi_reset),
    .scan_en(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (axi_reset) begin
      compress_enable <= 1'b1;
      count_enable <= 1'b1;
      dirty_lost <= 1'b0;
      counter_clear <= '0;
    end else begin
      if (write_commit & control_written) begin
        compress_enable <= write_bits[0];
        count_enable <= write_bits[1];
      end
      // A new event wins over a clear in the same cycle, so none is lost.
      if (dirty_lost_event) begin
        dirty_lost <= 1'b1;
      end else if (write_commit & status_cleared) begin
        dirty_lost <= 1'b0;
      end
      counter_clear <= counter_clear_next;
    end
  end

  // Counters, occupancy and init_busy are clk registers read over single-cycle paths of clk.
  assign read_word = s_axi_araddr[11:2];
  assign read_listed = (read_word <= OCCUPANCY_WORD) & (read_word != 10'h003);

  always_comb begin
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      CTRL_WORD: read_value = {30'b0, count_enable, compress_enable};
      STATUS_WORD: read_value = {30'b0, init_busy, dirty_lost};
      CORRECTED_WORD: read_value = corrected_count;
      UNCORRECTABLE_WORD: read_value = uncorrectable_count;
      READ_HITS_WORD: read_value = read_hit_count;
      READ_MISSES_WORD: read_value = read_miss_count;
      LINES_STORED_WORD: read_value = lines_stored_count;
      EVICTIONS_WORD: read_value = eviction_count;
      VICTIMS_WORD: read_value = victim_count;
      OCCUPANCY_WORD: read_value = {occupancy_lines, occupancy_segments};
      default: read_value = '0;
    endcase
  end

  // read data register
  clock_gate u_read_gate (
    .clk(axi_clk),
    .enable(read_address_taken | axi_reset),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
