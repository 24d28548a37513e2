// Rupert-TRG top level
module rupert_trg
  import rupert_pkg::*;
(
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic [79:0] lane0_data,
  input  logic        lane0_marker,
  input  logic        lane0_lock,
  input  logic [79:0] lane1_data,
  input  logic        lane1_marker,
  input  logic        lane1_lock,
  input  logic [79:0] lane2_data,
  input  logic        lane2_marker,
  input  logic        lane2_lock,
  input  logic [79:0] lane3_data,
  input  logic        lane3_marker,
  input  logic        lane3_lock,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        timebase_sync,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        trig_valid,
  output logic [31:0] trig_word
);

  localparam int K = CROSSING_SLOTS;

  // scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // lanes and alignment
  logic         blk_valid;
  logic         blk_first;
  logic [159:0] blk_data;
  logic [5:0]   blk_frame_pos;
  logic [39:0]  blk_time;
  logic         aligned;
  logic [3:0]   lane_usable;
  logic [15:0]  loss_count;
  logic [15:0]  occupancy;

  lane_align u_lane_align (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .lane0_data    (lane0_data),
    .lane0_marker  (lane0_marker),
    .lane0_lock    (lane0_lock),
    .lane1_data    (lane1_data),
    .lane1_marker  (lane1_marker),
    .lane1_lock    (lane1_lock),
    .lane2_data    (lane2_data),
    .lane2_marker  (lane2_marker),
    .lane2_lock    (lane2_lock),
    .lane3_data    (lane3_data),
    .lane3_marker  (lane3_marker),
    .lane3_lock    (lane3_lock),
    .timebase_sync (timebase_sync),
    .blk_valid     (blk_valid),
    .blk_first     (blk_first),
    .blk_data      (blk_data),
    .blk_frame_pos (blk_frame_pos),
    .blk_time      (blk_time),
    .aligned       (aligned),
    .lane_usable   (lane_usable),
    .loss_count    (loss_count),
    .occupancy     (occupancy)
  );

  // registers
  logic [9:0]  reg_thr_high;
  logic [9:0]  reg_thr_low;
  logic [15:0] reg_hop_tol;
  logic [15:0] reg_tol_slope;
  logic [15:0] reg_tol_duration;
  logic [15:0] reg_tol_freq;
  logic        reg_learn_write;
  logic        reg_learn_value;
  logic        reg_freeze_write;
  logic        reg_freeze_value;
  logic        reg_template_len_write;
  logic [10:0] reg_template_len_value;

  // crossing detection, stage 3
  logic         det_valid;
  logic         det_first;
  logic [5:0]   det_frame_pos;
  logic [39:0]  det_time;
  logic [K-1:0] det_slot_valid;
  logic [4*K-1:0] det_slot_index;
  logic [10*K-1:0] det_slot_n;
  logic [10*K-1:0] det_slot_d;
  logic         det_dropped;
  logic [15:0]  overflow_count;

  crossing_detect u_crossing_detect (
    .clk            (core_clk),
    .reset          (core_reset),
    .blk_valid      (blk_valid),
    .blk_first      (blk_first),
    .blk_data       (blk_data),
    .blk_frame_pos  (blk_frame_pos),
    .blk_time       (blk_time),
    .thr_high       (reg_thr_high),
    .thr_low        (reg_thr_low),
    .det_valid      (det_valid),
    .det_first      (det_first),
    .det_frame_pos  (det_frame_pos),
    .det_time       (det_time),
    .det_slot_valid (det_slot_valid),
    .det_slot_index (det_slot_index),
    .det_slot_n     (det_slot_n),
    .det_slot_d     (det_slot_d),
    .det_dropped    (det_dropped),
    .overflow_count (overflow_count)
  );

  // interpolation, stage 8
  logic [8*K-1:0] interp_frac;

  for (genvar slot = 0; slot < K; slot++) begin : g_interp
    crossing_interp u_crossing_interp (
      .clk  (core_clk),
      .n    (det_slot_n[10*slot +: 10]),
      .d    (det_slot_d[10*slot +: 10]),
      .frac (interp_frac[8*slot +: 8])
    );
  end

  localparam int DET_SIDE_BITS = 1 + 1 + 6 + 40 + K + 4*K + 1;

  logic         interp_valid;
  logic         interp_first;
  logic [5:0]   interp_frame_pos;
  logic [39:0]  interp_time;
  logic [K-1:0] interp_slot_valid;
  logic [4*K-1:0] interp_slot_index;
  logic         interp_dropped;

  pipe_delay #(
    .WIDTH  (DET_SIDE_BITS),
    .STAGES (5)
  ) u_det_delay (
    .clk      (core_clk),
    .in_data  ({det_valid, det_first, det_frame_pos, det_time, det_slot_valid, det_slot_index, det_dropped}),
    .out_data ({interp_valid, interp_first, interp_frame_pos, interp_time, interp_slot_valid, interp_slot_index, interp_dropped})
  );

  // time stamps and intervals, stage 9
  logic         cr_valid;
  logic         cr_first;
  logic [5:0]   cr_frame_pos;
  logic [39:0]  cr_time;
  logic [K-1:0] cr_slot_valid;
  logic [48*K-1:0] cr_slot_stamp;
  logic [20*K-1:0] cr_slot_interval;
  logic [K-1:0] cr_slot_interval_valid;

  crossing_time u_crossing_time (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .in_valid               (interp_valid),
    .in_first               (interp_first),
    .in_frame_pos           (interp_frame_pos),
    .in_time                (interp_time),
    .in_slot_valid          (interp_slot_valid),
    .in_slot_index          (interp_slot_index),
    .in_dropped             (interp_dropped),
    .in_frac                (interp_frac),
    .cr_valid               (cr_valid),
    .cr_first               (cr_first),
    .cr_frame_pos           (cr_frame_pos),
    .cr_time                (cr_time),
    .cr_slot_valid          (cr_slot_valid),
    .cr_slot_stamp          (cr_slot_stamp),
    .cr_slot_interval       (cr_slot_interval),
    .cr_slot_interval_valid (cr_slot_interval_valid)
  );

  // frequencies, stage 14
  logic [16*K-1:0] acc_slot_f;
  logic [K-1:0]    acc_slot_f_valid;

  for (genvar slot = 0; slot < K; slot++) begin : g_recip
    freq_recip u_freq_recip (
      .clk            (core_clk),
      .reset          (core_reset),
      .interval       (cr_slot_interval[20*slot +: 20]),
      .interval_valid (cr_slot_interval_valid[slot]),
      .f              (acc_slot_f[16*slot +: 16]),
      .f_valid        (acc_slot_f_valid[slot])
    );
  end

  localparam int CR_SIDE_BITS = 1 + 1 + 6 + 40 + K + 48*K;

  logic         acc_valid;
  logic         acc_first;
  logic [5:0]   acc_frame_pos;
  logic [39:0]  acc_time;
  logic [K-1:0] acc_slot_valid;
  logic [48*K-1:0] acc_slot_stamp;
  logic [44*K-1:0] acc_slot_t16;

  pipe_delay #(
    .WIDTH  (CR_SIDE_BITS),
    .STAGES (5)
  ) u_cr_delay (
    .clk      (core_clk),
    .in_data  ({cr_valid, cr_first, cr_frame_pos, cr_time, cr_slot_valid, cr_slot_stamp}),
    .out_data ({acc_valid, acc_first, acc_frame_pos, acc_time, acc_slot_valid, acc_slot_stamp})
  );

  for (genvar slot = 0; slot < K; slot++) begin : g_t16
    assign acc_slot_t16[44*slot +: 44] = acc_slot_stamp[48*slot + 4 +: 44];
  end

  // line register, from the solver
  logic        line_valid;
  logic [7:0]  line_segment;
  logic [39:0] line_origin;
  logic [31:0] line_a;
  logic [27:0] line_b;
  logic [19:0] line_slope20;
  logic [15:0] line_f_start;

  // residuals, stage 17
  logic [K-1:0]   hop_flag;
  logic [8*K-1:0] hop_segment;

  for (genvar slot = 0; slot < K; slot++) begin : g_residual
    fit_residual u_fit_residual (
      .clk          (core_clk),
      .reset        (core_reset),
      .f            (acc_slot_f[16*slot +: 16]),
      .f_valid      (acc_slot_f_valid[slot]),
      .t16          (acc_slot_t16[44*slot +: 44]),
      .hop_tol      (reg_hop_tol),
      .line_valid   (line_valid),
      .line_segment (line_segment),
      .line_origin  (line_origin),
      .line_a       (line_a),
      .line_b       (line_b),
      .hop_flag     (hop_flag[slot]),
      .hop_segment  (hop_segment[8*slot +: 8])
    );
  end

  // segment sums and the accumulate step
  logic        seg_open;
  logic [7:0]  seg_number;
  logic [39:0] seg_origin;
  logic [8:0]  seg_start_offset;
  logic        snapshot_valid;
  logic [12:0] snap_s0_sum;
  logic [12:0] snap_s0_carry;
  logic [32:0] snap_s1_sum;
  logic [32:0] snap_s1_carry;
  logic [28:0] snap_s2_sum;
  logic [28:0] snap_s2_carry;
  logic [51:0] snap_s3_sum;
  logic [51:0] snap_s3_carry;
  logic [48:0] snap_s4_sum;
  logic [48:0] snap_s4_carry;
  logic [10:0] snap_first_age;
  logic [10:0] snap_last_age;
  logic        line_invalidate;
  logic        close_valid;
  logic [19:0] close_slope20;
  logic [27:0] close_duration;
  logic [15:0] close_f_start;
  logic [31:0] close_stamp;
  logic        close_start_valid;
  logic        compare_clear;

  fit_accum u_fit_accum (
    .clk               (core_clk),
    .reset             (core_reset),
    .acc_valid         (acc_valid),
    .acc_first         (acc_first),
    .acc_frame_pos     (acc_frame_pos),
    .acc_time          (acc_time),
    .acc_slot_f        (acc_slot_f),
    .acc_slot_f_valid  (acc_slot_f_valid),
    .acc_slot_t16      (acc_slot_t16),
    .hop_flag          (hop_flag),
    .hop_segment       (hop_segment),
    .line_valid        (line_valid),
    .line_segment      (line_segment),
    .line_slope20      (line_slope20),
    .line_f_start      (line_f_start),
    .seg_open          (seg_open),
    .seg_number        (seg_number),
    .seg_origin        (seg_origin),
    .seg_start_offset  (seg_start_offset),
    .snapshot_valid    (snapshot_valid),
    .snap_s0_sum       (snap_s0_sum),
    .snap_s0_carry     (snap_s0_carry),
    .snap_s1_sum       (snap_s1_sum),
    .snap_s1_carry     (snap_s1_carry),
    .snap_s2_sum       (snap_s2_sum),
    .snap_s2_carry     (snap_s2_carry),
    .snap_s3_sum       (snap_s3_sum),
    .snap_s3_carry     (snap_s3_carry),
    .snap_s4_sum       (snap_s4_sum),
    .snap_s4_carry     (snap_s4_carry),
    .snap_first_age    (snap_first_age),
    .snap_last_age     (snap_last_age),
    .line_invalidate   (line_invalidate),
    .close_valid       (close_valid),
    .close_slope20     (close_slope20),
    .close_duration    (close_duration),
    .close_f_start     (close_f_start),
    .close_stamp       (close_stamp),
    .close_start_valid (close_start_valid),
    .compare_clear     (compare_clear)
  );

  fit_solve u_fit_solve (
    .clk              (core_clk),
    .reset            (core_reset),
    .snapshot_valid   (snapshot_valid),
    .snap_s0_sum      (snap_s0_sum),
    .snap_s0_carry    (snap_s0_carry),
    .snap_s1_sum      (snap_s1_sum),
    .snap_s1_carry    (snap_s1_carry),
    .snap_s2_sum      (snap_s2_sum),
    .snap_s2_carry    (snap_s2_carry),
    .snap_s3_sum      (snap_s3_sum),
    .snap_s3_carry    (snap_s3_carry),
    .snap_s4_sum      (snap_s4_sum),
    .snap_s4_carry    (snap_s4_carry),
    .snap_first_age   (snap_first_age),
    .snap_last_age    (snap_last_age),
    .seg_number       (seg_number),
    .seg_origin       (seg_origin),
    .seg_start_offset (seg_start_offset),
    .line_invalidate  (line_invalidate),
    .line_valid       (line_valid),
    .line_segment     (line_segment),
    .line_origin      (line_origin),
    .line_a           (line_a),
    .line_b           (line_b),
    .line_slope20     (line_slope20),
    .line_f_start     (line_f_start)
  );

  // compare and trigger
  logic [3:0]   tmpl_ce;
  logic [3:0]   tmpl_we;
  logic [31:0]  tmpl_addr;
  logic [255:0] tmpl_wdata;
  logic [639:0] sram_rdata;
  logic         trigger_fire;
  logic [31:0]  trigger_word;
  logic         log_valid;
  logic [63:0]  log_word;
  logic         armed;
  logic         learning;
  logic [10:0]  template_len;
  logic [10:0]  learn_count;

  template_compare u_template_compare (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .close_valid            (close_valid),
    .close_slope20          (close_slope20),
    .close_duration         (close_duration),
    .close_f_start          (close_f_start),
    .close_stamp            (close_stamp),
    .close_start_valid      (close_start_valid),
    .compare_clear          (compare_clear),
    .reg_tol_slope          (reg_tol_slope),
    .reg_tol_duration       (reg_tol_duration),
    .reg_tol_freq           (reg_tol_freq),
    .reg_template_len_write (reg_template_len_write),
    .reg_template_len_value (reg_template_len_value),
    .reg_learn_write        (reg_learn_write),
    .reg_learn_value        (reg_learn_value),
    .tmpl_ce                (tmpl_ce),
    .tmpl_we                (tmpl_we),
    .tmpl_addr              (tmpl_addr),
    .tmpl_wdata             (tmpl_wdata),
    .tmpl_rdata             (sram_rdata[255:0]),
    .trigger_fire           (trigger_fire),
    .trigger_word           (trigger_word),
    .log_valid              (log_valid),
    .log_word               (log_word),
    .armed                  (armed),
    .learning               (learning),
    .template_len           (template_len),
    .learn_count            (learn_count)
  );

  logic [15:0]             trig_count;
  logic [15:0]             holdoff_count;
  logic [HOLDOFF_BITS-1:0] reg_holdoff;
  logic                    trigger_issue;
  logic                    holding;
  logic [63:0]             log_word_issued;

  trigger_out u_trigger_out (
    .clk           (core_clk),
    .reset         (core_reset),
    .trigger_fire  (trigger_fire),
    .trigger_word  (trigger_word),
    .holdoff_time  (reg_holdoff),
    .trigger_issue (trigger_issue),
    .holding       (holding),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .trig_count    (trig_count),
    .holdoff_count (holdoff_count)
  );

  // The log marks only an issued trigger: bit 2 of the compare's log word is
  // its fire, taken again here with the holdoff.
  assign log_word_issued = {log_word[63:3], trigger_issue, log_word[1:0]};

  // trend and segment log
  logic [3:0]   tr_ce;
  logic [3:0]   tr_we;
  logic [31:0]  tr_addr;
  logic [255:0] tr_wdata;
  logic [1:0]   lg_ce;
  logic [1:0]   lg_we;
  logic [15:0]  lg_addr;
  logic [127:0] lg_wdata;
  logic         frozen;
  logic [9:0]   trend_next;
  logic [8:0]   log_next;
  logic         trend_wrapped;
  logic         log_wrapped;

  trend_log u_trend_log (
    .clk              (core_clk),
    .reset            (core_reset),
    .acc_slot_valid   (acc_slot_valid),
    .acc_slot_f       (acc_slot_f),
    .acc_slot_stamp   (acc_slot_stamp),
    .log_valid        (log_valid),
    .log_word         (log_word_issued),
    .trigger_fire     (trigger_issue),
    .reg_freeze_write (reg_freeze_write),
    .reg_freeze_value (reg_freeze_value),
    .tr_ce            (tr_ce),
    .tr_we            (tr_we),
    .tr_addr          (tr_addr),
    .tr_wdata         (tr_wdata),
    .lg_ce            (lg_ce),
    .lg_we            (lg_we),
    .lg_addr          (lg_addr),
    .lg_wdata         (lg_wdata),
    .frozen           (frozen),
    .trend_next       (trend_next),
    .log_next         (log_next),
    .trend_wrapped    (trend_wrapped),
    .log_wrapped      (log_wrapped)
  );

  // memories and their access
  logic         mem_request;
  logic         mem_write;
  logic [3:0]   mem_select;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic         mem_done;
  logic [63:0]  mem_rdata;
  logic [9:0]   sram_ce;
  logic [9:0]   sram_we;
  logic [79:0]  sram_addr;
  logic [639:0] sram_wdata;

  mem_access u_mem_access (
    .clk         (core_clk),
    .reset       (core_reset),
    .tmpl_ce     (tmpl_ce),
    .tmpl_we     (tmpl_we),
    .tmpl_addr   (tmpl_addr),
    .tmpl_wdata  (tmpl_wdata),
    .tr_ce       (tr_ce),
    .tr_we       (tr_we),
    .tr_addr     (tr_addr),
    .tr_wdata    (tr_wdata),
    .lg_ce       (lg_ce),
    .lg_we       (lg_we),
    .lg_addr     (lg_addr),
    .lg_wdata    (lg_wdata),
    .mem_request (mem_request),
    .mem_write   (mem_write),
    .mem_select  (mem_select),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_done    (mem_done),
    .mem_rdata   (mem_rdata),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .sram_rdata  (sram_rdata)
  );

  sram_256x64 u_template_ram0 (
    .clk   (core_clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[7:0]),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  sram_256x64 u_template_ram1 (
    .clk   (core_clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[15:8]),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  sram_256x64 u_template_ram2 (
    .clk   (core_clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[23:16]),
    .wdata (sram_wdata[191:128]),
    .rdata (sram_rdata[191:128])
  );

  sram_256x64 u_template_ram3 (
    .clk   (core_clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[31:24]),
    .wdata (sram_wdata[255:192]),
    .rdata (sram_rdata[255:192])
  );

  sram_256x64 u_trend_ram0 (
    .clk   (core_clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[39:32]),
    .wdata (sram_wdata[319:256]),
    .rdata (sram_rdata[319:256])
  );

  sram_256x64 u_trend_ram1 (
    .clk   (core_clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[47:40]),
    .wdata (sram_wdata[383:320]),
    .rdata (sram_rdata[383:320])
  );

  sram_256x64 u_trend_ram2 (
    .clk   (core_clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[55:48]),
    .wdata (sram_wdata[447:384]),
    .rdata (sram_rdata[447:384])
  );

  sram_256x64 u_trend_ram3 (
    .clk   (core_clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[63:56]),
    .wdata (sram_wdata[511:448]),
    .rdata (sram_rdata[511:448])
  );

  sram_256x64 u_log_ram0 (
    .clk   (core_clk),
    .ce    (sram_ce[8]),
    .we    (sram_we[8]),
    .addr  (sram_addr[71:64]),
    .wdata (sram_wdata[575:512]),
    .rdata (sram_rdata[575:512])
  );

  sram_256x64 u_log_ram1 (
    .clk   (core_clk),
    .ce    (sram_ce[9]),
    .we    (sram_we[9]),
    .addr  (sram_addr[79:72]),
    .wdata (sram_wdata[639:576]),
    .rdata (sram_rdata[639:576])
  );

  // register file and the ring
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [15:0] ring_wdata;
  logic        core_acknowledge;
  logic [15:0] core_rdata;

  core_regs u_core_regs (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .ring_request           (ring_request),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (ring_wdata),
    .core_acknowledge       (core_acknowledge),
    .core_rdata             (core_rdata),
    .reg_thr_high           (reg_thr_high),
    .reg_thr_low            (reg_thr_low),
    .reg_hop_tol            (reg_hop_tol),
    .reg_tol_slope          (reg_tol_slope),
    .reg_tol_duration       (reg_tol_duration),
    .reg_tol_freq           (reg_tol_freq),
    .reg_learn_write        (reg_learn_write),
    .reg_learn_value        (reg_learn_value),
    .reg_freeze_write       (reg_freeze_write),
    .reg_freeze_value       (reg_freeze_value),
    .reg_template_len_write (reg_template_len_write),
    .reg_template_len_value (reg_template_len_value),
    .reg_holdoff            (reg_holdoff),
    .mem_request            (mem_request),
    .mem_write              (mem_write),
    .mem_select             (mem_select),
    .mem_addr               (mem_addr),
    .mem_wdata              (mem_wdata),
    .mem_done               (mem_done),
    .mem_rdata              (mem_rdata),
    .aligned                (aligned),
    .lane_usable            (lane_usable),
    .loss_count             (loss_count),
    .occupancy              (occupancy),
    .frozen                 (frozen),
    .learning               (learning),
    .armed                  (armed),
    .template_len           (template_len),
    .learn_count            (learn_count),
    .trend_next             (trend_next),
    .log_next               (log_next),
    .trend_wrapped          (trend_wrapped),
    .log_wrapped            (log_wrapped),
    .trig_count             (trig_count),
    .holdoff_count          (holdoff_count),
    .holding                (holding),
    .overflow_count         (overflow_count)
  );

  ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_wdata       (ring_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_in_reset    (core_reset)
  );

endmodule
