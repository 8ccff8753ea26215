// Unit bench package

package unit_tb_pkg;

  int errors = 0;
  int checks = 0;

  // Report a mismatch, printing the first twenty
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Print the counts and the verdict, and end the run
  // A failed run ends through $fatal, so that its exit status is not zero.
  function automatic void finish_unit(input string name, input string counted);
    $display("%s: %0d %s checked, %0d errors", name, checks, counted, errors);
    if (errors != 0) begin
      $display("UNIT FAIL");
      $fatal(1, "%s failed", name);
    end
    $display("UNIT PASS");
    $finish;
  endfunction

  // Stop a hung run
  // The limit counts in the default time unit, which the benches share with this package.
  task automatic watchdog(input realtime limit);
    #limit;
    $display("watchdog expired after %0t", $realtime);
    $display("UNIT FAIL");
    $fatal(1, "unit bench timed out");
  endtask

  // Fill the low words of a wide vector with random values
  function automatic logic [2303:0] random_words(input int count);
    logic [2303:0] value;
    value = '0;
    for (int word = 0; word < count; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  //--------------------------------------------------------------------------
  // Compressed format
  //--------------------------------------------------------------------------

  // Tell whether a value fits a signed field of the given width
  function automatic bit fits_signed(input logic [31:0] value, input int width);
    int signed number;
    number = signed'(value);
    return number >= -(1 <<< (width - 1)) && number < (1 <<< (width - 1));
  endfunction

  // Classify a word by the fixed patterns, or return 9 when none covers it
  function automatic logic [3:0] fixed_class(input logic [31:0] x, output logic [31:0] payload, output int bits);
    payload = '0;
    bits = 0;
    if (x == 32'd0) begin
      return 4'd0;
    end
    if (fits_signed(x, 4)) begin
      payload = 32'(x[3:0]);
      bits = 4;
      return 4'd1;
    end
    if (fits_signed(x, 8)) begin
      payload = 32'(x[7:0]);
      bits = 8;
      return 4'd2;
    end
    if (x[31:24] == x[7:0] && x[23:16] == x[7:0] && x[15:8] == x[7:0]) begin
      payload = 32'(x[7:0]);
      bits = 8;
      return 4'd6;
    end
    if (fits_signed(x, 16)) begin
      payload = 32'(x[15:0]);
      bits = 16;
      return 4'd3;
    end
    if (x[15:0] == 16'd0) begin
      payload = 32'(x[31:16]);
      bits = 16;
      return 4'd4;
    end
    if (fits_signed(32'(signed'(x[15:0])), 8) && fits_signed(32'(signed'(x[31:16])), 8)) begin
      payload = 32'({x[23:16], x[7:0]});
      bits = 16;
      return 4'd5;
    end
    return 4'd9;
  endfunction

  // Draw a word that no fixed pattern covers
  function automatic logic [31:0] uncovered_word();
    logic [31:0] x;
    logic [31:0] payload;
    int bits;
    do begin
      x = $urandom();
    end while (fixed_class(x, payload, bits) != 4'd9);
    return x;
  endfunction

  // Draw one word of the given kind
  function automatic logic [31:0] kind_word(input int kind, input logic [31:0] pool [4]);
    logic [7:0] byte_value;
    case (kind)
      0: return 32'd0;
      1: return 32'(signed'(4'($urandom())));
      2: return 32'(signed'(8'($urandom())));
      3: begin
        byte_value = 8'($urandom());
        return {4{byte_value}};
      end
      4: return 32'(signed'(16'($urandom())));
      5: return {16'($urandom()), 16'd0};
      6: return {16'(signed'(8'($urandom()))), 16'(signed'(8'($urandom())))};
      7: return pool[$urandom_range(3)];
      8: return {pool[$urandom_range(3)][31:16], 16'($urandom())};
      default: return $urandom();
    endcase
  endfunction

  // Draw a line from a few kinds, so that sizes spread over the whole range
  function automatic logic [511:0] mixed_line();
    logic [511:0] line;
    logic [31:0] pool [4];
    int kinds [3];
    for (int k = 0; k < 4; k++) begin
      pool[k] = uncovered_word();
    end
    for (int k = 0; k < 3; k++) begin
      kinds[k] = $urandom_range(9);
    end
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = kind_word(kinds[$urandom_range(2)], pool);
    end
    return line;
  endfunction

  //--------------------------------------------------------------------------
  // Stage handshake
  //--------------------------------------------------------------------------

  // Check that reset clears valid with valid input and the stage held, then release the reset
  task automatic check_reset_start(ref logic clk, ref logic reset, ref logic advance, ref logic in_valid,
                                   ref logic out_valid);
    in_valid = 1'b1;
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid not cleared by reset");
    end
    reset = 1'b0;
    in_valid = 1'b0;
    advance = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid set without valid input");
    end
  endtask

  // Check that an advance without valid input clears valid, and that reset clears it while the stage is held
  task automatic check_valid_clears(ref logic clk, ref logic reset, ref logic advance, ref logic in_valid,
                                    ref logic out_valid);
    in_valid = 1'b0;
    advance = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid stayed high after an advance without valid input");
    end
    in_valid = 1'b1;
    @(negedge clk);
    advance = 1'b0;
    reset = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("reset did not clear valid while advance was low");
    end
  endtask

  // Raise reset for one edge with the stages held, and check that it cleared valid
  task automatic reset_while_held(ref logic clk, ref logic reset, ref logic advance, ref logic out_valid);
    advance = 1'b0;
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    if (out_valid !== 1'b0) begin
      fail("reset did not clear out_valid while advance was low");
    end
  endtask

  // Expected contents of a unit's stages, the first stage at index 0
  class stage_model #(type PAYLOAD = logic, int STAGES = 3);
    logic valid [STAGES];
    PAYLOAD payload [STAGES];
    string name [STAGES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int stage = 0; stage < STAGES; stage++) begin
        valid[stage] = 1'b0;
      end
    endfunction

    // Move every stage one step and take a new entry into the first
    function void advance(input logic reset, input logic new_valid, input PAYLOAD new_payload, input string new_name);
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        valid[stage] = reset ? 1'b0 : valid[stage-1];
        payload[stage] = payload[stage-1];
        name[stage] = name[stage-1];
      end
      valid[0] = reset ? 1'b0 : new_valid;
      payload[0] = new_payload;
      name[0] = new_name;
    endfunction

    function logic last_valid();
      return valid[STAGES-1];
    endfunction

    // Compare the unit's out_valid with the last stage, and tell whether its payload is to be checked
    function bit judge_valid(input logic out_valid);
      checks++;
      if (out_valid !== valid[STAGES-1]) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, valid[STAGES-1]));
      end
      return valid[STAGES-1] === 1'b1;
    endfunction

    function PAYLOAD last_payload();
      return payload[STAGES-1];
    endfunction

    function string last_name();
      return name[STAGES-1];
    endfunction
  endclass

  // Draw whether the next edge advances
  function automatic logic draw_advance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

endpackage
