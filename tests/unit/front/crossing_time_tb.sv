// Random crossing streams for crossing_time against the stamp and interval formulas
module crossing_time_tb;

  import rupert_pkg::*;

  localparam int K = CROSSING_SLOTS;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            in_valid = 1'b0;
  logic            in_first = 1'b0;
  logic [5:0]      in_frame_pos = '0;
  logic [39:0]     in_time = '0;
  logic [K-1:0]    in_slot_valid = '0;
  logic [4*K-1:0]  in_slot_index = '0;
  logic            in_dropped = 1'b0;
  logic [8*K-1:0]  in_frac = '0;
  logic            cr_valid;
  logic            cr_first;
  logic [5:0]      cr_frame_pos;
  logic [39:0]     cr_time;
  logic [K-1:0]    cr_slot_valid;
  logic [48*K-1:0] cr_slot_stamp;
  logic [20*K-1:0] cr_slot_interval;
  logic [K-1:0]    cr_slot_interval_valid;

  crossing_time dut (.*);

  always #1 clk = ~clk;

  logic [47:0] model_previous = '0;
  logic        model_exists = 1'b0;
  logic        model_broken = 1'b0;
  int errors = 0;
  int valid_intervals = 0;
  int invalid_intervals = 0;

  logic [47:0] want_stamp [K];
  logic [19:0] want_interval [K];
  logic [K-1:0] want_interval_valid;

  initial begin
    logic [39:0] block_time;
    block_time = 40'({$urandom, $urandom});
    repeat (3) @(posedge clk);
    #0.5;
    reset = 1'b0;
    for (int cycle = 0; cycle < 300000; cycle++) begin
      int count;
      int k;
      // block time: mostly consecutive, sometimes a jump around the interval limit or a wrap
      case ($urandom_range(0, 99))
        0: block_time = block_time + 40'($urandom_range(250, 262));
        1: block_time = {$urandom, $urandom};
        2: block_time = 40'h0F_FFFF_FFFF - 40'($urandom_range(0, 3));
        default: block_time = block_time + 1;
      endcase
      in_valid = $urandom_range(0, 9) != 0;
      in_first = $urandom_range(0, 199) == 0;
      in_frame_pos = 6'($urandom);
      in_time = block_time;
      count = $urandom_range(0, K);
      if ($urandom_range(0, 3) == 0) count = 0;
      in_slot_valid = '0;
      in_slot_index = '0;
      in_frac = 16'($urandom);
      k = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 15 - 2 * K);
      for (int j = 0; j < K; j++) begin
        in_slot_index[4*j +: 4] = 4'($urandom);
        if (j < count) begin
          in_slot_valid[j] = 1'b1;
          in_slot_index[4*j +: 4] = 4'(k);
          k = k + 1 + $urandom_range(0, 1);
        end
      end
      in_dropped = count == K && $urandom_range(0, 3) == 0;

      // reference
      if (in_valid && in_first) begin
        model_exists = 1'b0;
        model_broken = 1'b0;
      end
      want_interval_valid = '0;
      for (int j = 0; j < K; j++) begin
        logic [47:0] stamp;
        logic [47:0] interval;
        stamp = 48'({in_time, 12'h000}) + 48'(256 * in_slot_index[4*j +: 4]) - 48'(in_frac[8*j +: 8]);
        want_stamp[j] = stamp;
        if (in_valid && in_slot_valid[j]) begin
          interval = stamp - model_previous;
          want_interval[j] = interval[19:0];
          want_interval_valid[j] = model_exists && !model_broken && interval < 48'h10_0000;
          if (want_interval_valid[j]) valid_intervals++;
          else invalid_intervals++;
          model_previous = stamp;
          model_exists = 1'b1;
          model_broken = 1'b0;
        end
      end
      if (in_valid && in_dropped) model_broken = 1'b1;

      @(posedge clk);
      #0.5;
      if (cr_valid !== in_valid || cr_slot_valid !== (in_slot_valid & {K{in_valid}})
          || cr_slot_interval_valid !== want_interval_valid) begin
        errors++;
        if (errors < 10) $display("cycle %0d: valid %b slots %b intervals %b expected %b %b %b", cycle, cr_valid,
                                  cr_slot_valid, cr_slot_interval_valid, in_valid, in_slot_valid, want_interval_valid);
      end
      if (in_valid && (cr_first !== in_first || cr_frame_pos !== in_frame_pos || cr_time !== in_time)) begin
        errors++;
        if (errors < 10) $display("cycle %0d: side-band mismatch", cycle);
      end
      for (int j = 0; j < K; j++) begin
        if (in_valid && in_slot_valid[j] && (cr_slot_stamp[48*j +: 48] !== want_stamp[j]
            || cr_slot_interval[20*j +: 20] !== want_interval[j])) begin
          errors++;
          if (errors < 10) $display("cycle %0d slot %0d: stamp %h interval %0d expected %h %0d", cycle, j,
                                    cr_slot_stamp[48*j +: 48], cr_slot_interval[20*j +: 20], want_stamp[j], want_interval[j]);
        end
      end
    end
    $display("valid intervals %0d invalid intervals %0d", valid_intervals, invalid_intervals);
    if (errors == 0 && valid_intervals > 10000 && invalid_intervals > 1000) $display("UNIT PASS crossing_time");
    else $display("UNIT FAIL crossing_time %0d errors", errors);
    $finish;
  end

endmodule
