// Unit bench of the lane buffers and the aligner
`timescale 1ps/10fs
module lane_tb;
  import rupert_pkg::*;

  localparam real CORE_PS = 888.9;
  localparam real WORD_PS = 1777.8;
  localparam real FIRST_EDGE_PS = CORE_PS / 2.0;
  localparam real PRESENT_PS = 400.0;
  localparam real VALID_PS = 700.0;
  localparam real TOLERANCE_PS = 1450.0;
  localparam int LATENCY_LIMIT = 10;
  localparam int HISTORY = 4096;
  localparam longint FIRST_WORD = 64'd100000;

  // clocks, resets and pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_reset;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] rx_clk = 4'd0;
  logic [LANE_WORD_BITS-1:0] lane_data [4];
  logic [3:0] lane_marker = 4'd0;
  logic [3:0] lane_lock = 4'd0;
  logic timebase_sync = 1'b0;

  logic blk_valid;
  logic blk_first;
  logic [BLOCK_BITS-1:0] blk_data;
  logic [5:0] blk_frame_pos;
  logic [TIMEBASE_BITS-1:0] blk_time;
  logic aligned;
  logic [3:0] lane_usable;
  logic [15:0] loss_count;
  logic [15:0] occupancy;

  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  lane_align dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .lane0_data(lane_data[0]),
    .lane0_marker(lane_marker[0]),
    .lane0_lock(lane_lock[0]),
    .lane1_data(lane_data[1]),
    .lane1_marker(lane_marker[1]),
    .lane1_lock(lane_lock[1]),
    .lane2_data(lane_data[2]),
    .lane2_marker(lane_marker[2]),
    .lane2_lock(lane_lock[2]),
    .lane3_data(lane_data[3]),
    .lane3_marker(lane_marker[3]),
    .lane3_lock(lane_lock[3]),
    .timebase_sync(timebase_sync),
    .blk_valid(blk_valid),
    .blk_first(blk_first),
    .blk_data(blk_data),
    .blk_frame_pos(blk_frame_pos),
    .blk_time(blk_time),
    .aligned(aligned),
    .lane_usable(lane_usable),
    .loss_count(loss_count),
    .occupancy(occupancy)
  );

  always #(CORE_PS / 2.0) core_clk = !core_clk;

  // stream model: sample s of the ADC stream, lane n carries samples 4m + n
  function automatic logic [SAMPLE_BITS-1:0] sample_value(longint s);
    return SAMPLE_BITS'(s + 331 * (s >>> 10));
  endfunction

  function automatic logic [LANE_WORD_BITS-1:0] lane_word_value(int n, longint m);
    logic [LANE_WORD_BITS-1:0] word;
    for (int i = 0; i < 8; i++) begin
      word[SAMPLE_BITS*i +: SAMPLE_BITS] = sample_value(4 * (8 * m + i) + n);
    end
    return word;
  endfunction

  // lane clocks: edge k of lane n at lane_base + k * lane_period + lane_phase
  real lane_base [4];
  real lane_period [4];
  real lane_phase [4];
  int lane_skew [4];
  bit lane_stopped [4];
  longint lane_word [4];
  longint lane_edge [4];
  real write_time [4][HISTORY];
  real pins_time [4][HISTORY];
  longint write_word [4][HISTORY];

  task automatic lane_clock(int n);
    real edge_at;
    forever begin
      edge_at = lane_base[n] + real'(lane_edge[n]) * lane_period[n] + lane_phase[n];
      if (edge_at > $realtime)
        #(edge_at - $realtime);
      if (lane_stopped[n]) begin
        wait (!lane_stopped[n]);
      end else begin
        rx_clk[n] = 1'b1;
        write_time[n][lane_word[n] % HISTORY] = $realtime;
        write_word[n][lane_word[n] % HISTORY] = lane_word[n];
        lane_word[n] = lane_word[n] + 1;
        lane_edge[n] = lane_edge[n] + 1;
        #(PRESENT_PS);
        lane_data[n] = lane_word_value(n, lane_word[n]);
        lane_marker[n] = (lane_word[n] % 32) == 0;
        pins_time[n][lane_word[n] % HISTORY] = $realtime - PRESENT_PS + VALID_PS;
        #(lane_period[n] / 2.0 - PRESENT_PS);
        rx_clk[n] = 1'b0;
      end
    end
  endtask

  // Restart a lane's clock at time start_at, with the word index that the
  // stream has reached by then (its phase against the other lanes kept).
  task automatic lane_restart(int n, real start_at);
    longint edges;
    edges = longint'((start_at - lane_base[n] - lane_phase[n]) / lane_period[n]);
    lane_word[n] = lane_word[n] + (edges - lane_edge[n]);
    lane_edge[n] = edges;
  endtask

  // checks
  int errors = 0;
  int blocks = 0;
  int max_latency = 0;
  bit streaming = 1'b0;
  longint last_start = 0;
  logic [TIMEBASE_BITS-1:0] last_time;
  real time_sync_at = -1.0e9;
  real last_block_at = 0.0;

  task automatic fail(string what);
    errors = errors + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  function automatic longint edge_index(real at);
    return longint'($floor((at - FIRST_EDGE_PS) / CORE_PS + 0.5));
  endfunction

  always @(negedge core_clk) begin
    real edge_at;
    real this_read;
    real first_read;
    real last_pins;
    longint start;
    longint word;
    longint now_sample;
    int half;
    int latency;
    edge_at = $realtime - CORE_PS / 2.0;
    if (blk_valid) begin
      if (!streaming) begin
        if (!blk_first)
          fail("first block after alignment without blk_first");
        now_sample = 32 * lane_word[0];
        start = now_sample - ((now_sample - 16 * longint'(blk_frame_pos)) % 1024);
      end else begin
        start = last_start + 16;
        if (blk_first)
          fail("blk_first inside a stream");
        if (($realtime - time_sync_at > 3.0 * CORE_PS) && blk_time != last_time + 1)
          fail($sformatf("blk_time %0d after %0d", blk_time, last_time));
      end
      if (blk_frame_pos != 6'((start / 16) % 64))
        fail($sformatf("frame position %0d, expected %0d", blk_frame_pos, (start / 16) % 64));
      for (int k = 0; k < 16; k++) begin
        if (blk_data[SAMPLE_BITS*k +: SAMPLE_BITS] != sample_value(start + k))
          fail($sformatf("block at sample %0d: sample %0d is %0d, expected %0d", start, k, blk_data[SAMPLE_BITS*k +: SAMPLE_BITS], sample_value(start + k)));
      end

      // the entry was written half a cycle before the word's first read and
      // not overwritten until half a cycle after this half-word's read
      word = start / 32;
      half = int'((start / 16) % 2);
      this_read = edge_at - 2.0 * CORE_PS;
      first_read = this_read - real'(half) * CORE_PS;
      last_pins = 0.0;
      for (int n = 0; n < 4; n++) begin
        if (write_word[n][word % HISTORY] != word || write_time[n][word % HISTORY] >= first_read - CORE_PS / 2.0)
          fail($sformatf("lane %0d word %0d released without a clean write before its read", n, word));
        if (write_word[n][(word + 8) % HISTORY] == word + 8 && write_time[n][(word + 8) % HISTORY] <= this_read + CORE_PS / 2.0)
          fail($sformatf("lane %0d word %0d released although overwritten during its read", n, word));
        if (pins_time[n][word % HISTORY] > last_pins)
          last_pins = pins_time[n][word % HISTORY];
      end
      latency = int'(edge_index(edge_at) - edge_index(last_pins + CORE_PS / 2.0));
      if (latency > max_latency)
        max_latency = latency;

      blocks = blocks + 1;
      streaming = 1'b1;
      last_start = start;
      last_time = blk_time;
      last_block_at = $realtime;
    end else begin
      if (streaming && aligned)
        fail("block stream stopped while aligned");
      streaming = 1'b0;
    end
  end

  // helpers
  int seed = 1;
  string test_name = "skew0";

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_aligned(int limit);
    int waited;
    waited = 0;
    while (!(aligned && blk_valid) && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!(aligned && blk_valid))
      fail($sformatf("not aligned after %0d cycles (usable %b)", limit, lane_usable));
    @(negedge core_clk);
  endtask

  task automatic setup_lanes(int skew3, real spread_ps);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = WORD_PS;
      lane_phase[n] = 0.0;
      lane_stopped[n] = 1'b0;
      lane_edge[n] = 0;
      lane_data[n] = '0;
    end
    // lanes 1 and 2 sit between lane 0 and lane 3, which lags by skew3 words
    lane_skew[0] = 0;
    lane_skew[1] = skew3 / 3;
    lane_skew[2] = (2 * skew3) / 3;
    lane_skew[3] = skew3;
    lane_base[0] = 3000.0 + real'($urandom_range(0, 1777));
    lane_base[1] = lane_base[0] + real'(skew3) * WORD_PS / 3.0 - real'(lane_skew[1]) * WORD_PS;
    lane_base[2] = lane_base[0] + real'(2 * skew3) * WORD_PS / 3.0 - real'(lane_skew[2]) * WORD_PS;
    lane_base[3] = lane_base[0];
    for (int n = 0; n < 4; n++) begin
      lane_base[n] = lane_base[n] + spread_ps * (real'($urandom_range(0, 1000)) / 1000.0 - 0.5);
      lane_word[n] = FIRST_WORD - lane_skew[n];
    end
  endtask

  task automatic start_lanes();
    fork
      lane_clock(0);
      lane_clock(1);
      lane_clock(2);
      lane_clock(3);
    join_none
    lane_lock = 4'hF;
  endtask

  task automatic pulse_reset(int length);
    @(posedge core_clk);
    #(CORE_PS / 4.0);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(CORE_PS / 4.0);
    core_rst_n = 1'b1;
  endtask

  // A loss must follow the last released block at once, and the read that
  // failed must really have met a write inside its window.
  task automatic check_loss_at_bad_read(int n);
    longint word;
    real read_at;
    bit bad;
    bad = 1'b0;
    for (int ahead = 1; ahead <= 2; ahead++) begin
      word = (last_start + 16 * ahead) / 32;
      read_at = last_block_at - CORE_PS / 2.0 - 2.0 * CORE_PS + real'(ahead) * CORE_PS;
      if (write_word[n][word % HISTORY] != word || write_time[n][word % HISTORY] >= read_at - CORE_PS / 2.0)
        bad = 1'b1;
      if (write_word[n][(word + 8) % HISTORY] == word + 8 && write_time[n][(word + 8) % HISTORY] <= read_at + CORE_PS / 2.0)
        bad = 1'b1;
    end
    if (!bad)
      fail($sformatf("lane %0d lost without a write inside the window of the next two reads", n));
  endtask

  // tests
  task automatic test_align(int skew3);
    setup_lanes(skew3, 400.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    wait_aligned(5000);
    cycles(3000);
    if (loss_count != 0)
      fail($sformatf("loss count %0d in steady state", loss_count));
  endtask

  task automatic test_wander();
    real amplitude;
    real period;
    real direction [4];
    real began;
    setup_lanes(4, 0.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    wait_aligned(5000);
    amplitude = 1400.0;
    period = 6000.0 * CORE_PS;
    direction[0] = -1.0;
    direction[1] = 1.0;
    direction[2] = -1.0;
    direction[3] = 1.0;
    if (seed % 2 == 0) begin
      for (int n = 0; n < 4; n++) begin
        direction[n] = -direction[n];
      end
    end
    began = $realtime;
    while ($realtime - began < period) begin
      #(WORD_PS);
      for (int n = 0; n < 4; n++) begin
        lane_phase[n] = direction[n] * amplitude * $sin(6.283185307 * ($realtime - began) / period);
      end
    end
    cycles(100);
    if (loss_count != 0 || !aligned)
      fail($sformatf("wander of %0.0f ps caused a loss", amplitude));
  endtask

  task automatic test_race(bit early);
    real shift_ps;
    int lane;
    lane = early ? 0 : 3;
    setup_lanes(4, 0.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    for (int round = 0; round < 2; round++) begin
      wait_aligned(6000);
      shift_ps = 0.0;
      while (aligned && shift_ps < 4000.0) begin
        #(WORD_PS);
        shift_ps = shift_ps + 1.5;
        lane_phase[lane] = lane_phase[lane] + (early ? -1.5 : 1.5);
      end
      if (aligned)
        fail("no loss after 4 ns of wander");
      if (shift_ps < TOLERANCE_PS)
        fail($sformatf("loss at %0.0f ps of wander, inside the tolerance", shift_ps));
      $display("round %0d: lane %0d lost after %0.0f ps of %0s wander", round, lane, shift_ps, early ? "early" : "late");
      check_loss_at_bad_read(lane);
      cycles(4);
      if (loss_count != 16'(round + 1))
        fail($sformatf("loss count %0d after %0d losses", loss_count, round + 1));
      if (lane_usable[lane])
        fail("lost lane still usable");
      // the lane comes back at a new phase, no more than four words apart
      lane_phase[lane] = lane_phase[lane] + (early ? 1.0 : -1.0) * (shift_ps - 300.0 * real'(round));
    end
    wait_aligned(6000);
    cycles(500);
  endtask

  task automatic test_retry();
    real released;
    real usable_at;
    real target;
    real release_at;
    longint usable_cycles;
    longint word_at;
    setup_lanes(4, 0.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    released = $realtime;
    wait (lane_usable == 4'hF);
    usable_at = $realtime;
    usable_cycles = longint'((usable_at - released) / CORE_PS + 0.5);
    wait_aligned(2000);
    cycles(200);

    // Release the next reset so that the lanes become usable three words after
    // lane 0's marker: the markers of lanes 0 and 1 pass before the search.
    word_at = lane_word[0] + usable_cycles / 2 + 64;
    word_at = word_at - (word_at % 32) + 32 + 3;
    target = lane_base[0] + real'(word_at - (FIRST_WORD - lane_skew[0])) * WORD_PS + WORD_PS / 2.0;
    release_at = target - (usable_at - released);
    @(posedge core_clk);
    #(CORE_PS / 4.0);
    core_rst_n = 1'b0;
    #(release_at - $realtime);
    core_rst_n = 1'b1;
    wait (lane_usable == 4'hF);
    $display("usable at lane 0 word %0d of its frame", (lane_word[0] - 1) % 32);
    usable_at = $realtime;
    while (!aligned && ($realtime - usable_at < 100.0 * WORD_PS)) begin
      @(posedge core_clk);
      if (lane_usable != 4'hF)
        fail("a lane was declared lost during the search");
      // a held marker is dropped before its lane's buffer fills
      for (int n = 0; n < 4; n++) begin
        if (occupancy[4*n +: 4] >= 4'd8)
          fail($sformatf("lane %0d buffer filled during the search", n));
      end
    end
    if (!aligned)
      fail("no alignment within 100 words of the lanes becoming usable");
    else
      $display("aligned %0.1f words after the lanes became usable", ($realtime - usable_at) / WORD_PS);
    if (($realtime - usable_at) < 28.0 * WORD_PS || ($realtime - usable_at) > 45.0 * WORD_PS)
      fail("alignment not on the markers of the next frame");
    if (loss_count != 0)
      fail("search timeout counted as a loss");
    wait_aligned(100);
    cycles(300);
  endtask

  task automatic test_dropout();
    real lock_rise;
    real usable_rise;
    setup_lanes(4, 200.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    wait_aligned(5000);
    cycles(300);

    // lane 2 drops lock and its clock stops
    #(300.0);
    lane_lock[2] = 1'b0;
    #(3.0 * WORD_PS);
    lane_stopped[2] = 1'b1;
    cycles(10);
    if (aligned || loss_count != 1)
      fail("lock drop not seen as a loss");
    cycles(400);

    // the clock comes back at a new phase, lock follows
    lane_phase[2] = lane_phase[2] + 650.0;
    lane_restart(2, $realtime + 100.0);
    lane_stopped[2] = 1'b0;
    #(100.0 * WORD_PS);
    lane_lock[2] = 1'b1;
    lock_rise = $realtime;
    wait (lane_usable[2]);
    usable_rise = $realtime;
    $display("lane 2 usable %0.0f words after its lock returned", (usable_rise - lock_rise) / WORD_PS);
    if (usable_rise - lock_rise < 1024.0 * WORD_PS)
      fail("lane used again before 1,024 of its cycles with lock high");
    wait_aligned(2000);
    cycles(500);
    if (loss_count != 1)
      fail($sformatf("loss count %0d after one dropout", loss_count));
  endtask

  task automatic test_fast();
    setup_lanes(0, 300.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    wait_aligned(5000);
    cycles(200);

    // lane 1 runs 1% fast with its lock high
    lane_restart(1, $realtime);
    lane_base[1] = $realtime + 100.0;
    lane_edge[1] = 0;
    lane_period[1] = WORD_PS * 0.99;
    while (aligned && ($realtime - lane_base[1] < 1000.0 * WORD_PS)) begin
      @(posedge core_clk);
    end
    $display("fast lane lost %0.0f words after its clock changed", ($realtime - lane_base[1]) / WORD_PS);
    if (aligned || loss_count != 1)
      fail($sformatf("fast lane not lost (aligned %b, loss count %0d, usable %b)", aligned, loss_count, lane_usable));
    cycles(8000);
    if (lane_usable[1])
      fail("fast lane with lock high used again");
    if (aligned || blocks == 0)
      fail("stream realigned with a fast lane");
    if (loss_count != 1)
      fail($sformatf("loss count %0d with one fast lane", loss_count));
  endtask

  task automatic test_reset();
    int pulse_cycle;
    setup_lanes(4, 200.0);
    start_lanes();
    cycles(8);
    pulse_reset(6);
    wait_aligned(5000);
    cycles(100 + int'($urandom_range(0, 63)));

    // core reset of the minimum length in mid-traffic
    pulse_reset(6);
    if (aligned || blk_valid || lane_usable != 4'd0 || loss_count != 0)
      fail("core reset did not clear the aligner");

    // time base sync in the first cycle after the reset ends
    wait (!core_reset);
    @(negedge core_clk);
    timebase_sync = 1'b1;
    @(negedge core_clk);
    timebase_sync = 1'b0;
    @(negedge core_clk);
    if (blk_time != 0)
      fail($sformatf("time base %0d after sync, expected 0", blk_time));
    @(negedge core_clk);
    if (blk_time != 1)
      fail($sformatf("time base %0d one cycle after sync", blk_time));
    wait_aligned(5000);
    cycles(300);

    // time base sync in steady state
    @(negedge core_clk);
    timebase_sync = 1'b1;
    time_sync_at = $realtime;
    @(negedge core_clk);
    timebase_sync = 1'b0;
    @(negedge core_clk);
    if (blk_time != 0 || !blk_valid)
      fail("time base not cleared in steady state");
    cycles(200);
    if (loss_count != 0)
      fail("loss after a core reset");
  endtask

  // watchdog and run
  initial begin
    #(2.0e9);
    fail("watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lane bench: %0s, seed %0d", test_name, seed);
    case (test_name)
      "skew0": test_align(0);
      "skew4": test_align(4);
      "wander": test_wander();
      "overflow": test_race(1'b1);
      "underflow": test_race(1'b0);
      "retry": test_retry();
      "dropout": test_dropout();
      "fast": test_fast();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    if (blocks == 0)
      fail("no block released");
    $display("blocks %0d, loss count %0d, occupancy %h, worst latency %0d cycles", blocks, loss_count, occupancy, max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over %0d", max_latency, LATENCY_LIMIT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
