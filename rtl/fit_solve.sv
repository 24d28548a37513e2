// Line solver and owner of the line register.
// At each snapshot we resolve the carry-save sums and, if the segment is long enough,
// run a fixed 59-cycle program: a shared multiplier that takes one 8-bit digit per cycle
// forms det, num and X, a radix-4 divider gives the slope b and a second, narrow radix-4
// divider the intercept a. The result is installed exactly 60 cycles after the snapshot
// edge. Every change of the open segment comes with line_invalidate, so we abandon the
// program on any invalidate and then install for the live segment number and origin.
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

  localparam int ACC_BITS = 67;
  localparam int REMAINDER_BITS = 68;
  localparam int SLOPE_QUOTIENT_BITS = 28;
  localparam int INTERCEPT_QUOTIENT_BITS = 32;

  // program steps, counted from the cycle after the capture
  localparam logic [5:0] STEP_SQUARE = 6'd0;
  localparam logic [5:0] STEP_COUNT_SQUARE = 6'd5;
  localparam logic [5:0] STEP_TRIPLE = 6'd7;
  localparam logic [5:0] STEP_TIME_FREQUENCY = 6'd8;
  localparam logic [5:0] STEP_COUNT_PRODUCT = 6'd12;
  localparam logic [5:0] STEP_NUM_MAGNITUDE = 6'd14;
  localparam logic [5:0] STEP_SLOPE_LOAD = 6'd15;
  localparam logic [5:0] STEP_SLOPE_LAST = 6'd29;
  localparam logic [5:0] STEP_SLOPE_SATURATE = 6'd30;
  localparam logic [5:0] STEP_INTERCEPT_PRODUCT = 6'd31;
  localparam logic [5:0] STEP_X_MAGNITUDE = 6'd35;
  localparam logic [5:0] STEP_INTERCEPT_LOAD = 6'd36;
  localparam logic [5:0] STEP_START_PRODUCT = 6'd36;
  localparam logic [5:0] STEP_INTERCEPT_LAST = 6'd52;
  localparam logic [5:0] STEP_FREQUENCY = 6'd53;
  localparam logic [5:0] STEP_INSTALL = 6'd58;

  // capture
  logic [12:0]        sum_count;
  logic signed [32:0] sum_time;
  logic [28:0]        sum_frequency;
  logic [51:0]        sum_square;
  logic signed [48:0] sum_product;
  logic [11:0]        span;
  logic [12:0]        count_resolved;
  logic               eligible;

  assign count_resolved = snap_s0_sum + snap_s0_carry;
  assign span = {1'b0, snap_last_age} - {1'b0, snap_first_age};
  assign eligible = count_resolved >= 13'(MIN_LINE_CROSSINGS)
                 && !span[11] && span >= 12'(MIN_LINE_SPAN_BLOCKS);

  always_ff @(posedge clk) begin
    if (snapshot_valid) begin
      sum_count <= count_resolved;
      sum_time <= snap_s1_sum + snap_s1_carry;
      sum_frequency <= snap_s2_sum + snap_s2_carry;
      sum_square <= snap_s3_sum + snap_s3_carry;
      sum_product <= snap_s4_sum + snap_s4_carry;
    end
  end

  // program control
  logic       busy;
  logic [5:0] step;
  logic       det_positive;
  logic signed [ACC_BITS-1:0] acc;

  assign det_positive = !acc[ACC_BITS-1] && acc != '0;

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
        if (line_invalidate || step == STEP_INSTALL || (step == STEP_TRIPLE && !det_positive)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // shared multiplier: acc = base + digit * multiplicand, one 8-bit digit of the
  // multiplier per cycle, the multiplicand moving up 8 bits per cycle
  logic signed [ACC_BITS-1:0] multiplicand;
  logic signed [39:0]         multiplier;
  logic                       previous_bit;
  logic [SLOPE_QUOTIENT_BITS-1:0] slope_quotient;
  logic signed [27:0]         slope;
  logic                       num_negative;
  logic                       x_negative;

  logic                       negate_running;
  logic signed [ACC_BITS-1:0] operand;
  logic signed [39:0]         digits;
  logic                       carry_bit;
  logic signed [8:0]          digit;
  logic                       negate;
  logic signed [ACC_BITS-1:0] base;
  logic signed [ACC_BITS-1:0] acc_next;

  always_comb begin
    operand = multiplicand;
    digits = multiplier;
    carry_bit = 1'b0;
    negate = negate_running;
    base = acc;
    case (step)
      STEP_SQUARE: begin
        operand = ACC_BITS'(sum_time);
        digits = 40'(sum_time);
        negate = 1'b1;
        base = '0;
      end
      STEP_COUNT_SQUARE: begin
        operand = ACC_BITS'(sum_square);
        digits = 40'(sum_count);
        negate = 1'b0;
      end
      STEP_TRIPLE: begin
        operand = acc;
        digits = 40'sd2;
        negate = 1'b0;
      end
      STEP_TIME_FREQUENCY: begin
        operand = ACC_BITS'(sum_time);
        digits = 40'(sum_frequency);
        negate = 1'b1;
        base = '0;
      end
      STEP_COUNT_PRODUCT: begin
        operand = ACC_BITS'(sum_product);
        digits = 40'(sum_count);
        negate = 1'b0;
      end
      STEP_NUM_MAGNITUDE, STEP_X_MAGNITUDE: begin
        operand = acc;
        digits = 40'sd1;
        negate = acc[ACC_BITS-1];
        base = '0;
      end
      STEP_INTERCEPT_PRODUCT: begin
        operand = ACC_BITS'(sum_time);
        digits = 40'(slope);
        negate = 1'b1;
        base = ACC_BITS'({sum_frequency, 24'h000000});
      end
      STEP_START_PRODUCT: begin
        operand = ACC_BITS'(slope);
        digits = 40'($signed(seg_start_offset));
        negate = 1'b0;
        base = '0;
      end
      default: begin
        carry_bit = previous_bit;
      end
    endcase
    digit = $signed({digits[7], digits[7:0]}) + $signed({8'h00, carry_bit});
    if (negate) begin
      digit = -digit;
    end
    acc_next = base + digit * operand;
  end

  // The digits of a product after its first keep the first digit's sign, and a finished
  // multiplier leaves only sign bits, which make a zero digit.
  always_ff @(posedge clk) begin
    if (busy) begin
      acc <= acc_next;
      multiplicand <= operand <<< 8;
      multiplier <= digits >>> 8;
      previous_bit <= digits[7];
      negate_running <= negate;
    end
  end

  // slope divider: floor(|num| * 2^24 / det), two quotient bits per cycle
  logic [REMAINDER_BITS-1:0] divisor;
  logic [REMAINDER_BITS-1:0] divisor_triple;
  logic [REMAINDER_BITS-1:0] remainder;
  logic                      slope_overflow;
  logic [REMAINDER_BITS-1:0] shifted;
  logic [REMAINDER_BITS:0]   minus_one;
  logic [REMAINDER_BITS:0]   minus_two;
  logic [REMAINDER_BITS:0]   minus_three;

  assign shifted = {remainder[REMAINDER_BITS-3:0], slope_quotient[SLOPE_QUOTIENT_BITS-1:SLOPE_QUOTIENT_BITS-2]};
  assign minus_one = {1'b0, shifted} - {1'b0, divisor};
  assign minus_two = {1'b0, shifted} - {divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == STEP_TRIPLE) begin
        divisor <= REMAINDER_BITS'(acc);
      end
      if (step == STEP_TIME_FREQUENCY) begin
        divisor_triple <= {1'b0, acc};
      end
      if (step == STEP_NUM_MAGNITUDE) begin
        num_negative <= acc[ACC_BITS-1];
      end
      if (step == STEP_SLOPE_LOAD) begin
        remainder <= REMAINDER_BITS'(acc[ACC_BITS-1:4]);
        slope_quotient <= {acc[3:0], 24'h000000};
        slope_overflow <= REMAINDER_BITS'(acc[ACC_BITS-1:4]) >= divisor;
      end else if (step > STEP_SLOPE_LOAD && step <= STEP_SLOPE_LAST) begin
        if (!minus_three[REMAINDER_BITS]) begin
          remainder <= minus_three[REMAINDER_BITS-1:0];
          slope_quotient <= {slope_quotient[SLOPE_QUOTIENT_BITS-3:0], 2'd3};
        end else if (!minus_two[REMAINDER_BITS]) begin
          remainder <= minus_two[REMAINDER_BITS-1:0];
          slope_quotient <= {slope_quotient[SLOPE_QUOTIENT_BITS-3:0], 2'd2};
        end else if (!minus_one[REMAINDER_BITS]) begin
          remainder <= minus_one[REMAINDER_BITS-1:0];
          slope_quotient <= {slope_quotient[SLOPE_QUOTIENT_BITS-3:0], 2'd1};
        end else begin
          remainder <= shifted;
          slope_quotient <= {slope_quotient[SLOPE_QUOTIENT_BITS-3:0], 2'd0};
        end
      end
      if (step == STEP_SLOPE_SATURATE) begin
        if (num_negative) begin
          slope <= (slope_overflow || slope_quotient > 28'h8000000) ? 28'sh8000000 : -$signed(slope_quotient);
        end else begin
          slope <= (slope_overflow || slope_quotient > 28'h7ffffff) ? 28'sh7ffffff : $signed(slope_quotient);
        end
      end
    end
  end

  // intercept divider: floor(floor(|X| / 2^16) / S0)
  logic [14:0]                        count_triple;
  logic [14:0]                        small_remainder;
  logic [INTERCEPT_QUOTIENT_BITS-1:0] intercept_quotient;
  logic                               intercept_overflow;
  logic [14:0]                        small_shifted;
  logic [15:0]                        small_one;
  logic [15:0]                        small_two;
  logic [15:0]                        small_three;

  assign count_triple = {2'b00, sum_count} + {1'b0, sum_count, 1'b0};
  assign small_shifted = {small_remainder[12:0], intercept_quotient[INTERCEPT_QUOTIENT_BITS-1:INTERCEPT_QUOTIENT_BITS-2]};
  assign small_one = {1'b0, small_shifted} - {3'b000, sum_count};
  assign small_two = {1'b0, small_shifted} - {2'b00, sum_count, 1'b0};
  assign small_three = {1'b0, small_shifted} - {1'b0, count_triple};

  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == STEP_X_MAGNITUDE) begin
        x_negative <= acc[ACC_BITS-1];
      end
      if (step == STEP_INTERCEPT_LOAD) begin
        small_remainder <= 15'(acc[ACC_BITS-1:48]);
        intercept_quotient <= acc[47:16];
        intercept_overflow <= acc[ACC_BITS-1:48] >= (ACC_BITS-48)'(sum_count);
      end else if (step > STEP_INTERCEPT_LOAD && step <= STEP_INTERCEPT_LAST) begin
        if (!small_three[15]) begin
          small_remainder <= small_three[14:0];
          intercept_quotient <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-3:0], 2'd3};
        end else if (!small_two[15]) begin
          small_remainder <= small_two[14:0];
          intercept_quotient <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-3:0], 2'd2};
        end else if (!small_one[15]) begin
          small_remainder <= small_one[14:0];
          intercept_quotient <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-3:0], 2'd1};
        end else begin
          small_remainder <= small_shifted;
          intercept_quotient <= {intercept_quotient[INTERCEPT_QUOTIENT_BITS-3:0], 2'd0};
        end
      end
    end
  end

  // intercept saturation and start frequency
  logic signed [31:0] intercept;
  logic signed [32:0] start_sum;
  logic signed [24:0] start_code;
  logic signed [31:0] result_a;
  logic [15:0]        result_f_start;

  always_comb begin
    if (x_negative) begin
      intercept = (intercept_overflow || intercept_quotient > 32'h80000000) ? 32'sh80000000 : -$signed(intercept_quotient);
    end else begin
      intercept = (intercept_overflow || intercept_quotient > 32'h7fffffff) ? 32'sh7fffffff : $signed(intercept_quotient);
    end
    start_sum = 33'(intercept) + 33'(acc[ACC_BITS-1:16]);
    start_code = start_sum[32:8];
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_FREQUENCY) begin
      result_a <= intercept;
      if (start_code < 0) begin
        result_f_start <= '0;
      end else if (start_code > 25'sd65535) begin
        result_f_start <= '1;
      end else begin
        result_f_start <= start_code[15:0];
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
    end
    if (!line_invalidate && busy && step == STEP_INSTALL) begin
      line_f_start <= result_f_start;
    end
  end

  assign line_slope20 = line_b[27:8];

endmodule
