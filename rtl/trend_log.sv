// Trend and segment log writes with freeze
//
// Every crossing is written to trend bank c mod 4 at word c/4, so the slots of
// one block always land in different banks; the requests are registered. Log
// words go to log bank g mod 2 at word g/2 in the cycle they arrive. A trigger
// or a freeze write stops both counts, and a release restarts them at 0.
module trend_log
  import rupert_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // crossings at stage 14
  input  logic [CROSSING_SLOTS-1:0]   acc_slot_valid,
  input  logic [16*CROSSING_SLOTS-1:0] acc_slot_f,
  input  logic [48*CROSSING_SLOTS-1:0] acc_slot_stamp,

  // closed segments and freeze
  input  logic                        log_valid,
  input  logic [63:0]                 log_word,
  input  logic                        trigger_fire,
  input  logic                        reg_freeze_write,
  input  logic                        reg_freeze_value,

  // trend SRAM requests
  output logic [3:0]                  tr_ce,
  output logic [3:0]                  tr_we,
  output logic [31:0]                 tr_addr,
  output logic [255:0]                tr_wdata,

  // log SRAM requests
  output logic [1:0]                  lg_ce,
  output logic [1:0]                  lg_we,
  output logic [15:0]                 lg_addr,
  output logic [127:0]                lg_wdata,

  // status
  output logic                        frozen,
  output logic [9:0]                  trend_next,
  output logic [8:0]                  log_next,
  output logic                        trend_wrapped,
  output logic                        log_wrapped
);

  localparam int K = CROSSING_SLOTS;
  localparam int BANKS = 4;
  localparam int WORD_BITS = 8;
  localparam int TREND_BITS = 10;
  localparam int LOG_BITS = 9;

  logic                  frozen_q;
  logic [TREND_BITS-1:0] trend_count_q;
  logic [LOG_BITS-1:0]   log_count_q;
  logic                  trend_wrapped_q;
  logic                  log_wrapped_q;
  logic [BANKS-1:0]      trend_write_q;
  logic [BANKS*WORD_BITS-1:0] trend_addr_q;
  logic [BANKS*64-1:0]   trend_data_q;

  // crossing numbers within the block
  logic [1:0]            slot_bank [K];
  logic [TREND_BITS:0]   trend_sum;
  logic [BANKS-1:0]      bank_write;
  logic [63:0]           bank_data [BANKS];

  always_comb begin
    trend_sum = {1'b0, trend_count_q};
    for (int k = 0; k < K; k++) begin
      slot_bank[k] = trend_sum[1:0];
      trend_sum = trend_sum + (TREND_BITS + 1)'(acc_slot_valid[k]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int k = 0; k < K; k++) begin
        if (acc_slot_valid[k] && slot_bank[k] == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_data[b] = bank_data[b] | {acc_slot_stamp[48*k +: 48], acc_slot_f[16*k +: 16]};
        end
      end
    end
  end

  // freeze and release
  logic freeze_set;
  logic release_now;

  assign freeze_set = trigger_fire | (reg_freeze_write & reg_freeze_value);
  assign release_now = reg_freeze_write & ~reg_freeze_value & frozen_q & ~trigger_fire;

  always_ff @(posedge clk) begin
    if (reset || release_now) begin
      frozen_q <= 1'b0;
      trend_count_q <= '0;
      log_count_q <= '0;
      trend_wrapped_q <= 1'b0;
      log_wrapped_q <= 1'b0;
      trend_write_q <= '0;
    end else begin
      if (freeze_set) begin
        frozen_q <= 1'b1;
      end
      if (!frozen_q) begin
        trend_count_q <= trend_sum[TREND_BITS-1:0];
        trend_wrapped_q <= trend_wrapped_q | trend_sum[TREND_BITS];
        trend_write_q <= bank_write;
        if (log_valid) begin
          log_count_q <= log_count_q + 1'b1;
          log_wrapped_q <= log_wrapped_q | (&log_count_q);
        end
      end else begin
        trend_write_q <= '0;
      end
    end
  end

  // Bank b takes the crossing numbered c + ((b - c) mod 4), whose word is
  // c/4, or c/4 + 1 for the banks below c mod 4.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      trend_addr_q[b*WORD_BITS +: WORD_BITS] <= trend_count_q[TREND_BITS-1:2] + WORD_BITS'(2'(b) < trend_count_q[1:0]);
      trend_data_q[b*64 +: 64] <= bank_data[b];
    end
  end

  assign tr_ce = trend_write_q;
  assign tr_we = trend_write_q;
  assign tr_addr = trend_addr_q;
  assign tr_wdata = trend_data_q;

  always_comb begin
    lg_ce[0] = log_valid & ~frozen_q & ~log_count_q[0];
    lg_ce[1] = log_valid & ~frozen_q & log_count_q[0];
  end

  assign lg_we = lg_ce;
  assign lg_addr = {2{log_count_q[LOG_BITS-1:1]}};
  assign lg_wdata = {2{log_word}};

  assign frozen = frozen_q;
  assign trend_next = trend_count_q;
  assign log_next = log_count_q;
  assign trend_wrapped = trend_wrapped_q;
  assign log_wrapped = log_wrapped_q;

endmodule
