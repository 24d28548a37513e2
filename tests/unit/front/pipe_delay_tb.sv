// pipe_delay at one and at five stages
module pipe_delay_tb;

  logic       clk = 1'b0;
  logic [6:0] in_data = '0;
  logic [6:0] out_one;
  logic [6:0] out_five;

  pipe_delay #(.WIDTH(7), .STAGES(1)) dut_one (.clk(clk), .in_data(in_data), .out_data(out_one));
  pipe_delay #(.WIDTH(7), .STAGES(5)) dut_five (.clk(clk), .in_data(in_data), .out_data(out_five));

  always #1 clk = ~clk;

  logic [6:0] history [$];
  int errors = 0;

  initial begin
    for (int cycle = 0; cycle < 2000; cycle++) begin
      in_data = 7'($urandom);
      history.push_front(in_data);
      @(posedge clk);
      #0.5;
      if (cycle >= 5 && (out_one !== history[0] || out_five !== history[4])) begin
        errors++;
        if (errors < 10) $display("cycle %0d: %h %h expected %h %h", cycle, out_one, out_five, history[0], history[4]);
      end
      if (history.size() > 8) void'(history.pop_back());
    end
    if (errors == 0) $display("UNIT PASS pipe_delay");
    else $display("UNIT FAIL pipe_delay %0d errors", errors);
    $finish;
  end

endmodule
