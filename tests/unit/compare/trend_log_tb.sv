// Unit bench of trend_log: trend and log addressing, freeze and release
`timescale 1ns/1ps
module trend_log_tb;
  import rupert_pkg::*;

  localparam int K = CROSSING_SLOTS;

  logic clk = 1'b0;
  logic reset;
  always #0.5 clk = ~clk;

  logic [K-1:0]    slot_valid;
  logic [16*K-1:0] slot_f;
  logic [48*K-1:0] slot_stamp;
  logic            log_valid;
  logic [63:0]     log_word;
  logic            trigger_fire;
  logic            freeze_write;
  logic            freeze_value;
  logic [3:0]      tr_ce;
  logic [3:0]      tr_we;
  logic [31:0]     tr_addr;
  logic [255:0]    tr_wdata;
  logic [1:0]      lg_ce;
  logic [1:0]      lg_we;
  logic [15:0]     lg_addr;
  logic [127:0]    lg_wdata;
  logic            frozen;
  logic [9:0]      trend_next;
  logic [8:0]      log_next;
  logic            trend_wrapped;
  logic            log_wrapped;

  trend_log dut (
    .clk              (clk),
    .reset            (reset),
    .acc_slot_valid   (slot_valid),
    .acc_slot_f       (slot_f),
    .acc_slot_stamp   (slot_stamp),
    .log_valid        (log_valid),
    .log_word         (log_word),
    .trigger_fire     (trigger_fire),
    .reg_freeze_write (freeze_write),
    .reg_freeze_value (freeze_value),
    .tr_ce            (tr_ce),
    .tr_we            (tr_we),
    .tr_addr          (tr_addr),
    .tr_wdata         (tr_wdata),
    .lg_ce            (lg_ce),
    .lg_we            (lg_we),
    .lg_addr          (lg_addr),
    .lg_wdata         (lg_wdata),
    .frozen           (frozen),
    .trend_next       (trend_next),
    .log_next         (log_next),
    .trend_wrapped    (trend_wrapped),
    .log_wrapped      (log_wrapped)
  );

  int errors = 0;
  int iteration = 0;
  int trend_writes = 0;
  int log_writes = 0;
  int releases = 0;
  int trend_wraps = 0;
  int log_wraps = 0;

  // model
  bit   model_frozen = 0;
  int   model_trend = 0;
  int   model_log = 0;
  bit   model_trend_wrapped = 0;
  bit   model_log_wrapped = 0;
  logic [3:0]   expect_ce;
  logic [31:0]  expect_addr;
  logic [255:0] expect_data;
  logic [63:0]  trend_memory [4][256];
  logic [63:0]  log_memory [2][256];

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("BENCH FAIL iteration %0d: %s", iteration, message);
  endtask

  // the memories as the bench sees them through the write ports
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (tr_ce[b] && tr_we[b]) trend_memory[b][tr_addr[8*b +: 8]] <= tr_wdata[64*b +: 64];
    end
    for (int b = 0; b < 2; b++) begin
      if (lg_ce[b] && lg_we[b]) log_memory[b][lg_addr[8*b +: 8]] <= lg_wdata[64*b +: 64];
    end
  end

  task automatic check_registered();
    if (frozen !== model_frozen) fail("frozen");
    if (trend_next !== 10'(model_trend)) fail($sformatf("trend_next %0d, expected %0d", trend_next, model_trend));
    if (log_next !== 9'(model_log)) fail($sformatf("log_next %0d, expected %0d", log_next, model_log));
    if (trend_wrapped !== model_trend_wrapped) fail("trend_wrapped");
    if (log_wrapped !== model_log_wrapped) fail("log_wrapped");
    if (tr_ce !== expect_ce || tr_we !== expect_ce) fail($sformatf("tr_ce %b, expected %b", tr_ce, expect_ce));
    for (int b = 0; b < 4; b++) begin
      if (expect_ce[b] && tr_addr[8*b +: 8] !== expect_addr[8*b +: 8]) fail("tr_addr");
      if (expect_ce[b] && tr_wdata[64*b +: 64] !== expect_data[64*b +: 64]) fail("tr_wdata");
    end
    if (tr_ce != 0) trend_writes++;
  endtask

  // the log write goes out in the cycle of log_valid
  task automatic check_log_port();
    logic [1:0] ce;
    ce = '0;
    if (log_valid && !model_frozen) ce[model_log % 2] = 1'b1;
    if (lg_ce !== ce || lg_we !== ce) fail($sformatf("lg_ce %b, expected %b", lg_ce, ce));
    if (ce != 0) begin
      log_writes++;
      if (lg_addr[8*(model_log % 2) +: 8] !== 8'(model_log / 2)) fail("lg_addr");
      if (lg_wdata[64*(model_log % 2) +: 64] !== log_word) fail("lg_wdata");
    end
  endtask

  // inputs of this cycle, and the model step at the coming edge
  task automatic model_step();
    int number;
    expect_ce = '0;
    number = model_trend;
    if (!model_frozen) begin
      for (int k = 0; k < K; k++) begin
        if (slot_valid[k]) begin
          expect_ce[number % 4] = 1'b1;
          expect_addr[8*(number % 4) +: 8] = 8'((number / 4) % 256);
          expect_data[64*(number % 4) +: 64] = {slot_stamp[48*k +: 48], slot_f[16*k +: 16]};
          trend_shadow[number % 1024] = {slot_stamp[48*k +: 48], slot_f[16*k +: 16]};
          number++;
        end
      end
      if (number >= 1024) begin
        model_trend_wrapped = 1;
        trend_wraps++;
      end
      model_trend = number % 1024;
      if (log_valid) begin
        log_shadow[model_log] = log_word;
        if (model_log == 511) begin
          model_log_wrapped = 1;
          log_wraps++;
        end
        model_log = (model_log + 1) % 512;
      end
    end
    if (freeze_write && !freeze_value && model_frozen && !trigger_fire) begin
      model_frozen = 0;
      model_trend = 0;
      model_log = 0;
      model_trend_wrapped = 0;
      model_log_wrapped = 0;
      expect_ce = '0;
      releases++;
    end else if (trigger_fire || (freeze_write && freeze_value)) begin
      model_frozen = 1;
    end
  endtask

  task automatic cycle(input int crossing_percent, input int log_percent, input int trigger_per_mille, input int freeze_per_mille);
    @(negedge clk);
    iteration++;
    check_registered();
    slot_valid = '0;
    if ($urandom_range(0, 99) < crossing_percent) begin
      case ($urandom_range(0, 9))
        0: slot_valid = K'(2);
        1, 2, 3, 4: slot_valid = K'(1);
        default: slot_valid = '1;
      endcase
    end
    for (int k = 0; k < K; k++) begin
      slot_f[16*k +: 16] = 16'($urandom);
      slot_stamp[48*k +: 48] = {16'($urandom), 32'($urandom)};
    end
    log_valid = $urandom_range(0, 99) < log_percent;
    log_word = {$urandom, $urandom};
    trigger_fire = $urandom_range(0, 999) < trigger_per_mille;
    freeze_write = $urandom_range(0, 999) < freeze_per_mille;
    freeze_value = $urandom_range(0, 1);
    #0.1;
    check_log_port();
    model_step();
  endtask

  // frozen under traffic: every word holds the newest crossing or segment of its number
  logic [63:0] trend_shadow [1024];
  logic [63:0] log_shadow [512];

  task automatic check_frozen_record();
    int trend_count;
    int log_count;
    trend_count = model_trend_wrapped ? 1024 : model_trend;
    log_count = model_log_wrapped ? 512 : model_log;
    for (int c = 0; c < trend_count; c++) begin
      if (trend_memory[c % 4][c / 4] !== trend_shadow[c]) fail($sformatf("trend entry %0d", c));
    end
    for (int g = 0; g < log_count; g++) begin
      if (log_memory[g % 2][g / 2] !== log_shadow[g]) fail($sformatf("log entry %0d", g));
    end
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    reset = 1;
    slot_valid = '0;
    slot_f = '0;
    slot_stamp = '0;
    log_valid = 0;
    log_word = '0;
    trigger_fire = 0;
    freeze_write = 0;
    freeze_value = 0;
    expect_ce = '0;
    repeat (3) @(negedge clk);
    reset = 0;

    // busy traffic, so both counts wrap, then rare freezes
    repeat (8000) cycle(60, 10, 0, 0);
    repeat (20000) cycle(60, 10, 0, 1);

    // release in the same cycle as a trigger, and releases of an unfrozen log
    repeat (5000) cycle(40, 20, 2, 20);

    // freeze under traffic, read back the record, release
    repeat (3) begin
      repeat (2000) cycle(70, 15, 0, 0);
      @(negedge clk);
      iteration++;
      check_registered();
      slot_valid = '0;
      log_valid = 0;
      trigger_fire = 1;
      freeze_write = 0;
      #0.1;
      check_log_port();
      model_step();
      repeat (50) cycle(70, 15, 0, 0);
      if (!model_frozen || !frozen) fail("not frozen after a trigger");
      check_frozen_record();
      @(negedge clk);
      iteration++;
      check_registered();
      trigger_fire = 0;
      freeze_write = 1;
      freeze_value = 0;
      #0.1;
      check_log_port();
      model_step();
    end
    repeat (10) cycle(0, 0, 0, 0);

    $display("trend writes %0d, log writes %0d, releases %0d, wraps %0d %0d", trend_writes, log_writes, releases, trend_wraps, log_wraps);
    if (releases < 3 || trend_wraps < 2 || log_wraps < 1) fail("stimulus did not reach its cases");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
