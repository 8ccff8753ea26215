// AXI register file and counters bench

module axi_register_file_tb;
  import unit_tb_pkg::*;

  localparam int WORDS_PER_CYCLE = 16;
  localparam int CLK_LOW = 354;
  localparam int CLK_HIGH = 355;
  localparam int DRIVE_DELAY = 100;
  localparam int COUNTERS = 7;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5342_0110;

  // clocks and pin resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // synchronized resets
  logic core_reset_early;
  logic core_reset;
  logic axi_reset_early;
  logic axi_reset;

  // AXI master side
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // between the units
  logic compress_enable;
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
  logic dirty_lost_event;

  // core events
  logic read_hit = 1'b0;
  logic read_miss = 1'b0;
  logic uncorrectable = 1'b0;
  logic dirty_lost = 1'b0;
  logic [3:0] corrected = '0;
  logic line_stored = 1'b0;
  logic eviction = 1'b0;
  logic victim_sent = 1'b0;
  logic signed [6:0] segments_delta = '0;
  logic signed [5:0] lines_delta = '0;
  logic occupancy_update = 1'b0;
  logic init_busy = 1'b0;

  // expected state
  logic [31:0] expected_count [COUNTERS];
  logic [15:0] expected_segments = '0;
  logic [15:0] expected_lines = '0;
  logic [1:0] expected_control = 2'b11;
  logic expected_dirty_lost = 1'b0;

  // Drive both clocks from one process, so that axi_clk rises with every second rising edge of clk.
  // Delays count in the default time unit, and only their ratios matter.
  initial begin
    forever begin
      #CLK_LOW;
      clk = 1'b1;
      axi_clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
      clk = 1'b1;
      axi_clk = 1'b0;
      #CLK_HIGH;
      clk = 1'b0;
    end
  end

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_early(core_reset_early),
    .reset(core_reset)
  );

  reset_synchronizer u_axi_reset (
    .clk(axi_clk),
    .reset_n_in(axi_rst_n),
    .reset_early(axi_reset_early),
    .reset(axi_reset)
  );

  axi_register_file #(
    .WORDS_PER_CYCLE(WORDS_PER_CYCLE)
  ) u_register_file (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .scan_en(1'b0),
    .core_reset_early(core_reset_early),
    .core_reset(core_reset),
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
    .dirty_lost_event(dirty_lost_event),
    .init_busy(init_busy)
  );

  event_counters u_counters (
    .clk(clk),
    .reset(core_reset),
    .scan_en(1'b0),
    .count_enable(count_enable),
    .counter_clear(counter_clear),
    .read_hit(read_hit),
    .read_miss(read_miss),
    .uncorrectable(uncorrectable),
    .dirty_lost(dirty_lost),
    .corrected(corrected),
    .line_stored(line_stored),
    .eviction(eviction),
    .victim_sent(victim_sent),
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
    .dirty_lost_event(dirty_lost_event)
  );

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  // Sample the reset state with a flip-flop of the bench, so that the check sees it as the ready registers do.
  logic reset_seen = 1'b1;

  always @(posedge axi_clk) begin
    reset_seen <= axi_reset_early | axi_reset | core_reset_early | core_reset;
  end

  always @(negedge axi_clk) begin
    if (reset_seen & (s_axi_awready | s_axi_wready | s_axi_arready)) begin
      fail("an AXI ready is high after an edge that saw a reset");
    end
  end

  // check the slave side of the handshakes
  int address_accepted = 0;
  int data_accepted = 0;
  int responses_given = 0;
  int reads_accepted = 0;
  int reads_returned = 0;
  logic response_waiting = 1'b0;
  logic [1:0] response_held;
  logic read_waiting = 1'b0;
  logic [31:0] read_data_held;
  logic [1:0] read_response_held;
  logic [8:0] clear_before = '0;

  always @(negedge axi_clk) begin
    if (response_waiting & ~(s_axi_bvalid & (s_axi_bresp == response_held))) begin
      if (~axi_reset) begin
        fail("write response dropped or changed before it was taken");
      end
    end
    if (read_waiting & ~(s_axi_rvalid & (s_axi_rdata == read_data_held) & (s_axi_rresp == read_response_held))) begin
      if (~axi_reset) begin
        fail("read data dropped or changed before it was taken");
      end
    end
    if (s_axi_bvalid & (s_axi_awready | s_axi_wready)) begin
      fail("write channel ready while a response waits");
    end
    if (s_axi_rvalid & s_axi_arready) begin
      fail("read address ready while read data waits");
    end
    if ((s_axi_awready & (address_accepted > responses_given)) | (s_axi_wready & (data_accepted > responses_given))) begin
      fail("write channel ready with a write outstanding");
    end
    if (s_axi_arready & (reads_accepted > reads_returned)) begin
      fail("read address ready with a read outstanding");
    end
    if (s_axi_bvalid & ~response_waiting & (responses_given >= address_accepted | responses_given >= data_accepted)) begin
      fail("write response without both address and data");
    end
    if ((counter_clear & clear_before) != 0) begin
      fail("counter clear strobe longer than one AXI cycle");
    end
    if ((counter_clear[8:7] != 0) | ($countones(counter_clear) > 1)) begin
      fail($sformatf("unexpected counter clear strobes 0x%03h", counter_clear));
    end
    clear_before = counter_clear;
    if (axi_reset) begin
      address_accepted = 0;
      data_accepted = 0;
      responses_given = 0;
      reads_accepted = 0;
      reads_returned = 0;
    end
    if (s_axi_awvalid & s_axi_awready) begin
      address_accepted++;
    end
    if (s_axi_wvalid & s_axi_wready) begin
      data_accepted++;
    end
    if (s_axi_bvalid & s_axi_bready) begin
      responses_given++;
    end
    if (s_axi_arvalid & s_axi_arready) begin
      reads_accepted++;
    end
    if (s_axi_rvalid & s_axi_rready) begin
      reads_returned++;
    end
    response_waiting = s_axi_bvalid & ~s_axi_bready;
    response_held = s_axi_bresp;
    read_waiting = s_axi_rvalid & ~s_axi_rready;
    read_data_held = s_axi_rdata;
    read_response_held = s_axi_rresp;
  end

  // check the stretched event
  int dirty_lost_length = 0;

  always @(negedge clk) begin
    if (dirty_lost_event) begin
      dirty_lost_length++;
    end else if (dirty_lost_length != 0) begin
      if (dirty_lost_length != 2) begin
        fail($sformatf("dirty_lost_event lasted %0d cycles", dirty_lost_length));
      end
      dirty_lost_length = 0;
    end
  end

  // AXI master requests, one process a channel
  typedef struct packed {
    logic [11:0] address;
    int delay;
  } address_request;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] strobe;
    int delay;
  } data_request;

  address_request write_address_requests[$];
  data_request write_data_requests[$];
  int write_response_delays[$];
  logic [1:0] write_responses[$];
  address_request read_address_requests[$];
  int read_data_delays[$];
  logic [33:0] read_results[$];

  // Offer an address after its delay, and hold it until the slave takes it
  task automatic offer_address(ref logic valid, ref logic [11:0] address, ref logic ready, input address_request request);
    repeat (request.delay) @(posedge axi_clk);
    #DRIVE_DELAY;
    valid = 1'b1;
    address = request.address;
    do begin
      @(negedge axi_clk);
    end while (!ready);
    @(posedge axi_clk);
    #DRIVE_DELAY;
    valid = 1'b0;
    address = 12'($urandom);
  endtask

  // Hold ready low for the given number of cycles after valid, or keep it high from the start for zero.
  // The task returns in the middle of the cycle of the transfer, and the caller drops ready afterwards.
  task automatic take_response(ref logic ready, ref logic valid, input int delay);
    #DRIVE_DELAY;
    ready = (delay == 0);
    do begin
      @(negedge axi_clk);
    end while (!valid);
    if (delay != 0) begin
      repeat (delay) @(posedge axi_clk);
      #DRIVE_DELAY;
      ready = 1'b1;
      @(negedge axi_clk);
    end
  endtask

  task automatic drop_ready(ref logic ready);
    @(posedge axi_clk);
    #DRIVE_DELAY;
    ready = 1'b0;
  endtask

  // drive the write address channel
  initial begin
    forever begin
      @(posedge axi_clk);
      if (write_address_requests.size() != 0) begin
        offer_address(s_axi_awvalid, s_axi_awaddr, s_axi_awready, write_address_requests.pop_front());
      end
    end
  end

  // drive the write data channel
  initial begin
    data_request request;
    forever begin
      @(posedge axi_clk);
      if (write_data_requests.size() != 0) begin
        request = write_data_requests.pop_front();
        repeat (request.delay) @(posedge axi_clk);
        #DRIVE_DELAY;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        do begin
          @(negedge axi_clk);
        end while (!s_axi_wready);
        @(posedge axi_clk);
        #DRIVE_DELAY;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
    end
  end

  // take write responses
  initial begin
    forever begin
      @(posedge axi_clk);
      if (write_response_delays.size() != 0) begin
        take_response(s_axi_bready, s_axi_bvalid, write_response_delays.pop_front());
        write_responses.push_back(s_axi_bresp);
        drop_ready(s_axi_bready);
      end
    end
  end

  // drive the read address channel
  initial begin
    forever begin
      @(posedge axi_clk);
      if (read_address_requests.size() != 0) begin
        offer_address(s_axi_arvalid, s_axi_araddr, s_axi_arready, read_address_requests.pop_front());
      end
    end
  end

  // take read data
  initial begin
    forever begin
      @(posedge axi_clk);
      if (read_data_delays.size() != 0) begin
        take_response(s_axi_rready, s_axi_rvalid, read_data_delays.pop_front());
        read_results.push_back({s_axi_rresp, s_axi_rdata});
        drop_ready(s_axi_rready);
      end
    end
  end

  task automatic wait_write_response(output logic [1:0] response);
    while (write_responses.size() == 0) begin
      @(posedge axi_clk);
    end
    response = write_responses.pop_front();
  endtask

  task automatic wait_read_data(output logic [31:0] data, output logic [1:0] response);
    logic [33:0] result;
    while (read_results.size() == 0) begin
      @(posedge axi_clk);
    end
    result = read_results.pop_front();
    {response, data} = result;
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int response_delay,
                                 output logic [1:0] response);
    write_address_requests.push_back('{address, address_delay});
    write_data_requests.push_back('{data, strobe, data_delay});
    write_response_delays.push_back(response_delay);
    wait_write_response(response);
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int address_delay, input int data_delay,
                                output logic [31:0] data, output logic [1:0] response);
    read_address_requests.push_back('{address, address_delay});
    read_data_delays.push_back(data_delay);
    wait_read_data(data, response);
  endtask

  // plain accesses with a response check
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write_timed(address, data, strobe, 0, 0, 0, response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic axi_read_check(input logic [11:0] address, input logic [31:0] expected_data,
                                input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read_timed(address, 0, 0, data, response);
    check_value($sformatf("read 0x%03h", address), data, expected_data);
    if (response !== expected_response) begin
      fail($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  // core event tasks
  task automatic core_events(input logic [COUNTERS-1:0] pulses, input logic [3:0] corrected_amount);
    @(posedge clk);
    #DRIVE_DELAY;
    corrected = pulses[0] ? corrected_amount : 4'd0;
    uncorrectable = pulses[1];
    read_hit = pulses[2];
    read_miss = pulses[3];
    line_stored = pulses[4];
    eviction = pulses[5];
    victim_sent = pulses[6];
    if (expected_control[1]) begin
      expected_count[0] += {28'd0, corrected};
      for (int index = 1; index < COUNTERS; index++) begin
        expected_count[index] += {31'd0, pulses[index]};
      end
    end
    @(posedge clk);
    #DRIVE_DELAY;
    corrected = '0;
    uncorrectable = 1'b0;
    read_hit = 1'b0;
    read_miss = 1'b0;
    line_stored = 1'b0;
    eviction = 1'b0;
    victim_sent = 1'b0;
  endtask

  task automatic occupancy_change(input int segments, input int lines);
    @(posedge clk);
    #DRIVE_DELAY;
    occupancy_update = 1'b1;
    segments_delta = 7'(segments);
    lines_delta = 6'(lines);
    expected_segments += 16'(segments);
    expected_lines += 16'(lines);
    @(posedge clk);
    #DRIVE_DELAY;
    occupancy_update = 1'b0;
    segments_delta = 7'($urandom);
    lines_delta = 6'($urandom);
  endtask

  task automatic pulse_dirty_lost();
    @(posedge clk);
    #DRIVE_DELAY;
    dirty_lost = 1'b1;
    @(posedge clk);
    #DRIVE_DELAY;
    dirty_lost = 1'b0;
    expected_dirty_lost = 1'b1;
  endtask

  // read every register against the expected state
  task automatic check_all_registers(input string when);
    logic [11:0] address;
    logic [31:0] expected_data;
    logic [1:0] expected_response;
    $display("[%0t] check all registers %s", $time, when);
    for (int word = 0; word < 12; word++) begin
      address = 12'(4 * word);
      expected_data = model_read(address, expected_response);
      axi_read_check(address, expected_data, expected_response);
    end
    if ({count_enable, compress_enable} !== expected_control) begin
      fail($sformatf("control outputs %b, expected %b", {count_enable, compress_enable}, expected_control));
    end
  endtask

  task automatic wait_axi_cycles(input int cycles);
    repeat (cycles) @(posedge axi_clk);
  endtask

  // expected read of any address
  function automatic logic [31:0] model_read(input logic [11:0] address, output logic [1:0] response);
    logic [9:0] word;
    word = address[11:2];
    response = OKAY;
    case (word)
      10'h000: return ID_VALUE;
      10'h001: return {30'd0, expected_control};
      10'h002: return {30'd0, init_busy, expected_dirty_lost};
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00A: return expected_count[3'(word - 10'h004)];
      10'h00B: return {expected_lines, expected_segments};
      default: begin
        response = SLVERR;
        return '0;
      end
    endcase
  endfunction

  // expected effect of any write
  function automatic logic [1:0] model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [9:0] word;
    word = address[11:2];
    case (word)
      10'h000: return OKAY;
      10'h001: begin
        if (strobe[0]) begin
          expected_control = data[1:0];
        end
        return OKAY;
      end
      10'h002: begin
        if (strobe[0] & data[0]) begin
          expected_dirty_lost = 1'b0;
        end
        return OKAY;
      end
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00A: begin
        expected_count[3'(word - 10'h004)] = '0;
        return OKAY;
      end
      10'h00B: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  task automatic model_write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    response = model_write(address, data, strobe);
    axi_write(address, data, strobe, response);
  endtask

  // Count axi_clk edges from a pin change to the ready outputs
  task automatic check_axi_reset_timing();
    $display("[%0t] AXI reset timing", $time);
    @(posedge axi_clk);
    #300;
    axi_rst_n = 1'b0;
    @(posedge axi_clk);
    #1;
    if (!s_axi_arready) begin
      fail("arready fell at the edge that sampled the reset");
    end
    @(posedge axi_clk);
    #1;
    if (!s_axi_arready) begin
      fail("arready fell at the first edge after the reset was sampled");
    end
    @(posedge axi_clk);
    #1;
    if (s_axi_awready | s_axi_wready | s_axi_arready) begin
      fail("a ready is still high at the second edge after the reset was sampled");
    end
    repeat (10) @(posedge axi_clk);
    #300;
    axi_rst_n = 1'b1;
    repeat (3) @(posedge axi_clk);
    #1;
    if (s_axi_awready | s_axi_wready | s_axi_arready) begin
      fail("a ready rose before the third edge after release");
    end
    @(posedge axi_clk);
    #1;
    if (!(s_axi_awready & s_axi_wready & s_axi_arready)) begin
      fail("the readies did not rise at the third edge after release");
    end
    expected_control = 2'b11;
    expected_dirty_lost = 1'b0;
  endtask

  // Hold the core reset for twelve cycles, released at the given clk phase within axi_clk.
  task automatic core_reset_pulse(input int phase, input int cycles_to_ready);
    int waited;
    $display("[%0t] core reset, release phase %0d", $time, phase);
    @(posedge axi_clk);
    #300;
    rst_n = 1'b0;
    repeat (12 + phase) @(posedge clk);
    #300;
    rst_n = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      expected_count[index] = '0;
    end
    expected_segments = '0;
    expected_lines = '0;
    waited = 0;
    while (!s_axi_arready && waited < 20) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (waited != cycles_to_ready) begin
      fail($sformatf("readies rose %0d clk cycles after the core reset pin, expected %0d", waited, cycles_to_ready));
    end
  endtask

  // tests
  task automatic test_start();
    $display("[%0t] start with both resets held", $time);
    repeat (12) @(posedge axi_clk);
    #300;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);
    if (s_axi_awready | s_axi_wready | s_axi_arready) begin
      fail("a ready is high while the core reset is held");
    end
    #300;
    rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    #1;
    if (!(s_axi_awready & s_axi_wready & s_axi_arready)) begin
      fail("the readies are low after both resets ended");
    end
    check_all_registers("after reset");
  endtask

  task automatic test_identity();
    $display("[%0t] ID register and ignored address bits", $time);
    axi_read_check(12'h003, ID_VALUE, OKAY);
    model_write_check(12'h000, 32'hFFFF_FFFF, 4'hF);
    axi_read_check(12'h000, ID_VALUE, OKAY);
  endtask

  task automatic test_control();
    $display("[%0t] CTRL with byte strobes", $time);
    model_write_check(12'h004, 32'h0000_0000, 4'b0000);
    model_write_check(12'h004, 32'h0000_0000, 4'b1110);
    axi_read_check(12'h004, 32'h0000_0003, OKAY);
    model_write_check(12'h004, 32'h0000_0000, 4'b0001);
    axi_read_check(12'h004, 32'h0000_0000, OKAY);
    if (compress_enable | count_enable) begin
      fail("control outputs still set after CTRL was cleared");
    end
    model_write_check(12'h005, 32'hFFFF_FF02, 4'b1111);
    axi_read_check(12'h004, 32'h0000_0002, OKAY);
    if (compress_enable | !count_enable) begin
      fail("control outputs do not follow CTRL = 2");
    end
    model_write_check(12'h004, 32'h0000_0001, 4'b0001);
    axi_read_check(12'h004, 32'h0000_0001, OKAY);
    model_write_check(12'h004, 32'hFFFF_FFFF, 4'b1111);
    axi_read_check(12'h004, 32'h0000_0003, OKAY);
  endtask

  task automatic test_status();
    $display("[%0t] STATUS sticky bit, write one to clear, INIT_BUSY", $time);
    axi_read_check(12'h008, 32'h0000_0000, OKAY);
    pulse_dirty_lost();
    wait_axi_cycles(2);
    axi_read_check(12'h008, 32'h0000_0001, OKAY);
    model_write_check(12'h008, 32'h0000_0000, 4'b1111);
    model_write_check(12'h008, 32'h0000_0001, 4'b1110);
    model_write_check(12'h008, 32'hFFFF_FFFE, 4'b1111);
    axi_read_check(12'h008, 32'h0000_0001, OKAY);
    model_write_check(12'h008, 32'h0000_0001, 4'b0001);
    axi_read_check(12'h008, 32'h0000_0000, OKAY);
    @(posedge clk);
    #DRIVE_DELAY;
    init_busy = 1'b1;
    axi_read_check(12'h008, 32'h0000_0002, OKAY);
    model_write_check(12'h008, 32'h0000_0003, 4'b0001);
    axi_read_check(12'h008, 32'h0000_0002, OKAY);
    pulse_dirty_lost();
    wait_axi_cycles(2);
    axi_read_check(12'h008, 32'h0000_0003, OKAY);
    @(posedge clk);
    #DRIVE_DELAY;
    init_busy = 1'b0;
    model_write_check(12'h008, 32'h0000_0001, 4'b0001);
    axi_read_check(12'h008, 32'h0000_0000, OKAY);
  endtask

  task automatic test_counting();
    $display("[%0t] counters count each event", $time);
    for (int round = 0; round < 40; round++) begin
      core_events(7'($urandom), 4'($urandom_range(8, 0)));
    end
    for (int amount = 1; amount <= 8; amount++) begin
      core_events(7'b000_0001, 4'(amount));
    end
    core_events(7'b111_1111, 4'd8);
    core_events(7'b111_1111, 4'd8);
    wait_axi_cycles(2);
    check_all_registers("after events");
    $display("[%0t] COUNT_EN low stops the counters", $time);
    model_write_check(12'h004, 32'h0000_0001, 4'b0001);
    for (int round = 0; round < 10; round++) begin
      core_events(7'b111_1111, 4'd5);
    end
    occupancy_change(5, 1);
    wait_axi_cycles(2);
    check_all_registers("with COUNT_EN low");
    model_write_check(12'h004, 32'h0000_0003, 4'b0001);
    core_events(7'b111_1111, 4'd3);
    wait_axi_cycles(2);
    check_all_registers("with COUNT_EN high again");
  endtask

  task automatic test_clearing();
    logic [31:0] data;
    $display("[%0t] a write of any value clears a counter", $time);
    for (int target = 0; target < COUNTERS; target++) begin
      for (int round = 0; round < 3; round++) begin
        core_events(7'b111_1111, 4'd7);
      end
      data = $urandom;
      model_write_check(12'h010 + 12'(4 * target), data, target == 3 ? 4'b0000 : 4'($urandom));
      wait_axi_cycles(1);
      check_all_registers($sformatf("after clearing counter %0d", target));
    end
    model_write_check(12'h02C, 32'hFFFF_FFFF, 4'hF);
    check_all_registers("after a write to OCCUPANCY");
  endtask

  task automatic test_occupancy();
    int segments;
    int lines;
    $display("[%0t] occupancy up and down", $time);
    for (int round = 0; round < 20; round++) begin
      occupancy_change($urandom_range(63, 0), $urandom_range(16, 0));
    end
    wait_axi_cycles(2);
    axi_read_check(12'h02C, {expected_lines, expected_segments}, OKAY);
    occupancy_change(-64, -32);
    occupancy_change(63, 31);
    occupancy_change(-8, -1);
    wait_axi_cycles(2);
    axi_read_check(12'h02C, {expected_lines, expected_segments}, OKAY);
    while (expected_segments != 16'd0 || expected_lines != 16'd0) begin
      segments = expected_segments > 16'd64 ? 64 : int'(expected_segments);
      lines = expected_lines > 16'd32 ? 32 : int'(expected_lines);
      occupancy_change(-segments, -lines);
    end
    wait_axi_cycles(2);
    axi_read_check(12'h02C, 32'h0000_0000, OKAY);
    occupancy_change(-1, -1);
    wait_axi_cycles(2);
    axi_read_check(12'h02C, 32'hFFFF_FFFF, OKAY);
    occupancy_change(1, 1);
    occupancy_change(40, 3);
    wait_axi_cycles(2);
    axi_read_check(12'h02C, {expected_lines, expected_segments}, OKAY);
  endtask

  task automatic test_unlisted();
    logic [11:0] addresses [6];
    $display("[%0t] unlisted addresses answer SLVERR", $time);
    addresses = '{12'h00C, 12'h00F, 12'h030, 12'h400, 12'h7FC, 12'hFFC};
    foreach (addresses[index]) begin
      axi_read_check(addresses[index], 32'h0000_0000, SLVERR);
      model_write_check(addresses[index], 32'hFFFF_FFFF, 4'hF);
    end
    check_all_registers("after unlisted writes");
  endtask

  task automatic test_channel_order();
    logic [1:0] response;
    $display("[%0t] address before data, data before address, both together", $time);
    axi_write_timed(12'h004, 32'h0000_0002, 4'h1, 0, 4, 0, response);
    void'(model_write(12'h004, 32'h0000_0002, 4'h1));
    axi_read_check(12'h004, 32'h0000_0002, OKAY);
    axi_write_timed(12'h004, 32'h0000_0001, 4'h1, 5, 0, 0, response);
    void'(model_write(12'h004, 32'h0000_0001, 4'h1));
    axi_read_check(12'h004, 32'h0000_0001, OKAY);
    axi_write_timed(12'h030, 32'h0000_0001, 4'h1, 2, 2, 0, response);
    if (response !== SLVERR) begin
      fail("unlisted write with both channels late did not answer SLVERR");
    end

    // watch one channel wait for the other
    write_data_requests.push_back('{32'h0000_0003, 4'h1, 0});
    repeat (4) @(negedge axi_clk);
    if (s_axi_wready | !s_axi_awready) begin
      fail("after data alone, wready should be low and awready high");
    end
    write_address_requests.push_back('{12'h004, 2});
    write_response_delays.push_back(0);
    wait_write_response(response);
    void'(model_write(12'h004, 32'h0000_0003, 4'h1));
    if (response !== OKAY) begin
      fail("write with data first did not answer OKAY");
    end
    axi_read_check(12'h004, 32'h0000_0003, OKAY);
  endtask

  task automatic test_back_pressure();
    logic [1:0] response;
    logic [31:0] data;
    $display("[%0t] back-pressure on B and R", $time);
    for (int delay = 1; delay <= 6; delay += 5) begin
      axi_write_timed(12'h004, {30'd0, 2'(delay)}, 4'h1, 0, 0, delay, response);
      void'(model_write(12'h004, {30'd0, 2'(delay)}, 4'h1));
      axi_read_timed(12'h004, 0, delay, data, response);
      check_value("CTRL after a held read", data, {30'd0, expected_control});
      axi_read_timed(12'h00C, 0, delay, data, response);
      if (response !== SLVERR || data !== 32'd0) begin
        fail("held read of an unlisted address did not answer SLVERR and zero");
      end
    end

    // offer a second read while the first waits
    read_address_requests.push_back('{12'h000, 0});
    read_data_delays.push_back(5);
    read_address_requests.push_back('{12'h008, 0});
    read_data_delays.push_back(0);
    wait_read_data(data, response);
    check_value("ID under back-pressure", data, ID_VALUE);
    wait_read_data(data, response);
    check_value("STATUS behind a held read", data, {30'd0, init_busy, expected_dirty_lost});
    model_write_check(12'h004, 32'h0000_0003, 4'h1);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    $display("[%0t] core reset keeps CTRL and STATUS, clears the counters", $time);
    core_events(7'b111_1111, 4'd4);
    occupancy_change(12, 2);
    model_write_check(12'h004, 32'h0000_0001, 4'h1);
    pulse_dirty_lost();
    wait_axi_cycles(2);

    // Expect the readies at the first axi_clk edge after core_reset has fallen.
    core_reset_pulse(0, 4);
    check_all_registers("after a core reset");
    core_events(7'b111_1111, 4'd4);
    occupancy_change(12, 2);
    core_reset_pulse(1, 5);
    check_all_registers("after a core reset at the other phase");

    // offer a read through the core reset
    core_events(7'b111_1111, 4'd4);
    @(posedge axi_clk);
    #300;
    rst_n = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      expected_count[index] = '0;
    end
    expected_segments = '0;
    expected_lines = '0;
    read_address_requests.push_back('{12'h018, 2});
    read_data_delays.push_back(0);
    repeat (14) @(posedge clk);
    #300;
    rst_n = 1'b1;
    wait_read_data(data, response);
    check_value("READ_HITS read through a core reset", data, 32'd0);

    $display("[%0t] AXI reset returns CTRL and STATUS, keeps the counters", $time);
    core_events(7'b111_1111, 4'd2);
    occupancy_change(7, 1);
    model_write_check(12'h004, 32'h0000_0000, 4'h1);
    pulse_dirty_lost();
    wait_axi_cycles(2);
    check_all_registers("before an AXI reset");
    check_axi_reset_timing();
    check_all_registers("after an AXI reset");

    // drop a waiting response
    write_address_requests.push_back('{12'h004, 0});
    write_data_requests.push_back('{32'h0000_0002, 4'h1, 0});
    repeat (5) @(posedge axi_clk);
    if (!s_axi_bvalid) begin
      fail("no write response waiting before the AXI reset");
    end
    #300;
    axi_rst_n = 1'b0;
    repeat (12) @(posedge axi_clk);
    if (s_axi_bvalid | s_axi_rvalid) begin
      fail("a response is still valid in the AXI reset");
    end
    #300;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    expected_control = 2'b11;
    expected_dirty_lost = 1'b0;
    check_all_registers("after an AXI reset with a response waiting");
  endtask

  task automatic test_random();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected_data;
    logic [1:0] response;
    logic [1:0] expected_response;
    logic [3:0] strobe;
    $display("[%0t] random accesses", $time);
    for (int round = 0; round < 400; round++) begin
      case ($urandom_range(3, 0))
        0: address = 12'($urandom);
        default: address = 12'($urandom_range(11, 0) * 4 + $urandom_range(3, 0));
      endcase
      if ($urandom_range(1, 0) == 1) begin
        data = $urandom;
        strobe = 4'($urandom);
        expected_response = model_write(address, data, strobe);
        axi_write_timed(address, data, strobe, $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(3, 0), response);
        if (response !== expected_response) begin
          fail($sformatf("random write 0x%03h: response %0d, expected %0d", address, response, expected_response));
        end
      end else begin
        expected_data = model_read(address, expected_response);
        axi_read_timed(address, $urandom_range(3, 0), $urandom_range(3, 0), data, response);
        check_value($sformatf("random read 0x%03h", address), data, expected_data);
        if (response !== expected_response) begin
          fail($sformatf("random read 0x%03h: response %0d, expected %0d", address, response, expected_response));
        end
      end
      if (round % 50 == 49) begin
        core_events(7'b111_1111, 4'd1);
        pulse_dirty_lost();
        wait_axi_cycles(2);
        $display("[%0t] %0d random accesses done", $time, round + 1);
      end
    end
    check_all_registers("after random accesses");
  endtask

  initial watchdog(200ms);

  initial begin
    for (int index = 0; index < COUNTERS; index++) begin
      expected_count[index] = '0;
    end
    test_start();
    test_identity();
    test_control();
    test_status();
    test_counting();
    test_clearing();
    test_occupancy();
    test_unlisted();
    test_channel_order();
    test_back_pressure();
    test_resets();
    test_random();
    $display("[%0t] saturation not tested: a counter needs over 5e8 cycles to reach its top", $time);
    finish_unit("axi_register_file_tb", "register values");
  end

endmodule
