// Request input buffer

module request_stage
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,

  // request pins
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_opcode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ID_BITS-1:0] req_id,
  input  logic [LINE_BITS-1:0] req_data,

  // to issue
  input  logic accept_enable,
  input  logic issue,
  output logic head_valid,
  output logic [1:0] head_opcode,
  output logic [LINE_ADDR_BITS-1:0] head_line_address,
  output logic [ID_BITS-1:0] head_id,
  output logic [LINE_BITS-1:0] head_data
);

  localparam int ENTRIES = 2;
  localparam int DATA_GROUPS = 8;
  localparam int GROUP_BITS = LINE_BITS / DATA_GROUPS;

  logic [ENTRIES-1:0] load_phase;
  logic [ENTRIES-1:0] issue_phase;
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0] entry_opcode [ENTRIES];
  logic [LINE_ADDR_BITS-1:0] entry_line_address [ENTRIES];
  logic [ID_BITS-1:0] entry_id [ENTRIES];
  logic [LINE_BITS-1:0] entry_data [ENTRIES];
  logic write_pointer;
  logic read_pointer;
  logic [DATA_GROUPS-1:0] data_pointer;
  logic [1:0] occupied;
  logic [1:0] predicted;
  logic ready_next;
  logic control_clk;

  // Derive pointers from the phase bits
  // An entry is full while its load phase differs from its issue phase, so the
  // pin side needs no valid flag with logic in front of it.
  assign entry_valid = load_phase ^ issue_phase;
  assign write_pointer = load_phase[0] ^ load_phase[1];
  assign read_pointer = issue_phase[0] ^ issue_phase[1];

  // Load entries straight from the pins
  // The write target loads the pins in every cycle with ready high, so the
  // gate's enable comes from registers alone. req_valid reaches only the
  // entry's phase, which marks the entry full.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_store
    logic phase;
    logic [1:0] opcode;
    logic [LINE_ADDR_BITS-1:0] line_address;
    logic [ID_BITS-1:0] id;
    logic [LINE_BITS-1:0] data;
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((req_ready & (write_pointer == 1'(entry))) | reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        phase <= 1'b0;
      end
      else begin
        phase <= phase ^ req_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      opcode <= req_opcode;
      line_address <= req_addr[ADDR_BITS-1:6];
      id <= req_id;
      data <= req_data;
    end

    assign load_phase[entry] = phase;
    assign entry_opcode[entry] = opcode;
    assign entry_line_address[entry] = line_address;
    assign entry_id[entry] = id;
    assign entry_data[entry] = data;
  end

  // Present the oldest entry
  assign head_valid = entry_valid[read_pointer];
  assign head_opcode = entry_opcode[read_pointer];
  assign head_line_address = entry_line_address[read_pointer];
  assign head_id = entry_id[read_pointer];
  // Select the line with copies of the read pointer
  // The head line feeds the compressor; each copy steers one eighth of it, so
  // that no single register drives the whole 512-bit select.
  for (genvar group = 0; group < DATA_GROUPS; group++) begin : data_select
    assign head_data[GROUP_BITS*group +: GROUP_BITS] = entry_data[data_pointer[group]][GROUP_BITS*group +: GROUP_BITS];
  end

  // Count as if a request arrives whenever ready is high
  // The ready register then never needs req_valid in front of it.
  assign occupied = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign predicted = occupied + 2'(req_ready) - 2'(issue);
  assign ready_next = ~reset_early & ~reset & accept_enable & (predicted <= 2'd1);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(issue | (ready_next ^ req_ready) | reset | reset_early),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // Issue phases and ready
  always_ff @(posedge control_clk) begin
    if (reset) begin
      issue_phase <= '0;
      data_pointer <= '0;
    end
    else if (issue) begin
      issue_phase[read_pointer] <= ~issue_phase[read_pointer];
      data_pointer <= ~data_pointer;
    end
  end

  always_ff @(posedge control_clk) begin
    req_ready <= ready_next;
  end

endmodule
