// Bench model of sync_bit: an input that moved within 50 ps of the clock edge
// resolves to a random value in the first flop
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;
  realtime changed_at;

  initial changed_at = 0.0;

  always @(data_in) begin
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - changed_at < 0.05) begin
      first_q <= 1'($urandom_range(1));
    end else begin
      first_q <= data_in;
    end
    second_q <= first_q;
  end

  assign data_out = second_q;

endmodule
