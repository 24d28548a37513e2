// Unit testbench of the fit: residuals, accumulate step and solver against a block model
`timescale 1ns / 1ps

module fit_tb;
  import rupert_pkg::*;

  localparam int K = CROSSING_SLOTS;
  typedef logic signed [127:0] wide_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.4445 clk = ~clk;

  int unsigned seed = 1;
  string test_name = "system";
  int errors = 0;
  int cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycles, message);
    end
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  // exact models of the specification formulas

  function automatic wide_t floor_shift(input wide_t value, input int bits);
    return value >>> bits;
  endfunction

  function automatic logic residual_model(input logic [15:0] f, input logic f_valid, input logic [43:0] t16,
                                          input logic [15:0] tol, input logic line_valid, input logic [39:0] origin,
                                          input logic signed [31:0] a, input logic signed [27:0] b);
    logic [43:0] difference;
    wide_t t_rel;
    wide_t prediction;
    wide_t residual;
    difference = t16 - {origin[35:0], 8'h00};
    t_rel = wide_t'($signed(difference));
    // documented limit of the fit time: +-2^32
    if (t_rel > 128'sh0ffffffff) t_rel = 128'sh0ffffffff;
    if (t_rel < -128'sh100000000) t_rel = -128'sh100000000;
    prediction = wide_t'(a) + floor_shift(wide_t'(b) * t_rel, 16);
    residual = wide_t'({f, 8'h00}) - prediction;
    return line_valid && f_valid && (residual > wide_t'({tol, 8'h00}) || residual < -wide_t'({tol, 8'h00}));
  endfunction

  typedef struct {
    logic        positive;
    logic signed [27:0] b;
    logic signed [31:0] a;
    logic [15:0] f_start;
  } solution_t;

  function automatic solution_t solve_model(input wide_t s0, input wide_t s1, input wide_t s2, input wide_t s3,
                                            input wide_t s4, input wide_t start_offset);
    solution_t result;
    wide_t det, num, quotient, x, magnitude, p, start;
    det = s0 * s3 - s1 * s1;
    num = s0 * s4 - s1 * s2;
    result.positive = det > 0;
    result.b = '0;
    result.a = '0;
    result.f_start = '0;
    if (!result.positive) return result;
    magnitude = num < 0 ? -num : num;
    quotient = (magnitude <<< 24) / det;
    if (num >= 0) result.b = quotient > 128'sh7ffffff ? 28'sh7ffffff : 28'(quotient);
    else result.b = quotient > 128'sh8000000 ? 28'sh8000000 : 28'(-quotient);
    x = (s2 <<< 24) - wide_t'(result.b) * s1;
    magnitude = x < 0 ? -x : x;
    quotient = (magnitude >>> 16) / s0;
    if (x >= 0) result.a = quotient > 128'sh7fffffff ? 32'sh7fffffff : 32'(quotient);
    else result.a = quotient > 128'sh80000000 ? 32'sh80000000 : 32'(-quotient);
    p = floor_shift(wide_t'(result.b) * start_offset, 16);
    start = floor_shift(wide_t'(result.a) + p, 8);
    result.f_start = start < 0 ? 16'd0 : (start > 65535 ? 16'hffff : 16'(start));
    return result;
  endfunction

  // ---------------------------------------------------------------------------------
  // system under test: K residuals, the accumulate step and the solver, wired as the top

  logic            acc_valid = 0;
  logic            acc_first = 0;
  logic [5:0]      acc_frame_pos = 0;
  logic [39:0]     acc_time = 0;
  logic [16*K-1:0] acc_slot_f = 0;
  logic [K-1:0]    acc_slot_f_valid = 0;
  logic [44*K-1:0] acc_slot_t16 = 0;
  logic [15:0]     hop_tol = 16'd64;

  logic [K-1:0]   hop_flag;
  logic [8*K-1:0] hop_segment;
  logic line_valid, seg_open, snapshot_valid, line_invalidate, close_valid, close_start_valid, compare_clear;
  logic [7:0]  line_segment, seg_number;
  logic [39:0] line_origin, seg_origin;
  logic [31:0] line_a, close_stamp;
  logic [27:0] line_b, close_duration;
  logic [19:0] line_slope20, close_slope20;
  logic [15:0] line_f_start, close_f_start;
  logic [8:0]  seg_start_offset;
  logic [12:0] s0_sum, s0_carry;
  logic [32:0] s1_sum, s1_carry;
  logic [28:0] s2_sum, s2_carry;
  logic [51:0] s3_sum, s3_carry;
  logic [48:0] s4_sum, s4_carry;
  logic [10:0] first_age, last_age;

  for (genvar k = 0; k < K; k++) begin : slot
    fit_residual residual (
      .clk, .reset,
      .f(acc_slot_f[16*k+:16]), .f_valid(acc_slot_f_valid[k]), .t16(acc_slot_t16[44*k+:44]), .hop_tol,
      .line_valid, .line_segment, .line_origin, .line_a, .line_b,
      .hop_flag(hop_flag[k]), .hop_segment(hop_segment[8*k+:8])
    );
  end

  fit_accum accum (
    .clk, .reset,
    .acc_valid, .acc_first, .acc_frame_pos, .acc_time, .acc_slot_f, .acc_slot_f_valid, .acc_slot_t16,
    .hop_flag, .hop_segment,
    .line_valid, .line_segment, .line_slope20, .line_f_start,
    .seg_open, .seg_number, .seg_origin, .seg_start_offset, .snapshot_valid,
    .snap_s0_sum(s0_sum), .snap_s0_carry(s0_carry), .snap_s1_sum(s1_sum), .snap_s1_carry(s1_carry),
    .snap_s2_sum(s2_sum), .snap_s2_carry(s2_carry), .snap_s3_sum(s3_sum), .snap_s3_carry(s3_carry),
    .snap_s4_sum(s4_sum), .snap_s4_carry(s4_carry), .snap_first_age(first_age), .snap_last_age(last_age),
    .line_invalidate,
    .close_valid, .close_slope20, .close_duration, .close_f_start, .close_stamp, .close_start_valid, .compare_clear
  );

  fit_solve line_solver (
    .clk, .reset,
    .snapshot_valid,
    .snap_s0_sum(s0_sum), .snap_s0_carry(s0_carry), .snap_s1_sum(s1_sum), .snap_s1_carry(s1_carry),
    .snap_s2_sum(s2_sum), .snap_s2_carry(s2_carry), .snap_s3_sum(s3_sum), .snap_s3_carry(s3_carry),
    .snap_s4_sum(s4_sum), .snap_s4_carry(s4_carry), .snap_first_age(first_age), .snap_last_age(last_age),
    .seg_number, .seg_origin, .seg_start_offset, .line_invalidate,
    .line_valid, .line_segment, .line_origin, .line_a, .line_b, .line_slope20, .line_f_start
  );

  // ---------------------------------------------------------------------------------
  // block model

  typedef struct {
    logic        valid;
    logic        first;
    logic [5:0]  frame_pos;
    logic [39:0] time_value;
    logic [K-1:0] f_valid;
    logic [15:0] f [K];
    logic [43:0] t16 [K];
    logic [K-1:0] flag;
    logic [7:0]  flag_segment;
  } block_t;

  typedef struct {
    logic        valid;
    logic [7:0]  segment;
    logic [39:0] origin;
    logic signed [31:0] a;
    logic signed [27:0] b;
    logic [15:0] f_start;
  } line_t;

  typedef struct {
    int          due;
    logic        accepted;
    logic [7:0]  segment;
    line_t       line;
  } result_t;

  block_t  history [4];
  line_t   model_line;
  result_t pending [$];

  logic        m_open = 0;
  logic [7:0]  m_number = 0;
  logic [39:0] m_origin;
  logic [43:0] m_start;
  logic        m_start_valid;
  logic        m_pending_start_valid = 0;
  wide_t       m_sums [5];
  logic [39:0] m_first_block, m_last_block;
  logic        m_has_crossing;

  // expected registered outputs after the edge
  logic        x_close_valid, x_close_start_valid, x_compare_clear, x_snapshot;
  logic [19:0] x_close_slope20;
  logic [27:0] x_close_duration;
  logic [15:0] x_close_f_start;
  logic [31:0] x_close_stamp;
  wide_t       x_snapshot_sums [5];

  int count_hops = 0, count_installs = 0, count_discards = 0, count_firsts = 0, count_snapshots = 0;
  int count_rejected = 0, count_ignored_flags = 0, count_expired_hops = 0, count_d1 = 0, count_d2 = 0;
  int hop_offsets [64];
  int last_open_block = -100;
  int block_index = 0;

  function automatic wide_t signed_time(input logic [43:0] t16, input logic [39:0] origin);
    logic [43:0] difference;
    difference = t16 - {origin[35:0], 8'h00};
    return wide_t'($signed(difference));
  endfunction

  task automatic model_add(input block_t blk, input int from_slot, input logic [39:0] origin);
    for (int k = from_slot; k < K; k++) begin
      if (blk.f_valid[k]) begin
        wide_t t;
        t = signed_time(blk.t16[k], origin);
        m_sums[0] += 1;
        m_sums[1] += t;
        m_sums[2] += wide_t'(blk.f[k]);
        m_sums[3] += t * t;
        m_sums[4] += t * wide_t'(blk.f[k]);
        if (!m_has_crossing) m_first_block = blk.time_value;
        m_last_block = blk.time_value;
        m_has_crossing = 1'b1;
      end
    end
  endtask

  task automatic model_open(input block_t blk, input int from_slot, input logic [43:0] start, input logic start_valid);
    m_open = 1'b1;
    m_number = m_number + 1'b1;
    m_origin = blk.time_value;
    m_start = start;
    m_start_valid = start_valid;
    for (int i = 0; i < 5; i++) m_sums[i] = 0;
    m_has_crossing = 1'b0;
    last_open_block = block_index;
    model_add(blk, from_slot, blk.time_value);
  endtask

  task automatic model_open_if_any(input block_t blk);
    for (int k = 0; k < K; k++) begin
      if (blk.f_valid[k]) begin
        model_open(blk, 0, blk.t16[k], m_pending_start_valid);
        return;
      end
    end
  endtask

  // one accumulate step A(b); returns whether it invalidates the line
  task automatic model_step(input block_t blk, output logic invalidate);
    logic has_line, expired;
    int hop;
    invalidate = 1'b0;
    x_close_valid = 1'b0;
    x_compare_clear = 1'b0;
    x_snapshot = 1'b0;
    if (!blk.valid) return;
    block_index++;
    has_line = model_line.valid && model_line.segment == m_number;
    expired = m_open && (blk.time_value - m_origin) >= 40'(FIT_WINDOW_BLOCKS);
    hop = -1;
    for (int k = K - 1; k >= 0; k--) begin
      if (blk.f_valid[k] && blk.flag[k]) begin
        if (blk.flag_segment == m_number) hop = k;
        else count_ignored_flags++;
      end
    end
    if (blk.first) begin
      count_firsts++;
      m_open = 1'b0;
      x_compare_clear = 1'b1;
      invalidate = 1'b1;
      m_pending_start_valid = 1'b0;
      model_open_if_any(blk);
    end else if (m_open && expired && !has_line) begin
      count_discards++;
      m_open = 1'b0;
      x_compare_clear = 1'b1;
      invalidate = 1'b1;
      m_pending_start_valid = 1'b1;
    end else if (m_open && has_line && hop >= 0) begin
      wide_t duration;
      count_hops++;
      if (expired) count_expired_hops++;
      hop_offsets[blk.frame_pos]++;
      duration = wide_t'(blk.t16[hop]) - wide_t'(m_start);
      x_close_valid = 1'b1;
      x_close_slope20 = model_line.b[27:8];
      x_close_f_start = model_line.f_start;
      x_close_duration = duration > 128'sh0fffffff ? 28'hfffffff : 28'(duration);
      x_close_stamp = blk.t16[hop][31:0];
      x_close_start_valid = m_start_valid;
      invalidate = 1'b1;
      model_open(blk, hop + 1, blk.t16[hop], 1'b1);
    end else if (m_open && !expired) begin
      if (block_index - last_open_block == 1) count_d1++;
      if (block_index - last_open_block == 2) count_d2++;
      model_add(blk, 0, m_origin);
    end else if (!m_open) begin
      model_open_if_any(blk);
    end

    if (blk.frame_pos == 6'd63 && m_open && (blk.time_value - m_origin) < 40'(FIT_WINDOW_BLOCKS)) begin
      result_t result;
      solution_t solution;
      x_snapshot = 1'b1;
      count_snapshots++;
      for (int i = 0; i < 5; i++) x_snapshot_sums[i] = m_sums[i];
      solution = solve_model(m_sums[0], m_sums[1], m_sums[2], m_sums[3], m_sums[4],
                             signed_time(m_start, m_origin));
      result.due = cycles + 60;
      result.accepted = solution.positive && m_sums[0] >= MIN_LINE_CROSSINGS
                        && (m_last_block - m_first_block) >= 40'(MIN_LINE_SPAN_BLOCKS);
      if (!result.accepted) count_rejected++;
      result.segment = m_number;
      result.line.valid = 1'b1;
      result.line.segment = m_number;
      result.line.origin = m_origin;
      result.line.a = solution.a;
      result.line.b = solution.b;
      result.line.f_start = solution.f_start;
      pending.push_back(result);
    end
  endtask

  // the line register at the edge that ends this cycle
  task automatic model_line_update(input logic invalidate);
    while (pending.size() > 0 && pending[0].due <= cycles) begin
      result_t result;
      result = pending.pop_front();
      if (result.due == cycles && result.accepted && m_open && m_number == result.segment && !invalidate) begin
        model_line = result.line;
        count_installs++;
      end
    end
    if (invalidate) model_line.valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------
  // stimulus: piecewise linear frequency with hops, outliers, sparse stretches, gaps

  logic [39:0] stim_time = 40'h12_3456_7000;
  logic [5:0]  stim_frame = 6'd17;
  int          stim_gap = 0;
  logic        stim_first_next = 1'b1;
  real         stim_base = 5000.0;
  real         stim_slope = 0.0;
  logic [43:0] stim_anchor = 0;
  int          stim_until_hop = 200;
  int          stim_density = 90;
  int          stim_sparse = 0;
  int          stim_second_hop = 0;

  function automatic real new_base(input real old);
    real next;
    next = 2000.0 + real'(random_below(30000));
    if ((next - old) < 400.0 && (old - next) < 400.0) next = old + 1000.0;
    return next;
  endfunction

  task automatic stimulus_block(output block_t blk);
    int times [K];
    blk.valid = 1'b0;
    blk.first = 1'b0;
    blk.frame_pos = 0;
    blk.time_value = 0;
    blk.f_valid = '0;
    blk.flag = '0;
    blk.flag_segment = 0;
    for (int k = 0; k < K; k++) begin
      blk.f[k] = 0;
      blk.t16[k] = 0;
    end
    if (stim_gap > 0) begin
      stim_gap--;
      stim_time = stim_time + 1;
      stim_frame = stim_frame + 1'b1;
      return;
    end
    blk.valid = 1'b1;
    blk.first = stim_first_next;
    stim_first_next = 1'b0;
    if (random_below(6000) == 0) begin
      stim_gap = 1 + random_below(6);
      stim_first_next = 1'b1;
    end
    if (random_below(20000) == 0) begin
      stim_first_next = 1'b1;
    end
    blk.time_value = stim_time;
    blk.frame_pos = stim_frame;

    // hops of the tone, sometimes twice within two blocks
    if (stim_second_hop > 0) begin
      stim_second_hop--;
      if (stim_second_hop == 0) stim_base = new_base(stim_base);
    end
    stim_until_hop--;
    if (stim_until_hop <= 0) begin
      stim_base = new_base(stim_base);
      stim_slope = (real'(random_below(2001)) - 1000.0) / 64000.0;
      stim_anchor = {stim_time[35:0], 8'h00};
      case (random_below(10))
        0: stim_until_hop = 2100 + random_below(1500);
        1: stim_until_hop = 90 + random_below(20);
        default: stim_until_hop = 96 + random_below(400);
      endcase
      if (random_below(4) == 0) stim_second_hop = 1 + random_below(2);
      if (random_below(8) == 0) stim_sparse = 2200 + random_below(800);
      stim_density = 30 + random_below(70);
    end
    if (stim_sparse > 0) stim_sparse--;

    // sorted crossing times within the block
    for (int k = 0; k < K; k++) times[k] = -16 + random_below(257);
    times.sort();
    for (int k = 0; k < K; k++) begin
      logic present;
      real frequency;
      present = stim_sparse > 0 ? (random_below(700) == 0) : (random_below(100) < stim_density);
      if (k > 0 && times[k] == times[k-1]) present = 1'b0;
      blk.t16[k] = {stim_time[35:0], 8'h00} + 44'(signed'(times[k]));
      if (present && random_below(30) != 0) begin
        frequency = stim_base + stim_slope * real'(signed'(blk.t16[k] - stim_anchor)) + real'(random_below(9)) - 4.0;
        if (random_below(400) == 0) frequency = frequency + 2000.0;
        if (frequency < 40.0) frequency = 40.0;
        if (frequency > 65535.0) frequency = 65535.0;
        blk.f[k] = 16'(int'(frequency));
        blk.f_valid[k] = 1'b1;
      end
    end
    stim_time = stim_time + 1;
    stim_frame = stim_frame + 1'b1;
  endtask

  // ---------------------------------------------------------------------------------
  // checks after each edge

  function automatic wide_t resolve(input logic [63:0] sum_bits, input logic [63:0] carry_bits, input int width,
                                    input logic is_signed);
    logic [63:0] total;
    total = sum_bits + carry_bits;
    total = total & ((64'd1 << width) - 1);
    if (is_signed && total[width-1]) return wide_t'(total) - (wide_t'(1) <<< width);
    return wide_t'(total);
  endfunction

  logic snapshot_seen = 0;

  task automatic check_outputs();
    if (close_valid !== x_close_valid) fail($sformatf("close_valid %b expected %b", close_valid, x_close_valid));
    else if (x_close_valid) begin
      if (close_slope20 !== x_close_slope20 || close_f_start !== x_close_f_start || close_duration !== x_close_duration
          || close_stamp !== x_close_stamp || close_start_valid !== x_close_start_valid) begin
        fail($sformatf("close record %h %h %h %h %b expected %h %h %h %h %b", close_slope20, close_f_start,
                       close_duration, close_stamp, close_start_valid, x_close_slope20, x_close_f_start,
                       x_close_duration, x_close_stamp, x_close_start_valid));
      end
    end
    if (compare_clear !== x_compare_clear) fail("compare_clear");
    if (snapshot_valid !== x_snapshot) fail($sformatf("snapshot_valid %b expected %b", snapshot_valid, x_snapshot));
    else if (x_snapshot) begin
      if (resolve(64'(s0_sum), 64'(s0_carry), 13, 0) != x_snapshot_sums[0]
          || resolve(64'(s1_sum), 64'(s1_carry), 33, 1) != x_snapshot_sums[1]
          || resolve(64'(s2_sum), 64'(s2_carry), 29, 0) != x_snapshot_sums[2]
          || resolve(64'(s3_sum), 64'(s3_carry), 52, 0) != x_snapshot_sums[3]
          || resolve(64'(s4_sum), 64'(s4_carry), 49, 1) != x_snapshot_sums[4]) begin
        fail($sformatf("snapshot sums %0d %0d %0d %0d %0d expected %0d %0d %0d %0d %0d",
                       resolve(64'(s0_sum), 64'(s0_carry), 13, 0), resolve(64'(s1_sum), 64'(s1_carry), 33, 1),
                       resolve(64'(s2_sum), 64'(s2_carry), 29, 0), resolve(64'(s3_sum), 64'(s3_carry), 52, 0),
                       resolve(64'(s4_sum), 64'(s4_carry), 49, 1), x_snapshot_sums[0], x_snapshot_sums[1],
                       x_snapshot_sums[2], x_snapshot_sums[3], x_snapshot_sums[4]));
      end
    end
    if (seg_open !== m_open || (m_open && seg_number !== m_number)) fail("segment state");
    if (line_valid !== model_line.valid) fail($sformatf("line_valid %b expected %b", line_valid, model_line.valid));
    else if (line_valid) begin
      if (line_segment !== model_line.segment || line_origin !== model_line.origin || line_a !== model_line.a
          || line_b !== model_line.b || line_f_start !== model_line.f_start || line_slope20 !== model_line.b[27:8]) begin
        fail($sformatf("line %h %h %h %h %h expected %h %h %h %h %h", line_segment, line_origin, line_a, line_b,
                       line_f_start, model_line.segment, model_line.origin, model_line.a, model_line.b,
                       model_line.f_start));
      end
    end
  endtask

  task automatic run_system(input int total_cycles);
    block_t blk;
    logic invalidate;
    model_line.valid = 1'b0;
    for (int i = 0; i < 4; i++) history[i].valid = 1'b0;
    for (int c = 0; c < total_cycles; c++) begin
      stimulus_block(blk);
      // residual of the presented block reads the line as it stands now
      for (int k = 0; k < K; k++) begin
        blk.flag[k] = residual_model(blk.f[k], blk.f_valid[k], blk.t16[k], hop_tol, model_line.valid,
                                     model_line.origin, model_line.a, model_line.b);
      end
      blk.flag_segment = model_line.segment;
      acc_valid <= blk.valid;
      acc_first <= blk.first;
      acc_frame_pos <= blk.frame_pos;
      acc_time <= blk.time_value;
      for (int k = 0; k < K; k++) begin
        acc_slot_f[16*k+:16] <= blk.f[k];
        acc_slot_f_valid[k] <= blk.f_valid[k];
        acc_slot_t16[44*k+:44] <= blk.t16[k];
      end
      history[3] = history[2];
      history[2] = history[1];
      history[1] = history[0];
      history[0] = blk;
      // flags of the block now at the accumulate step
      if (history[3].valid) begin
        for (int k = 0; k < K; k++) begin
          if (hop_flag[k] !== history[3].flag[k]) fail($sformatf("hop_flag slot %0d", k));
          if (history[3].flag[k] && hop_segment[8*k+:8] !== history[3].flag_segment) fail("hop_segment");
        end
      end
      model_step(history[3], invalidate);
      model_line_update(invalidate);
      @(posedge clk);
      #0.1;
      cycles++;
      check_outputs();
    end
  endtask

  // ---------------------------------------------------------------------------------
  // solver arithmetic on random sums, through a second solver

  logic        r_snapshot = 0;
  logic [12:0] r_s0_sum = 0, r_s0_carry = 0;
  logic [32:0] r_s1_sum = 0, r_s1_carry = 0;
  logic [28:0] r_s2_sum = 0, r_s2_carry = 0;
  logic [51:0] r_s3_sum = 0, r_s3_carry = 0;
  logic [48:0] r_s4_sum = 0, r_s4_carry = 0;
  logic [10:0] r_first = 0, r_last = 0;
  logic [7:0]  r_number = 0;
  logic [39:0] r_origin = 0;
  logic [8:0]  r_offset = 0;
  logic        r_invalidate = 0;
  logic        r_line_valid;
  logic [7:0]  r_line_segment;
  logic [39:0] r_line_origin;
  logic [31:0] r_line_a;
  logic [27:0] r_line_b;
  logic [19:0] r_line_slope20;
  logic [15:0] r_line_f_start;

  fit_solve random_solve (
    .clk, .reset,
    .snapshot_valid(r_snapshot),
    .snap_s0_sum(r_s0_sum), .snap_s0_carry(r_s0_carry), .snap_s1_sum(r_s1_sum), .snap_s1_carry(r_s1_carry),
    .snap_s2_sum(r_s2_sum), .snap_s2_carry(r_s2_carry), .snap_s3_sum(r_s3_sum), .snap_s3_carry(r_s3_carry),
    .snap_s4_sum(r_s4_sum), .snap_s4_carry(r_s4_carry), .snap_first_age(r_first), .snap_last_age(r_last),
    .seg_number(r_number), .seg_origin(r_origin), .seg_start_offset(r_offset), .line_invalidate(r_invalidate),
    .line_valid(r_line_valid), .line_segment(r_line_segment), .line_origin(r_line_origin), .line_a(r_line_a),
    .line_b(r_line_b), .line_slope20(r_line_slope20), .line_f_start(r_line_f_start)
  );

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic run_solver(input int trials);
    int accepted = 0, saturated = 0;
    int count_slope_boundary = 0, count_det_one = 0, count_det_large = 0;
    for (int trial = 0; trial < trials; trial++) begin
      wide_t s [5];
      wide_t carry [5];
      int widths [5] = '{13, 33, 29, 52, 49};
      solution_t expected;
      logic eligible;
      logic invalidate_late;
      logic [27:0] old_b;
      logic [31:0] old_a;
      logic old_valid;
      int mode;
      mode = random_below(5);
      if (mode == 4) begin
        // divider corners: det of 1, det near 2^64 and 2^65, quotients at the saturation
        // boundaries of both signs
        int corner;
        wide_t target;
        corner = random_below(3);
        for (int i = 0; i < 5; i++) s[i] = 0;
        if (corner == 0) begin
          // S0 = 10, S1 = 7, S3 = 5 give det = 1, and num = 10*S4 - 7*S2 reaches every value
          target = wide_t'(random_below(41)) - 20;
          s[0] = 10;
          s[1] = 7;
          s[3] = 5;
          s[2] = ((-3 * target) % 10 + 10) % 10;
          s[4] = (target + 7 * s[2]) / 10;
        end else if (corner == 1) begin
          // S1 = 0: b = floor(|S4| * 2^24 / S3) with S4 = +-(8 * S3 + delta)
          s[0] = 8 + random_below(8000);
          s[3] = wide_t'(random64() >> (19 + random_below(44))) + 1;
          s[4] = 8 * s[3] + wide_t'(random_below(5)) - 2;
          if (random_below(2) == 1) s[4] = -s[4];
          s[2] = wide_t'(random_below(1 << 20));
        end else begin
          // det close to 2^64 or 2^65
          s[0] = random_below(2) == 1 ? 8191 : 4096;
          s[3] = (wide_t'(1) <<< 52) - 1 - wide_t'(random_below(1 << 16));
          s[1] = wide_t'(random_below(1 << 30)) - (1 << 29);
          s[2] = wide_t'(random64() >> 35);
          s[4] = wide_t'(random64() >> 16) - (wide_t'(1) <<< 47);
        end
        if (s[0] * s[3] - s[1] * s[1] == 1) count_det_one++;
        if (s[0] * s[3] - s[1] * s[1] >= (wide_t'(1) <<< 63)) count_det_large++;
      end else if (mode < 2) begin
        // sums of a real point set
        int n;
        int t_base;
        n = 8 + random_below(mode == 0 ? 40 : 3000);
        t_base = random_below(1 << 18);
        for (int i = 0; i < 5; i++) s[i] = 0;
        for (int i = 0; i < n; i++) begin
          wide_t t, f;
          t = wide_t'(t_base + random_below(1 << (1 + random_below(18)))) - 16;
          if (t > 524287) t = 524287;
          f = wide_t'(random_below(mode == 0 ? 65536 : 200)) + (mode == 0 ? 0 : 20000 + (t >>> 8));
          s[0] += 1;
          s[1] += t;
          s[2] += f;
          s[3] += t * t;
          s[4] += t * f;
        end
      end else begin
        // unconstrained bit patterns: saturation, negative determinants, large quotients
        for (int i = 0; i < 5; i++) begin
          logic [63:0] bits;
          int width;
          width = 1 + random_below((i == 1 || i == 4) ? widths[i] - 1 : widths[i]);
          bits = random64() & ((64'd1 << width) - 1);
          s[i] = wide_t'(bits);
          if ((i == 1 || i == 4) && random_below(2) == 1) s[i] = -s[i];
        end
        if (mode == 3) begin
          s[0] = 8 + random_below(8);
          s[3] = (s[1] * s[1]) / s[0] + wide_t'(random_below(1000));
        end
        if (s[3] >= (wide_t'(1) <<< 52)) s[3] = (wide_t'(1) <<< 52) - 1;
        if (s[0] == 0) s[0] = 1;
      end
      for (int i = 0; i < 5; i++) carry[i] = wide_t'(random64());
      r_s0_carry = 13'(carry[0]);
      r_s0_sum = 13'(s[0] - carry[0]);
      r_s1_carry = 33'(carry[1]);
      r_s1_sum = 33'(s[1] - carry[1]);
      r_s2_carry = 29'(carry[2]);
      r_s2_sum = 29'(s[2] - carry[2]);
      r_s3_carry = 52'(carry[3]);
      r_s3_sum = 52'(s[3] - carry[3]);
      r_s4_carry = 49'(carry[4]);
      r_s4_sum = 49'(s[4] - carry[4]);
      r_first = 11'(random_below(600));
      r_last = 11'(random_below(2048));
      r_number = 8'($urandom);
      r_origin = 40'(random64());
      r_offset = 9'(random_below(257) - 16);
      eligible = s[0] >= MIN_LINE_CROSSINGS && r_last >= r_first && (r_last - r_first) >= MIN_LINE_SPAN_BLOCKS;
      expected = solve_model(s[0], s[1], s[2], s[3], s[4], wide_t'($signed(r_offset)));
      invalidate_late = random_below(10) == 0;
      old_valid = r_line_valid;
      old_b = r_line_b;
      old_a = r_line_a;
      r_snapshot <= 1'b1;
      @(posedge clk);
      #0.1;
      r_snapshot <= 1'b0;
      // the install edge is 60 cycles after the snapshot edge
      for (int c = 1; c < 60; c++) begin
        r_invalidate <= invalidate_late && c == 59;
        @(posedge clk);
        #0.1;
        r_invalidate <= 1'b0;
        if (c < 59 && (r_line_valid !== old_valid || (old_valid && (r_line_b !== old_b || r_line_a !== old_a)))) begin
          fail($sformatf("solver line changed early at %0d", c));
        end
      end
      if (invalidate_late) begin
        if (r_line_valid !== 1'b0) fail("invalidate at the install edge did not win");
      end else if (eligible && expected.positive) begin
        accepted++;
        if (expected.b == 28'sh7ffffff || expected.b == 28'sh8000000 || expected.a == 32'sh7fffffff
            || expected.a == 32'sh80000000) saturated++;
        if (expected.b == 28'sh7ffffff || expected.b == 28'sh8000000 || expected.b == 28'sh7fffffe
            || expected.b == 28'sh8000001) count_slope_boundary++;
        if (r_line_valid !== 1'b1 || r_line_b !== expected.b || r_line_a !== expected.a
            || r_line_f_start !== expected.f_start || r_line_segment !== r_number || r_line_origin !== r_origin
            || r_line_slope20 !== expected.b[27:8]) begin
          fail($sformatf("solver mode %0d: b %h a %h f %h expected %h %h %h (s %0d %0d %0d %0d %0d)", mode,
                         r_line_b, r_line_a, r_line_f_start, expected.b, expected.a, expected.f_start,
                         s[0], s[1], s[2], s[3], s[4]));
        end
      end else begin
        if (r_line_valid !== old_valid || (old_valid && (r_line_b !== old_b || r_line_a !== old_a))) begin
          fail("solver changed the line for a rejected snapshot");
        end
      end
      repeat (random_below(6)) @(posedge clk);
      #0.1;
    end
    $display("solver trials %0d accepted %0d saturated %0d, slope boundaries %0d, det of 1 %0d, det above 2^63 %0d",
             trials, accepted, saturated, count_slope_boundary, count_det_one, count_det_large);
    if (accepted < trials / 4 || saturated == 0 || count_slope_boundary < 20 || count_det_one < 20
        || count_det_large < 20) begin
      fail("solver stimulus too weak");
    end
  endtask

  // ---------------------------------------------------------------------------------
  // residual against random lines, near the tolerance window and at large fit times

  logic [15:0] q_f = 0;
  logic        q_f_valid = 0;
  logic [43:0] q_t16 = 0;
  logic [15:0] q_tol = 0;
  logic        q_line_valid = 0;
  logic [7:0]  q_segment = 0;
  logic [39:0] q_origin = 0;
  logic [31:0] q_a = 0;
  logic [27:0] q_b = 0;
  logic        q_flag;
  logic [7:0]  q_flag_segment;

  fit_residual random_residual (
    .clk, .reset, .f(q_f), .f_valid(q_f_valid), .t16(q_t16), .hop_tol(q_tol), .line_valid(q_line_valid),
    .line_segment(q_segment), .line_origin(q_origin), .line_a(q_a), .line_b(q_b),
    .hop_flag(q_flag), .hop_segment(q_flag_segment)
  );

  task automatic run_residual(input int trials);
    logic expected [4];
    logic [7:0] segments [4];
    int flagged = 0;
    for (int i = 0; i < 4; i++) expected[i] = 1'b0;
    for (int trial = 0; trial < trials + 3; trial++) begin
      wide_t t_rel, prediction, target;
      int scale;
      scale = random_below(38);
      q_origin = 40'(random64());
      t_rel = wide_t'(random64() & ((64'd1 << scale) - 1));
      if (random_below(8) == 0) t_rel = -wide_t'(random_below(17));
      q_t16 = {q_origin[35:0], 8'h00} + 44'(t_rel);
      q_b = 28'($urandom);
      if (random_below(2) == 0) q_b = 28'($signed(q_b) >>> random_below(28));
      q_a = $urandom;
      if (random_below(2) == 0) q_a = 32'($signed(q_a) >>> random_below(24));
      q_tol = 16'($urandom >> random_below(16));
      if (t_rel > 128'sh0ffffffff) t_rel = 128'sh0ffffffff;
      prediction = wide_t'($signed(q_a)) + floor_shift(wide_t'($signed(q_b)) * t_rel, 16);
      target = prediction + (random_below(2) == 0 ? 1 : -1) * wide_t'({q_tol, 8'h00})
             + wide_t'(random_below(512)) - 256;
      target = floor_shift(target, 8);
      q_f = (target < 0) ? 16'(random_below(4)) : (target > 65535 ? 16'hffff - 16'(random_below(4)) : 16'(target));
      q_f_valid = random_below(10) != 0;
      q_line_valid = random_below(10) != 0;
      q_segment = 8'($urandom);
      if (trial >= 3 && q_flag !== expected[2]) fail($sformatf("residual flag %b expected %b", q_flag, expected[2]));
      if (trial >= 3 && q_flag_segment !== segments[2]) fail("residual segment");
      if (trial >= 3 && expected[2]) flagged++;
      expected[2] = expected[1];
      expected[1] = expected[0];
      expected[0] = residual_model(q_f, q_f_valid, q_t16, q_tol, q_line_valid, q_origin, $signed(q_a), $signed(q_b));
      segments[2] = segments[1];
      segments[1] = segments[0];
      segments[0] = q_segment;
      @(posedge clk);
      #0.1;
    end
    $display("residual trials %0d flagged %0d", trials, flagged);
    if (flagged < trials / 5 || flagged > trials * 4 / 5) fail("residual stimulus unbalanced");
  endtask

  // ---------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) hop_offsets[i] = 0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    if (test_name == "system") begin
      int missing;
      run_system(400000);
      missing = 0;
      for (int i = 0; i < 64; i++) if (hop_offsets[i] == 0) missing++;
      $display("blocks %0d hops %0d (expired %0d) installs %0d discards %0d firsts %0d snapshots %0d rejected %0d",
               block_index, count_hops, count_expired_hops, count_installs, count_discards, count_firsts,
               count_snapshots, count_rejected);
      $display("ignored stale flags %0d, adds one block after an opening %0d, two blocks %0d, frame offsets without a hop %0d",
               count_ignored_flags, count_d1, count_d2, missing);
      if (count_hops < 300 || count_expired_hops == 0 || count_discards == 0 || count_firsts < 10 || missing > 0
          || count_ignored_flags == 0) begin
        fail("system stimulus too weak");
      end
    end else if (test_name == "solver") begin
      run_solver(3000);
    end else if (test_name == "residual") begin
      run_residual(200000);
    end else begin
      fail("unknown test");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
