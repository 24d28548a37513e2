// Lane simulation of rupert_trg with wander, skew and one dropout and relock
module lanesim_tb;
  timeunit 1ps;
  timeprecision 10fs;

  import lanesim_pkg::*;

  localparam int HISTORY = 4096;
  localparam real FIRST_EDGE_PS = CORE_PS / 2.0;
  localparam real VALID_PS = 700.0;
  localparam real TOLERANCE_PS = 1500.0;
  localparam int SKEW_LIMIT_WORDS = 4;
  localparam int LATENCY_LIMIT = 10;
  localparam int BUFFER_WORDS = 8;
  localparam int QUALIFY_WORDS = 1024;
  localparam int RING_TIMEOUT = 600;
  localparam int DROP_LANE = 2;
  localparam int LOG_READS = 6;
  localparam real CORE_RESET_PS = 40000.0;
  localparam real RING_RESET_PS = 20000.0;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TOL_DURATION = 8'h07;
  localparam logic [7:0] REG_TOL_FREQ = 8'h08;
  localparam logic [7:0] REG_TEMPLATE_LEN = 8'h09;
  localparam logic [7:0] REG_LOG_NEXT = 8'h0C;
  localparam logic [7:0] REG_TRIG_COUNT = 8'h0D;
  localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h0E;
  localparam logic [7:0] REG_LANE_LOSS_COUNT = 8'h0F;
  localparam logic [7:0] REG_OCCUPANCY = 8'h10;
  localparam logic [7:0] REG_MEM_SELECT = 8'h20;
  localparam logic [7:0] REG_MEM_ADDR = 8'h21;
  localparam logic [7:0] REG_MEM_CMD = 8'h22;
  localparam logic [7:0] REG_MEM_DATA0 = 8'h24;

  // Template: tone C followed by tone B. The stream runs A, B, C, A, ...,
  // so each entry matches segments of the stream but the pair never occurs.
  // With +first_entry_tone=0 the template is A then B, which does occur.
  localparam int TOL_FREQ = 200;
  localparam int TOL_DURATION = 256;
  localparam logic [27:0] ENTRY_DURATION = 28'(HOP_SAMPLES * 16);

  // clocks, resets and pins
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        power_on;
  wire         core_rst_pin_n;
  wire         ring_rst_pin_n;
  logic        timebase_sync;
  logic        rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic [79:0] lane0_data, lane1_data, lane2_data, lane3_data;
  logic        lane0_marker, lane1_marker, lane2_marker, lane3_marker;
  logic        lane0_lock, lane1_lock, lane2_lock, lane3_lock;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        trig_valid;
  logic [31:0] trig_word;

  lane_source #(.LANE(0)) u_lane0 (.rx_clk(rx_clk0), .data(lane0_data), .marker(lane0_marker), .lock(lane0_lock));
  lane_source #(.LANE(1)) u_lane1 (.rx_clk(rx_clk1), .data(lane1_data), .marker(lane1_marker), .lock(lane1_lock));
  lane_source #(.LANE(2)) u_lane2 (.rx_clk(rx_clk2), .data(lane2_data), .marker(lane2_marker), .lock(lane2_lock));
  lane_source #(.LANE(3)) u_lane3 (.rx_clk(rx_clk3), .data(lane3_data), .marker(lane3_marker), .lock(lane3_lock));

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
    .core_rst_n    (core_rst_pin_n),
    .timebase_sync (timebase_sync),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_pin_n),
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

  // Outputs of u_lane_align, from the RTL hierarchy or, on a gate-level
  // netlist, from the registers behind them (probes generated from the netlist).
`ifdef LANESIM_NETLIST
  `include "lanesim_probes.svh"
