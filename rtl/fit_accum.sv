// Segment state and carry-save least-squares sums of the fit.
// Three term stages turn each block's crossings into block-relative sums and into
// origin-relative sums for the age that the segment will have when the block reaches the
// accumulate step. The step itself is the only one-cycle loop: it either reloads the sums
// with block-relative terms (first block, hop or opening) or adds the origin-relative
// terms through a 3:2 compressor. An opening one or two blocks earlier makes the age
// exactly 1 or 2, so those two cases use terms rebuilt from the block sums by shifts.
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

  // Terms of one block, block-relative and origin-relative, at the widths they can
  // reach for K up to 3 and ages up to TERM_AGE_LIMIT.
  localparam int BLOCK_T_BITS = 12;
  localparam int BLOCK_F_BITS = 18;
  localparam int BLOCK_TT_BITS = 18;
  localparam int BLOCK_TF_BITS = 27;
  localparam int ORIGIN_T_BITS = 22;
  localparam int ORIGIN_TT_BITS = 41;
  localparam int ORIGIN_TF_BITS = 38;

  typedef struct packed {
    logic signed [BLOCK_TF_BITS-1:0] tf;
    logic [BLOCK_TT_BITS-1:0]        tt;
    logic [BLOCK_F_BITS-1:0]         f;
    logic signed [BLOCK_T_BITS-1:0]  t;
    logic [COUNT_BITS-1:0]           count;
  } block_terms_t;

  typedef struct packed {
    logic signed [ORIGIN_TF_BITS-1:0] tf;
    logic [ORIGIN_TT_BITS-1:0]        tt;
    logic [BLOCK_F_BITS-1:0]          f;
    logic signed [ORIGIN_T_BITS-1:0]  t;
    logic [COUNT_BITS-1:0]            count;
  } origin_terms_t;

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

  function automatic sums_t widen_origin(input origin_terms_t terms);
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

  always_comb begin
    count_all = '0;
    time_all = '0;
    frequency_all = '0;
    start_all = '0;
    for (int k = K - 1; k >= 0; k--) begin
      slot_valid[k] = acc_valid && acc_slot_f_valid[k];
      slot_time[k] = '0;
      slot_frequency[k] = '0;
      if (slot_valid[k]) begin
        slot_time[k] = {acc_slot_t16[44*k+8] ^ acc_time[0], acc_slot_t16[44*k+:8]};
        slot_frequency[k] = acc_slot_f[16*k+:16];
        start_all = slot_time[k];
      end
      slot_square[k] = slot_time[k] * slot_time[k];
      count_all = count_all + COUNT_BITS'(slot_valid[k]);
      time_all = time_all + 32'(slot_time[k]);
      frequency_all = frequency_all + 32'(slot_frequency[k]);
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
      slot_square15[k] <= 16'(slot_square[k]);
      slot_product15[k] <= slot_time[k] * $signed({1'b0, slot_frequency[k]});
    end
    count15 <= count_all;
    time_sum15 <= 12'(time_all);
    frequency_sum15 <= 18'(frequency_all);
    start15 <= start_all;
  end

  // stage 16: block sums, suffix sums after each hop slot, products with the age
  logic [TERM_AGE_BITS-1:0] term_age;
  logic [2*TERM_AGE_BITS-1:0] term_age_square;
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
  logic [13:0]           age_count16;
  logic signed [24:0]    age_time16;
  logic [30:0]           age_frequency16;
  logic [25:0]           age_square16;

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
    age_count16 <= term_age * count15;
    age_time16 <= $signed({1'b0, term_age}) * time_sum15;
    age_frequency16 <= term_age * frequency_sum15;
    age_square16 <= 26'(term_age_square) * 26'(count15);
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
  origin_terms_t       origin17;
  origin_terms_t       age_one17;
  logic [31:0]         slot_stamp17 [K];
  logic [29:0]         slot_duration17 [K];

  // stage 17: origin-relative terms for the predicted age (or age 2 after an opening
  // at the previous step), and for age 1
  logic          opened_previous;
  origin_terms_t origin_terms;
  origin_terms_t age_one_terms;
  block_terms_t  all_terms;

  always_comb begin
    logic [ORIGIN_T_BITS-1:0]  count_shifted;
    logic [ORIGIN_TT_BITS-1:0] time_shifted;
    logic [ORIGIN_TF_BITS-1:0] frequency_shifted;
    logic [ORIGIN_TT_BITS-1:0] square_shifted;
    if (opened_previous) begin
      count_shifted = ORIGIN_T_BITS'(count16) << 9;
      time_shifted = ORIGIN_TT_BITS'(time_sum16) <<< 10;
      frequency_shifted = ORIGIN_TF_BITS'(frequency_sum16) << 9;
      square_shifted = ORIGIN_TT_BITS'(count16) << 18;
    end else begin
      count_shifted = ORIGIN_T_BITS'(age_count16) << 8;
      time_shifted = ORIGIN_TT_BITS'(age_time16) <<< 9;
      frequency_shifted = ORIGIN_TF_BITS'(age_frequency16) << 8;
      square_shifted = ORIGIN_TT_BITS'(age_square16) << 16;
    end
    all_terms = block_terms(count16, 32'(time_sum16), 32'(frequency_sum16), square_sum16, product_sum16);
    origin_terms.count = count16;
    origin_terms.f = BLOCK_F_BITS'(frequency_sum16);
    origin_terms.t = ORIGIN_T_BITS'(time_sum16) + count_shifted;
    origin_terms.tt = ORIGIN_TT_BITS'(square_sum16) + time_shifted + square_shifted;
    origin_terms.tf = ORIGIN_TF_BITS'(product_sum16) + frequency_shifted;
    age_one_terms.count = count16;
    age_one_terms.f = BLOCK_F_BITS'(frequency_sum16);
    age_one_terms.t = ORIGIN_T_BITS'(time_sum16) + (ORIGIN_T_BITS'(count16) << 8);
    age_one_terms.tt = ORIGIN_TT_BITS'(square_sum16) + (ORIGIN_TT_BITS'(time_sum16) <<< 9) + (ORIGIN_TT_BITS'(count16) << 16);
    age_one_terms.tf = ORIGIN_TF_BITS'(product_sum16) + (ORIGIN_TF_BITS'(frequency_sum16) << 8);
  end

  // stamp and duration of each slot's crossing, formed one stage ahead of the step
  logic [31:0]         slot_stamp16 [K];
  logic [29:0]         duration_base;
  logic [29:0]         duration_step;
  logic [29:0]         duration_continue [K];
  logic [29:0]         duration_open [K];

  always_comb begin
    for (int k = 0; k < K; k++) begin
      slot_stamp16[k] = {time16[23:0], 8'h00} + 32'(slot_time16[k]);
      duration_continue[k] = (valid17 ? duration_step : duration_base) + 30'(slot_time16[k]);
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
  sums_t        load_terms;
  sums_t        add_terms;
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
    if (step_hop) begin
      load_terms = widen_block(suffix17[hop_slot]);
      load_start = slot_time17[hop_slot];
    end
    add_terms = '0;
    if (seg_open && !expired) begin
      add_terms = widen_origin(opened_previous ? age_one17 : origin17);
    end
    compressed_sum = sums_sum ^ sums_carry ^ add_terms;
    compressed_carry = (sums_sum & sums_carry) | (sums_sum & add_terms) | (sums_carry & add_terms);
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

  always_ff @(posedge clk) begin
    if (load_sums) begin
      sums_sum <= load_terms;
      sums_carry <= '0;
    end else if (valid17) begin
      sums_sum <= compressed_sum;
      sums_carry <= shift_carry(compressed_carry);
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
  // stops once it is far beyond the saturating duration.
  assign age_next = age + 1'b1;

  always_ff @(posedge clk) begin
    if (open_new) begin
      seg_origin <= time17;
      seg_start_offset <= load_start;
      start_valid <= step_hop || (step_open && pending_start_valid);
      age <= '0;
      expired <= 1'b0;
      duration_base <= 30'd256 - 30'($signed(load_start));
      duration_step <= 30'd512 - 30'($signed(load_start));
      term_age <= TERM_AGE_BITS'(3);
      term_age_square <= (2*TERM_AGE_BITS)'(9);
    end else if (valid17) begin
      if (!expired) begin
        age <= age_next;
        expired <= age_next == 11'(FIT_WINDOW_BLOCKS - 1);
      end
      if (!duration_base[29]) begin
        duration_base <= duration_step;
        duration_step <= duration_step + 30'd256;
      end
      if (term_age != TERM_AGE_LIMIT) begin
        term_age <= term_age + 1'b1;
        term_age_square <= term_age_square + (2*TERM_AGE_BITS)'({term_age, 1'b1});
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
    all17 <= all_terms;
    origin17 <= origin_terms;
    age_one17 <= age_one_terms;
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
    end else if (step_add && origin17.count != 0) begin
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
