// Synchronizer with the Gray path delay and the first flop's setup window, for the lane bench
`timescale 1ps/10fs
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Each bit gets a fixed path delay between path_ps - 150 and path_ps, the
  // bus spread that the constraints allow. A change that arrives inside the
  // setup window before an edge is taken or missed at random.
  real path_ps;
  real setup_ps;
  real changed_at;
  logic delayed;
  logic first_q;
  logic second_q;

  initial begin
    int path_plus;
    int setup_plus;
    path_plus = 700;
    setup_plus = 50;
    void'($value$plusargs("gray_ps=%d", path_plus));
    void'($value$plusargs("setup_ps=%d", setup_plus));
    path_ps = real'(path_plus) - real'($urandom_range(0, 150));
    if (path_ps < 0.0)
      path_ps = 0.0;
    setup_ps = real'(setup_plus);
    changed_at = -1.0e9;
  end

  always @(data_in) begin
    delayed <= #(path_ps) data_in;
  end

  always @(delayed) begin
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    if (($realtime - changed_at < setup_ps) && ($urandom_range(0, 1) == 0))
      first_q <= !delayed;
    else
      first_q <= delayed;
    second_q <= first_q;
  end

  assign data_out = second_q;

endmodule
