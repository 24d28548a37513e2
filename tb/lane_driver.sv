// ADC lane PHY model: recovered clock with phase wander, words, marker and lock
module lane_driver #(
  parameter int LANE = 0
) (
  output logic        rx_clk,
  output logic [79:0] data,
  output logic        marker,
  output logic        lock
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_BLOCKS = 65536;
  localparam int MAX_WORDS = MAX_BLOCKS / 2;
  localparam real TWO_PI = 6.283185307179586;

  // Bit 160 marks a line that the file did not fill.
  logic [160:0] blocks [0:MAX_BLOCKS-1];
  int           block_count;
  int           block_limit;
  bit           loop_case;

  // timing controls, set by the testbench
  real     period_ps;
  real     origin_ps;
  real     phase_ps;
  real     wander_amplitude_ps;
  real     wander_period_edges;
  real     wander_phase;
  real     drift_ps;
  real     drift_target_ps;
  real     drift_step_ps;
  int      skew_words;
  bit      fast;
  bit      stopped;
  int      relock_edges;
  bit      lock_request;
  int      lock_delay;
  logic [9:0] idle_sample;

  // stream position
  longint  edge_index;
  longint  last_word;
  longint  case_start;
  bit      case_loaded;
  real     last_edge_ps;
  real     drive_time_ps [0:MAX_WORDS-1];
  longint  case_words_driven;

  initial begin
    rx_clk = 1'b0;
    data = '0;
    marker = 1'b0;
    lock = 1'b0;
    block_count = 0;
    block_limit = MAX_BLOCKS;
    loop_case = 1'b0;
    period_ps = 1777.8;
    origin_ps = 0.0;
    phase_ps = 0.0;
    wander_amplitude_ps = 0.0;
    wander_period_edges = 4096.0;
    wander_phase = 0.0;
    drift_ps = 0.0;
    drift_target_ps = 0.0;
    drift_step_ps = 0.0;
    skew_words = 0;
    fast = 1'b0;
    stopped = 1'b0;
    relock_edges = 0;
    lock_request = 1'b0;
    lock_delay = 0;
    idle_sample = '0;
    edge_index = 0;
    last_word = -1;
    case_start = 64'sh7fff_ffff_ffff_0000;
    case_loaded = 1'b0;
    last_edge_ps = 0.0;
    case_words_driven = 0;
    for (int w = 0; w < MAX_WORDS; w++) begin
      drive_time_ps[w] = -1.0;
    end
  end

  // case data
  task automatic load_blocks(input string path);
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      blocks[b] = {1'b1, 160'h0};
    end
    $readmemh(path, blocks);
    block_count = 0;
    while (block_count < MAX_BLOCKS && !blocks[block_count][160]) begin
      block_count++;
    end
    case_loaded = 1'b1;
  endtask

  // The word index follows the nominal clock, so a lane that comes back
  // from a dropout carries the words of its own time slot, as a PHY does.
  function automatic longint nominal_edge(input real now_ps);
    return longint'($floor((now_ps - origin_ps - phase_ps) / period_ps)) + 1;
  endfunction

  function automatic longint word_of_edge(input longint edge_number);
    return edge_number - skew_words;
  endfunction

  function automatic logic [9:0] sample_of_stream(input longint stream_sample);
    longint block_number;
    int     slot;
    if (stream_sample < 0) begin
      return idle_sample;
    end
    block_number = stream_sample >> 4;
    slot = int'(stream_sample & 15);
    if (loop_case && block_count > 0) begin
      block_number = block_number % block_count;
    end
    if (!case_loaded || block_number >= block_count || block_number >= block_limit) begin
      return idle_sample;
    end
    return blocks[block_number][10*slot +: 10];
  endfunction

  function automatic logic [79:0] word_content(input longint word_number);
    logic [79:0] word;
    longint      case_word;
    case_word = word_number - case_start;
    for (int m = 0; m < 8; m++) begin
      if (case_word < 0) begin
        word[10*m +: 10] = idle_sample;
      end else begin
        word[10*m +: 10] = sample_of_stream(32 * case_word + 4 * m + LANE);
      end
    end
    return word;
  endfunction

  function automatic real wander_at(input longint edge_number);
    if (wander_amplitude_ps == 0.0) begin
      return 0.0;
    end
    return wander_amplitude_ps * $sin(TWO_PI * real'(edge_number) / wander_period_edges + wander_phase);
  endfunction

  // control
  task automatic start_case(input longint first_word);
    case_start = first_word;
    case_words_driven = 0;
    for (int w = 0; w < MAX_WORDS; w++) begin
      drive_time_ps[w] = -1.0;
    end
  endtask

  task automatic begin_dropout();
    stopped = 1'b1;
    lock = 1'b0;
    lock_request = 1'b0;
  endtask

  // clock stopped with lock left high, a PHY fault that only the core's
  // stall watchdog sees
  task automatic stop_clock();
    stopped = 1'b1;
  endtask

  task automatic end_dropout(input int edges_to_lock);
    fast = 1'b0;
    drift_ps = drift_target_ps;
    edge_index = nominal_edge($realtime) - 1;
    stopped = 1'b0;
    lock_delay = edges_to_lock;
    lock_request = 1'b1;
  endtask

  function automatic real word_time(input longint case_word);
    if (case_word < 0 || case_word >= MAX_WORDS) begin
      return -1.0;
    end
    return drive_time_ps[case_word];
  endfunction

  // clock and data
  initial begin
    real next_ps;
    longint word_number;
    #1;
    forever begin
      // A stopped clock has no edges to schedule; the relock sets the word
      // index from the time.
      if (stopped) begin
        wait (!stopped);
      end
      if (fast) begin
        next_ps = last_edge_ps + period_ps / 1.01;
        edge_index++;
      end else begin
        edge_index++;
        if (drift_ps < drift_target_ps) begin
          drift_ps = (drift_target_ps - drift_ps > drift_step_ps) ? drift_ps + drift_step_ps : drift_target_ps;
        end else if (drift_ps > drift_target_ps) begin
          drift_ps = (drift_ps - drift_target_ps > drift_step_ps) ? drift_ps - drift_step_ps : drift_target_ps;
        end
        next_ps = origin_ps + real'(edge_index) * period_ps + phase_ps + wander_at(edge_index) + drift_ps;
      end
      if (next_ps < $realtime + 1.0) begin
        next_ps = $realtime + 1.0;
      end
      #(next_ps - $realtime);
      last_edge_ps = next_ps;
      word_number = word_of_edge(edge_index);
      if (stopped) begin
        marker = 1'b0;
      end else begin
        rx_clk = 1'b1;
        if (lock_request) begin
          if (lock_delay <= 0) begin
            lock = 1'b1;
            lock_request = 1'b0;
          end else begin
            lock_delay--;
          end
        end

        // new word inside the 150 to 700 ps output window
        #400;
        data = word_content(word_number);
        marker = word_number >= 0 && (word_number % 32) == 0;
        last_word = word_number;
        if (word_number - case_start >= 0 && word_number - case_start < MAX_WORDS) begin
          drive_time_ps[word_number - case_start] = $realtime;
          case_words_driven = word_number - case_start + 1;
        end
        #((fast ? period_ps / 1.01 : period_ps) / 2.0 - 400.0);
        rx_clk = 1'b0;
      end
    end
  end

endmodule
