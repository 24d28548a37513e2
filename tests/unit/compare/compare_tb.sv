// Unit bench of template_compare and trigger_out against a live-prefix model
`timescale 1ns/1ps
module compare_tb;

  logic clk = 1'b0;
  logic reset;
  always #0.5 clk = ~clk;

  // dut ports
  logic         close_valid;
  logic [19:0]  close_slope20;
  logic [27:0]  close_duration;
  logic [15:0]  close_f_start;
  logic [31:0]  close_stamp;
  logic         close_start_valid;
  logic         compare_clear;
  logic [15:0]  tol_slope;
  logic [15:0]  tol_duration;
  logic [15:0]  tol_freq;
  logic         len_write;
  logic [10:0]  len_value;
  logic         learn_write;
  logic         learn_value;
  logic [3:0]   tmpl_ce;
  logic [3:0]   tmpl_we;
  logic [31:0]  tmpl_addr;
  logic [255:0] tmpl_wdata;
  logic [255:0] tmpl_rdata;
  logic         trigger_fire;
  logic [31:0]  trigger_word;
  logic         log_valid;
  logic [63:0]  log_word;
  logic         armed;
  logic         learning;
  logic [10:0]  template_len;
  logic [10:0]  learn_count;
  logic         trig_valid;
  logic [31:0]  trig_word;
  logic [15:0]  trig_count;
  logic         trigger_issue;
  logic         holding;
  logic [15:0]  holdoff_count;

  template_compare dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .close_valid            (close_valid),
    .close_slope20          (close_slope20),
    .close_duration         (close_duration),
    .close_f_start          (close_f_start),
    .close_stamp            (close_stamp),
    .close_start_valid      (close_start_valid),
    .compare_clear          (compare_clear),
    .reg_tol_slope          (tol_slope),
    .reg_tol_duration       (tol_duration),
    .reg_tol_freq           (tol_freq),
    .reg_template_len_write (len_write),
    .reg_template_len_value (len_value),
    .reg_learn_write        (learn_write),
    .reg_learn_value        (learn_value),
    .tmpl_ce                (tmpl_ce),
    .tmpl_we                (tmpl_we),
    .tmpl_addr              (tmpl_addr),
    .tmpl_wdata             (tmpl_wdata),
    .tmpl_rdata             (tmpl_rdata),
    .trigger_fire           (trigger_fire),
    .trigger_word           (trigger_word),
    .log_valid              (log_valid),
    .log_word               (log_word),
    .armed                  (armed),
    .learning               (learning),
    .template_len           (template_len),
    .learn_count            (learn_count)
  );

  // holdoff 0, as in release 1.0
  trigger_out u_trigger (
    .clk           (clk),
    .reset         (reset),
    .trigger_fire  (trigger_fire),
    .trigger_word  (trigger_word),
    .holdoff_time  ('0),
    .trigger_issue (trigger_issue),
    .holding       (holding),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .trig_count    (trig_count),
    .holdoff_count (holdoff_count)
  );

  // template banks
  sram_model u_bank0 (.clk(clk), .ce(tmpl_ce[0]), .we(tmpl_we[0]), .addr(tmpl_addr[7:0]),   .wdata(tmpl_wdata[63:0]),    .rdata(tmpl_rdata[63:0]));
  sram_model u_bank1 (.clk(clk), .ce(tmpl_ce[1]), .we(tmpl_we[1]), .addr(tmpl_addr[15:8]),  .wdata(tmpl_wdata[127:64]),  .rdata(tmpl_rdata[127:64]));
  sram_model u_bank2 (.clk(clk), .ce(tmpl_ce[2]), .we(tmpl_we[2]), .addr(tmpl_addr[23:16]), .wdata(tmpl_wdata[191:128]), .rdata(tmpl_rdata[191:128]));
  sram_model u_bank3 (.clk(clk), .ce(tmpl_ce[3]), .we(tmpl_we[3]), .addr(tmpl_addr[31:24]), .wdata(tmpl_wdata[255:192]), .rdata(tmpl_rdata[255:192]));

  task automatic bank_store(input int index, input logic [63:0] value);
    case (index % 4)
      0: u_bank0.memory[index / 4] = value;
      1: u_bank1.memory[index / 4] = value;
      2: u_bank2.memory[index / 4] = value;
      default: u_bank3.memory[index / 4] = value;
    endcase
  endtask

  function automatic logic [63:0] bank_load(input int index);
    case (index % 4)
      0: return u_bank0.memory[index / 4];
      1: return u_bank1.memory[index / 4];
      2: return u_bank2.memory[index / 4];
      default: return u_bank3.memory[index / 4];
    endcase
  endfunction

  // ------------------------------------------------------------------
  // model
  int errors = 0;
  int iteration = 0;
  int triggers_seen = 0;
  int triggers_expected = 0;
  int records_compared = 0;

  int model_length = 0;
  bit model_learning = 0;
  int model_learn_count = 0;
  int model_armed_at = -1;
  logic [63:0] model_template [1024];
  bit model_live [1024];
  int join_times [$];
  int last_fire_record = -1;
  int record_number = 0;

  bit expect_fire [int];
  logic [63:0] expect_log [int];
  logic [31:0] expect_word [int];
  int expect_count = 0;
  logic [31:0] last_trigger_word;
  int expect_write [int];
  bit learn_full_pending = 0;

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit model_match(input logic [63:0] segment, input logic [63:0] entry);
    longint slope_difference;
    longint duration_difference;
    longint freq_difference;
    slope_difference = longint'($signed(segment[63:44])) - longint'($signed(entry[63:44]));
    duration_difference = longint'(segment[43:16]) - longint'(entry[43:16]);
    freq_difference = longint'(segment[15:0]) - longint'(entry[15:0]);
    return magnitude(slope_difference) <= longint'(tol_slope)
        && magnitude(duration_difference) <= 16 * longint'(tol_duration)
        && magnitude(freq_difference) <= longint'(tol_freq);
  endfunction

  task automatic model_clear();
    foreach (model_live[i]) model_live[i] = 0;
    join_times.delete();
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("BENCH FAIL iteration %0d: %s", iteration, message);
  endtask

  // ------------------------------------------------------------------
  // one cycle: check the outputs, then set the inputs for the next edge
  task automatic cycle_begin();
    @(negedge clk);
    iteration++;
    if (!reset) check_outputs();
    if (learn_full_pending) begin
      model_learning = 0;
      arm_model(1024);
      learn_full_pending = 0;
    end
    close_valid = 0;
    close_start_valid = 0;
    compare_clear = 0;
    len_write = 0;
    learn_write = 0;
  endtask

  task automatic check_outputs();
    bit armed_expected;
    if (trigger_fire !== expect_fire.exists(iteration)) begin
      fail($sformatf("trigger_fire %b, expected %b", trigger_fire, expect_fire.exists(iteration)));
    end
    if (trigger_fire) triggers_seen++;
    if (log_valid !== expect_log.exists(iteration)) begin
      fail($sformatf("log_valid %b, expected %b", log_valid, expect_log.exists(iteration)));
    end else if (log_valid && log_word !== expect_log[iteration]) begin
      fail($sformatf("log_word %h, expected %h", log_word, expect_log[iteration]));
    end
    if (trig_valid !== expect_word.exists(iteration)) begin
      fail($sformatf("trig_valid %b, expected %b", trig_valid, expect_word.exists(iteration)));
    end else if (trig_valid && trig_word !== expect_word[iteration]) begin
      fail($sformatf("trig_word %h, expected %h", trig_word, expect_word[iteration]));
    end
    if (!trig_valid && expect_count > 0 && trig_word !== last_trigger_word) begin
      fail("trig_word changed without a trigger");
    end
    if (expect_word.exists(iteration)) begin
      expect_count = (expect_count == 65535) ? 65535 : expect_count + 1;
      last_trigger_word = expect_word[iteration];
    end
    if (trig_count !== 16'(expect_count)) begin
      fail($sformatf("trig_count %0d, expected %0d", trig_count, expect_count));
    end
    if (trigger_issue !== trigger_fire || holding !== 1'b0 || holdoff_count !== 16'h0) begin
      fail($sformatf("holdoff 0: issue %b fire %b holding %b holdoff_count %0d", trigger_issue, trigger_fire, holding, holdoff_count));
    end
    armed_expected = model_armed_at >= 0 && iteration >= model_armed_at && model_length != 0 && !model_learning;
    if (armed !== armed_expected) fail($sformatf("armed %b, expected %b", armed, armed_expected));
    if (learning !== model_learning) fail("learning status");
    if (template_len !== 11'(model_length)) fail($sformatf("template_len %0d, expected %0d", template_len, model_length));
    if (learn_count !== 11'(model_learn_count)) fail($sformatf("learn_count %0d, expected %0d", learn_count, model_learn_count));
    if (expect_write.exists(iteration)) begin
      int index;
      index = expect_write[iteration];
      if (tmpl_we !== 4'(1 << (index % 4)) || tmpl_ce !== tmpl_we) fail("learn write enables");
      if (tmpl_addr[8 * (index % 4) +: 8] !== 8'(index / 4)) fail("learn write address");
      if (tmpl_wdata[64 * (index % 4) +: 64] !== model_template[index]) fail("learn write data");
    end else if (tmpl_we !== 4'b0) begin
      fail("template write without a learned segment");
    end
  endtask

  // ------------------------------------------------------------------
  // stimulus
  typedef struct {
    logic [19:0] slope;
    logic [27:0] duration;
    logic [15:0] freq;
    bit          start_valid;
  } segment_t;

  function automatic logic [63:0] segment_entry(input segment_t segment);
    return {segment.slope, segment.duration, segment.freq};
  endfunction

  // Present one closed segment record, with the model's decision
  task automatic send_record(input segment_t segment, input bit clear_same_cycle = 0);
    logic [63:0] entry;
    bit compared;
    bit learned;
    bit fire;
    bit entry_zero_match;
    bit live_next [1024];
    logic [31:0] stamp;
    cycle_begin();
    stamp = $urandom;
    entry = segment_entry(segment);
    close_valid = 1;
    close_slope20 = segment.slope;
    close_duration = segment.duration;
    close_f_start = segment.freq;
    close_stamp = stamp;
    close_start_valid = segment.start_valid;
    compare_clear = clear_same_cycle;
    compared = segment.start_valid && model_armed_at >= 0 && iteration >= model_armed_at && model_length != 0
               && !model_learning && !clear_same_cycle;
    learned = segment.start_valid && model_learning;
    fire = 0;
    entry_zero_match = 0;
    record_number++;
    if (compared && model_length >= 4 && join_times.size() >= 3) begin
      int distance;
      distance = iteration - join_times[join_times.size() - 3];
      if (distance >= 250 && distance < 266) fail($sformatf("stimulus in the sweep overrun margin (%0d)", distance));
      if (distance < 258) begin
        compared = 0;
        model_clear();
      end
    end
    if (compared) begin
      records_compared++;
      for (int i = 0; i < model_length; i++) begin
        live_next[i] = ((i == 0) ? 1'b1 : model_live[i-1]) && model_match(entry, model_template[i]);
      end
      for (int i = 0; i < model_length; i++) model_live[i] = live_next[i];
      fire = model_live[model_length - 1];
      entry_zero_match = model_match(entry, model_template[0]);
      if (model_length >= 4) join_times.push_back(iteration);
      if (fire) begin
        model_clear();
        expect_fire[iteration + 2] = 1;
        expect_word[iteration + 3] = stamp;
        triggers_expected++;
        last_fire_record = record_number;
      end
    end
    if (clear_same_cycle) model_clear();
    if (learned) begin
      model_template[model_learn_count] = entry;
      expect_write[iteration + 1] = model_learn_count;
      model_learn_count++;
      learn_full_pending = model_learn_count == 1024;
    end
    expect_log[iteration + 2] = {segment.freq, segment.slope, segment.duration[27:4], segment.start_valid, fire, learned, entry_zero_match};
  endtask

  task automatic arm_model(input int length);
    model_length = length;
    model_clear();
    model_armed_at = (length != 0) ? iteration + 6 : -1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle_begin();
  endtask

  task automatic send_clear();
    cycle_begin();
    compare_clear = 1;
    model_clear();
  endtask

  // Store a template in the banks and arm it through TEMPLATE_LEN
  task automatic arm_template(input logic [63:0] entries [$], input int length_value = -1);
    int length;
    foreach (entries[i]) begin
      bank_store(i, entries[i]);
      model_template[i] = entries[i];
    end
    length = (length_value < 0) ? entries.size() : length_value;
    cycle_begin();
    len_write = 1;
    len_value = 11'(length);
    if (!model_learning) arm_model((length > 1024) ? 1024 : length);
    idle(8);
  endtask

  task automatic learn_write_value(input bit value);
    cycle_begin();
    learn_write = 1;
    learn_value = value;
    if (value && !model_learning) begin
      model_learning = 1;
      model_learn_count = 0;
      arm_model(0);
    end else if (!value && model_learning) begin
      model_learning = 0;
      arm_model(model_learn_count);
    end
  endtask

  // ------------------------------------------------------------------
  // segment alphabet: centres far apart, jitter within a given range
  function automatic segment_t symbol(input int index, input int jitter_slope = 0, input int jitter_duration = 0, input int jitter_freq = 0);
    segment_t segment;
    segment.slope = 20'(-300000 + index * 70001 + jitter_slope);
    segment.duration = 28'(2000000 + index * 1300017 + jitter_duration);
    segment.freq = 16'(3000 + index * 7001 + jitter_freq);
    segment.start_valid = 1;
    return segment;
  endfunction

  function automatic int jitter(input int range);
    return (range == 0) ? 0 : int'($urandom_range(0, 2 * range)) - range;
  endfunction

  function automatic segment_t noisy_symbol(input int index, input int spread);
    return symbol(index, jitter(spread * int'(tol_slope) / 2), jitter(spread * 16 * int'(tol_duration) / 2), jitter(spread * int'(tol_freq) / 2));
  endfunction

  task automatic gap_then_record(input segment_t segment, input int minimum_gap, input int maximum_gap);
    idle($urandom_range(minimum_gap, maximum_gap) - 1);
    send_record(segment);
  endtask

  task automatic expect_triggers(input string name, input int seen_before, input int count);
    if (triggers_seen - seen_before != count) begin
      fail($sformatf("%s: %0d triggers, expected %0d", name, triggers_seen - seen_before, count));
    end
  endtask

  // ------------------------------------------------------------------
  // directed cases
  task automatic test_overlap();
    logic [63:0] entries [$];
    int triggers_before;
    int record_of_d;

    // template C C C D against 128 x C then D
    entries = {segment_entry(symbol(2)), segment_entry(symbol(2)), segment_entry(symbol(2)), segment_entry(symbol(3))};
    arm_template(entries);
    triggers_before = triggers_seen;
    repeat (128) gap_then_record(symbol(2), 96, 100);
    gap_then_record(symbol(3), 96, 100);
    record_of_d = record_number;
    idle(4);
    expect_triggers("C C C D", triggers_before, 1);
    if (last_fire_record != record_of_d) fail("C C C D fired at the wrong segment");

    // template A A B against A A A B
    entries = {segment_entry(symbol(0)), segment_entry(symbol(0)), segment_entry(symbol(1))};
    arm_template(entries);
    triggers_before = triggers_seen;
    repeat (3) gap_then_record(symbol(0), 96, 100);
    gap_then_record(symbol(1), 96, 100);
    idle(4);
    expect_triggers("A A B", triggers_before, 1);
    if (last_fire_record != record_number) fail("A A B fired at the wrong segment");

    // template A B A C against A B A B A C
    entries = {segment_entry(symbol(0)), segment_entry(symbol(1)), segment_entry(symbol(0)), segment_entry(symbol(2))};
    arm_template(entries);
    triggers_before = triggers_seen;
    gap_then_record(symbol(0), 96, 100);
    gap_then_record(symbol(1), 96, 100);
    gap_then_record(symbol(0), 96, 100);
    gap_then_record(symbol(1), 96, 100);
    gap_then_record(symbol(0), 96, 100);
    gap_then_record(symbol(2), 96, 100);
    idle(4);
    expect_triggers("A B A C", triggers_before, 1);
    if (last_fire_record != record_number) fail("A B A C fired at the wrong segment");
  endtask

  function automatic segment_t slope_only(input int slope);
    segment_t segment;
    segment = symbol(0);
    segment.slope = 20'(slope);
    return segment;
  endfunction

  task automatic test_tolerance();
    logic [63:0] entries [$];
    int triggers_before;
    tol_slope = 10;

    // 100 109 200 against 100 118 109 200: no trigger
    entries = {segment_entry(slope_only(100)), segment_entry(slope_only(109)), segment_entry(slope_only(200))};
    arm_template(entries);
    triggers_before = triggers_seen;
    gap_then_record(slope_only(100), 96, 120);
    gap_then_record(slope_only(118), 96, 120);
    gap_then_record(slope_only(109), 96, 120);
    gap_then_record(slope_only(200), 96, 120);
    idle(4);
    expect_triggers("100 109 200", triggers_before, 0);

    // 100 115 200 against 100 107 115 200: trigger on the last
    entries = {segment_entry(slope_only(100)), segment_entry(slope_only(115)), segment_entry(slope_only(200))};
    arm_template(entries);
    triggers_before = triggers_seen;
    gap_then_record(slope_only(100), 96, 120);
    gap_then_record(slope_only(107), 96, 120);
    gap_then_record(slope_only(115), 96, 120);
    gap_then_record(slope_only(200), 96, 120);
    idle(4);
    expect_triggers("100 115 200", triggers_before, 1);

    // same with P = 6, so the live vector carries the prefix
    entries = {segment_entry(slope_only(100)), segment_entry(slope_only(109)), segment_entry(slope_only(200)),
               segment_entry(slope_only(300)), segment_entry(slope_only(400)), segment_entry(slope_only(500))};
    arm_template(entries);
    triggers_before = triggers_seen;
    foreach (entries[i]) begin
      int values [7] = '{100, 118, 109, 200, 300, 400, 500};
      gap_then_record(slope_only(values[i]), 96, 120);
      if (i == 5) gap_then_record(slope_only(values[6]), 96, 120);
    end
    idle(4);
    expect_triggers("100 109 200 300 400 500", triggers_before, 0);

    // window edges: exactly the tolerance matches, one more does not
    tol_slope = 16'($urandom_range(0, 3000));
    tol_duration = 16'($urandom_range(0, 3000));
    tol_freq = 16'($urandom_range(0, 3000));
    entries = {segment_entry(symbol(1))};
    arm_template(entries);
    triggers_before = triggers_seen;
    gap_then_record(symbol(1, int'(tol_slope), 0, 0), 2, 5);
    gap_then_record(symbol(1, -int'(tol_slope), -16 * int'(tol_duration), int'(tol_freq)), 2, 5);
    gap_then_record(symbol(1, 0, 16 * int'(tol_duration), -int'(tol_freq)), 2, 5);
    gap_then_record(symbol(1, int'(tol_slope) + 1, 0, 0), 2, 5);
    gap_then_record(symbol(1, 0, -16 * int'(tol_duration) - 1, 0), 2, 5);
    gap_then_record(symbol(1, 0, 0, int'(tol_freq) + 1), 2, 5);
    gap_then_record(symbol(1, -int'(tol_slope) - 1, 0, 0), 2, 5);
    idle(4);
    expect_triggers("window edges", triggers_before, 3);
    tol_slope = 256;
    tol_duration = 64;
    tol_freq = 64;
  endtask

  // Saturation at the ends of each field
  task automatic test_extremes();
    logic [63:0] entries [$];
    segment_t low;
    segment_t high;
    int triggers_before;
    low.slope = 20'h80000;
    low.duration = '0;
    low.freq = '0;
    low.start_valid = 1;
    high.slope = 20'h7ffff;
    high.duration = '1;
    high.freq = '1;
    high.start_valid = 1;
    tol_slope = 16'hffff;
    tol_duration = 16'hffff;
    tol_freq = 16'hffff;
    entries = {segment_entry(low), segment_entry(high), segment_entry(low), segment_entry(high), segment_entry(low)};
    arm_template(entries);
    triggers_before = triggers_seen;
    for (int i = 0; i < 60; i++) begin
      segment_t segment;
      segment = (i % 5 == 1 || i % 5 == 3) ? high : low;
      if ($urandom_range(0, 3) == 0) segment.freq = 16'($urandom);
      if ($urandom_range(0, 3) == 0) segment.slope = 20'($urandom);
      if ($urandom_range(0, 3) == 0) segment.duration = 28'($urandom);
      gap_then_record(segment, 96, 130);
    end
    repeat (4) begin
      idle(1);
      tol_slope = 16'($urandom);
      tol_duration = 16'($urandom);
      tol_freq = 16'($urandom);
      repeat (20) begin
        segment_t segment;
        segment = ($urandom_range(0, 1) != 0) ? high : low;
        segment.freq = 16'($urandom);
        segment.slope = 20'($urandom);
        segment.duration = 28'($urandom);
        gap_then_record(segment, 96, 130);
      end
    end
    idle(1);
    tol_slope = 256;
    tol_duration = 64;
    tol_freq = 64;
  endtask

  // ------------------------------------------------------------------
  // random templates and streams
  task automatic random_template(input int length, input int symbols, output logic [63:0] entries [$], output int template_symbols [$]);
    entries = {};
    template_symbols = {};
    for (int i = 0; i < length; i++) begin
      int index;
      index = $urandom_range(0, symbols - 1);
      template_symbols.push_back(index);
      entries.push_back(segment_entry(noisy_symbol(index, 1)));
    end
  endtask

  task automatic random_stream(input int template_symbols [$], input int symbols, input int records,
                               input int minimum_gap, input int maximum_gap, input int clear_percent);
    int sent;
    sent = 0;
    while (sent < records) begin
      int kind;
      int span;
      kind = $urandom_range(0, 9);
      if (kind < 3) begin
        span = $urandom_range(1, 6);
        repeat (span) begin
          gap_then_record(noisy_symbol($urandom_range(0, symbols - 1), 2), minimum_gap, maximum_gap);
        end
      end else begin
        // a prefix of the template, or all of it
        span = (kind < 6) ? $urandom_range(1, template_symbols.size()) : template_symbols.size();
        for (int i = 0; i < span; i++) begin
          gap_then_record(noisy_symbol(template_symbols[i], (kind == 9) ? 2 : 1), minimum_gap, maximum_gap);
        end
      end
      sent += span;
      if ($urandom_range(0, 99) < clear_percent) begin
        if ($urandom_range(0, 1) != 0) begin
          idle($urandom_range(0, 40));
          send_clear();
        end else begin
          // a record without a seen start, as after a stream break
          segment_t segment;
          segment = noisy_symbol($urandom_range(0, symbols - 1), 1);
          segment.start_valid = 0;
          gap_then_record(segment, minimum_gap, maximum_gap);
        end
      end
    end
  endtask

  task automatic test_short();
    logic [63:0] entries [$];
    int template_symbols [$];
    for (int length = 1; length <= 6; length++) begin
      repeat (3) begin
        random_template(length, 2, entries, template_symbols);
        arm_template(entries);
        random_stream(template_symbols, 2, 150, 96, 140, 10);
        idle(300);
        // closely spaced records: no sweep for P < 4, overrun beyond
        random_stream(template_symbols, 2, 40, 2, 40, 10);
        idle(300);
      end
    end
  endtask

  task automatic test_random();
    logic [63:0] entries [$];
    int template_symbols [$];
    repeat (8) begin
      int length;
      length = ($urandom_range(0, 2) == 0) ? $urandom_range(5, 40) : $urandom_range(41, 1024);
      tol_slope = 16'($urandom_range(200, 3000));
      tol_duration = 16'($urandom_range(50, 2000));
      tol_freq = 16'($urandom_range(50, 2000));
      random_template(length, 3, entries, template_symbols);
      arm_template(entries);
      random_stream(template_symbols, 3, (length < 100) ? 300 : length + 300, 96, 160, 5);
      idle(300);
    end
    tol_slope = 256;
    tol_duration = 64;
    tol_freq = 64;
  endtask

  // P = 1024 with a segment every 96 blocks and a self-overlapping template
  task automatic test_full();
    logic [63:0] entries [$];
    int template_symbols [$];
    int triggers_before;
    entries = {};
    template_symbols = {};
    for (int i = 0; i < 1024; i++) begin
      int index;
      index = (i % 5 == 4 || i == 1023) ? 1 : 0;
      template_symbols.push_back(index);
      entries.push_back(segment_entry(noisy_symbol(index, 1)));
    end
    arm_template(entries);
    triggers_before = triggers_seen;
    // a long head start, then the whole template
    for (int i = 0; i < 700; i++) gap_then_record(noisy_symbol(template_symbols[i], 1), 96, 96);
    for (int i = 0; i < 1024; i++) gap_then_record(noisy_symbol(template_symbols[i], 1), 96, 96);
    idle(4);
    if (triggers_seen - triggers_before < 1) fail("P = 1024: no trigger");
    random_stream(template_symbols, 2, 1500, 96, 97, 0);
  endtask

  // learn a sequence, stop, then replay it
  task automatic test_learn();
    segment_t learned [$];
    int triggers_before;
    int count;
    learn_write_value(1);
    idle(3);
    count = $urandom_range(20, 60);
    for (int i = 0; i < count; i++) begin
      segment_t segment;
      segment = noisy_symbol($urandom_range(0, 3), 0);
      if ($urandom_range(0, 9) == 0) begin
        segment.start_valid = 0;
      end else begin
        learned.push_back(segment);
      end
      gap_then_record(segment, 96, 120);
    end
    // a TEMPLATE_LEN write while learning is ignored
    cycle_begin();
    len_write = 1;
    len_value = 11'd5;
    idle(3);
    learn_write_value(0);
    idle(10);
    for (int i = 0; i < learned.size(); i++) begin
      if (bank_load(i) !== segment_entry(learned[i])) fail($sformatf("learned entry %0d", i));
    end
    triggers_before = triggers_seen;
    foreach (learned[i]) gap_then_record(learned[i], 96, 120);
    idle(4);
    expect_triggers("learned replay", triggers_before, 1);

    // a write of 0 while not learning changes nothing
    learn_write_value(0);
    idle(3);

    // learn until the template is full, then replay the tail
    learn_write_value(1);
    learned = {};
    for (int i = 0; i < 1024; i++) begin
      segment_t segment;
      segment = noisy_symbol((i % 7 == 6) ? 1 : 0, 0);
      learned.push_back(segment);
      gap_then_record(segment, 96, 97);
    end
    idle(10);
    if (template_len !== 11'd1024) fail("learning did not end at 1,024 entries");
    for (int i = 0; i < 1024; i++) begin
      if (bank_load(i) !== segment_entry(learned[i])) fail($sformatf("learned entry %0d", i));
    end
    triggers_before = triggers_seen;
    foreach (learned[i]) gap_then_record(learned[i], 96, 97);
    idle(4);
    expect_triggers("learned 1,024", triggers_before, 1);

    // restart learning in the middle of a load, and a learn of nothing
    arm_template({segment_entry(symbol(0)), segment_entry(symbol(1)), segment_entry(symbol(2)), segment_entry(symbol(3)), segment_entry(symbol(4))});
    cycle_begin();
    len_write = 1;
    len_value = 11'd2000;
    arm_model(1024);
    idle(2);
    learn_write_value(1);
    idle(5);
    learn_write_value(0);
    idle(10);
  endtask

  // clears next to records, arming with records in flight
  task automatic test_clears();
    logic [63:0] entries [$];
    int template_symbols [$];
    random_template(8, 2, entries, template_symbols);
    arm_template(entries);
    for (int i = 0; i < 120; i++) begin
      int choice;
      choice = $urandom_range(0, 11);
      gap_then_record(noisy_symbol(template_symbols[i % 8], 1), 96, 110);
      if (choice == 0) send_clear();
      if (choice == 1) begin
        idle(1);
        send_record(noisy_symbol(template_symbols[0], 1), 1);
      end
    end
    // records while the template loads are not compared
    cycle_begin();
    len_write = 1;
    len_value = 11'd8;
    arm_model(8);
    for (int i = 0; i < 8; i++) gap_then_record(noisy_symbol(template_symbols[i], 1), 2, 2);
    idle(300);
    // arming a length of 0 turns the compare off
    cycle_begin();
    len_write = 1;
    len_value = 11'd0;
    arm_model(0);
    for (int i = 0; i < 8; i++) gap_then_record(noisy_symbol(template_symbols[i], 1), 96, 100);
    idle(10);
  endtask

  // saturating trigger count with P = 1
  task automatic test_count();
    arm_template({segment_entry(symbol(0))});
    repeat (65540) gap_then_record(symbol(0), 2, 2);
    idle(4);
  endtask

  // ------------------------------------------------------------------
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    reset = 1;
    close_valid = 0;
    close_start_valid = 0;
    compare_clear = 0;
    len_write = 0;
    learn_write = 0;
    len_value = 0;
    learn_value = 0;
    close_slope20 = 0;
    close_duration = 0;
    close_f_start = 0;
    close_stamp = 0;
    tol_slope = 256;
    tol_duration = 64;
    tol_freq = 64;
    repeat (4) @(negedge clk);
    reset = 0;
    idle(4);
    if (test_name == "overlap" || test_name == "all") test_overlap();
    if (test_name == "tolerance" || test_name == "all") test_tolerance();
    if (test_name == "extremes" || test_name == "all") test_extremes();
    if (test_name == "short" || test_name == "all") test_short();
    if (test_name == "clears" || test_name == "all") test_clears();
    if (test_name == "random" || test_name == "all") test_random();
    if (test_name == "full" || test_name == "all") test_full();
    if (test_name == "learn" || test_name == "all") test_learn();
    if (test_name == "count") test_count();
    idle(300);
    $display("FIGURE triggers %0d", triggers_seen);
    $display("records %0d compared %0d triggers %0d", record_number, records_compared, triggers_expected);
    if (triggers_seen != triggers_expected) fail("trigger total");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
