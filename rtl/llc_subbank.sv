// Compressed LLC data sub-bank

module llc_subbank
  import llc_pkg::*;
#(
  parameter int WORDS_PER_CYCLE = 16
) (
  input  logic clk,
  input  logic rst_n,

  // requests
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_opcode,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [ID_BITS-1:0] req_id,
  input  logic [LINE_BITS-1:0] req_data,

  // responses
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [LINE_BITS-1:0] rsp_data,
  output logic rsp_hit,
  output logic [ID_BITS-1:0] rsp_id,

  // victims
  output logic vic_valid,
  input  logic vic_ready,
  output logic [LINE_BITS-1:0] vic_data,
  output logic [ADDR_BITS-1:0] vic_addr,

  // AXI4-Lite slave
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SIDE_BITS = 58;
  localparam int PENDING = 5;
  localparam int ADVANCE_COPIES = 7;
  localparam int COLUMNS = DATA_MACROS + CHECK_MACROS;

  // register copies of the pipeline advance, one per unit
  localparam int ADVANCE_LOOKUP = 0;
  localparam int ADVANCE_ALLOCATOR = 1;
  localparam int ADVANCE_ALIGNER = 2;
  localparam int ADVANCE_DECODER = 3;
  localparam int ADVANCE_DECOMPRESSOR = 4;
  localparam int ADVANCE_RESPONSE = 5;
  localparam int ADVANCE_VICTIM = 6;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets

  logic reset_early;
  logic reset;
  logic axi_reset_early;
  logic axi_reset;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_early(reset_early),
    .reset(reset)
  );

  reset_synchronizer u_axi_reset (
    .clk(axi_clk),
    .reset_n_in(axi_rst_n),
    .reset_early(axi_reset_early),
    .reset(axi_reset)
  );

  // Nets between the units

  logic [ADVANCE_COPIES-1:0] advance;
  logic [ADVANCE_COPIES+COLUMNS+1:0] response_full;
  logic head_valid;
  logic [1:0] head_opcode;
  logic [LINE_ADDR_BITS-1:0] head_line_address;
  logic [ID_BITS-1:0] head_id;
  logic [LINE_BITS-1:0] head_data;
  logic issue_head;
  logic accept_enable;

  logic [MACRO_ADDR_BITS-1:0] read_address;
  logic ta_valid;
  logic ta_read;
  logic ta_store;
  logic [PENDING-2:0] ta_flight_stores;
  logic [PENDING-2:0] ta_flight_others;
  logic [3:0] ta_flight_sizes [3];
  logic [PENDING-2:0] ta_claim_stages [2];
  logic [TAG_BITS-1:0] ta_claim_tags [2];
  logic [1:0] ta_claim_lines [2];
  logic ta_written_other;
  logic ta_written_line;
  logic [2:0] stage_writes;
  logic [2:0] stage_stores;
  logic [3:0] stage_sizes [3];
  logic [TAG_BITS+1:0] stage_tag_line [3];
  logic rd_may_victim;
  logic [COLUMNS:0] ta_bank;
  logic [LINE_ADDR_BITS-1:0] ta_line_address;
  logic [3:0] ta_write_count;
  logic [COLUMNS-1:0] row_load;
  logic [ROW_BITS-1:0] rd_row;
  logic [TAG_ROW_BITS-1:0] tag_row;
  logic rd_hit;
  logic rd_dirty;
  logic [4:0] rd_start;
  logic [3:0] rd_size;
  logic [TAG_ROW_BITS-1:0] rd_tag_row;

  logic al_load;
  logic [1:0] rd_opcode;
  logic rd_internal;
  logic [1:0] rd_error_index;
  logic [LINE_ADDR_BITS-1:0] rd_line_address;
  logic [3:0] rd_write_count;
  logic al_valid;
  logic [ROW_INDEX_BITS-1:0] al_row_index;
  logic a1_valid;
  logic [ROW_INDEX_BITS-1:0] a1_row_index;
  logic a2_valid;
  logic [ROW_INDEX_BITS-1:0] a2_row_index;
  logic al_to_a1;
  logic hold;
  logic [1:0] booked;
  logic [3:0] write_count;
  logic internal_done;
  logic [1:0] internal_done_index;
  logic write_load;
  logic [ROW_BITS-1:0] write_row;
  logic [TAG_ROW_BITS-1:0] write_tag_row;
  logic [MACRO_ADDR_BITS-1:0] write_address;
  logic [1:0] write_enable;
  logic [ROW_BITS-1:0] written_row;
  logic [TAG_ROW_BITS-1:0] written_tag_row;

  logic compress_valid;
  logic compress_advance;
  logic compress_enable;
  logic compressed_valid;
  logic [LINE_BITS-1:0] compressed_line;
  logic [3:0] compressed_size;
  logic [CODED_SEG_BITS-1:0] encoded_segments;

  logic victim_pending;
  logic [4:0] victim_start;
  logic [3:0] victim_size;
  logic [LINE_ADDR_BITS-1:0] victim_line_address;
  logic victim_select;
  logic victim_take;
  logic [ROW_BITS-1:0] aligner_row;
  logic aligner_valid;
  logic [4:0] aligner_start;
  logic [3:0] aligner_size;
  logic [SIDE_BITS-1:0] aligner_side;
  logic aligned_valid;
  logic [CODED_SEG_BITS-1:0] aligned_segments;
  logic [3:0] aligned_size;
  logic [SIDE_BITS-1:0] aligned_side;
  logic checked_valid;
  logic [LINE_BITS-1:0] checked_data;
  logic [3:0] checked_corrected;
  logic checked_uncorrectable;
  logic [3:0] checked_size;
  logic [SIDE_BITS-1:0] checked_side;
  logic [SIDE_BITS-1:0] decompress_side;
  logic line_valid;
  logic [LINE_BITS-1:0] line_data;
  logic [SIDE_BITS-1:0] line_side;

  logic response_valid;
  logic [ID_BITS-1:0] response_id;
  logic response_hit;
  logic response_data_valid;
  logic victim_valid;
  logic [LINE_ADDR_BITS-1:0] victim_address;
  logic victim_slot;
  logic victim_accepted;
  logic victim_accepted_slot;

  logic [1:0] port_busy;
  logic [PENDING-1:0] pending_valid;
  logic [ROW_INDEX_BITS-1:0] pending_row [PENDING];
  logic [1:0] lru_write;
  logic [1:0] lru_pending;
  logic [MACRO_ADDR_BITS-1:0] lru_address [2];
  logic [63:0] lru_word [2];
  logic walking;
  logic clear_enable;
  logic [MACRO_ADDR_BITS-1:0] clear_address;

  logic read_hit_event;
  logic read_miss_event;
  logic uncorrectable_event;
  logic dirty_lost_event;
  logic [3:0] corrected_event;
  logic victim_sent_event;
  logic pass_line_stored;
  logic pass_eviction;
  logic pass_occupancy_update;
  logic signed [6:0] pass_segments_delta;
  logic signed [5:0] pass_lines_delta;
  logic line_stored_event;
  logic eviction_event;
  logic occupancy_update;
  logic signed [6:0] segments_delta;
  logic signed [5:0] lines_delta;
  logic count_enable;
  logic [8:0] counter_clear;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] read_hit_count;
  logic [31:0] read_miss_count;
  logic [31:0] lines_stored_count;
  logic [31:0] eviction_count;
  logic [31:0] victim_count;
  logic [15:0] occupancy_segments;
  logic [15:0] occupancy_lines;
  logic dirty_lost_stretched;

  // Leaf outputs that the core does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic compressed_side;
  logic encoded_valid;
  logic encoded_side;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage RQ

  request_stage u_request_stage (
    .clk(clk),
    .reset(reset),
    .reset_early(reset_early),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_data(req_data),
    .accept_enable(accept_enable),
    .issue(issue_head),
    .head_valid(head_valid),
    .head_opcode(head_opcode),
    .head_line_address(head_line_address),
    .head_id(head_id),
    .head_data(head_data)
  );

  // Issue and stage control

  pipeline_control #(
    .SIDE_BITS(SIDE_BITS),
    .PENDING(PENDING),
    .ADVANCE_COPIES(ADVANCE_COPIES),
    .COLUMNS(COLUMNS)
  ) u_pipeline_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_opcode(head_opcode),
    .head_line_address(head_line_address),
    .head_id(head_id),
    .issue_head(issue_head),
    .accept_enable(accept_enable),
    .advance_copies(advance),
    .response_full(response_full),
    .read_address(read_address),
    .ta_valid(ta_valid),
    .ta_read(ta_read),
    .ta_store(ta_store),
    .ta_flight_stores(ta_flight_stores),
    .ta_flight_others(ta_flight_others),
    .ta_flight_sizes(ta_flight_sizes),
    .ta_claim_stages(ta_claim_stages),
    .ta_claim_tags(ta_claim_tags),
    .ta_claim_lines(ta_claim_lines),
    .ta_written_other(ta_written_other),
    .ta_written_line(ta_written_line),
    .ta_bank_copies(ta_bank),
    .ta_line_address(ta_line_address),
    .ta_write_count(ta_write_count),
    .row_load(row_load),
    .rd_hit(rd_hit),
    .rd_may_victim(rd_may_victim),
    .rd_dirty(rd_dirty),
    .rd_start(rd_start),
    .rd_size(rd_size),
    .al_load(al_load),
    .rd_opcode(rd_opcode),
    .rd_internal(rd_internal),
    .rd_error_index(rd_error_index),
    .rd_line_address(rd_line_address),
    .rd_write_count(rd_write_count),
    .al_valid(al_valid),
    .al_row_index(al_row_index),
    .a1_valid(a1_valid),
    .a1_row_index(a1_row_index),
    .a2_valid(a2_valid),
    .a2_row_index(a2_row_index),
    .stage_writes(stage_writes),
    .stage_stores(stage_stores),
    .stage_sizes(stage_sizes),
    .stage_tag_line(stage_tag_line),
    .al_to_a1(al_to_a1),
    .hold(hold),
    .booked(booked),
    .write_count(write_count),
    .internal_done(internal_done),
    .internal_done_index(internal_done_index),
    .compress_valid(compress_valid),
    .compress_advance(compress_advance),
    .compressed_valid(compressed_valid),
    .victim_pending(victim_pending),
    .victim_start(victim_start),
    .victim_size(victim_size),
    .victim_line_address(victim_line_address),
    .victim_select(victim_select),
    .victim_take(victim_take),
    .aligner_valid(aligner_valid),
    .aligner_start(aligner_start),
    .aligner_size(aligner_size),
    .aligner_side(aligner_side),
    .aligned_valid(aligned_valid),
    .aligned_side(aligned_side),
    .checked_valid(checked_valid),
    .checked_side(checked_side),
    .checked_uncorrectable(checked_uncorrectable),
    .checked_corrected(checked_corrected),
    .decompress_side(decompress_side),
    .line_valid(line_valid),
    .line_side(line_side),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_hit(response_hit),
    .response_data_valid(response_data_valid),
    .victim_valid(victim_valid),
    .victim_address(victim_address),
    .victim_slot(victim_slot),
    .victim_accepted(victim_accepted),
    .victim_accepted_slot(victim_accepted_slot),
    .port_busy(port_busy),
    .pending_valid(pending_valid),
    .pending_row(pending_row),
    .walking(walking),
    .clear_enable(clear_enable),
    .clear_address(clear_address),
    .read_hit_event(read_hit_event),
    .read_miss_event(read_miss_event),
    .uncorrectable_event(uncorrectable_event),
    .dirty_lost_event(dirty_lost_event),
    .corrected_event(corrected_event),
    .pass_line_stored(pass_line_stored),
    .pass_eviction(pass_eviction),
    .pass_occupancy_update(pass_occupancy_update),
    .pass_segments_delta(pass_segments_delta),
    .pass_lines_delta(pass_lines_delta),
    .victim_sent_event(victim_sent_event),
    .line_stored_event(line_stored_event),
    .eviction_event(eviction_event),
    .occupancy_update_event(occupancy_update),
    .segments_delta_event(segments_delta),
    .lines_delta_event(lines_delta)
  );

  // Stages TA and RD: macros, row register and tag compare

  tag_store u_tag_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_bank(ta_bank[COLUMNS]),
    .tag_row(tag_row),
    .write_load(write_load),
    .write_tag_row(write_tag_row),
    .write_address(write_address),
    .write_booked(booked),
    .write_enable(write_enable),
    .written_tag_row(written_tag_row),
    .lru_write(lru_write),
    .lru_address(lru_address),
    .lru_word(lru_word),
    .clear_enable(clear_enable),
    .clear_address(clear_address),
    .port_maybe(port_busy),
    .lru_pending(lru_pending)
  );

  data_store #(
    .WORDS_PER_CYCLE(WORDS_PER_CYCLE)
  ) u_data_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_address(read_address),
    .row_load(row_load),
    .row_bank(ta_bank[COLUMNS-1:0]),
    .row(rd_row),
    .write_load(write_load),
    .write_row(write_row),
    .write_address(write_address),
    .write_enable(write_enable),
    .written_row(written_row),
    .port_maybe(port_busy)
  );

  tag_lookup #(
    .PENDING(PENDING)
  ) u_tag_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_LOOKUP]),
    .ta_valid(ta_valid),
    .ta_read(ta_read),
    .ta_store(ta_store),
    .ta_flight_stores(ta_flight_stores),
    .ta_flight_others(ta_flight_others),
    .ta_flight_sizes(ta_flight_sizes),
    .ta_claim_stages(ta_claim_stages),
    .ta_claim_tags(ta_claim_tags),
    .ta_claim_lines(ta_claim_lines),
    .c3_size(compressed_size),
    .ta_written_other(ta_written_other),
    .ta_written_line(ta_written_line),
    .ta_line_address(ta_line_address),
    .tag_row(tag_row),
    .rd_hit(rd_hit),
    .rd_may_victim(rd_may_victim),
    .rd_dirty(rd_dirty),
    .rd_start(rd_start),
    .rd_size(rd_size),
    .rd_tag_row(rd_tag_row),
    .port_busy(port_busy),
    .walking(walking),
    .pending_valid(pending_valid),
    .pending_row(pending_row),
    .lru_write(lru_write),
    .lru_pending(lru_pending),
    .lru_address(lru_address),
    .lru_word(lru_word)
  );

  // Row write side: C1 to C3, EN, AL, A1, A2

  compressor #(
    .WORDS_PER_CYCLE(WORDS_PER_CYCLE),
    .SIDE_BITS(1)
  ) u_compressor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(compress_advance),
    .in_valid(compress_valid),
    .in_line(head_data),
    .in_compress_en(compress_enable),
    .in_side(1'b0),
    .out_valid(compressed_valid),
    .out_coded(compressed_line),
    .out_size(compressed_size),
    .out_side(compressed_side)
  );

  ecc_encoder #(
    .SIDE_BITS(1)
  ) u_ecc_encoder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(al_to_a1),
    .in_valid(compressed_valid),
    .in_data(compressed_line),
    .in_side(1'b0),
    .out_valid(encoded_valid),
    .out_segments(encoded_segments),
    .out_side(encoded_side)
  );

  segment_allocator u_segment_allocator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_ALLOCATOR]),
    .al_load(al_load),
    .rd_row(rd_row),
    .rd_tag_row(rd_tag_row),
    .rd_opcode(rd_opcode),
    .rd_internal(rd_internal),
    .rd_error_index(rd_error_index),
    .rd_line_address(rd_line_address),
    .rd_write_count(rd_write_count),
    .ta_row_index(ta_line_address[2 +: ROW_INDEX_BITS]),
    .ta_write_count(ta_write_count),
    .new_size(compressed_size),
    .new_segments(encoded_segments),
    .al_to_a1(al_to_a1),
    .al_valid(al_valid),
    .al_row_index(al_row_index),
    .a1_valid(a1_valid),
    .a1_row_index(a1_row_index),
    .a2_valid(a2_valid),
    .a2_row_index(a2_row_index),
    .stage_writes(stage_writes),
    .stage_stores(stage_stores),
    .stage_sizes(stage_sizes),
    .stage_tag_line(stage_tag_line),
    .hold(hold),
    .booked(booked),
    .write_count(write_count),
    .victim_select(victim_select),
    .victim_take(victim_take),
    .victim_pending(victim_pending),
    .aligner_row(aligner_row),
    .victim_start(victim_start),
    .victim_size(victim_size),
    .victim_line_address(victim_line_address),
    .write_load(write_load),
    .write_row(write_row),
    .write_tag_row(write_tag_row),
    .write_address(write_address),
    .write_enable(write_enable),
    .written_row(written_row),
    .written_tag_row(written_tag_row),
    .internal_done(internal_done),
    .internal_done_index(internal_done_index),
    .line_stored(pass_line_stored),
    .eviction(pass_eviction),
    .occupancy_update(pass_occupancy_update),
    .segments_delta(pass_segments_delta),
    .lines_delta(pass_lines_delta)
  );

  // Read side: AL, EC, D1 to D3

  row_aligner #(
    .SIDE_BITS(SIDE_BITS)
  ) u_row_aligner (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_ALIGNER]),
    .in_valid(aligner_valid),
    .in_row(aligner_row),
    .in_start(aligner_start),
    .in_size(aligner_size),
    .in_side(aligner_side),
    .out_valid(aligned_valid),
    .out_segments(aligned_segments),
    .out_size(aligned_size),
    .out_side(aligned_side)
  );

  ecc_decoder #(
    .SIDE_BITS(SIDE_BITS)
  ) u_ecc_decoder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_DECODER]),
    .in_valid(aligned_valid),
    .in_segments(aligned_segments),
    .in_size(aligned_size),
    .in_side(aligned_side),
    .out_valid(checked_valid),
    .out_data(checked_data),
    .out_corrected(checked_corrected),
    .out_uncorrectable(checked_uncorrectable),
    .out_size(checked_size),
    .out_side(checked_side)
  );

  decompressor #(
    .WORDS_PER_CYCLE(WORDS_PER_CYCLE),
    .SIDE_BITS(SIDE_BITS)
  ) u_decompressor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_DECOMPRESSOR]),
    .in_valid(checked_valid),
    .in_coded(checked_data),
    .in_size(checked_size),
    .in_side(decompress_side),
    .out_valid(line_valid),
    .out_line(line_data),
    .out_side(line_side)
  );

  // Stages ST and RS

  response_stage #(
    .COPIES(2 + ADVANCE_COPIES + COLUMNS)
  ) u_response_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_RESPONSE]),
    .in_valid(response_valid),
    .in_id(response_id),
    .in_hit(response_hit),
    .in_data_valid(response_data_valid),
    .in_data(line_data),
    .full_copies(response_full),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_hit(rsp_hit),
    .rsp_id(rsp_id)
  );

  victim_stage u_victim_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance[ADVANCE_VICTIM]),
    .in_valid(victim_valid),
    .in_line_address(victim_address),
    .in_slot(victim_slot),
    .in_data(line_data),
    .accepted(victim_accepted),
    .accepted_slot(victim_accepted_slot),
    .vic_valid(vic_valid),
    .vic_ready(vic_ready),
    .vic_data(vic_data),
    .vic_addr(vic_addr)
  );

  // Counters and control registers

  event_counters u_event_counters (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .count_enable(count_enable),
    .counter_clear(counter_clear),
    .read_hit(read_hit_event),
    .read_miss(read_miss_event),
    .uncorrectable(uncorrectable_event),
    .dirty_lost(dirty_lost_event),
    .corrected(corrected_event),
    .line_stored(line_stored_event),
    .eviction(eviction_event),
    .victim_sent(victim_sent_event),
    .segments_delta(segments_delta),
    .lines_delta(lines_delta),
    .occupancy_update(occupancy_update),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .read_hit_count(read_hit_count),
    .read_miss_count(read_miss_count),
    .lines_stored_count(lines_stored_count),
    .eviction_count(eviction_count),
    .victim_count(victim_count),
    .occupancy_segments(occupancy_segments),
    .occupancy_lines(occupancy_lines),
    .dirty_lost_event(dirty_lost_stretched)
  );

  axi_register_file #(
    .WORDS_PER_CYCLE(WORDS_PER_CYCLE)
  ) u_axi_register_file (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .scan_en(scan_en),
    .core_reset_early(reset_early),
    .core_reset(reset),
    .axi_reset_early(axi_reset_early),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .compress_enable(compress_enable),
    .count_enable(count_enable),
    .counter_clear(counter_clear),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .read_hit_count(read_hit_count),
    .read_miss_count(read_miss_count),
    .lines_stored_count(lines_stored_count),
    .eviction_count(eviction_count),
    .victim_count(victim_count),
    .occupancy_segments(occupancy_segments),
    .occupancy_lines(occupancy_lines),
    .dirty_lost_event(dirty_lost_stretched),
    .init_busy(walking)
  );

endmodule
