// Line solver and owner of the line register.
// At each snapshot we resolve the carry-save sums and, if the segment is long enough, run a
// fixed 59-cycle program. A radix-4 Booth multiplier with eight rows per cycle forms det and
// num in carry-save form and a two-cycle adder resolves them. The slope comes from a radix-2
// SRT divider on the normalised det, with b*S1 accumulated from the quotient digits as they
// appear, and the intercept from a radix-8 divider by S0. The result is installed exactly
// 60 cycles after the snapshot edge. Every change of the open segment comes with
// line_invalidate, so we abandon the program on any invalidate and then install for the
// live segment number and origin.
module fit_solve
  import rupert_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        snapshot_valid,
  input  logic [12:0] snap_s0_sum,
  input  logic [12:0] snap_s0_carry,
  input  logic [32:0] snap_s1_sum,
  input  logic [32:0] snap_s1_carry,
  input  logic [28:0] snap_s2_sum,
  input  logic [28:0] snap_s2_carry,
  input  logic [51:0] snap_s3_sum,
  input  logic [51:0] snap_s3_carry,
  input  logic [48:0] snap_s4_sum,
  input  logic [48:0] snap_s4_carry,
  input  logic [10:0] snap_first_age,
  input  logic [10:0] snap_last_age,
  input  logic [7:0]  seg_number,
  input  logic [39:0] seg_origin,
  input  logic [8:0]  seg_start_offset,
  input  logic        line_invalidate,

  output logic        line_valid,
  output logic [7:0]  line_segment,
  output logic [39:0] line_origin,
  output logic [31:0] line_a,
  output logic [27:0] line_b,
  output logic [19:0] line_slope20,
  output logic [15:0] line_f_start
);

  localparam int PRODUCT_BITS = 66;
  localparam int ADDER_BITS = 66;
  localparam int ADDER_HALF = 33;
  localparam int DIVISOR_BITS = 65;
  localparam int DIVIDEND_BITS = 62;
  localparam int REMAINDER_BITS = 71;
  localparam int X_BITS = 61;
  localparam int SLOPE_QUOTIENT_BITS = 28;
  localparam int INTERCEPT_QUOTIENT_BITS = 33;

  // program steps, counted from the cycle after the capture
  localparam logic [5:0] STEP_COUNT_SQUARE = 6'd0;
  localparam logic [5:0] STEP_SQUARE = 6'd1;
  localparam logic [5:0] STEP_SQUARE_LAST = 6'd3;
  localparam logic [5:0] STEP_DET_LOW = 6'd4;
  localparam logic [5:0] STEP_DET_HIGH = 6'd5;
  localparam logic [5:0] STEP_COUNT_PRODUCT = 6'd5;
  localparam logic [5:0] STEP_TIME_FREQUENCY = 6'd6;
  localparam logic [5:0] STEP_TIME_FREQUENCY_LAST = 6'd7;
  localparam logic [5:0] STEP_DET_CHECK = 6'd6;
  localparam logic [5:0] STEP_DIVISOR_SHIFT = 6'd7;
  localparam logic [5:0] STEP_NUM_LOW = 6'd8;
  localparam logic [5:0] STEP_NUM_HIGH = 6'd9;
  localparam logic [5:0] STEP_SLOPE_LOAD = 6'd10;
  localparam logic [5:0] STEP_SLOPE_FIRST = 6'd11;
  localparam logic [5:0] STEP_SLOPE_LAST = 6'd38;
  localparam logic [5:0] STEP_REMAINDER_LOW = 6'd39;
  localparam logic [5:0] STEP_REMAINDER_HIGH = 6'd40;
  localparam logic [5:0] STEP_SLOPE_SATURATE = 6'd41;
  localparam logic [5:0] STEP_X_LOW = 6'd42;
  localparam logic [5:0] STEP_X_HIGH = 6'd43;
  localparam logic [5:0] STEP_START_PRODUCT = 6'd43;
  localparam logic [5:0] STEP_INTERCEPT_LOAD = 6'd44;
  localparam logic [5:0] STEP_START_LOW = 6'd44;
  localparam logic [5:0] STEP_START_HIGH = 6'd45;
  localparam logic [5:0] STEP_INTERCEPT_LAST = 6'd55;
  localparam logic [5:0] STEP_INTERCEPT = 6'd56;
  localparam logic [5:0] STEP_FREQUENCY = 6'd57;
  localparam logic [5:0] STEP_INSTALL = 6'd58;

  // capture: S3 goes straight into the multiplicand, because S0*S3 is the first product
  logic [12:0]        sum_count;
  logic signed [32:0] sum_time;
  logic [28:0]        sum_frequency;
  logic signed [48:0] sum_product;
  logic [11:0]        span;
  logic [12:0]        count_resolved;
  logic [51:0]        square_resolved;
  logic               eligible;

  assign count_resolved = snap_s0_sum + snap_s0_carry;
  assign square_resolved = snap_s3_sum + snap_s3_carry;
  assign span = {1'b0, snap_last_age} - {1'b0, snap_first_age};
  assign eligible = count_resolved >= 13'(MIN_LINE_CROSSINGS)
                 && !span[11] && span >= 12'(MIN_LINE_SPAN_BLOCKS);

  always_ff @(posedge clk) begin
    if (snapshot_valid) begin
      sum_count <= count_resolved;
      sum_time <= snap_s1_sum + snap_s1_carry;
      sum_frequency <= snap_s2_sum + snap_s2_carry;
      sum_product <= snap_s4_sum + snap_s4_carry;
    end
  end

  // program control, with every step decoded one cycle ahead into a flag
  logic                    busy;
  logic [5:0]              step;
  logic [5:0]              step_next;
  logic [ADDER_BITS-1:0]   result;
  logic                    det_positive;

  assign det_positive = !result[PRODUCT_BITS-1] && result[PRODUCT_BITS-1:0] != '0;
  assign step_next = snapshot_valid ? 6'd0 : step + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else begin
      if (snapshot_valid) begin
        busy <= eligible && !line_invalidate;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (line_invalidate || step == STEP_INSTALL || (step == STEP_DET_CHECK && !det_positive)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  logic at_det_check;
  logic at_divisor_shift;
  logic at_slope_load;
  logic in_slope;
  logic in_digits;
  logic at_saturate;
  logic at_intercept_load;
  logic in_intercept;
  logic at_intercept;
  logic at_frequency;
  logic adder_low_step;
  logic adder_high_step;
  logic at_remainder_low;
  logic at_remainder_high;
  logic at_start;
  logic at_x_high;

  always_ff @(posedge clk) begin
    at_det_check <= step_next == STEP_DET_CHECK;
    at_divisor_shift <= step_next == STEP_DIVISOR_SHIFT;
    at_slope_load <= step_next == STEP_SLOPE_LOAD;
    in_slope <= step_next >= STEP_SLOPE_FIRST && step_next <= STEP_SLOPE_LAST;
    in_digits <= step_next > STEP_SLOPE_FIRST && step_next <= STEP_SLOPE_LAST + 6'd1;
    at_saturate <= step_next == STEP_SLOPE_SATURATE;
    at_intercept_load <= step_next == STEP_INTERCEPT_LOAD;
    in_intercept <= step_next > STEP_INTERCEPT_LOAD && step_next <= STEP_INTERCEPT_LAST;
    at_intercept <= step_next == STEP_INTERCEPT;
    at_frequency <= step_next == STEP_FREQUENCY;
    at_remainder_low <= step_next == STEP_REMAINDER_LOW;
    at_remainder_high <= step_next == STEP_REMAINDER_HIGH;
    adder_low_step <= step_next == STEP_DET_LOW || step_next == STEP_NUM_LOW || step_next == STEP_X_LOW
                   || step_next == STEP_START_LOW;
    adder_high_step <= step_next == STEP_DET_HIGH || step_next == STEP_NUM_HIGH || step_next == STEP_X_HIGH
                    || step_next == STEP_START_HIGH;
    at_start <= step_next == STEP_COUNT_SQUARE;
    at_x_high <= step_next == STEP_X_HIGH;
  end

  // Booth multiplier: eight radix-4 digits per cycle against a multiplicand that moves up
  // 16 bits per cycle, accumulated in carry-save form. The operands and the digit
  // controls of the next cycle are prepared one cycle ahead.
  logic signed [27:0]       slope;
  logic [PRODUCT_BITS-1:0]  multiplicand;
  logic [47:0]              multiplier;
  logic                     multiplier_negate;
  logic                     multiply;
  logic                     accumulate;
  logic [7:0]               digit_one;
  logic [7:0]               digit_two;
  logic [7:0]               digit_flip;
  logic [PRODUCT_BITS-1:0]  product_sum;
  logic [PRODUCT_BITS-1:0]  product_carry;

  logic                     multiply_next;
  logic                     accumulate_next;
  logic [PRODUCT_BITS-1:0]  operand_next;
  logic [47:0]              digits_next;
  logic                     previous_next;
  logic                     negate_next;
  logic [16:0]              booth_window;

  always_comb begin
    multiply_next = 1'b1;
    accumulate_next = 1'b1;
    operand_next = multiplicand << 16;
    digits_next = multiplier >> 16;
    previous_next = multiplier[15];
    negate_next = multiplier_negate;
    case (step_next)
      STEP_COUNT_SQUARE: begin
        operand_next = PRODUCT_BITS'(square_resolved);
        digits_next = 48'(count_resolved);
        previous_next = 1'b0;
        negate_next = 1'b0;
        accumulate_next = 1'b0;
      end
      STEP_SQUARE, STEP_TIME_FREQUENCY: begin
        operand_next = PRODUCT_BITS'(sum_time);
        digits_next = (step_next == STEP_SQUARE) ? 48'(sum_time) : 48'(sum_frequency);
        previous_next = 1'b0;
        negate_next = 1'b1;
      end
      STEP_SQUARE + 6'd1, STEP_SQUARE_LAST, STEP_TIME_FREQUENCY_LAST: begin
      end
      STEP_COUNT_PRODUCT: begin
        operand_next = PRODUCT_BITS'(sum_product);
        digits_next = 48'(sum_count);
        previous_next = 1'b0;
        negate_next = 1'b0;
        accumulate_next = 1'b0;
      end
      STEP_START_PRODUCT: begin
        operand_next = PRODUCT_BITS'(slope);
        digits_next = 48'($signed(seg_start_offset));
        previous_next = 1'b0;
        negate_next = 1'b0;
        accumulate_next = 1'b0;
      end
      default: begin
        multiply_next = 1'b0;
      end
    endcase
    booth_window = {digits_next[15:0], previous_next};
  end

  always_ff @(posedge clk) begin
    multiply <= multiply_next;
    if (multiply_next) begin
      multiplicand <= operand_next;
      multiplier <= digits_next;
      multiplier_negate <= negate_next;
      accumulate <= accumulate_next;
      for (int row = 0; row < 8; row++) begin
        digit_one[row] <= booth_window[2*row+1] ^ booth_window[2*row];
        digit_two[row] <= (booth_window[2*row+2] && !booth_window[2*row+1] && !booth_window[2*row])
                       || (!booth_window[2*row+2] && booth_window[2*row+1] && booth_window[2*row]);
        digit_flip[row] <= booth_window[2*row+2] ^ negate_next;
      end
    end
  end

  // A row with a negative digit is the inverted multiple, and its +1 goes in the
  // correction row at the digit's own position.
  logic [PRODUCT_BITS-1:0] partial [11];
  logic [PRODUCT_BITS-1:0] correction;

  function automatic logic [2*PRODUCT_BITS-1:0] compress(input logic [PRODUCT_BITS-1:0] first,
                                                        input logic [PRODUCT_BITS-1:0] second,
                                                        input logic [PRODUCT_BITS-1:0] third);
    logic [PRODUCT_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[PRODUCT_BITS-2:0], 1'b0, first ^ second ^ third};
  endfunction

  always_comb begin
    correction = '0;
    for (int row = 0; row < 8; row++) begin
      partial[row] = ((({PRODUCT_BITS{digit_one[row]}} & multiplicand)
                    | ({PRODUCT_BITS{digit_two[row]}} & (multiplicand << 1)))
                    ^ {PRODUCT_BITS{digit_flip[row]}}) << (2 * row);
      correction[2*row] = digit_flip[row];
    end
    partial[8] = accumulate ? product_sum : '0;
    partial[9] = accumulate ? product_carry : '0;
    partial[10] = correction;
  end

  logic [PRODUCT_BITS-1:0] level1 [8];
  logic [PRODUCT_BITS-1:0] level2 [6];
  logic [PRODUCT_BITS-1:0] level3 [4];
  logic [PRODUCT_BITS-1:0] level4 [3];
  logic [PRODUCT_BITS-1:0] level5 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
    {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
    {level1[5], level1[4]} = compress(partial[6], partial[7], partial[10]);
    level1[6] = partial[8];
    level1[7] = partial[9];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    if (busy && multiply) begin
      product_sum <= level5[0];
      product_carry <= level5[1];
    end else if (busy && at_slope_load) begin
      product_sum <= '0;
      product_carry <= '0;
    end
  end

  // two-cycle adder: low half with its carry, then the high half from the same operands,
  // which hold for both cycles. The product and the X registers are cleared while the
  // other one is in use, so an OR selects between them.
  logic [REMAINDER_BITS-1:0] remainder_sum;
  logic [REMAINDER_BITS-1:0] remainder_carry;
  logic [X_BITS-1:0]         x_sum;
  logic [X_BITS-1:0]         x_carry;
  logic [ADDER_BITS-1:0]     adder_first;
  logic [ADDER_BITS-1:0]     adder_second;
  logic                      adder_carry;

  assign adder_first = ADDER_BITS'(product_sum) | ADDER_BITS'(x_sum);
  assign adder_second = ADDER_BITS'(product_carry) | ADDER_BITS'(x_carry);

  always_ff @(posedge clk) begin
    if (busy && adder_low_step) begin
      {adder_carry, result[ADDER_HALF-1:0]} <= {1'b0, adder_first[ADDER_HALF-1:0]}
                                             + {1'b0, adder_second[ADDER_HALF-1:0]};
    end
    if (busy && adder_high_step) begin
      result[ADDER_BITS-1:ADDER_HALF] <= adder_first[ADDER_BITS-1:ADDER_HALF]
                                       + adder_second[ADDER_BITS-1:ADDER_HALF]
                                       + (ADDER_BITS-ADDER_HALF)'(adder_carry);
    end
  end

  // normalisation: det and the dividend move up by the leading zeros of det
  logic [6:0]                shift_count;
  logic [6:0]                leading_zeros;
  logic [2:0]                top_group;
  logic [7:0]                top_byte;
  logic [2:0]                top_bit;
  logic                      num_negative;
  logic [DIVIDEND_BITS-1:0]  dividend;
  logic [DIVIDEND_BITS-1:0]  spill_mask;
  logic [67:0]               shift_input;
  logic [67:0]               shifted;
  logic [DIVISOR_BITS-1:0]   divisor;
  logic                      slope_spill;

  // leading zeros of det[64:0]: the highest non-zero byte of det[63:0], then its highest bit
  always_comb begin
    top_group = '0;
    for (int group = 0; group < 8; group++) begin
      if (result[8*group +: 8] != '0) begin
        top_group = 3'(group);
      end
    end
    top_byte = result[8*top_group +: 8];
    top_bit = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (top_byte[bit_index]) begin
        top_bit = 3'(bit_index);
      end
    end
    if (result[DIVISOR_BITS-1]) begin
      leading_zeros = '0;
    end else begin
      leading_zeros = 7'd64 - {1'b0, top_group, top_bit};
    end
  end

  // For a negative num we shift ~num = |num| - 1 and add the missing 1 in the carry word.
  // The quotient is certainly 2^28 or more when a dividend bit would leave the 68 bits.
  assign dividend = result[PRODUCT_BITS-1] ? ~result[DIVIDEND_BITS-1:0] : result[DIVIDEND_BITS-1:0];

  always_comb begin
    for (int bit_index = 0; bit_index < DIVIDEND_BITS; bit_index++) begin
      spill_mask[bit_index] = 8'(bit_index) + 8'(shift_count) >= 8'd68;
    end
  end

  assign shift_input = at_divisor_shift ? 68'(result[DIVISOR_BITS-1:0]) : 68'(dividend);
  assign shifted = shift_input << shift_count;

  // slope divider: the remainder r = R / 2^69 keeps |r| <= d = divisor / 2^65, one quotient
  // digit in {-1, 0, 1} per cycle chosen from the top four bits of 2r
  logic [3:0]                estimate;
  logic                      choose_plus;
  logic                      choose_minus;
  logic [REMAINDER_BITS-1:0] doubled_sum;
  logic [REMAINDER_BITS-1:0] doubled_carry;
  logic [REMAINDER_BITS-1:0] divisor_row;
  logic [REMAINDER_BITS-1:0] remainder_majority;
  logic                      digit_plus;
  logic                      digit_minus;

  assign estimate = remainder_sum[REMAINDER_BITS-1:REMAINDER_BITS-4] + remainder_carry[REMAINDER_BITS-1:REMAINDER_BITS-4];
  assign choose_plus = !estimate[3];
  assign choose_minus = estimate[3] && estimate != 4'b1111;
  assign doubled_sum = {remainder_sum[REMAINDER_BITS-2:0], 1'b0};
  assign doubled_carry = {remainder_carry[REMAINDER_BITS-2:0], 1'b0};

  always_comb begin
    if (choose_plus) begin
      divisor_row = ~{2'b00, divisor, 4'b0000};
    end else if (choose_minus) begin
      divisor_row = {2'b00, divisor, 4'b0000};
    end else begin
      divisor_row = '0;
    end
    remainder_majority = (doubled_sum & doubled_carry) | (doubled_sum & divisor_row) | (doubled_carry & divisor_row);
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (at_det_check) begin
        shift_count <= leading_zeros;
      end
      if (at_divisor_shift) begin
        divisor <= shifted[DIVISOR_BITS-1:0];
      end
      if (at_slope_load) begin
        num_negative <= result[PRODUCT_BITS-1];
        slope_spill <= (dividend & spill_mask) != '0;
        remainder_sum <= REMAINDER_BITS'(shifted);
        remainder_carry <= result[PRODUCT_BITS-1] ? REMAINDER_BITS'(1) << shift_count : '0;
      end else if (in_slope) begin
        remainder_sum <= doubled_sum ^ doubled_carry ^ divisor_row;
        remainder_carry <= {remainder_majority[REMAINDER_BITS-2:0], choose_plus};
        digit_plus <= choose_plus;
        digit_minus <= choose_minus;
      end
    end
  end

  // Quotient by on-the-fly conversion (quotient and quotient - 1) and the product -b*S1
  // accumulated from the same digits, most significant first
  logic [SLOPE_QUOTIENT_BITS-1:0] quotient;
  logic [SLOPE_QUOTIENT_BITS-1:0] quotient_minus;
  logic [X_BITS-1:0]              time_extended;
  logic [X_BITS-1:0]              time_shifted;
  logic [X_BITS-1:0]              frequency_shifted;
  logic                           row_negative;
  logic [X_BITS-1:0]              time_row;
  logic [X_BITS-1:0]              x_doubled_sum;
  logic [X_BITS-1:0]              x_doubled_carry;
  logic [X_BITS-1:0]              x_majority;

  assign time_extended = X_BITS'(sum_time);
  assign time_shifted = time_extended << 27;
  assign frequency_shifted = X_BITS'({sum_frequency, 24'h000000});
  assign row_negative = (digit_plus && !num_negative) || (digit_minus && num_negative);
  assign time_row = (digit_plus || digit_minus) ? (time_extended ^ {X_BITS{row_negative}}) : '0;
  assign x_doubled_sum = {x_sum[X_BITS-2:0], 1'b0};
  assign x_doubled_carry = {x_carry[X_BITS-2:0], 1'b0};
  assign x_majority = (x_doubled_sum & x_doubled_carry) | (x_doubled_sum & time_row) | (x_doubled_carry & time_row);

  // saturation and the final correction, which also adds S2 * 2^24: when the quotient
  // is 2^27 or more the product is rebuilt from the saturated slope
  logic                           remainder_negative;
  logic [SLOPE_QUOTIENT_BITS-1:0] corrected;
  logic                           slope_overflow;
  logic [X_BITS-1:0]              final_first;
  logic [X_BITS-1:0]              final_second;
  logic [X_BITS-1:0]              final_third;
  logic [X_BITS-1:0]              final_fourth;
  logic [X_BITS-1:0]              merge_sum;
  logic [X_BITS-1:0]              merge_carry;
  logic [X_BITS-1:0]              merge_majority;
  logic [X_BITS-1:0]              final_majority;

  // sign of the final remainder: the carry into its top bit, over two cycles
  logic        remainder_low_carry;
  logic [35:0] remainder_low_total;
  logic [36:0] remainder_high_total;

  assign remainder_low_total = {1'b0, remainder_sum[34:0]} + {1'b0, remainder_carry[34:0]};
  assign remainder_high_total = {1'b0, remainder_sum[69:35], 1'b1} + {1'b0, remainder_carry[69:35], remainder_low_carry};

  always_ff @(posedge clk) begin
    if (busy && at_remainder_low) begin
      remainder_low_carry <= remainder_low_total[35];
    end
    if (busy && at_remainder_high) begin
      remainder_negative <= remainder_sum[70] ^ remainder_carry[70] ^ remainder_high_total[36];
    end
  end

  assign corrected = remainder_negative ? quotient_minus : quotient;
  assign slope_overflow = slope_spill || corrected[SLOPE_QUOTIENT_BITS-1];

  always_comb begin
    if (slope_overflow) begin
      final_first = num_negative ? time_shifted : ~time_shifted;
      final_second = num_negative ? '0 : time_extended;
      final_third = frequency_shifted | X_BITS'(!num_negative);
      final_fourth = '0;
    end else begin
      final_first = x_sum;
      final_second = x_carry;
      final_third = frequency_shifted | X_BITS'(remainder_negative && num_negative);
      if (!remainder_negative) begin
        final_fourth = '0;
      end else if (num_negative) begin
        final_fourth = ~time_extended;
      end else begin
        final_fourth = time_extended;
      end
    end
    merge_majority = (final_first & final_second) | (final_first & final_third) | (final_second & final_third);
    merge_sum = final_first ^ final_second ^ final_third;
    merge_carry = {merge_majority[X_BITS-2:0], 1'b0};
    final_majority = (merge_sum & merge_carry) | (merge_sum & final_fourth) | (merge_carry & final_fourth);
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (at_start || at_x_high) begin
        x_sum <= '0;
        x_carry <= '0;
      end
      if (at_slope_load) begin
        quotient <= '0;
        quotient_minus <= '1;
      end else if (in_digits) begin
        if (digit_plus) begin
          quotient <= {quotient[SLOPE_QUOTIENT_BITS-2:0], 1'b1};
          quotient_minus <= {quotient[SLOPE_QUOTIENT_BITS-2:0], 1'b0};
        end else if (digit_minus) begin
          quotient <= {quotient_minus[SLOPE_QUOTIENT_BITS-2:0], 1'b1};
          quotient_minus <= {quotient_minus[SLOPE_QUOTIENT_BITS-2:0], 1'b0};
        end else begin
          quotient <= {quotient[SLOPE_QUOTIENT_BITS-2:0], 1'b0};
          quotient_minus <= {quotient_minus[SLOPE_QUOTIENT_BITS-2:0], 1'b1};
        end
        x_sum <= x_doubled_sum ^ x_doubled_carry ^ time_row;
        x_carry <= {x_majority[X_BITS-2:0], row_negative};
      end else if (at_saturate) begin
        x_sum <= merge_sum ^ merge_carry ^ final_fourth;
        x_carry <= {final_majority[X_BITS-2:0], 1'b0};
        if (slope_overflow) begin
          slope <= num_negative ? 28'sh8000000 : 28'sh7ffffff;
        end else begin
          slope <= num_negative ? -$signed(corrected) : $signed(corrected);
        end
      end
    end
  end

  // intercept divider: floor(floor(|X| / 2^16) / S0), three quotient bits per cycle. For a
  // negative X we divide ~X = |X| - 1 and round up at the end when the 1 carries through,
  // so next to the quotient q we convert q + 1 (X positive) or q - 1 (X negative) on the fly.
  logic [X_BITS-2:0]                  x_magnitude;
  logic                               x_negative;
  logic                               intercept_round;
  logic                               intercept_overflow;
  logic [12:0]                        small_remainder;
  logic [INTERCEPT_QUOTIENT_BITS-1:0] intercept_quotient;
  logic [INTERCEPT_QUOTIENT_BITS-1:0] intercept_adjacent;
  logic [15:0]                        trial;
  logic [15:0]                        count_multiple [8];
  logic [16:0]                        trial_difference [8];
  logic [7:0]                         fits;
  logic [7:0]                         pick;
  logic [2:0]                         intercept_digit;
  logic [2:0]                         adjacent_digit;
  logic [12:0]                        next_remainder;

  assign x_magnitude = result[X_BITS-1] ? ~result[X_BITS-2:0] : result[X_BITS-2:0];
  assign trial = {small_remainder, intercept_quotient[INTERCEPT_QUOTIENT_BITS-1:INTERCEPT_QUOTIENT_BITS-3]};

  // odd multiples of S0 and S0 - 1, prepared while the slope divider runs
  logic [15:0] count_triple;
  logic [15:0] count_quintuple;
  logic [15:0] count_septuple;
  logic [12:0] count_less_one;

  always_ff @(posedge clk) begin
    if (busy && at_slope_load) begin
      count_triple <= 16'(sum_count) + 16'({sum_count, 1'b0});
      count_quintuple <= 16'({sum_count, 2'b00}) + 16'(sum_count);
      count_septuple <= 16'({sum_count, 3'b000}) - 16'(sum_count);
      count_less_one <= sum_count - 1'b1;
    end
  end

  always_comb begin
    count_multiple[0] = '0;
    count_multiple[1] = 16'(sum_count);
    count_multiple[2] = 16'({sum_count, 1'b0});
    count_multiple[3] = count_triple;
    count_multiple[4] = 16'({sum_count, 2'b00});
    count_multiple[5] = count_quintuple;
    count_multiple[6] = {count_triple[14:0], 1'b0};
    count_multiple[7] = count_septuple;
    for (int multiple_index = 0; multiple_index < 8; multiple_index++) begin
      trial_difference[multiple_index] = {1'b0, trial} - {1'b0, count_multiple[multiple_index]};
      fits[multiple_index] = !trial_difference[multiple_index][16];
    end
    // fits is a thermometer code, so the largest fitting multiple is a one-hot pick
    next_remainder = '0;
    for (int multiple_index = 0; multiple_index < 8; multiple_index++) begin
      pick[multiple_index] = fits[multiple_index] && (multiple_index == 7 || !fits[(multiple_index + 1) % 8]);
      next_remainder = next_remainder | ({13{pick[multiple_index]}} & trial_difference[multiple_index][12:0]);
    end
    intercept_digit[2] = fits[4];
    intercept_digit[1] = pick[2] || pick[3] || fits[6];
    intercept_digit[0] = pick[1] || pick[3] || pick[5] || pick[7];
    if (x_negative) begin
      adjacent_digit[2] = pick[5] || pick[6] || pick[7];
      adjacent_digit[1] = pick[3] || pick[4] || pick[7];
      adjacent_digit[0] = pick[2] || pick[4] || pick[6];
    end else begin
      adjacent_digit[2] = pick[3] || pick[4] || pick[5] || pick[6];
      adjacent_digit[1] = pick[1] || pick[2] || pick[5] || pick[6];
      adjacent_digit[0] = pick[0] || pick[2] || pick[4] || pick[6];
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (at_intercept_load) begin
        x_negative <= result[X_BITS-1];
        intercept_round <= result[X_BITS-1] && result[15:0] == '0;
        intercept_overflow <= x_magnitude[X_BITS-2:47] >= sum_count;
        small_remainder <= 13'(x_magnitude[X_BITS-2:49]);
        intercept_quotient <= x_magnitude[48:16];
        intercept_adjacent <= result[X_BITS-1] ? '1 : INTERCEPT_QUOTIENT_BITS'(1);
      end else if (in_intercept) begin
        small_remainder <= next_remainder;
        intercept_quotient <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-4:0], intercept_digit};
        if (x_negative ? fits[1] : !fits[7]) begin
          intercept_adjacent <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-4:0], adjacent_digit};
        end else begin
          intercept_adjacent <= {intercept_adjacent[INTERCEPT_QUOTIENT_BITS-4:0], {3{x_negative}}};
        end
      end
    end
  end

  // intercept rounding, saturation and start frequency: -(q + 1) is ~q and -q is ~(q - 1)
  logic               round_up;
  logic               intercept_saturate;
  logic signed [32:0] start_sum;
  logic [15:0]        start_code;
  logic signed [31:0] result_a;
  logic [15:0]        result_f_start;

  assign round_up = intercept_round && small_remainder == count_less_one;
  assign intercept_saturate = intercept_overflow || (!x_negative && round_up && intercept_adjacent[31]);
  assign start_sum = 33'(result_a) + 33'($signed(result[48:16]));
  assign start_code = start_sum[23:8];

  always_ff @(posedge clk) begin
    if (busy && at_intercept) begin
      if (intercept_saturate) begin
        result_a <= x_negative ? 32'sh80000000 : 32'sh7fffffff;
      end else if (x_negative) begin
        result_a <= round_up ? ~intercept_quotient[31:0] : ~intercept_adjacent[31:0];
      end else begin
        result_a <= round_up ? intercept_adjacent[31:0] : intercept_quotient[31:0];
      end
    end
    if (busy && at_frequency) begin
      if (start_sum[32]) begin
        result_f_start <= '0;
      end else if (start_sum[31:24] != '0) begin
        result_f_start <= '1;
      end else begin
        result_f_start <= start_code;
      end
    end
  end

  // line register
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else if (line_invalidate) begin
      line_valid <= 1'b0;
    end else if (busy && step == STEP_INSTALL) begin
      line_valid <= 1'b1;
    end
    if (!line_invalidate && busy && step == STEP_INSTALL) begin
      line_segment <= seg_number;
      line_origin <= seg_origin;
      line_a <= result_a;
      line_b <= slope;
      line_f_start <= result_f_start;
    end
  end

  assign line_slope20 = line_b[27:8];

endmodule
