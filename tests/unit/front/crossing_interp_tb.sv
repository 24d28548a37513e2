// Exhaustive check of crossing_interp over n < d <= 1023
module crossing_interp_tb;

  logic       clk = 1'b0;
  logic [9:0] n;
  logic [9:0] d;
  logic [7:0] frac;

  crossing_interp dut (
    .clk(clk),
    .n(n),
    .d(d),
    .frac(frac)
  );

  always #1 clk = ~clk;

  logic [7:0] expected [$];
  int errors = 0;
  int checked = 0;

  task automatic apply(input int numerator, input int divisor);
    n = 10'(numerator);
    d = 10'(divisor);
    expected.push_back(8'((256 * numerator) / divisor));
    @(posedge clk);
    #0.5;
    if (expected.size() >= 5) begin
      if (frac !== expected[0]) begin
        errors++;
        if (errors < 10) $display("mismatch: frac %0d expected %0d", frac, expected[0]);
      end
      void'(expected.pop_front());
      checked++;
    end
  endtask

  initial begin
    for (int divisor = 1; divisor < 1024; divisor++) begin
      for (int numerator = 0; numerator < divisor; numerator++) begin
        apply(numerator, divisor);
      end
    end
    // flush the last results
    repeat (4) apply(0, 1);
    if (errors == 0 && checked > 500000) $display("UNIT PASS crossing_interp %0d vectors", checked);
    else $display("UNIT FAIL crossing_interp %0d errors of %0d", errors, checked);
    $finish;
  end

endmodule
