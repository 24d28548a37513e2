// Exhaustive check of freq_recip over every 20-bit interval, valid and invalid
module freq_recip_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [19:0] interval = '0;
  logic        interval_valid = 1'b0;
  logic [15:0] f;
  logic        f_valid;

  freq_recip dut (
    .clk(clk),
    .reset(reset),
    .interval(interval),
    .interval_valid(interval_valid),
    .f(f),
    .f_valid(f_valid)
  );

  always #1 clk = ~clk;

  logic [16:0] expected [$];
  int errors = 0;
  int checked = 0;

  function automatic logic [15:0] reference(input int value);
    if (value <= 512) return 16'hFFFF;
    return 16'((1 << 25) / value);
  endfunction

  task automatic apply(input int value, input logic valid);
    interval = 20'(value);
    interval_valid = valid;
    expected.push_back({valid, valid ? reference(value) : 16'h0000});
    @(posedge clk);
    #0.5;
    if (expected.size() >= 5) begin
      if ({f_valid, f} !== expected[0]) begin
        errors++;
        if (errors < 10) $display("mismatch: f_valid %b f %0d expected %b %0d", f_valid, f, expected[0][16], expected[0][15:0]);
      end
      void'(expected.pop_front());
      checked++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    reset = 1'b0;
    for (int value = 0; value < (1 << 20); value++) begin
      apply(value, 1'b1);
    end
    for (int i = 0; i < 20000; i++) begin
      apply(int'($urandom_range(0, (1 << 20) - 1)), 1'($urandom_range(0, 1)));
    end
    if (errors == 0 && checked > 1000000) $display("UNIT PASS freq_recip %0d vectors", checked);
    else $display("UNIT FAIL freq_recip %0d errors of %0d", errors, checked);
    $finish;
  end

endmodule