`else
  wire         probe_blk_valid = dut.u_lane_align.blk_valid;
  wire         probe_blk_first = dut.u_lane_align.blk_first;
  wire [159:0] probe_blk_data = dut.u_lane_align.blk_data;
  wire [5:0]   probe_blk_frame_pos = dut.u_lane_align.blk_frame_pos;
  wire [39:0]  probe_blk_time = dut.u_lane_align.blk_time;
  wire         probe_aligned = dut.u_lane_align.aligned;
  wire [3:0]   probe_lane_usable = dut.u_lane_align.lane_usable;
  wire [15:0]  probe_loss_count = dut.u_lane_align.loss_count;
  wire [15:0]  probe_occupancy = dut.u_lane_align.occupancy;
`endif

  // run settings
  longint      run_cycles;
  longint      drop_cycle;
  real         drop_ps;
  real         wander_ps;
  int          late_skew_words;
  int          first_entry_tone;
  real         lane_delay_ps [4];
  real         relock_delay_ps;
  string       csv_path;
  int          csv;

  // state of the checks
  int          errors;
  longint      cycle;
  bit          monitor_on;
  bit          have_previous;
  logic [39:0] previous_time;
  bit          previous_valid;
  bit          aligned_history [3];
  bit          searching_before;
  longint      aligned_since;
  longint      stream_sample;
  longint      blocks;
  longint      blocks_in_stream;
  int          alignments;
  longint      alignment_cycle [8];
  longint      stream_blocks [8];
  int          latency_min;
  int          latency_max;
  int          occupancy_min [4];
  int          occupancy_max [4];
  int          search_occupancy_max [4];
  longint      search_cycles;
  int          trigger_rises;
  int          loss_events;
  longint      loss_cycle;
  logic [15:0] loss_previous;
  real         reference_offset [4];
  real         excursion_low [4];
  real         excursion_high [4];
  bit          excursion_reported [4];
  real         skew_worst_ps;
  logic [3:0]  usable_previous;
  bit          qualified_once;
  longint      drop_at_cycle;
  longint      relock_cycle;
  real         relock_lock_ps;
  real         usable_again_ps;
  longint      usable_again_cycle;

  // ring results
  bit          template_armed;
  int          log_next;
  int          log_checked;
  int          log_matched;
  int          log_fired;
  logic [15:0] trig_count_read;
  logic [15:0] loss_count_read;
  logic [15:0] overflow_count_read;
  logic [15:0] occupancy_read;
  bit          ring_done;

  // The per-cycle checks print their first 20 failures; the end-of-run
  // checks always print.
  bit          final_checks;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20 || final_checks) begin
      $display("LANESIM FAIL %s (cycle %0d)", what, cycle);
    end
  endfunction

  // lane access by number
  function automatic real lane_offset(input int lane);
    case (lane)
      0: return u_lane0.offset_now();
      1: return u_lane1.offset_now();
      2: return u_lane2.offset_now();
      default: return u_lane3.offset_now();
    endcase
  endfunction

  function automatic real lane_static(input int lane);
    case (lane)
      0: return u_lane0.delay_ps;
      1: return u_lane1.delay_ps;
      2: return u_lane2.delay_ps;
      default: return u_lane3.delay_ps;
    endcase
  endfunction

  function automatic longint lane_last_word(input int lane);
    case (lane)
      0: return u_lane0.last_word;
      1: return u_lane1.last_word;
      2: return u_lane2.last_word;
      default: return u_lane3.last_word;
    endcase
  endfunction

  // edge after which the lane drove word w, or -1 if it never did
  function automatic real lane_word_edge(input int lane, input longint word);
    int index;
    index = int'(word % HISTORY);
    case (lane)
      0: return (u_lane0.word_tag[index] == word) ? u_lane0.word_edge_ps[index] : -1.0;
      1: return (u_lane1.word_tag[index] == word) ? u_lane1.word_edge_ps[index] : -1.0;
      2: return (u_lane2.word_tag[index] == word) ? u_lane2.word_edge_ps[index] : -1.0;
      default: return (u_lane3.word_tag[index] == word) ? u_lane3.word_edge_ps[index] : -1.0;
    endcase
  endfunction

  // Latency in core cycles from the first core edge after the word's last
  // lane is valid at the pins to the edge that loaded the block register.
  function automatic int block_latency(input longint word, input longint load_edge);
    real    valid_ps;
    real    edge_ps;
    longint first_edge;
    valid_ps = 0.0;
    for (int n = 0; n < 4; n++) begin
      edge_ps = lane_word_edge(n, word);
      if (edge_ps < 0.0) begin
        fail($sformatf("block holds word %0d, which lane %0d never drove", word, n));
        return 0;
      end
      if (edge_ps + VALID_PS > valid_ps) begin
        valid_ps = edge_ps + VALID_PS;
      end
    end
    first_edge = longint'($floor((valid_ps - FIRST_EDGE_PS) / CORE_PS)) + 1;
    return int'(load_edge - first_edge);
  endfunction

  // clocks and resets
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PS / 2.0) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(1234.0);
    forever #(5000.0) ring_clk = !ring_clk;
  end

  // The reset pins are high for the first picosecond. A gate-level model
  // clears its flops only on the falling edge of the pin, and a reset that is
  // low from time 0 never gives one.
  assign core_rst_pin_n = core_rst_n || power_on;
  assign ring_rst_pin_n = ring_rst_n || power_on;

  initial begin
    power_on = 1'b1;
    #(1.0);
    power_on = 1'b0;
  end

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    timebase_sync = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(RING_RESET_PS);
    ring_rst_n = 1'b1;
    #(CORE_RESET_PS - RING_RESET_PS);
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // run settings and lanes
  initial begin
    errors = 0;
    final_checks = 1'b0;
    cycle = -1;
    monitor_on = 1'b0;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 40000;
    end
    if (!$value$plusargs("drop_cycle=%d", drop_cycle)) begin
      drop_cycle = 14000;
    end
    if (!$value$plusargs("wander_ps=%f", wander_ps)) begin
      wander_ps = 720.0;
    end
    if (!$value$plusargs("late_skew_words=%d", late_skew_words)) begin
      late_skew_words = SKEW_LIMIT_WORDS;
    end
    if (!$value$plusargs("first_entry_tone=%d", first_entry_tone)) begin
      first_entry_tone = 2;
    end
    if (!$value$plusargs("csv=%s", csv_path)) begin
      csv_path = "";
    end
    drop_ps = 700000.0;

    // Static delays: lane 0 is the earliest, lane 3 the latest, exactly
    // late_skew_words later; lanes 1 and 2 have their own phases in between.
    lane_delay_ps[0] = 300.0;
    lane_delay_ps[1] = 2.0 * WORD_PS + 1250.0;
    lane_delay_ps[2] = WORD_PS + 600.0;
    lane_delay_ps[3] = real'(late_skew_words) * WORD_PS + 300.0;
    relock_delay_ps = WORD_PS + 1500.0;

    // Wander: amplitude wander_ps, so up to twice that after an alignment.
    // The phases put lane 0 late and lane 3 early near the first alignment.
    u_lane0.wander_amplitude_ps = wander_ps;
    u_lane1.wander_amplitude_ps = wander_ps;
    u_lane2.wander_amplitude_ps = wander_ps;
    u_lane3.wander_amplitude_ps = wander_ps;
    u_lane0.wander_period_ps = 9100.0 * CORE_PS;
    u_lane1.wander_period_ps = 7300.0 * CORE_PS;
    u_lane2.wander_period_ps = 8200.0 * CORE_PS;
    u_lane3.wander_period_ps = 10400.0 * CORE_PS;
    u_lane0.wander_phase = 0.2;
    u_lane1.wander_phase = 1.1;
    u_lane2.wander_phase = 2.5;
    u_lane3.wander_phase = 3.6;

    csv = 0;
    if (csv_path != "") begin
      csv = $fopen(csv_path, "w");
      if (csv == 0) begin
        fail($sformatf("cannot open %s", csv_path));
      end else begin
        $fdisplay(csv, "cycle,aligned,valid,usable,loss,occ0,occ1,occ2,occ3,exc0,exc1,exc2,exc3");
      end
    end

    #(1.0);
    u_lane0.start(lane_delay_ps[0], 0);
    u_lane1.start(lane_delay_ps[1], 0);
    u_lane2.start(lane_delay_ps[2], 0);
    u_lane3.start(lane_delay_ps[3], 0);
    check_static_skew();
  end

  function automatic void check_static_skew();
    real low;
    real high;
    low = lane_static(0);
    high = low;
    for (int n = 1; n < 4; n++) begin
      if (lane_static(n) < low) begin
        low = lane_static(n);
      end
      if (lane_static(n) > high) begin
        high = lane_static(n);
      end
    end
    if (high - low > skew_worst_ps) begin
      skew_worst_ps = high - low;
    end
    if (high - low > real'(SKEW_LIMIT_WORDS) * WORD_PS + 0.5) begin
      fail($sformatf("stimulus: lane skew %0.2f words, beyond the specification's %0d", (high - low) / WORD_PS, SKEW_LIMIT_WORDS));
    end
  endfunction

  // dropout and relock of one lane
  initial begin
    drop_at_cycle = -1;
    relock_cycle = -1;
    relock_lock_ps = -1.0;
    wait (cycle == drop_cycle);
    #(1.0);
    drop_at_cycle = cycle;
    u_lane2.stop();
    #(drop_ps);
    u_lane2.start(relock_delay_ps, 16);
    check_static_skew();
    wait (lane2_lock);
    relock_lock_ps = $realtime;
    relock_cycle = cycle;
  end

  // per-cycle checks on the aligned block output and the lane status
  initial begin
    have_previous = 1'b0;
    previous_valid = 1'b0;
    for (int i = 0; i < 3; i++) begin
      aligned_history[i] = 1'b0;
    end
    searching_before = 1'b0;
    aligned_since = -1;
    stream_sample = 0;
    blocks = 0;
    blocks_in_stream = 0;
    alignments = 0;
    latency_min = 1000;
    latency_max = -1000;
    for (int n = 0; n < 4; n++) begin
      occupancy_min[n] = 99;
      occupancy_max[n] = -1;
      search_occupancy_max[n] = -1;
      excursion_low[n] = 0.0;
      excursion_high[n] = 0.0;
      excursion_reported[n] = 1'b0;
      reference_offset[n] = 0.0;
    end
    search_cycles = 0;
    trigger_rises = 0;
    loss_events = 0;
    loss_cycle = -1;
    loss_previous = '0;
    skew_worst_ps = 0.0;
    usable_previous = '0;
    qualified_once = 1'b0;
    usable_again_ps = -1.0;
    usable_again_cycle = -1;
    wait (core_rst_n);
    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;
  end

  always @(negedge core_clk) begin
    if (monitor_on) begin
      check_cycle();
    end
  end

  task automatic check_cycle();
    logic         valid;
    logic         first;
    logic [159:0] block;
    logic [5:0]   position;
    logic [39:0]  time_base;
    logic         aligned;
    logic [3:0]   usable;
    logic [15:0]  loss;
    logic [15:0]  occupancy;
    bit           searching;
    int           lane_occupancy;
    int           latency;
    longint       word;
    longint       newest;
    real          excursion [4];
    string        line;

    valid = probe_blk_valid;
    first = probe_blk_first;
    block = probe_blk_data;
    position = probe_blk_frame_pos;
    time_base = probe_blk_time;
    aligned = probe_aligned;
    usable = probe_lane_usable;
    loss = probe_loss_count;
    occupancy = probe_occupancy;

    // time base and trigger
    if (have_previous && time_base != previous_time + 40'd1) begin
      fail($sformatf("blk_time %0d after %0d", time_base, previous_time));
    end
    if (trig_valid) begin
      trigger_rises++;
      fail($sformatf("trig_valid high, trig_word %h", trig_word));
    end

    // alignment and the phase reference for the wander
    if (aligned && !aligned_history[0]) begin
      aligned_since = cycle;
      if (alignments < 8) begin
        alignment_cycle[alignments] = cycle;
      end
      for (int n = 0; n < 4; n++) begin
        reference_offset[n] = lane_offset(n);
      end
    end
    for (int n = 0; n < 4; n++) begin
      excursion[n] = lane_offset(n) - reference_offset[n];
      if (aligned) begin
        if (excursion[n] < excursion_low[n]) begin
          excursion_low[n] = excursion[n];
        end
        if (excursion[n] > excursion_high[n]) begin
          excursion_high[n] = excursion[n];
        end
        if ((excursion[n] > TOLERANCE_PS || excursion[n] < -TOLERANCE_PS) && !excursion_reported[n]) begin
          excursion_reported[n] = 1'b1;
          fail($sformatf("stimulus: lane %0d wandered %0.0f ps since alignment, beyond the %0.0f ps tolerance", n, excursion[n], TOLERANCE_PS));
        end
      end
    end

    // blocks
    if (valid) begin
      if (!previous_valid) begin
        if (!first) begin
          fail("block after a gap without blk_first");
        end
        if (position != 6'd0) begin
          fail($sformatf("first block at frame position %0d, expected 0", position));
        end
        if (aligned_since != cycle - 2) begin
          fail($sformatf("first block %0d cycles after aligned rose, expected 2", cycle - aligned_since));
        end

        // Candidate words of this frame position are 32 words apart; take
        // the newest one all four lanes have driven.
        newest = lane_last_word(0);
        for (int n = 1; n < 4; n++) begin
          if (lane_last_word(n) < newest) begin
            newest = lane_last_word(n);
          end
        end
        word = newest - ((newest - longint'(position >> 1)) % 32);
        stream_sample = 32 * word + 16 * longint'(position[0]);
        if (alignments < 8) begin
          stream_blocks[alignments] = 0;
        end
        alignments++;
        blocks_in_stream = 0;
      end else begin
        if (first) begin
          fail("blk_first inside a running stream");
        end
        stream_sample += 16;
      end
      if (position != 6'((stream_sample / 16) % 64)) begin
        fail($sformatf("frame position %0d at sample %0d", position, stream_sample));
      end
      for (int k = 0; k < 16; k++) begin
        if (block[10*k +: 10] != 10'(sample_at(stream_sample + k))) begin
          fail($sformatf("sample %0d of the block at stream sample %0d is %0d, expected %0d", k, stream_sample,
                         $signed(block[10*k +: 10]), sample_at(stream_sample + k)));
          break;
        end
      end
      latency = block_latency(stream_sample / 32, cycle);
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT || latency < 0) begin
        fail($sformatf("latency %0d cycles for the block at stream sample %0d", latency, stream_sample));
      end
      blocks++;
      blocks_in_stream++;
      if (alignments >= 1 && alignments <= 8) begin
        stream_blocks[alignments - 1] = blocks_in_stream;
      end
    end else if (aligned && aligned_history[0] && aligned_history[1]) begin
      fail("no block in a cycle of an aligned stream");
    end
    if (valid && !aligned && !aligned_history[0] && !aligned_history[1]) begin
      fail("block released with the stream not aligned");
    end

    // occupancy: at most eight words while aligned, below eight in the search
    searching = (&usable) && !aligned;
    for (int n = 0; n < 4; n++) begin
      lane_occupancy = int'(occupancy[4*n +: 4]);
      if (aligned && aligned_history[0]) begin
        if (lane_occupancy < occupancy_min[n]) begin
          occupancy_min[n] = lane_occupancy;
        end
        if (lane_occupancy > occupancy_max[n]) begin
          occupancy_max[n] = lane_occupancy;
        end
        if (lane_occupancy > BUFFER_WORDS) begin
          fail($sformatf("lane %0d occupancy %0d while aligned", n, lane_occupancy));
        end
      end
      if (searching && searching_before) begin
        if (lane_occupancy > search_occupancy_max[n]) begin
          search_occupancy_max[n] = lane_occupancy;
        end
        if (lane_occupancy >= BUFFER_WORDS) begin
          fail($sformatf("lane %0d occupancy %0d during the marker search", n, lane_occupancy));
        end
      end
    end
    if (searching && searching_before) begin
      search_cycles++;
    end

    // losses and lane qualification
    if (loss != loss_previous) begin
      loss_events++;
      loss_cycle = cycle;
    end
    if (&usable) begin
      qualified_once = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      if (qualified_once && usable_previous[n] && !usable[n] && n != DROP_LANE) begin
        fail($sformatf("lane %0d lost its qualification", n));
      end
    end
    if (relock_lock_ps >= 0.0 && usable[DROP_LANE] && !usable_previous[DROP_LANE] && usable_again_ps < 0.0) begin
      usable_again_ps = $realtime;
      usable_again_cycle = cycle;
      if (usable_again_ps - relock_lock_ps < real'(QUALIFY_WORDS) * WORD_PS) begin
        fail($sformatf("lane %0d usable %0.1f ns after its lock returned, before %0d words", DROP_LANE,
                       (usable_again_ps - relock_lock_ps) / 1000.0, QUALIFY_WORDS));
      end
    end

    // one line per cycle for the report
    if (csv != 0) begin
      line = $sformatf("%0d,%0d,%0d,%h,%0d", cycle, aligned, valid, usable, loss);
      for (int n = 0; n < 4; n++) begin
        line = {line, $sformatf(",%0d", occupancy[4*n +: 4])};
      end
      for (int n = 0; n < 4; n++) begin
        line = aligned ? {line, $sformatf(",%0d", $rtoi(excursion[n]))} : {line, ","};
      end
      $fdisplay(csv, "%s", line);
    end

    have_previous = 1'b1;
    previous_time = time_base;
    previous_valid = valid;
    aligned_history[2] = aligned_history[1];
    aligned_history[1] = aligned_history[0];
    aligned_history[0] = aligned;
    searching_before = searching;
    usable_previous = usable;
    loss_previous = loss;
  endtask

  // ring transfers
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b1, address, value, RING_TIMEOUT, responded, opcode, data);
    if (!responded || opcode != 4'h8) begin
      fail($sformatf("ring write of %h to %h: responded %0d, opcode %h", value, address, responded, opcode));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit          responded;
    logic [3:0]  opcode;
    logic [15:0] data;
    u_ring.transfer(1'b0, address, 16'h0, RING_TIMEOUT, responded, opcode, data);
    value = data;
    if (!responded || opcode != 4'h8) begin
      fail($sformatf("ring read of %h: responded %0d, opcode %h", address, responded, opcode));
      value = '0;
    end
  endtask

  task automatic memory_write(input int select, input int address, input logic [63:0] value);
    ring_write(REG_MEM_SELECT, 16'(select));
    ring_write(REG_MEM_ADDR, 16'(address));
    for (int i = 0; i < 4; i++) begin
      ring_write(REG_MEM_DATA0 + 8'(i), value[16*i +: 16]);
    end
    ring_write(REG_MEM_CMD, 16'd2);
  endtask

  task automatic memory_read(input int select, input int address, output logic [63:0] value);
    logic [15:0] part;
    ring_write(REG_MEM_SELECT, 16'(select));
    ring_write(REG_MEM_ADDR, 16'(address));
    ring_write(REG_MEM_CMD, 16'd1);
    for (int i = 0; i < 4; i++) begin
      ring_read(REG_MEM_DATA0 + 8'(i), part);
      value[16*i +: 16] = part;
    end
  endtask

  function automatic logic [63:0] entry(input int frequency_code);
    return {20'd0, ENTRY_DURATION, 16'(frequency_code)};
  endfunction

  // Log words of closed segments: the fired bit must be clear, and a
  // segment of tone C must have matched entry 0.
  task automatic check_log(input int segment);
    logic [63:0] word;
    int          frequency;
    int          duration;
    bit          matched;
    memory_read(8 + (segment % 2), (segment >> 1) % 256, word);
    frequency = int'(word[63:48]);
    duration = int'(word[27:4]);
    matched = word[0];
    $display("LANESIM log segment %0d: f_start %0d, slope20 %0d, %0d samples, start_valid %0d, fired %0d, matched entry 0 %0d",
             segment, frequency, $signed(word[47:28]), duration, word[3], word[2], matched);
    if (word[2]) begin
      log_fired++;
      fail($sformatf("log segment %0d is marked as having fired the trigger", segment));
    end
    if (word[3]) begin
      if (frequency > tone_code(2) - TOL_FREQ / 2 && frequency < tone_code(2) + TOL_FREQ / 2
          && duration > HOP_SAMPLES - TOL_DURATION / 2 && duration < HOP_SAMPLES + TOL_DURATION / 2
          && !matched) begin
        fail($sformatf("log segment %0d of tone C did not match entry 0", segment));
      end
      if ((frequency > tone_code(2) + 2 * TOL_FREQ || frequency < tone_code(2) - 2 * TOL_FREQ) && matched) begin
        fail($sformatf("log segment %0d at code %0d matched entry 0", segment, frequency));
      end
    end
    log_checked++;
    if (matched) begin
      log_matched++;
    end
  endtask

  initial begin
    logic [15:0] value;
    template_armed = 1'b0;
    log_next = -1;
    log_checked = 0;
    log_matched = 0;
    log_fired = 0;
    trig_count_read = 16'hFFFF;
    loss_count_read = 16'hFFFF;
    overflow_count_read = 16'hFFFF;
    occupancy_read = '0;
    ring_done = 1'b0;
    wait (core_rst_n);
    #(100000.0);
    ring_read(REG_ID, value);
    if (value != 16'h5254) begin
      fail($sformatf("ID reads %h", value));
    end
    ring_write(REG_TOL_FREQ, 16'(TOL_FREQ));
    ring_write(REG_TOL_DURATION, 16'(TOL_DURATION));
    memory_write(0, 0, entry(tone_code(first_entry_tone)));
    memory_write(1, 0, entry(tone_code(1)));
    ring_write(REG_TEMPLATE_LEN, 16'd2);
    ring_read(REG_STATUS, value);
    template_armed = value[3];
    if (!template_armed) begin
      fail($sformatf("template not armed, STATUS %h", value));
    end
    $display("LANESIM template of 2 entries armed at cycle %0d", cycle);

    // newest closed segments, read while the stream runs
    wait (cycle >= run_cycles - 8000);
    ring_read(REG_LOG_NEXT, value);
    log_next = int'(value);
    for (int g = log_next - LOG_READS; g < log_next; g++) begin
      if (g >= 0) begin
        check_log(g);
      end
    end
    ring_read(REG_TRIG_COUNT, trig_count_read);
    ring_read(REG_LANE_LOSS_COUNT, loss_count_read);
    ring_read(REG_OVERFLOW_COUNT, overflow_count_read);
    ring_read(REG_OCCUPANCY, occupancy_read);
    ring_done = 1'b1;
    $display("LANESIM ring readback done at cycle %0d", cycle);
  end

  // end of run
  initial begin
    wait (cycle == run_cycles);
    #(1.0);
    finish_run();
  end

  initial begin
    #(1.0e6 * 1000.0);
    fail("watchdog");
    finish_run();
  end

  task automatic finish_run();
    final_checks = 1'b1;
    if (csv != 0) begin
      $fclose(csv);
    end
    if (!ring_done) begin
      fail("ring readback did not finish within the run");
    end
    if (u_ring.errors != 0) begin
      fail($sformatf("%0d ring protocol errors", u_ring.errors));
    end
    if (alignments != 2) begin
      fail($sformatf("%0d alignments, expected 2 (the first and the one after the relock)", alignments));
    end
    if (blocks < run_cycles / 2) begin
      fail($sformatf("only %0d blocks checked", blocks));
    end
    if (loss_events != 1 || probe_loss_count != 16'd1) begin
      fail($sformatf("loss_count %0d after %0d changes, expected exactly 1 for the dropout", probe_loss_count, loss_events));
    end else if (loss_cycle < drop_at_cycle || relock_cycle < 0 || loss_cycle > relock_cycle) begin
      fail($sformatf("the loss at cycle %0d is not in the dropout (cycles %0d to %0d)", loss_cycle, drop_at_cycle, relock_cycle));
    end
    if (loss_count_read != 16'd1) begin
      fail($sformatf("LANE_LOSS_COUNT reads %0d", loss_count_read));
    end
    if (trig_count_read != 16'd0) begin
      fail($sformatf("TRIG_COUNT reads %0d", trig_count_read));
    end
    if (overflow_count_read != 16'd0) begin
      fail($sformatf("OVERFLOW_COUNT reads %0d", overflow_count_read));
    end
    if (usable_again_cycle < 0) begin
      fail($sformatf("lane %0d never requalified after its relock", DROP_LANE));
    end
    if (log_next < 10) begin
      fail($sformatf("only %0d segments closed, so the compare was hardly exercised", log_next));
    end
    if (log_matched == 0) begin
      fail("no segment read back matched entry 0, so the compare was not seen working");
    end

    $display("LANESIM cycles %0d, blocks checked %0d, alignments %0d at cycles %0d and %0d, blocks per stream %0d and %0d",
             run_cycles, blocks, alignments, alignment_cycle[0], alignments > 1 ? alignment_cycle[1] : -1,
             stream_blocks[0], alignments > 1 ? stream_blocks[1] : -1);
    $display("LANESIM latency %0d to %0d cycles (limit %0d)", latency_min, latency_max, LATENCY_LIMIT);
    $display("LANESIM stimulus: static skew %0.2f words, wander amplitude %0.0f ps", skew_worst_ps / WORD_PS, wander_ps);
    for (int n = 0; n < 4; n++) begin
      $display("LANESIM lane %0d: occupancy %0d to %0d while aligned, at most %0d in the search, excursion %0.0f to %0.0f ps since alignment",
               n, occupancy_min[n], occupancy_max[n], search_occupancy_max[n], excursion_low[n], excursion_high[n]);
    end
    $display("LANESIM dropout of lane %0d at cycle %0d, loss at cycle %0d, lock back at cycle %0d, usable at cycle %0d (%0.1f words after lock), search cycles %0d",
             DROP_LANE, drop_at_cycle, loss_cycle, relock_cycle, usable_again_cycle,
             usable_again_cycle >= 0 ? (usable_again_ps - relock_lock_ps) / WORD_PS : -1.0, search_cycles);
    $display("LANESIM loss_count %0d, LANE_LOSS_COUNT %0d, trig_valid rises %0d, TRIG_COUNT %0d, OVERFLOW_COUNT %0d, OCCUPANCY %h",
             probe_loss_count, loss_count_read, trigger_rises, trig_count_read, overflow_count_read, occupancy_read);
    $display("LANESIM segments closed %0d, %0d read back, %0d matched entry 0, %0d fired", log_next, log_checked, log_matched, log_fired);
    if (errors == 0) begin
      $display("LANESIM PASS %0d blocks, %0d alignments, 1 loss, no trigger", blocks, alignments);
      $finish;
    end else begin
      $display("LANESIM FAIL %0d failed checks", errors);
      $fatal(1, "lane simulation failed");
    end
  endtask

endmodule
