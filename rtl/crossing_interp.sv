// Crossing fraction floor(256 * n / d) by restoring division
// Eight quotient bits spread 1, 1, 2, 2, 2 over the five stages. The partial remainder
// stays below d, so it fits in 10 bits. Where a stage takes two bits, the second step
// is evaluated for both outcomes of the first (4r - d and 4r - 3d) at the same time as
// the first, so the stage holds one subtraction and two selects instead of two
// subtractions in series.
module crossing_interp (
  input  logic       clk,
  input  logic [9:0] n,
  input  logic [9:0] d,
  output logic [7:0] frac
);

  // one step: double, subtract d when it fits
  function automatic logic [10:0] divide_step(
    input logic [9:0] remainder,
    input logic [9:0] divisor
  );
    logic [10:0] doubled;
    logic [11:0] difference;
    logic        fits;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    fits = ~difference[11];
    return {fits, fits ? difference[9:0] : doubled[9:0]};
  endfunction

  // two steps: 2r - d, 4r - d and 4r - 3d side by side
  function automatic logic [11:0] divide_pair(
    input logic [9:0] remainder,
    input logic [9:0] divisor
  );
    logic [12:0] first;
    logic [12:0] second_low;
    logic [12:0] second_high;
    logic        fits_first;
    logic        fits_second;
    logic [9:0]  result;
    first = {2'b00, remainder, 1'b0} - {3'b000, divisor};
    second_low = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    second_high = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    fits_first = ~first[12];
    if (fits_first) begin
      fits_second = ~second_high[12];
      result = fits_second ? second_high[9:0] : {first[8:0], 1'b0};
    end else begin
      fits_second = ~second_low[12];
      result = fits_second ? second_low[9:0] : {remainder[7:0], 2'b00};
    end
    return {fits_first, fits_second, result};
  endfunction

  logic [10:0] step_7;
  logic [10:0] step_6;
  logic [11:0] steps_5_4;
  logic [11:0] steps_3_2;
  logic [11:0] steps_1_0;

  logic [9:0] remainder_1;
  logic [9:0] remainder_2;
  logic [9:0] remainder_3;
  logic [9:0] remainder_4;
  logic [9:0] divisor_1;
  logic [9:0] divisor_2;
  logic [9:0] divisor_3;
  logic [9:0] divisor_4;
  logic [7:7] quotient_1;
  logic [7:6] quotient_2;
  logic [7:4] quotient_3;
  logic [7:2] quotient_4;

  // stage 1: bit 7
  assign step_7 = divide_step(n, d);

  always_ff @(posedge clk) begin
    remainder_1 <= step_7[9:0];
    quotient_1 <= step_7[10];
    divisor_1 <= d;
  end

  // stage 2: bit 6
  assign step_6 = divide_step(remainder_1, divisor_1);

  always_ff @(posedge clk) begin
    remainder_2 <= step_6[9:0];
    quotient_2 <= {quotient_1, step_6[10]};
    divisor_2 <= divisor_1;
  end

  // stage 3: bits 5 and 4
  assign steps_5_4 = divide_pair(remainder_2, divisor_2);

  always_ff @(posedge clk) begin
    remainder_3 <= steps_5_4[9:0];
    quotient_3 <= {quotient_2, steps_5_4[11:10]};
    divisor_3 <= divisor_2;
  end

  // stage 4: bits 3 and 2
  assign steps_3_2 = divide_pair(remainder_3, divisor_3);

  always_ff @(posedge clk) begin
    remainder_4 <= steps_3_2[9:0];
    quotient_4 <= {quotient_3, steps_3_2[11:10]};
    divisor_4 <= divisor_3;
  end

  // stage 5: bits 1 and 0
  assign steps_1_0 = divide_pair(remainder_4, divisor_4);

  always_ff @(posedge clk) begin
    frac <= {quotient_4, steps_1_0[11:10]};
  end

endmodule
