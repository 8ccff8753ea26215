// LLC sub-bank top bench

interface llc_subbank_tb_pins;
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
endinterface

module llc_subbank_tb;

  import llc_tb_pkg::*;
  import llc_reference::*;

  //--------------------------------------------------------------------------
  // Pins
  //--------------------------------------------------------------------------

  llc_subbank_tb_pins pins();
  logic req_valid = 0;
  wire req_ready;
  logic [1:0] req_opcode = 0;
  logic [45:0] req_addr = 0;
  logic [11:0] req_id = 0;
  logic [511:0] req_data = 0;
  wire rsp_valid;
  logic rsp_ready = 0;
  wire [511:0] rsp_data;
  wire rsp_hit;
  wire [11:0] rsp_id;
  wire vic_valid;
  logic vic_ready = 0;
  wire [511:0] vic_data;
  wire [45:0] vic_addr;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  llc_subbank dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_hit(rsp_hit),
    .rsp_id(rsp_id),
    .vic_valid(vic_valid),
    .vic_ready(vic_ready),
    .vic_data(vic_data),
    .vic_addr(vic_addr),
    .axi_clk(pins.axi_clk),
    .axi_rst_n(pins.axi_rst_n),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state, checks and tests
  class llc_bench;

    // ready behaviours
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_ON_VALID = 2;
    localparam int READY_TOGGLE = 3;
    localparam int READY_RANDOM = 4;

    // register offsets
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_CORRECTED = 12'h010;
    localparam logic [11:0] REG_UNCORRECTABLE = 12'h014;
    localparam logic [11:0] REG_READ_HITS = 12'h018;
    localparam logic [11:0] REG_READ_MISSES = 12'h01C;
    localparam logic [11:0] REG_LINES_STORED = 12'h020;
    localparam logic [11:0] REG_EVICTIONS = 12'h024;
    localparam logic [11:0] REG_VICTIMS = 12'h028;
    localparam logic [11:0] REG_OCCUPANCY = 12'h02C;
    localparam logic [31:0] ID_VALUE = 32'h5342_0110;

    localparam logic [1:0] OP_READ = 2'd0;
    localparam logic [1:0] OP_FILL = 2'd1;
    localparam logic [1:0] OP_WRITE = 2'd2;
    localparam logic [1:0] OP_INVALIDATE = 2'd3;

    // Cycles a read must see without row writes, victims or stalls to count as uncontended
    localparam int CALM_CYCLES = 16;

    // Reads streamed behind an uncorrectable read
    localparam int STREAM_READS = 24;

    //--------------------------------------------------------------------------
    // Bench state
    //--------------------------------------------------------------------------

    typedef struct {
      longint serial;
      logic [1:0] opcode;
      logic [45:0] address;
      logic [11:0] id;
      longint accept_cycle;
      bit uncontended;
      int mark;
    } outstanding_t;

    virtual llc_subbank_tb_pins pins;
    string test_name;
    int seed;
    longint period_ps;
    longint watchdog_cycles = 400000;
    llc_model model;
    longint cycle = 0;
    longint axi_cycle = 0;
    bit core_checks = 0;
    bit trace = 0;
    bit failed = 0;
    bit axi_checks = 0;

    // request side
    request_t request_queue [$];
    request_t offer;
    bit offer_active = 0;
    longint since_accept = 1000;
    outstanding_t outstanding [$];
    longint last_row_write_cycle = -1000;
    longint last_row_write_response_cycle = -1000;
    longint last_victim_cycle = -1000;
    longint victim_cycles [logic [45:0]];
    longint last_progress_cycle = 0;
    longint flips_changed_cycle = -1000;
    longint requests_accepted = 0;
    longint responses_seen = 0;
    longint victims_seen = 0;

    // ready behaviours
    int rsp_mode = READY_HIGH;
    int vic_mode = READY_HIGH;
    int rsp_percent = 50;
    int vic_percent = 50;
    longint rsp_low_cycle = 0;

    // reset tracking at the pins
    int core_low_edges = 0;
    int core_high_edges = 0;
    bit walk_done = 0;
    longint walk_done_cycle = 0;
    longint core_reset_flush_cycle = -1000;
    int axi_low_edges = 0;
    int core_low_axi_edges = 0;
    longint axi_release_cycle = -1000;

    // previous samples for stability checks
    bit previous_rsp_pending = 0;
    logic [511:0] previous_rsp_data = 0;
    logic previous_rsp_hit = 0;
    logic [11:0] previous_rsp_id = 0;
    bit previous_vic_pending = 0;
    logic [511:0] previous_vic_data = 0;
    logic [45:0] previous_vic_addr = 0;
    bit previous_b_pending = 0;
    logic [1:0] previous_bresp = 0;
    bit previous_r_pending = 0;
    logic [31:0] previous_rdata = 0;
    logic [1:0] previous_rresp = 0;

    // measurements
    longint mark_accepts [8][$];
    longint mark_responses [8][$];
    int mark_latencies [8][$];
    int uncontended_hits = 0;

    // AXI master
    axi_access axi_queue [$];
    axi_access axi_current;

    // values for the pins after the edge
    logic drive_req_valid = 0;
    logic [1:0] drive_req_opcode = 0;
    logic [45:0] drive_req_addr = 0;
    logic [11:0] drive_req_id = 0;
    logic [511:0] drive_req_data = 0;
    logic drive_rsp_ready = 0;
    logic drive_vic_ready = 0;
    logic drive_awvalid = 0;
    logic [11:0] drive_awaddr = 0;
    logic drive_wvalid = 0;
    logic [31:0] drive_wdata = 0;
    logic [3:0] drive_wstrb = 0;
    logic drive_bready = 0;
    logic drive_arvalid = 0;
    logic [11:0] drive_araddr = 0;
    logic drive_rready = 0;
    bit seen_rsp_valid = 0;
    bit seen_vic_valid = 0;
    logic [45:0] seen_vic_addr = 0;
    bit accepted_at_walk_end = 0;

    // random traffic pool and rows that tests have used
    int used_rows [int];
    int pool_rows [$];
    logic [28:0] pool_tags [$];

    function automatic void fail(input string text);
      if (!failed) begin
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
      end
      failed = 1;
      $finish;
    endfunction

    function automatic void progress(input string text);
      $display("bench %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    //--------------------------------------------------------------------------
    // Core channels
    //--------------------------------------------------------------------------

    function automatic bit next_ready(input int mode, input bit ready_now, input bit valid_now, input bit taken,
                                      input int percent);
      case (mode)
        READY_HIGH: return 1;
        READY_LOW: return 0;
        READY_ON_VALID: return valid_now && !taken;
        READY_TOGGLE: return !ready_now;
        default: return random_chance(percent);
      endcase
    endfunction

    // Sample the core pins at a rising edge of clk and choose what to drive next
    function void core_edge(input logic rst_n, input logic req_valid, input logic req_ready, input logic rsp_valid,
                            input logic rsp_ready, input logic [511:0] rsp_data, input logic rsp_hit,
                            input logic [11:0] rsp_id, input logic vic_valid, input logic vic_ready,
                            input logic [511:0] vic_data, input logic [45:0] vic_addr);
      bit request_taken;
      bit response_taken;
      bit victim_taken;
      bit reset_calm;
      bit quiet;
      bit uncontended;
      bit next_rsp_ready;
      bit next_vic_ready;
      int row_writes_open;
      outstanding_t entry;
      cycle++;
      seen_rsp_valid = rsp_valid;
      seen_vic_valid = vic_valid;
      seen_vic_addr = {vic_addr[45:6], 6'b0};

      // Track the core reset at the pins
      if (rst_n !== 1'b1) begin
        core_low_edges++;
        core_high_edges = 0;
        walk_done = 0;
      end
      else if (core_low_edges > 0) begin
        core_low_edges = 0;
        core_high_edges = 1;
      end
      else if (!walk_done) begin
        core_high_edges++;
      end
      if (core_low_edges >= 4) begin
        core_checks = 1;
      end
      reset_calm = core_low_edges == 0 && cycle - core_reset_flush_cycle > 2;

      if (core_checks) begin
        request_taken = req_valid && req_ready;
        response_taken = rsp_valid && rsp_ready;
        victim_taken = vic_valid && vic_ready;

        // Keep ready low through the reset and the tag walk
        if (core_low_edges >= 4 && req_ready) begin
          fail("req_ready high during the core reset");
        end
        if (core_low_edges == 0 && !walk_done) begin
          if (req_ready) begin
            if (core_high_edges <= 257) begin
              fail($sformatf("req_ready rose %0d cycles after the core reset, before the 256-cycle tag walk",
                             core_high_edges));
            end
            walk_done = 1;
            walk_done_cycle = cycle;
            accepted_at_walk_end = req_valid;
          end
          else if (core_high_edges > 400) begin
            fail("req_ready stayed low 400 cycles after the core reset");
          end
        end

        // Hold valid and payload until taken
        if (previous_rsp_pending && reset_calm) begin
          if (!rsp_valid) begin
            fail("rsp_valid fell before the response was taken");
          end
          if (rsp_data !== previous_rsp_data || rsp_hit !== previous_rsp_hit || rsp_id !== previous_rsp_id) begin
            fail("response payload changed before it was taken");
          end
        end
        if (previous_vic_pending && reset_calm) begin
          if (!vic_valid) begin
            fail("vic_valid fell before the victim was taken");
          end
          if (vic_data !== previous_vic_data || vic_addr !== previous_vic_addr) begin
            fail("victim payload changed before it was taken");
          end
        end

        // Victims
        if (victim_taken) begin
          last_victim_cycle = cycle;
          last_progress_cycle = cycle;
          victims_seen++;
          victim_cycles[{vic_addr[45:6], 6'b0}] = cycle;
          if (vic_addr[5:0] != 0) begin
            fail($sformatf("victim address %h has low bits set", vic_addr));
          end
          if (trace) begin
            $display("trace %0d victim %h data %h", cycle, vic_addr, vic_data);
          end
          if (!model.check_victim(vic_addr, vic_data)) begin
            fail(model.message);
          end
        end
        else if (vic_valid && !model.victims_expected()) begin
          fail($sformatf("victim %h offered when no victim is due", vic_addr));
        end

        // Responses
        if (response_taken) begin
          last_progress_cycle = cycle;
          responses_seen++;
          if (outstanding.size() == 0) begin
            fail($sformatf("response id %h with no request outstanding", rsp_id));
          end
          entry = outstanding.pop_front();
          if (entry.opcode != OP_READ) begin
            last_row_write_response_cycle = cycle;
          end
          if (rsp_id !== entry.id) begin
            fail($sformatf("response id %h, expected %h (request %0d to %h)", rsp_id, entry.id, entry.serial,
                           entry.address));
          end
          if (entry.opcode != OP_READ && rsp_hit !== 1'b1) begin
            fail($sformatf("response to opcode %0d for %h has rsp_hit low", entry.opcode, entry.address));
          end
          if ((entry.opcode != OP_READ || rsp_hit !== 1'b1) && rsp_data !== '0) begin
            fail($sformatf("response to opcode %0d for %h (hit %b) has non-zero data", entry.opcode, entry.address,
                           rsp_hit));
          end
          if (trace) begin
            $display("trace %0d response %0d id %h hit %b data %h", cycle, entry.serial, rsp_id, rsp_hit, rsp_data);
          end
          if (!model.check_response(entry.serial, entry.opcode, entry.address, rsp_hit, rsp_data)) begin
            fail(model.message);
          end
          if (entry.mark > 0) begin
            mark_responses[entry.mark].push_back(cycle);
            mark_latencies[entry.mark].push_back(int'(cycle - entry.accept_cycle));
          end
          if (entry.uncontended && rsp_low_cycle < entry.accept_cycle - CALM_CYCLES) begin
            uncontended_hits++;
            if (cycle - entry.accept_cycle != 10) begin
              fail($sformatf("uncontended read of %h answered in %0d cycles, not 10", entry.address,
                             cycle - entry.accept_cycle));
            end
          end
        end
        else if (rsp_valid && outstanding.size() == 0 && !(core_low_edges >= 2 && core_low_edges <= 4)
                 && cycle - core_reset_flush_cycle > 0) begin
          fail($sformatf("response id %h offered with no request outstanding", rsp_id));
        end

        // Requests
        if (request_taken) begin
          longint serial;
          if (!offer_active) begin
            fail("bench drove req_valid with nothing offered");
          end
          quiet = !model.victims_expected() && !vic_valid && cycle - last_victim_cycle > CALM_CYCLES
                  && flip_entries == 0 && cycle - flips_changed_cycle > CALM_CYCLES;
          row_writes_open = 0;
          foreach (outstanding[index]) begin
            if (outstanding[index].opcode != OP_READ) begin
              row_writes_open++;
            end
          end
          uncontended = offer.opcode == OP_READ && rsp_mode == READY_HIGH
                        && row_writes_open == 0 && cycle - last_row_write_response_cycle > 2
                        && rsp_low_cycle < cycle - CALM_CYCLES
                        && cycle - last_row_write_cycle > CALM_CYCLES && cycle - last_victim_cycle > CALM_CYCLES
                        && !model.victims_expected() && !vic_valid
                        && flip_entries == 0 && cycle - flips_changed_cycle > CALM_CYCLES
                        && cycle - walk_done_cycle > CALM_CYCLES && core_low_edges == 0;
          serial = model.accept(offer.opcode, offer.address, offer.data, cycle, quiet);
          if (trace) begin
            $display("trace %0d request %0d opcode %0d address %h id %h size %0d data %h", cycle, serial, offer.opcode,
                     offer.address, offer.id, compressed_size(offer.data, model.compress_enable), offer.data);
          end
          if (model.message != "") begin
            fail(model.message);
          end
          entry.serial = serial;
          entry.opcode = offer.opcode;
          entry.address = offer.address;
          entry.id = offer.id;
          entry.accept_cycle = cycle;
          entry.uncontended = uncontended;
          entry.mark = offer.mark;
          outstanding.push_back(entry);
          requests_accepted++;
          if (offer.mark > 0) begin
            mark_accepts[offer.mark].push_back(cycle);
          end
          if (offer.opcode != OP_READ) begin
            last_row_write_cycle = cycle;
          end
          if (outstanding.size() == 1) begin
            last_progress_cycle = cycle;
          end
          offer_active = 0;
          since_accept = 0;
        end
        else begin
          since_accept++;
        end

        // Drop what the core reset removes once its synchronized reset has acted
        if (core_low_edges == 4) begin
          outstanding.delete();
          model.reset_core();
          core_reset_flush_cycle = cycle;
        end

        if (outstanding.size() > 0 && cycle - last_progress_cycle > 4000) begin
          fail($sformatf("no response for 4000 cycles, %0d outstanding, first to %h", outstanding.size(),
                         outstanding[0].address));
        end

        previous_rsp_pending = rsp_valid && !rsp_ready;
        previous_rsp_data = rsp_data;
        previous_rsp_hit = rsp_hit;
        previous_rsp_id = rsp_id;
        previous_vic_pending = vic_valid && !vic_ready;
        previous_vic_data = vic_data;
        previous_vic_addr = vic_addr;
      end

      // Offer the next request once its gap has passed
      if (!offer_active && request_queue.size() > 0 && since_accept >= request_queue[0].gap) begin
        offer = request_queue.pop_front();
        offer_active = 1;
      end
      drive_req_valid = offer_active;
      if (offer_active) begin
        drive_req_opcode = offer.opcode;
        drive_req_addr = offer.address;
        drive_req_id = offer.id;
        drive_req_data = offer.data;
      end
      else begin
        drive_req_opcode = 2'(random_word());
        drive_req_addr = {14'(random_word()), random_word()};
        drive_req_id = 12'(random_word());
        drive_req_data = {16{random_word()}};
      end

      // Drive the ready pins
      next_rsp_ready = next_ready(rsp_mode, rsp_ready, rsp_valid, rsp_valid && rsp_ready, rsp_percent);
      next_vic_ready = next_ready(vic_mode, vic_ready, vic_valid, vic_valid && vic_ready, vic_percent);
      drive_rsp_ready = next_rsp_ready;
      drive_vic_ready = next_vic_ready;
      if (!next_rsp_ready) begin
        rsp_low_cycle = cycle + 1;
      end
      if (model != null && (!rsp_ready || !next_rsp_ready || vic_valid || model.victims_expected() || flip_entries != 0
          || core_low_edges > 0 || !walk_done)) begin
        model.note_disturbance(cycle);
      end

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      end
    endfunction

    //--------------------------------------------------------------------------
    // AXI channels
    //--------------------------------------------------------------------------

    // Sample the AXI pins at a rising edge of axi_clk and choose what to drive next
    function void axi_edge(input logic rst_n, input logic axi_rst_n, input logic s_axi_awvalid,
                           input logic s_axi_awready, input logic s_axi_wvalid, input logic s_axi_wready,
                           input logic s_axi_bvalid, input logic s_axi_bready, input logic [1:0] s_axi_bresp,
                           input logic s_axi_arvalid, input logic s_axi_arready, input logic s_axi_rvalid,
                           input logic s_axi_rready, input logic [31:0] s_axi_rdata, input logic [1:0] s_axi_rresp);
      bit address_taken;
      bit data_taken;
      bit response_taken;
      bit read_address_taken;
      bit read_taken;
      bit in_reset;
      bit write_open;
      bit read_open;
      axi_cycle++;

      if (axi_rst_n !== 1'b1) begin
        axi_low_edges++;
      end
      else if (axi_low_edges > 0) begin
        axi_low_edges = 0;
        axi_release_cycle = axi_cycle;
      end
      if (rst_n !== 1'b1) begin
        core_low_axi_edges++;
      end
      else begin
        core_low_axi_edges = 0;
      end
      if (axi_low_edges >= 4) begin
        axi_checks = 1;
      end
      in_reset = axi_low_edges > 0 || axi_cycle - axi_release_cycle < 3;

      if (axi_checks) begin
        // Keep the AXI ready outputs low while either reset is in force
        // Allow one more AXI edge for the core reset, whose second stage crosses into the AXI domain through a register
        if ((axi_low_edges >= 4 || core_low_axi_edges >= 5) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
          fail($sformatf("AXI ready high during the %s reset", axi_low_edges >= 4 ? "AXI" : "core"));
        end

        // Hold valid and payload until taken
        if (previous_b_pending && !in_reset) begin
          if (!s_axi_bvalid || s_axi_bresp !== previous_bresp) begin
            fail("write response dropped or changed before it was taken");
          end
        end
        if (previous_r_pending && !in_reset) begin
          if (!s_axi_rvalid || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp) begin
            fail("read data dropped or changed before it was taken");
          end
        end

        if (axi_low_edges > 0) begin
          // Abandon the access in flight as the reset clears the slave
          if (axi_current != null) begin
            axi_current.aborted = 1;
            axi_current.done = 1;
            axi_current = null;
          end
          if (axi_low_edges == 4) begin
            model.reset_axi();
          end
        end
        else begin
          address_taken = s_axi_awvalid && s_axi_awready;
          data_taken = s_axi_wvalid && s_axi_wready;
          response_taken = s_axi_bvalid && s_axi_bready;
          read_address_taken = s_axi_arvalid && s_axi_arready;
          read_taken = s_axi_rvalid && s_axi_rready;
          // Note what the access in flight has seen
          write_open = 0;
          read_open = 0;
          if (axi_current != null) begin
            if (axi_current.write) begin
              if (address_taken) begin
                axi_current.address_done = 1;
              end
              if (data_taken) begin
                axi_current.data_done = 1;
              end
              write_open = axi_current.address_done && axi_current.data_done;
            end
            else begin
              if (read_address_taken) begin
                axi_current.address_done = 1;
              end
              read_open = axi_current.address_done;
            end
          end
          if (response_taken) begin
            if (!write_open) begin
              fail("write response with no complete write outstanding");
            end
            axi_current.response = s_axi_bresp;
            axi_current.done = 1;
            axi_current = null;
          end
          else if (read_taken) begin
            if (!read_open) begin
              fail("read data with no read outstanding");
            end
            axi_current.read_data = s_axi_rdata;
            axi_current.response = s_axi_rresp;
            axi_current.done = 1;
            axi_current = null;
          end
          if (!in_reset) begin
            if (s_axi_bvalid && !response_taken && !write_open) begin
              fail("write response offered with no complete write outstanding");
            end
            if (s_axi_rvalid && !read_taken && !read_open) begin
              fail("read data offered with no read outstanding");
            end
          end
          if (axi_current != null) begin
            axi_current.waited++;
            if (axi_current.write && s_axi_bvalid && write_open) begin
              axi_current.seen_valid++;
            end
            if (!axi_current.write && s_axi_rvalid && read_open) begin
              axi_current.seen_valid++;
            end
            if (axi_current.waited > 3000) begin
              fail($sformatf("AXI %s of %h not finished in 3000 cycles", axi_current.write ? "write" : "read",
                             axi_current.address));
            end
          end
        end
        previous_b_pending = s_axi_bvalid && !s_axi_bready;
        previous_bresp = s_axi_bresp;
        previous_r_pending = s_axi_rvalid && !s_axi_rready;
        previous_rdata = s_axi_rdata;
        previous_rresp = s_axi_rresp;
      end

      // Start the next access outside the AXI reset
      if (axi_current == null && axi_queue.size() > 0 && axi_rst_n === 1'b1 && axi_checks) begin
        axi_current = axi_queue.pop_front();
      end
      if (axi_current != null) begin
        drive_awvalid = axi_current.write && !axi_current.address_done
                         && axi_current.waited >= axi_current.address_delay;
        drive_awaddr = axi_current.address;
        drive_wvalid = axi_current.write && !axi_current.data_done && axi_current.waited >= axi_current.data_delay;
        drive_wdata = axi_current.data;
        drive_wstrb = axi_current.strobe;
        drive_bready = axi_current.write && axi_current.address_done && axi_current.data_done
                        && axi_current.seen_valid >= axi_current.response_delay;
        drive_arvalid = !axi_current.write && !axi_current.address_done
                         && axi_current.waited >= axi_current.address_delay;
        drive_araddr = axi_current.address;
        drive_rready = !axi_current.write && axi_current.address_done
                        && axi_current.seen_valid >= axi_current.response_delay;
      end
      else begin
        drive_awvalid = 0;
        drive_wvalid = 0;
        drive_bready = 0;
        drive_arvalid = 0;
        drive_rready = 0;
        drive_awaddr = 12'(random_word());
        drive_araddr = 12'(random_word());
        drive_wdata = random_word();
        drive_wstrb = 4'(random_word());
      end
    endfunction

    //--------------------------------------------------------------------------
    // Bench tasks
    //--------------------------------------------------------------------------

    task automatic cycles(input int count);
      repeat (count) @(posedge pins.clk);
    endtask

    // Push one request with random bits 5:0 in its address, which the block ignores
    task automatic push_request(input logic [1:0] opcode, input logic [45:0] address, input logic [511:0] data,
                                input int gap = 0, input int mark = 0);
      request_t entry;
      entry.opcode = opcode;
      entry.address = {address[45:6], 6'(random_word())};
      entry.id = 12'(random_word());
      entry.data = {16{random_word()}};
      if (opcode == OP_FILL || opcode == OP_WRITE) begin
        entry.data = data;
      end
      entry.gap = gap;
      entry.mark = mark;
      request_queue.push_back(entry);
    endtask

    task automatic fill_line(input logic [45:0] address, input logic [511:0] data, input int gap = 0);
      push_request(OP_FILL, address, data, gap);
    endtask

    task automatic write_line(input logic [45:0] address, input logic [511:0] data, input int gap = 0);
      push_request(OP_WRITE, address, data, gap);
    endtask

    task automatic read_line(input logic [45:0] address, input int gap = 0, input int mark = 0);
      push_request(OP_READ, address, '0, gap, mark);
    endtask

    task automatic invalidate_line(input logic [45:0] address, input int gap = 0);
      push_request(OP_INVALIDATE, address, '0, gap);
    endtask

    task automatic wait_requests_sent();
      while (request_queue.size() > 0 || offer_active) begin
        @(posedge pins.clk);
      end
    endtask

    // Wait until nothing is queued or outstanding and the victim channel has been quiet a while
    task automatic wait_idle(input int settle = 12);
      longint start;
      int quiet_cycles;
      start = cycle;
      quiet_cycles = 0;
      while (quiet_cycles < settle) begin
        @(posedge pins.clk);
        if (request_queue.size() > 0 || offer_active || outstanding.size() > 0 || seen_vic_valid || seen_rsp_valid) begin
          quiet_cycles = 0;
        end
        else begin
          quiet_cycles++;
        end
        if (cycle - start > 30000) begin
          fail($sformatf("bench waited 30000 cycles for the block to go idle, %0d outstanding",
                         outstanding.size()));
        end
      end
      if (vic_mode == READY_LOW) begin
        fail("bench waits for idle with the victim channel blocked");
      end
      if (!model.victims_drained()) begin
        fail(model.message);
      end
    endtask

    // Wait until the response (0) or victim (1) channel offers something
    task automatic wait_valid(input bit victim, input string what);
      longint start;
      start = cycle;
      while (!(victim ? seen_vic_valid : seen_rsp_valid)) begin
        @(posedge pins.clk);
        if (cycle - start > 300) begin
          fail($sformatf("no %s came up to hold through the reset", what));
        end
      end
    endtask

    task automatic wait_walk();
      longint start;
      start = cycle;
      while (!walk_done || pins.rst_n !== 1'b1) begin
        @(posedge pins.clk);
        if (cycle - start > 2000) begin
          fail("req_ready never came back after the core reset");
        end
      end
    endtask

    // Pulse the core reset between clock edges
    task automatic core_reset(input int length = 10);
      @(posedge pins.clk);
      #(period_ps / 4 * 1ps);
      pins.rst_n = 0;
      repeat (length) @(posedge pins.clk);
      #(period_ps / 4 * 1ps);
      pins.rst_n = 1;
    endtask

    task automatic axi_reset(input int length = 10);
      @(posedge pins.axi_clk);
      #(period_ps / 4 * 1ps);
      pins.axi_rst_n = 0;
      repeat (length) @(posedge pins.axi_clk);
      #(period_ps / 4 * 1ps);
      pins.axi_rst_n = 1;
    endtask

    task automatic axi_run(input axi_access access);
      axi_queue.push_back(access);
      while (!access.done) begin
        @(posedge pins.axi_clk);
      end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 input int response_delay = 0, input int address_delay = 0);
      axi_access access;
      access = new(0, address, '0, '0);
      access.response_delay = response_delay;
      access.address_delay = address_delay;
      axi_run(access);
      if (access.aborted) begin
        fail($sformatf("AXI read of %h abandoned by a reset", address));
      end
      data = access.read_data;
      response = access.response;
      if (trace) begin
        $display("trace %0d register %h read %h response %b", cycle, address, data, response);
      end
    endtask

    // Note what a completed write does to the control bits and counters
    function automatic void model_register_write(input logic [11:0] address, input logic [31:0] data,
                                                 input logic [3:0] strobe);
      case ({address[11:2], 2'b00})
        REG_CTRL: begin
          if (strobe[0]) begin
            model.compress_enable = data[0];
            model.count_enable = data[1];
          end
        end
        REG_STATUS: begin
          if (strobe[0] && data[0]) begin
            model.clear_sticky();
          end
        end
        REG_CORRECTED: model.clear_counter(COUNT_CORRECTED);
        REG_UNCORRECTABLE: model.clear_counter(COUNT_UNCORRECTABLE);
        REG_READ_HITS: model.clear_counter(COUNT_READ_HITS);
        REG_READ_MISSES: model.clear_counter(COUNT_READ_MISSES);
        REG_LINES_STORED: model.clear_counter(COUNT_LINES_STORED);
        REG_EVICTIONS: model.clear_counter(COUNT_EVICTIONS);
        REG_VICTIMS: model.clear_counter(COUNT_VICTIMS);
        default: ;
      endcase
    endfunction

    function automatic bit register_listed(input logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      return word == REG_ID || word == REG_CTRL || word == REG_STATUS
             || (word >= REG_CORRECTED && word <= REG_OCCUPANCY);
    endfunction

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                  input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
      axi_access access;
      access = new(1, address, data, strobe);
      access.address_delay = address_delay;
      access.data_delay = data_delay;
      access.response_delay = response_delay;
      axi_run(access);
      if (access.aborted) begin
        fail($sformatf("AXI write of %h abandoned by a reset", address));
      end
      if (access.response !== (register_listed(address) ? 2'b00 : 2'b10)) begin
        fail($sformatf("AXI write of %h answered %b", address, access.response));
      end
      model_register_write(address, data, strobe);
    endtask

    function automatic int counter_of(input logic [11:0] word);
      case (word)
        REG_CORRECTED: return COUNT_CORRECTED;
        REG_UNCORRECTABLE: return COUNT_UNCORRECTABLE;
        REG_READ_HITS: return COUNT_READ_HITS;
        REG_READ_MISSES: return COUNT_READ_MISSES;
        REG_LINES_STORED: return COUNT_LINES_STORED;
        REG_EVICTIONS: return COUNT_EVICTIONS;
        REG_VICTIMS: return COUNT_VICTIMS;
        default: return -1;
      endcase
    endfunction

    function automatic string register_name(input logic [11:0] word);
      case (word)
        REG_ID: return "ID";
        REG_CTRL: return "CTRL";
        REG_STATUS: return "STATUS";
        REG_CORRECTED: return "CORRECTED";
        REG_UNCORRECTABLE: return "UNCORRECTABLE";
        REG_READ_HITS: return "READ_HITS";
        REG_READ_MISSES: return "READ_MISSES";
        REG_LINES_STORED: return "LINES_STORED";
        REG_EVICTIONS: return "EVICTIONS";
        REG_VICTIMS: return "VICTIMS";
        REG_OCCUPANCY: return "OCCUPANCY";
        default: return $sformatf("offset %h", word);
      endcase
    endfunction

    // Judge a register value against the model
    function automatic string register_mismatch(input logic [11:0] address, input logic [31:0] data,
                                                input logic [1:0] response, input bit init_busy);
      logic [11:0] word;
      longint low;
      longint high;
      longint lines_low;
      longint lines_high;
      bit sticky_low;
      bit sticky_high;
      word = {address[11:2], 2'b00};
      if (!register_listed(address)) begin
        if (response !== 2'b10 || data !== '0) begin
          return $sformatf("unlisted offset %h read %h with response %b, expected zero with SLVERR", address, data,
                           response);
        end
        return "";
      end
      if (response !== 2'b00) begin
        return $sformatf("%s read answered %b", register_name(word), response);
      end
      case (word)
        REG_ID: begin
          if (data !== ID_VALUE) begin
            return $sformatf("ID read %h, expected %h", data, ID_VALUE);
          end
        end
        REG_CTRL: begin
          if (data !== {30'b0, model.count_enable, model.compress_enable}) begin
            return $sformatf("CTRL read %h, expected %h", data, {30'b0, model.count_enable, model.compress_enable});
          end
        end
        REG_STATUS: begin
          model.sticky_range(sticky_low, sticky_high);
          if (data[31:2] !== '0 || data[1] !== init_busy || data[0] < sticky_low || data[0] > sticky_high) begin
            return $sformatf("STATUS read %h, expected INIT_BUSY %b and DIRTY_LOST %b to %b", data, init_busy,
                             sticky_low, sticky_high);
          end
        end
        REG_OCCUPANCY: begin
          model.occupancy_range(low, high, lines_low, lines_high);
          if (data[15:0] < low || data[15:0] > high || data[31:16] < lines_low || data[31:16] > lines_high) begin
            return $sformatf("OCCUPANCY read %0d segments and %0d lines, expected %0d to %0d segments and %0d to %0d lines",
                             data[15:0], data[31:16], low, high, lines_low, lines_high);
          end
        end
        default: begin
          model.counter_range(counter_of(word), low, high);
          if (data < low || data > high) begin
            return $sformatf("%s read %0d, expected %0d%s", register_name(word), data, low,
                             high != low ? $sformatf(" to %0d", high) : "");
          end
        end
      endcase
      return "";
    endfunction

    task automatic check_register(input logic [11:0] address, input bit init_busy = 0, input int response_delay = 0);
      logic [31:0] data;
      logic [1:0] response;
      string mismatch;
      read_register(address, data, response, response_delay);
      mismatch = register_mismatch(address, data, response, init_busy);
      if (mismatch != "") begin
        fail(mismatch);
      end
    endtask

    task automatic check_all_registers();
      for (int offset = 0; offset <= 'h2C; offset += 4) begin
        check_register(12'(offset));
      end
    endtask

    // Invalidate every line the model may hold, then check that the block is empty
    task automatic flush_lines(input bit check = 1);
      logic [45:0] lines [$];
      model.possible_lines(lines);
      foreach (lines[index]) begin
        invalidate_line(lines[index], random_chance(80) ? 0 : random_below(3));
      end
      wait_idle();
      lines.delete();
      model.possible_lines(lines);
      if (lines.size() != 0) begin
        fail($sformatf("line %h still present after the flush", lines[0]));
      end
      if (check) begin
        check_register(REG_OCCUPANCY);
      end
    endtask

    // Random address of the traffic pool
    function automatic logic [45:0] pool_address();
      return line_address(pool_tags[random_below(pool_tags.size())], pool_rows[random_below(pool_rows.size())],
                          random_below(4));
    endfunction

    function automatic void make_pool(input int rows, input int tags, input bit one_bank = 0);
      int row;
      pool_rows.delete();
      pool_tags.delete();
      while (pool_rows.size() < rows) begin
        row = random_below(512);
        if (one_bank) begin
          row = row & ~1;
        end
        if (!(row inside {pool_rows})) begin
          pool_rows.push_back(row);
        end
      end
      while (pool_tags.size() < tags) begin
        pool_tags.push_back(29'(random_word()));
      end

      // Reach the edges of the row and tag fields now and then
      if (random_chance(30)) begin
        pool_rows[0] = one_bank ? (random_chance(50) ? 0 : 510) : (random_chance(50) ? 0 : 511);
      end
      if (random_chance(30)) begin
        pool_tags[0] = random_chance(50) ? 29'h0 : 29'h1FFF_FFFF;
      end
      foreach (pool_rows[index]) begin
        used_rows[pool_rows[index]] = 1;
      end
    endfunction

    // Queue random legal requests over the pool
    task automatic random_traffic(input int count, input int read_percent = 45, input int write_percent = 20,
                                  input int invalidate_percent = 10, input int gap_percent = 20,
                                  input int max_gap = 3);
      int choice;
      logic [1:0] opcode;
      for (int index = 0; index < count; index++) begin
        choice = random_below(100);
        if (choice < read_percent) begin
          opcode = OP_READ;
        end
        else if (choice < read_percent + write_percent) begin
          opcode = OP_WRITE;
        end
        else if (choice < read_percent + write_percent + invalidate_percent) begin
          opcode = OP_INVALIDATE;
        end
        else begin
          opcode = OP_FILL;
        end
        push_request(opcode, pool_address(), random_line(), random_chance(gap_percent) ? random_range(1, max_gap) : 0);
      end
    endtask

    // Read, then leave the bank alone long enough for the LRU update to land
    task automatic quiet_read(input logic [45:0] address);
      wait_idle();
      read_line(address);
      wait_idle();
      cycles(QUIET_CYCLES + 4);
    endtask

    function automatic void inject_segment(input int row, input int segment, input logic [71:0] flips);
      inject_flip(KIND_DATA, row & 1, segment / 2, row >> 1, 128'(flips[63:0]) << (64 * (segment % 2)));
      inject_flip(KIND_CHECK, row & 1, segment / 16, row >> 1, 128'(flips[71:64]) << (8 * (segment % 16)));
      flips_changed_cycle = cycle;
    endfunction

    function automatic void remove_flips();
      clear_flips();
      flips_changed_cycle = cycle;
    endfunction

    function automatic void expect_known(input logic [45:0] address, input int known, input string where);
      if (model.line_known(address) != known) begin
        fail($sformatf("bench: %s expects line %h %s in the model%s", where, address,
                       known == 1 ? "present" : (known == 0 ? "absent" : "open"),
                       model.describe_row(address_row(address))));
      end
    endfunction

    function automatic void clear_marks();
      for (int mark = 0; mark < 8; mark++) begin
        mark_accepts[mark].delete();
        mark_responses[mark].delete();
        mark_latencies[mark].delete();
      end
    endfunction

    function automatic real mean_interval(input longint edges [$]);
      if (edges.size() < 2) begin
        return 0.0;
      end
      return real'(edges[edges.size() - 1] - edges[0]) / real'(edges.size() - 1);
    endfunction

    //--------------------------------------------------------------------------
    // Start and finish
    //--------------------------------------------------------------------------

    task automatic start_bench();
      string problem;
      random_seed(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
      model = new();
      problem = self_check(24);
      if (problem != "") begin
        fail({"model self-check: ", problem});
      end
      progress($sformatf("seed %0d, clock %0d ps", seed, period_ps));

      // Hold both resets from time zero, then release them between edges
      pins.rst_n = 0;
      pins.axi_rst_n = 0;
      repeat (24) @(posedge pins.clk);
      #(period_ps / 4 * 1ps);
      pins.rst_n = 1;
      pins.axi_rst_n = 1;
      rsp_mode = READY_HIGH;
      vic_mode = READY_HIGH;
      wait_walk();
      progress("out of reset");
    endtask

    task automatic finish_bench();
      flush_lines();
      check_all_registers();
      cycles(4);
      progress($sformatf("%0d requests, %0d responses, %0d victims, %0d uncontended reads timed, widest row %0d states",
                         requests_accepted, responses_seen, victims_seen, uncontended_hits,
                         model.largest_candidate_count));
      $display("BENCH PASS");
      $finish;
    endtask

    //--------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------

    //--------------------------------------------------------------------------
    // Test helpers
    //--------------------------------------------------------------------------

    // Pick a row that no earlier step of this run used
    function automatic int fresh_row(input int bank = -1);
      int row;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        row = random_below(512);
        if (bank >= 0) begin
          row = (row & ~1) | bank;
        end
        if (!used_rows.exists(row) && !used_rows.exists((row + 2) % 512) && !used_rows.exists((row + 510) % 512)) begin
          used_rows[row] = 1;
          return row;
        end
      end
      fail("bench ran out of fresh rows");
      return 0;
    endfunction

    function automatic logic [28:0] fresh_tag();
      return 29'(random_word());
    endfunction

    // Read every line that the model holds in some rows
    task automatic read_rows(input int rows [$], input int gap = 0);
      logic [45:0] lines [$];
      model.possible_lines(lines);
      foreach (lines[index]) begin
        if (address_row(lines[index]) inside {rows}) begin
          read_line(lines[index], gap);
        end
      end
    endtask

    task automatic read_super_block(input logic [28:0] tag, input int row, input int gap = 0);
      for (int line = 0; line < 4; line++) begin
        read_line(line_address(tag, row, line), gap);
      end
    endtask

    function automatic void expect_lru(input int row, input int oldest_first [4], input string where);
      int order [4];
      model.settle_all(cycle);
      if (!model.row_known(row)) begin
        fail($sformatf("bench: %s left row %0d open%s", where, row, model.describe_row(row)));
      end
      order = oldest_first;
      if (model.row_lru(row) != (1 << lru_find(order))) begin
        fail($sformatf("bench: %s left row %0d with LRU orders {%s}, wanted %0d%0d%0d%0d", where, row,
                       lru_text(model.row_lru(row)), order[0], order[1], order[2], order[3]));
      end
    endfunction

    function automatic void expect_marks(input int mark, input int count, input string where);
      if (mark_responses[mark].size() != count) begin
        fail($sformatf("%s: %0d of %0d marked responses arrived", where, mark_responses[mark].size(), count));
      end
    endfunction

    //--------------------------------------------------------------------------
    // workload
    //--------------------------------------------------------------------------

    task automatic test_workload();
      logic [31:0] data;
      logic [1:0] response;
      int rows [$];
      logic [45:0] stored [$];
      logic [45:0] address;
      int words_per_cycle;
      real fill_interval;
      real hit_interval;
      int latency;
      longint evictions_low;
      longint evictions_high;

      watchdog_cycles = 60000;
      read_register(REG_ID, data, response);
      if (response !== 2'b00 || data !== ID_VALUE) begin
        fail($sformatf("ID read %h with response %b", data, response));
      end
      words_per_cycle = int'(data[7:0]);

      // Fill two super-blocks of two lines in 128 rows of both banks, one row after another
      progress("non-evicting fills to 128 rows");
      for (int index = 0; index < 128; index++) begin
        rows.push_back(4 * index + index % 2);
      end
      pool_rows = rows;
      pool_tags.delete();
      for (int index = 0; index < 4; index++) begin
        pool_tags.push_back(fresh_tag());
      end
      clear_marks();
      for (int slot = 0; slot < 4; slot++) begin
        foreach (rows[index]) begin
          address = line_address(pool_tags[(slot / 2 + index) % 4], rows[index], slot % 2 + 2 * (index % 2));
          stored.push_back(address);
          push_request(OP_FILL, address, random_line(), 0, 1);
        end
      end
      wait_idle();
      model.counter_range(COUNT_EVICTIONS, evictions_low, evictions_high);
      if (evictions_high != 0) begin
        fail("bench: the workload fills evicted");
      end
      check_register(REG_EVICTIONS);
      fill_interval = mean_interval(mark_accepts[1]);

      // Stream read hits one a cycle
      progress("sustained read hits");
      for (int index = 0; index < 1024; index++) begin
        read_line(stored[random_below(stored.size())], 0, 2);
      end
      wait_idle();
      hit_interval = mean_interval(mark_responses[2]);
      latency = mark_latencies[2][0];
      foreach (mark_latencies[2][index]) begin
        if (mark_latencies[2][index] != 10) begin
          fail($sformatf("hit %0d of the stream answered in %0d cycles, not 10", index, mark_latencies[2][index]));
        end
      end

      // Keep the block busy with mixed work for the power run
      progress("mixed activity");
      random_traffic(600, 70, 10, 5, 10, 2);
      wait_idle();
      check_all_registers();

      $display("FIGURE words_per_cycle %0d", words_per_cycle);
      $display("FIGURE hit_latency %0d", latency);
      $display("FIGURE hit_interval %0.3f", hit_interval);
      $display("FIGURE fill_interval %0.3f", fill_interval);
    endtask

    //--------------------------------------------------------------------------
    // same_row
    //--------------------------------------------------------------------------

    task automatic test_same_row();
      int row;
      int near_row;
      int other_row;
      int rows [$];
      logic [28:0] tags [6];
      logic [45:0] target;
      logic [45:0] probe;
      int sizes [4];
      logic [511:0] data;

      watchdog_cycles = 60000;

      // Read four lines of one super-block back to back
      progress("back-to-back reads of one super-block");
      row = fresh_row();
      tags[0] = fresh_tag();
      sizes = '{3, 1, 6, 8};
      for (int line = 0; line < 4; line++) begin
        fill_line(line_address(tags[0], row, line), line_of_size(sizes[line]));
      end
      wait_idle();
      clear_marks();
      for (int line = 0; line < 4; line++) begin
        read_line(line_address(tags[0], row, line), 0, 1);
      end
      wait_idle();
      expect_marks(1, 4, "back-to-back reads");
      for (int line = 0; line < 4; line++) begin
        if (mark_accepts[1][line] != mark_accepts[1][0] + line || mark_latencies[1][line] != 10) begin
          fail($sformatf("read %0d of the super-block taken at +%0d and answered in %0d cycles", line,
                         mark_accepts[1][line] - mark_accepts[1][0], mark_latencies[1][line]));
        end
      end

      // Read alone at every phase after a fill or write
      progress("a lone read at each phase later a fill");
      near_row = (row + 2) % 512;
      other_row = (row + 1) % 512;
      used_rows[near_row] = 1;
      used_rows[other_row] = 1;
      tags[1] = fresh_tag();
      fill_line(line_address(tags[1], near_row, 0), random_line());
      fill_line(line_address(tags[1], other_row, 0), random_line());
      fill_line(line_address(tags[1], row, 1), line_of_size(2));
      wait_idle();
      for (int phase = 0; phase <= 13; phase++) begin
        for (int variant = 0; variant < 4; variant++) begin
          target = line_address(tags[0], row, random_below(4));
          case (variant)
            0: probe = target;
            1: probe = line_address(random_chance(50) ? tags[1] : tags[0], row, (address_line(target) + 1) % 4);
            2: probe = line_address(tags[1], near_row, 0);
            default: probe = line_address(tags[1], other_row, 0);
          endcase
          push_request(phase % 2 ? OP_WRITE : OP_FILL, target, line_of_size(random_range(1, 8)));
          read_line(probe, phase);
          wait_idle(4);
        end
      end

      // Fill R, S, R and then R, S, T in turn at the two-cycle rate in one bank
      progress("fills at the two-cycle rate to rows R, S, T of one bank");
      row = fresh_row(0);
      rows = '{row, (row + 2) % 512, (row + 4) % 512};
      used_rows[rows[1]] = 1;
      used_rows[rows[2]] = 1;
      tags[2] = fresh_tag();
      fill_line(line_address(tags[2], rows[0], 0), line_of_size(3));
      fill_line(line_address(tags[2], rows[1], 0), line_of_size(5));
      fill_line(line_address(tags[2], rows[0], 1), line_of_size(4));
      read_rows(rows);
      wait_idle();
      for (int round = 0; round < 3; round++) begin
        for (int line = 0; line < 4; line++) begin
          for (int index = 0; index < 3; index++) begin
            push_request(round == 1 ? OP_WRITE : OP_FILL, line_address(tags[2 + (line + round) % 2], rows[index], line),
                         line_of_size(random_range(1, 7)));
          end
        end
        read_rows(rows);
        wait_idle();
      end

      // Fill the four lines of a new super-block two cycles apart
      progress("four lines of a new super-block");
      row = fresh_row();
      tags[3] = fresh_tag();
      fill_line(line_address(tags[3], row, 2), line_of_size(4));
      wait_idle();
      tags[4] = fresh_tag();
      for (int line = 0; line < 4; line++) begin
        fill_line(line_address(tags[4], row, line), line_of_size(random_range(1, 7)));
      end
      read_super_block(tags[4], row);
      read_super_block(tags[3], row);
      wait_idle();

      // Put two new super-blocks into one empty row, interleaved
      progress("two new super-blocks into one empty row");
      row = fresh_row();
      for (int line = 0; line < 4; line++) begin
        fill_line(line_address(tags[0], row, line), line_of_size(random_range(1, 8)));
        write_line(line_address(tags[1], row, 3 - line), line_of_size(random_range(1, 8)));
      end
      read_super_block(tags[0], row);
      read_super_block(tags[1], row);
      wait_idle();

      // Pair fills, writes and invalidates of one line back to back
      progress("fill, write and invalidate of one line back to back");
      row = fresh_row();
      target = line_address(tags[5], row, 1);
      fill_line(line_address(tags[0], row, 0), line_of_size(3));
      wait_idle();
      for (int round = 0; round < 2; round++) begin
        fill_line(target, random_line());
        invalidate_line(target);
        read_line(target);
        wait_idle();
        write_line(target, random_line());
        invalidate_line(target);
        read_line(target);
        wait_idle();
        write_line(target, random_line());
        wait_idle();
        invalidate_line(target);
        fill_line(target, random_line());
        read_line(target);
        wait_idle();
        write_line(target, random_line());
        fill_line(target, line_of_size(random_range(1, 8)));
        read_line(target);
        invalidate_line(target);
        read_line(target);
        wait_idle();
        expect_known(target, 0, "invalidate later fill");
      end

      // Read row R, then fill it while other reads keep the bank busy
      progress("stale posted LRU word against a fill");
      for (int phase = 2; phase <= 5; phase++) begin
        row = fresh_row(0);
        near_row = (row + 2) % 512;
        other_row = (row + 4) % 512;
        used_rows[near_row] = 1;
        used_rows[other_row] = 1;
        for (int super_tag = 0; super_tag < 4; super_tag++) begin
          tags[super_tag] = fresh_tag();
          for (int line = 0; line < 4; line++) begin
            if (super_tag == 3 || line < 2) begin
              fill_line(line_address(tags[super_tag], row, line), line_of_size(super_tag == 3 ? 2 : 1 + line));
            end
          end
        end
        fill_line(line_address(tags[4], near_row, 0), random_line());
        fill_line(line_address(tags[4], other_row, 0), random_line());
        wait_idle();
        for (int round = 0; round < 2; round++) begin
          // Hit super-tag 0 or 3, then grow a line below super-tag 3's upper fields
          read_line(line_address(tags[round == 0 ? 0 : 3], row, round == 0 ? 0 : 2));
          for (int filler = 0; filler < phase - 1; filler++) begin
            read_line(line_address(tags[4], filler % 2 ? other_row : near_row, 0));
          end
          fill_line(line_address(tags[round == 0 ? 0 : 3], row, round == 0 ? 1 : 1),
                    line_of_size(round == 0 ? 4 : 1));
          for (int filler = 0; filler < 24; filler++) begin
            read_line(line_address(tags[4], filler % 2 ? other_row : near_row, 0));
          end
          for (int super_tag = 0; super_tag < 4; super_tag++) begin
            read_super_block(tags[super_tag], row);
          end
          wait_idle();
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // evictions
    //--------------------------------------------------------------------------

    // Fill a row with super-blocks and pin its LRU order by quiet reads, oldest first
    task automatic pin_order(input int row, input logic [28:0] tags [4], input int oldest_first [4]);
      logic [45:0] lines [$];
      int line;
      model.possible_lines(lines);
      for (int rank = 0; rank < 4; rank++) begin
        line = -1;
        foreach (lines[index]) begin
          if (line < 0 && address_row(lines[index]) == row && address_tag(lines[index]) == tags[oldest_first[rank]]) begin
            line = address_line(lines[index]);
          end
        end
        if (line < 0) begin
          fail("bench: pin_order found no line of a super-block");
        end
        quiet_read(line_address(tags[oldest_first[rank]], row, line));
      end
    endtask

    task automatic test_evictions();
      int row;
      int rows [$];
      logic [28:0] tags [4];
      logic [28:0] extra [3];
      logic [45:0] target;
      logic [45:0] others [4];
      int probe_rows [4];
      longint victims_before;

      watchdog_cycles = 60000;

      // Evict dirty and clean lines from a row whose order the quiet reads pinned
      progress("dirty and clean evictions with the victim channel blocked");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      write_line(line_address(tags[0], row, 0), line_of_size(3));
      write_line(line_address(tags[0], row, 1), line_of_size(4));
      fill_line(line_address(tags[1], row, 0), line_of_size(2));
      fill_line(line_address(tags[1], row, 2), line_of_size(5));
      write_line(line_address(tags[2], row, 0), line_of_size(3));
      fill_line(line_address(tags[2], row, 3), line_of_size(2));
      fill_line(line_address(tags[3], row, 1), line_of_size(4));
      write_line(line_address(tags[3], row, 2), line_of_size(6));
      wait_idle();
      pin_order(row, tags, '{3, 0, 2, 1});
      expect_lru(row, '{3, 0, 2, 1}, "quiet reads");
      vic_mode = READY_LOW;
      extra[0] = fresh_tag();
      fill_line(line_address(extra[0], row, 0), line_of_size(2));
      cycles(80);
      vic_mode = READY_HIGH;
      wait_idle();
      expect_known(line_address(tags[3], row, 2), 0, "evicting the oldest super-tag");
      rows = '{row};
      read_rows(rows);
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        read_super_block(tags[super_tag], row);
      end
      wait_idle();
      extra[1] = fresh_tag();
      write_line(line_address(extra[1], row, 3), line_of_size(8));
      cycles(3);
      vic_mode = READY_LOW;
      cycles(60);
      vic_mode = READY_HIGH;
      read_rows(rows);
      wait_idle();
      check_register(REG_EVICTIONS);
      check_register(REG_VICTIMS);

      // Read a dirty line whose victim waits at the blocked channel
      progress("read of a line whose victim waits at the blocked channel");
      row = fresh_row();
      target = line_address(tags[0], row, 2);
      write_line(target, line_of_size(4));
      fill_line(line_address(tags[1], row, 0), line_of_size(3));
      for (int index = 0; index < 4; index++) begin
        probe_rows[index] = fresh_row();
        others[index] = line_address(tags[2], probe_rows[index], index);
        fill_line(others[index], random_line());
      end
      wait_idle();
      clear_marks();
      vic_mode = READY_LOW;
      invalidate_line(target);
      for (int index = 0; index < 4; index++) begin
        read_line(others[index], 0, 3);
      end
      read_line(target, 0, 4);
      read_line(line_address(tags[1], row, 0), 0, 4);
      cycles(60);
      expect_marks(3, 4, "reads of other rows while a victim waits");
      expect_marks(4, 0, "reads of the victim's row while its victim waits");
      vic_mode = READY_HIGH;
      read_line(target);
      wait_idle();
      expect_known(target, 0, "invalidate of a dirty line");

      // Evict a super-tag with a dirty line and read that line while its victim waits
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
        write_line(line_address(tags[index], row, index), line_of_size(6));
      end
      wait_idle();
      pin_order(row, tags, '{2, 1, 3, 0});
      clear_marks();
      vic_mode = READY_LOW;
      extra[2] = fresh_tag();
      fill_line(line_address(extra[2], row, 1), line_of_size(8));
      read_line(line_address(tags[2], row, 2), 0, 4);
      read_line(line_address(tags[0], row, 0), 0, 4);
      cycles(60);
      expect_marks(4, 0, "read of an evicted line while its victim waits");
      vic_mode = READY_HIGH;
      read_line(line_address(tags[2], row, 2));
      wait_idle();
      expect_known(line_address(tags[2], row, 2), 0, "eviction of the oldest super-tag");

      // Evict four super-tags for one raw line, with P at 8, 8, 8 and 5 segments and Q, S, T at one each
      progress("four evictions for one raw line");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      write_line(line_address(tags[0], row, 0), line_of_size(8));
      fill_line(line_address(tags[0], row, 1), line_of_size(8));
      write_line(line_address(tags[0], row, 2), line_of_size(8));
      fill_line(line_address(tags[0], row, 3), line_of_size(5));
      write_line(line_address(tags[1], row, 1), '0);
      fill_line(line_address(tags[2], row, 2), '0);
      write_line(line_address(tags[3], row, 3), '0);
      wait_idle();
      check_register(REG_OCCUPANCY);
      pin_order(row, tags, '{1, 2, 3, 0});
      expect_lru(row, '{1, 2, 3, 0}, "quiet reads of Q, S, T, P");
      vic_mode = READY_LOW;
      write_line(line_address(extra[0], row, 2), line_of_size(8));
      cycles(100);
      vic_mode = READY_HIGH;
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        read_super_block(tags[super_tag], row);
      end
      read_super_block(extra[0], row);
      wait_idle();
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        for (int line = 0; line < 4; line++) begin
          expect_known(line_address(tags[super_tag], row, line), 0, "four evictions");
        end
      end
      check_register(REG_EVICTIONS);
      check_register(REG_VICTIMS);
      check_register(REG_OCCUPANCY);

      // Store a new super-block in a row that lacks two segments for it
      // Bring the row to 26 segments quietly, right before the fill, and two row writes before it, so that the
      // fill decides on the row read, the newest copy and the older copy in turn. Keep the row clean, because a
      // possible victim would hold the requests behind each row write apart.
      progress("a new super-block two segments short of room");
      for (int variant = 0; variant < 3; variant++) begin
        row = fresh_row();
        foreach (tags[index]) begin
          tags[index] = fresh_tag();
        end
        fill_line(line_address(tags[0], row, 0), line_of_size(8));
        fill_line(line_address(tags[0], row, 1), line_of_size(8));
        fill_line(line_address(tags[1], row, 2), line_of_size(8));
        if (variant == 0) begin
          fill_line(line_address(tags[2], row, 3), line_of_size(2));
        end
        wait_idle();
        if (variant == 0) begin
          check_register(REG_OCCUPANCY);
        end
        else begin
          fill_line(line_address(tags[2], row, 3), line_of_size(2));
        end
        if (variant == 2) begin
          fill_line(line_address(tags[2], fresh_row(), 0), line_of_size(4));
        end
        write_line(line_address(tags[3], row, 0), line_of_size(8));
        rows = '{row};
        read_rows(rows);
        for (int super_tag = 0; super_tag < 4; super_tag++) begin
          read_super_block(tags[super_tag], row);
        end
        wait_idle();
        check_register(REG_EVICTIONS);
        check_register(REG_VICTIMS);
        check_register(REG_OCCUPANCY);
      end

      // Send each victim before the response of the next row write to its row
      progress("victims ahead of the next row write to their row");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      write_line(line_address(tags[0], row, 0), line_of_size(6));
      fill_line(line_address(tags[1], row, 1), line_of_size(6));
      write_line(line_address(tags[2], row, 2), line_of_size(6));
      fill_line(line_address(tags[3], row, 3), line_of_size(6));
      wait_idle();
      pin_order(row, tags, '{0, 1, 2, 3});
      expect_lru(row, '{0, 1, 2, 3}, "quiet reads before the evicting fill");
      clear_marks();
      victims_before = victims_seen;
      fill_line(line_address(fresh_tag(), row, 0), line_of_size(6));
      push_request(OP_FILL, line_address(tags[3], row, 3), line_of_size(6), 0, 5);
      wait_idle();
      expect_marks(5, 1, "fill behind an evicting fill");
      if (victims_seen != victims_before + 1 || last_victim_cycle >= mark_responses[5][0]) begin
        fail($sformatf("fill behind an evicting fill answered at cycle %0d, its row's victim taken at %0d",
                       mark_responses[5][0], last_victim_cycle));
      end
      victims_before = victims_seen;
      invalidate_line(line_address(tags[2], row, 2));
      push_request(OP_FILL, line_address(tags[1], row, 1), line_of_size(6), 0, 6);
      wait_idle();
      expect_marks(6, 1, "fill behind a dirty invalidate");
      if (victims_seen != victims_before + 1 || last_victim_cycle >= mark_responses[6][0]) begin
        fail($sformatf("fill behind a dirty invalidate answered at cycle %0d, its row's victim taken at %0d",
                       mark_responses[6][0], last_victim_cycle));
      end
      rows = '{row};
      read_rows(rows);
      wait_idle();

      // Grow a present line until older super-tags must go
      progress("a present line grows and evicts others");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      fill_line(line_address(tags[0], row, 0), line_of_size(2));
      write_line(line_address(tags[0], row, 1), line_of_size(2));
      write_line(line_address(tags[1], row, 0), line_of_size(8));
      fill_line(line_address(tags[2], row, 0), line_of_size(4));
      write_line(line_address(tags[2], row, 3), line_of_size(4));
      write_line(line_address(tags[3], row, 2), line_of_size(8));
      wait_idle();
      pin_order(row, tags, '{2, 1, 0, 3});
      write_line(line_address(tags[0], row, 0), line_of_size(8));
      fill_line(line_address(tags[0], row, 1), line_of_size(7));
      rows = '{row};
      read_rows(rows);
      for (int super_tag = 0; super_tag < 4; super_tag++) begin
        read_super_block(tags[super_tag], row);
      end
      wait_idle();

      // Churn two rows with dirty lines while the victim channel stalls now and then
      progress("eviction churn with stalls on the victim channel");
      make_pool(2, 7, 1);
      for (int round = 0; round < 6; round++) begin
        random_traffic(60, 35, 40, 5, 10, 2);
        cycles(random_range(10, 60));
        vic_mode = READY_LOW;
        cycles(random_range(20, 80));
        vic_mode = round % 2 ? READY_ON_VALID : READY_HIGH;
        wait_idle();
        vic_mode = READY_HIGH;
      end
      check_all_registers();
    endtask

    //--------------------------------------------------------------------------
    // victim_order
    //--------------------------------------------------------------------------

    // Fail unless a line's victim was taken before the response of a marked later request to its row
    function automatic void expect_victim_first(input logic [45:0] victim, input int mark, input string where);
      logic [45:0] key;
      key = {victim[45:6], 6'b0};
      expect_marks(mark, 1, where);
      if (!victim_cycles.exists(key)) begin
        fail($sformatf("%s: victim %h never taken", where, key));
      end
      progress($sformatf("victim taken at cycle %0d, the later request answered at %0d", victim_cycles[key],
                         mark_responses[mark][0]));
      if (victim_cycles[key] >= mark_responses[mark][0]) begin
        fail($sformatf("%s: later request to row %0d answered at cycle %0d, its victim %h taken at %0d", where,
                       address_row(victim), mark_responses[mark][0], key, victim_cycles[key]));
      end
    endfunction

    task automatic test_victim_order();
      int row;
      logic [28:0] tags [2];
      logic [45:0] target;
      logic [45:0] others [2];
      string where;
      string channel;
      int gap;
      bit blocked;

      watchdog_cycles = cycle + 20000;

      // Write, invalidate and fill one super-block back to back
      // Take both victim slots first in the third variant, with lines of two other rows held at the channel.
      for (int variant = 0; variant < 3; variant++) begin
        case (variant)
          0: where = "victim channel open";
          1: where = "victim channel blocked";
          default: where = "victim slots full";
        endcase
        progress($sformatf("write, invalidate and fill of one super-block, %s", where));
        row = fresh_row();
        tags[0] = fresh_tag();
        target = line_address(tags[0], row, 1);
        if (variant == 2) begin
          for (int index = 0; index < 2; index++) begin
            others[index] = line_address(fresh_tag(), fresh_row(), index);
            write_line(others[index], line_of_size(5));
          end
          wait_idle();
        end
        clear_marks();
        if (variant > 0) begin
          vic_mode = READY_LOW;
        end
        if (variant == 2) begin
          invalidate_line(others[0]);
          invalidate_line(others[1]);
          wait_requests_sent();
          cycles(20);
        end
        push_request(OP_WRITE, target, line_of_size(4), 0, 1);
        push_request(OP_INVALIDATE, target, '0, 0, 1);
        push_request(OP_FILL, line_address(tags[0], row, 2), line_of_size(3), 0, 2);
        wait_requests_sent();
        progress($sformatf("requests taken at +0, +%0d and +%0d", mark_accepts[1][1] - mark_accepts[1][0],
                           mark_accepts[2][0] - mark_accepts[1][0]));
        if (variant > 0) begin
          cycles(variant == 1 ? 30 : 120);
          vic_mode = READY_HIGH;
        end
        wait_idle();
        expect_victim_first(target, 2, where);
      end

      // Write a line, then evict its super-block by a fill one to three cycles later and fill the row again
      // Three raw lines and the written raw line fill the row, so the fill must evict the written line's super-block
      // whatever the LRU order. The third set of variants takes both victim slots first, as above.
      for (int variant = 0; variant < 9; variant++) begin
        gap = variant % 3;
        blocked = variant >= 3;
        case (variant / 3)
          0: channel = "victim channel open";
          1: channel = "victim channel blocked";
          default: channel = "victim slots full";
        endcase
        where = $sformatf("write and an evicting fill at +%0d, %s", gap + 1, channel);
        progress(where);
        row = fresh_row();
        tags[0] = fresh_tag();
        tags[1] = fresh_tag();
        for (int line = 0; line < 4; line++) begin
          if (line != 1) begin
            fill_line(line_address(tags[0], row, line), line_of_size(8));
          end
        end
        if (variant >= 6) begin
          for (int index = 0; index < 2; index++) begin
            others[index] = line_address(fresh_tag(), fresh_row(), index);
            write_line(others[index], line_of_size(5));
          end
        end
        wait_idle();
        clear_marks();
        target = line_address(tags[0], row, 1);
        if (blocked) begin
          vic_mode = READY_LOW;
        end
        if (variant >= 6) begin
          invalidate_line(others[0]);
          invalidate_line(others[1]);
          wait_requests_sent();
          cycles(20);
        end
        write_line(target, line_of_size(8));
        fill_line(line_address(tags[1], row, 0), line_of_size(2), gap);
        push_request(OP_FILL, line_address(tags[1], row, 1), line_of_size(3), 0, 2);
        wait_requests_sent();
        if (blocked) begin
          cycles(variant >= 6 ? 120 : 40);
          vic_mode = READY_HIGH;
        end
        wait_idle();
        expect_known(target, 0, where);
        expect_victim_first(target, 2, where);
      end
    endtask

    //--------------------------------------------------------------------------
    // fill_rate
    //--------------------------------------------------------------------------

    // One request of a rate stream on a row, where size 0 stands for 1 or 2 segments at random
    typedef struct {
      logic [1:0] opcode;
      int block;
      int line;
      int size;
    } row_request_t;

    task automatic push_row_request(input row_request_t request, input logic [28:0] tags [4], input int row,
                                    input int mark);
      push_request(request.opcode, line_address(tags[request.block], row, request.line),
                   line_of_size(request.size > 0 ? request.size : random_range(1, 2)), 0, mark);
    endtask

    // Set up 40 rows alike, then push the measured requests of every row back to back and time them
    task automatic time_row_stream(input string stream, input row_request_t setup [$], input row_request_t measured [$],
                                   input bit spread);
      int rows [$];
      logic [28:0] tags [4];
      real interval;
      string order;
      string kind;

      order = spread ? "spread over the rows" : "one row after the other";
      kind = measured[0].opcode == OP_WRITE ? "writes" : "fills";
      progress($sformatf("%s, %s", stream, order));
      watchdog_cycles = cycle + 20000;
      flush_lines();
      foreach (tags[block]) begin
        tags[block] = fresh_tag();
      end

      // Set up every row
      for (int index = 0; index < 40; index++) begin
        rows.push_back(2 * index + index % 2);
        foreach (setup[step]) begin
          push_row_request(setup[step], tags, rows[index], 0);
        end
      end
      wait_idle();

      // Push the measured requests row by row or spread over the rows
      clear_marks();
      for (int step = 0; step < rows.size() * measured.size(); step++) begin
        if (spread) begin
          push_row_request(measured[step / rows.size()], tags, rows[step % rows.size()], 1);
        end
        else begin
          push_row_request(measured[step % measured.size()], tags, rows[step / measured.size()], 1);
        end
      end
      wait_idle();
      expect_marks(1, rows.size() * measured.size(), stream);

      // Check that nothing was evicted
      foreach (rows[index]) begin
        foreach (setup[step]) begin
          expect_known(line_address(tags[setup[step].block], rows[index], setup[step].line), 1, stream);
        end
        foreach (measured[step]) begin
          expect_known(line_address(tags[measured[step].block], rows[index], measured[step].line), 1, stream);
        end
      end

      interval = mean_interval(mark_accepts[1]);
      progress($sformatf("%0d %s taken one every %0.3f cycles", rows.size() * measured.size(), kind, interval));
      if (interval > 2.0) begin
        fail($sformatf("%s, %s, taken one every %0.3f cycles, not 2", stream, order, interval));
      end
    endtask

    // Take a read of another row three cycles after the second of two stores on consecutive edges, and time it
    task automatic time_read_behind_stores(input logic [1:0] opcode, input logic [45:0] first, input logic [45:0] second,
                                           input int size, input logic [45:0] read_address, input string stored);
      int distance;
      int latency;
      string kind;

      kind = opcode == OP_WRITE ? "writes" : "fills";
      clear_marks();
      push_request(opcode, first, line_of_size(size), 0, 2);
      push_request(opcode, second, line_of_size(size), 0, 2);
      read_line(read_address, 2, 3);
      wait_idle();
      expect_marks(2, 2, $sformatf("two %s %s", kind, stored));
      expect_marks(3, 1, $sformatf("read behind two %s", kind));
      distance = int'(mark_accepts[3][0] - mark_accepts[2][1]);
      latency = mark_latencies[3][0];
      progress($sformatf("%s taken at +0 and +%0d, read of row %0d at +%0d after the second, answered in %0d cycles",
                         kind, mark_accepts[2][1] - mark_accepts[2][0], address_row(read_address), distance, latency));
      if (distance != 3) begin
        fail($sformatf("bench: read taken %0d cycles after the second of two %s, not 3", distance, kind));
      end
      if (latency != 10) begin
        fail($sformatf("read of row %0d taken three cycles after two %s %s answered in %0d cycles, not 10",
                       address_row(read_address), kind, stored, latency));
      end
    endtask

    task automatic test_fill_rate();
      int row;
      int rows [$];
      logic [28:0] tags [2];
      real interval;
      int stream_index;
      int mark;
      int distance;
      int latency;
      string bank;
      string limit;
      string stream;
      row_request_t setup [$];
      row_request_t measured [$];
      logic [28:0] block_tags [4];

      watchdog_cycles = cycle + 20000;
      tags = '{fresh_tag(), fresh_tag()};

      // Write one dirty line into super-tag 0 of 208 empty rows of both banks
      progress("one dirty line in super-tag 0 of 208 rows");
      flush_lines();
      for (int index = 0; index < 208; index++) begin
        rows.push_back(2 * index + index % 2);
        write_line(line_address(tags[0], rows[index], index % 4), line_of_size(random_range(1, 8)));
      end
      wait_idle();

      // Fill a new super-block into 200 of them back to back
      progress("fills of a new super-block into 200 of the rows, back to back");
      clear_marks();
      for (int index = 0; index < 200; index++) begin
        push_request(OP_FILL, line_address(tags[1], rows[index], (index + 1) % 4), line_of_size(random_range(1, 8)), 0,
                     1);
      end
      wait_idle();
      expect_marks(1, 200, "fills behind dirty lines");
      for (int index = 0; index < 200; index++) begin
        expect_known(line_address(tags[0], rows[index], index % 4), 1, "fills behind dirty lines");
      end
      interval = mean_interval(mark_accepts[1]);
      progress($sformatf("200 fills taken one every %0.3f cycles", interval));
      if (interval > 2.0) begin
        fail($sformatf("fills of new super-blocks into rows with a dirty line taken one every %0.3f cycles, not 2",
                       interval));
      end

      // Read a row of either bank one to four cycles after a fill into one of the last eight rows
      progress("reads taken one to four cycles after such a fill");
      for (int index = 0; index < 8; index++) begin
        stream_index = 20 * index + (index % 2 == 0 ? 1 - rows[200 + index] % 2 : rows[200 + index] % 2);
        mark = 2;
        bank = "other";
        limit = "10";
        if (index % 2 == 1) begin
          mark = 3;
          bank = "same";
          limit = "at most 11";
        end
        clear_marks();
        push_request(OP_FILL, line_address(tags[1], rows[200 + index], (index + 1) % 4), line_of_size(4), 0, 4);
        read_line(line_address(tags[1], rows[stream_index], (stream_index + 1) % 4), index / 2, mark);
        wait_idle();
        expect_marks(mark, 1, "read behind a fill");
        distance = int'(mark_accepts[mark][0] - mark_accepts[4][0]);
        latency = mark_latencies[mark][0];
        if (distance != index / 2 + 1) begin
          fail($sformatf("bench: read taken %0d cycles after the fill, not %0d", distance, index / 2 + 1));
        end
        progress($sformatf("read of row %0d, %s bank, taken at +%0d, answered in %0d cycles", rows[stream_index], bank,
                           distance, latency));
        if (mark == 2 ? latency != 10 : latency > 11) begin
          fail($sformatf("read of row %0d taken %0d cycles after a fill into row %0d answered in %0d cycles, not %s",
                         rows[stream_index], distance, rows[200 + index], latency, limit));
        end
      end

      // Fill four lines of a new super-block into each of 200 rows with one dirty line, back to back
      progress("fills of four lines of a new super-block into 200 rows with a dirty line, back to back");
      watchdog_cycles = cycle + 30000;
      flush_lines();
      tags = '{fresh_tag(), fresh_tag()};
      rows.delete();
      for (int index = 0; index < 200; index++) begin
        rows.push_back(2 * index + index % 2);
        write_line(line_address(tags[0], rows[index], 0), line_of_size(1));
      end
      wait_idle();
      clear_marks();
      foreach (rows[index]) begin
        for (int line = 0; line < 4; line++) begin
          push_request(OP_FILL, line_address(tags[1], rows[index], line), line_of_size(random_range(1, 2)), 0, 1);
        end
      end
      wait_idle();
      expect_marks(1, 800, "four fills a row behind a dirty line");
      interval = mean_interval(mark_accepts[1]);
      progress($sformatf("800 fills taken one every %0.3f cycles", interval));
      if (interval > 2.0) begin
        fail($sformatf("fills of four lines of a new super-block into rows with a dirty line taken one every %0.3f cycles, not 2",
                       interval));
      end

      // Write, then fill or write at random, four lines of one super-block into each of 200 empty rows
      for (int mixed = 0; mixed < 2; mixed++) begin
        stream = mixed ? "fills and writes" : "writes";
        progress($sformatf("%s of four lines of one super-block into 200 empty rows, back to back", stream));
        watchdog_cycles = cycle + 30000;
        flush_lines();
        clear_marks();
        foreach (rows[index]) begin
          for (int line = 0; line < 4; line++) begin
            push_request(mixed && random_chance(50) ? OP_FILL : OP_WRITE, line_address(tags[mixed], rows[index], line),
                         line_of_size(random_range(1, 2)), 0, 1);
          end
        end
        wait_idle();
        expect_marks(1, 800, "four stores a row");
        interval = mean_interval(mark_accepts[1]);
        progress($sformatf("800 %s taken one every %0.3f cycles", stream, interval));
        if (interval > 2.0) begin
          fail($sformatf("%s of four lines of one super-block into empty rows taken one every %0.3f cycles, not 2",
                         stream, interval));
        end
      end

      // Read a row of the other bank three cycles after the second of two writes into an empty row
      progress("read of the other bank three cycles after two writes into an empty row");
      watchdog_cycles = cycle + 20000;
      row = 401;
      time_read_behind_stores(OP_WRITE, line_address(tags[0], row, 0), line_address(tags[0], row, 1), 2,
                              line_address(tags[1], rows[0], 0), $sformatf("into row %0d", row));

      // Time fills and writes behind dirty lines, into full tag rows and into rows with free super-tags, in both orders
      for (int variant = 0; variant < 12; variant++) begin
        setup.delete();
        measured.delete();
        case (variant)
          0, 1, 2: begin
            for (int line = 0; line < 2; line++) begin
              setup.push_back('{OP_WRITE, 0, line, variant == 1 ? 8 : 4});
            end
            for (int line = 0; line < 4; line++) begin
              measured.push_back('{variant == 2 ? OP_WRITE : OP_FILL, 1, line, 0});
            end
            stream = variant == 2 ? "writes" : "fills";
            stream = $sformatf("%s of four lines of a new super-block into 40 rows with two %0d-segment dirty lines",
                               stream, variant == 1 ? 8 : 4);
          end
          3: begin
            setup = '{'{OP_WRITE, 0, 0, 5}, '{OP_FILL, 2, 0, 2}, '{OP_FILL, 3, 0, 2}, '{OP_FILL, 1, 0, 1}};
            for (int line = 1; line < 4; line++) begin
              measured.push_back('{OP_FILL, 1, line, 0});
            end
            stream = "fills of lines 1 to 3 of a clean super-block into 40 rows with a full tag row";
          end
          5: begin
            // Super-blocks A and C in the row leave two super-tags free for X and Y
            setup = '{'{OP_WRITE, 0, 0, 0}, '{OP_FILL, 1, 0, 0}};
            measured = '{'{OP_FILL, 2, 0, 0}, '{OP_FILL, 2, 1, 0}, '{OP_FILL, 3, 0, 0}, '{OP_FILL, 3, 1, 0}};
            stream = "fills of lines 0 and 1 of two new super-blocks into 40 rows with two free super-tags";
          end
          6: begin
            // A, C and D in the row leave one super-tag free for X
            setup = '{'{OP_WRITE, 0, 0, 0}, '{OP_FILL, 1, 0, 0}, '{OP_FILL, 3, 0, 0}};
            measured = '{'{OP_FILL, 2, 0, 0}, '{OP_FILL, 2, 1, 0}, '{OP_FILL, 1, 1, 0}, '{OP_FILL, 3, 1, 0}};
            stream = "fills of lines 0 and 1 of a new super-block and line 1 of two others into 40 rows with one free super-tag";
          end
          7: begin
            // A 2-segment dirty line and four 4-segment lines of C take 18 segments
            setup = '{'{OP_WRITE, 0, 0, 2}, '{OP_FILL, 1, 0, 4}, '{OP_FILL, 1, 1, 4}, '{OP_FILL, 1, 2, 4}, '{OP_FILL, 1, 3, 4}};
            for (int line = 0; line < 4; line++) begin
              measured.push_back('{OP_FILL, 1, line, 4});
            end
            stream = "fills of the four 4-segment lines of a present super-block again into 40 rows of 18 segments";
          end
          8, 9: begin
            // The four lines of C grow from 4 to 5 segments and leave the row at 22 segments
            setup = '{'{OP_WRITE, 0, 0, 2}, '{OP_FILL, 1, 0, 4}, '{OP_FILL, 1, 1, 4}, '{OP_FILL, 1, 2, 4}, '{OP_FILL, 1, 3, 4}};
            for (int line = 0; line < 4; line++) begin
              measured.push_back('{variant == 9 ? OP_WRITE : OP_FILL, 1, line, 5});
            end
            stream = $sformatf("%s of the four 4-segment lines of a present super-block at 5 segments into 40 rows of 18 segments",
                               variant == 9 ? "writes" : "fills");
          end
          10, 11: begin
            // Lines 0 and 1 of C at 8 segments each, and lines 2 and 3 absent, leave the row at 18 segments. Variant 11
            // refills them twice each, so that the first and the last fill in flight both need their credit.
            setup = '{'{OP_WRITE, 0, 0, 2}, '{OP_FILL, 1, 0, 8}, '{OP_FILL, 1, 1, 8}};
            for (int pass = 10; pass <= variant; pass++) begin
              measured.push_back('{OP_FILL, 1, 0, 8});
              measured.push_back('{OP_FILL, 1, 1, 8});
            end
            stream = variant == 11 ? "fills of the two 8-segment lines of a present super-block twice each into 40 rows of 18 segments"
                                   : "fills of the two 8-segment lines of a present super-block again into 40 rows of 18 segments";
          end
          default: begin
            setup = '{'{OP_WRITE, 0, 0, 1}, '{OP_FILL, 1, 0, 1}, '{OP_FILL, 2, 0, 1}, '{OP_FILL, 3, 0, 1}};
            for (int line = 1; line < 4; line++) begin
              measured.push_back('{OP_FILL, 1, line, 1});
              measured.push_back('{OP_FILL, 2, line, 1});
            end
            stream = "fills of lines 1 to 3 of two clean super-blocks in turn into 40 rows with a full tag row";
          end
        endcase
        for (int spread = 0; spread < 2; spread++) begin
          time_row_stream(stream, setup, measured, spread);
        end
      end

      // Read a row of the other bank three cycles after fills into two clean super-blocks of a full tag row
      progress("read of the other bank three cycles after fills into two clean super-blocks of a full tag row");
      watchdog_cycles = cycle + 20000;
      flush_lines();
      foreach (block_tags[block]) begin
        block_tags[block] = fresh_tag();
      end
      write_line(line_address(block_tags[0], rows[0], 0), line_of_size(1));
      for (int block = 1; block < 4; block++) begin
        fill_line(line_address(block_tags[block], rows[0], 0), line_of_size(1));
      end
      fill_line(line_address(block_tags[0], rows[1], 0), line_of_size(1));
      wait_idle();
      time_read_behind_stores(OP_FILL, line_address(block_tags[1], rows[0], 1), line_address(block_tags[2], rows[0], 1), 1,
                              line_address(block_tags[0], rows[1], 0), $sformatf("into full tag row %0d", rows[0]));
    endtask

    //--------------------------------------------------------------------------
    // lru_order
    //--------------------------------------------------------------------------

    task automatic test_lru_order();
      int row;
      logic [28:0] tags [6];
      logic [45:0] lines [6];
      string names [6];
      string evicted;

      watchdog_cycles = cycle + 20000;
      names = '{"A", "B", "C", "D", "E", "F"};

      // Write one small line of each of six new super-blocks into an empty row, 30 cycles apart
      // Hold each victim at the pins to see which super-block it comes from.
      progress("writes of new super-blocks A to F into an empty row");
      row = fresh_row();
      for (int index = 0; index < 6; index++) begin
        tags[index] = fresh_tag();
        lines[index] = line_address(tags[index], row, index % 4);
        if (index >= 4) begin
          vic_mode = READY_LOW;
        end
        write_line(lines[index], line_of_size(2));
        wait_requests_sent();
        cycles(30);
        if (index >= 4) begin
          if (!seen_vic_valid) begin
            fail($sformatf("write of %s sent no victim in 30 cycles", names[index]));
          end
          evicted = $sformatf("%h", seen_vic_addr);
          foreach (lines[other]) begin
            if (seen_vic_addr == lines[other]) begin
              evicted = names[other];
            end
          end
          progress($sformatf("write of %s evicts %s", names[index], evicted));
          if (seen_vic_addr != lines[index - 4]) begin
            fail($sformatf("write of %s evicted %s, not %s, the least recently used super-block", names[index],
                           evicted, names[index - 4]));
          end
          vic_mode = READY_HIGH;
          wait_idle();
        end
      end
      wait_idle();
      foreach (lines[index]) begin
        expect_known(lines[index], index >= 2, "writes of A to F");
      end

      // Fill the same way into another row and read the six lines afterwards
      progress("fills of new super-blocks A to F into an empty row");
      row = fresh_row();
      for (int index = 0; index < 6; index++) begin
        tags[index] = fresh_tag();
        lines[index] = line_address(tags[index], row, index % 4);
        fill_line(lines[index], line_of_size(2), index > 0 ? 30 : 0);
      end
      wait_idle();
      foreach (lines[index]) begin
        read_line(lines[index]);
      end
      wait_idle();
      foreach (lines[index]) begin
        expect_known(lines[index], index >= 2, "fills of A to F");
      end
    endtask

    //--------------------------------------------------------------------------
    // ecc
    //--------------------------------------------------------------------------

    task automatic place_of(input logic [45:0] address, output int start, output int size);
      bit dirty;
      if (!model.line_place(address, start, size, dirty)) begin
        fail($sformatf("bench: line %h is not in the model", address));
      end
    endtask

    // Inject flips at segments of a line (offsets from its start), then send one request
    task automatic request_with_flips(input logic [1:0] opcode, input logic [45:0] address,
                                      input int offsets [$], input logic [71:0] flips [$],
                                      input logic [511:0] data = '0, input logic [45:0] flipped_line = '1);
      int start;
      int size;
      place_of(flipped_line === '1 ? address : flipped_line, start, size);
      wait_idle();
      foreach (offsets[index]) begin
        inject_segment(address_row(address), (start + offsets[index]) % 32, flips[index]);
      end
      push_request(opcode, address, data);
      wait_idle();
      remove_flips();
      cycles(2);
    endtask

    task automatic check_error_counters();
      check_register(REG_CORRECTED);
      check_register(REG_UNCORRECTABLE);
      check_register(REG_READ_HITS);
      check_register(REG_READ_MISSES);
      check_register(REG_VICTIMS);
      check_register(REG_STATUS);
    endtask

    function automatic logic [71:0] one_flip(input int position);
      return 72'b1 << position;
    endfunction

    function automatic logic [71:0] two_flips(input int first, input int second);
      return (72'b1 << first) | (72'b1 << second);
    endfunction

    task automatic test_ecc();
      int row;
      int odd_row;
      logic [28:0] tags [4];
      logic [45:0] lines [6];
      int start;
      int size;
      int offsets [$];
      logic [71:0] flips [$];
      logic [45:0] target;
      int rows [$];
      longint accepted;
      int span;

      watchdog_cycles = 60000;
      row = fresh_row(0);
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      lines[0] = line_address(tags[0], row, 0);
      lines[1] = line_address(tags[0], row, 1);
      lines[2] = line_address(tags[0], row, 2);
      lines[3] = line_address(tags[0], row, 3);
      lines[4] = line_address(tags[1], row, 0);
      lines[5] = line_address(tags[1], row, 1);
      fill_line(lines[0], line_of_size(3));
      write_line(lines[1], line_of_size(5));
      fill_line(lines[2], line_of_size(8));
      write_line(lines[3], line_of_size(2));
      fill_line(lines[4], line_of_size(6));
      write_line(lines[5], line_of_size(4));
      wait_idle();

      // Correct single flips in data bits, check bits and the overall parity bit
      progress("single errors in a line's own segments");
      request_with_flips(OP_READ, lines[1], '{2}, '{one_flip(17)});
      request_with_flips(OP_READ, lines[1], '{0}, '{one_flip(63)});
      request_with_flips(OP_READ, lines[0], '{0}, '{one_flip(64 + 3)});
      request_with_flips(OP_READ, lines[2], '{7}, '{one_flip(71)});
      request_with_flips(OP_READ, lines[2], '{4}, '{one_flip(64 + 6)});
      request_with_flips(OP_READ, lines[4], '{0, 5}, '{one_flip(0), one_flip(64)});
      request_with_flips(OP_READ, lines[5], '{1, 2, 3}, '{one_flip(5), one_flip(40), one_flip(66)});
      check_error_counters();

      // Leave flips outside a line's size unjudged
      progress("errors in segments beyond a line's size");
      place_of(lines[0], start, size);
      request_with_flips(OP_READ, lines[0], '{3, 5, 7}, '{two_flips(1, 2), two_flips(10, 70), one_flip(33)});
      place_of(lines[5], start, size);
      request_with_flips(OP_READ, lines[5], '{4, 6, 7}, '{two_flips(3, 9), two_flips(64, 65), two_flips(0, 63)});
      request_with_flips(OP_READ, lines[3], '{2, 3}, '{two_flips(5, 6), one_flip(12)});
      check_error_counters();

      // Drop a clean line with a double error on read
      progress("uncorrectable errors on reads");
      request_with_flips(OP_READ, lines[0], '{1}, '{two_flips(4, 50)});
      read_line(lines[0]);
      read_line(lines[2]);
      read_line(lines[4]);
      wait_idle();
      expect_known(lines[0], 0, "uncorrectable read of a clean line");
      check_error_counters();

      // Lose a dirty line with a double error on read
      request_with_flips(OP_READ, lines[1], '{4}, '{two_flips(12, 64 + 2)});
      read_line(lines[1]);
      wait_idle();
      expect_known(lines[1], 0, "uncorrectable read of a dirty line");
      check_error_counters();
      write_register(REG_STATUS, 32'h0);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'h1, 4'h0);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'h1, 4'h1);
      check_register(REG_STATUS);

      // Give each uncorrectable read exactly one internal invalidate
      // Read misses of a row in the other bank stream behind the bad read, so that their responses come one a
      // cycle with a single empty cycle, the issue slot of the invalidate. An invalidate that issues again
      // until it completes takes more slots.
      progress("one internal invalidate for an uncorrectable read");
      row = fresh_row(0);
      odd_row = fresh_row(1);
      target = line_address(tags[0], row, 2);
      fill_line(target, line_of_size(4));
      wait_idle();
      place_of(target, start, size);
      inject_segment(row, (start + 1) % 32, two_flips(3, 30));
      clear_marks();
      read_line(target);
      for (int index = 0; index < STREAM_READS; index++) begin
        read_line(line_address(tags[index % 4], odd_row, index / 4 % 4), 0, 4);
      end
      wait_idle();
      remove_flips();
      expect_marks(4, STREAM_READS, "reads behind an uncorrectable read");
      span = int'(mark_responses[4][STREAM_READS - 1] - mark_responses[4][0]);
      if (span != STREAM_READS) begin
        fail($sformatf("%0d reads behind an uncorrectable read answered over %0d cycles, not %0d (one slot %s)",
                       STREAM_READS, span + 1, STREAM_READS + 1, "for the internal invalidate"));
      end
      expect_known(target, 0, "uncorrectable read before a stream of reads");
      check_error_counters();

      // Correct a victim, and drop one that cannot be corrected
      progress("errors in victims");
      request_with_flips(OP_INVALIDATE, lines[3], '{1}, '{one_flip(30)});
      request_with_flips(OP_INVALIDATE, lines[5], '{0}, '{two_flips(64, 71)});
      expect_known(lines[5], 0, "invalidate of a line with an uncorrectable error");
      check_error_counters();
      write_register(REG_STATUS, 32'h1);

      // Write a line right behind its uncorrectable read, which the internal invalidate must not undo
      // Remove the flips once the read has read its row, so that later reads of the row see clean data.
      progress("write right behind an uncorrectable read of the same line");
      row = fresh_row();
      target = line_address(tags[3], row, 1);
      fill_line(line_address(tags[3], row, 0), line_of_size(3));
      write_line(target, line_of_size(4));
      wait_idle();
      place_of(target, start, size);
      inject_segment(row, (start + 1) % 32, two_flips(7, 40));
      accepted = requests_accepted;
      read_line(target);
      write_line(target, line_of_size(5));
      while (requests_accepted == accepted) begin
        @(posedge pins.clk);
      end
      repeat (2) @(negedge pins.clk);
      remove_flips();
      wait_idle();
      expect_known(target, 1, "write behind an uncorrectable read");
      read_line(target);
      read_line(line_address(tags[3], row, 0));
      wait_idle();
      check_error_counters();
      write_register(REG_STATUS, 32'h1);

      // Two errors in check bits only, in bank 1 and check macro 1
      progress("errors in check macro 1 of bank 1");
      odd_row = fresh_row(1);
      target = line_address(tags[2], odd_row, 3);
      fill_line(line_address(tags[2], odd_row, 0), line_of_size(8));
      fill_line(line_address(tags[2], odd_row, 1), line_of_size(7));
      fill_line(line_address(tags[2], odd_row, 2), line_of_size(2));
      write_line(target, line_of_size(6));
      wait_idle();
      request_with_flips(OP_READ, target, '{0, 5}, '{one_flip(64), one_flip(64 + 7)});
      request_with_flips(OP_READ, line_address(tags[2], odd_row, 2), '{1}, '{one_flip(69)});
      request_with_flips(OP_READ, target, '{2}, '{two_flips(65, 66)});
      check_error_counters();
      write_register(REG_STATUS, 32'h1);

      // Correct a single error in a line that an eviction sends out
      progress("single error in an evicted dirty line");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
        write_line(line_address(tags[index], row, 1), line_of_size(7));
      end
      wait_idle();
      pin_order(row, tags, '{1, 0, 2, 3});
      request_with_flips(OP_FILL, line_address(fresh_tag(), row, 0), '{3}, '{one_flip(44)}, line_of_size(8),
                         line_address(tags[1], row, 1));
      check_error_counters();
      rows = '{row};
      read_rows(rows);
      wait_idle();
      check_all_registers();

      // Reset the core at each phase of an uncorrectable read, with both error counters above zero
      // Keep the lines clean, so that the sticky bit stays low wherever the reset lands.
      progress("core resets behind an uncorrectable read");
      row = fresh_row();
      target = line_address(tags[0], row, 1);
      for (int phase = 0; phase < 14; phase++) begin
        fill_line(line_address(tags[1], row, 0), line_of_size(3));
        fill_line(target, line_of_size(5));
        wait_idle();
        request_with_flips(OP_READ, line_address(tags[1], row, 0), '{1}, '{two_flips(8, 64 + 1)});
        request_with_flips(OP_READ, target, '{3}, '{one_flip(27)});
        check_error_counters();
        place_of(target, start, size);
        inject_segment(row, (start + 2) % 32, two_flips(6, 41));
        accepted = requests_accepted;
        read_line(target);
        while (requests_accepted == accepted) begin
          @(posedge pins.clk);
        end
        cycles(phase);
        core_reset(10);
        remove_flips();
        wait_walk();
        wait_idle();
        check_all_registers();
      end
    endtask

    //--------------------------------------------------------------------------
    // compression
    //--------------------------------------------------------------------------

    // Lines that probe the edges of the word classes and the dictionary rule
    function automatic logic [511:0] probe_line(input int kind);
      logic [31:0] words [16];
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      logic [511:0] line;
      first = {8'h5A, 24'(random_word())} ^ 32'h0000_4000;
      second = {8'h3C, 24'(random_word())} | 32'h0000_0001;
      third = {8'hA5, 24'(random_word())} | 32'h0000_0010;
      for (int index = 0; index < 16; index++) begin
        words[index] = '0;
      end
      case (kind)
        0: words = '{32'hFFFF_FFFF, 32'h0000_0007, 32'hFFFF_FFF8, 32'h0000_0008, 32'hFFFF_FF80, 32'h0000_007F,
                     32'h8080_8080, 32'h7F7F_7F7F, 32'hFFFF_8000, 32'h0000_7FFF, 32'h1234_0000, 32'hFF80_007F,
                     32'h0001_FFFF, 32'h0000_0080, 32'hFFFF_FF7F, 32'h0000_0000};
        1: words = '{first, first, second, third, first, third, {second[31:16], 16'h1357}, {first[31:16], 16'h0F0F},
                     32'h0000_8000, 32'h0000_8000, 32'h00FF_00FF, 32'h0000_8000, 32'h0, 32'h1, 32'h0000_8000, second};
        2: begin
          for (int index = 0; index < 16; index++) begin
            words[index] = {8'h40 + 8'(index), 24'(random_word())} ^ 32'h0000_8000;
          end
        end
        3: begin
          for (int index = 0; index < 12; index++) begin
            words[index] = {8'h40 + 8'(index), 24'(random_word())} ^ 32'h0000_8000;
          end
        end
        4: begin
          for (int index = 0; index < 12; index++) begin
            words[index] = {8'h40 + 8'(index), 24'(random_word())} ^ 32'h0000_8000;
          end
          words[15] = 32'h0000_0003;
        end
        5: begin
          words[3] = first;
          words[9] = second;
        end
        6: begin
          words[3] = first;
          words[9] = second;
          words[12] = 32'h0000_0001;
        end
        7: begin
          words[0] = first;
          words[1] = second;
          words[2] = third;
          words[3] = {8'h11, 24'(random_word())} | 32'h0000_0100;
          for (int index = 4; index < 16; index++) begin
            words[index] = {words[index % 4][31:16], 16'(random_word()) | 16'h0100};
          end
        end
        8: begin
          for (int index = 0; index < 16; index++) begin
            words[index] = index < 4 ? {8'h22 + 8'(index), 24'(random_word())} : words[index % 4];
          end
        end
        9: words = '{32'h8000_0000, 32'h0000_8000, 32'h8000_8000, 32'h7FFF_0000, 32'h0080_0080, 32'hFF7F_FF7F,
                     32'h0101_0101, 32'hFEFE_FEFE, 32'h0000_FF80, 32'hFFFF_0080, 32'h007F_007F, 32'hFFFF_FFF7,
                     32'hFFFF_FFF0, 32'h0000_000F, 32'h0000_0010, 32'hFFFF_7FFF};
        default: words[kind % 16] = 32'h0000_0001;
      endcase
      for (int index = 0; index < 16; index++) begin
        line[32 * index +: 32] = words[index];
      end
      return line;
    endfunction

    // Store one line into an empty row and compare its size with OCCUPANCY
    task automatic check_line_size(input int row, input logic [511:0] line, input bit write);
      logic [31:0] data;
      logic [1:0] response;
      longint low;
      longint high;
      longint lines_low;
      longint lines_high;
      int expected;
      logic [45:0] address;
      address = line_address(fresh_tag(), row, random_below(4));
      expected = compressed_size(line, model.compress_enable);
      push_request(write ? OP_WRITE : OP_FILL, address, line);
      read_line(address);
      wait_idle();
      read_register(REG_OCCUPANCY, data, response);
      model.occupancy_range(low, high, lines_low, lines_high);
      if (data[15:0] != low) begin
        fail($sformatf("line %h should take %0d segments with compression %s, OCCUPANCY says %0d", line, expected,
                       model.compress_enable ? "on" : "off", int'(data[15:0]) - int'(low) + expected));
      end
      invalidate_line(address);
      wait_idle();
    endtask

    task automatic test_compression();
      int row;
      int rows [$];
      logic [28:0] tags [2];
      logic [511:0] line;

      watchdog_cycles = 60000;

      // Compare every size the model gives with the block's occupancy
      progress("compressed sizes of probe and random lines");
      row = fresh_row();
      for (int kind = 0; kind < 12; kind++) begin
        check_line_size(row, probe_line(kind), kind % 3 == 1);
      end
      for (int size = 1; size <= 8; size++) begin
        check_line_size(row, line_of_size(size), size % 2);
      end
      for (int index = 0; index < 40; index++) begin
        check_line_size(row, random_line(), index % 2);
      end

      // Store compressible lines raw with compression off
      progress("compression off");
      write_register(REG_CTRL, 32'h2);
      check_register(REG_CTRL);
      for (int index = 0; index < 4; index++) begin
        check_line_size(row, line_of_size(1 + 2 * index), index % 2);
      end
      rows = '{fresh_row(), fresh_row()};
      tags[0] = fresh_tag();
      tags[1] = fresh_tag();
      for (int line_index = 0; line_index < 4; line_index++) begin
        push_request(line_index % 2 ? OP_WRITE : OP_FILL, line_address(tags[0], rows[0], line_index),
                     line_of_size(line_index + 1));
      end
      wait_idle();
      check_register(REG_OCCUPANCY);

      // Store both kinds side by side and read them back
      progress("compression on beside raw lines");
      write_register(REG_CTRL, 32'h3);
      for (int line_index = 0; line_index < 4; line_index++) begin
        push_request(line_index % 2 ? OP_FILL : OP_WRITE, line_address(tags[1], rows[0], line_index),
                     line_of_size(line_index + 2));
        push_request(OP_FILL, line_address(tags[1], rows[1], line_index), random_line());
      end
      read_rows(rows);
      wait_idle();
      check_register(REG_OCCUPANCY);

      // Rewrite present lines in the other mode so raw lines shrink and compressed ones grow
      progress("rewriting lines across the mode change");
      for (int line_index = 0; line_index < 4; line_index++) begin
        write_line(line_address(tags[0], rows[0], line_index), line_of_size(2));
      end
      read_rows(rows);
      wait_idle();
      check_register(REG_OCCUPANCY);
      write_register(REG_CTRL, 32'h2);
      for (int line_index = 0; line_index < 4; line_index++) begin
        fill_line(line_address(tags[1], rows[0], line_index), line_of_size(3));
      end
      read_rows(rows);
      wait_idle();
      check_register(REG_OCCUPANCY);
      check_register(REG_EVICTIONS);

      // Mix both modes in random traffic
      progress("random traffic with the mode switched between bursts");
      make_pool(3, 6);
      for (int round = 0; round < 6; round++) begin
        write_register(REG_CTRL, round % 2 ? 32'h2 : 32'h3);
        random_traffic(70, 40, 25, 5);
        wait_idle();
        check_register(REG_OCCUPANCY);
      end
      write_register(REG_CTRL, 32'h3);
      check_all_registers();
    endtask

    //--------------------------------------------------------------------------
    // registers
    //--------------------------------------------------------------------------

    task automatic test_registers();
      logic [31:0] data;
      logic [1:0] response;
      logic [11:0] unlisted [$];
      logic [45:0] target;
      int row;
      logic [28:0] tags [4];
      int offsets [$];
      logic [71:0] flips [$];
      longint low;
      longint high;

      watchdog_cycles = 60000;

      // Read every register at its reset value, with bits 1:0 of the address ignored
      progress("reset values and unlisted offsets");
      check_all_registers();
      for (int offset = 1; offset < 4; offset++) begin
        check_register(12'(offset));
        check_register(12'(REG_CTRL + offset));
      end
      unlisted = '{12'h00C, 12'h00D, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
      foreach (unlisted[index]) begin
        check_register(unlisted[index]);
        write_register(unlisted[index], random_word());
      end
      check_all_registers();

      // Write CTRL through its byte strobes
      progress("CTRL and its byte strobes");
      write_register(REG_CTRL, 32'h0, 4'h0);
      check_register(REG_CTRL);
      write_register(REG_CTRL, 32'h0, 4'hE);
      check_register(REG_CTRL);
      write_register(REG_CTRL, 32'h0, 4'h1);
      check_register(REG_CTRL);
      write_register(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
      check_register(REG_CTRL);
      write_register(REG_CTRL + 12'h2, 32'h0000_0001, 4'h1);
      check_register(REG_CTRL);
      write_register(REG_CTRL, 32'h3);
      write_register(REG_ID, 32'h0);
      write_register(REG_OCCUPANCY, 32'hFFFF_FFFF);
      write_register(REG_STATUS, 32'h2);
      check_all_registers();

      // Invalidate present clean, present dirty and absent lines, then reuse the freed super-tag
      progress("invalidates");
      row = fresh_row();
      foreach (tags[index]) begin
        tags[index] = fresh_tag();
      end
      fill_line(line_address(tags[0], row, 0), line_of_size(3));
      write_line(line_address(tags[0], row, 1), line_of_size(4));
      fill_line(line_address(tags[1], row, 2), line_of_size(5));
      write_line(line_address(tags[2], row, 3), line_of_size(2));
      wait_idle();
      invalidate_line(line_address(tags[0], row, 0));
      invalidate_line(line_address(tags[0], row, 1));
      invalidate_line(line_address(tags[0], row, 2));
      invalidate_line(line_address(tags[3], row, 0));
      invalidate_line(line_address(tags[1], row, 2));
      read_super_block(tags[0], row);
      read_super_block(tags[1], row);
      read_super_block(tags[2], row);
      wait_idle();
      check_register(REG_VICTIMS);
      check_register(REG_OCCUPANCY);
      write_line(line_address(tags[3], row, 1), line_of_size(6));
      fill_line(line_address(tags[1], row, 0), line_of_size(7));
      fill_line(line_address(tags[0], row, 3), line_of_size(8));
      write_line(line_address(tags[2], row, 0), line_of_size(8));
      fill_line(line_address(fresh_tag(), row, 2), line_of_size(4));
      read_super_block(tags[0], row);
      read_super_block(tags[1], row);
      read_super_block(tags[2], row);
      read_super_block(tags[3], row);
      wait_idle();
      check_all_registers();

      // Stop the event counters but not OCCUPANCY
      progress("COUNT_EN off and on");
      make_pool(3, 6);
      random_traffic(60);
      wait_idle();
      check_all_registers();
      write_register(REG_CTRL, 32'h1);
      random_traffic(80);
      wait_idle();
      check_all_registers();
      write_register(REG_CTRL, 32'h3);
      random_traffic(60);
      wait_idle();
      check_all_registers();

      // Clear each counter alone
      progress("counter clears");
      for (int offset = 'h10; offset <= 'h28; offset += 4) begin
        random_traffic(20);
        wait_idle();
        write_register(12'(offset), random_word());
        check_all_registers();
      end
      write_register(REG_OCCUPANCY, 32'h0);
      check_register(REG_OCCUPANCY);

      // Set DIRTY_LOST and clear it only by writing one to bit 0
      progress("STATUS write-one-to-clear");
      target = line_address(fresh_tag(), fresh_row(), 2);
      write_line(target, line_of_size(5));
      wait_idle();
      request_with_flips(OP_READ, target, '{1}, '{two_flips(3, 4)});
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'h0);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'hFFFF_FFFE);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'h1, 4'hE);
      check_register(REG_STATUS);
      write_register(REG_STATUS, 32'hFFFF_FFFF, 4'h1);
      check_register(REG_STATUS);

      // Hold the write response and read data back, and split address from data
      progress("AXI handshake orders and back-pressure");
      for (int delay = 0; delay < 6; delay++) begin
        write_register(REG_CTRL, delay % 2 ? 32'h1 : 32'h3, 4'hF, delay, 0, delay);
        check_register(REG_CTRL, 0, delay);
        write_register(REG_CTRL, 32'h3, 4'hF, 0, delay, 5 - delay);
        check_register(REG_CTRL, 0, 5 - delay);
        write_register(12'h044, 32'h0, 4'hF, delay, 5 - delay, delay);
        check_register(REG_READ_HITS, 0, delay);
        check_register(12'h080, 0, 5 - delay);
      end

      // Read counters while traffic runs and see them only grow
      progress("AXI reads beside traffic");
      random_traffic(300, 60, 15, 5, 10, 2);
      model.counter_range(COUNT_READ_HITS, low, high);
      for (int index = 0; index < 12; index++) begin
        read_register(REG_READ_HITS, data, response, index % 3);
        if (response !== 2'b00 || data < low) begin
          fail($sformatf("READ_HITS read %0d with response %b during traffic, below %0d", data, response, low));
        end
        low = data;
        check_register(12'h0F0, 0, index % 2);
      end
      wait_idle();
      check_all_registers();
    endtask

    //--------------------------------------------------------------------------
    // backpressure
    //--------------------------------------------------------------------------

    task automatic test_backpressure();
      int modes [6][2];
      logic [45:0] target;
      longint start;
      longint seen;

      watchdog_cycles = 80000;
      make_pool(3, 6);
      modes = '{'{READY_ON_VALID, READY_ON_VALID}, '{READY_TOGGLE, READY_TOGGLE}, '{READY_RANDOM, READY_RANDOM},
                '{READY_RANDOM, READY_TOGGLE}, '{READY_HIGH, READY_ON_VALID}, '{READY_ON_VALID, READY_RANDOM}};

      // Run mixed traffic under each pair of ready behaviours
      for (int round = 0; round < 6; round++) begin
        progress($sformatf("ready behaviours %0d and %0d", modes[round][0], modes[round][1]));
        rsp_mode = modes[round][0];
        vic_mode = modes[round][1];
        rsp_percent = random_range(20, 60);
        vic_percent = random_range(20, 60);
        random_traffic(300, 40, 30, 10, 15, 2);
        wait_idle();
        if (round % 2) begin
          cycles(1);
        end
      end
      rsp_mode = READY_HIGH;
      vic_mode = READY_HIGH;
      check_all_registers();

      // Take victims while responses wait
      progress("victims while responses wait");
      for (int round = 0; round < 4; round++) begin
        target = line_address(pool_tags[round], pool_rows[round % pool_rows.size()], round);
        write_line(target, random_line());
        wait_idle();
        rsp_mode = READY_LOW;
        seen = victims_seen;
        invalidate_line(target);
        for (int index = 0; index < round; index++) begin
          read_line(pool_address());
        end
        start = cycle;
        while (victims_seen == seen) begin
          @(posedge pins.clk);
          if (cycle - start > 80) begin
            fail("victim held back while responses wait");
          end
        end
        rsp_mode = round % 2 ? READY_ON_VALID : READY_HIGH;
        wait_idle();
      end

      // Hold responses for a long stretch under a read stream
      progress("long response stall");
      rsp_mode = READY_LOW;
      for (int index = 0; index < 120; index++) begin
        push_request(random_chance(80) ? OP_READ : OP_WRITE, pool_address(), random_line());
      end
      cycles(300);
      rsp_mode = READY_HIGH;
      wait_idle();
      check_all_registers();
    endtask

    //--------------------------------------------------------------------------
    // resets
    //--------------------------------------------------------------------------

    // Offer a request while the reset holds req_ready low, so it goes in at the first ready cycle
    task automatic offer_first_request();
      logic [45:0] address;
      request_queue.delete();
      address = pool_address();
      push_request(OP_WRITE, address, random_line(), 24);
      read_line(address);
    endtask

    task automatic check_after_core_reset();
      logic [31:0] data;
      logic [1:0] response;
      read_register(REG_STATUS, data, response);
      if (walk_done || data[1] !== 1'b1) begin
        fail($sformatf("STATUS read %h during the tag walk, expected INIT_BUSY", data));
      end
      accepted_at_walk_end = 0;
      wait_walk();
      cycles(2);
      if (!accepted_at_walk_end) begin
        fail("request offered through the reset was not taken in the first ready cycle");
      end
      wait_idle();
      check_all_registers();
    endtask

    // Reset during one AXI access that starts a given number of clk cycles earlier the reset
    task automatic reset_during_access(input bit core, input bit axi, input bit write, input int phase);
      axi_access access;
      logic [11:0] address;
      logic [31:0] value;
      longint low;
      longint high;
      random_traffic(random_range(10, 60), 40, 30, 10, 20, 3);
      wait_idle();
      if (write) begin
        address = core ? (phase % 2 ? REG_READ_HITS : REG_CTRL) : (phase % 2 ? REG_STATUS : REG_CTRL);
        value = phase % 4 < 2 ? 32'h1 : 32'h3;
      end
      else begin
        address = phase % 2 ? REG_READ_HITS : REG_LINES_STORED;
        value = '0;
      end
      low = 0;
      high = 0;
      if (!write) begin
        model.counter_range(counter_of(address), low, high);
      end
      access = new(write, address, value, 4'hF);
      @(posedge pins.axi_clk);
      axi_queue.push_back(access);
      cycles(phase);
      fork
        if (core) begin
          core_reset(10);
        end
        if (axi) begin
          axi_reset(10);
        end
      join
      while (!access.done) begin
        @(posedge pins.clk);
      end
      if (core && !axi && access.aborted) begin
        fail("a core reset abandoned an AXI access");
      end
      if (!access.aborted) begin
        if (access.response !== 2'b00) begin
          fail($sformatf("AXI access to %h across a reset answered %b", address, access.response));
        end
        if (!write && !(access.read_data == 0 && core) && (access.read_data < low || access.read_data > high)) begin
          fail($sformatf("%s read %0d across a reset, expected %0d to %0d%s", register_name(address),
                         access.read_data, low, high, core ? " or zero" : ""));
        end
        if (write && !axi) begin
          model_register_write(address, value, 4'hF);
        end
      end
      if (core) begin
        wait_walk();
      end
      wait_idle();
      check_all_registers();
      if (model.compress_enable != 1 || model.count_enable != 1) begin
        write_register(REG_CTRL, 32'h3);
      end
    endtask

    task automatic test_resets();
      axi_access access;
      logic [45:0] target_line;

      watchdog_cycles = 150000;
      make_pool(4, 6);

      // Reset the core alone in mid-traffic
      for (int round = 0; round < 3; round++) begin
        progress("core reset in mid-traffic");
        random_traffic(random_range(60, 200), 40, 30, 10, 15, 3);
        cycles(random_range(20, 150));
        offer_first_request();
        core_reset(10);
        check_after_core_reset();
      end

      // Reset the AXI side alone in mid-traffic
      for (int round = 0; round < 2; round++) begin
        progress("AXI reset in mid-traffic");
        random_traffic(random_range(60, 200), 40, 30, 10, 15, 3);
        cycles(random_range(20, 100));
        access = new(0, REG_CTRL, '0, '0);
        fork
          axi_reset(10);
          begin
            repeat (4) @(posedge pins.axi_clk);
            axi_queue.push_back(access);
          end
        join
        while (!access.done) begin
          @(posedge pins.clk);
        end
        if (access.aborted || access.response !== 2'b00 || access.read_data !== 32'h3) begin
          fail($sformatf("first CTRL read later the AXI reset gave %h with response %b", access.read_data,
                         access.response));
        end
        wait_idle();
        check_all_registers();
      end

      // Reset both at their minimum lengths
      for (int round = 0; round < 2; round++) begin
        progress("both resets in mid-traffic");
        random_traffic(random_range(60, 200), 40, 30, 10, 15, 3);
        cycles(random_range(20, 100));
        offer_first_request();
        access = new(0, REG_STATUS, '0, '0);
        fork
          core_reset(10);
          axi_reset(10);
          begin
            repeat (4) @(posedge pins.axi_clk);
            axi_queue.push_back(access);
          end
        join
        while (!access.done) begin
          @(posedge pins.clk);
        end
        if (access.aborted || access.response !== 2'b00 || access.read_data !== 32'h2) begin
          fail($sformatf("first STATUS read later both resets gave %h with response %b", access.read_data,
                         access.response));
        end
        accepted_at_walk_end = 0;
        wait_walk();
        cycles(2);
        if (!accepted_at_walk_end) begin
          fail("request offered through both resets was not taken in the first ready cycle");
        end
        wait_idle();
        check_all_registers();
      end

      // Reset the core while a response and a victim wait with their readies low
      progress("core reset with a response and a victim held");
      target_line = line_address(fresh_tag(), pool_rows[0], 1);
      write_line(target_line, line_of_size(6));
      wait_idle();

      // Hold the victim first, since a held response may stall the victim readout behind it
      vic_mode = READY_LOW;
      invalidate_line(target_line);
      wait_valid(1, "victim");
      rsp_mode = READY_LOW;
      for (int index = 0; index < 3; index++) begin
        read_line(line_address(pool_tags[index % pool_tags.size()], pool_rows[1 % pool_rows.size()], index));
      end
      wait_valid(0, "response");
      request_queue.delete();
      core_reset(10);
      wait_walk();
      rsp_mode = READY_HIGH;
      vic_mode = READY_HIGH;
      cycles(40);
      wait_idle();
      check_all_registers();

      // Reset in every cycle of an AXI read of a counter and of a write
      for (int phase = 0; phase < 14; phase++) begin
        progress($sformatf("resets at phase %0d of AXI accesses", phase));
        reset_during_access(1, 0, 0, phase);
        reset_during_access(1, 0, 1, phase);
        reset_during_access(0, 1, 0, phase);
        reset_during_access(0, 1, 1, phase);
      end
      reset_during_access(1, 1, 0, 3);
      reset_during_access(1, 1, 1, 5);
    endtask

    //--------------------------------------------------------------------------
    // random
    //--------------------------------------------------------------------------

    task automatic test_random();
      int modes [5];
      int length;
      watchdog_cycles = 200000;
      modes = '{READY_HIGH, READY_ON_VALID, READY_TOGGLE, READY_RANDOM, READY_HIGH};
      make_pool(random_range(2, 6), random_range(4, 9), random_chance(30));
      progress($sformatf("%0d rows, %0d tags", pool_rows.size(), pool_tags.size()));
      for (int round = 0; round < 24; round++) begin
        rsp_mode = modes[random_below(5)];
        vic_mode = modes[random_below(5)];
        rsp_percent = random_range(20, 90);
        vic_percent = random_range(20, 90);
        length = random_range(80, 250);
        progress($sformatf("round %0d: %0d requests, ready behaviours %0d and %0d", round, length, rsp_mode, vic_mode));
        random_traffic(length, random_range(20, 60), random_range(10, 40), random_range(0, 15), random_range(0, 40),
                       random_range(1, 4));
        if (random_chance(30)) begin
          check_register(12'h0F0);
          check_register(REG_ID);
        end
        if (random_chance(40)) begin
          cycles(random_range(10, 100));
          vic_mode = READY_LOW;
          cycles(random_range(10, 80));
          vic_mode = READY_HIGH;
        end
        wait_idle();
        if (random_chance(50)) begin
          check_all_registers();
        end
        if (random_chance(30)) begin
          write_register(REG_CTRL, {30'b0, random_chance(80), random_chance(70)});
        end
      end
      rsp_mode = READY_HIGH;
      vic_mode = READY_HIGH;
      write_register(REG_CTRL, 32'h3);
    endtask

    //--------------------------------------------------------------------------
    // Run
    //--------------------------------------------------------------------------

    function new(input virtual llc_subbank_tb_pins wires, input string name, input int run_seed,
                 input longint clock_ps);
      pins = wires;
      trace = $test$plusargs("trace");
      test_name = name;
      seed = run_seed;
      period_ps = clock_ps;
    endfunction

    task automatic run();
      start_bench();
      case (test_name)
        "workload": test_workload();
        "resets": test_resets();
        "backpressure": test_backpressure();
        "same_row": begin
          test_same_row();
          test_fill_rate();
        end
        "evictions": begin
          test_evictions();
          test_victim_order();
          test_lru_order();
        end
        "victim_order": test_victim_order();
        "fill_rate": test_fill_rate();
        "lru_order": test_lru_order();
        "ecc": test_ecc();
        "compression": test_compression();
        "registers": test_registers();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Clocks and edges
  //--------------------------------------------------------------------------

  llc_bench bench;
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.709;
  longint period_ps = 709;
  longint high_ps = 354;
  longint low_ps = 355;

  // Judge each rising edge from the pins half a cycle before it, then drive a quarter cycle after it.
  // Keep inputs away from the edge, because registers behind clock gates would take a new value there.
  always @(negedge pins.clk) begin
    if (bench != null) begin
      bench.core_edge(pins.rst_n, req_valid, req_ready, rsp_valid, rsp_ready, rsp_data, rsp_hit, rsp_id, vic_valid,
                      vic_ready, vic_data, vic_addr);
      @(posedge pins.clk);
      #(period_ps / 4 * 1ps);
      req_valid = bench.drive_req_valid;
      req_opcode = bench.drive_req_opcode;
      req_addr = bench.drive_req_addr;
      req_id = bench.drive_req_id;
      req_data = bench.drive_req_data;
      rsp_ready = bench.drive_rsp_ready;
      vic_ready = bench.drive_vic_ready;
    end
  end

  always @(negedge pins.axi_clk) begin
    if (bench != null) begin
      bench.axi_edge(pins.rst_n, pins.axi_rst_n, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                     s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
                     s_axi_rready, s_axi_rdata, s_axi_rresp);
      @(posedge pins.axi_clk);
      #(period_ps / 4 * 1ps);
      s_axi_awvalid = bench.drive_awvalid;
      s_axi_awaddr = bench.drive_awaddr;
      s_axi_wvalid = bench.drive_wvalid;
      s_axi_wdata = bench.drive_wdata;
      s_axi_wstrb = bench.drive_wstrb;
      s_axi_bready = bench.drive_bready;
      s_axi_arvalid = bench.drive_arvalid;
      s_axi_araddr = bench.drive_araddr;
      s_axi_rready = bench.drive_rready;
    end
  end

  // Raise axi_clk with every second rising edge of clk
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    bench = new(pins, test_name, seed, period_ps);
    fork
      bench.run();
    join_none
    #1ps;
    forever begin
      #(low_ps * 1ps);
      pins.clk = 1;
      pins.axi_clk = ~pins.axi_clk;
      #(high_ps * 1ps);
      pins.clk = 0;
    end
  end

endmodule
