// Rupert-TRG top-level testbench
module rupert_trg_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rupert_pkg::*;

  localparam int MAX_TRIGGERS = 4096;
  localparam int MAX_CROSSINGS = 131072;
  localparam int MAX_SEGMENTS = 16384;
  localparam int MAX_SETUP = 4096;
  localparam int MAX_TEMPLATE = 1024;
  localparam int EDGE_HISTORY = 8192;
  localparam int RING_TIMEOUT = 600;
  localparam int MAX_WRITES = 64;
  localparam int MAX_COUNTS = 16;
  localparam int MAX_TABLE = 1023;

  // Scenario writes of kind 0 may land up to this many blocks after their
  // block; the case generator checks the outcome over that window.
  localparam int WRITE_LATE_BLOCKS = 300;

  // A locked ring clock rises a fixed phase after a core edge, every 12 core
  // cycles (10.67 ns) or later, so a ring write can be launched at a chosen
  // core cycle.
  localparam int RING_LOCK_CYCLES = 12;
  localparam real RING_LOCK_PHASE_PS = 300.0;

  // The specification's minimum reset lengths.
  localparam real CORE_RESET_MIN_PS = 30000.0;
  localparam real RING_RESET_MIN_PS = 10000.0;

  // Wander amplitude inside the specification's tolerance of 1.5 ns, and
  // a drift well past the early-lane margin.
  localparam real WANDER_INSIDE_PS = 650.0;
  localparam real DRIFT_PAST_PS = 4500.0;

  // clocks and resets
  real         core_period_ps;
  real         core_period_nominal_ps;
  real         ring_period_ps;
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        timebase_sync;

  // lanes
  logic        rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic [79:0] lane0_data, lane1_data, lane2_data, lane3_data;
  logic        lane0_marker, lane1_marker, lane2_marker, lane3_marker;
  logic        lane0_lock, lane1_lock, lane2_lock, lane3_lock;

  // ring
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;

  // scan, held off
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // trigger
  logic        trig_valid;
  logic [31:0] trig_word;

  lane_driver #(.LANE(0)) u_lane0 (.rx_clk(rx_clk0), .data(lane0_data), .marker(lane0_marker), .lock(lane0_lock));
  lane_driver #(.LANE(1)) u_lane1 (.rx_clk(rx_clk1), .data(lane1_data), .marker(lane1_marker), .lock(lane1_lock));
  lane_driver #(.LANE(2)) u_lane2 (.rx_clk(rx_clk2), .data(lane2_data), .marker(lane2_marker), .lock(lane2_lock));
  lane_driver #(.LANE(3)) u_lane3 (.rx_clk(rx_clk3), .data(lane3_data), .marker(lane3_marker), .lock(lane3_lock));

  ring_master u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid)
  );

  rupert_trg dut (
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .lane0_data    (lane0_data),
    .lane0_marker  (lane0_marker),
    .lane0_lock    (lane0_lock),
    .lane1_data    (lane1_data),
    .lane1_marker  (lane1_marker),
    .lane1_lock    (lane1_lock),
    .lane2_data    (lane2_data),
    .lane2_marker  (lane2_marker),
    .lane2_lock    (lane2_lock),
    .lane3_data    (lane3_data),
    .lane3_marker  (lane3_marker),
    .lane3_lock    (lane3_lock),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .timebase_sync (timebase_sync),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word)
  );

  // run state
  string       test_name;
  string       case_root;
  string       case_name;
  int          errors;
  real         watchdog_limit_ps;
  bit          clocks_ready;

  // case data; the top bit of each line marks a line the file did not fill
  logic [24:0]  setup_list [0:MAX_SETUP-1];
  int           setup_count;
  logic [64:0]  template_list [0:MAX_TEMPLATE];
  int           template_count;
  logic [64:0]  expect_trig [0:MAX_TRIGGERS-1];
  int           trig_expected;
  logic [128:0] expect_trend [0:MAX_CROSSINGS-1];
  int           trend_expected;
  logic [64:0]  expect_log [0:MAX_SEGMENTS-1];
  int           log_expected;
  int           block_count;
  int           case_words;
  logic [9:0]   idle_sample;
  bit           skip_zero_entries;
  bit           learn_in_setup;

  // core cycles and triggers
  longint      core_cycle;
  real         core_edge_ps [0:EDGE_HISTORY-1];
  bit          monitor_on;
  bit          core_reset_before;
  int          trigger_mode;
  int          triggers_seen;
  int          triggers_since_reset;
  bit          offset_known;
  logic [31:0] trigger_offset;
  int          latency_max;
  int          latency_worst;
  longint      first_trigger_cycle;
  longint      last_trigger_cycle;
  longint      first_trigger_block;
  longint      last_trigger_block;
  real         rate_samples;
  real         rate_cycles;

  // Time base as the ports define it: cleared while the core is in reset
  // (the pin low and the two edges after it rises), zero at the edge after
  // a timebase_sync that the core sees, else one more per cycle. Only the
  // 24 bits that reach trig_word are kept.
  int          reset_release_edges;
  bit          timebase_sync_seen;
  logic [23:0] timebase_model;
  logic [23:0] timebase_history [0:EDGE_HISTORY-1];
  bit          timebase_known;
  int          trigger_depth;

  // outcomes of resets during transfers, by side and direction
  int          error_responses [2][2];
  int          lost_responses [2][2];

  // holdoff scenarios
  logic [60:0] scenario_writes [0:MAX_WRITES-1];
  int          write_count;
  logic [32:0] scenario_counts [0:MAX_COUNTS-1];
  longint      trigger_cycle [0:MAX_TRIGGERS-1];
  logic [31:0] port_word_before;
  bit          ring_locked;
  bit          ring_lock_ready;
  longint      ring_hold_cycle;
  longint      ring_last_rise;
  longint      ring_first_rise;
  longint      ring_first_rise_count;
  int          exact_offset;
  bit          exact_known;

  // crossing table
  logic [128:0] expect_crossing [0:MAX_TABLE];
  int           crossing_expected;

  // ring access state
  int          memory_select;
  int          memory_reads;
  int          pause_at_read;
  bit          lanes_paused;

  localparam int TRIGGERS_NONE = 0;
  localparam int TRIGGERS_CHECKED = 1;
  localparam int TRIGGERS_IGNORED = 2;

  // reporting
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (%0t ps)", test_name, message, $time);
    errors++;
    if (errors + u_ring.errors >= 5) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors + u_ring.errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge ring_clk);
    if (errors + u_ring.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors + u_ring.errors);
    end
    $finish;
  endtask

  // clocks
  // Edges accumulate, so the period can change between two edges.
  initial begin
    real edge_ps;
    core_clk = 1'b0;
    wait (clocks_ready);
    edge_ps = 3000.0;
    forever begin
      edge_ps = edge_ps + core_period_ps / 2.0;
      #(edge_ps - $realtime);
      core_clk = !core_clk;
    end
  end

  initial begin
    real edge_ps;
    ring_clk = 1'b0;
    wait (clocks_ready);
    edge_ps = 3700.0 + ring_period_ps / 2.0;
    forever begin
      if (!ring_locked) begin
        #(edge_ps - $realtime);
        ring_clk = !ring_clk;
        edge_ps = edge_ps + ring_period_ps / 2.0;
      end else begin
        if (ring_clk) begin
          #(edge_ps - $realtime);
          ring_clk = 1'b0;
        end
        ring_lock_ready = 1'b1;
        do begin
          @(posedge core_clk);
          #(RING_LOCK_PHASE_PS);
        end while (ring_locked && (core_cycle < ring_last_rise + RING_LOCK_CYCLES || core_cycle < ring_hold_cycle));
        if (ring_locked) begin
          ring_clk = 1'b1;
          ring_last_rise = core_cycle;
          if (ring_first_rise < 0) begin
            #1;
            ring_first_rise = ring_last_rise;
            ring_first_rise_count = u_ring.cycle;
          end
          repeat (RING_LOCK_CYCLES / 2) @(posedge core_clk);
          #(RING_LOCK_PHASE_PS);
          ring_clk = 1'b0;
        end
        edge_ps = $realtime + ring_period_ps / 2.0;
      end
    end
  end

  // watchdog
  initial begin
    watchdog_limit_ps = 200.0e6;
    forever begin
      #1000000;
      if ($realtime > watchdog_limit_ps) begin
        $display("BENCH FAIL %s: watchdog at %0t ps", test_name, $time);
        $finish;
      end
    end
  end

  function automatic void extend_watchdog(input real from_now_ps);
    watchdog_limit_ps = $realtime + from_now_ps;
  endfunction

  // trigger monitor
  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_ps[int'(core_cycle % EDGE_HISTORY)] = $realtime;
    if (!core_rst_n || reset_release_edges < 2) begin
      timebase_model = '0;
      timebase_sync_seen = 1'b0;
    end else begin
      timebase_model = timebase_sync_seen ? 24'd0 : timebase_model + 24'd1;
      timebase_sync_seen = timebase_sync;
    end
    if (core_rst_n && reset_release_edges < 2) begin
      reset_release_edges++;
    end
    timebase_history[int'(core_cycle % EDGE_HISTORY)] = timebase_model;
    if (monitor_on && !core_rst_n && core_reset_before && trig_valid) begin
      fail("trig_valid high while the core is in reset");
    end
    core_reset_before = !core_rst_n;
    if (monitor_on && core_rst_n && !trig_valid && trig_word !== port_word_before) begin
      fail($sformatf("trig_word changed from %h to %h without trig_valid", port_word_before, trig_word));
    end
    port_word_before = trig_word;
    if (monitor_on && trig_valid) begin
      take_trigger(trig_word);
    end
  end

  always @(negedge core_rst_n) begin
    reset_release_edges = 0;
    timebase_known = 1'b1;
  end

  function automatic real pins_time_of_block(input longint block_number);
    real latest;
    real lane_time [4];
    longint case_word;
    case_word = block_number >> 1;
    lane_time[0] = u_lane0.word_time(case_word);
    lane_time[1] = u_lane1.word_time(case_word);
    lane_time[2] = u_lane2.word_time(case_word);
    lane_time[3] = u_lane3.word_time(case_word);
    latest = 0.0;
    for (int n = 0; n < 4; n++) begin
      if (lane_time[n] < 0.0) begin
        return -1.0;
      end
      if (lane_time[n] > latest) begin
        latest = lane_time[n];
      end
    end
    return latest;
  endfunction

  // Latency runs from the first core edge after the block's last lane word
  // is at the pins to the edge that samples trig_valid high.
  function automatic void take_trigger(input logic [31:0] word);
    logic [31:0] expected_word;
    longint      hop_block;
    real         pins_ps;
    longint      start_cycle;
    int          latency;
    logic [23:0] block_time;
    longint      load_cycle;
    triggers_since_reset++;
    if (trigger_mode == TRIGGERS_NONE) begin
      fail($sformatf("false trigger, trig_word %h", word));
      return;
    end
    if (trigger_mode != TRIGGERS_CHECKED) begin
      return;
    end
    if (triggers_seen >= trig_expected) begin
      fail($sformatf("extra trigger %0d, trig_word %h, the case expects %0d", triggers_seen, word, trig_expected));
      triggers_seen++;
      return;
    end
    hop_block = longint'(expect_trig[triggers_seen][63:32]);
    expected_word = expect_trig[triggers_seen][31:0];
    if (!offset_known) begin
      trigger_offset = word - expected_word;
      offset_known = 1'b1;
      if (trigger_offset[7:0] != 8'h00) begin
        fail($sformatf("trigger 0 word %h against %h differs below the block time", word, expected_word));
      end
    end else if (word - expected_word != trigger_offset) begin
      fail($sformatf("trigger %0d word %h, expected %h with T0 offset %h", triggers_seen, word,
                     expected_word + trigger_offset, trigger_offset));
    end
    pins_ps = pins_time_of_block(hop_block);
    if (pins_ps < 0.0) begin
      fail($sformatf("trigger %0d for block %0d before its lane words were driven", triggers_seen, hop_block));
    end else begin
      start_cycle = core_cycle;
      while (start_cycle > core_cycle - EDGE_HISTORY + 2 && core_edge_ps[int'((start_cycle - 1) % EDGE_HISTORY)] > pins_ps) begin
        start_cycle--;
      end
      latency = int'(core_cycle - start_cycle);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > latency_worst) begin
        latency_worst = latency;
      end

      // The hop block's time, as trig_word gives it, must be the time base of
      // a cycle between its lane words at the pins and the trigger, and the
      // fixed pipeline behind the block register puts that cycle at the same
      // depth before every trigger of a run.
      block_time = 24'((word - expected_word) >> 8) + 24'(hop_block);
      load_cycle = -1;
      for (longint c = core_cycle - 1; c >= start_cycle && load_cycle < 0; c--) begin
        if (timebase_history[int'(c % EDGE_HISTORY)] == block_time) begin
          load_cycle = c;
        end
      end
      if (!timebase_known) begin
        fail("trigger before any core reset");
      end else if (load_cycle < 0) begin
        fail($sformatf("trigger %0d: block time %h of hop block %0d is not the time base of any cycle from its lane words to the trigger (%h to %h)",
                       triggers_seen, block_time, hop_block, timebase_history[int'(start_cycle % EDGE_HISTORY)],
                       timebase_history[int'((core_cycle - 1) % EDGE_HISTORY)]));
      end else if (trigger_depth < 0) begin
        trigger_depth = int'(core_cycle - load_cycle);
        note($sformatf("block time of the hop block is the time base %0d cycles before the trigger", trigger_depth));
      end else if (int'(core_cycle - load_cycle) != trigger_depth) begin
        fail($sformatf("trigger %0d: block time %h is the time base %0d cycles before the trigger, earlier triggers %0d",
                       triggers_seen, block_time, core_cycle - load_cycle, trigger_depth));
      end
    end
    if (triggers_seen == 0) begin
      first_trigger_cycle = core_cycle;
      first_trigger_block = hop_block;
    end
    trigger_cycle[triggers_seen] = core_cycle;
    last_trigger_cycle = core_cycle;
    last_trigger_block = hop_block;
    triggers_seen++;
  endfunction

  // Register and memory operations run in one process, because the
  // simulator copies a task body into every caller.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_MEM_READ = 3;
  localparam int OP_MEM_WRITE = 4;

  bit          op_pending;
  int          op_kind;
  int          op_select;
  logic [7:0]  op_address;
  logic [63:0] op_value;
  string       op_what;
  logic [63:0] op_result;

  task automatic ring_op(input int kind, input int select, input logic [7:0] address, input logic [63:0] value,
                         input string what, output logic [63:0] result);
    op_kind = kind;
    op_select = select;
    op_address = address;
    op_value = value;
    op_what = what;
    op_pending = 1'b1;
    wait (!op_pending);
    result = op_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    logic [63:0] result;
    ring_op(OP_WRITE, 0, address, 64'(value), "", result);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    logic [63:0] result;
    ring_op(OP_READ, 0, address, '0, "", result);
    value = result[15:0];
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [63:0] result;
    ring_op(OP_EXPECT, 0, address, 64'(expected), what, result);
  endtask

  task automatic mem_read(input int select, input int address, output logic [63:0] value);
    ring_op(OP_MEM_READ, select, 8'(address), '0, "", value);
  endtask

  task automatic mem_write(input int select, input int address, input logic [63:0] value);
    logic [63:0] result;
    ring_op(OP_MEM_WRITE, select, 8'(address), value, "", result);
  endtask

  // single transfers with their response checks
  task automatic serve_write(input logic [7:0] address, input logic [15:0] value);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b1, address, value, RING_TIMEOUT, responded, opcode, data);
    if (!responded) begin
      fail($sformatf("write of %h to %h got no response", value, address));
    end else if (opcode != 4'h8) begin
      fail($sformatf("write of %h to %h answered with opcode %h", value, address, opcode));
    end else if (data != 16'h0) begin
      fail($sformatf("write response to %h carries %h, expected 0", address, data));
    end
  endtask

  task automatic serve_read(input logic [7:0] address, output logic [15:0] value);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b0, address, 16'h0, RING_TIMEOUT, responded, opcode, data);
    value = data;
    if (!responded) begin
      fail($sformatf("read of %h got no response", address));
      value = '0;
    end else if (opcode != 4'h8) begin
      fail($sformatf("read of %h answered with opcode %h", address, opcode));
    end
  endtask

  initial begin
    logic [15:0] part;
    op_pending = 1'b0;
    op_kind = 0;
    op_select = 0;
    op_address = '0;
    op_value = '0;
    op_what = "";
    op_result = '0;
    forever begin
      wait (op_pending);
      op_result = '0;
      case (op_kind)
        OP_WRITE: begin
          serve_write(op_address, op_value[15:0]);
        end
        OP_READ, OP_EXPECT: begin
          serve_read(op_address, part);
          op_result = 64'(part);
          if (op_kind == OP_EXPECT && part !== op_value[15:0]) begin
            fail($sformatf("%s: register %h reads %h, expected %h", op_what, op_address, part, op_value[15:0]));
          end
        end
        OP_MEM_READ: begin
          memory_reads++;
          if (memory_reads == pause_at_read) begin
            pause_lanes();
          end
          if (op_select != memory_select) begin
            serve_write(REG_MEM_SELECT, 16'(op_select));
            memory_select = op_select;
          end
          serve_write(REG_MEM_ADDR, 16'(op_address));
          serve_write(REG_MEM_CMD, 16'h0001);
          for (int i = 0; i < 4; i++) begin
            serve_read(8'(REG_MEM_DATA0 + i), part);
            op_result[16*i +: 16] = part;
          end
        end
        default: begin
          for (int i = 0; i < 4; i++) begin
            serve_write(8'(REG_MEM_DATA0 + i), op_value[16*i +: 16]);
          end
          if (op_select != memory_select) begin
            serve_write(REG_MEM_SELECT, 16'(op_select));
            memory_select = op_select;
          end
          serve_write(REG_MEM_ADDR, 16'(op_address));
          serve_write(REG_MEM_CMD, 16'h0002);
        end
      endcase
      op_pending = 1'b0;
    end
  end

  // setup list and expected results, of a case or a scenario
  task automatic read_setup(input string directory);
    for (int i = 0; i < MAX_SETUP; i++) begin
      setup_list[i] = {1'b1, 24'h0};
    end
    $readmemh({directory, "/setup.hex"}, setup_list);
    setup_count = 0;
    while (setup_count < MAX_SETUP && !setup_list[setup_count][24] && setup_list[setup_count][23:0] != 24'hffffff) begin
      setup_count++;
    end
    if (setup_count >= MAX_SETUP || setup_list[setup_count][24]) begin
      fail({directory, "/setup.hex is missing or has no end line"});
    end
  endtask

  task automatic read_expectations(input string directory);
    for (int i = 0; i < MAX_TRIGGERS; i++) begin
      expect_trig[i] = {1'b1, 64'h0};
    end
    $readmemh({directory, "/expect_trig.hex"}, expect_trig);
    trig_expected = 0;
    while (trig_expected < MAX_TRIGGERS - 1 && !expect_trig[trig_expected][64] && expect_trig[trig_expected][63:0] != '1) begin
      trig_expected++;
    end
    if (expect_trig[trig_expected][64]) begin
      fail({directory, "/expect_trig.hex is missing or has no end line"});
    end

    for (int i = 0; i < MAX_CROSSINGS; i++) begin
      expect_trend[i] = {1'b1, 128'h0};
    end
    $readmemh({directory, "/expect_trend.hex"}, expect_trend);
    trend_expected = 0;
    while (trend_expected < MAX_CROSSINGS - 1 && !expect_trend[trend_expected][128] && expect_trend[trend_expected][127:0] != '1) begin
      trend_expected++;
    end
    if (expect_trend[trend_expected][128]) begin
      fail({directory, "/expect_trend.hex is missing or has no end line"});
    end

    for (int i = 0; i < MAX_SEGMENTS; i++) begin
      expect_log[i] = {1'b1, 64'h0};
    end
    $readmemh({directory, "/expect_log.hex"}, expect_log);
    log_expected = 0;
    while (log_expected < MAX_SEGMENTS - 1 && !expect_log[log_expected][64] && expect_log[log_expected][63:0] != '1) begin
      log_expected++;
    end
    if (expect_log[log_expected][64]) begin
      fail({directory, "/expect_log.hex is missing or has no end line"});
    end
  endtask

  // ring writes during a stream: kind, block, address and data
  task automatic read_writes(input string directory);
    for (int i = 0; i < MAX_WRITES; i++) begin
      scenario_writes[i] = {1'b1, 60'h0};
    end
    $readmemh({directory, "/writes.hex"}, scenario_writes);
    write_count = 0;
    while (write_count < MAX_WRITES - 1 && !scenario_writes[write_count][60] && scenario_writes[write_count][59:0] != '1) begin
      write_count++;
    end
    if (scenario_writes[write_count][60]) begin
      fail({directory, "/writes.hex is missing or has no end line"});
    end
  endtask

  // A scenario replays its case with its own setup list, ring writes,
  // block limit and expectations.
  task automatic load_scenario(input string name);
    string directory;
    directory = {case_root, "/", case_name, "/", name};
    note($sformatf("scenario %s", directory));
    read_setup(directory);
    read_expectations(directory);
    read_writes(directory);
    for (int i = 0; i < MAX_COUNTS; i++) begin
      scenario_counts[i] = {1'b1, 32'h0};
    end
    $readmemh({directory, "/expect_counts.hex"}, scenario_counts);
    for (int i = 0; i < 10; i++) begin
      if (scenario_counts[i][32] || scenario_counts[i][31:0] == '1) begin
        fail($sformatf("%s/expect_counts.hex has no line %0d", directory, i));
      end
    end
    if (scenario_counts[10][32] || scenario_counts[10][31:0] != '1) begin
      fail({directory, "/expect_counts.hex has no end line after line 9"});
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string directory;
    int    high;
    int    low;
    int    value;
    directory = {case_root, "/", name};
    case_name = name;
    note($sformatf("case %s", directory));

    u_lane0.load_blocks({directory, "/blocks.hex"});
    u_lane1.load_blocks({directory, "/blocks.hex"});
    u_lane2.load_blocks({directory, "/blocks.hex"});
    u_lane3.load_blocks({directory, "/blocks.hex"});
    block_count = u_lane0.block_count;
    case_words = (block_count + 1) / 2;
    if (block_count == 0) begin
      fail({directory, "/blocks.hex is missing or empty"});
    end

    read_setup(directory);
    for (int i = 0; i <= MAX_TEMPLATE; i++) begin
      template_list[i] = {1'b1, 64'h0};
    end
    $readmemh({directory, "/template.hex"}, template_list);
    template_count = 0;
    while (template_count < MAX_TEMPLATE && !template_list[template_count][64] && template_list[template_count][63:0] != '1) begin
      template_count++;
    end
    if (template_list[template_count][64] || template_list[template_count][63:0] != '1) begin
      fail({directory, "/template.hex is missing or has no end line"});
    end

    read_expectations(directory);

    // Idle words sit between the thresholds, so they neither arm nor fire.
    high = 64;
    low = -64;
    learn_in_setup = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      value = int'($signed(setup_list[i][9:0]));
      if (setup_list[i][23:16] == REG_THR_HIGH) begin
        high = value;
      end
      if (setup_list[i][23:16] == REG_THR_LOW) begin
        low = value;
      end
      if (setup_list[i][23:16] == REG_CTRL) begin
        learn_in_setup = setup_list[i][0];
      end
    end
    // With THR_LOW at or above THR_HIGH every sample arms or fires, so the
    // lanes idle just below THR_HIGH, which arms and never fires.
    if (high - low < 2) begin
      idle_sample = 10'(high - 1);
    end else begin
      idle_sample = 10'((high + low) >>> 1);
    end
    u_lane0.idle_sample = idle_sample;
    u_lane1.idle_sample = idle_sample;
    u_lane2.idle_sample = idle_sample;
    u_lane3.idle_sample = idle_sample;
    note($sformatf("%0d blocks, %0d setup writes, %0d template entries, %0d triggers, %0d crossings, %0d segments",
                   block_count, setup_count, template_count, trig_expected, trend_expected, log_expected));
  endtask

  // Template entries go in bank by bank to save MEM_SELECT writes.
  task automatic configure_case();
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = bank; i < template_count; i += 4) begin
        if (!skip_zero_entries || template_list[i][63:0] != '0) begin
          mem_write(bank, i >> 2, template_list[i][63:0]);
        end
      end
    end
    for (int i = 0; i < setup_count; i++) begin
      reg_write(setup_list[i][23:16], setup_list[i][15:0]);
    end
  endtask

  // lane control
  function automatic void set_lane_timing(input int lane, input real phase_ps, input real amplitude_ps,
                                          input real period_edges);
    case (lane)
      0: begin
        u_lane0.phase_ps = phase_ps;
        u_lane0.wander_amplitude_ps = amplitude_ps;
        u_lane0.wander_period_edges = period_edges;
      end
      1: begin
        u_lane1.phase_ps = phase_ps;
        u_lane1.wander_amplitude_ps = amplitude_ps;
        u_lane1.wander_period_edges = period_edges;
      end
      2: begin
        u_lane2.phase_ps = phase_ps;
        u_lane2.wander_amplitude_ps = amplitude_ps;
        u_lane2.wander_period_edges = period_edges;
      end
      default: begin
        u_lane3.phase_ps = phase_ps;
        u_lane3.wander_amplitude_ps = amplitude_ps;
        u_lane3.wander_period_edges = period_edges;
      end
    endcase
  endfunction

  function automatic void set_skews(input int skew0, input int skew1, input int skew2, input int skew3);
    u_lane0.skew_words = skew0;
    u_lane1.skew_words = skew1;
    u_lane2.skew_words = skew2;
    u_lane3.skew_words = skew3;
  endfunction

  function automatic void set_block_limit(input int limit);
    u_lane0.block_limit = limit;
    u_lane1.block_limit = limit;
    u_lane2.block_limit = limit;
    u_lane3.block_limit = limit;
  endfunction

  task automatic dropout(input int lane);
    case (lane)
      0: u_lane0.begin_dropout();
      1: u_lane1.begin_dropout();
      2: u_lane2.begin_dropout();
      default: u_lane3.begin_dropout();
    endcase
  endtask

  task automatic relock(input int lane);
    case (lane)
      0: u_lane0.end_dropout(8);
      1: u_lane1.end_dropout(8);
      2: u_lane2.end_dropout(8);
      default: u_lane3.end_dropout(8);
    endcase
  endtask

  // All four lanes drop and relock with new skews, as after a PHY retrain.
  task automatic retrain_lanes(input int skew0, input int skew1, input int skew2, input int skew3);
    for (int n = 0; n < 4; n++) begin
      dropout(n);
    end
    #200000;
    core_period_ps = core_period_nominal_ps;
    set_skews(skew0, skew1, skew2, skew3);
    for (int n = 0; n < 4; n++) begin
      relock(n);
    end
    lanes_paused = 1'b0;
  endtask

  // Long ring readouts run with the lane clocks stopped and the core clock
  // at a third of its rate, which cuts the simulation time about fourfold.
  // The core still answers a falling ring request well within the node's
  // 20 ns window. The next stream restores the clocks.
  task automatic pause_lanes();
    for (int n = 0; n < 4; n++) begin
      dropout(n);
    end
    lanes_paused = 1'b1;
    core_period_ps = 3.0 * core_period_nominal_ps;
  endtask

  function automatic longint newest_word();
    longint newest;
    newest = u_lane0.last_word;
    if (u_lane1.last_word > newest) newest = u_lane1.last_word;
    if (u_lane2.last_word > newest) newest = u_lane2.last_word;
    if (u_lane3.last_word > newest) newest = u_lane3.last_word;
    return newest;
  endfunction

  function automatic longint oldest_word();
    longint oldest;
    oldest = u_lane0.last_word;
    if (u_lane1.last_word < oldest) oldest = u_lane1.last_word;
    if (u_lane2.last_word < oldest) oldest = u_lane2.last_word;
    if (u_lane3.last_word < oldest) oldest = u_lane3.last_word;
    return oldest;
  endfunction

  // case block at the pins of the latest lane, or -1 before the case
  function automatic longint block_at_pins_oldest();
    return 2 * (oldest_word() - u_lane0.case_start);
  endfunction

  function automatic longint block_at_pins_newest();
    return 2 * (newest_word() - u_lane0.case_start) + 1;
  endfunction

  // resets
  // The reset pins start high and fall at 1 ns, so the synchronizers see
  // an asserting edge even from a random start.
  task automatic reset_all();
    monitor_on = 1'b0;
    #1000;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset();
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    timebase_sync = 1'b1;
    @(negedge core_clk);
    timebase_sync = 1'b0;
    monitor_on = 1'b1;
  endtask

  function automatic void after_core_reset();
    memory_select = 0;
    triggers_since_reset = 0;
  endfunction

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input real timeout_ps,
                             input string what, output bit reached);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + timeout_ps;
    reached = 1'b0;
    while (!reached && $realtime < deadline) begin
      reg_read(REG_STATUS, status);
      reached = (status & mask) == value;
    end
    if (!reached) begin
      fail($sformatf("%s: STATUS %h after %0.1f us", what, status, timeout_ps / 1.0e6));
    end
  endtask

  task automatic wait_aligned(input real timeout_ps, input string what);
    bit reached;
    wait_status(16'h00F1, 16'h00F1, timeout_ps, what, reached);
  endtask

  // stream
  task automatic start_stream();
    longint first_word;
    if (lanes_paused) begin
      core_period_ps = core_period_nominal_ps;
      for (int n = 0; n < 4; n++) begin
        relock(n);
      end
      lanes_paused = 1'b0;
      wait_aligned(30.0e6, "alignment after a readout with the lanes stopped");
    end
    first_word = ((newest_word() + 64) / 32 + 1) * 32;
    u_lane0.start_case(first_word);
    u_lane1.start_case(first_word);
    u_lane2.start_case(first_word);
    u_lane3.start_case(first_word);
  endtask

  function automatic bit stream_done(input int words);
    return u_lane0.case_words_driven >= words && u_lane1.case_words_driven >= words &&
           u_lane2.case_words_driven >= words && u_lane3.case_words_driven >= words;
  endfunction

  task automatic wait_stream_words(input int words);
    while (!stream_done(words)) begin
      repeat (32) @(posedge core_clk);
    end
  endtask

  task automatic wait_block_at_pins(input longint block_number);
    while (block_at_pins_oldest() < block_number) begin
      repeat (16) @(posedge core_clk);
    end
  endtask

  function automatic void begin_checked_pass();
    trigger_mode = TRIGGERS_CHECKED;
    triggers_seen = 0;
    offset_known = 1'b0;
    trigger_offset = '0;
    latency_max = -1;
  endfunction

  task automatic end_checked_pass(input string pass);
    repeat (400) @(posedge core_clk);
    trigger_mode = TRIGGERS_NONE;
    if (triggers_seen != trig_expected) begin
      fail($sformatf("%s: %0d triggers, the case expects %0d", pass, triggers_seen, trig_expected));
    end
    if (triggers_seen > 1 && last_trigger_cycle > first_trigger_cycle) begin
      rate_samples += 16.0 * real'(last_trigger_block - first_trigger_block);
      rate_cycles += real'(last_trigger_cycle - first_trigger_cycle);
    end
    if (latency_max >= 0) begin
      note($sformatf("%s: %0d triggers, worst latency %0d core cycles", pass, triggers_seen, latency_max));
    end
  endtask

  task automatic play_case(input string pass, input int trend_limit, input int log_limit);
    extend_watchdog(real'(block_count) * core_period_ps + 400.0e6);
    begin_checked_pass();
    start_stream();
    wait_stream_words(case_words);
    end_checked_pass(pass);
    expect_reg(REG_TRIG_COUNT, 16'(triggers_since_reset), {pass, " TRIG_COUNT"});
    if (trend_limit > 0 || log_limit > 0) begin
      pause_lanes();
      check_records_after_pass(pass, trend_limit, log_limit);
    end
  endtask

  // number of expected crossings in blocks up to the given one
  function automatic int crossings_up_to(input longint block_number);
    int count;
    count = 0;
    while (count < trend_expected && crossing_block(count) <= block_number) begin
      count++;
    end
    return count;
  endfunction

  function automatic longint crossing_block(input int index);
    logic [47:0] stamp;
    stamp = expect_trend[index][63:16];
    return longint'((stamp + 48'd255) >> 12);
  endfunction

  // After a pass, trend and log are frozen by the case's first trigger,
  // or by a ring write once the stream has ended.
  task automatic check_records_after_pass(input string pass, input int trend_limit, input int log_limit);
    logic [15:0] status;
    logic [15:0] control;
    logic [47:0] stamp_offset;
    reg_read(REG_STATUS, status);
    reg_read(REG_CTRL, control);
    if (trig_expected > 0) begin
      if (!status[1] || !control[1]) begin
        fail($sformatf("%s: not frozen after a trigger (STATUS %h, CTRL %h)", pass, status, control));
      end
    end else begin
      if (status[1]) begin
        fail($sformatf("%s: frozen with no trigger (STATUS %h)", pass, status));
      end
      reg_write(REG_CTRL, 16'h0002);
      expect_reg(REG_CTRL, 16'h0002, {pass, " CTRL after freeze"});
      reg_read(REG_STATUS, status);
      if (!status[1]) begin
        fail($sformatf("%s: STATUS %h not frozen after the freeze write", pass, status));
      end
    end
    stamp_offset = 48'({trigger_offset[31:8], 12'h000});
    check_trend(pass, trend_expected, trend_expected, trend_limit, offset_known, stamp_offset);
    check_log(pass, log_expected, log_expected, log_limit);
  endtask

  // The newest entry is found from TREND_NEXT within the given range of
  // counts, and the entries read must be the model's crossings just before it.
  task automatic check_trend(input string pass, input int count_low, input int count_high, input int limit,
                             input bit offset_given, input logic [47:0] offset_in);
    logic [15:0] next;
    logic [15:0] status;
    logic [63:0] entry;
    logic [63:0] expected;
    logic [47:0] stamp_offset;
    int          count;
    int          first;
    int          newest;
    reg_read(REG_TREND_NEXT, next);
    reg_read(REG_STATUS, status);
    count = -1;
    for (int c = count_low; c <= count_high && count < 0; c++) begin
      if ((c % 1024) == int'(next)) begin
        count = c;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s: TREND_NEXT %0d fits no count from %0d to %0d", pass, next, count_low, count_high));
      return;
    end
    if (status[8] != (count >= 1024)) begin
      fail($sformatf("%s: trend wrapped bit %0d with %0d crossings written", pass, status[8], count));
    end
    if (count == 0) begin
      return;
    end
    first = count - ((count < 1024) ? count : 1024);
    if (count - first > limit) begin
      first = count - limit;
    end
    stamp_offset = offset_in;
    newest = count - 1;
    mem_read(4 + newest % 4, (newest >> 2) % 256, entry);
    if (!offset_given) begin
      stamp_offset = entry[63:16] - expect_trend[newest][63:16];
      if (stamp_offset[11:0] != 12'h000) begin
        fail($sformatf("%s: newest crossing %h against %h differs below the block time", pass, entry,
                       expect_trend[newest][63:0]));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int c = first; c < count; c++) begin
        if (c % 4 == bank) begin
          mem_read(4 + bank, (c >> 2) % 256, entry);
          expected = {expect_trend[c][63:16] + stamp_offset, expect_trend[c][15:0]};
          if (entry !== expected) begin
            fail($sformatf("%s: trend crossing %0d (bank %0d word %0d) reads %h, expected %h", pass, c, bank,
                           (c >> 2) % 256, entry, expected));
          end
        end
      end
    end
    note($sformatf("%s: trend crossings %0d to %0d checked", pass, first, count - 1));
  endtask

  task automatic check_log(input string pass, input int count_low, input int count_high, input int limit);
    logic [15:0] next;
    logic [15:0] status;
    logic [63:0] entry;
    logic [63:0] newest_entry;
    int          count;
    int          first;
    reg_read(REG_LOG_NEXT, next);
    reg_read(REG_STATUS, status);
    count = -1;
    for (int c = count_high; c >= count_low && count < 0; c--) begin
      if ((c % 512) == int'(next)) begin
        if (c == 0) begin
          count = 0;
        end else begin
          mem_read(8 + (c - 1) % 2, ((c - 1) >> 1) % 256, newest_entry);
          if (newest_entry === expect_log[c - 1][63:0] || count_low == count_high) begin
            count = c;
          end
        end
      end
    end
    if (count < 0) begin
      fail($sformatf("%s: LOG_NEXT %0d fits no count from %0d to %0d", pass, next, count_low, count_high));
      return;
    end
    if (status[9] != (count >= 512)) begin
      fail($sformatf("%s: log wrapped bit %0d with %0d segments written", pass, status[9], count));
    end
    first = count - ((count < 512) ? count : 512);
    if (count - first > limit) begin
      first = count - limit;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = first; g < count; g++) begin
        if (g % 2 == bank) begin
          mem_read(8 + bank, (g >> 1) % 256, entry);
          if (entry !== expect_log[g][63:0]) begin
            fail($sformatf("%s: log segment %0d reads %h, expected %h", pass, g, entry, expect_log[g][63:0]));
          end
        end
      end
    end
    note($sformatf("%s: log segments %0d to %0d checked", pass, first, count - 1));
  endtask

  // Freeze, then release: both counts restart at 0.
  task automatic release_records(input string pass);
    reg_write(REG_CTRL, 16'h0002);
    reg_write(REG_CTRL, 16'h0000);
    expect_reg(REG_TREND_NEXT, 16'h0000, {pass, " TREND_NEXT after release"});
    expect_reg(REG_LOG_NEXT, 16'h0000, {pass, " LOG_NEXT after release"});
  endtask

  // bring-up shared by every run
  task automatic bring_up(input string name);
    if (lanes_paused) begin
      core_period_ps = core_period_nominal_ps;
      for (int n = 0; n < 4; n++) begin
        relock(n);
      end
      lanes_paused = 1'b0;
    end
    load_case(name);
    reset_all();
    configure_case();
    wait_aligned(30.0e6, "alignment after reset");
  endtask

  // workload: zero skew, then four words of skew after a retrain
  task automatic run_workload();
    int latency_zero;
    int latency_four;
    bring_up(case_name);
    play_case("skew 0", 32, 16);
    latency_zero = latency_max;
    release_records("skew 0");
    retrain_lanes(0, 4, 2, 1);
    wait_aligned(30.0e6, "alignment after retrain to four words of skew");
    play_case("skew 4", 32, 16);
    latency_four = latency_max;
    note($sformatf("worst trigger latency: %0d cycles at zero skew, %0d at four words", latency_zero, latency_four));
    if (latency_zero < 0 || latency_four < 0) begin
      fail("no trigger to measure the latency on");
    end
    if (rate_cycles <= 0.0) begin
      fail("no throughput measurement");
    end else begin
      $display("FIGURE samples_per_cycle %0.3f", rate_samples / rate_cycles);
    end
    $display("FIGURE trigger_latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // one pass with the case's expectations
  task automatic run_case_check();
    logic [15:0] status;
    bring_up(case_name);
    if (template_count == 0 && !learn_in_setup) begin
      bit armed_write;
      armed_write = 1'b0;
      for (int i = 0; i < setup_count; i++) begin
        if (setup_list[i][23:16] == REG_TEMPLATE_LEN && setup_list[i][15:0] != 0) begin
          armed_write = 1'b1;
        end
      end
      if (!armed_write) begin
        reg_read(REG_STATUS, status);
        if (status[3]) begin
          fail($sformatf("armed with no template (STATUS %h)", status));
        end
        expect_reg(REG_TEMPLATE_LEN, 16'h0000, "TEMPLATE_LEN with no template");
      end
    end
    play_case(case_name, 128, 64);
  endtask

  // Crossing table of a case: one line per crossing that takes a slot, in
  // order, with the model's flags, place, n, d, fraction, interval and
  // frequency. Only cases that fit the trend memory unwrapped have one.
  task automatic read_crossing_table(input string directory);
    for (int i = 0; i <= MAX_TABLE; i++) begin
      expect_crossing[i] = {1'b1, 128'h0};
    end
    $readmemh({directory, "/expect_crossings.hex"}, expect_crossing);
    crossing_expected = 0;
    while (crossing_expected < MAX_TABLE && !expect_crossing[crossing_expected][128]
           && expect_crossing[crossing_expected][127:0] != '1) begin
      crossing_expected++;
    end
    if (expect_crossing[crossing_expected][128] || expect_crossing[crossing_expected][127:0] != '1) begin
      fail({directory, "/expect_crossings.hex is missing, has no end line or holds more than 1,023 crossings"});
    end
  endtask

  function automatic string model_value(input bit undefined, input longint value);
    return undefined ? "undefined" : $sformatf("%0d", value);
  endfunction

  // Every crossing of the pass is read back from the trend memory and
  // compared with the model's: time stamp, fraction, interval and frequency.
  // The RTL's fraction is 256 k - t_abs within its block, its interval the
  // difference of its own stamps, and its interval is valid when f is not 0.
  // A crossing that differs, or for which the model has no result, is
  // printed with both sides.
  task automatic compare_crossings(input string pass);
    logic [15:0]  next;
    logic [63:0]  entry [MAX_TABLE];
    logic [47:0]  offset;
    logic [47:0]  stamp;
    logic [47:0]  stamp_before;
    logic [47:0]  stamp_model;
    logic [127:0] line;
    int           align;
    int           agreeing;
    int           outside;
    int           above;
    int           negative;
    int           undefined;
    int           fraction_undefined;
    int           frequency_undefined;
    int           interval_undefined;
    int           following;
    int           others;
    int           short_model;
    int           short_rtl;
    if (crossing_expected != trend_expected) begin
      fail($sformatf("%s: the crossing table has %0d crossings, the trend file %0d", pass, crossing_expected,
                     trend_expected));
      return;
    end
    reg_read(REG_TREND_NEXT, next);
    if (int'(next) != crossing_expected) begin
      fail($sformatf("%s: TREND_NEXT %0d, the case has %0d crossings", pass, next, crossing_expected));
      return;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int c = bank; c < crossing_expected; c += 4) begin
        mem_read(4 + bank, c >> 2, entry[c]);
      end
    end

    // time base from the newest crossing with every result in range
    align = -1;
    for (int c = 0; c < crossing_expected; c++) begin
      if (expect_crossing[c][125:122] == 4'h0) begin
        align = c;
      end
    end
    offset = '0;
    if (align >= 0) begin
      offset = entry[align][63:16] - expect_trend[align][63:16];
    end
    if (align < 0 || offset[11:0] != 12'h000) begin
      fail($sformatf("%s: no crossing in range to align the time base on", pass));
      return;
    end

    agreeing = 0;
    outside = 0;
    above = 0;
    negative = 0;
    undefined = 0;
    fraction_undefined = 0;
    frequency_undefined = 0;
    interval_undefined = 0;
    following = 0;
    others = 0;
    short_model = 0;
    short_rtl = 0;
    stamp_before = '0;
    for (int c = 0; c < crossing_expected; c++) begin
      bit          valid_model;
      bit          measured;
      bit          no_fraction;
      bit          no_interval;
      bit          no_frequency;
      bit          out_of_range;
      bit          valid_rtl;
      bit          agree;
      bit          after_flagged;
      longint      block;
      int          k;
      int          slot;
      int          n;
      int          d;
      longint      fraction_model;
      longint      fraction_rtl;
      longint      interval_model;
      longint      interval_rtl;
      int          f_model;
      int          f_rtl;
      string       interval_text;
      string       invalid_model;
      string       invalid_rtl;
      line = expect_crossing[c][127:0];
      after_flagged = c > 0 && expect_crossing[c - 1][125:122] != 4'h0;
      valid_model = line[120];
      measured = line[121];
      no_fraction = line[122];
      no_interval = line[123];
      no_frequency = line[124];
      out_of_range = line[125];
      block = longint'(line[119:96]);
      k = int'(line[95:92]);
      slot = int'(line[91:88]);
      n = int'($signed(line[87:76]));
      d = int'($signed(line[75:64]));
      fraction_model = longint'($signed(line[63:40]));
      interval_model = longint'($signed(line[39:16]));
      f_model = int'(line[15:0]);
      stamp_model = expect_trend[c][63:16];
      stamp = entry[c][63:16] - offset;
      f_rtl = int'(entry[c][15:0]);
      valid_rtl = f_rtl != 0;
      fraction_rtl = longint'($signed(48'(block * 4096 + 256 * k) - stamp));
      interval_rtl = longint'($signed(stamp - stamp_before));
      stamp_before = stamp;

      agree = !no_fraction && !no_interval && !no_frequency && stamp == stamp_model
              && fraction_rtl == fraction_model && f_rtl == f_model;
      if (measured) begin
        agree = agree && valid_rtl == valid_model && (!valid_model || interval_rtl == interval_model);
      end
      if (valid_model && !no_interval && interval_model < 257) begin
        short_model++;
      end
      if (c > 0 && valid_rtl && interval_rtl < 257) begin
        short_rtl++;
      end
      if (agree) begin
        agreeing++;
        continue;
      end

      invalid_model = (!no_interval && !valid_model) ? " (invalid)" : "";
      invalid_rtl = valid_rtl ? "" : " (invalid)";
      if (!measured && !no_interval) begin
        interval_text = valid_rtl ? $sformatf("model none, RTL %0d", interval_rtl) : "model none, RTL none";
      end else begin
        interval_text = $sformatf("model %s%s, RTL %0d%s", model_value(no_interval, interval_model), invalid_model,
                                  interval_rtl, invalid_rtl);
      end
      $display("CROSSING %0d block %0d sample %0d slot %0d n %0d d %0d: stamp model %s, RTL %h; fraction model %s, RTL %0d; interval %s; frequency model %s, RTL %0d",
               c, block, k, slot, n, d, no_fraction ? "undefined" : $sformatf("%h", stamp_model), stamp,
               model_value(no_fraction, fraction_model), fraction_rtl, interval_text,
               model_value(no_frequency, f_model), f_rtl);
      if (out_of_range) begin
        outside++;
        if (fraction_model > 255) begin
          above++;
        end else begin
          negative++;
        end
      end
      if (no_fraction || no_interval || no_frequency) begin
        undefined++;
        if (no_fraction) begin
          fraction_undefined++;
        end else if (no_interval) begin
          interval_undefined++;
        end else begin
          frequency_undefined++;
        end
      end
      if (!out_of_range && !no_fraction && !no_interval && !no_frequency) begin
        if (after_flagged) begin
          following++;
        end else begin
          others++;
        end
      end
    end

    $display("CROSSINGS %s: %0d compared, %0d agree; intervals below 257: %0d in the model, %0d in the RTL",
             pass, crossing_expected, agreeing, short_model, short_rtl);
    if (outside > 0) begin
      fail($sformatf("%s: model fraction outside 0 to 255 (n >= d or d < 0), RTL differs: %0d crossings, %0d of 256 or more and %0d negative, and %0d intervals after them",
                     pass, outside, above, negative, following));
    end
    if (undefined > 0) begin
      fail($sformatf("%s: no model result (d = 0, or an interval of 0): %0d crossings, %0d fractions with d = 0, %0d intervals after such a stamp, %0d frequencies of an interval of 0",
                     pass, undefined, fraction_undefined, interval_undefined, frequency_undefined));
    end
    if (others > 0) begin
      fail($sformatf("%s: %0d crossings in the interpolation's range differ from the model", pass, others));
    end
  endtask

  // one pass, the log as in the other case runs, then every crossing
  task automatic run_crossing_check();
    bring_up(case_name);
    read_crossing_table({case_root, "/", case_name});
    play_case(case_name, 0, 64);
    compare_crossings(case_name);
  endtask

  // Template words of bank 1 are written and read back while the compare
  // sweeps hold the banks, so each access waits behind them for some number
  // of cycles. The words lie between entry 0 and the last four, whose
  // contents no output can show while the last entry never matches. Only
  // MEM_DATA0 changes from word to word, and each write is followed by a read
  // of the word written before it, so a read that acts as a write, or a write
  // that acts as a read, leaves a wrong value in MEM_DATA0.
  task automatic run_sweeps();
    logic [15:0] written [256];
    logic [15:0] value;
    int          word;
    int          previous_word;
    int          accesses;
    skip_zero_entries = 1'b1;
    bring_up(case_name);
    skip_zero_entries = 1'b0;
    for (int i = 1; i < 4; i++) begin
      reg_write(8'(REG_MEM_DATA0 + i), 16'h5A00 + 16'(i));
    end
    reg_write(REG_MEM_SELECT, 16'h0001);
    memory_select = 1;
    extend_watchdog(real'(block_count) * core_period_ps + 400.0e6);
    begin_checked_pass();
    start_stream();
    accesses = 0;
    previous_word = 0;
    while (!stream_done(case_words)) begin
      word = 1 + (accesses * 37) % 254;
      written[word] = 16'hC000 + 16'(accesses * 257);
      reg_write(REG_MEM_DATA0, written[word]);
      reg_write(REG_MEM_ADDR, 16'(word));
      reg_write(REG_MEM_CMD, 16'h0002);
      if (accesses > 0) begin
        reg_write(REG_MEM_ADDR, 16'(previous_word));
        reg_write(REG_MEM_CMD, 16'h0001);
        reg_read(REG_MEM_DATA0, value);
        if (value !== written[previous_word]) begin
          fail($sformatf("sweeps: template bank 1 word %0d reads %h, expected %h", previous_word, value,
                         written[previous_word]));
        end
      end
      previous_word = word;
      accesses++;
    end
    reg_write(REG_MEM_ADDR, 16'(previous_word));
    reg_write(REG_MEM_CMD, 16'h0001);
    reg_read(REG_MEM_DATA0, value);
    if (value !== written[previous_word]) begin
      fail($sformatf("sweeps: template bank 1 word %0d reads %h, expected %h", previous_word, value,
                     written[previous_word]));
    end
    end_checked_pass("sweeps");
    note($sformatf("sweeps: %0d template words written and read during the stream", accesses));
    expect_reg(REG_TRIG_COUNT, 16'(triggers_since_reset), "sweeps TRIG_COUNT");
    pause_lanes();
    check_records_after_pass("sweeps", 128, 64);
  endtask

  // Learning stops by a ring write at the case's stop block; the learned
  // template is read back, and the rest of the stream fires against it.
  logic [64:0] learned [0:MAX_TEMPLATE];
  int          learned_count;
  longint      stop_block;

  task automatic read_learning(input string directory, output bit found);
    logic [32:0] stop_line [0:1];
    found = 1'b0;
    stop_line[0] = {1'b1, 32'h0};
    stop_line[1] = {1'b1, 32'h0};
    $readmemh({directory, "/learn_stop.hex"}, stop_line);
    if (stop_line[0][32]) begin
      fail({directory, "/learn_stop.hex is missing"});
      return;
    end
    stop_block = longint'(stop_line[0][31:0]);
    for (int i = 0; i <= MAX_TEMPLATE; i++) begin
      learned[i] = {1'b1, 64'h0};
    end
    $readmemh({directory, "/expect_template.hex"}, learned);
    learned_count = 0;
    while (learned_count < MAX_TEMPLATE && !learned[learned_count][64] && learned[learned_count][63:0] != '1) begin
      learned_count++;
    end
    if (learned[learned_count][64]) begin
      fail({directory, "/expect_template.hex is missing or has no end line"});
      return;
    end
    found = 1'b1;
  endtask

  task automatic start_learning_pass();
    logic [15:0] status;
    bring_up(case_name);
    if (!learn_in_setup) begin
      fail({"the ", case_name, " case does not start learning in its setup list"});
    end
    reg_read(REG_STATUS, status);
    if (!status[2] || status[3]) begin
      fail($sformatf("STATUS %h after CTRL.learn was written", status));
    end
    expect_reg(REG_TEMPLATE_LEN, 16'h0000, "TEMPLATE_LEN while learning");

    extend_watchdog(real'(block_count) * core_period_ps + 400.0e6);
    begin_checked_pass();
    start_stream();
    wait_block_at_pins(stop_block);
    reg_write(REG_CTRL, 16'h0000);
    note($sformatf("learning stopped at block %0d (%0d requested)", block_at_pins_oldest(), stop_block));
    expect_reg(REG_LEARN_COUNT, 16'(learned_count), "LEARN_COUNT at the learn stop");
    expect_reg(REG_TEMPLATE_LEN, 16'(learned_count), "TEMPLATE_LEN at the learn stop");
    reg_read(REG_STATUS, status);
    if (status[2] || !status[3]) begin
      fail($sformatf("STATUS %h after learning ended with %0d entries", status, learned_count));
    end
  endtask

  task automatic end_learning_pass(input string pass, input int trend_limit);
    logic [63:0] entry;
    wait_stream_words(case_words);
    end_checked_pass(pass);
    expect_reg(REG_TRIG_COUNT, 16'(triggers_since_reset), {pass, " TRIG_COUNT"});

    for (int i = 0; i < learned_count; i++) begin
      mem_read(i % 4, i >> 2, entry);
      if (entry !== learned[i][63:0]) begin
        fail($sformatf("learned entry %0d reads %h, expected %h", i, entry, learned[i][63:0]));
      end
    end
    note($sformatf("%0d learned entries read back", learned_count));
    pause_lanes();
    check_records_after_pass(pass, trend_limit, 64);
  endtask

  task automatic run_learn();
    bit found;
    read_learning({case_root, "/", case_name}, found);
    if (!found) begin
      return;
    end
    start_learning_pass();
    end_learning_pass("learned template", 48);
  endtask

  // TEMPLATE_LEN as read back: a value above 1,024 is taken as 1,024
  function automatic logic [15:0] length_taken(input logic [15:0] value);
    return (value > 16'd1024) ? 16'd1024 : value;
  endfunction

  // The learned template is armed again by TEMPLATE_LEN writes at the
  // case's blocks. After each write TRIG_COUNT must show only the triggers
  // the case expects before the write's block, so segments played under a
  // length above 1,024 must not have fired. More lengths are written and
  // read back once the stream has ended.
  task automatic run_length_limit();
    logic [15:0] status;
    logic [15:0] values [$];
    logic [15:0] written;
    longint      block;
    int          expected_triggers;
    bit          found;
    read_learning({case_root, "/", case_name}, found);
    if (!found) begin
      return;
    end
    read_writes({case_root, "/", case_name});
    if (write_count == 0) begin
      fail({case_name, "/writes.hex lists no write"});
      return;
    end
    start_learning_pass();

    written = 16'(learned_count);
    for (int i = 0; i < write_count; i++) begin
      block = longint'(scenario_writes[i][55:24]);
      if (scenario_writes[i][59:56] != 4'h0 || scenario_writes[i][23:16] != REG_TEMPLATE_LEN) begin
        fail($sformatf("%s/writes.hex line %0d is not a TEMPLATE_LEN write of kind 0", case_name, i));
        return;
      end
      expected_triggers = 0;
      for (int t = 0; t < trig_expected; t++) begin
        if (longint'(expect_trig[t][63:32]) < block) begin
          expected_triggers++;
        end
      end
      wait_block_at_pins(block);
      reg_write(REG_TEMPLATE_LEN, scenario_writes[i][15:0]);
      if (block_at_pins_newest() > block + WRITE_LATE_BLOCKS - 40) begin
        fail($sformatf("TEMPLATE_LEN write for block %0d done at block %0d, past its window", block, block_at_pins_newest()));
      end
      note($sformatf("TEMPLATE_LEN %0d written at block %0d", scenario_writes[i][15:0], block));
      expect_reg(REG_TEMPLATE_LEN, length_taken(scenario_writes[i][15:0]),
                 $sformatf("TEMPLATE_LEN write %0d", scenario_writes[i][15:0]));
      expect_reg(REG_TRIG_COUNT, 16'(expected_triggers),
                 $sformatf("TRIG_COUNT at block %0d, after segments played with TEMPLATE_LEN written %0d", block, written));
      written = scenario_writes[i][15:0];
    end
    end_learning_pass("length limit", 8);

    values = '{16'd1024, 16'd1025, 16'd2047, 16'd2048, 16'd2051, 16'd4099, 16'h2400, 16'h4001, 16'h8000, 16'hFFFF,
               16'd0, 16'd777};
    foreach (values[i]) begin
      reg_write(REG_TEMPLATE_LEN, values[i]);
      expect_reg(REG_TEMPLATE_LEN, length_taken(values[i]), $sformatf("TEMPLATE_LEN write %0d", values[i]));
      reg_read(REG_STATUS, status);
      if (status[3] != (values[i] != 16'd0)) begin
        fail($sformatf("STATUS %h after TEMPLATE_LEN %0d was written", status, values[i]));
      end
    end
    note($sformatf("%0d TEMPLATE_LEN writes read back after the stream", values.size()));
  endtask

  // The trigger freezes trend and log, and the whole record is read while
  // the case keeps streaming. A second pass freezes by a ring write.
  task automatic run_readout();
    longint freeze_block;
    longint block_before;
    longint block_after;
    int     trend_low;
    int     trend_high;
    bring_up(case_name);
    extend_watchdog(real'(block_count) * core_period_ps + 3.0e9);
    begin_checked_pass();
    u_lane0.loop_case = 1'b1;
    u_lane1.loop_case = 1'b1;
    u_lane2.loop_case = 1'b1;
    u_lane3.loop_case = 1'b1;
    start_stream();
    wait_stream_words(case_words);
    end_checked_pass("readout");
    trigger_mode = TRIGGERS_IGNORED;
    pause_at_read = memory_reads + 32;
    check_records_after_pass("readout", 1024, 512);
    u_lane0.loop_case = 1'b0;
    u_lane1.loop_case = 1'b0;
    u_lane2.loop_case = 1'b0;
    u_lane3.loop_case = 1'b0;
    trigger_mode = TRIGGERS_NONE;
    release_records("readout");

    retrain_lanes(2, 1, 0, 3);
    wait_aligned(30.0e6, "alignment before the freeze under traffic");
    freeze_block = block_count / 2;
    if (trig_expected > 0 && longint'(expect_trig[0][63:32]) - 200 < freeze_block) begin
      freeze_block = longint'(expect_trig[0][63:32]) - 200;
    end
    if (freeze_block < 100) begin
      fail("the readout case is too short for a freeze under traffic");
      return;
    end
    extend_watchdog(real'(block_count) * core_period_ps + 1.0e9);
    begin_checked_pass();
    start_stream();
    wait_block_at_pins(freeze_block);
    block_before = block_at_pins_oldest();
    reg_write(REG_CTRL, 16'h0002);
    block_after = block_at_pins_newest();
    if (triggers_seen > 0) begin
      fail("a trigger came before the freeze under traffic");
    end
    trend_low = crossings_up_to(block_before - 64);
    trend_high = crossings_up_to(block_after);
    note($sformatf("frozen by the ring between blocks %0d and %0d", block_before, block_after));
    check_trend("freeze under traffic", trend_low, trend_high, 32, 1'b0, '0);
    check_log("freeze under traffic", 0, log_expected, 8);
    wait_stream_words(case_words);
    end_checked_pass("freeze under traffic");
  endtask

  // registers, memories and ring forwarding
  // With traffic running, counts that the stream moves are left out.
  task automatic check_reset_values(input string what, input bit traffic);
    logic [15:0] status;
    expect_reg(REG_ID, 16'h5254, what);
    expect_reg(REG_CTRL, 16'h0000, what);
    expect_reg(REG_THR_HIGH, 16'h0040, what);
    expect_reg(REG_THR_LOW, 16'hffc0, what);
    expect_reg(REG_HOP_TOL, 16'h0100, what);
    expect_reg(REG_TOL_SLOPE, 16'h0100, what);
    expect_reg(REG_TOL_DURATION, 16'h0040, what);
    expect_reg(REG_TOL_FREQ, 16'h0040, what);
    expect_reg(REG_TEMPLATE_LEN, 16'h0000, what);
    expect_reg(REG_LEARN_COUNT, 16'h0000, what);
    if (!traffic) begin
      expect_reg(REG_TREND_NEXT, 16'h0000, what);
      expect_reg(REG_LOG_NEXT, 16'h0000, what);
    end
    expect_reg(REG_TRIG_COUNT, 16'h0000, what);
    expect_reg(REG_HOLDOFF_LO, 16'h0000, what);
    expect_reg(REG_HOLDOFF_HI, 16'h0000, what);
    expect_reg(REG_HOLDOFF_COUNT, 16'h0000, what);
    expect_reg(REG_MEM_SELECT, 16'h0000, what);
    expect_reg(REG_MEM_ADDR, 16'h0000, what);
    expect_reg(REG_MEM_CMD, 16'h0000, what);
    for (int i = 0; i < 4; i++) begin
      expect_reg(8'(REG_MEM_DATA0 + i), 16'h0000, what);
    end
    reg_read(REG_STATUS, status);
    if (status[3:1] != 3'b000 || status[10] || (!traffic && status[9:8] != 2'b00)) begin
      fail($sformatf("%s: STATUS %h after reset", what, status));
    end
  endtask

  task automatic check_write_read(input logic [7:0] address, input logic [15:0] value, input logic [15:0] expected);
    reg_write(address, value);
    expect_reg(address, expected, $sformatf("write %h", value));
  endtask

  task automatic run_registers();
    logic [15:0] status;
    logic [63:0] entry;
    logic [63:0] pattern;
    logic [15:0] words [$];
    logic [15:0] expected [$];
    bit          first_answered;
    bit          second_answered;
    bit          node_was_busy;
    logic [15:0] first_data;
    logic [15:0] second_data;
    int          addresses [11];
    reset_all();
    pause_lanes();
    check_reset_values("reset value", 1'b0);
    expect_reg(REG_OVERFLOW_COUNT, 16'h0000, "reset value");

    // read-write registers and sign extension
    check_write_read(REG_THR_HIGH, 16'h01ff, 16'h01ff);
    check_write_read(REG_THR_HIGH, 16'h0200, 16'hfe00);
    check_write_read(REG_THR_HIGH, 16'h7d55, 16'h0155);
    check_write_read(REG_THR_LOW, 16'h0188, 16'h0188);
    check_write_read(REG_THR_LOW, 16'h0388, 16'hff88);
    check_write_read(REG_HOP_TOL, 16'h0123, 16'h0123);
    check_write_read(REG_HOP_TOL, 16'h00ab, 16'h00ab);
    check_write_read(REG_TOL_SLOPE, 16'h0155, 16'h0155);
    check_write_read(REG_TOL_SLOPE, 16'h00aa, 16'h00aa);
    check_write_read(REG_TOL_DURATION, 16'h0033, 16'h0033);
    check_write_read(REG_TOL_DURATION, 16'h004c, 16'h004c);
    check_write_read(REG_TOL_FREQ, 16'h0066, 16'h0066);
    check_write_read(REG_TOL_FREQ, 16'h0019, 16'h0019);
    check_write_read(REG_HOLDOFF_LO, 16'ha5c3, 16'ha5c3);
    check_write_read(REG_HOLDOFF_HI, 16'hffff, 16'h001f);
    expect_reg(REG_HOLDOFF_LO, 16'ha5c3, "HOLDOFF_LO after a write to HOLDOFF_HI");
    check_write_read(REG_HOLDOFF_LO, 16'h2a88, 16'h2a88);
    check_write_read(REG_HOLDOFF_HI, 16'h0011, 16'h0011);
    check_write_read(REG_MEM_SELECT, 16'h0009, 16'h0009);
    check_write_read(REG_MEM_SELECT, 16'h0006, 16'h0006);
    check_write_read(REG_MEM_ADDR, 16'h00ab, 16'h00ab);
    check_write_read(REG_MEM_ADDR, 16'h0054, 16'h0054);
    memory_select = 6;
    for (int i = 0; i < 4; i++) begin
      check_write_read(8'(REG_MEM_DATA0 + i), 16'ha5c3 ^ 16'(i * 16'h1111), 16'ha5c3 ^ 16'(i * 16'h1111));
      check_write_read(8'(REG_MEM_DATA0 + i), 16'h5a3c ^ 16'(i * 16'h0101), 16'h5a3c ^ 16'(i * 16'h0101));
    end

    // read-only and unused addresses
    reg_write(REG_ID, 16'h0000);
    expect_reg(REG_ID, 16'h5254, "ID after a write");
    reg_write(REG_TRIG_COUNT, 16'h0005);
    expect_reg(REG_TRIG_COUNT, 16'h0000, "TRIG_COUNT after a write");
    reg_write(REG_LANE_LOSS_COUNT, 16'h0007);
    reg_write(REG_LEARN_COUNT, 16'h0003);
    expect_reg(REG_LEARN_COUNT, 16'h0000, "LEARN_COUNT after a write");
    reg_write(REG_TREND_NEXT, 16'h0011);
    expect_reg(REG_TREND_NEXT, 16'h0000, "TREND_NEXT after a write");
    reg_write(REG_LOG_NEXT, 16'h0012);
    expect_reg(REG_LOG_NEXT, 16'h0000, "LOG_NEXT after a write");
    reg_write(REG_OVERFLOW_COUNT, 16'h0013);
    expect_reg(REG_OVERFLOW_COUNT, 16'h0000, "OVERFLOW_COUNT after a write");
    reg_write(REG_HOLDOFF_COUNT, 16'h0014);
    expect_reg(REG_HOLDOFF_COUNT, 16'h0000, "HOLDOFF_COUNT after a write");
    reg_write(8'h23, 16'hbeef);
    reg_write(8'h14, 16'hbeef);
    reg_write(8'hff, 16'hbeef);
    expect_reg(8'h23, 16'h0000, "unused address");
    expect_reg(8'h14, 16'h0000, "unused address");
    expect_reg(8'h1f, 16'h0000, "unused address");
    expect_reg(8'h28, 16'h0000, "unused address");
    expect_reg(8'h80, 16'h0000, "unused address");
    expect_reg(8'hff, 16'h0000, "unused address");
    expect_reg(REG_MEM_DATA3, 16'h5a3c ^ 16'h0303, "MEM_DATA3 after a write to an unused address");
    expect_reg(REG_HOLDOFF_LO, 16'h2a88, "HOLDOFF_LO after writes to other addresses");
    expect_reg(REG_HOLDOFF_HI, 16'h0011, "HOLDOFF_HI after writes to other addresses");

    // every SRAM through MEM_CMD
    // Word 0 and the eight words one address bit away from it tell a stuck
    // address bit by the word that the other overwrites.
    addresses[0] = 0;
    addresses[1] = 8'h5a;
    addresses[2] = 8'hff;
    for (int i = 0; i < 8; i++) begin
      addresses[3 + i] = 1 << i;
    end
    extend_watchdog(400.0e6);
    for (int select = 0; select < 10; select++) begin
      foreach (addresses[i]) begin
        pattern = {16'(select), 16'(addresses[i]), 16'h9e37 ^ 16'(select * 16'h0707), 16'h79b9 ^ 16'(i * 16'h1234)};
        mem_write(select, addresses[i], pattern);
        expect_reg(REG_MEM_CMD, 16'h0000, "MEM_CMD after a write command");
      end
    end
    for (int select = 9; select >= 0; select--) begin
      foreach (addresses[i]) begin
        pattern = {16'(select), 16'(addresses[i]), 16'h9e37 ^ 16'(select * 16'h0707), 16'h79b9 ^ 16'(i * 16'h1234)};
        mem_read(select, addresses[i], entry);
        if (entry !== pattern) begin
          fail($sformatf("SRAM %0d word %h reads %h, written %h", select, addresses[i], entry, pattern));
        end
      end
    end
    expect_reg(REG_MEM_CMD, 16'h0000, "MEM_CMD after a read command");

    // arming, freeze and learning
    reg_write(REG_TEMPLATE_LEN, 16'h0003);
    expect_reg(REG_TEMPLATE_LEN, 16'h0003, "TEMPLATE_LEN write");
    reg_read(REG_STATUS, status);
    if (!status[3]) begin
      fail($sformatf("not armed after a TEMPLATE_LEN write (STATUS %h)", status));
    end
    reg_write(REG_CTRL, 16'h0002);
    expect_reg(REG_CTRL, 16'h0002, "CTRL freeze");
    reg_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %h not frozen", status));
    end
    reg_write(REG_CTRL, 16'h0001);
    reg_read(REG_STATUS, status);
    if (!status[2] || status[1] || status[3]) begin
      fail($sformatf("STATUS %h after learning started", status));
    end
    expect_reg(REG_TEMPLATE_LEN, 16'h0000, "TEMPLATE_LEN when learning starts");
    reg_write(REG_TEMPLATE_LEN, 16'h0005);
    expect_reg(REG_TEMPLATE_LEN, 16'h0000, "TEMPLATE_LEN written while learning");
    reg_write(REG_CTRL, 16'h0000);
    reg_read(REG_STATUS, status);
    if (status[2] || status[3]) begin
      fail($sformatf("STATUS %h after learning ended with no entries", status));
    end
    expect_reg(REG_TEMPLATE_LEN, 16'h0000, "TEMPLATE_LEN after an empty learning");
    reg_write(REG_TEMPLATE_LEN, 16'h0400);
    expect_reg(REG_TEMPLATE_LEN, 16'h0400, "TEMPLATE_LEN of 1,024");
    reg_write(REG_TEMPLATE_LEN, 16'h0000);

    // packets for other nodes
    words = '{16'h2103};
    expected = '{16'h2003};
    u_ring.send_through(words, expected);
    words = '{16'h1303, 16'h0077};
    expected = '{16'h1203, 16'h0077};
    u_ring.send_through(words, expected);
    words = '{16'h1f01, 16'h0003};
    expected = '{16'h1e01, 16'h0003};
    u_ring.send_through(words, expected);
    words = '{16'h8003, 16'hcafe};
    expected = '{16'h8003, 16'hcafe};
    u_ring.send_through(words, expected);
    words = '{16'h9000, 16'h0000};
    expected = '{16'h9000, 16'h0000};
    u_ring.send_through(words, expected);
    words = '{16'ha512, 16'h1111, 16'h2222};
    expected = '{16'ha512, 16'h1111, 16'h2222};
    u_ring.send_through(words, expected);
    words = '{16'hf0ff};
    expected = '{16'hf0ff};
    u_ring.send_through(words, expected);
    expect_reg(REG_THR_HIGH, 16'h0155, "THR_HIGH after writes addressed to other nodes");
    expect_reg(REG_CTRL, 16'h0000, "CTRL after writes addressed to other nodes");

    words = '{16'h3005, 16'h0001};
    expected = '{16'h3005, 16'h0001};
    u_ring.send_through(words, expected);

    // a write header without its data word is ignored
    words = '{16'h1003};
    expected.delete();
    u_ring.send_alone(words);
    expect_reg(REG_THR_HIGH, 16'h0155, "THR_HIGH after a write header with no data");

    // MEM_SELECT beyond the SRAMs, and MEM_CMD values that start nothing
    reg_write(REG_MEM_SELECT, 16'h000c);
    memory_select = 12;
    reg_write(REG_MEM_ADDR, 16'h0001);
    reg_write(REG_MEM_CMD, 16'h0001);
    for (int i = 0; i < 4; i++) begin
      expect_reg(8'(REG_MEM_DATA0 + i), 16'h0000, "MEM_DATA after a read of SRAM 12");
    end
    mem_write(3, 8'h44, 64'h0123_4567_89ab_cdef);
    reg_write(8'(REG_MEM_DATA0), 16'h1111);
    reg_write(REG_MEM_CMD, 16'h0003);
    reg_write(REG_MEM_CMD, 16'h0000);
    mem_read(3, 8'h44, entry);
    if (entry !== 64'h0123_4567_89ab_cdef) begin
      fail($sformatf("SRAM 3 word 44 reads %h after MEM_CMD values 3 and 0", entry));
    end

    // second request while the first is in progress
    u_ring.busy_request(REG_ID, REG_THR_LOW, first_answered, first_data, node_was_busy, second_answered, second_data);
    if (!first_answered || first_data !== 16'h5254) begin
      fail($sformatf("first of two close reads answered %0d with %h", first_answered, first_data));
    end
    if (!node_was_busy && (!second_answered || second_data !== 16'hff88)) begin
      fail("second read after a finished first read was not answered");
    end
    if (!node_was_busy) begin
      note("the node finished the first read within two idle cycles, so the drop was not exercised");
    end
    expect_reg(REG_ID, 16'h5254, "read after the dropped request");

    // a response placed among packets for other nodes
    // The later trials start the traffic up to five cycles late, so that the
    // answer becomes ready in each cycle of a packet and its gap, including
    // the cycle in which a header follows two idle words.
    for (int trial = 0; trial < 9; trial++) begin
      u_ring.request_in_traffic(trial % 3 == 1 ? REG_THR_LOW : REG_ID, 8 + 4 * (trial % 3), trial < 3 ? 0 : trial - 3,
                                first_answered, first_data);
      if (!first_answered || first_data !== (trial % 3 == 1 ? 16'hff88 : 16'h5254)) begin
        fail($sformatf("read among passing packets answered %0d with %h", first_answered, first_data));
      end
    end
  endtask

  // resets
  task automatic pulse_core_reset(input real length_ps);
    pulse_core_reset_sync(length_ps, 0);
  endtask

  // timebase_sync is high for exactly the given core edge after the pin rises
  // (2 is the last edge in reset, 3 the first after it; 0 gives no pulse).
  task automatic pulse_core_reset_sync(input real length_ps, input int sync_edge);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
    after_core_reset();
    if (sync_edge >= 2) begin
      repeat (sync_edge - 1) @(posedge core_clk);
      #(core_period_ps / 2.0);
      timebase_sync = 1'b1;
      @(posedge core_clk);
      #(core_period_ps / 2.0);
      timebase_sync = 1'b0;
    end
  endtask

  // The node takes nothing until the second ring edge after ring_rst_n rises
  // has released its reset, so a request sampled at that edge is lost and one
  // sampled at the next edge is the first that it takes.
  task automatic request_after_ring_reset(input int sample_edge, input bit taken);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.read_at_edge(u_ring.cycle + sample_edge, REG_ID, 80, responded, opcode, data);
    if (taken && (!responded || opcode != 4'h8 || data !== 16'h5254)) begin
      fail($sformatf("read sampled at ring edge %0d after the ring reset: response %0d, opcode %h, data %h",
                     sample_edge, responded, opcode, data));
    end
    if (!taken && responded) begin
      fail($sformatf("read sampled at ring edge %0d after the ring reset was taken (opcode %h, data %h)",
                     sample_edge, opcode, data));
    end
  endtask

  task automatic pulse_ring_reset(input real length_ps);
    ring_rst_n = 1'b0;
    #(length_ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_recovered(input string what);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b0, REG_ID, 16'h0, RING_TIMEOUT, responded, opcode, data);
    if (!responded || opcode != 4'h8 || data !== 16'h5254) begin
      fail($sformatf("%s: first transfer after the reset answered %0d, opcode %h, data %h", what, responded,
                     opcode, data));
    end
  endtask

  // A reset lands in the given ring cycle of a transfer, counted from its header.
  task automatic reset_in_transfer(input bit core_side, input bit write, input int offset, input real length_ps);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    logic [15:0] value;
    string       what;
    what = $sformatf("%s reset in cycle %0d of a %s", core_side ? "core" : "ring", offset, write ? "write" : "read");
    reg_write(REG_THR_HIGH, 16'h0055);
    fork
      u_ring.transfer(write, REG_THR_HIGH, 16'h0033, 300, responded, opcode, data);
      begin
        @(posedge ring_in_valid);
        repeat (offset) @(posedge ring_clk);
        #($urandom_range(500, 9500));
        if (core_side) begin
          pulse_core_reset(length_ps);
        end else begin
          pulse_ring_reset(length_ps);
        end
      end
    join
    if (responded && opcode == 4'h9) begin
      error_responses[core_side][write]++;
    end
    if (!responded) begin
      lost_responses[core_side][write]++;
    end
    if (responded) begin
      if (opcode == 4'h9) begin
        if (!core_side) begin
          fail({what, ": error response with no core reset"});
        end
        if (data !== 16'h0000) begin
          fail($sformatf("%s: error response carries %h", what, data));
        end
      end else if (opcode != 4'h8) begin
        fail($sformatf("%s: response opcode %h", what, opcode));
      end else if (write && data !== 16'h0000) begin
        fail($sformatf("%s: write response carries %h", what, data));
      end else if (!write && data !== 16'h0055 && !(core_side && data === 16'h0040)) begin
        fail($sformatf("%s: read returned %h as valid data", what, data));
      end
    end else if (core_side) begin
      fail({what, ": no response"});
    end
    wait (core_rst_n && ring_rst_n);
    @(posedge ring_clk);
    expect_recovered(what);
    reg_read(REG_THR_HIGH, value);
    if (core_side && value !== 16'h0040 && !(write && value === 16'h0033)) begin
      fail($sformatf("%s: THR_HIGH reads %h afterwards", what, value));
    end
    if (!core_side && !write && value !== 16'h0055) begin
      fail($sformatf("%s: THR_HIGH reads %h afterwards", what, value));
    end
    if (!core_side && write && value !== 16'h0033 && (responded || value !== 16'h0055)) begin
      fail($sformatf("%s: THR_HIGH reads %h afterwards", what, value));
    end
  endtask

  task automatic access_after_reset(input bit core_side, input string what);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b0, REG_ID, 16'h0, RING_TIMEOUT, responded, opcode, data);
    if (!responded) begin
      fail({what, ": access in the first ring cycle after the reset got no response"});
    end else if (opcode == 4'h9 && core_side && data === 16'h0000) begin
      note({what, ": first access answered with an error"});
    end else if (opcode != 4'h8 || data !== 16'h5254) begin
      fail($sformatf("%s: access in the first ring cycle after the reset answered opcode %h data %h", what, opcode, data));
    end
    expect_recovered(what);
  endtask

  task automatic run_resets();
    int          transfer_cycles;
    logic [15:0] value;
    logic [15:0] loss_before;
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    bring_up(case_name);
    extend_watchdog(3.0e9);
    trigger_mode = TRIGGERS_IGNORED;
    start_stream();

    // each reset alone in mid-traffic
    repeat (1500) @(posedge core_clk);
    #($urandom_range(0, 900));
    pulse_core_reset(CORE_RESET_MIN_PS);
    access_after_reset(1'b1, "core reset in traffic");
    check_reset_values("after a core reset in traffic", 1'b1);
    wait_aligned(30.0e6, "alignment after a core reset in traffic");

    configure_case();
    reg_read(REG_LANE_LOSS_COUNT, loss_before);
    fork
      u_ring.transfer(1'b0, REG_THR_HIGH, 16'h0, 300, responded, opcode, data);
      begin
        @(posedge ring_in_valid);
        repeat (2) @(posedge ring_clk);
        #3000;
        pulse_ring_reset(RING_RESET_MIN_PS);
      end
    join
    if (responded) begin
      fail($sformatf("transfer answered %h across a ring reset", opcode));
    end
    @(posedge ring_clk);
    access_after_reset(1'b0, "ring reset in traffic");
    expect_reg(REG_LANE_LOSS_COUNT, loss_before, "LANE_LOSS_COUNT across a ring reset");
    request_after_ring_reset(1, 1'b0);
    request_after_ring_reset(2, 1'b0);
    request_after_ring_reset(3, 1'b1);
    expect_recovered("requests at the end of a ring reset");
    reg_read(REG_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("a ring reset disturbed the lanes (STATUS %h)", value));
    end

    // a reset in each ring cycle of a read and of a write
    reg_read(REG_ID, value);
    transfer_cycles = int'(u_ring.response_cycle - u_ring.request_cycle) + 3;
    note($sformatf("a read takes %0d ring cycles from header to response", transfer_cycles - 3));
    for (int side = 0; side < 2; side++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= transfer_cycles; offset++) begin
          reset_in_transfer(side == 0, write == 1, offset, side == 0 ? CORE_RESET_MIN_PS : RING_RESET_MIN_PS);
        end
      end
    end

    for (int write = 0; write < 2; write++) begin
      if (error_responses[1][write] == 0) begin
        fail($sformatf("no core reset during a %s was answered with an error", write ? "write" : "read"));
      end
      if (lost_responses[0][write] == 0) begin
        fail($sformatf("no ring reset during a %s dropped its response", write ? "write" : "read"));
      end
    end
    note($sformatf("core resets in a transfer: %0d and %0d error responses (read, write); ring resets: %0d and %0d dropped",
                   error_responses[1][0], error_responses[1][1], lost_responses[0][0], lost_responses[0][1]));

    // minimum-length resets from a random state, alone and together
    configure_case();
    wait_aligned(30.0e6, "alignment before the random-start resets");
    for (int trial = 0; trial < 3; trial++) begin
      repeat ($urandom_range(200, 3000)) @(posedge core_clk);
      #($urandom_range(0, 9999));
      if (trial == 0) begin
        pulse_core_reset(CORE_RESET_MIN_PS);
      end else if (trial == 1) begin
        pulse_ring_reset(RING_RESET_MIN_PS);
      end else begin
        // timebase_sync in the last reset cycle must be ignored
        fork
          pulse_core_reset_sync(CORE_RESET_MIN_PS, 2);
          begin
            #($urandom_range(0, 20000));
            pulse_ring_reset(RING_RESET_MIN_PS);
          end
        join
      end
      @(posedge ring_clk);
      expect_recovered($sformatf("random-start reset %0d", trial));
      if (trial != 1) begin
        check_reset_values($sformatf("after random-start reset %0d", trial), 1'b1);
        wait_aligned(30.0e6, "alignment after a random-start reset");
        configure_case();
      end
    end

    // full function afterwards, from a fresh alignment
    retrain_lanes(0, 3, 1, 2);
    wait_aligned(30.0e6, "alignment before the final pass");
    release_records("after resets");
    trigger_mode = TRIGGERS_NONE;
    repeat (2000) @(posedge core_clk);
    play_case("after resets", 16, 8);

    // The pass above runs on the time base cleared by the last core reset.
    // This one runs on a timebase_sync in the first cycle after a core reset,
    // and its trigger must show the same depth.
    retrain_lanes(1, 0, 2, 3);
    repeat ($urandom_range(100, 1000)) @(posedge core_clk);
    #($urandom_range(0, 900));
    pulse_core_reset_sync(CORE_RESET_MIN_PS, 3);
    @(posedge ring_clk);
    expect_recovered("core reset with timebase_sync after it");
    wait_aligned(30.0e6, "alignment after the core reset with timebase_sync");
    configure_case();
    play_case("after timebase_sync", 0, 0);
  endtask

  // lane faults
  function automatic void set_drift(input int lane, input real target_ps, input real step_ps);
    case (lane)
      0: begin
        u_lane0.drift_target_ps = target_ps;
        u_lane0.drift_step_ps = step_ps;
      end
      1: begin
        u_lane1.drift_target_ps = target_ps;
        u_lane1.drift_step_ps = step_ps;
      end
      2: begin
        u_lane2.drift_target_ps = target_ps;
        u_lane2.drift_step_ps = step_ps;
      end
      default: begin
        u_lane3.drift_target_ps = target_ps;
        u_lane3.drift_step_ps = step_ps;
      end
    endcase
  endfunction

  function automatic int nibble(input logic [15:0] value, input int lane);
    return int'(value[4*lane +: 4]);
  endfunction

  // The stream ends 90 blocks after the first trigger's hop block, so no
  // later segment can close, and the fault lands before that hop: any
  // trigger in such a pass is false.
  task automatic fault_pass(input string what, input int lane, input int kind, input longint hop_block);
    logic [15:0] loss_before;
    logic [15:0] loss_after;
    longint      fault_block;
    int          words;
    reg_read(REG_LANE_LOSS_COUNT, loss_before);
    set_block_limit(int'(hop_block) + 90);
    words = int'((hop_block + 90) / 2) + 1;
    trigger_mode = TRIGGERS_NONE;
    extend_watchdog(real'(hop_block) * core_period_ps + 400.0e6);
    start_stream();
    if (kind == 2) begin
      fault_block = hop_block - 300;
    end else begin
      fault_block = hop_block - 1100;
    end
    wait_block_at_pins(fault_block < 0 ? 0 : fault_block);
    case (kind)
      0: set_drift(lane, -DRIFT_PAST_PS, 8.0);
      1: set_drift(lane, DRIFT_PAST_PS, 8.0);
      default: begin
        dropout(lane);
        #300000;
        set_lane_timing(lane, real'($urandom_range(0, 1700)), WANDER_INSIDE_PS, 3100.0);
        relock(lane);
      end
    endcase
    wait_stream_words(words);
    repeat (400) @(posedge core_clk);
    reg_read(REG_LANE_LOSS_COUNT, loss_after);
    if (loss_after == loss_before) begin
      fail($sformatf("%s: LANE_LOSS_COUNT stayed at %0d", what, loss_before));
    end
    if (kind != 2) begin
      dropout(lane);
      set_drift(lane, 0.0, 8.0);
      #100000;
      relock(lane);
    end
    set_block_limit(1 << 30);
    wait_aligned(30.0e6, {what, ": alignment after the relock"});
    note($sformatf("%s: LANE_LOSS_COUNT %0d to %0d, no trigger", what, loss_before, loss_after));
  endtask

  task automatic run_lanes();
    logic [15:0] loss;
    logic [15:0] loss_now;
    logic [15:0] status;
    logic [15:0] occupancy;
    int          occupancy_samples;
    int          occupancy_total [4];
    longint      hop_block;
    real         relock_ps;
    bring_up(case_name);
    if (trig_expected == 0) begin
      fail("the lanes run needs a case with a trigger");
      return;
    end
    hop_block = longint'(expect_trig[0][63:32]);

    // four words of skew with wander inside the tolerance: no loss
    retrain_lanes(0, 4, 2, 1);
    wait_aligned(30.0e6, "alignment at four words of skew");
    reg_read(REG_LANE_LOSS_COUNT, loss);
    extend_watchdog(real'(block_count) * core_period_ps + 400.0e6);
    begin_checked_pass();
    start_stream();
    while (!stream_done(case_words)) begin
      reg_read(REG_OCCUPANCY, occupancy);
      for (int n = 0; n < 4; n++) begin
        if (nibble(occupancy, n) > 8) begin
          fail($sformatf("OCCUPANCY %h: lane %0d above 8", occupancy, n));
        end
      end
      if (nibble(occupancy, 0) - nibble(occupancy, 1) < 2 || nibble(occupancy, 0) - nibble(occupancy, 1) > 6) begin
        fail($sformatf("OCCUPANCY %h does not show four words between lanes 0 and 1", occupancy));
      end
      reg_read(REG_STATUS, status);
      if ((status & 16'h00F1) != 16'h00F1) begin
        fail($sformatf("STATUS %h while the lanes wander inside the tolerance", status));
      end
    end
    end_checked_pass("four words of skew");
    expect_reg(REG_LANE_LOSS_COUNT, loss, "LANE_LOSS_COUNT with wander inside the tolerance");
    expect_reg(REG_TRIG_COUNT, 16'(triggers_since_reset), "TRIG_COUNT");
    pause_lanes();
    check_records_after_pass("four words of skew", 32, 16);
    release_records("four words of skew");

    // wander past the tolerance, early lane and late lane, and a dropout
    fault_pass("early lane past the tolerance", 0, 0, hop_block);
    fault_pass("late lane past the tolerance", 1, 1, hop_block);
    fault_pass("dropout and relock", 2, 2, hop_block);

    // a lane locked 1% fast stays out
    reg_read(REG_LANE_LOSS_COUNT, loss);
    u_lane3.fast = 1'b1;
    #3000000;
    reg_read(REG_LANE_LOSS_COUNT, loss_now);
    if (loss_now != loss + 1) begin
      fail($sformatf("1%% fast lane: LANE_LOSS_COUNT %0d to %0d, expected one loss", loss, loss_now));
    end
    // Outside the search and the lockstep read a lane holds no word. It drops
    // its head once a read shows it written, one word per cycle, while words
    // arrive every other cycle, so no lane shows more than two words. Each
    // word counts from the edge that shows it written until its drop, at
    // least one cycle later, so every lane also averages half a word or more.
    occupancy_samples = 0;
    for (int n = 0; n < 4; n++) begin
      occupancy_total[n] = 0;
    end
    for (real until_ps = $realtime + 10.0e6; $realtime < until_ps; ) begin
      reg_read(REG_OCCUPANCY, occupancy);
      occupancy_samples++;
      for (int n = 0; n < 4; n++) begin
        occupancy_total[n] += nibble(occupancy, n);
        if (nibble(occupancy, n) > 2) begin
          fail($sformatf("OCCUPANCY %h: lane %0d holds %0d words while no lane searches", occupancy, n,
                         nibble(occupancy, n)));
        end
      end
      reg_read(REG_STATUS, status);
      if (status[7] || status[0]) begin
        fail($sformatf("1%% fast lane readmitted (STATUS %h)", status));
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (2 * occupancy_total[n] < occupancy_samples) begin
        fail($sformatf("lane %0d averages %0.2f words over %0d OCCUPANCY reads while no lane searches, below one half",
                       n, real'(occupancy_total[n]) / real'(occupancy_samples), occupancy_samples));
      end
    end
    note($sformatf("OCCUPANCY while no lane searches: %0d reads, lane averages %0.2f %0.2f %0.2f %0.2f",
                   occupancy_samples, real'(occupancy_total[0]) / real'(occupancy_samples),
                   real'(occupancy_total[1]) / real'(occupancy_samples),
                   real'(occupancy_total[2]) / real'(occupancy_samples),
                   real'(occupancy_total[3]) / real'(occupancy_samples)));
    expect_reg(REG_LANE_LOSS_COUNT, loss + 16'd1, "LANE_LOSS_COUNT with a lane 1% fast");
    dropout(3);
    #100000;
    relock(3);
    wait_aligned(30.0e6, "alignment after the fast lane is retrained");

    // A requalified lane becomes usable at its own marker, so the search
    // starts after the earlier lanes' markers have passed.
    for (int trial = 0; trial < 3; trial++) begin
      int lane;
      lane = (trial == 0) ? 2 : ((trial == 1) ? 1 : 3);
      reg_read(REG_LANE_LOSS_COUNT, loss);
      while (u_lane0.last_word % 32 != 3 + trial) begin
        @(posedge core_clk);
      end
      dropout(lane);
      #20000;
      relock(lane);
      relock_ps = $realtime;
      wait_aligned(30.0e6, $sformatf("realignment after lane %0d relocked", lane));
      note($sformatf("realigned %0.2f us after lane %0d relocked", ($realtime - relock_ps) / 1.0e6, lane));
      if ($realtime - relock_ps > 6.0e6) begin
        fail($sformatf("realignment after lane %0d relocked took %0.2f us", lane, ($realtime - relock_ps) / 1.0e6));
      end
      #2000000;
      reg_read(REG_STATUS, status);
      if ((status & 16'h00F1) != 16'h00F1) begin
        fail($sformatf("STATUS %h after the realignment of lane %0d", status, lane));
      end
      expect_reg(REG_LANE_LOSS_COUNT, loss + 16'd1, $sformatf("LANE_LOSS_COUNT after lane %0d relocked", lane));
    end

    // A lane whose clock stops with lock high is lost by the stall watchdog,
    // which also acts while the stream is not aligned. Lane 0 is dropped
    // first, so no failed read can find the stopped lane instead.
    dropout(0);
    #20000;
    u_lane2.stop_clock();
    #200000;
    reg_read(REG_STATUS, status);
    if (status[6] || status[0]) begin
      fail($sformatf("STATUS %h with lane 0 dropped and lane 2 stopped with lock high", status));
    end
    dropout(2);
    #20000;
    relock(0);
    relock(2);
    wait_aligned(30.0e6, "alignment after lane 2 stopped with lock high");

    // clean pass after all faults
    // The fault passes left trend and log running and unfrozen. CTRL bits act
    // only on a change of state, so a write of 0 leaves both counts alone; a
    // freeze and a release then restart them.
    reg_read(REG_TREND_NEXT, status);
    if (status == 0) begin
      fail("no crossings were written during the fault passes");
    end
    reg_write(REG_CTRL, 16'h0000);
    expect_reg(REG_TREND_NEXT, status, "TREND_NEXT after CTRL.freeze written 0 while not frozen");
    reg_write(REG_CTRL, 16'h0002);
    reg_write(REG_CTRL, 16'h0000);
    expect_reg(REG_TREND_NEXT, 16'h0000, "TREND_NEXT after a freeze and a release");
    expect_reg(REG_LOG_NEXT, 16'h0000, "LOG_NEXT after a freeze and a release");
    retrain_lanes(0, 4, 2, 1);
    wait_aligned(30.0e6, "alignment before the last pass");
    release_records("after lane faults");
    play_case("after lane faults", 16, 8);
  endtask


  // holdoff
  // Trend and log are read from their newest entries back, because a release
  // in mid-stream may land anywhere in its window.
  task automatic check_records_newest(input string pass, input int limit);
    logic [15:0] next;
    logic [63:0] entry;
    logic [63:0] expected;
    logic [47:0] stamp_offset;
    int          count;
    int          newest;
    int          trend_count;
    stamp_offset = 48'({trigger_offset[31:8], 12'h000});
    reg_read(REG_TREND_NEXT, next);
    count = -1;
    for (int c = int'(scenario_counts[4]); c <= int'(scenario_counts[5]) && count < 0; c++) begin
      if ((c % 1024) == int'(next)) begin
        count = c;
      end
    end
    trend_count = count;
    if (count < 0) begin
      fail($sformatf("%s: TREND_NEXT %0d fits no count from %0d to %0d", pass, next, scenario_counts[4], scenario_counts[5]));
    end else begin
      newest = (count < limit) ? count : limit;
      for (int k = 1; k <= newest; k++) begin
        mem_read(4 + (count - k) % 4, ((count - k) >> 2) % 256, entry);
        expected = {expect_trend[trend_expected - k][63:16] + stamp_offset, expect_trend[trend_expected - k][15:0]};
        if (entry !== expected) begin
          fail($sformatf("%s: trend entry %0d reads %h, expected %h", pass, count - k, entry, expected));
        end
      end
    end
    reg_read(REG_LOG_NEXT, next);
    count = -1;
    for (int c = int'(scenario_counts[6]); c <= int'(scenario_counts[7]) && count < 0; c++) begin
      if ((c % 512) == int'(next)) begin
        count = c;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s: LOG_NEXT %0d fits no count from %0d to %0d", pass, next, scenario_counts[6], scenario_counts[7]));
    end else begin
      for (int k = 1; k <= count && k <= 512; k++) begin
        mem_read(8 + (count - k) % 2, ((count - k) >> 1) % 256, entry);
        if (entry !== expect_log[log_expected - k][63:0]) begin
          fail($sformatf("%s: log entry %0d reads %h, expected %h", pass, count - k, entry, expect_log[log_expected - k][63:0]));
        end
      end
      note($sformatf("%s: %0d crossings and %0d segments written, the newest %0d and %0d checked", pass, trend_count, count,
                     (trend_count < limit) ? trend_count : limit, (count < 512) ? count : 512));
    end
  endtask

  task automatic expect_holding(input bit expected, input string what);
    logic [15:0] status;
    reg_read(REG_STATUS, status);
    if (status[10] !== expected) begin
      fail($sformatf("%s: STATUS %h, holdoff running should read %0d", what, status, expected));
    end
  endtask

  // A ring write launched at the locked ring edge of the given core cycle.
  task automatic exact_write(input logic [7:0] address, input logic [15:0] value, input longint launch, input string what);
    if (launch < core_cycle + 40) begin
      fail($sformatf("%s: launch cycle %0d is too close to cycle %0d", what, launch, core_cycle));
      return;
    end
    ring_hold_cycle = launch;
    ring_first_rise = -1;
    ring_locked = 1'b1;
    wait (ring_lock_ready);
    reg_write(address, value);
    if (ring_first_rise != launch || u_ring.request_cycle != ring_first_rise_count) begin
      fail($sformatf("%s: the write left at ring cycle %0d, the edge of core cycle %0d is ring cycle %0d (wanted core cycle %0d)",
                     what, u_ring.request_cycle, ring_first_rise, ring_first_rise_count, launch));
    end
    ring_locked = 1'b0;
    ring_lock_ready = 1'b0;
    ring_hold_cycle = 0;
  endtask

  function automatic longint first_hop();
    return longint'(expect_trig[0][63:32]);
  endfunction

  // One replay of the holdoff case for the loaded scenario. A kind 1 write
  // is launched at the cycle of its fire time, taken from the first trigger
  // of the pass, plus the calibrated offset (or the given one).
  task automatic play_scenario(input string pass, input bit calibrating, input int offset, input longint ring_reset_block);
    logic [15:0] trig_before;
    logic [15:0] held_before;
    logic [15:0] value;
    logic [15:0] control;
    logic [15:0] status;
    int          limit;
    int          words;
    bit          middle_done;
    bit          ring_reset_done;
    longint      middle_block;
    longint      block;
    longint      launch;
    limit = int'(scenario_counts[0]);
    words = (limit + 1) / 2;
    middle_block = first_hop() + 530;
    reg_read(REG_TRIG_COUNT, trig_before);
    reg_read(REG_HOLDOFF_COUNT, held_before);
    set_block_limit(limit);
    extend_watchdog(real'(limit + 3000) * core_period_ps + 600.0e6);
    begin_checked_pass();
    start_stream();
    middle_done = calibrating;
    ring_reset_done = ring_reset_block < 0;
    for (int i = 0; i <= write_count; i++) begin
      block = (i < write_count) ? longint'(scenario_writes[i][55:24]) : longint'(limit);
      if (!middle_done && block > middle_block) begin
        wait_block_at_pins(middle_block);
        expect_holding(scenario_counts[8][0], {pass, " during the first holdoff"});
        middle_done = 1'b1;
      end
      if (!ring_reset_done && block > ring_reset_block) begin
        wait_block_at_pins(ring_reset_block);
        pulse_ring_reset(RING_RESET_MIN_PS);
        repeat (3) @(posedge ring_clk);
        expect_recovered({pass, ": ring reset during the holdoff"});
        expect_reg(REG_HOLDOFF_LO, setup_value(REG_HOLDOFF_LO), {pass, " HOLDOFF_LO after a ring reset"});
        expect_reg(REG_HOLDOFF_HI, setup_value(REG_HOLDOFF_HI), {pass, " HOLDOFF_HI after a ring reset"});
        expect_holding(1'b1, {pass, " after a ring reset"});
        ring_reset_done = 1'b1;
      end
      if (i == write_count) begin
        break;
      end
      if (scenario_writes[i][59:56] == 4'h0) begin
        wait_block_at_pins(block);
        reg_write(scenario_writes[i][23:16], scenario_writes[i][15:0]);
        if (block_at_pins_newest() > block + WRITE_LATE_BLOCKS - 40) begin
          fail($sformatf("%s: write %0d for block %0d done at block %0d, past its window", pass, i, block, block_at_pins_newest()));
        end
      end else begin
        while (triggers_seen < 1 && !stream_done(words)) begin
          @(posedge core_clk);
        end
        if (triggers_seen < 1 || (!calibrating && !exact_known)) begin
          fail($sformatf("%s: no trigger or no calibration to place write %0d on", pass, i));
        end else begin
          launch = trigger_cycle[0] + (block - first_hop()) + (calibrating ? offset : exact_offset);
          exact_write(scenario_writes[i][23:16], scenario_writes[i][15:0], launch, pass);
        end
      end
    end
    wait_stream_words(words);
    end_checked_pass(pass);
    expect_reg(REG_TRIG_COUNT, trig_before + 16'(scenario_counts[1]), {pass, " TRIG_COUNT"});
    expect_reg(REG_HOLDOFF_COUNT, held_before + 16'(scenario_counts[2]), {pass, " HOLDOFF_COUNT"});
    reg_read(REG_CTRL, control);
    reg_read(REG_STATUS, status);
    if (!calibrating && (control[1] !== scenario_counts[3][0] || status[1] !== scenario_counts[3][0])) begin
      fail($sformatf("%s: CTRL %h, STATUS %h, frozen should be %0d", pass, control, status, scenario_counts[3][0]));
    end
    if (!calibrating) begin
      wait_block_at_pins(longint'(limit) + 2030);
      expect_holding(scenario_counts[9][0], {pass, " after the stream"});
    end
    pause_lanes();
    if (!calibrating) begin
      check_records_newest(pass, 48);
    end
    set_block_limit(1 << 30);
  endtask

  function automatic logic [15:0] setup_value(input logic [7:0] address);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_list[i][23:16] == address) begin
        value = setup_list[i][15:0];
      end
    end
    return value;
  endfunction

  task automatic scenario_pass(input string name);
    load_scenario(name);
    release_records(name);
    configure_case();
    play_scenario(name, 1'b0, 0, -1);
  endtask

  // The release goes out at an offset from the second fire's trigger cycle;
  // frozen with the counts of the first trigger means it landed in the fire's
  // cycle, frozen with other counts before it, and running after it.
  task automatic calibrate_release();
    logic [15:0] control;
    logic [15:0] trend_next;
    logic [15:0] log_next;
    int          low;
    int          high;
    int          middle;
    int          probes;
    load_scenario("probe_issued_0");
    low = -240;
    high = 0;
    probes = 0;
    exact_known = 1'b0;
    while (low <= high && !exact_known) begin
      middle = (low + high) / 2;
      probes++;
      release_records("calibration");
      configure_case();
      play_scenario($sformatf("calibration at %0d", middle), 1'b1, middle, -1);
      reg_read(REG_CTRL, control);
      reg_read(REG_TREND_NEXT, trend_next);
      reg_read(REG_LOG_NEXT, log_next);
      if (!control[1]) begin
        high = middle - 1;
      end else if (int'(trend_next) == int'(scenario_counts[4]) % 1024 && int'(log_next) == int'(scenario_counts[6]) % 512) begin
        exact_offset = middle;
        exact_known = 1'b1;
      end else begin
        low = middle + 1;
      end
      note($sformatf("release launched %0d cycles from the fire's trigger: CTRL %h, TREND_NEXT %0d, LOG_NEXT %0d",
                     middle, control, trend_next, log_next));
    end
    if (!exact_known) begin
      fail("no launch offset puts the release in the cycle of the fire");
    end else begin
      note($sformatf("a release launched %0d cycles from a trigger's cycle lands in its fire's cycle (%0d probes)",
                     exact_offset, probes));
    end
  endtask

  task automatic run_holdoff();
    int   latency_zero;
    longint distance;
    longint hops;
    string names [$];
    bring_up(case_name);

    // holdoff 0: the stream as in release 1.0, and the fire distance
    expect_reg(REG_HOLDOFF_LO, 16'h0000, "HOLDOFF_LO");
    play_case("holdoff 0", 32, 16);
    latency_zero = latency_max;
    expect_reg(REG_HOLDOFF_COUNT, 16'h0000, "HOLDOFF_COUNT with a holdoff of 0");
    expect_holding(1'b0, "holdoff 0");
    for (int i = 1; i < triggers_seen; i++) begin
      distance = trigger_cycle[i] - trigger_cycle[i - 1];
      hops = longint'(expect_trig[i][63:32]) - longint'(expect_trig[i - 1][63:32]);
      if (distance != hops) begin
        fail($sformatf("triggers %0d and %0d are %0d core cycles apart, their hop blocks %0d", i - 1, i, distance, hops));
      end
    end
    if (triggers_seen > 1) begin
      note($sformatf("fire-to-fire distance D = %0d core cycles", trigger_cycle[1] - trigger_cycle[0]));
    end

    // boundaries, a release and writes during a holdoff
    names = '{"before", "at", "after", "release", "rewrite"};
    foreach (names[i]) begin
      scenario_pass(names[i]);
    end

    // a release in, before and after the cycle of an issued and a held-off fire
    calibrate_release();
    names = '{"probe_issued_m1", "probe_issued_0", "probe_issued_p1", "probe_held_m1", "probe_held_0", "probe_held_p1"};
    foreach (names[i]) begin
      scenario_pass(names[i]);
    end

    // a 1 ms holdoff across a ring reset, then a core reset during it
    load_scenario("long");
    release_records("long");
    configure_case();
    play_scenario("long, ring reset", 1'b0, 0, first_hop() + 300);
    retrain_lanes(0, 2, 1, 3);
    wait_aligned(30.0e6, "alignment after the long holdoff");
    expect_holding(1'b1, "before the core reset");
    pulse_core_reset(CORE_RESET_MIN_PS);
    @(posedge ring_clk);
    expect_recovered("core reset during a holdoff");
    check_reset_values("after a core reset during a holdoff", 1'b1);
    wait_aligned(30.0e6, "alignment after the core reset");
    configure_case();
    play_scenario("long, after a core reset", 1'b0, 0, -1);

    note($sformatf("worst trigger latency: %0d cycles with a holdoff of 0, %0d in the run", latency_zero, latency_worst));
    if (latency_zero < 0) begin
      fail("no trigger to measure the latency on");
    end
    $display("FIGURE trigger_latency_cycles %0d", latency_worst);
  endtask

  function automatic string default_case(input string name);
    case (name)
      "lanes": return "overlap";
      "resets": return "overlap";
      default: return name;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "learn": run_learn();
      "length_limit": run_length_limit();
      "readout": run_readout();
      "registers": run_registers();
      "resets": run_resets();
      "lanes": run_lanes();
      "holdoff": run_holdoff();
      "sweeps": run_sweeps();
      "hops", "tones", "overlap", "notemplate", "sequence", "limits", "windows", "hysteresis": run_case_check();
      "hysteresis_overlap": run_crossing_check();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // test selection
  initial begin
    real period_ns;
    bit  case_given;
    errors = 0;
    write_count = 0;
    port_word_before = '0;
    ring_locked = 1'b0;
    ring_lock_ready = 1'b0;
    ring_hold_cycle = 0;
    ring_last_rise = -1000;
    ring_first_rise = -1;
    ring_first_rise_count = 0;
    exact_offset = 0;
    exact_known = 1'b0;
    clocks_ready = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    timebase_sync = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    monitor_on = 1'b0;
    core_reset_before = 1'b0;
    reset_release_edges = 0;
    timebase_sync_seen = 1'b0;
    timebase_model = '0;
    timebase_known = 1'b0;
    trigger_depth = -1;
    for (int i = 0; i < EDGE_HISTORY; i++) begin
      timebase_history[i] = '0;
    end
    trigger_mode = TRIGGERS_NONE;
    triggers_seen = 0;
    triggers_since_reset = 0;
    offset_known = 1'b0;
    trigger_offset = '0;
    latency_max = -1;
    latency_worst = -1;
    first_trigger_cycle = 0;
    last_trigger_cycle = 0;
    first_trigger_block = 0;
    last_trigger_block = 0;
    rate_samples = 0.0;
    rate_cycles = 0.0;
    memory_select = 0;
    for (int side = 0; side < 2; side++) begin
      for (int write = 0; write < 2; write++) begin
        error_responses[side][write] = 0;
        lost_responses[side][write] = 0;
      end
    end
    memory_reads = 0;
    pause_at_read = -1;
    lanes_paused = 1'b0;
    block_count = 0;
    case_words = 0;
    setup_count = 0;
    template_count = 0;
    trig_expected = 0;
    trend_expected = 0;
    log_expected = 0;
    crossing_expected = 0;
    idle_sample = '0;
    skip_zero_entries = 1'b0;
    learn_in_setup = 1'b0;
    for (int i = 0; i < EDGE_HISTORY; i++) begin
      core_edge_ps[i] = 0.0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    case_given = $value$plusargs("case=%s", case_name);
    core_period_ps = 888.9;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = period_ns * 1000.0;
    end
    ring_period_ps = 10000.0;
    core_period_nominal_ps = core_period_ps;

    // Lane clocks are frequency-locked to half the core clock.
    for (int n = 0; n < 4; n++) begin
      set_lane_timing(n, real'($urandom_range(0, 1700)), WANDER_INSIDE_PS, 2500.0 + 700.0 * n);
    end
    u_lane0.period_ps = 2.0 * core_period_ps;
    u_lane1.period_ps = 2.0 * core_period_ps;
    u_lane2.period_ps = 2.0 * core_period_ps;
    u_lane3.period_ps = 2.0 * core_period_ps;
    u_lane0.wander_phase = 0.0;
    u_lane1.wander_phase = 1.7;
    u_lane2.wander_phase = 3.1;
    u_lane3.wander_phase = 4.6;
    for (int n = 0; n < 4; n++) begin
      u_lane0.origin_ps = 3000.0;
      u_lane1.origin_ps = 3000.0;
      u_lane2.origin_ps = 3000.0;
      u_lane3.origin_ps = 3000.0;
      relock(n);
    end
    clocks_ready = 1'b1;
    note($sformatf("test %s, core clock %0.1f ps", test_name, core_period_ps));

    // A run may name several tests, separated by commas, each from its own reset.
    begin
      string remaining;
      string name;
      int    comma;
      remaining = test_name;
      while (remaining.len() > 0) begin
        comma = 0;
        while (comma < remaining.len() && remaining.getc(comma) != ",") begin
          comma++;
        end
        name = remaining.substr(0, comma - 1);
        remaining = (comma < remaining.len()) ? remaining.substr(comma + 1, remaining.len() - 1) : "";
        if (!case_given) begin
          case_name = default_case(name);
        end
        run_test(name);
      end
    end
    finish_run();
  end

endmodule
