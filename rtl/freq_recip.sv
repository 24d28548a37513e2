// Frequency code min(65535, floor(2^25 / I)) by restoring division
// Intervals up to 512 saturate, so the division only runs for I > 512, where the
// quotient fits 16 bits. Each stage produces several quotient bits at once: every
// multiple m * I is subtracted from the shifted remainder side by side, the
// non-negative results form a thermometer, and its edge gives the bits and selects the
// new remainder. The first stage starts from the constant 2^13, so its four bits come
// from comparing I with constants, stages 2 to 4 take three bits each, and stage 5 only
// compares for the last three. The multiples 3I, 5I and 7I are formed once in stage 1.
module freq_recip
  import rupert_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [INTERVAL_BITS-1:0] interval,
  input  logic                     interval_valid,
  output logic [FREQ_BITS-1:0]     f,
  output logic                     f_valid
);

  localparam int IW = INTERVAL_BITS;
  localparam int MW = IW + 3;

  // odd multiples of the interval, carried down the pipeline
  typedef struct packed {
    logic [IW-1:0]   one;
    logic [IW+1:0]   three;
    logic [IW+2:0]   five;
    logic [IW+2:0]   seven;
  } multiples_t;

  // multiple m * I for m = 1 to 7
  function automatic logic [MW-1:0] multiple(input multiples_t x, input int m);
    case (m)
      1: return MW'(x.one);
      2: return MW'({x.one, 1'b0});
      3: return MW'(x.three);
      4: return MW'({x.one, 2'b00});
      5: return MW'(x.five);
      6: return MW'({x.three, 1'b0});
      default: return MW'(x.seven);
    endcase
  endfunction

  // three quotient bits: 8r - m * I for m = 1 to 7 side by side
  function automatic logic [IW+2:0] divide_radix8(input logic [IW-1:0] remainder, input multiples_t x);
    logic [MW-1:0] shifted;
    logic [MW:0]   difference [8];
    logic [7:0]    fits;
    logic [IW-1:0] result;
    logic [2:0]    bits;
    shifted = {remainder, 3'b000};
    fits[0] = 1'b1;
    difference[0] = {1'b0, shifted};
    for (int m = 1; m < 8; m++) begin
      difference[m] = {1'b0, shifted} - {1'b0, multiple(x, m)};
      fits[m] = ~difference[m][MW];
    end
    bits = '0;
    result = '0;
    for (int m = 0; m < 8; m++) begin
      if (fits[m] && (m == 7 || !fits[m+1])) begin
        bits = bits | 3'(m);
        result = result | difference[m][IW-1:0];
      end
    end
    return {bits, result};
  endfunction

  // three quotient bits without the remainder
  function automatic logic [2:0] compare_radix8(input logic [IW-1:0] remainder, input multiples_t x);
    logic [MW-1:0] shifted;
    logic [7:0]    fits;
    logic [2:0]    bits;
    shifted = {remainder, 3'b000};
    fits[0] = 1'b1;
    for (int m = 1; m < 8; m++) begin
      fits[m] = shifted >= multiple(x, m);
    end
    bits = '0;
    for (int m = 0; m < 8; m++) begin
      if (fits[m] && (m == 7 || !fits[m+1])) begin
        bits = bits | 3'(m);
      end
    end
    return bits;
  endfunction

  // valid pipeline
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      valid_1 <= interval_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      f_valid <= valid_4;
    end
  end

  // stage 1: bits 15 to 12 are floor(2^13 / I), found by comparing I with
  // floor(2^13 / m); the remainder 2^13 - m * I only matters when I <= 2^13, so it is
  // formed in 14 bits
  multiples_t    multiples_in;
  logic [15:0]   above_threshold;
  logic [13:0]   start_candidate [16];
  logic [3:0]    start_bits;
  logic [13:0]   start_remainder;

  assign multiples_in.one = interval;
  assign multiples_in.three = {2'b00, interval} + {1'b0, interval, 1'b0};
  assign multiples_in.five = {3'b000, interval} + {1'b0, interval, 2'b00};
  assign multiples_in.seven = {interval, 3'b000} - {3'b000, interval};

  always_comb begin
    above_threshold[0] = 1'b1;
    start_candidate[0] = 14'h2000;
    for (int m = 1; m < 16; m++) begin
      above_threshold[m] = interval <= IW'(8192 / m);
      start_candidate[m] = 14'h2000 - 14'(m * interval[13:0]);
    end
    start_bits = '0;
    start_remainder = '0;
    for (int m = 0; m < 16; m++) begin
      if (above_threshold[m] && (m == 15 || !above_threshold[m+1])) begin
        start_bits = start_bits | 4'(m);
        start_remainder = start_remainder | start_candidate[m];
      end
    end
  end

  logic          saturate_1;
  multiples_t    multiples_1;
  logic [13:0]   remainder_1;
  logic [15:12]  quotient_1;

  always_ff @(posedge clk) begin
    saturate_1 <= interval <= IW'(512);
    multiples_1 <= multiples_in;
    remainder_1 <= start_remainder;
    quotient_1 <= start_bits;
  end

  // stage 2: bits 11 to 9
  logic [IW+2:0] step_2;
  logic          saturate_2;
  multiples_t    multiples_2;
  logic [16:0]   remainder_2;
  logic [15:9]   quotient_2;

  assign step_2 = divide_radix8(IW'(remainder_1), multiples_1);

  always_ff @(posedge clk) begin
    saturate_2 <= saturate_1;
    multiples_2 <= multiples_1;
    remainder_2 <= step_2[16:0];
    quotient_2 <= {quotient_1, step_2[IW+2:IW]};
  end

  // stage 3: bits 8 to 6
  logic [IW+2:0] step_3;
  logic          saturate_3;
  multiples_t    multiples_3;
  logic [IW-1:0] remainder_3;
  logic [15:6]   quotient_3;

  assign step_3 = divide_radix8(IW'(remainder_2), multiples_2);

  always_ff @(posedge clk) begin
    saturate_3 <= saturate_2;
    multiples_3 <= multiples_2;
    remainder_3 <= step_3[IW-1:0];
    quotient_3 <= {quotient_2, step_3[IW+2:IW]};
  end

  // stage 4: bits 5 to 3
  logic [IW+2:0] step_4;
  logic          saturate_4;
  multiples_t    multiples_4;
  logic [IW-1:0] remainder_4;
  logic [15:3]   quotient_4;

  assign step_4 = divide_radix8(remainder_3, multiples_3);

  always_ff @(posedge clk) begin
    saturate_4 <= saturate_3;
    multiples_4 <= multiples_3;
    remainder_4 <= step_4[IW-1:0];
    quotient_4 <= {quotient_3, step_4[IW+2:IW]};
  end

  // stage 5: bits 2 to 0, saturation, zero when invalid
  logic [2:0] last_bits;

  assign last_bits = compare_radix8(remainder_4, multiples_4);

  always_ff @(posedge clk) begin
    if (!valid_4) begin
      f <= '0;
    end else if (saturate_4) begin
      f <= '1;
    end else begin
      f <= {quotient_4, last_bits};
    end
  end

endmodule
