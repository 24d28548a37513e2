// Rising crossings with hysteresis over one 16-sample block
// Stage 1 compares every sample with both thresholds and runs the arm state as a
// set/reset prefix that assumes the block starts disarmed, plus the position of the
// extra crossing that an armed start would add (the first sample that is high before
// any sample was high or low). Stage 2 counts crossings as a thermometer prefix, picks
// the first K in order and applies the carried arm bit, which only shifts the slots by
// one, so the block-to-block loop is a single mux. Stage 3 forms n and d per slot.
module crossing_detect
  import rupert_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           blk_valid,
  input  logic                           blk_first,
  input  logic [BLOCK_BITS-1:0]          blk_data,
  input  logic [5:0]                     blk_frame_pos,
  input  logic [TIMEBASE_BITS-1:0]       blk_time,
  input  logic [SAMPLE_BITS-1:0]         thr_high,
  input  logic [SAMPLE_BITS-1:0]         thr_low,
  output logic                           det_valid,
  output logic                           det_first,
  output logic [5:0]                     det_frame_pos,
  output logic [TIMEBASE_BITS-1:0]       det_time,
  output logic [CROSSING_SLOTS-1:0]      det_slot_valid,
  output logic [4*CROSSING_SLOTS-1:0]    det_slot_index,
  output logic [10*CROSSING_SLOTS-1:0]   det_slot_n,
  output logic [10*CROSSING_SLOTS-1:0]   det_slot_d,
  output logic                           det_dropped,
  output logic [15:0]                    overflow_count
);

  localparam int K = CROSSING_SLOTS;
  localparam int N = BLOCK_SAMPLES;
  localparam int W = SAMPLE_BITS;
  localparam int LEVELS = K + 1;

  // thermometer merge: bit m-1 of a count is set when the count is at least m
  function automatic logic [LEVELS-1:0] count_merge(
    input logic [LEVELS-1:0] lower,
    input logic [LEVELS-1:0] upper
  );
    logic [LEVELS-1:0] total;
    for (int m = 1; m <= LEVELS; m++) begin
      total[m-1] = lower[m-1] | upper[m-1];
      for (int i = 1; i < m; i++) begin
        total[m-1] = total[m-1] | (lower[i-1] & upper[m-i-1]);
      end
    end
    return total;
  endfunction

  // stage 1

  logic signed [W-1:0] sample_in [N];
  logic signed [W-1:0] threshold_high;
  logic signed [W-1:0] threshold_low;
  logic [N-1:0] high;
  logic [N-1:0] low;

  assign threshold_high = thr_high;
  assign threshold_low = thr_low;

  // threshold compares
  always_comb begin
    for (int k = 0; k < N; k++) begin
      sample_in[k] = blk_data[k*W +: W];
      high[k] = sample_in[k] >= threshold_high;
      low[k] = sample_in[k] <= threshold_low;
    end
  end

  // arm prefix from a disarmed start: low sets, high clears, neither keeps
  logic [N-1:0] set_prefix;
  logic [N-1:0] keep_prefix;
  logic [N-1:0] set_next;
  logic [N-1:0] keep_next;

  always_comb begin
    set_prefix = low;
    keep_prefix = ~low & ~high;
    for (int span = 1; span < N; span = span * 2) begin
      set_next = set_prefix;
      keep_next = keep_prefix;
      for (int k = span; k < N; k++) begin
        set_next[k] = set_prefix[k] | (keep_prefix[k] & set_prefix[k-span]);
        keep_next[k] = keep_prefix[k] & keep_prefix[k-span];
      end
      set_prefix = set_next;
      keep_prefix = keep_next;
    end
  end

  // crossings from a disarmed start, and the one an armed start adds
  logic [N-1:0] fire_disarmed;
  logic [N-1:0] fire_extra;

  always_comb begin
    fire_disarmed[0] = 1'b0;
    fire_extra[0] = high[0];
    for (int k = 1; k < N; k++) begin
      fire_disarmed[k] = set_prefix[k-1] & high[k];
      fire_extra[k] = keep_prefix[k-1] & high[k];
    end
  end

  logic                     valid_1;
  logic                     first_1;
  logic [5:0]               frame_pos_1;
  logic [TIMEBASE_BITS-1:0] time_1;
  logic [BLOCK_BITS-1:0]    data_1;
  logic [W-1:0]             thr_high_1;
  logic [N-1:0]             fire_disarmed_1;
  logic [N-1:0]             fire_extra_1;
  logic                     end_set_1;
  logic                     end_keep_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= blk_first;
    frame_pos_1 <= blk_frame_pos;
    time_1 <= blk_time;
    data_1 <= blk_data;
    thr_high_1 <= thr_high;
    fire_disarmed_1 <= fire_disarmed;
    fire_extra_1 <= fire_extra;
    end_set_1 <= set_prefix[N-1];
    end_keep_1 <= keep_prefix[N-1];
  end

  // stage 2

  // arm state and last sample carried from the previous block
  logic         armed_carry;
  logic [W-1:0] last_sample;
  logic         armed_start;
  logic         use_extra;

  assign armed_start = armed_carry & ~first_1;
  assign use_extra = armed_start & (|fire_extra_1);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_carry <= 1'b0;
    end else if (valid_1) begin
      armed_carry <= end_set_1 | (armed_start & end_keep_1);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      last_sample <= data_1[BLOCK_BITS-1 -: W];
    end
  end

  // crossing count before each sample, saturating at K + 1
  logic [N-1:0][LEVELS-1:0] count_prefix;
  logic [N-1:0][LEVELS-1:0] count_next;
  logic [LEVELS-1:0] count_before [N];
  logic [LEVELS-1:0] count_total;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      count_prefix[k] = {{(LEVELS-1){1'b0}}, fire_disarmed_1[k]};
    end
    for (int span = 1; span < N; span = span * 2) begin
      count_next = count_prefix;
      for (int k = span; k < N; k++) begin
        count_next[k] = count_merge(count_prefix[k-span], count_prefix[k]);
      end
      count_prefix = count_next;
    end
    count_before[0] = '0;
    for (int k = 1; k < N; k++) begin
      count_before[k] = count_prefix[k-1];
    end
    count_total = count_prefix[N-1];
  end

  // one-hot pick of the j-th disarmed crossing
  logic [N-1:0] pick_disarmed [K];

  always_comb begin
    for (int j = 0; j < K; j++) begin
      for (int k = 0; k < N; k++) begin
        pick_disarmed[j][k] = fire_disarmed_1[k] & ~count_before[k][j];
        if (j > 0) begin
          pick_disarmed[j][k] = pick_disarmed[j][k] & count_before[k][j-1];
        end
      end
    end
  end

  // armed start moves every slot up by one behind the extra crossing
  logic [N-1:0]   pick [K];
  logic [K-1:0]   slot_valid;
  logic           dropped;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      if (j == 0) begin
        pick[j] = use_extra ? fire_extra_1 : pick_disarmed[j];
        slot_valid[j] = use_extra | count_total[j];
      end else begin
        pick[j] = use_extra ? pick_disarmed[j-1] : pick_disarmed[j];
        slot_valid[j] = use_extra ? count_total[j-1] : count_total[j];
      end
    end
    dropped = use_extra ? count_total[K-1] : count_total[K];
  end

  // samples at and before each pick, the carried last sample first
  logic [W-1:0] sample_1 [N+1];
  logic [K-1:0][W-1:0] pick_current;
  logic [K-1:0][W-1:0] pick_previous;
  logic [K-1:0][3:0] pick_index;

  always_comb begin
    sample_1[0] = last_sample;
    for (int k = 0; k < N; k++) begin
      sample_1[k+1] = data_1[k*W +: W];
    end
    for (int j = 0; j < K; j++) begin
      pick_current[j] = '0;
      pick_previous[j] = '0;
      pick_index[j] = '0;
      for (int k = 0; k < N; k++) begin
        pick_current[j] = pick_current[j] | ({W{pick[j][k]}} & sample_1[k+1]);
        pick_previous[j] = pick_previous[j] | ({W{pick[j][k]}} & sample_1[k]);
        pick_index[j] = pick_index[j] | ({4{pick[j][k]}} & 4'(k));
      end
    end
  end

  logic                     valid_2;
  logic                     first_2;
  logic [5:0]               frame_pos_2;
  logic [TIMEBASE_BITS-1:0] time_2;
  logic [W-1:0]             thr_high_2;
  logic [K-1:0]             slot_valid_2;
  logic                     dropped_2;
  logic [K-1:0][W-1:0] current_2;
  logic [K-1:0][W-1:0] previous_2;
  logic [K-1:0][3:0] index_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    frame_pos_2 <= frame_pos_1;
    time_2 <= time_1;
    thr_high_2 <= thr_high_1;
    slot_valid_2 <= slot_valid & {K{valid_1}};
    dropped_2 <= dropped & valid_1;
    current_2 <= pick_current;
    previous_2 <= pick_previous;
    index_2 <= pick_index;
  end

  // stage 3

  always_ff @(posedge clk) begin
    if (reset) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    det_first <= first_2;
    det_frame_pos <= frame_pos_2;
    det_time <= time_2;
    det_slot_valid <= slot_valid_2;
    det_dropped <= dropped_2;
    for (int j = 0; j < K; j++) begin
      det_slot_index[4*j +: 4] <= index_2[j];
      det_slot_n[10*j +: 10] <= current_2[j] - thr_high_2;
      det_slot_d[10*j +: 10] <= current_2[j] - previous_2[j];
    end
  end

  // overflow count, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= '0;
    end else if (dropped_2 && overflow_count != '1) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

endmodule
