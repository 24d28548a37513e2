// Template compare, learning and arming
//
// Each compared segment s turns the live-prefix vector live_{s-1} into live_s by
// a sweep over the template, four entries per cycle, with up to three sweeps in
// lockstep on the same reads, chained oldest first. The vector is a rotating
// register whose low word always belongs to the next step, so it needs no
// decoder or read multiplexer. The trigger never waits for a sweep: the record
// is compared with the three last entries, held in registers, and combined with
// the two previous segments' match bits and the tap live_{s-3}[P-4]. The sweep
// matches are registered before the chain, so the sweep slots take each record
// one cycle after their windows do.
module template_compare
  import rupert_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // closed segment record
  input  logic         close_valid,
  input  logic [19:0]  close_slope20,
  input  logic [27:0]  close_duration,
  input  logic [15:0]  close_f_start,
  input  logic [31:0]  close_stamp,
  input  logic         close_start_valid,
  input  logic         compare_clear,

  // registers
  input  logic [15:0]  reg_tol_slope,
  input  logic [15:0]  reg_tol_duration,
  input  logic [15:0]  reg_tol_freq,
  input  logic         reg_template_len_write,
  input  logic [10:0]  reg_template_len_value,
  input  logic         reg_learn_write,
  input  logic         reg_learn_value,

  // template SRAM requests and read data
  output logic [3:0]   tmpl_ce,
  output logic [3:0]   tmpl_we,
  output logic [31:0]  tmpl_addr,
  output logic [255:0] tmpl_wdata,
  input  logic [255:0] tmpl_rdata,

  // trigger and segment log
  output logic         trigger_fire,
  output logic [31:0]  trigger_word,
  output logic         log_valid,
  output logic [63:0]  log_word,

  // status
  output logic         armed,
  output logic         learning,
  output logic [10:0]  template_len,
  output logic [10:0]  learn_count
);

  localparam int ENTRY_BITS = ENTRY_SLOPE_BITS + ENTRY_DURATION_BITS + FREQ_BITS;
  localparam int BANKS = 4;
  localparam int WORD_BITS = 8;
  localparam int LENGTH_BITS = 11;
  localparam int SWEEPS = 3;
  localparam int DURATION_TOL_BITS = 20;
  localparam logic [LENGTH_BITS-1:0] FULL_LENGTH = LENGTH_BITS'(TEMPLATE_ENTRIES);

  // load sequence steps
  localparam logic [2:0] LOAD_IDLE = 3'd0;
  localparam logic [2:0] LOAD_READ_TAIL = 3'd1;
  localparam logic [2:0] LOAD_READ_FIRST = 3'd2;
  localparam logic [2:0] LOAD_CAPTURE_TAIL = 3'd4;
  localparam logic [2:0] LOAD_CAPTURE_FIRST = 3'd5;

  // Acceptance window of one segment, offset-binary slope so that all
  // three fields compare unsigned. Each bound keeps its carry bit, which
  // stands for the saturated end of the field, so the saturation is resolved
  // in the compare instead of in the adders of stage 1.
  typedef struct packed {
    logic [ENTRY_SLOPE_BITS:0]    slope_low;
    logic [ENTRY_SLOPE_BITS:0]    slope_high;
    logic [ENTRY_DURATION_BITS:0] duration_low;
    logic [ENTRY_DURATION_BITS:0] duration_high;
    logic [FREQ_BITS:0]           freq_low;
    logic [FREQ_BITS:0]           freq_high;
  } window_t;

  function automatic logic entry_matches(input window_t window, input logic [ENTRY_BITS-1:0] entry);
    logic [ENTRY_SLOPE_BITS-1:0] slope_offset;
    logic [ENTRY_DURATION_BITS-1:0] duration;
    logic [FREQ_BITS-1:0] freq;
    logic slope_inside;
    logic duration_inside;
    logic freq_inside;
    slope_offset = {~entry[63], entry[62:44]};
    duration = entry[43:16];
    freq = entry[15:0];
    slope_inside = (window.slope_low[ENTRY_SLOPE_BITS] || (slope_offset >= window.slope_low[ENTRY_SLOPE_BITS-1:0]))
                && (window.slope_high[ENTRY_SLOPE_BITS] || (slope_offset <= window.slope_high[ENTRY_SLOPE_BITS-1:0]));
    duration_inside = (window.duration_low[ENTRY_DURATION_BITS] || (duration >= window.duration_low[ENTRY_DURATION_BITS-1:0]))
                   && (window.duration_high[ENTRY_DURATION_BITS] || (duration <= window.duration_high[ENTRY_DURATION_BITS-1:0]));
    freq_inside = (window.freq_low[FREQ_BITS] || (freq >= window.freq_low[FREQ_BITS-1:0]))
               && (window.freq_high[FREQ_BITS] || (freq <= window.freq_high[FREQ_BITS-1:0]));
    return slope_inside && duration_inside && freq_inside;
  endfunction

  // state
  logic [LENGTH_BITS-1:0] template_len_q;
  logic [LENGTH_BITS-1:0] learn_count_q;
  logic                   learning_q;
  logic                   loaded_q;
  logic [2:0]             load_step_q;

  logic [ENTRY_BITS-1:0]  entry_last_q;
  logic [ENTRY_BITS-1:0]  entry_second_q;
  logic [ENTRY_BITS-1:0]  entry_third_q;
  logic [ENTRY_BITS-1:0]  entry_first_q;

  logic [31:0]                      record_stamp_q;
  logic [FREQ_BITS-1:0]             record_f_start_q;
  logic [ENTRY_SLOPE_BITS-1:0]      record_slope_q;
  logic [ENTRY_DURATION_BITS-1:0]   record_duration_q;
  logic                             record_start_valid_q;
  logic                             record_learned_q;
  logic                             record_valid_q;
  logic                             record_compared_q;
  logic                             record_prefix_q;
  logic                             entry_first_match_q;

  logic                   prev_match_second_q;
  logic                   prev_match_third_q;
  logic                   next_match_third_q;

  window_t                slot_window_q [SWEEPS];
  logic [SWEEPS-1:0]      slot_active_q;
  logic [SWEEPS-1:0]      slot_carry_q;
  logic [SWEEPS-1:0]      slot_tap_q;
  logic [SWEEPS-1:0]      slot_zero_q;
  logic [WORD_BITS-1:0]   slot_last_q [SWEEPS];

  logic                   vector_clear_q;
  logic                   chain_carry_q;
  logic                   slot_shift_q;
  logic                   slot_join_q;
  logic [BANKS-1:0]       step_match_q [SWEEPS];
  logic [WORD_BITS-1:0]   head_word_q;
  logic [WORD_BITS-1:0]   ring_word_q;
  logic [3:0]             sweep_pipe_q;
  logic                   read_arriving_q;
  logic [BANKS*ENTRY_BITS-1:0] read_data_q;
  logic [TEMPLATE_ENTRIES-1:0] live_q;

  logic [BANKS-1:0]       request_ce_q;
  logic [BANKS-1:0]       request_we_q;
  logic [BANKS*WORD_BITS-1:0] request_addr_q;

  // gated clocks
  logic record_clk;
  logic window_clk;
  logic live_clk;
  logic read_clk;
  logic tail_clk;
  logic first_clk;

  // template length decode
  logic [LENGTH_BITS-3:0] length_quotient;
  logic [1:0]             length_remainder;
  logic [WORD_BITS-1:0]   tap_word;
  logic [WORD_BITS-1:0]   tap_word_q;
  logic                   length_at_least_two;
  logic                   length_at_least_three;
  logic                   length_at_least_four;

  assign length_quotient = template_len_q[LENGTH_BITS-1:2];
  assign length_remainder = template_len_q[1:0];
  assign tap_word = length_quotient[WORD_BITS-1:0] - 1'b1;

  // The registered tap word lags an arm by a cycle, while no sweep runs.
  always_ff @(posedge clk) begin
    tap_word_q <= tap_word;
  end
  assign length_at_least_two = |template_len_q[LENGTH_BITS-1:1];
  assign length_at_least_three = (|length_quotient) | (&length_remainder);
  assign length_at_least_four = |length_quotient;

  // learning and arming
  logic                   learn_start;
  logic                   learn_stop;
  logic                   record_learned;
  logic                   learn_end;
  logic                   length_write;
  logic                   arm_event;
  logic [LENGTH_BITS-1:0] learn_count_next;
  logic [LENGTH_BITS-1:0] length_written;
  logic [LENGTH_BITS-1:0] length_next;
  logic                   length_next_nonzero;

  assign learn_start = reg_learn_write & reg_learn_value & ~learning_q;
  assign learn_stop = reg_learn_write & ~reg_learn_value;
  assign record_learned = close_valid & close_start_valid & learning_q & ~learn_count_q[LENGTH_BITS-1];
  assign learn_end = learning_q & (learn_stop | learn_count_q[LENGTH_BITS-1]);
  assign length_write = reg_template_len_write & ~learning_q;
  assign arm_event = learn_start | learn_end | length_write;
  assign learn_count_next = learn_count_q + LENGTH_BITS'(record_learned);
  assign length_written = reg_template_len_value[LENGTH_BITS-1] ? FULL_LENGTH : reg_template_len_value;

  always_comb begin
    length_next = length_written;
    length_next_nonzero = |reg_template_len_value;
    if (learn_start) begin
      length_next = '0;
      length_next_nonzero = 1'b0;
    end else if (learn_end) begin
      length_next = learn_count_next;
      length_next_nonzero = (|learn_count_q) | record_learned;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      learning_q <= 1'b0;
      learn_count_q <= '0;
      template_len_q <= '0;
      loaded_q <= 1'b0;
      load_step_q <= LOAD_IDLE;
    end else begin
      if (learn_start) begin
        learning_q <= 1'b1;
        learn_count_q <= '0;
      end else begin
        if (learn_end) begin
          learning_q <= 1'b0;
        end
        learn_count_q <= learn_count_next;
      end
      if (arm_event) begin
        template_len_q <= length_next;
        loaded_q <= 1'b0;
        load_step_q <= length_next_nonzero ? LOAD_READ_TAIL : LOAD_IDLE;
      end else if (load_step_q == LOAD_CAPTURE_FIRST) begin
        loaded_q <= 1'b1;
        load_step_q <= LOAD_IDLE;
      end else if (load_step_q != LOAD_IDLE) begin
        load_step_q <= load_step_q + 1'b1;
      end
    end
  end

  // record acceptance
  logic record_compared;
  logic sweep_join;
  logic overrun;
  logic fire_now;
  logic clear_now;

  // Learning keeps loaded_q low, so only the ring writes can arm in this cycle.
  assign record_compared = close_valid & close_start_valid & loaded_q & ~learn_start & ~length_write;
  assign sweep_join = record_compared & length_at_least_four;

  // stage 1: acceptance window of the record
  logic [ENTRY_SLOPE_BITS-1:0]    slope_offset;
  logic [ENTRY_SLOPE_BITS:0]      slope_low_sum;
  logic [ENTRY_SLOPE_BITS:0]      slope_high_sum;
  logic [DURATION_TOL_BITS-1:0]   duration_tol;
  logic [ENTRY_DURATION_BITS:0]   duration_low_sum;
  logic [ENTRY_DURATION_BITS:0]   duration_high_sum;
  logic [FREQ_BITS:0]             freq_low_sum;
  logic [FREQ_BITS:0]             freq_high_sum;
  window_t                        record_window;

  // Slope and duration bounds add in carry-select halves, which keeps the
  // carry chains short under the area mapping.
  localparam int SLOPE_SPLIT = 10;
  localparam int SLOPE_UPPER = ENTRY_SLOPE_BITS - SLOPE_SPLIT;
  localparam int DURATION_SPLIT = 16;
  localparam int DURATION_UPPER = ENTRY_DURATION_BITS - DURATION_SPLIT;

  logic [SLOPE_SPLIT:0]       slope_low_lower;
  logic [SLOPE_UPPER:0]       slope_low_upper;
  logic [SLOPE_UPPER:0]       slope_low_upper_borrow;
  logic [SLOPE_SPLIT:0]       slope_high_lower;
  logic [SLOPE_UPPER:0]       slope_high_upper;
  logic [SLOPE_UPPER:0]       slope_high_upper_carry;
  logic [DURATION_SPLIT:0]    duration_low_lower;
  logic [DURATION_UPPER:0]    duration_low_upper;
  logic [DURATION_UPPER:0]    duration_low_upper_borrow;
  logic [DURATION_SPLIT:0]    duration_high_lower;
  logic [DURATION_UPPER:0]    duration_high_upper;
  logic [DURATION_UPPER:0]    duration_high_upper_carry;

  assign slope_offset = {~close_slope20[19], close_slope20[18:0]};
  assign slope_low_lower = {1'b0, slope_offset[SLOPE_SPLIT-1:0]} - {1'b0, reg_tol_slope[SLOPE_SPLIT-1:0]};
  assign slope_low_upper = {1'b0, slope_offset[ENTRY_SLOPE_BITS-1:SLOPE_SPLIT]} - {5'b0, reg_tol_slope[15:SLOPE_SPLIT]};
  assign slope_low_upper_borrow = {1'b0, slope_offset[ENTRY_SLOPE_BITS-1:SLOPE_SPLIT]} - {5'b0, reg_tol_slope[15:SLOPE_SPLIT]} - 1'b1;
  assign slope_low_sum = {slope_low_lower[SLOPE_SPLIT] ? slope_low_upper_borrow : slope_low_upper, slope_low_lower[SLOPE_SPLIT-1:0]};
  assign slope_high_lower = {1'b0, slope_offset[SLOPE_SPLIT-1:0]} + {1'b0, reg_tol_slope[SLOPE_SPLIT-1:0]};
  assign slope_high_upper = {1'b0, slope_offset[ENTRY_SLOPE_BITS-1:SLOPE_SPLIT]} + {5'b0, reg_tol_slope[15:SLOPE_SPLIT]};
  assign slope_high_upper_carry = {1'b0, slope_offset[ENTRY_SLOPE_BITS-1:SLOPE_SPLIT]} + {5'b0, reg_tol_slope[15:SLOPE_SPLIT]} + 1'b1;
  assign slope_high_sum = {slope_high_lower[SLOPE_SPLIT] ? slope_high_upper_carry : slope_high_upper, slope_high_lower[SLOPE_SPLIT-1:0]};

  assign duration_tol = {reg_tol_duration, 4'b0};
  assign duration_low_lower = {1'b0, close_duration[DURATION_SPLIT-1:0]} - {1'b0, duration_tol[DURATION_SPLIT-1:0]};
  assign duration_low_upper = {1'b0, close_duration[ENTRY_DURATION_BITS-1:DURATION_SPLIT]} - {9'b0, duration_tol[DURATION_TOL_BITS-1:DURATION_SPLIT]};
  assign duration_low_upper_borrow = {1'b0, close_duration[ENTRY_DURATION_BITS-1:DURATION_SPLIT]} - {9'b0, duration_tol[DURATION_TOL_BITS-1:DURATION_SPLIT]} - 1'b1;
  assign duration_low_sum = {duration_low_lower[DURATION_SPLIT] ? duration_low_upper_borrow : duration_low_upper, duration_low_lower[DURATION_SPLIT-1:0]};
  assign duration_high_lower = {1'b0, close_duration[DURATION_SPLIT-1:0]} + {1'b0, duration_tol[DURATION_SPLIT-1:0]};
  assign duration_high_upper = {1'b0, close_duration[ENTRY_DURATION_BITS-1:DURATION_SPLIT]} + {9'b0, duration_tol[DURATION_TOL_BITS-1:DURATION_SPLIT]};
  assign duration_high_upper_carry = {1'b0, close_duration[ENTRY_DURATION_BITS-1:DURATION_SPLIT]} + {9'b0, duration_tol[DURATION_TOL_BITS-1:DURATION_SPLIT]} + 1'b1;
  assign duration_high_sum = {duration_high_lower[DURATION_SPLIT] ? duration_high_upper_carry : duration_high_upper, duration_high_lower[DURATION_SPLIT-1:0]};

  assign freq_low_sum = {1'b0, close_f_start} - {1'b0, reg_tol_freq};
  assign freq_high_sum = {1'b0, close_f_start} + {1'b0, reg_tol_freq};

  assign record_window.slope_low = slope_low_sum;
  assign record_window.slope_high = slope_high_sum;
  assign record_window.duration_low = duration_low_sum;
  assign record_window.duration_high = duration_high_sum;
  assign record_window.freq_low = freq_low_sum;
  assign record_window.freq_high = freq_high_sum;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (close_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_stamp_q <= close_stamp;
    record_f_start_q <= close_f_start;
    record_slope_q <= close_slope20;
    record_duration_q <= close_duration;
    record_start_valid_q <= close_start_valid;
    record_learned_q <= record_learned;
  end

  // sweep match: the four entries read against every slot's window
  logic [BANKS-1:0]       step_match [SWEEPS];

  always_comb begin
    for (int k = 0; k < SWEEPS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        step_match[k][b] = entry_matches(slot_window_q[k], read_data_q[b*ENTRY_BITS +: ENTRY_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SWEEPS; k++) begin
      step_match_q[k] <= step_match[k];
    end
  end

  // sweep step, a cycle after the match
  logic                   step_valid;
  logic                   word_start;
  logic                   tap_step;
  logic [BANKS-1:0]       step_input [SWEEPS];
  logic [BANKS-1:0]       step_result [SWEEPS];
  logic [BANKS-1:0]       chain_word [SWEEPS+1];
  logic [BANKS-1:0]       chain_result;
  logic [SWEEPS-1:0]      slot_active_next;
  logic [SWEEPS-1:0]      slot_carry_next;
  logic [SWEEPS-1:0]      slot_tap_next;

  assign step_valid = sweep_pipe_q[3];
  assign word_start = head_word_q == '0;
  assign tap_step = step_valid & (head_word_q == tap_word_q);

  // The oldest sweep sits at the highest slot and reads the vector; each
  // younger one takes the previous sweep's result for the same word.
  always_comb begin
    chain_word[SWEEPS] = live_q[BANKS-1:0];
    for (int k = SWEEPS - 1; k >= 0; k--) begin
      step_input[k] = slot_zero_q[k] ? '0 : chain_word[k+1];
      step_result[k] = {step_input[k][BANKS-2:0], word_start | slot_carry_q[k]} & step_match_q[k];
      chain_word[k] = slot_active_q[k] ? step_result[k] : chain_word[k+1];
      slot_active_next[k] = slot_active_q[k] & ~(step_valid & (head_word_q == slot_last_q[k]));
      slot_carry_next[k] = step_valid ? step_input[k][BANKS-1] : slot_carry_q[k];
      slot_tap_next[k] = (tap_step & slot_active_q[k]) ? step_result[k][length_remainder] : slot_tap_q[k];
    end
    chain_result = chain_word[0];
  end

  // A fourth sweep would push out one that has not finished; segments of at
  // least 96 blocks never do this, so the compare state is cleared instead.
  // The slots shift a cycle late, so a shift still pending moves the sweep
  // in question one slot up.
  assign overrun = sweep_join & (slot_shift_q ? slot_active_next[SWEEPS-2] : slot_active_next[SWEEPS-1]);

  // stage 2: trigger decision against the last entries
  logic match_last;
  logic match_second;
  logic match_third;
  logic match_first;

  assign match_last = entry_matches(slot_window_q[0], entry_last_q);
  assign match_second = entry_matches(slot_window_q[0], entry_second_q);
  assign match_third = entry_matches(slot_window_q[0], entry_third_q);
  assign match_first = entry_matches(slot_window_q[0], entry_first_q);
  assign fire_now = record_compared_q & match_last & record_prefix_q;
  assign clear_now = compare_clear | learn_start | length_write | fire_now | overrun;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q <= 1'b0;
      record_compared_q <= 1'b0;
      record_prefix_q <= 1'b0;
      trigger_fire <= 1'b0;
      log_valid <= 1'b0;
      prev_match_second_q <= 1'b0;
      prev_match_third_q <= 1'b0;
      next_match_third_q <= 1'b0;
    end else begin
      record_valid_q <= close_valid;
      record_compared_q <= record_compared & ~clear_now;
      record_prefix_q <= (prev_match_second_q | ~length_at_least_two)
                       & (prev_match_third_q | ~length_at_least_three)
                       & ((slot_shift_q ? slot_tap_q[SWEEPS-2] : slot_tap_q[SWEEPS-1]) | ~length_at_least_four);
      trigger_fire <= fire_now;
      log_valid <= record_valid_q;
      if (clear_now) begin
        prev_match_second_q <= 1'b0;
        prev_match_third_q <= 1'b0;
        next_match_third_q <= 1'b0;
      end else if (record_compared_q) begin
        prev_match_second_q <= match_second;
        prev_match_third_q <= next_match_third_q;
        next_match_third_q <= match_third;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_first_match_q <= record_compared_q & match_first;
  end

  // sweep slots, newest in slot 0, shifted by every compared record
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (record_compared),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    slot_window_q[0] <= record_window;
    for (int k = 1; k < SWEEPS; k++) begin
      slot_window_q[k] <= slot_window_q[k-1];
    end
  end

  // The slots follow their windows one cycle later, in step with the matches.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_shift_q <= 1'b0;
      slot_join_q <= 1'b0;
    end else begin
      slot_shift_q <= record_compared;
      slot_join_q <= sweep_join & ~clear_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_now) begin
      slot_active_q <= '0;
      slot_tap_q <= '0;
      vector_clear_q <= 1'b1;
    end else if (slot_shift_q) begin
      slot_active_q <= {slot_active_next[SWEEPS-2:0], slot_join_q};
      slot_tap_q <= {slot_tap_next[SWEEPS-2:0], 1'b0};
      vector_clear_q <= vector_clear_q & ~slot_join_q;
    end else begin
      slot_active_q <= slot_active_next;
      slot_tap_q <= slot_tap_next;
    end
  end

  // A joining sweep starts at the word after the last step, so its carry is
  // that step's result bit 3, or 0 when the vector was cleared.
  always_ff @(posedge clk) begin
    if (slot_shift_q) begin
      slot_carry_q <= {slot_carry_next[SWEEPS-2:0], ~vector_clear_q & (step_valid ? chain_result[BANKS-1] : chain_carry_q)};
      slot_zero_q <= {slot_zero_q[SWEEPS-2:0], vector_clear_q};
      slot_last_q[0] <= step_valid ? head_word_q : head_word_q - 1'b1;
      for (int k = 1; k < SWEEPS; k++) begin
        slot_last_q[k] <= slot_last_q[k-1];
      end
    end else begin
      slot_carry_q <= slot_carry_next;
    end
  end

  // ring pointers: next word to request and next word to step
  logic sweep_request;
  logic sweep_read;

  assign sweep_request = |slot_active_q;
  assign sweep_read = {1'b0, ring_word_q} < length_quotient;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_word_q <= '0;
      head_word_q <= '0;
      sweep_pipe_q <= '0;
      read_arriving_q <= 1'b0;
    end else begin
      if (sweep_request) begin
        ring_word_q <= ring_word_q + 1'b1;
      end
      if (step_valid) begin
        head_word_q <= head_word_q + 1'b1;
      end
      sweep_pipe_q <= {sweep_pipe_q[2:0], sweep_request};
      read_arriving_q <= |(request_ce_q & ~request_we_q);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      chain_carry_q <= chain_result[BANKS-1];
    end
  end

  // live-prefix vector, rotated by one word per step
  clock_gate u_live_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_q <= {chain_result, live_q[TEMPLATE_ENTRIES-1:BANKS]};
  end

  // template read data register
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_arriving_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= tmpl_rdata;
  end

  // last three entries and entry 0, loaded when armed
  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (load_step_q == LOAD_CAPTURE_TAIL),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  logic [1:0] bank_last;
  logic [1:0] bank_second;
  logic [1:0] bank_third;

  assign bank_last = length_remainder - 2'd1;
  assign bank_second = length_remainder - 2'd2;
  assign bank_third = length_remainder - 2'd3;

  always_ff @(posedge tail_clk) begin
    entry_last_q <= read_data_q[bank_last*ENTRY_BITS +: ENTRY_BITS];
    entry_second_q <= read_data_q[bank_second*ENTRY_BITS +: ENTRY_BITS];
    entry_third_q <= read_data_q[bank_third*ENTRY_BITS +: ENTRY_BITS];
  end

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_step_q == LOAD_CAPTURE_FIRST),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    entry_first_q <= read_data_q[ENTRY_BITS-1:0];
  end

  // template SRAM requests
  // Bank b below P mod 4 holds an entry of the last three in word P/4, bank b
  // above it in word P/4 - 1, and bank P mod 4 holds none of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_ce_q <= '0;
      request_we_q <= '0;
    end else if (record_learned) begin
      for (int b = 0; b < BANKS; b++) begin
        request_ce_q[b] <= learn_count_q[1:0] == 2'(b);
        request_we_q[b] <= learn_count_q[1:0] == 2'(b);
      end
    end else if (load_step_q == LOAD_READ_TAIL) begin
      for (int b = 0; b < BANKS; b++) begin
        request_ce_q[b] <= (2'(b) < length_remainder) | ((2'(b) > length_remainder) & length_at_least_four);
      end
      request_we_q <= '0;
    end else if (load_step_q == LOAD_READ_FIRST) begin
      request_ce_q <= 4'b0001;
      request_we_q <= '0;
    end else begin
      request_ce_q <= {BANKS{sweep_request & sweep_read}};
      request_we_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (record_learned) begin
        request_addr_q[b*WORD_BITS +: WORD_BITS] <= learn_count_q[WORD_BITS+1:2];
      end else if (load_step_q == LOAD_READ_TAIL) begin
        request_addr_q[b*WORD_BITS +: WORD_BITS] <= (2'(b) < length_remainder) ? length_quotient[WORD_BITS-1:0] : tap_word;
      end else if (load_step_q == LOAD_READ_FIRST) begin
        request_addr_q[b*WORD_BITS +: WORD_BITS] <= '0;
      end else begin
        request_addr_q[b*WORD_BITS +: WORD_BITS] <= ring_word_q;
      end
    end
  end

  // outputs
  assign tmpl_ce = request_ce_q;
  assign tmpl_we = request_we_q;
  assign tmpl_addr = request_addr_q;
  assign tmpl_wdata = {BANKS{record_slope_q, record_duration_q, record_f_start_q}};

  assign trigger_word = record_stamp_q;
  assign log_word = {record_f_start_q,
                     record_slope_q,
                     record_duration_q[ENTRY_DURATION_BITS-1:4],
                     record_start_valid_q,
                     trigger_fire,
                     record_learned_q,
                     entry_first_match_q};

  assign armed = loaded_q;
  assign learning = learning_q;
  assign template_len = template_len_q;
  assign learn_count = learn_count_q;

endmodule
