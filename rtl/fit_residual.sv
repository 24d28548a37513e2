// Residual of one crossing slot against the open segment's line, and its hop flag.
// We read the line in the cycle the crossing is presented and take three stages: the
// fit time and its saturation, the product b * t_rel in three chunks of the fit time,
// and the compare of the prediction with the tolerance window around 256 * f.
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
  localparam int CHUNK_BITS = 11;
  localparam int TOP_BITS = TIME_BITS - 2 * CHUNK_BITS;
  localparam int WINDOW_BITS = 35;
  localparam int PRODUCT_BITS = 62;

  // stage 1: fit time relative to the line's origin
  logic signed [43:0] time_difference;
  logic               time_above;
  logic               time_below;
  logic signed [TIME_BITS-1:0] time_saturated;

  assign time_difference = t16 - {line_origin[35:0], 8'h00};
  assign time_above = !time_difference[43] && (time_difference[42:TIME_BITS-1] != '0);
  assign time_below = time_difference[43] && (time_difference[42:TIME_BITS-1] != '1);

  always_comb begin
    time_saturated = time_difference[TIME_BITS-1:0];
    if (time_above) begin
      time_saturated = {1'b0, {(TIME_BITS-1){1'b1}}};
    end
    if (time_below) begin
      time_saturated = {1'b1, {(TIME_BITS-1){1'b0}}};
    end
  end

  logic                        check1;
  logic [7:0]                  segment1;
  logic signed [TIME_BITS-1:0] time1;
  logic signed [27:0]          slope1;
  logic signed [31:0]          intercept1;
  logic [15:0]                 frequency1;
  logic [15:0]                 tolerance1;

  always_ff @(posedge clk) begin
    if (reset) begin
      check1 <= 1'b0;
    end else begin
      check1 <= f_valid && line_valid;
    end
    segment1 <= line_segment;
    time1 <= time_saturated;
    slope1 <= line_b;
    intercept1 <= line_a;
    frequency1 <= f;
    tolerance1 <= hop_tol;
  end

  // stage 2: three chunk products and the tolerance window
  logic signed [27+CHUNK_BITS+1:0] product_low;
  logic signed [27+CHUNK_BITS+1:0] product_middle;
  logic signed [27+TOP_BITS:0]     product_high;
  logic signed [WINDOW_BITS-1:0]   window_center;
  logic signed [WINDOW_BITS-1:0]   window_half;

  assign product_low = slope1 * $signed({1'b0, time1[CHUNK_BITS-1:0]});
  assign product_middle = slope1 * $signed({1'b0, time1[2*CHUNK_BITS-1:CHUNK_BITS]});
  assign product_high = slope1 * $signed(time1[TIME_BITS-1:2*CHUNK_BITS]);
  assign window_center = $signed({11'b0, frequency1, 8'h00}) - WINDOW_BITS'(intercept1);
  assign window_half = $signed({11'b0, tolerance1, 8'h00});

  logic                            check2;
  logic [7:0]                      segment2;
  logic signed [27+CHUNK_BITS+1:0] low2;
  logic signed [27+CHUNK_BITS+1:0] middle2;
  logic signed [27+TOP_BITS:0]     high2;
  logic signed [WINDOW_BITS-1:0]   lower2;
  logic signed [WINDOW_BITS-1:0]   upper2;

  always_ff @(posedge clk) begin
    if (reset) begin
      check2 <= 1'b0;
    end else begin
      check2 <= check1;
    end
    segment2 <= segment1;
    low2 <= product_low;
    middle2 <= product_middle;
    high2 <= product_high;
    lower2 <= window_center - window_half;
    upper2 <= window_center + window_half;
  end

  // stage 3: floor(P / 2^16) < lower is P < lower * 2^16, and floor(P / 2^16) > upper
  // is P >= (upper + 1) * 2^16, so the full product P = b * t_rel is compared directly
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] below_lower;
  logic signed [PRODUCT_BITS-1:0] above_upper;

  assign product = PRODUCT_BITS'(low2)
                 + (PRODUCT_BITS'(middle2) <<< CHUNK_BITS)
                 + (PRODUCT_BITS'(high2) <<< (2 * CHUNK_BITS));
  assign below_lower = product - (PRODUCT_BITS'(lower2) <<< 16);
  assign above_upper = product - (PRODUCT_BITS'(upper2 + 1) <<< 16);

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_flag <= 1'b0;
    end else begin
      hop_flag <= check2 && (below_lower[PRODUCT_BITS-1] || !above_upper[PRODUCT_BITS-1]);
    end
    hop_segment <= segment2;
  end

endmodule
