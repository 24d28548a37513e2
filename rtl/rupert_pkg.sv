// Rupert-TRG shared sizes and register addresses
package rupert_pkg;

  // crossing slots per core cycle, accepted 2 to 3
  localparam int CROSSING_SLOTS = 2;

  // sample stream
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int LANE_WORD_BITS = 80;
  localparam int BLOCK_SAMPLES = 16;
  localparam int BLOCK_BITS = BLOCK_SAMPLES * SAMPLE_BITS;
  localparam int FRAME_BLOCKS = 64;

  // time base and time stamps
  localparam int TIMEBASE_BITS = 40;
  localparam int STAMP_BITS = 48;
  localparam int INTERVAL_BITS = 20;
  localparam int FREQ_BITS = 16;

  // fit
  localparam int FIT_WINDOW_BLOCKS = 2048;
  localparam int FIT_TIME_BITS = 20;
  localparam int SLOPE_BITS = 28;
  localparam int INTERCEPT_BITS = 32;
  localparam int SUM_COUNT_BITS = 13;
  localparam int SUM_T_BITS = 33;
  localparam int SUM_F_BITS = 29;
  localparam int SUM_TT_BITS = 52;
  localparam int SUM_TF_BITS = 49;
  localparam int MIN_LINE_CROSSINGS = 8;
  localparam int MIN_LINE_SPAN_BLOCKS = 32;

  // template entry fields
  localparam int ENTRY_SLOPE_BITS = 20;
  localparam int ENTRY_DURATION_BITS = 28;
  localparam int TEMPLATE_ENTRIES = 1024;

  // trigger holdoff in core cycles: 21 bits reach 2,097,151 cycles (1.86 ms)
  localparam int HOLDOFF_BITS = 21;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_THR_HIGH = 8'h03;
  localparam logic [7:0] REG_THR_LOW = 8'h04;
  localparam logic [7:0] REG_HOP_TOL = 8'h05;
  localparam logic [7:0] REG_TOL_SLOPE = 8'h06;
  localparam logic [7:0] REG_TOL_DURATION = 8'h07;
  localparam logic [7:0] REG_TOL_FREQ = 8'h08;
  localparam logic [7:0] REG_TEMPLATE_LEN = 8'h09;
  localparam logic [7:0] REG_LEARN_COUNT = 8'h0A;
  localparam logic [7:0] REG_TREND_NEXT = 8'h0B;
  localparam logic [7:0] REG_LOG_NEXT = 8'h0C;
  localparam logic [7:0] REG_TRIG_COUNT = 8'h0D;
  localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h0E;
  localparam logic [7:0] REG_LANE_LOSS_COUNT = 8'h0F;
  localparam logic [7:0] REG_OCCUPANCY = 8'h10;
  localparam logic [7:0] REG_HOLDOFF_LO = 8'h11;
  localparam logic [7:0] REG_HOLDOFF_HI = 8'h12;
  localparam logic [7:0] REG_HOLDOFF_COUNT = 8'h13;
  localparam logic [7:0] REG_MEM_SELECT = 8'h20;
  localparam logic [7:0] REG_MEM_ADDR = 8'h21;
  localparam logic [7:0] REG_MEM_CMD = 8'h22;
  localparam logic [7:0] REG_MEM_DATA0 = 8'h24;
  localparam logic [7:0] REG_MEM_DATA1 = 8'h25;
  localparam logic [7:0] REG_MEM_DATA2 = 8'h26;
  localparam logic [7:0] REG_MEM_DATA3 = 8'h27;

endpackage
