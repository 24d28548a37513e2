// ADC lane PHY model for the lane simulation
module lane_source
  import lanesim_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic        rx_clk,
  output logic [79:0] data,
  output logic        marker,
  output logic        lock
);
  timeunit 1ps;
  timeprecision 10fs;

  localparam int HISTORY = 4096;
  localparam real PRESENT_PS = 400.0;

  // timing, set by the testbench
  real    delay_ps;
  real    wander_amplitude_ps;
  real    wander_period_ps;
  real    wander_phase;
  bit     running;
  int     lock_countdown;

  // edge after which each word went onto the pins
  real    word_edge_ps [HISTORY];
  longint word_tag [HISTORY];
  longint last_word;
  longint edge_index;

  initial begin
    rx_clk = 1'b0;
    data = '0;
    marker = 1'b0;
    lock = 1'b0;
    delay_ps = 0.0;
    wander_amplitude_ps = 0.0;
    wander_period_ps = 1.0e7;
    wander_phase = 0.0;
    running = 1'b0;
    lock_countdown = 0;
    last_word = -1;
    edge_index = 0;
    for (int i = 0; i < HISTORY; i++) begin
      word_edge_ps[i] = 0.0;
      word_tag[i] = -1;
    end
  end

  function automatic real wander_at(input real nominal_ps);
    if (wander_amplitude_ps == 0.0) begin
      return 0.0;
    end
    return wander_amplitude_ps * $sin(TWO_PI * nominal_ps / wander_period_ps + wander_phase);
  endfunction

  // Edge e writes word e. The grid is tied to time 0, so a lane that
  // restarts after a dropout carries the words of its own time slot.
  function automatic real edge_time(input longint edge_number);
    real nominal;
    nominal = delay_ps + real'(edge_number) * WORD_PS;
    return nominal + wander_at(nominal);
  endfunction

  // Lag of this lane's edges behind the grid at the present time
  function automatic real offset_now();
    return delay_ps + wander_at($realtime);
  endfunction

  function automatic logic [79:0] word_content(input longint word);
    logic [79:0] content;
    for (int j = 0; j < 8; j++) begin
      content[10*j +: 10] = 10'(sample_at(32 * word + 4 * j + LANE));
    end
    return content;
  endfunction

  // lock comes up on the given edge after the clock starts (0: at once)
  task automatic start(input real new_delay_ps, input int lock_edges);
    delay_ps = new_delay_ps;
    edge_index = longint'($floor(($realtime - delay_ps) / WORD_PS)) + 1;
    lock_countdown = lock_edges;
    if (lock_edges == 0) begin
      lock = 1'b1;
    end
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
    lock = 1'b0;
  endtask

  initial begin
    real    next_ps;
    longint word;
    forever begin
      wait (running);
      next_ps = edge_time(edge_index);
      if (next_ps < $realtime + 1.0) begin
        edge_index++;
      end else begin
        #(next_ps - $realtime);
        if (running) begin
          rx_clk = 1'b1;
          if (lock_countdown > 0) begin
            lock_countdown--;
            if (lock_countdown == 0) begin
              lock = 1'b1;
            end
          end

          // next word inside the 150 to 700 ps output window
          #(PRESENT_PS);
          word = edge_index + 1;
          data = word_content(word);
          marker = word >= 0 && (word % 32) == 0;
          if (word >= 0) begin
            word_edge_ps[word % HISTORY] = next_ps;
            word_tag[word % HISTORY] = word;
            last_word = word;
          end
          #(WORD_PS / 2.0 - PRESENT_PS);
          rx_clk = 1'b0;
          edge_index++;
        end
      end
    end
  end

endmodule
