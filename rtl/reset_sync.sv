// Reset synchronizer, asserted asynchronously and released in the clk domain
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // In scan the tester drives the reset pin directly, so the flops are bypassed.
  assign reset = scan_mode ? !reset_n : !second_q;

endmodule
