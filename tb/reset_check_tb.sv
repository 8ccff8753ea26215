// Four-state reset check bench

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Hold each reset for the minimum, ten cycles of its own clock, unless +hold_cycles says otherwise
  int hold_cycles = 10;

  // Core cycles after release, past the 256-cycle tag walk
  localparam int RUN_CYCLES = 400;

  `include "llc_subbank_pins.svh"

  llc_subbank dut (.*);

  // Control outputs of each domain
  // The payload outputs and scan_out may stay unknown until their first transfer, so they are not judged.
  wire [3:0] core_controls = {req_ready, rsp_valid, rsp_hit, vic_valid};
  wire [8:0] axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                             s_axi_rresp};
  wire [2:0] axi_readies = {s_axi_awready, s_axi_wready, s_axi_arready};

  string scenario = "both";
  bit reset_core = 1;
  bit reset_axi = 1;
  int errors = 0;
  int samples = 0;

  // Count edges from the assertion at time zero, and from the release
  int core_edges = 0;
  int axi_edges = 0;
  int core_released_edges = -1;
  int axi_released_edges = -1;
  int walk_end = -1;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("reset check %s: FAIL at %0.3f ns: %s", scenario, $realtime, text);
    end
  endtask

  // Raise axi_clk with every second rising edge of clk
  initial begin
    forever begin
      #355ps;
      clk = 1;
      axi_clk = ~axi_clk;
      #354ps;
      clk = 0;
    end
  end

  always @(posedge clk) begin
    core_edges++;
    if (core_released_edges >= 0) begin
      core_released_edges++;
    end
  end

  always @(posedge axi_clk) begin
    axi_edges++;
    if (axi_released_edges >= 0) begin
      axi_released_edges++;
    end
  end

  // Judge the outputs in the middle of each core cycle
  always @(negedge clk) begin
    samples++;

    // Check the core outputs from the release on
    if (reset_core && core_released_edges >= 0) begin
      if ($isunknown(core_controls)) begin
        report($sformatf("core control outputs req_ready, rsp_valid, rsp_hit, vic_valid = %b", core_controls));
      end
      if (walk_end < 0 && req_ready !== 1'b0) begin
        if (core_released_edges > 257) begin
          walk_end = core_released_edges;
          $display("reset check %s: req_ready rose %0d clk edges after the core reset's release", scenario,
                   walk_end);
        end
        else if (req_ready === 1'b1) begin
          report($sformatf("req_ready high %0d clk edges after release, before the tag walk ended",
                           core_released_edges));
        end
      end
    end

    // Check the AXI outputs from the release on
    if (reset_axi && axi_released_edges >= 0 && $isunknown(axi_controls)) begin
      report($sformatf("AXI control outputs awready, wready, bvalid, bresp, arready, rvalid, rresp = %b", axi_controls));
    end

    // Hold req_ready low from the second edge after rst_n is sampled low
    if (reset_core && core_released_edges < 0 && core_edges >= 3 && req_ready !== 1'b0) begin
      report($sformatf("req_ready = %b during the core reset", req_ready));
    end

    // Hold the AXI readies low from the second axi_clk edge after either reset is sampled low
    // Allow one more edge for the core reset, whose second stage reaches the AXI domain through a register.
    if ((reset_axi && axi_released_edges < 0 && axi_edges >= 3)
        || (reset_core && core_released_edges < 0 && axi_edges >= 4)) begin
      if (axi_readies !== 3'b000) begin
        report($sformatf("AXI readies awready, wready, arready = %b during the reset", axi_readies));
      end
    end

    // Raise the AXI readies again after an AXI reset
    if (reset_axi && axi_released_edges == 5 && axi_readies !== 3'b111) begin
      report($sformatf("AXI readies awready, wready, arready = %b five axi_clk edges after release", axi_readies));
    end
  end

  initial begin
    if (!$value$plusargs("reset=%s", scenario)) begin
      scenario = "both";
    end
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_cycles = 10;
    end
    case (scenario)
      "core": begin
        reset_core = 1;
        reset_axi = 0;
      end
      "axi": begin
        reset_core = 0;
        reset_axi = 1;
      end
      "both": begin
        reset_core = 1;
        reset_axi = 1;
      end
      default: begin
        $display("reset check %s: FAIL: unknown scenario, expected core, axi or both", scenario);
        $error("unknown scenario");
        $finish;
      end
    endcase

    // Assert the resets under test from the unknown start, and release each between edges
    $display("reset check %s: asserting %s from an all-X start for %0d cycles of its clock", scenario,
             reset_core && reset_axi ? "rst_n and axi_rst_n" : (reset_core ? "rst_n" : "axi_rst_n"), hold_cycles);
    rst_n = !reset_core;
    axi_rst_n = !reset_axi;
    fork
      if (reset_core) begin
        repeat (hold_cycles) @(posedge clk);
        #177ps;
        rst_n = 1;
        core_released_edges = 0;
        $display("reset check %s: rst_n released at %0.3f ns", scenario, $realtime);
      end
      if (reset_axi) begin
        repeat (hold_cycles) @(posedge axi_clk);
        #177ps;
        axi_rst_n = 1;
        axi_released_edges = 0;
        $display("reset check %s: axi_rst_n released at %0.3f ns", scenario, $realtime);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    // Require the end of the tag walk
    if (reset_core && walk_end < 0) begin
      report($sformatf("req_ready did not rise within %0d clk edges of the release", RUN_CYCLES));
    end
    if (errors > 0) begin
      $display("reset check %s: FAIL, %0d errors in %0d samples", scenario, errors, samples);
      $error("reset check failed");
    end
    else begin
      $display("reset check %s: PASS, %0d samples", scenario, samples);
    end
    $finish;
  end

endmodule
