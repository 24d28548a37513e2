// Crossing time stamps and the interval from each crossing to the one before it
// A stamp is T * 4096 + 256 * k - frac, so only slot 0 can borrow from the block time
// (every later slot has k >= 1). Later slots take their interval from the slot before
// them in the same block, which is always short and valid. Slot 0 measures from the
// last crossing of earlier blocks, kept with a flag that a first block or a dropped
// crossing clears.
module crossing_time
  import rupert_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 in_valid,
  input  logic                                 in_first,
  input  logic [5:0]                           in_frame_pos,
  input  logic [TIMEBASE_BITS-1:0]             in_time,
  input  logic [CROSSING_SLOTS-1:0]            in_slot_valid,
  input  logic [4*CROSSING_SLOTS-1:0]          in_slot_index,
  input  logic                                 in_dropped,
  input  logic [8*CROSSING_SLOTS-1:0]          in_frac,
  output logic                                 cr_valid,
  output logic                                 cr_first,
  output logic [5:0]                           cr_frame_pos,
  output logic [TIMEBASE_BITS-1:0]             cr_time,
  output logic [CROSSING_SLOTS-1:0]            cr_slot_valid,
  output logic [STAMP_BITS*CROSSING_SLOTS-1:0] cr_slot_stamp,
  output logic [INTERVAL_BITS*CROSSING_SLOTS-1:0] cr_slot_interval,
  output logic [CROSSING_SLOTS-1:0]            cr_slot_interval_valid
);

  localparam int K = CROSSING_SLOTS;
  localparam int BLOCK_TIME_BITS = STAMP_BITS - 12;

  // offset within the block, 256 * k - frac, negative only for k = 0
  logic [12:0] offset [K];

  always_comb begin
    for (int j = 0; j < K; j++) begin
      offset[j] = {1'b0, in_slot_index[4*j +: 4], 8'h00} - {5'b00000, in_frac[8*j +: 8]};
    end
  end

  // stamps
  logic [BLOCK_TIME_BITS-1:0] block_time;
  logic [BLOCK_TIME_BITS-1:0] block_time_slot0;
  logic [STAMP_BITS-1:0]      stamp [K];

  assign block_time = in_time[BLOCK_TIME_BITS-1:0];
  assign block_time_slot0 = block_time - {{(BLOCK_TIME_BITS-1){1'b0}}, offset[0][12]};

  always_comb begin
    stamp[0] = {block_time_slot0, offset[0][11:0]};
    for (int j = 1; j < K; j++) begin
      stamp[j] = {block_time, offset[j][11:0]};
    end
  end

  // previous crossing of earlier blocks
  logic [STAMP_BITS-1:0] previous_stamp;
  logic                  previous_usable;
  logic                  link_start;
  logic [STAMP_BITS-1:0] last_stamp;

  assign link_start = previous_usable & ~in_first;

  always_comb begin
    last_stamp = stamp[0];
    for (int j = 1; j < K; j++) begin
      if (in_slot_valid[j]) begin
        last_stamp = stamp[j];
      end
    end
  end

  // Slot 0 interval, split so that no 48-bit carry chain follows frac. The low part
  // 256 * k - frac - previous[11:0] borrows 0, 1 or 2 from the block time difference,
  // which is prepared for all three cases from in_time and the stored stamp alone.
  logic [13:0] low_difference;
  logic [1:0]  low_borrow;

  assign low_difference = {2'b00, in_slot_index[3:0], 8'h00} - {6'b000000, in_frac[7:0]}
                          - {2'b00, previous_stamp[11:0]};
  assign low_borrow = -low_difference[13:12];

  // block time difference T - previous, low 9 bits and a carry-free test that the rest is zero
  localparam int HIGH_BITS = BLOCK_TIME_BITS - 9;

  logic [9:0]           time_low_difference;
  logic [HIGH_BITS-1:0] time_high;
  logic [HIGH_BITS-1:0] previous_high_inverse;
  logic [HIGH_BITS-1:0] sum_bits;
  logic [HIGH_BITS-1:0] carry_bits;
  logic                 high_zero;

  assign time_low_difference = {1'b0, block_time[8:0]} - {1'b0, previous_stamp[20:12]};
  assign time_high = block_time[BLOCK_TIME_BITS-1:9];
  assign previous_high_inverse = ~previous_stamp[STAMP_BITS-1:21];

  // time_high + ~previous_high + carry_in is zero when every sum bit matches the carry
  // that the bits below must produce
  always_comb begin
    sum_bits = time_high ^ previous_high_inverse;
    carry_bits[0] = ~time_low_difference[9];
    for (int i = 1; i < HIGH_BITS; i++) begin
      carry_bits[i] = time_high[i-1] | previous_high_inverse[i-1];
    end
    high_zero = sum_bits == carry_bits;
  end

  // interval below 2^20 for each borrow, then the borrow of this crossing selects
  logic [8:0]  block_difference;
  logic [2:0]  short_case;
  logic [7:0]  interval_high;
  logic        interval_short;

  assign block_difference = time_low_difference[8:0];

  always_comb begin
    short_case[0] = block_difference[8] == 1'b0;
    short_case[1] = (block_difference[8] == 1'b0 && block_difference[7:0] != 8'h00)
                    || block_difference == 9'h100;
    short_case[2] = (block_difference[8] == 1'b0 && block_difference[7:1] != 7'h00)
                    || block_difference == 9'h100 || block_difference == 9'h101;
    interval_short = high_zero & short_case[low_borrow];
    interval_high = block_difference[7:0] - {6'b000000, low_borrow};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_usable <= 1'b0;
    end else if (in_valid) begin
      if (in_dropped) begin
        previous_usable <= 1'b0;
      end else if (in_slot_valid[0]) begin
        previous_usable <= 1'b1;
      end else begin
        previous_usable <= link_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_slot_valid[0]) begin
      previous_stamp <= last_stamp;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      cr_valid <= 1'b0;
      cr_slot_valid <= '0;
      cr_slot_interval_valid <= '0;
    end else begin
      cr_valid <= in_valid;
      cr_slot_valid <= in_slot_valid & {K{in_valid}};
      cr_slot_interval_valid[0] <= in_valid & in_slot_valid[0] & link_start & interval_short;
      for (int j = 1; j < K; j++) begin
        cr_slot_interval_valid[j] <= in_valid & in_slot_valid[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    cr_first <= in_first;
    cr_frame_pos <= in_frame_pos;
    cr_time <= in_time;
    cr_slot_stamp[0 +: STAMP_BITS] <= stamp[0];
    cr_slot_interval[0 +: INTERVAL_BITS] <= {interval_high, low_difference[11:0]};
    for (int j = 1; j < K; j++) begin
      cr_slot_stamp[STAMP_BITS*j +: STAMP_BITS] <= stamp[j];
      cr_slot_interval[INTERVAL_BITS*j +: INTERVAL_BITS] <= {{(INTERVAL_BITS-12){1'b0}}, offset[j][11:0] - offset[j-1][11:0]};
    end
  end

endmodule
