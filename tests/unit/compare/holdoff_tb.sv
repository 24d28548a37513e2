// Unit bench of the trigger holdoff in trigger_out, checked every cycle
`timescale 1ns/1ps
module holdoff_tb;
  import rupert_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                    reset;
  logic                    trigger_fire;
  logic [31:0]             trigger_word;
  logic [HOLDOFF_BITS-1:0] holdoff_time;
  logic                    trigger_issue;
  logic                    holding;
  logic                    trig_valid;
  logic [31:0]             trig_word;
  logic [15:0]             trig_count;
  logic [15:0]             holdoff_count;

  trigger_out dut (
    .clk           (clk),
    .reset         (reset),
    .trigger_fire  (trigger_fire),
    .trigger_word  (trigger_word),
    .holdoff_time  (holdoff_time),
    .trigger_issue (trigger_issue),
    .holding       (holding),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .trig_count    (trig_count),
    .holdoff_count (holdoff_count)
  );

  // model, in the terms of the specification
  longint      cycle;
  longint      issued_cycle;
  longint      issued_holdoff;
  bit          expect_valid;
  logic [31:0] expect_word;
  int          expect_count;
  int          expect_held;
  int          errors;
  int          issued_total;
  int          held_total;

  function automatic bit model_holding();
    return issued_cycle >= 0 && cycle - issued_cycle >= 1 && cycle - issued_cycle <= issued_holdoff;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Outputs are checked before the edge, with the inputs of this cycle
  // applied; the registered results are taken at the edge.
  task automatic step(input bit fire, input logic [HOLDOFF_BITS-1:0] time_value);
    bit issue;
    trigger_fire = fire;
    trigger_word = $urandom;
    holdoff_time = time_value;
    #0.2;
    issue = fire && !model_holding();
    if (holding !== model_holding()) fail($sformatf("holding %b, expected %b", holding, model_holding()));
    if (trigger_issue !== issue) fail($sformatf("trigger_issue %b, expected %b", trigger_issue, issue));
    if (trig_valid !== expect_valid) fail($sformatf("trig_valid %b, expected %b", trig_valid, expect_valid));
    if (expect_count > 0 && trig_word !== expect_word) fail($sformatf("trig_word %h, expected %h", trig_word, expect_word));
    if (trig_count !== 16'(expect_count)) fail($sformatf("trig_count %0d, expected %0d", trig_count, expect_count));
    if (holdoff_count !== 16'(expect_held)) fail($sformatf("holdoff_count %0d, expected %0d", holdoff_count, expect_held));
    expect_valid = issue;
    if (issue) begin
      expect_word = trigger_word;
      expect_count = (expect_count == 65535) ? 65535 : expect_count + 1;
      issued_cycle = cycle;
      issued_holdoff = longint'(time_value);
      issued_total++;
    end else if (fire) begin
      expect_held = (expect_held == 65535) ? 65535 : expect_held + 1;
      held_total++;
    end
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  task automatic idle(input longint cycles, input logic [HOLDOFF_BITS-1:0] time_value);
    for (longint i = 0; i < cycles; i++) begin
      step(1'b0, time_value);
    end
  endtask

  task automatic settle(input logic [HOLDOFF_BITS-1:0] time_value);
    while (model_holding()) begin
      step(1'b0, time_value);
    end
    step(1'b0, time_value);
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    trigger_fire = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    reset = 1'b0;
    cycle += 2;
    issued_cycle = -1;
    expect_valid = 1'b0;
    expect_count = 0;
    expect_held = 0;
  endtask

  // A fire d cycles after an issued one, with the holdoff that the first took.
  task automatic fire_pair(input longint holdoff, input longint distance);
    int held_before;
    settle(HOLDOFF_BITS'(holdoff));
    step(1'b1, HOLDOFF_BITS'(holdoff));
    idle(distance - 1, HOLDOFF_BITS'(holdoff));
    held_before = expect_held;
    step(1'b1, HOLDOFF_BITS'(holdoff));
    if ((expect_held != held_before) != (distance <= holdoff)) begin
      fail($sformatf("model: H %0d d %0d", holdoff, distance));
    end
  endtask

  task automatic test_boundaries();
    longint values [$] = '{0, 1, 2, 3, 1060, 65535, 65536, 65537};
    foreach (values[i]) begin
      for (longint distance = values[i] - 1; distance <= values[i] + 1; distance++) begin
        if (distance >= 1) fire_pair(values[i], distance);
      end
    end
    fire_pair(1_125_000, 1_125_000);
    fire_pair(1_125_000, 1_125_001);
    fire_pair((1 << HOLDOFF_BITS) - 1, (1 << HOLDOFF_BITS) - 1);
    fire_pair((1 << HOLDOFF_BITS) - 1, 1 << HOLDOFF_BITS);
    $display("boundaries done: %0d issued, %0d held off", issued_total, held_total);
  endtask

  // Writes during a holdoff change nothing until the next issued trigger.
  task automatic test_writes();
    settle(100);
    step(1'b1, 100);
    idle(10, 3);
    idle(10, 0);
    step(1'b1, 0);
    idle(79, 0);
    step(1'b1, 500);
    if (expect_held != 1 || expect_count != 2) fail("model: writes during the holdoff");
    idle(50, 500);
    step(1'b1, 7);
    idle(7, 0);
    step(1'b1, 0);
    idle(1, 0);
    step(1'b1, 0);
    step(1'b1, 0);
    $display("writes during a holdoff done");
  endtask

  // Held-off fires do not extend the holdoff, even in every cycle.
  task automatic test_back_to_back();
    settle(20);
    step(1'b1, 20);
    for (int i = 0; i < 20; i++) begin
      step(1'b1, 20);
    end
    step(1'b1, 20);
    if (!expect_valid) fail("the fire after 20 held-off ones was not issued");
    $display("back to back done");
  endtask

  task automatic test_random(input int cycles);
    logic [HOLDOFF_BITS-1:0] time_value;
    time_value = 0;
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(0, 99) == 0) begin
        time_value = HOLDOFF_BITS'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 120));
      end
      step($urandom_range(0, 9) == 0, time_value);
    end
    $display("random done: %0d issued, %0d held off", issued_total, held_total);
  endtask

  task automatic test_saturation();
    settle(0);
    step(1'b1, (1 << HOLDOFF_BITS) - 1);
    for (int i = 0; i < 65540; i++) begin
      step(1'b1, 0);
    end
    if (holdoff_count !== 16'hFFFF) fail("holdoff_count does not saturate");
    $display("holdoff_count saturation done");
  endtask

  // A reset ends a running holdoff; the first fire after it is issued.
  task automatic test_reset();
    settle(5000);
    step(1'b1, 5000);
    idle(100, 5000);
    if (!holding) fail("no holdoff running before the reset");
    apply_reset();
    step(1'b1, 5000);
    if (!expect_valid) fail("model: first fire after the reset held off");
    idle(9, 5000);
    step(1'b1, 5000);
    idle(10, 5000);
    $display("reset during a holdoff done");
  endtask

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    errors = 0;
    cycle = 0;
    issued_total = 0;
    held_total = 0;
    holdoff_time = '0;
    trigger_word = '0;
    apply_reset();
    if (test_name == "boundaries" || test_name == "all") test_boundaries();
    if (test_name == "writes" || test_name == "all") test_writes();
    if (test_name == "back" || test_name == "all") test_back_to_back();
    if (test_name == "random" || test_name == "all") test_random(200000);
    if (test_name == "reset" || test_name == "all") test_reset();
    if (test_name == "saturation" || test_name == "all") test_saturation();
    idle(4, 0);
    $display("cycles %0d issued %0d held off %0d", cycle, issued_total, held_total);
    if (issued_total == 0 || held_total == 0) fail("nothing was issued or held off");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
