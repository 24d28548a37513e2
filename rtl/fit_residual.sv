// Residual of one crossing slot against the open segment's line, and its hop flag.
// We read the line in the cycle the crossing is presented. Stage 1 forms the saturated
// fit time, the Booth digits of the slope and the low edge of the tolerance window.
// Stage 2 reduces the partial products of b * t_rel together with the window edge to three
// vectors, and stage 3 compresses them to one carry-save pair and resolves two signs.
// The fit time saturates at +-2^32 (2^24 blocks from the origin), so the flag is exact
// for that long after the segment opened, also once the segment has stopped accumulating.
module fit_residual
  import rupert_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] f,
  input  logic        f_valid,
  input  logic [43:0] t16,
  input  logic [15:0] hop_tol,
  input  logic        line_valid,
  input  logic [7:0]  line_segment,
  input  logic [39:0] line_origin,
  input  logic [31:0] line_a,
  input  logic [27:0] line_b,
  output logic        hop_flag,
  output logic [7:0]  hop_segment
);

  localparam int TIME_BITS = 33;
  localparam int DIGITS = 14;
  localparam int ROW_BITS = TIME_BITS + 1;
  localparam int EDGE_BITS = 35;
  localparam int SUM_BITS = 62;
  localparam int ROWS = DIGITS + 2;

  // stage 1: fit time relative to the line's origin, as a carry-select subtraction so
  // that the saturation test does not wait for the full borrow chain
  logic [24:0] low_difference;
  logic        low_borrow;
  logic [11:0] high_difference [2];
  logic        above [2];
  logic        below [2];
  logic        time_above;
  logic        time_below;
  logic [TIME_BITS-1:0] time_saturated;

  assign low_difference = {1'b0, t16[31:8]} - {1'b0, line_origin[23:0]};
  assign low_borrow = low_difference[24];

  always_comb begin
    for (int borrow = 0; borrow < 2; borrow++) begin
      high_difference[borrow] = t16[43:32] - line_origin[35:24] - 12'(borrow);
      above[borrow] = !high_difference[borrow][11] && high_difference[borrow][10:0] != '0;
      below[borrow] = high_difference[borrow][11] && high_difference[borrow][10:0] != '1;
    end
    time_above = low_borrow ? above[1] : above[0];
    time_below = low_borrow ? below[1] : below[0];
    time_saturated = {low_borrow ? high_difference[1][0] : high_difference[0][0], low_difference[23:0], t16[7:0]};
    if (time_above) begin
      time_saturated = {1'b0, {(TIME_BITS-1){1'b1}}};
    end
    if (time_below) begin
      time_saturated = {1'b1, {(TIME_BITS-1){1'b0}}};
    end
  end

  // Booth digits of the slope: select t, select 2t, negate
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] negate;

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0] bits;
      bits = {line_b[2*j+1], line_b[2*j], (j == 0) ? 1'b0 : line_b[2*j-1]};
      select_one[j] = bits[1] ^ bits[0];
      select_two[j] = (bits == 3'b011) || (bits == 3'b100);
      negate[j] = bits[2] && (bits != 3'b111);
    end
  end

  // low window edge, negated: a + 256 * (tol - f), so that P - lower * 2^16 is P + edge * 2^16
  logic [EDGE_BITS-9:0] edge_x;
  logic [EDGE_BITS-9:0] edge_y;
  logic [EDGE_BITS-9:0] edge_z;
  logic [EDGE_BITS-9:0] edge_sum;
  logic [EDGE_BITS-9:0] edge_carry;
  logic [EDGE_BITS-1:0] window_edge;

  assign edge_x = (EDGE_BITS-8)'($signed(line_a[31:8]));
  assign edge_y = (EDGE_BITS-8)'(hop_tol);
  assign edge_z = ~(EDGE_BITS-8)'(f);
  assign edge_sum = edge_x ^ edge_y ^ edge_z;
  assign edge_carry = {(edge_x[EDGE_BITS-10:0] & edge_y[EDGE_BITS-10:0]) | (edge_x[EDGE_BITS-10:0] & edge_z[EDGE_BITS-10:0])
                       | (edge_y[EDGE_BITS-10:0] & edge_z[EDGE_BITS-10:0]), 1'b1};
  assign window_edge = {edge_sum + edge_carry, line_a[7:0]};

  logic                 check1;
  logic [7:0]           segment1;
  logic [TIME_BITS-1:0] time1;
  logic [DIGITS-1:0]    select_one1;
  logic [DIGITS-1:0]    select_two1;
  logic [DIGITS-1:0]    negate1;
  logic [EDGE_BITS-1:0] edge1;
  logic [15:0]          tolerance1;

  always_ff @(posedge clk) begin
    if (reset) begin
      check1 <= 1'b0;
    end else begin
      check1 <= f_valid && line_valid;
    end
    segment1 <= line_segment;
    time1 <= time_saturated;
    select_one1 <= select_one;
    select_two1 <= select_two;
    negate1 <= negate;
    edge1 <= window_edge;
    tolerance1 <= hop_tol;
  end

  // stage 2: partial products with inverted sign bits, the window edge and one row of
  // negation bits and sign constants, reduced by rows of 3:2 compressors
  function automatic logic [SUM_BITS-1:0] sign_constant();
    logic [SUM_BITS-1:0] constant;
    constant = '0;
    for (int j = 0; j < DIGITS; j++) begin
      constant = constant - (SUM_BITS'(1) << (ROW_BITS - 1 + 2 * j));
    end
    constant = constant - (SUM_BITS'(1) << (EDGE_BITS - 1 + 16));
    return constant;
  endfunction

  logic [SUM_BITS-1:0] rows [ROWS];
  logic [SUM_BITS-1:0] tree [ROWS];
  logic [SUM_BITS-1:0] reduced [3];

  always_comb begin
    logic [SUM_BITS-1:0] constant_row;
    int count;
    constant_row = sign_constant();
    for (int j = 0; j < DIGITS; j++) begin
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] row;
      magnitude = '0;
      if (select_one1[j]) begin
        magnitude = ROW_BITS'($signed(time1));
      end
      if (select_two1[j]) begin
        magnitude = {time1, 1'b0};
      end
      row = negate1[j] ? ~magnitude : magnitude;
      row[ROW_BITS-1] = ~row[ROW_BITS-1];
      rows[j] = SUM_BITS'(row) << (2 * j);
      constant_row[2*j] = negate1[j];
    end
    rows[DIGITS] = SUM_BITS'({~edge1[EDGE_BITS-1], edge1[EDGE_BITS-2:0]}) << 16;
    rows[DIGITS+1] = constant_row;

    for (int i = 0; i < ROWS; i++) begin
      tree[i] = rows[i];
    end
    count = ROWS;
    while (count > 3) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [SUM_BITS-1:0] x;
        logic [SUM_BITS-1:0] y;
        logic [SUM_BITS-1:0] z;
        x = tree[i];
        y = tree[i+1];
        z = tree[i+2];
        tree[next] = x ^ y ^ z;
        tree[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        tree[next] = tree[i];
        next++;
      end
      count = next;
    end
    for (int i = 0; i < 3; i++) begin
      reduced[i] = tree[i];
    end
  end

  logic                check2;
  logic [7:0]          segment2;
  logic [SUM_BITS-1:0] reduced2 [3];
  logic [15:0]         tolerance2;

  always_ff @(posedge clk) begin
    if (reset) begin
      check2 <= 1'b0;
    end else begin
      check2 <= check1;
    end
    segment2 <= segment1;
    for (int i = 0; i < 3; i++) begin
      reduced2[i] <= reduced[i];
    end
    tolerance2 <= tolerance1;
  end

  // stage 3: D = P - lower * 2^16 is below zero when the residual is above the window, and
  // at or above (512 * tol + 1) * 2^16 when it is below; both tests share the carry out
  // of the low 16 bits
  localparam int HIGH_BITS = SUM_BITS - 16;

  logic [SUM_BITS-1:0]  sum3;
  logic [SUM_BITS-1:0]  carry3;
  logic                 low_carry;
  logic [HIGH_BITS-1:0] span;
  logic [HIGH_BITS-1:0] upper_sum;
  logic [HIGH_BITS-1:0] upper_carry;
  logic [HIGH_BITS-1:0] below_total;
  logic [HIGH_BITS-1:0] above_total;

  assign sum3 = reduced2[0] ^ reduced2[1] ^ reduced2[2];
  assign carry3 = ((reduced2[0] & reduced2[1]) | (reduced2[0] & reduced2[2]) | (reduced2[1] & reduced2[2])) << 1;
  assign low_carry = 17'(sum3[15:0]) + 17'(carry3[15:0]) >= 17'h10000;
  assign span = ~HIGH_BITS'({tolerance2, 9'h001});
  assign upper_sum = sum3[SUM_BITS-1:16] ^ carry3[SUM_BITS-1:16] ^ span;
  assign upper_carry = {((sum3[SUM_BITS-2:16] & carry3[SUM_BITS-2:16])
                        | (sum3[SUM_BITS-2:16] & span[HIGH_BITS-2:0])
                        | (carry3[SUM_BITS-2:16] & span[HIGH_BITS-2:0])), 1'b1};
  assign above_total = sum3[SUM_BITS-1:16] + carry3[SUM_BITS-1:16] + HIGH_BITS'(low_carry);
  assign below_total = upper_sum + upper_carry + HIGH_BITS'(low_carry);

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_flag <= 1'b0;
    end else begin
      hop_flag <= check2 && (above_total[HIGH_BITS-1] || !below_total[HIGH_BITS-1]);
    end
    hop_segment <= segment2;
  end

endmodule
