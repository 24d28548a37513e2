// Random and tone stimulus for crossing_detect against the arm-state recurrence
module crossing_detect_tb;

  import rupert_pkg::*;

  localparam int K = CROSSING_SLOTS;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         blk_valid = 1'b0;
  logic         blk_first = 1'b0;
  logic [159:0] blk_data = '0;
  logic [5:0]   blk_frame_pos = '0;
  logic [39:0]  blk_time = '0;
  logic [9:0]   thr_high = 10'd64;
  logic [9:0]   thr_low = -10'sd64;
  logic         det_valid;
  logic         det_first;
  logic [5:0]   det_frame_pos;
  logic [39:0]  det_time;
  logic [K-1:0] det_slot_valid;
  logic [4*K-1:0]  det_slot_index;
  logic [10*K-1:0] det_slot_n;
  logic [10*K-1:0] det_slot_d;
  logic         det_dropped;
  logic [15:0]  overflow_count;

  crossing_detect dut (.*);

  always #1 clk = ~clk;

  typedef struct {
    logic            valid;
    logic            first;
    logic [5:0]      frame_pos;
    logic [39:0]     time_value;
    logic [K-1:0]    slot_valid;
    logic [3:0]      index [K];
    logic [9:0]      n [K];
    logic [9:0]      d [K];
    logic            dropped;
  } result_t;

  result_t expected [$];
  int   errors = 0;
  int   blocks = 0;
  int   crossings = 0;
  int   dropped_blocks = 0;
  int   armed_starts = 0;
  logic model_armed = 1'b0;
  int   model_last = 0;
  int   model_overflow = 0;
  int   overflow_lag [$];

  // reference: the recurrence, one sample at a time
  function automatic result_t reference(input logic valid, input logic first, input logic [159:0] data,
                                        input int high, input int low);
    result_t r;
    int count = 0;
    int previous;
    logic armed;
    r.valid = valid;
    r.first = first;
    r.frame_pos = blk_frame_pos;
    r.time_value = blk_time;
    r.slot_valid = '0;
    r.dropped = 1'b0;
    for (int j = 0; j < K; j++) begin
      r.index[j] = 'x;
      r.n[j] = 'x;
      r.d[j] = 'x;
    end
    if (!valid) return r;
    armed = first ? 1'b0 : model_armed;
    if (armed && !first) armed_starts++;
    previous = model_last;
    for (int k = 0; k < 16; k++) begin
      int s = int'($signed(data[10*k +: 10]));
      logic hi = s >= high;
      logic lo = s <= low;
      if (armed && hi) begin
        if (count < K) begin
          r.slot_valid[count] = 1'b1;
          r.index[count] = 4'(k);
          r.n[count] = 10'(s - high);
          r.d[count] = 10'(s - previous);
        end else begin
          r.dropped = 1'b1;
        end
        count++;
      end
      armed = lo | (armed & ~hi);
      previous = s;
    end
    model_armed = armed;
    model_last = previous;
    crossings += count;
    if (r.dropped) dropped_blocks++;
    return r;
  endfunction

  // stimulus: tones of random period and amplitude with noise, or plain noise
  real phase = 0.0;
  real step = 0.3;
  real amplitude = 300.0;
  int  noise = 20;
  int  mode = 0;

  function automatic logic [159:0] make_block();
    logic [159:0] data;
    for (int k = 0; k < 16; k++) begin
      int s;
      if (mode == 0) begin
        s = int'(amplitude * $sin(phase)) + int'($urandom_range(0, 2 * noise)) - noise;
        phase = phase + step;
      end else begin
        s = int'($urandom_range(0, 1023)) - 512;
      end
      if (s > 511) s = 511;
      if (s < -512) s = -512;
      data[10*k +: 10] = 10'(s);
    end
    return data;
  endfunction

  task automatic check(input result_t want);
    if (det_valid !== want.valid) begin
      errors++;
      if (errors < 10) $display("block %0d: det_valid %b expected %b", blocks, det_valid, want.valid);
      return;
    end
    if (!want.valid) return;
    if (det_first !== want.first || det_frame_pos !== want.frame_pos || det_time !== want.time_value
        || det_slot_valid !== want.slot_valid || det_dropped !== want.dropped) begin
      errors++;
      if (errors < 10) $display("block %0d: slots %b dropped %b expected %b %b", blocks, det_slot_valid,
                                det_dropped, want.slot_valid, want.dropped);
    end
    for (int j = 0; j < K; j++) begin
      if (want.slot_valid[j] && (det_slot_index[4*j +: 4] !== want.index[j]
          || det_slot_n[10*j +: 10] !== want.n[j] || det_slot_d[10*j +: 10] !== want.d[j])) begin
        errors++;
        if (errors < 10) $display("block %0d slot %0d: k %0d n %0d d %0d expected %0d %0d %0d", blocks, j,
                                  det_slot_index[4*j +: 4], det_slot_n[10*j +: 10], det_slot_d[10*j +: 10],
                                  want.index[j], want.n[j], want.d[j]);
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    reset = 1'b0;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      // settings change now and then, always with thr_low below thr_high
      if ($urandom_range(0, 499) == 0) begin
        int high;
        int low;
        high = int'($urandom_range(0, 200)) - 100;
        low = high - 1 - int'($urandom_range(0, 150));
        thr_high = 10'(high);
        thr_low = 10'(low);
        mode = ($urandom_range(0, 3) == 0) ? 1 : 0;
        step = 0.05 + 2.5 * real'($urandom_range(0, 1000)) / 1000.0;
        amplitude = real'($urandom_range(20, 520));
        noise = $urandom_range(0, 60);
      end
      blk_valid = $urandom_range(0, 19) != 0;
      blk_first = blk_valid && ($urandom_range(0, 299) == 0 || cycle == 0);
      blk_data = make_block();
      blk_frame_pos = 6'($urandom);
      blk_time = {$urandom, $urandom};
      expected.push_back(reference(blk_valid, blk_first, blk_data, int'($signed(thr_high)), int'($signed(thr_low))));
      @(posedge clk);
      #0.5;
      blocks++;
      if (expected.size() >= 3) begin
        result_t want;
        want = expected.pop_front();
        check(want);
        if (want.valid && want.dropped && model_overflow != 16'hFFFF) model_overflow++;
        if (overflow_count !== 16'(model_overflow)) begin
          errors++;
          if (errors < 10) $display("block %0d: overflow_count %0d expected %0d", blocks, overflow_count, model_overflow);
        end
      end
    end
    $display("blocks %0d crossings %0d dropped blocks %0d armed starts %0d", blocks, crossings, dropped_blocks, armed_starts);
    if (errors == 0 && crossings > 10000 && dropped_blocks > 100) $display("UNIT PASS crossing_detect");
    else $display("UNIT FAIL crossing_detect %0d errors", errors);
    $finish;
  end

endmodule
