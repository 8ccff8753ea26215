// Scan shift check bench

module scan_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  // Shift cycles beyond the longest chain, so that each output shows this many bits of its pattern
  localparam int EXTRA_CYCLES = 300;

  // Shift mode runs both clocks at 10 ns, rising together
  localparam realtime PERIOD = 10ns;

  `include "llc_subbank_pins.svh"

  llc_subbank dut (.*);

  int lengths [CHAINS];
  int longest = 0;
  int cycles = 0;

  // pattern bits driven so far, one queue a chain
  bit pattern [CHAINS][$];
  longint unsigned random_state [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];
  int errors = 0;

  // Draw the next pattern bit of one chain with xorshift64
  function automatic bit next_bit(input int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 7;
    random_state[chain] ^= random_state[chain] << 17;
    return random_state[chain][40];
  endfunction

  // Compare each output with its own input delayed by the chain's length
  // Each SDFH stage has only QN, so a chain of odd length inverts the pattern.
  task automatic compare_outputs(input int cycle);
    int delay;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end
      delay = lengths[chain] - 1;
      if (cycle >= delay) begin
        expected = pattern[chain][cycle - delay] ^ bit'(lengths[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    string name;

    // Read the expected chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $display("scan check: FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $error("missing chain length");
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      random_state[chain] = 64'h9E37_79B9_7F4A_7C15 * longint'(chain + 1);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;
    scan_en = 1'b1;
    $display("scan check: shifting %0d cycles with scan_en high, longest chain %0d", cycles, longest);

    // Shift a pattern of its own into each chain
    // Drive between edges, and judge the outputs just before the next edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1;
      axi_clk = 1;
      #(PERIOD / 2);
      clk = 0;
      axi_clk = 0;
      #(PERIOD / 4);
      compare_outputs(cycle);
      if (cycle % 500 == 499) begin
        $display("scan check: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan check: chain %2d length %4d %s, %0d bits compared, output known from cycle %0d", chain,
                 lengths[chain], lengths[chain] % 2 ? "inverting" : "non-inverting", cycles - lengths[chain] + 1,
                 first_known[chain]);
      end
      else begin
        errors++;
        $display("scan check: chain %2d length %4d FAIL: %0d of %0d bits differ, first at cycle %0d", chain,
                 lengths[chain], mismatches[chain], cycles - lengths[chain] + 1, first_mismatch[chain]);
      end
    end
    if (errors > 0) begin
      $display("scan check: FAIL, %0d of %0d chains differ", errors, CHAINS);
      $error("scan check failed");
    end
    else begin
      $display("scan check: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
