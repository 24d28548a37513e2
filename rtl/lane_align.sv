// The four lane buffers and their alignment into blocks of 16 samples. While
// all lanes are usable, each lane drops words until its head carries a marker;
// when all four heads hold one (within nine cycles of the first) the lanes are
// read in lockstep, one half-word each per cycle. A block leaves one cycle
// after its reads, once the next read of every lane has passed its lap-bit
// check. A failed check, a lock drop or a stalled pointer takes the lane out
// until it requalifies, and all lanes realign.
module lane_align
  import rupert_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic scan_mode,

  // lane pins
  input  logic rx_clk0,
  input  logic rx_clk1,
  input  logic rx_clk2,
  input  logic rx_clk3,
  input  logic [LANE_WORD_BITS-1:0] lane0_data,
  input  logic lane0_marker,
  input  logic lane0_lock,
  input  logic [LANE_WORD_BITS-1:0] lane1_data,
  input  logic lane1_marker,
  input  logic lane1_lock,
  input  logic [LANE_WORD_BITS-1:0] lane2_data,
  input  logic lane2_marker,
  input  logic lane2_lock,
  input  logic [LANE_WORD_BITS-1:0] lane3_data,
  input  logic lane3_marker,
  input  logic lane3_lock,

  input  logic timebase_sync,

  // block stream
  output logic blk_valid,
  output logic blk_first,
  output logic [BLOCK_BITS-1:0] blk_data,
  output logic [5:0] blk_frame_pos,
  output logic [TIMEBASE_BITS-1:0] blk_time,

  // status
  output logic aligned,
  output logic [LANES-1:0] lane_usable,
  output logic [15:0] loss_count,
  output logic [4*LANES-1:0] occupancy
);

  localparam int HALF_BITS = LANE_WORD_BITS / 2;
  localparam int HALF_SAMPLES = HALF_BITS / SAMPLE_BITS;

  // Markers of a frame are all seen within nine cycles of the first one at up
  // to four words of skew, latency spread included.
  localparam logic [3:0] HOLD_LIMIT = 4'd9;
  localparam logic [10:0] RATE_LOW = 11'd510;
  localparam logic [10:0] RATE_HIGH = 11'd514;

  // lane buffers
  logic [LANES-1:0] rx_clk;
  logic [LANE_WORD_BITS-1:0] lane_data [LANES];
  logic [LANES-1:0] lane_marker;
  logic [LANES-1:0] lane_lock;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};
  assign lane_lock = {lane3_lock, lane2_lock, lane1_lock, lane0_lock};

  logic [LANES-1:0] read_flush;
  logic [LANES-1:0] read_drop;
  logic [LANES-1:0] read_advance;
  logic [LANES-1:0] lock_sync;
  logic [3:0] write_pointer [LANES];
  logic [3:0] lane_occupancy [LANES];
  logic [HALF_BITS-1:0] read_data [LANES];
  logic [LANES-1:0] read_marker;
  logic [LANES-1:0] read_match;
  logic [LANES-1:0] after_match;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_carries_marker;
  logic [LANES-1:0] head_match;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_rx
    lane_rx u_lane_rx (
      .rx_clk(rx_clk[n]),
      .lane_data(lane_data[n]),
      .lane_marker(lane_marker[n]),
      .lane_lock(lane_lock[n]),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .core_reset(core_reset),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .read_flush(read_flush[n]),
      .read_drop(read_drop[n]),
      .read_advance(read_advance[n]),
      .lock_sync(lock_sync[n]),
      .write_pointer(write_pointer[n]),
      .occupancy(lane_occupancy[n]),
      .read_data(read_data[n]),
      .read_marker(read_marker[n]),
      .read_match(read_match[n]),
      .after_match(after_match[n]),
      .head_valid(head_valid[n]),
      .head_marker(head_carries_marker[n]),
      .head_match(head_match[n])
    );
  end

  // time base
  logic timebase_sync_q;
  logic [TIMEBASE_BITS-1:0] timebase_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      timebase_sync_q <= 1'b0;
      timebase_q <= '0;
    end else begin
      timebase_sync_q <= timebase_sync;
      if (timebase_sync_q)
        timebase_q <= '0;
      else
        timebase_q <= timebase_q + 1'b1;
    end
  end

  // alignment state
  logic aligned_q;
  logic [LANES-1:0] usable_q;
  logic [LANES-1:0] held_q;
  logic [3:0] hold_count_q;
  logic [5:0] read_position_q;
  logic check_valid_q;
  logic [9:0] window_q;

  logic frame_start;
  logic window_end;
  logic searching;
  logic any_lost;
  logic start;
  logic hold_expired;
  logic break_alignment;
  logic release_block;
  logic [LANES-1:0] lost;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] new_marker;
  logic [LANES-1:0] seen;
  logic [LANES-1:0] abnormal;

  assign frame_start = read_position_q[5:1] == 5'd0;
  assign window_end = &window_q;
  assign searching = (&usable_q) && !aligned_q;
  assign any_lost = |lost;
  assign new_marker = {LANES{searching}} & ~held_q & head_marker;
  assign seen = held_q | new_marker;
  assign start = searching && (&seen) && !any_lost && !(|abnormal);
  assign hold_expired = (hold_count_q == HOLD_LIMIT) && !start;
  assign break_alignment = aligned_q && any_lost;
  assign release_block = check_valid_q && !any_lost;

  // per-lane checks, qualification and read control
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [3:0] pointer_last_q;
    logic [3:0] stall_count_q;
    logic [10:0] lock_count_q;
    logic [10:0] rate_count_q;
    logic rate_partial_q;
    logic rate_ok_q;
    logic marker_seen_q;
    logic [3:0] step;
    logic [10:0] rate_total;
    logic stalled;
    logic marker_ok;
    logic check_fail;
    logic backlog;

    assign step = write_pointer[n] - pointer_last_q;
    assign rate_total = rate_count_q + {7'd0, step};
    assign stalled = (stall_count_q == 4'd15) && (step == 4'd0);
    assign marker_ok = read_marker[n] == frame_start;
    assign check_fail = (aligned_q && !(read_match[n] && marker_ok)) || (check_valid_q && !after_match[n]);
    assign lost[n] = !lock_sync[n] || stalled || check_fail;
    assign head_marker[n] = head_valid[n] && head_carries_marker[n] && head_match[n];

    // More than eight words seen unread, or a written head with the wrong lap
    // bit, means the pointers no longer agree (after a write reset, say).
    assign backlog = lane_occupancy[n][3] && (lane_occupancy[n][2:0] != 3'd0);

    assign abnormal[n] = !aligned_q && (backlog || (head_valid[n] && !head_match[n]));
    assign read_flush[n] = break_alignment || abnormal[n];
    assign read_drop[n] = !aligned_q && !start && head_valid[n] && !abnormal[n] && (!seen[n] || hold_expired);
    assign read_advance[n] = aligned_q || start;

    // stall watchdog
    always_ff @(posedge core_clk) begin
      pointer_last_q <= write_pointer[n];
      if (core_reset || step != 4'd0)
        stall_count_q <= 4'd0;
      else if (stall_count_q != 4'd15)
        stall_count_q <= stall_count_q + 4'd1;
    end

    // words written with lock high since the loss
    always_ff @(posedge core_clk) begin
      if (core_reset || lost[n])
        lock_count_q <= 11'd0;
      else if (!lock_count_q[10])
        lock_count_q <= lock_count_q + {7'd0, step};
    end

    // words per window of 1,024 cycles, from the first whole window after the loss
    always_ff @(posedge core_clk) begin
      if (core_reset || window_end)
        rate_count_q <= 11'd0;
      else if (!rate_count_q[10])
        rate_count_q <= rate_total;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset || lost[n]) begin
        rate_partial_q <= 1'b1;
        rate_ok_q <= 1'b0;
      end else if (window_end) begin
        rate_partial_q <= 1'b0;
        rate_ok_q <= !rate_partial_q && (rate_total >= RATE_LOW) && (rate_total <= RATE_HIGH);
      end
    end

    // marker since the loss, then usable
    always_ff @(posedge core_clk) begin
      if (core_reset || lost[n])
        marker_seen_q <= 1'b0;
      else if (head_marker[n])
        marker_seen_q <= 1'b1;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset || lost[n])
        usable_q[n] <= 1'b0;
      else if (lock_count_q[10] && rate_ok_q && marker_seen_q)
        usable_q[n] <= 1'b1;
    end
  end

  // rate window
  always_ff @(posedge core_clk) begin
    if (core_reset)
      window_q <= 10'd0;
    else
      window_q <= window_q + 10'd1;
  end

  // marker search
  always_ff @(posedge core_clk) begin
    if (core_reset || !searching || start || hold_expired) begin
      held_q <= '0;
      hold_count_q <= 4'd0;
    end else begin
      held_q <= seen & ~abnormal;
      if (|seen)
        hold_count_q <= hold_count_q + 4'd1;
      else
        hold_count_q <= 4'd0;
    end
  end

  // lockstep read
  always_ff @(posedge core_clk) begin
    if (core_reset)
      aligned_q <= 1'b0;
    else if (start)
      aligned_q <= 1'b1;
    else if (break_alignment)
      aligned_q <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || start)
      read_position_q <= 6'd0;
    else if (aligned_q)
      read_position_q <= read_position_q + 6'd1;
  end

  // check stage: the read waits here for its post-read lap bit and the next read
  logic [5:0] check_position_q;
  logic [HALF_BITS-1:0] check_data_q [LANES];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      check_valid_q <= 1'b0;
      check_position_q <= 6'd0;
    end else begin
      check_valid_q <= aligned_q && !any_lost;
      check_position_q <= read_position_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      check_data_q[n] <= read_data[n];
    end
  end

  // block register: sample k of the block is sample k / 4 of lane k mod 4
  logic [BLOCK_BITS-1:0] block_next;
  logic blk_valid_q;
  logic blk_first_q;
  logic first_pending_q;
  logic [5:0] blk_frame_pos_q;
  logic [BLOCK_BITS-1:0] blk_data_q;
  logic [15:0] loss_count_q;

  for (genvar j = 0; j < HALF_SAMPLES; j++) begin : g_sample
    for (genvar n = 0; n < LANES; n++) begin : g_sample_lane
      assign block_next[SAMPLE_BITS*(LANES*j+n) +: SAMPLE_BITS] = check_data_q[n][SAMPLE_BITS*j +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      blk_valid_q <= 1'b0;
      blk_first_q <= 1'b0;
      first_pending_q <= 1'b0;
      blk_frame_pos_q <= 6'd0;
    end else begin
      blk_valid_q <= release_block;
      blk_first_q <= release_block && first_pending_q;
      blk_frame_pos_q <= check_position_q;
      if (start)
        first_pending_q <= 1'b1;
      else if (release_block)
        first_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    blk_data_q <= block_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      loss_count_q <= 16'd0;
    else if (break_alignment && loss_count_q != 16'hFFFF)
      loss_count_q <= loss_count_q + 16'd1;
  end

  // outputs
  assign blk_valid = blk_valid_q;
  assign blk_first = blk_first_q;
  assign blk_data = blk_data_q;
  assign blk_frame_pos = blk_frame_pos_q;
  assign blk_time = timebase_q;
  assign aligned = aligned_q;
  assign lane_usable = usable_q;
  assign loss_count = loss_count_q;

  for (genvar n = 0; n < LANES; n++) begin : g_occupancy
    assign occupancy[4*n +: 4] = lane_occupancy[n];
  end

endmodule
