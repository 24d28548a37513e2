// Elastic buffer of one lane. The rx side writes every word from the pins into
// one of eight clock-gated entries, tagged with the lap bit (bit 3 of the write
// pointer), and counts in Gray code. The core side synchronizes that pointer
// and reads one half-word per cycle from the entry at its read pointer. The
// entry's lap bit is taken at the read and on the falling edges half a cycle
// before and after it, so a write that lands near a read never passes.
module lane_rx
  import rupert_pkg::*;
(
  // rx side
  input  logic rx_clk,
  input  logic [LANE_WORD_BITS-1:0] lane_data,
  input  logic lane_marker,
  input  logic lane_lock,

  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_reset,
  input  logic scan_mode,
  input  logic scan_en,

  // read pointer control, applied at the next edge
  input  logic read_flush,
  input  logic read_drop,
  input  logic read_advance,

  output logic lock_sync,
  output logic [3:0] write_pointer,
  output logic [3:0] occupancy,
  output logic [LANE_WORD_BITS/2-1:0] read_data,
  output logic read_marker,
  output logic read_match,
  output logic after_match,
  output logic head_valid,
  output logic head_marker,
  output logic head_match
);

  localparam int ENTRIES = 8;
  localparam int HALF_BITS = LANE_WORD_BITS / 2;
  localparam int MARKER_BIT = LANE_WORD_BITS;
  localparam int LAP_BIT = LANE_WORD_BITS + 1;

  // write reset
  logic write_reset_in_n;
  logic write_reset;

  assign write_reset_in_n = core_rst_n & lane_lock;

  reset_sync u_write_reset (
    .clk(rx_clk),
    .reset_n(write_reset_in_n),
    .scan_mode(scan_mode),
    .reset(write_reset)
  );

  // write pointer
  logic [3:0] write_gray_q;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [ENTRIES-1:0] write_select_q;

  assign write_binary[3] = write_gray_q[3];
  assign write_binary[2] = write_binary[3] ^ write_gray_q[2];
  assign write_binary[1] = write_binary[2] ^ write_gray_q[1];
  assign write_binary[0] = write_binary[1] ^ write_gray_q[0];
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (write_reset) begin
      write_gray_q <= 4'd0;
      write_select_q <= 8'd1;
    end else begin
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
    end
  end

  // entries
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [LANE_WORD_BITS+1:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_enable[e] = write_select_q[e] & !write_reset;

    clock_gate u_entry_gate (
      .clk(rx_clk),
      .enable(entry_enable[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [LANE_WORD_BITS+1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= {write_gray_q[3], lane_marker, lane_data};
    end

    assign entry[e] = entry_q;
  end

  // pointer and lock synchronizers
  logic [3:0] write_gray_sync;

  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_bit u_pointer_sync (
      .clk(core_clk),
      .data_in(write_gray_q[b]),
      .data_out(write_gray_sync[b])
    );
  end

  // The write reset, not the lock pin, is synchronized: the reset synchronizer
  // stretches every lock drop to at least one rx cycle, so the core never
  // misses a drop that restarted the write pointer.
  sync_bit u_lock_sync (
    .clk(core_clk),
    .data_in(!write_reset),
    .data_out(lock_sync)
  );

  assign write_pointer[3] = write_gray_sync[3];
  assign write_pointer[2] = write_pointer[3] ^ write_gray_sync[2];
  assign write_pointer[1] = write_pointer[2] ^ write_gray_sync[1];
  assign write_pointer[0] = write_pointer[1] ^ write_gray_sync[0];

  // read pointer, with a one-hot select of entry and half (bit 2 * entry + half)
  logic [3:0] read_word_q;
  logic read_half_q;
  logic [2*ENTRIES-1:0] read_select_q;
  logic [3:0] read_word_next;
  logic read_half_next;
  logic [2*ENTRIES-1:0] read_select_next;
  logic [2*ENTRIES-1:0] flush_select;
  logic [ENTRIES-1:0] read_entry_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_flush_select
    assign flush_select[2*e] = write_pointer[2:0] == e;
    assign flush_select[2*e+1] = 1'b0;
  end

  // A drop is only issued at half 0, where a rotation by two is the next word.
  always_comb begin
    read_word_next = read_word_q;
    read_half_next = read_half_q;
    read_select_next = read_select_q;
    if (core_reset || read_flush) begin
      read_word_next = write_pointer;
      read_half_next = 1'b0;
      read_select_next = flush_select;
    end else if (read_drop) begin
      read_word_next = read_word_q + 4'd1;
      read_select_next = {read_select_q[2*ENTRIES-3:0], read_select_q[2*ENTRIES-1:2*ENTRIES-2]};
    end else if (read_advance) begin
      read_word_next = read_word_q + {3'd0, read_half_q};
      read_half_next = !read_half_q;
      read_select_next = {read_select_q[2*ENTRIES-2:0], read_select_q[2*ENTRIES-1]};
    end
  end

  always_ff @(posedge core_clk) begin
    read_word_q <= read_word_next;
    read_half_q <= read_half_next;
    read_select_q <= read_select_next;
    for (int e = 0; e < ENTRIES; e++) begin
      read_entry_q[e] <= read_select_next[2*e] | read_select_next[2*e+1];
    end
  end

  // words written but not yet read, as far as the core can tell
  logic [3:0] unread;

  assign unread = write_pointer - read_word_q;

  // read multiplexers
  // Both halves of the entry are selected and registered, and the half is
  // chosen behind the register, so every entry bit passes one 8-way AND-OR
  // on its way to the read side, inside the 300 ps of the lap-bit window.
  logic [ENTRIES-1:0] following_entry;
  logic [ENTRIES-1:0] last_entry_q;
  logic [LANE_WORD_BITS-1:0] entry_word;
  logic entry_marker;
  logic entry_lap;
  logic following_marker;
  logic following_lap;
  logic last_lap;

  assign following_entry = {read_entry_q[ENTRIES-2:0], read_entry_q[ENTRIES-1]};

  always_comb begin
    entry_word = '0;
    entry_marker = 1'b0;
    entry_lap = 1'b0;
    following_marker = 1'b0;
    following_lap = 1'b0;
    last_lap = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_word = entry_word | ({LANE_WORD_BITS{read_entry_q[e]}} & entry[e][LANE_WORD_BITS-1:0]);
      entry_marker = entry_marker | (read_entry_q[e] & entry[e][MARKER_BIT]);
      entry_lap = entry_lap | (read_entry_q[e] & entry[e][LAP_BIT]);
      following_marker = following_marker | (following_entry[e] & entry[e][MARKER_BIT]);
      following_lap = following_lap | (following_entry[e] & entry[e][LAP_BIT]);
      last_lap = last_lap | (last_entry_q[e] & entry[e][LAP_BIT]);
    end
  end

  // read register
  logic [LANE_WORD_BITS-1:0] read_entry_data_q;
  logic read_second_q;
  logic read_marker_q;
  logic read_lap_q;
  logic read_valid_q;
  logic read_expected_q;
  logic after_expected_q;
  logic [3:0] occupancy_q;

  always_ff @(posedge core_clk) begin
    read_entry_data_q <= entry_word;
    read_second_q <= read_half_q;
    read_marker_q <= entry_marker;
    read_lap_q <= entry_lap;
    read_expected_q <= read_word_q[3];
    after_expected_q <= read_expected_q;
    last_entry_q <= read_entry_q;
    occupancy_q <= unread;
  end

  // head of the buffer for the marker search
  logic following_valid_q;
  logic following_marker_q;
  logic following_lap_q;
  logic following_expected_q;
  logic dropped_q;

  // A read counts for the search only if the synchronized pointer showed its
  // word written and the pointer stays on it. After a drop the read register
  // repeats the word just left, so the marker and lap bit of the following
  // entry, taken at the same edge, stand in for it; the search thus drops one
  // word per cycle and a backlog drains.
  always_ff @(posedge core_clk) begin
    if (core_reset || read_flush || read_drop)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= unread != 4'd0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || read_flush)
      following_valid_q <= 1'b0;
    else
      following_valid_q <= (unread >= 4'd2) && (unread <= 4'd8);
    following_marker_q <= following_marker;
    following_lap_q <= following_lap;
    following_expected_q <= read_word_q[3] ^ (&read_word_q[2:0]);
    dropped_q <= read_drop && !read_flush && !core_reset;
  end

  // Lap bit half a cycle before and after each read. The falling-edge flops
  // see entry bits that may be changing, and the rising-edge flops behind them
  // give half a cycle to settle.
  logic lap_early_n;
  logic lap_late_n;
  logic lap_before_q;
  logic lap_after_q;

  always_ff @(negedge core_clk) begin
    lap_early_n <= entry_lap;
    lap_late_n <= last_lap;
  end

  always_ff @(posedge core_clk) begin
    lap_before_q <= lap_early_n;
    lap_after_q <= lap_late_n;
  end

  // outputs
  assign read_data = read_second_q ? read_entry_data_q[LANE_WORD_BITS-1:HALF_BITS] : read_entry_data_q[HALF_BITS-1:0];
  assign read_marker = read_marker_q;
  assign read_match = (read_lap_q == read_expected_q) && (lap_before_q == read_expected_q);
  assign after_match = lap_after_q == after_expected_q;
  assign head_valid = dropped_q ? following_valid_q : read_valid_q;
  assign head_marker = dropped_q ? following_marker_q : read_marker_q;
  assign head_match = dropped_q ? (following_lap_q == following_expected_q) : (read_lap_q == read_expected_q);
  assign occupancy = occupancy_q;

endmodule
