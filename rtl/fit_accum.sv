// Segment state and carry-save least-squares sums of the fit.
// Three term stages turn each block's crossings into block-relative sums and into
// origin-relative sums for the age that the segment will have when the block reaches the
// accumulate step. The step itself is the only one-cycle loop: it either reloads the sums
// with block-relative terms (first block, hop or opening) or adds the origin-relative
// terms, which arrive as sum and carry, through a 4:2 compressor. An opening one or two
// blocks earlier makes the age exactly 1 or 2, so those two cases use terms rebuilt from
// the block sums by shifts.
module fit_accum
  import rupert_pkg::*;
#(
  parameter int K = CROSSING_SLOTS
) (
  input  logic            clk,
  input  logic            reset,

  // stage 14 crossings
  input  logic            acc_valid,
  input  logic            acc_first,
  input  logic [5:0]      acc_frame_pos,
  input  logic [39:0]     acc_time,
  input  logic [16*K-1:0] acc_slot_f,
  input  logic [K-1:0]    acc_slot_f_valid,
  input  logic [44*K-1:0] acc_slot_t16,

  // stage 17 residual flags
  input  logic [K-1:0]    hop_flag,
  input  logic [8*K-1:0]  hop_segment,

  // line register
  input  logic            line_valid,
  input  logic [7:0]      line_segment,
  input  logic [19:0]     line_slope20,
  input  logic [15:0]     line_f_start,

  // segment state and snapshot
  output logic            seg_open,
  output logic [7:0]      seg_number,
  output logic [39:0]     seg_origin,
  output logic [8:0]      seg_start_offset,
  output logic            snapshot_valid,
  output logic [12:0]     snap_s0_sum,
  output logic [12:0]     snap_s0_carry,
  output logic [32:0]     snap_s1_sum,
  output logic [32:0]     snap_s1_carry,
  output logic [28:0]     snap_s2_sum,
  output logic [28:0]     snap_s2_carry,
  output logic [51:0]     snap_s3_sum,
  output logic [51:0]     snap_s3_carry,
  output logic [48:0]     snap_s4_sum,
  output logic [48:0]     snap_s4_carry,
  output logic [10:0]     snap_first_age,
  output logic [10:0]     snap_last_age,
  output logic            line_invalidate,

  // closed segment record
  output logic            close_valid,
  output logic [19:0]     close_slope20,
  output logic [27:0]     close_duration,
  output logic [15:0]     close_f_start,
  output logic [31:0]     close_stamp,
  output logic            close_start_valid,
  output logic            compare_clear
);

  localparam int COUNT_BITS = $clog2(K + 1);
  localparam int TERM_AGE_BITS = 12;
  localparam logic [TERM_AGE_BITS-1:0] TERM_AGE_LIMIT = TERM_AGE_BITS'(FIT_WINDOW_BLOCKS + 3);

  // One term vector packs S0 to S4 at their full widths, S0 in the low bits.
  typedef struct packed {
    logic [SUM_TF_BITS-1:0]    tf;
    logic [SUM_TT_BITS-1:0]    tt;
    logic [SUM_F_BITS-1:0]     f;
    logic [SUM_T_BITS-1:0]     t;
    logic [SUM_COUNT_BITS-1:0] count;
  } sums_t;

  // Block-relative terms of one block, at the widths they can reach for K up to 3.
  localparam int BLOCK_T_BITS = 12;
  localparam int BLOCK_F_BITS = 18;
  localparam int BLOCK_TT_BITS = 18;
  localparam int BLOCK_TF_BITS = 27;

  typedef struct packed {
    logic signed [BLOCK_TF_BITS-1:0] tf;
    logic [BLOCK_TT_BITS-1:0]        tt;
    logic [BLOCK_F_BITS-1:0]         f;
    logic signed [BLOCK_T_BITS-1:0]  t;
    logic [COUNT_BITS-1:0]           count;
  } block_terms_t;

  function automatic block_terms_t block_terms(input logic [COUNT_BITS-1:0] count, input logic signed [31:0] time_sum,
                                               input logic [31:0] frequency_sum, input logic [31:0] square_sum,
                                               input logic signed [31:0] product_sum);
    block_terms_t terms;
    terms.count = count;
    terms.t = BLOCK_T_BITS'(time_sum);
    terms.f = BLOCK_F_BITS'(frequency_sum);
    terms.tt = BLOCK_TT_BITS'(square_sum);
    terms.tf = BLOCK_TF_BITS'(product_sum);
    return terms;
  endfunction

  function automatic sums_t widen_block(input block_terms_t terms);
    sums_t wide;
    wide.count = SUM_COUNT_BITS'(terms.count);
    wide.t = SUM_T_BITS'(terms.t);
    wide.f = SUM_F_BITS'(terms.f);
    wide.tt = SUM_TT_BITS'(terms.tt);
    wide.tf = SUM_TF_BITS'(terms.tf);
    return wide;
  endfunction

  // stage 15: per-slot block-relative terms
  logic [K-1:0]              slot_valid;
  logic signed [8:0]         slot_time [K];
  logic [15:0]               slot_frequency [K];
  logic [COUNT_BITS-1:0]     count_all;
  logic signed [31:0]        time_all;
  logic [31:0]               frequency_all;
  logic [8:0]                start_all;
  logic signed [17:0]        slot_square [K];
  logic signed [24:0]        slot_product [K];
  logic signed [8:0]         raw_time [K];

  always_comb begin
    count_all = '0;
    time_all = '0;
    frequency_all = '0;
    start_all = '0;
    for (int k = K - 1; k >= 0; k--) begin
      slot_valid[k] = acc_valid && acc_slot_f_valid[k];
      raw_time[k] = {acc_slot_t16[44*k+8] ^ acc_time[0], acc_slot_t16[44*k+:8]};
      slot_time[k] = '0;
      slot_frequency[k] = '0;
      if (slot_valid[k]) begin
        slot_time[k] = raw_time[k];
        slot_frequency[k] = acc_slot_f[16*k+:16];
        start_all = slot_time[k];
      end
      count_all = count_all + COUNT_BITS'(slot_valid[k]);
      time_all = time_all + 32'(slot_time[k]);
      frequency_all = frequency_all + 32'(slot_frequency[k]);
    end
  end

  // t * f as nine rows, four carry-save levels and one adder
  function automatic logic [49:0] add3_product(input logic [24:0] first, input logic [24:0] second,
                                               input logic [24:0] third);
    logic [24:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[23:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [24:0] array_product(input logic signed [8:0] time_value, input logic [15:0] frequency);
    logic [24:0] rows [9];
    logic [24:0] level1 [6];
    logic [24:0] level2 [4];
    logic [24:0] level3 [3];
    logic [24:0] total_sum;
    logic [24:0] total_carry;
    for (int row = 0; row < 8; row++) begin
      rows[row] = time_value[row] ? 25'(frequency) << row : '0;
    end
    // the sign bit weighs -2^8: the inverted row, with its +1 in the free low bit of a carry
    rows[8] = time_value[8] ? ~(25'(frequency) << 8) : '0;
    {level1[1], level1[0]} = add3_product(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = add3_product(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = add3_product(rows[6], rows[7], rows[8]);
    level1[1][0] = time_value[8];
    {level2[1], level2[0]} = add3_product(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add3_product(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = add3_product(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {total_carry, total_sum} = add3_product(level3[0], level3[1], level3[2]);
    return total_sum + total_carry;
  endfunction

  // t * t modulo 2^16, the width kept of the square, as t * (t modulo 2^16) in the same
  // nine rows
  function automatic logic [31:0] add3_square(input logic [15:0] first, input logic [15:0] second,
                                              input logic [15:0] third);
    logic [15:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[14:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [15:0] array_square(input logic signed [8:0] time_value);
    logic [15:0] extended;
    logic [15:0] rows [9];
    logic [15:0] level1 [6];
    logic [15:0] level2 [4];
    logic [15:0] level3 [3];
    logic [15:0] total_sum;
    logic [15:0] total_carry;
    extended = 16'(time_value);
    for (int row = 0; row < 8; row++) begin
      rows[row] = time_value[row] ? extended << row : '0;
    end
    rows[8] = time_value[8] ? ~(extended << 8) : '0;
    {level1[1], level1[0]} = add3_square(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = add3_square(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = add3_square(rows[6], rows[7], rows[8]);
    level1[1][0] = time_value[8];
    {level2[1], level2[0]} = add3_square(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add3_square(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = add3_square(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {total_carry, total_sum} = add3_square(level3[0], level3[1], level3[2]);
    return total_sum + total_carry;
  endfunction

  always_comb begin
    for (int k = 0; k < K; k++) begin
      slot_product[k] = $signed(array_product(raw_time[k], acc_slot_f[16*k+:16]));
      slot_square[k] = 18'(array_square(raw_time[k]));
    end
  end

  logic                     valid15;
  logic                     first15;
  logic                     tick15;
  logic [39:0]              time15;
  logic [K-1:0]             slot_valid15;
  logic signed [8:0]        slot_time15 [K];
  logic [15:0]              slot_frequency15 [K];
  logic [15:0]              slot_square15 [K];
  logic signed [24:0]       slot_product15 [K];
  logic [COUNT_BITS-1:0]    count15;
  logic signed [11:0]       time_sum15;
  logic [17:0]              frequency_sum15;
  logic [8:0]               start15;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid15 <= 1'b0;
    end else begin
      valid15 <= acc_valid;
    end
    first15 <= acc_first;
    tick15 <= acc_frame_pos == 6'd63;
    time15 <= acc_time;
    for (int k = 0; k < K; k++) begin
      slot_valid15[k] <= slot_valid[k];
      slot_time15[k] <= slot_time[k];
      slot_frequency15[k] <= slot_frequency[k];
      // the products are formed from the ungated inputs and gated here, off their path
      slot_square15[k] <= slot_valid[k] ? 16'(slot_square[k]) : '0;
      slot_product15[k] <= slot_valid[k] ? slot_product[k] : '0;
    end
    count15 <= count_all;
    time_sum15 <= 12'(time_all);
    frequency_sum15 <= 18'(frequency_all);
    start15 <= start_all;
  end

  // stage 16: block sums, suffix sums after each hop slot, products with the age
  logic [TERM_AGE_BITS-1:0] term_age;
  logic [2*TERM_AGE_BITS-1:0] term_square_sum;
  logic [2*TERM_AGE_BITS-1:0] term_square_carry;
  logic [31:0]              square_all;
  logic signed [31:0]       product_all;
  block_terms_t             suffix [K];
  logic [COUNT_BITS-1:0]    suffix_count;
  logic signed [31:0]       suffix_time;
  logic [31:0]              suffix_frequency;
  logic [31:0]              suffix_square;
  logic signed [31:0]       suffix_product;

  always_comb begin
    square_all = '0;
    product_all = '0;
    for (int k = 0; k < K; k++) begin
      square_all = square_all + 32'(slot_square15[k]);
      product_all = product_all + 32'(slot_product15[k]);
    end
    suffix_count = '0;
    suffix_time = '0;
    suffix_frequency = '0;
    suffix_square = '0;
    suffix_product = '0;
    for (int k = K - 1; k >= 0; k--) begin
      suffix[k] = block_terms(suffix_count, suffix_time, suffix_frequency, suffix_square, suffix_product);
      suffix_count = suffix_count + COUNT_BITS'(slot_valid15[k]);
      suffix_time = suffix_time + 32'(slot_time15[k]);
      suffix_frequency = suffix_frequency + 32'(slot_frequency15[k]);
      suffix_square = suffix_square + 32'(slot_square15[k]);
      suffix_product = suffix_product + 32'(slot_product15[k]);
    end
  end

  logic                  valid16;
  logic                  first16;
  logic                  tick16;
  logic [39:0]           time16;
  logic signed [8:0]     slot_time16 [K];
  block_terms_t          suffix16 [K];
  logic [8:0]            start16;
  logic [COUNT_BITS-1:0] count16;
  logic signed [11:0]    time_sum16;
  logic [17:0]           frequency_sum16;
  logic [31:0]           square_sum16;
  logic signed [31:0]    product_sum16;
  logic [TERM_AGE_BITS-1:0]   age16;
  logic [2*TERM_AGE_BITS-1:0] age_square_sum16;
  logic [2*TERM_AGE_BITS-1:0] age_square_carry16;
  logic [29:0]                age_time_sum16;
  logic [29:0]                age_time_carry16;
  logic [29:0]                age_frequency_sum16;
  logic [29:0]                age_frequency_carry16;
  logic [11:0][29:0]          time_rows;
  logic [11:0][29:0]          frequency_rows;

  // Twelve rows reduced to sum and carry. The rows are not negative and their total stays
  // below 2^30, so no carry leaves the top and sum and carry can be widened on their own.
  function automatic logic [59:0] add3_rows(input logic [29:0] first, input logic [29:0] second,
                                            input logic [29:0] third);
    logic [29:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[28:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [59:0] reduce_rows(input logic [11:0][29:0] rows);
    logic [29:0] level1 [8];
    logic [29:0] level2 [6];
    logic [29:0] level3 [4];
    logic [29:0] level4 [3];
    for (int group = 0; group < 4; group++) begin
      {level1[2*group+1], level1[2*group]} = add3_rows(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    {level2[1], level2[0]} = add3_rows(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add3_rows(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = add3_rows(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = add3_rows(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = add3_rows(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add3_rows(level4[0], level4[1], level4[2]);
  endfunction

  // age * t is formed as age * (t + 2048) - 2048 * age, so every row is positive
  always_comb begin
    for (int row = 0; row < TERM_AGE_BITS; row++) begin
      time_rows[row] = term_age[row] ? 30'({~time_sum15[11], time_sum15[10:0]}) << row : '0;
      frequency_rows[row] = term_age[row] ? 30'(frequency_sum15) << row : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid16 <= 1'b0;
    end else begin
      valid16 <= valid15;
    end
    first16 <= first15;
    tick16 <= tick15;
    time16 <= time15;
    for (int slot = 0; slot < K; slot++) begin
      slot_time16[slot] <= slot_time15[slot];
    end
    for (int slot = 0; slot < K; slot++) begin
      suffix16[slot] <= suffix[slot];
    end
    start16 <= start15;
    count16 <= count15;
    time_sum16 <= time_sum15;
    frequency_sum16 <= frequency_sum15;
    square_sum16 <= square_all;
    product_sum16 <= product_all;
    // the age products in carry-save form
    age16 <= term_age;
    age_square_sum16 <= term_square_sum;
    age_square_carry16 <= term_square_carry;
    {age_time_carry16, age_time_sum16} <= reduce_rows(time_rows);
    {age_frequency_carry16, age_frequency_sum16} <= reduce_rows(frequency_rows);
  end

  // stage 17 registers
  logic                valid17;
  logic                first17;
  logic                tick17;
  logic [39:0]         time17;
  logic signed [8:0]   slot_time17 [K];
  block_terms_t        suffix17 [K];
  logic [8:0]          start17;
  block_terms_t        all17;
  sums_t               origin_sum17;
  sums_t               origin_carry17;
  sums_t               age_one_sum17;
  sums_t               age_one_carry17;
  logic [31:0]         slot_stamp17 [K];
  logic [29:0]         slot_duration17 [K];
  logic [9:0]          open_base17 [K+1];

  // stage 17: origin-relative terms for the predicted age (or age 2 after an opening at
  // the previous step), and for age 1, left as sum and carry at the full sum widths:
  //   t  + 256 * age * count
  //   tt + 512 * age * t + 65536 * age^2 * count, with the -2^20 * age of the age
  //   product as an inverted row and a 1 in the free low bit of a carry
  //   tf + 256 * age * f
  // The count has two bits for K up to 3.
  logic          opened_previous;
  block_terms_t  all_terms;
  sums_t         origin_sum;
  sums_t         origin_carry;
  sums_t         age_one_sum;
  sums_t         age_one_carry;

  function automatic logic [2*SUM_TT_BITS-1:0] add3_tt(input logic [SUM_TT_BITS-1:0] first,
                                                      input logic [SUM_TT_BITS-1:0] second,
                                                      input logic [SUM_TT_BITS-1:0] third);
    logic [SUM_TT_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[SUM_TT_BITS-2:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [2*SUM_TF_BITS-1:0] add3_tf(input logic [SUM_TF_BITS-1:0] first,
                                                      input logic [SUM_TF_BITS-1:0] second,
                                                      input logic [SUM_TF_BITS-1:0] third);
    logic [SUM_TF_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[SUM_TF_BITS-2:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [2*SUM_T_BITS-1:0] add3_t(input logic [SUM_T_BITS-1:0] first,
                                                    input logic [SUM_T_BITS-1:0] second,
                                                    input logic [SUM_T_BITS-1:0] third);
    logic [SUM_T_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[SUM_T_BITS-2:0], 1'b0, first ^ second ^ third};
  endfunction

  always_comb begin
    logic [SUM_T_BITS-1:0]  time_terms [3];
    logic [SUM_TT_BITS-1:0] square_terms [8];
    logic [SUM_TF_BITS-1:0] product_terms [3];
    logic                   square_correction;
    logic [SUM_TT_BITS-1:0] square_level1 [6];
    logic [SUM_TT_BITS-1:0] square_level2 [4];
    logic [SUM_TT_BITS-1:0] square_level3 [3];
    time_terms[0] = SUM_T_BITS'(time_sum16);
    square_terms[0] = SUM_TT_BITS'(square_sum16);
    product_terms[0] = SUM_TF_BITS'(product_sum16);
    if (opened_previous) begin
      time_terms[1] = SUM_T_BITS'(count16) << 9;
      time_terms[2] = '0;
      square_terms[1] = SUM_TT_BITS'(time_sum16) <<< 10;
      square_terms[2] = SUM_TT_BITS'(count16) << 18;
      for (int term = 3; term < 8; term++) begin
        square_terms[term] = '0;
      end
      square_correction = 1'b0;
      product_terms[1] = SUM_TF_BITS'(frequency_sum16) << 9;
      product_terms[2] = '0;
    end else begin
      time_terms[1] = count16[0] ? SUM_T_BITS'(age16) << 8 : '0;
      time_terms[2] = count16[1] ? SUM_T_BITS'(age16) << 9 : '0;
      square_terms[1] = count16[0] ? SUM_TT_BITS'(age_square_sum16) << 16 : '0;
      square_terms[2] = count16[0] ? SUM_TT_BITS'(age_square_carry16) << 16 : '0;
      square_terms[3] = count16[1] ? SUM_TT_BITS'(age_square_sum16) << 17 : '0;
      square_terms[4] = count16[1] ? SUM_TT_BITS'(age_square_carry16) << 17 : '0;
      square_terms[5] = SUM_TT_BITS'(age_time_sum16) << 9;
      square_terms[6] = SUM_TT_BITS'(age_time_carry16) << 9;
      square_terms[7] = ~(SUM_TT_BITS'(age16) << 20);
      square_correction = 1'b1;
      product_terms[1] = SUM_TF_BITS'(age_frequency_sum16) << 8;
      product_terms[2] = SUM_TF_BITS'(age_frequency_carry16) << 8;
    end
    all_terms = block_terms(count16, 32'(time_sum16), 32'(frequency_sum16), square_sum16, product_sum16);

    origin_sum.count = count16;
    origin_carry.count = '0;
    origin_sum.f = SUM_F_BITS'(frequency_sum16);
    origin_carry.f = '0;
    {origin_carry.t, origin_sum.t} = add3_t(time_terms[0], time_terms[1], time_terms[2]);
    {square_level1[1], square_level1[0]} = add3_tt(square_terms[0], square_terms[1], square_terms[2]);
    square_level1[1][0] = square_correction;
    {square_level1[3], square_level1[2]} = add3_tt(square_terms[3], square_terms[4], square_terms[5]);
    square_level1[4] = square_terms[6];
    square_level1[5] = square_terms[7];
    {square_level2[1], square_level2[0]} = add3_tt(square_level1[0], square_level1[1], square_level1[2]);
    {square_level2[3], square_level2[2]} = add3_tt(square_level1[3], square_level1[4], square_level1[5]);
    {square_level3[1], square_level3[0]} = add3_tt(square_level2[0], square_level2[1], square_level2[2]);
    square_level3[2] = square_level2[3];
    {origin_carry.tt, origin_sum.tt} = add3_tt(square_level3[0], square_level3[1], square_level3[2]);
    {origin_carry.tf, origin_sum.tf} = add3_tf(product_terms[0], product_terms[1], product_terms[2]);

    age_one_sum.count = count16;
    age_one_carry.count = '0;
    age_one_sum.f = SUM_F_BITS'(frequency_sum16);
    age_one_carry.f = '0;
    age_one_sum.t = SUM_T_BITS'(time_sum16);
    age_one_carry.t = SUM_T_BITS'(count16) << 8;
    {age_one_carry.tt, age_one_sum.tt} = add3_tt(SUM_TT_BITS'(square_sum16), SUM_TT_BITS'(time_sum16) <<< 9,
                                                 SUM_TT_BITS'(count16) << 16);
    age_one_sum.tf = SUM_TF_BITS'(product_sum16);
    age_one_carry.tf = SUM_TF_BITS'(frequency_sum16) << 8;
  end

  // stamp and duration of each slot's crossing, formed one stage ahead of the step
  // The duration base is 256 * blocks + low byte. The slot time moves it by less than 256
  // either way, so the block count of the result is one of four registers that follow the
  // base count: one below it, itself, and one and two above it.
  logic [31:0]        slot_stamp16 [K];
  logic [7:0]         duration_byte;
  logic [21:0]        blocks_below;
  logic [21:0]        blocks_base;
  logic [21:0]        blocks_step;
  logic [21:0]        blocks_next;
  logic [29:0]        duration_continue [K];
  logic [29:0]        duration_open [K];
  logic signed [9:0]  duration_low [K];

  always_comb begin
    for (int k = 0; k < K; k++) begin
      slot_stamp16[k] = {time16[23:0], 8'h00} + 32'(slot_time16[k]);
      duration_low[k] = $signed({2'b00, duration_byte}) + 10'(slot_time16[k]);
      if (duration_low[k][9]) begin
        duration_continue[k] = {valid17 ? blocks_base : blocks_below, duration_low[k][7:0]};
      end else if (duration_low[k][8]) begin
        duration_continue[k] = {valid17 ? blocks_next : blocks_step, duration_low[k][7:0]};
      end else begin
        duration_continue[k] = {valid17 ? blocks_step : blocks_base, duration_low[k][7:0]};
      end
    end
  end

  // accumulate step: segment state
  sums_t                sums_sum;
  sums_t                sums_carry;
  logic [10:0]          age;
  logic [10:0]          age_next;
  logic                 expired;
  logic                 start_valid;
  logic                 pending_start_valid;
  logic                 has_crossings;
  logic [10:0]          first_age;
  logic [10:0]          last_age;
  logic [7:0]           seg_number_next;

  logic         has_line;
  logic [K-1:0] slot_hop;
  logic         any_hop;
  int           hop_slot;
  logic         step_first;
  logic         step_discard;
  logic         step_hop;
  logic         step_add;
  logic         step_open;
  logic         open_new;
  logic         load_sums;
  logic [8:0]   load_start;
  logic [9:0]   load_base;
  sums_t        load_terms;
  sums_t        add_sum;
  sums_t        add_carry;
  sums_t        half_sum;
  sums_t        half_carry;
  sums_t        compressed_sum;
  sums_t        compressed_carry;

  assign has_line = line_valid && line_segment == seg_number;

  always_comb begin
    any_hop = 1'b0;
    hop_slot = 0;
    for (int k = K - 1; k >= 0; k--) begin
      slot_hop[k] = hop_flag[k] && hop_segment[8*k+:8] == seg_number;
      if (slot_hop[k]) begin
        any_hop = 1'b1;
        hop_slot = k;
      end
    end
  end

  assign step_first = valid17 && first17;
  assign step_discard = valid17 && !first17 && seg_open && expired && !has_line;
  assign step_hop = valid17 && !first17 && seg_open && has_line && any_hop;
  assign step_add = valid17 && !first17 && seg_open && !expired && !step_hop;
  assign step_open = valid17 && !first17 && !seg_open;
  assign open_new = step_hop || ((step_first || step_open) && all17.count != 0);
  assign load_sums = step_first || step_open || step_hop;
  assign line_invalidate = step_first || step_discard || step_hop;

  always_comb begin
    load_terms = widen_block(all17);
    load_start = start17;
    load_base = open_base17[K];
    if (step_hop) begin
      load_terms = widen_block(suffix17[hop_slot]);
      load_start = slot_time17[hop_slot];
      load_base = open_base17[hop_slot];
    end
    add_sum = '0;
    add_carry = '0;
    if (seg_open && !expired) begin
      add_sum = opened_previous ? age_one_sum17 : origin_sum17;
      add_carry = opened_previous ? age_one_carry17 : origin_carry17;
    end
  end

  // Each field's carry moves up one bit within its own field; the top carry is dropped
  // because every sum is taken modulo its width.
  function automatic sums_t shift_carry(input sums_t carry);
    sums_t shifted;
    shifted.count = carry.count << 1;
    shifted.t = carry.t << 1;
    shifted.f = carry.f << 1;
    shifted.tt = carry.tt << 1;
    shifted.tf = carry.tf << 1;
    return shifted;
  endfunction

  // 4:2 compressor: the terms arrive as sum and carry
  always_comb begin
    half_sum = sums_sum ^ sums_carry ^ add_sum;
    half_carry = shift_carry((sums_sum & sums_carry) | (sums_sum & add_sum) | (sums_carry & add_sum));
    compressed_sum = half_sum ^ half_carry ^ add_carry;
    compressed_carry = shift_carry((half_sum & half_carry) | (half_sum & add_carry) | (half_carry & add_carry));
  end

  always_ff @(posedge clk) begin
    if (load_sums) begin
      sums_sum <= load_terms;
      sums_carry <= '0;
    end else if (valid17) begin
      sums_sum <= compressed_sum;
      sums_carry <= compressed_carry;
    end
  end

  // segment number, origin, age and start
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_open <= 1'b0;
      seg_number <= '0;
      seg_number_next <= 8'd1;
      pending_start_valid <= 1'b0;
      opened_previous <= 1'b0;
    end else begin
      if (valid17) begin
        seg_open <= open_new || (seg_open && !step_first && !step_discard);
        opened_previous <= open_new;
      end
      if (open_new) begin
        seg_number <= seg_number_next;
        seg_number_next <= seg_number_next + 1'b1;
      end
      if (step_first) begin
        pending_start_valid <= 1'b0;
      end else if (step_discard) begin
        pending_start_valid <= 1'b1;
      end
    end
  end

  // The age counts steps since the opening and stops at the end of the fit window, where
  // the segment expires. The duration base is 256 * (age + 1) - start at full width and
  // stops once it is far beyond the saturating duration (bit 29).
  assign age_next = age + 1'b1;

  // (age + 1)^2 = age^2 + 2 * age + 1, kept as sum and carry; both stay below 2^22, so
  // no carry leaves the top and each can be widened on its own
  logic [2*TERM_AGE_BITS-1:0] square_step;
  logic [2*TERM_AGE_BITS-1:0] square_majority;

  assign square_step = (2*TERM_AGE_BITS)'({term_age, 1'b1});
  assign square_majority = (term_square_sum & term_square_carry) | (term_square_sum & square_step)
                         | (term_square_carry & square_step);

  always_ff @(posedge clk) begin
    if (open_new) begin
      seg_origin <= time17;
      seg_start_offset <= load_start;
      start_valid <= step_hop || (step_open && pending_start_valid);
      age <= '0;
      expired <= 1'b0;
      duration_byte <= load_base[7:0];
      blocks_below <= load_base[9:8] == 2'd0 ? '1 : 22'(load_base[9:8] - 2'd1);
      blocks_base <= 22'(load_base[9:8]);
      blocks_step <= 22'(3'(load_base[9:8]) + 3'd1);
      blocks_next <= 22'(3'(load_base[9:8]) + 3'd2);
      term_age <= TERM_AGE_BITS'(3);
      term_square_sum <= (2*TERM_AGE_BITS)'(9);
      term_square_carry <= '0;
    end else if (valid17) begin
      if (!expired) begin
        age <= age_next;
        expired <= age_next == 11'(FIT_WINDOW_BLOCKS - 1);
      end
      if (!blocks_base[21]) begin
        blocks_below <= blocks_base;
        blocks_base <= blocks_step;
        blocks_step <= blocks_next;
        blocks_next <= blocks_next + 1'b1;
      end
      if (term_age != TERM_AGE_LIMIT) begin
        term_age <= term_age + 1'b1;
        term_square_sum <= term_square_sum ^ term_square_carry ^ square_step;
        term_square_carry <= {square_majority[2*TERM_AGE_BITS-2:0], 1'b0};
      end
    end
  end

  // duration of each slot's crossing when the block before it opens a segment
  logic [8:0] open_start [K+1];

  always_comb begin
    for (int h = 0; h < K; h++) begin
      open_start[h] = slot_time17[h];
    end
    open_start[K] = start17;
  end

  always_comb begin
    logic signed [10:0] candidates [K+1][K];
    for (int h = 0; h <= K; h++) begin
      for (int k = 0; k < K; k++) begin
        candidates[h][k] = 11'sd256 - 11'($signed(open_start[h])) + 11'(slot_time16[k]);
      end
    end
    for (int k = 0; k < K; k++) begin
      duration_open[k] = 30'(step_hop ? candidates[hop_slot][k] : candidates[K][k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid17 <= 1'b0;
    end else begin
      valid17 <= valid16;
    end
    first17 <= first16;
    tick17 <= tick16;
    time17 <= time16;
    for (int slot = 0; slot < K; slot++) begin
      slot_time17[slot] <= slot_time16[slot];
    end
    for (int slot = 0; slot < K; slot++) begin
      suffix17[slot] <= suffix16[slot];
    end
    start17 <= start16;
    // duration base 256 - start of an opening at each slot or at the block start
    for (int slot = 0; slot < K; slot++) begin
      open_base17[slot] <= 10'd256 - 10'(slot_time16[slot]);
    end
    open_base17[K] <= 10'd256 - 10'($signed(start16));
    all17 <= all_terms;
    origin_sum17 <= origin_sum;
    origin_carry17 <= origin_carry;
    age_one_sum17 <= age_one_sum;
    age_one_carry17 <= age_one_carry;
    for (int k = 0; k < K; k++) begin
      slot_stamp17[k] <= slot_stamp16[k];
      slot_duration17[k] <= open_new ? duration_open[k] : duration_continue[k];
    end
  end

  // first and last accumulated crossing, as block ages
  always_ff @(posedge clk) begin
    if (load_sums) begin
      has_crossings <= load_terms.count != 0;
      first_age <= '0;
      last_age <= '0;
    end else if (step_add && origin_sum17.count != 0) begin
      has_crossings <= 1'b1;
      last_age <= age_next;
      if (!has_crossings) begin
        first_age <= age_next;
      end
    end
  end

  // snapshot: the sums after the step are the registers in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= tick17 && (open_new || step_add);
    end
  end

  assign snap_s0_sum = sums_sum.count;
  assign snap_s0_carry = sums_carry.count;
  assign snap_s1_sum = sums_sum.t;
  assign snap_s1_carry = sums_carry.t;
  assign snap_s2_sum = sums_sum.f;
  assign snap_s2_carry = sums_carry.f;
  assign snap_s3_sum = sums_sum.tt;
  assign snap_s3_carry = sums_carry.tt;
  assign snap_s4_sum = sums_sum.tf;
  assign snap_s4_carry = sums_carry.tf;
  assign snap_first_age = first_age;
  assign snap_last_age = last_age;

  // closed segment record
  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
      compare_clear <= 1'b0;
    end else begin
      close_valid <= step_hop;
      compare_clear <= step_first || step_discard;
    end
    if (step_hop) begin
      close_slope20 <= line_slope20;
      close_f_start <= line_f_start;
      close_stamp <= slot_stamp17[hop_slot];
      close_start_valid <= start_valid;
      close_duration <= slot_duration17[hop_slot] >= 30'(2**ENTRY_DURATION_BITS - 1)
                      ? '1 : slot_duration17[hop_slot][ENTRY_DURATION_BITS-1:0];
    end
  end

endmodule
