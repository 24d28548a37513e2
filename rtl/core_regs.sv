// Register file and the core side of the ring handshake
//
// A synchronized ring request is served once: register reads and writes in
// the cycle it is seen, a MEM_CMD read or write only when mem_access reports
// the SRAM access done. The acknowledge then stays high until the request
// falls. After reset the core serves nothing until the ring node's copy of
// the reset state has cleared, so that no request that the node answers with
// an error is served.
module core_regs
  import rupert_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ring handshake
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [15:0] ring_wdata,
  output logic        core_acknowledge,
  output logic [15:0] core_rdata,

  // register values and write pulses
  output logic [9:0]  reg_thr_high,
  output logic [9:0]  reg_thr_low,
  output logic [15:0] reg_hop_tol,
  output logic [15:0] reg_tol_slope,
  output logic [15:0] reg_tol_duration,
  output logic [15:0] reg_tol_freq,
  output logic        reg_learn_write,
  output logic        reg_learn_value,
  output logic        reg_freeze_write,
  output logic        reg_freeze_value,
  output logic        reg_template_len_write,
  output logic [10:0] reg_template_len_value,
  output logic [HOLDOFF_BITS-1:0] reg_holdoff,

  // SRAM command to mem_access
  output logic        mem_request,
  output logic        mem_write,
  output logic [3:0]  mem_select,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata,

  // status
  input  logic        aligned,
  input  logic [3:0]  lane_usable,
  input  logic [15:0] loss_count,
  input  logic [15:0] occupancy,
  input  logic        frozen,
  input  logic        learning,
  input  logic        armed,
  input  logic [10:0] template_len,
  input  logic [10:0] learn_count,
  input  logic [9:0]  trend_next,
  input  logic [8:0]  log_next,
  input  logic        trend_wrapped,
  input  logic        log_wrapped,
  input  logic [15:0] trig_count,
  input  logic [15:0] holdoff_count,
  input  logic        holding,
  input  logic [15:0] overflow_count
);

  typedef enum logic [2:0] {
    RESET_WAIT,
    IDLE,
    MEM_WAIT,
    ACK,
    DRAIN
  } handshake_state_t;

  // request synchronizer
  logic request_seen;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (ring_request),
    .data_out (request_seen)
  );

  // wait after reset
  // The node samples the core's reset state through two ring_clk flops, so it
  // may still answer a request with an error up to about 20 ns after our
  // reset ends. We serve nothing for 40 core cycles (35.6 ns), which covers
  // that, a ring period of margin and our own request synchronizer. A request
  // that is high after the wait is a live one.
  localparam int RESET_WAIT_CYCLES = 40;

  logic [5:0] reset_wait;
  logic       reset_wait_done;

  assign reset_wait_done = (reset_wait == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_wait <= 6'(RESET_WAIT_CYCLES - 1);
    end else if (!reset_wait_done) begin
      reset_wait <= reset_wait - 6'd1;
    end
  end

  // access decode
  handshake_state_t state;
  logic             access;
  logic             write_access;
  logic             read_access;
  logic             memory_command;

  assign access = (state == IDLE) & request_seen;
  assign write_access = access & ring_write;
  assign read_access = access & ~ring_write;
  assign memory_command = write_access & (ring_address == REG_MEM_CMD) & ((ring_wdata == 16'd1) | (ring_wdata == 16'd2));

  logic write_ctrl;
  logic write_thr_high;
  logic write_thr_low;
  logic write_hop_tol;
  logic write_tol_slope;
  logic write_tol_duration;
  logic write_tol_freq;
  logic write_template_len;
  logic write_mem_select;
  logic write_mem_addr;
  logic [3:0] write_mem_data;
  logic write_holdoff_lo;
  logic write_holdoff_hi;

  assign write_ctrl = write_access & (ring_address == REG_CTRL);
  assign write_thr_high = write_access & (ring_address == REG_THR_HIGH);
  assign write_thr_low = write_access & (ring_address == REG_THR_LOW);
  assign write_hop_tol = write_access & (ring_address == REG_HOP_TOL);
  assign write_tol_slope = write_access & (ring_address == REG_TOL_SLOPE);
  assign write_tol_duration = write_access & (ring_address == REG_TOL_DURATION);
  assign write_tol_freq = write_access & (ring_address == REG_TOL_FREQ);
  assign write_template_len = write_access & (ring_address == REG_TEMPLATE_LEN);
  assign write_mem_select = write_access & (ring_address == REG_MEM_SELECT);
  assign write_mem_addr = write_access & (ring_address == REG_MEM_ADDR);
  assign write_holdoff_lo = write_access & (ring_address == REG_HOLDOFF_LO);
  assign write_holdoff_hi = write_access & (ring_address == REG_HOLDOFF_HI);
  assign write_mem_data[0] = write_access & (ring_address == REG_MEM_DATA0);
  assign write_mem_data[1] = write_access & (ring_address == REG_MEM_DATA1);
  assign write_mem_data[2] = write_access & (ring_address == REG_MEM_DATA2);
  assign write_mem_data[3] = write_access & (ring_address == REG_MEM_DATA3);

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESET_WAIT;
      core_acknowledge <= 1'b0;
      mem_request <= 1'b0;
    end else begin
      mem_request <= memory_command;
      case (state)
        RESET_WAIT: begin
          if (reset_wait_done) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (memory_command) begin
            state <= MEM_WAIT;
          end else if (request_seen) begin
            core_acknowledge <= 1'b1;
            state <= ACK;
          end
        end

        // A request that falls before its memory access is done was dropped
        // by a ring reset. The acknowledge is raised anyway and held until the
        // access is done, so the restarted node waits instead of starting a
        // transfer that this late acknowledge would answer.
        MEM_WAIT: begin
          if (mem_done) begin
            core_acknowledge <= 1'b1;
            state <= ACK;
          end else if (~request_seen) begin
            core_acknowledge <= 1'b1;
            state <= DRAIN;
          end
        end

        ACK: begin
          if (~request_seen) begin
            core_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          if (mem_done) begin
            core_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // memory command
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_write <= 1'b0;
    end else if (memory_command) begin
      mem_write <= ring_wdata[1];
    end
  end

  // CTRL fields are pulsed only when the written bit differs from the one
  // read back, so a read-modify-write of one field leaves the other alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_learn_write <= 1'b0;
      reg_freeze_write <= 1'b0;
      reg_template_len_write <= 1'b0;
      reg_learn_value <= 1'b0;
      reg_freeze_value <= 1'b0;
    end else begin
      reg_learn_write <= write_ctrl & (ring_wdata[0] != learning);
      reg_freeze_write <= write_ctrl & (ring_wdata[1] != frozen);
      reg_template_len_write <= write_template_len;
      if (write_ctrl) begin
        reg_learn_value <= ring_wdata[0];
        reg_freeze_value <= ring_wdata[1];
      end
    end
  end

  // gated register groups
  logic thr_high_clk;
  logic thr_low_clk;
  logic hop_tol_clk;
  logic tol_slope_clk;
  logic tol_duration_clk;
  logic tol_freq_clk;
  logic template_len_clk;
  logic mem_location_clk;
  logic [3:0] mem_data_clk;
  logic rdata_clk;
  logic mem_data_load;

  assign mem_data_load = mem_done & ~mem_write;

  clock_gate u_thr_high_gate (
    .clk       (clk),
    .enable    (write_thr_high | reset),
    .scan_en   (scan_en),
    .gated_clk (thr_high_clk)
  );

  clock_gate u_thr_low_gate (
    .clk       (clk),
    .enable    (write_thr_low | reset),
    .scan_en   (scan_en),
    .gated_clk (thr_low_clk)
  );

  clock_gate u_hop_tol_gate (
    .clk       (clk),
    .enable    (write_hop_tol | reset),
    .scan_en   (scan_en),
    .gated_clk (hop_tol_clk)
  );

  clock_gate u_tol_slope_gate (
    .clk       (clk),
    .enable    (write_tol_slope | reset),
    .scan_en   (scan_en),
    .gated_clk (tol_slope_clk)
  );

  clock_gate u_tol_duration_gate (
    .clk       (clk),
    .enable    (write_tol_duration | reset),
    .scan_en   (scan_en),
    .gated_clk (tol_duration_clk)
  );

  clock_gate u_tol_freq_gate (
    .clk       (clk),
    .enable    (write_tol_freq | reset),
    .scan_en   (scan_en),
    .gated_clk (tol_freq_clk)
  );

  clock_gate u_template_len_gate (
    .clk       (clk),
    .enable    (write_template_len),
    .scan_en   (scan_en),
    .gated_clk (template_len_clk)
  );

  clock_gate u_mem_location_gate (
    .clk       (clk),
    .enable    (write_mem_select | write_mem_addr | reset),
    .scan_en   (scan_en),
    .gated_clk (mem_location_clk)
  );

  for (genvar word = 0; word < 4; word++) begin : g_mem_data_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_mem_data[word] | mem_data_load | reset),
      .scan_en   (scan_en),
      .gated_clk (mem_data_clk[word])
    );
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // registers
  always_ff @(posedge thr_high_clk) begin
    if (reset) begin
      reg_thr_high <= 10'd64;
    end else begin
      reg_thr_high <= ring_wdata[9:0];
    end
  end

  always_ff @(posedge thr_low_clk) begin
    if (reset) begin
      reg_thr_low <= 10'h3C0;
    end else begin
      reg_thr_low <= ring_wdata[9:0];
    end
  end

  always_ff @(posedge hop_tol_clk) begin
    if (reset) begin
      reg_hop_tol <= 16'd256;
    end else begin
      reg_hop_tol <= ring_wdata;
    end
  end

  always_ff @(posedge tol_slope_clk) begin
    if (reset) begin
      reg_tol_slope <= 16'd256;
    end else begin
      reg_tol_slope <= ring_wdata;
    end
  end

  always_ff @(posedge tol_duration_clk) begin
    if (reset) begin
      reg_tol_duration <= 16'd64;
    end else begin
      reg_tol_duration <= ring_wdata;
    end
  end

  always_ff @(posedge tol_freq_clk) begin
    if (reset) begin
      reg_tol_freq <= 16'd64;
    end else begin
      reg_tol_freq <= ring_wdata;
    end
  end

  // Any value above 1,024 is taken as 1,024. Bits 15:11 are folded in here,
  // and template_compare limits 1,025 to 2,047 on bit 10.
  always_ff @(posedge template_len_clk) begin
    reg_template_len_value <= (|ring_wdata[15:11]) ? 11'd1024 : ring_wdata[10:0];
  end

  always_ff @(posedge mem_location_clk) begin
    if (reset) begin
      mem_select <= 4'd0;
      mem_addr <= 8'd0;
    end else begin
      if (write_mem_select) begin
        mem_select <= ring_wdata[3:0];
      end
      if (write_mem_addr) begin
        mem_addr <= ring_wdata[7:0];
      end
    end
  end

  // HOLDOFF_LO and HOLDOFF_HI, bits 15:0 and 20:16 of the holdoff time. Each
  // half takes effect when written. Plain enabled flops, no clock gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_holdoff <= '0;
    end else begin
      if (write_holdoff_lo) begin
        reg_holdoff[15:0] <= ring_wdata;
      end
      if (write_holdoff_hi) begin
        reg_holdoff[HOLDOFF_BITS-1:16] <= ring_wdata[HOLDOFF_BITS-17:0];
      end
    end
  end

  // MEM_DATA, the 64-bit holding register, loads the registered SRAM word
  // with mem_done
  for (genvar word = 0; word < 4; word++) begin : g_mem_data
    logic [15:0] data_q;

    always_ff @(posedge mem_data_clk[word]) begin
      if (reset) begin
        data_q <= 16'h0000;
      end else if (mem_data_load) begin
        data_q <= mem_rdata[16*word +: 16];
      end else begin
        data_q <= ring_wdata;
      end
    end

    assign mem_wdata[16*word +: 16] = data_q;
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    case (ring_address)
      REG_ID: read_value = 16'h5254;
      REG_CTRL: read_value = {14'd0, frozen, learning};
      REG_STATUS: read_value = {5'd0, holding, log_wrapped, trend_wrapped, lane_usable, armed, learning, frozen, aligned};
      REG_THR_HIGH: read_value = {{6{reg_thr_high[9]}}, reg_thr_high};
      REG_THR_LOW: read_value = {{6{reg_thr_low[9]}}, reg_thr_low};
      REG_HOP_TOL: read_value = reg_hop_tol;
      REG_TOL_SLOPE: read_value = reg_tol_slope;
      REG_TOL_DURATION: read_value = reg_tol_duration;
      REG_TOL_FREQ: read_value = reg_tol_freq;
      REG_TEMPLATE_LEN: read_value = {5'd0, template_len};
      REG_LEARN_COUNT: read_value = {5'd0, learn_count};
      REG_TREND_NEXT: read_value = {6'd0, trend_next};
      REG_LOG_NEXT: read_value = {7'd0, log_next};
      REG_TRIG_COUNT: read_value = trig_count;
      REG_OVERFLOW_COUNT: read_value = overflow_count;
      REG_LANE_LOSS_COUNT: read_value = loss_count;
      REG_OCCUPANCY: read_value = occupancy;
      REG_HOLDOFF_LO: read_value = reg_holdoff[15:0];
      REG_HOLDOFF_HI: read_value = {(32 - HOLDOFF_BITS)'(0), reg_holdoff[HOLDOFF_BITS-1:16]};
      REG_HOLDOFF_COUNT: read_value = holdoff_count;
      REG_MEM_SELECT: read_value = {12'd0, mem_select};
      REG_MEM_ADDR: read_value = {8'd0, mem_addr};
      REG_MEM_DATA0: read_value = mem_wdata[15:0];
      REG_MEM_DATA1: read_value = mem_wdata[31:16];
      REG_MEM_DATA2: read_value = mem_wdata[47:32];
      REG_MEM_DATA3: read_value = mem_wdata[63:48];
      default: read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
