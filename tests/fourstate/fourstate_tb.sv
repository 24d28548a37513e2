// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ps/1ps
module fourstate_tb;

  logic rx_clk [4];
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [79:0] lane_data [4];
  logic lane_marker [4];
  logic lane_lock [4];
  logic timebase_sync = 1'b0;
  logic [15:0] ring_in_data = 16'hxxxx;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;
  wire trig_valid;
  wire [31:0] trig_word;
  integer errors = 0;
  integer checked = 0;
  integer lane;

  always #444 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      rx_clk[lane] = 1'b0;
      lane_data[lane] = 80'hx;
      lane_marker[lane] = 1'bx;
      lane_lock[lane] = 1'b0;
    end
  end

  // lane clocks at their own phases
  always #889 rx_clk[0] = ~rx_clk[0];
  initial begin
    #211;
    forever #889 rx_clk[1] = ~rx_clk[1];
  end
  initial begin
    #517;
    forever #889 rx_clk[2] = ~rx_clk[2];
  end
  initial begin
    #733;
    forever #889 rx_clk[3] = ~rx_clk[3];
  end

  rupert_trg dut (
    .rx_clk0 (rx_clk[0]),
    .rx_clk1 (rx_clk[1]),
    .rx_clk2 (rx_clk[2]),
    .rx_clk3 (rx_clk[3]),
    .lane0_data (lane_data[0]),
    .lane0_marker (lane_marker[0]),
    .lane0_lock (lane_lock[0]),
    .lane1_data (lane_data[1]),
    .lane1_marker (lane_marker[1]),
    .lane1_lock (lane_lock[1]),
    .lane2_data (lane_data[2]),
    .lane2_marker (lane_marker[2]),
    .lane2_lock (lane_lock[2]),
    .lane3_data (lane_data[3]),
    .lane3_marker (lane_marker[3]),
    .lane3_lock (lane_lock[3]),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .timebase_sync (timebase_sync),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (8'h00),
    .scan_out (scan_out),
    .trig_valid (trig_valid),
    .trig_word (trig_word)
  );

  // random lane words with a marker every 32 words
  integer word_count [4];
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : drive
      initial word_count[g] = 0;
      always @(posedge rx_clk[g]) begin
        #400;
        lane_data[g] <= {$urandom, $urandom, $urandom} & 80'hffff_ffff_ffff_ffff_ffff;
        lane_marker[g] <= (word_count[g] % 32) == 0;
        word_count[g] <= word_count[g] + 1;
      end
    end
  endgenerate

  // control outputs after the resets
  always @(posedge core_clk) begin
    if (core_rst_n && $time > 200000) begin
      checked = checked + 1;
      if (trig_valid !== 1'b0 && trig_valid !== 1'b1) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown trig_valid at %0t", $time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $time > 200000) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        errors = errors + 1;
        if (errors < 5) $display("unknown ring_out_valid at %0t", $time);
      end
    end
  end

  initial begin
    // resets at their minimum length, then traffic-free inputs with the lanes locked
    #100000;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (lane = 0; lane < 4; lane = lane + 1) lane_lock[lane] = 1'b1;
    #2000000;
    if (checked == 0) begin
      $display("FOURSTATE FAIL: nothing was checked");
      $finish;
    end
    if (errors == 0) $display("FOURSTATE PASS: %0d core cycles checked", checked);
    else $display("FOURSTATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
