// Shift-mode harness: the mode and reset pins are held, functional inputs are low
module scan_flush_top (
  input  logic       core_clk,
  input  logic       rx_clk0,
  input  logic       rx_clk1,
  input  logic       rx_clk2,
  input  logic       rx_clk3,
  input  logic       ring_clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Tied rather than driven from the C++ side, so that Verilator folds away
  // the logic that cannot reach scan_out while scan_en is high.
  rupert_trg u_block (
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .lane0_data(80'b0),
    .lane0_marker(1'b0),
    .lane0_lock(1'b0),
    .lane1_data(80'b0),
    .lane1_marker(1'b0),
    .lane1_lock(1'b0),
    .lane2_data(80'b0),
    .lane2_marker(1'b0),
    .lane2_lock(1'b0),
    .lane3_data(80'b0),
    .lane3_marker(1'b0),
    .lane3_lock(1'b0),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .timebase_sync(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(16'b0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trig_valid(),
    .trig_word()
  );

endmodule
