// Unit testbench of ring_node, core_regs and mem_access with asynchronous
// ring and core clocks, behavioural SRAMs and reset pulses at minimum length
`timescale 1ns / 1ps

module ring_tb;
  import rupert_pkg::*;

  localparam real CORE_RESET_NS = 30.0;
  localparam real CORE_PERIOD_NS = 0.889;
  localparam real RING_RESET_NS = 10.0;
  localparam logic [15:0] HOP_TOL_RESET = 16'd256;

  // clocks
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  real  ring_start;

  initial begin
    ring_start = 0.1 + 0.001 * $urandom_range(9000);
    #(ring_start);
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  // reset pins and synchronizers
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (1'b0),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (1'b0),
    .reset     (ring_reset)
  );

  // ring ports and handshake
  logic [15:0] ring_in_data = 16'h0000;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [15:0] ring_wdata;
  logic [15:0] core_wdata;
  logic [15:0] core_wdata_fault = 16'h0000;
  logic        core_acknowledge;
  logic [15:0] core_rdata;

  // core side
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
  logic        mem_request;
  logic        mem_write;
  logic [3:0]  mem_select;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_done;
  logic [63:0] mem_rdata;

  logic        aligned = 1'b0;
  logic [3:0]  lane_usable = 4'h0;
  logic [15:0] loss_count = 16'h0;
  logic [15:0] occupancy = 16'h0;
  logic        frozen = 1'b0;
  logic        learning = 1'b0;
  logic        armed = 1'b0;
  logic [10:0] template_len = 11'h0;
  logic [10:0] learn_count = 11'h0;
  logic [9:0]  trend_next = 10'h0;
  logic [8:0]  log_next = 9'h0;
  logic        trend_wrapped = 1'b0;
  logic        log_wrapped = 1'b0;
  logic [15:0] trig_count = 16'h0;
  logic [15:0] overflow_count = 16'h0;
  logic [15:0] holdoff_count = 16'h0;
  logic        holding = 1'b0;
  logic [HOLDOFF_BITS-1:0] reg_holdoff;

  logic [9:0]   datapath_ce = 10'h0;
  logic [9:0]   datapath_we = 10'h0;
  logic [79:0]  datapath_addr = 80'h0;
  logic [639:0] datapath_wdata = 640'h0;
  logic [9:0]   sram_ce;
  logic [9:0]   sram_we;
  logic [79:0]  sram_addr;
  logic [639:0] sram_wdata;
  logic [639:0] sram_rdata;

  ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .scan_en          (1'b0),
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

  core_regs u_regs (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (1'b0),
    .ring_request           (ring_request),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (core_wdata),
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

  mem_access u_mem (
    .clk         (core_clk),
    .reset       (core_reset),
    .tmpl_ce     (datapath_ce[3:0]),
    .tmpl_we     (datapath_we[3:0]),
    .tmpl_addr   (datapath_addr[31:0]),
    .tmpl_wdata  (datapath_wdata[255:0]),
    .tr_ce       (datapath_ce[7:4]),
    .tr_we       (datapath_we[7:4]),
    .tr_addr     (datapath_addr[63:32]),
    .tr_wdata    (datapath_wdata[511:256]),
    .lg_ce       (datapath_ce[9:8]),
    .lg_we       (datapath_we[9:8]),
    .lg_addr     (datapath_addr[79:64]),
    .lg_wdata    (datapath_wdata[639:512]),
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

  // The write data into the core: the ring node's, unless the bench fault
  // below flips a bit of it.
  assign core_wdata = ring_wdata ^ core_wdata_fault;

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Ring data into the core held still during a request. The core takes
  // ring_write, ring_address and ring_wdata on its synchronized copy of
  // ring_request, at any time until the ring node sees its acknowledge, and
  // the constraints bound their paths into the core only by a maximum delay
  // with no hold check (constraints/crossings.sdc, ring data to core_clk).
  // So they must not change while ring_request is high. Sampled at every
  // falling ring_clk edge, half a cycle after the ring node's registers
  // change; a request counts once it is seen high at such an edge.
  logic [24:0] ring_data_sampled;
  bit          ring_request_sampled = 1'b0;
  int          ring_data_requests = 0;
  int          ring_data_changes = 0;

  always @(negedge ring_clk) begin
    logic [24:0] ring_data_now;
    ring_data_now = {ring_write, ring_address, core_wdata};
    if (ring_request === 1'b1) begin
      if (!ring_request_sampled) begin
        ring_data_requests++;
      end else if (ring_data_now !== ring_data_sampled) begin
        ring_data_changes++;
        fail($sformatf("ring data into the core changed while ring_request was high: write, address, data %h, was %h",
                       ring_data_now, ring_data_sampled));
      end
    end
    ring_request_sampled = (ring_request === 1'b1);
    ring_data_sampled = ring_data_now;
  end

  // Bench fault +fault=ring_data_mid_request: on the fifth request, one
  // ring_clk cycle after it rises, bit 0 of the write data into the core is
  // flipped until the request falls. The check above must fail on it.
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault != "ring_data_mid_request") begin
        $display("BENCH ERROR: unknown fault %s", fault);
        $display("BENCH FAIL");
        $finish;
      end
      repeat (5) @(posedge ring_request);
      @(posedge ring_clk);
      core_wdata_fault = 16'h0001;
      $display("bench fault: bit 0 of the write data into the core flipped at %0t", $realtime);
      @(negedge ring_request);
      core_wdata_fault = 16'h0000;
    end
  end

  // behavioural SRAMs: synchronous read, read data undefined after a cycle without ce
  logic [63:0] memory [10][256];

  realtime ring_write_at = 0;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < 10; bank++) begin
      if (sram_ce[bank]) begin
        sram_rdata[64*bank +: 64] <= memory[bank][sram_addr[8*bank +: 8]];
        if (sram_we[bank]) begin
          memory[bank][sram_addr[8*bank +: 8]] <= sram_wdata[64*bank +: 64];
          if (!sram_addr[8*bank + 7]) begin
            ring_write_at = $realtime;
          end
        end
      end else begin
        sram_rdata[64*bank +: 64] <= {$urandom, $urandom};
      end
    end
  end

  // datapath traffic on the upper half of each bank; the ring tests use the lower half
  int          datapath_percent [10];
  logic [9:0]  datapath_block = 10'h0;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < 10; bank++) begin
      datapath_ce[bank] <= datapath_block[bank] | ($urandom_range(99) < datapath_percent[bank]);
      datapath_we[bank] <= 1'($urandom_range(1));
      datapath_addr[8*bank +: 8] <= 8'(128 + $urandom_range(127));
      datapath_wdata[64*bank +: 64] <= {$urandom, $urandom};
    end
  end

  // SRAM port checks and the ring access model
  logic        access_pending = 1'b0;
  logic        read_expected = 1'b0;
  logic [63:0] read_word;
  int          ring_accesses = 0;
  int          wait_cycles = 0;

  bit checking = 1'b0;

  always @(negedge core_clk) begin
    logic seen;
    seen = 1'b0;
    if (!checking || core_reset) begin
      access_pending = 1'b0;
      read_expected = 1'b0;
    end else begin
      if (mem_done) begin
        if (!read_expected) begin
          fail("mem_done without a ring access");
        end else if (!mem_write && mem_rdata !== read_word) begin
          fail($sformatf("mem_rdata %h, expected %h", mem_rdata, read_word));
        end
        read_expected = 1'b0;
      end
      for (int bank = 0; bank < 10; bank++) begin
        if (datapath_ce[bank]) begin
          if (!sram_ce[bank] || sram_we[bank] !== datapath_we[bank] || sram_addr[8*bank +: 8] !== datapath_addr[8*bank +: 8]) begin
            fail($sformatf("bank %0d does not carry its datapath request", bank));
          end
          if (datapath_we[bank] && sram_wdata[64*bank +: 64] !== datapath_wdata[64*bank +: 64]) begin
            fail($sformatf("bank %0d datapath write data changed", bank));
          end
        end else if (sram_ce[bank]) begin
          seen = 1'b1;
          if (!access_pending || mem_select != 4'(bank)) begin
            fail($sformatf("unrequested ring access on bank %0d", bank));
          end
          if (sram_addr[8*bank +: 8] !== mem_addr || sram_we[bank] !== mem_write) begin
            fail("ring access address or direction wrong");
          end
          if (mem_write && sram_wdata[64*bank +: 64] !== mem_wdata) begin
            fail("ring access write data wrong");
          end
          read_word = memory[bank][mem_addr];
        end
      end
      if (access_pending && mem_select > 4'd9) begin
        seen = 1'b1;
        read_word = 64'd0;
      end
      if (access_pending && !seen) begin
        if (!datapath_ce[mem_select]) begin
          fail("ring access not issued in a free cycle");
        end
        wait_cycles++;
      end
      if (seen) begin
        ring_accesses++;
        access_pending = 1'b0;
        read_expected = 1'b1;
      end
      if (mem_request) begin
        access_pending = 1'b1;
      end
    end
  end

  // status units: learning, freeze and the template length follow their pulses
  int learn_pulses = 0;
  int freeze_pulses = 0;
  int length_pulses = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      learning <= 1'b0;
      frozen <= 1'b0;
      template_len <= 11'd0;
    end else begin
      if (reg_learn_write) begin
        learning <= reg_learn_value;
        learn_pulses++;
      end
      if (reg_freeze_write) begin
        frozen <= reg_freeze_value;
        freeze_pulses++;
      end
      if (reg_template_len_write) begin
        template_len <= reg_template_len_value;
        length_pulses++;
      end
    end
  end

  // ring cycle count
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  // ring transmitter: one queue entry per cycle, bit 16 is valid
  logic [16:0] transmit_queue [$];
  logic [15:0] sent_words [$];
  int          sent_cycle;
  logic [15:0] expected_words [$];
  int          expected_lengths [$];
  int          expected_cycles [$];
  int          forwarded_packets = 0;

  function automatic bit node_takes(input logic [15:0] header_word);
    return (header_word[15:12] == 4'h1 || header_word[15:12] == 4'h2) && header_word[11:8] == 4'h0;
  endfunction

  always @(negedge ring_clk) begin
    logic [16:0] entry;
    entry = (transmit_queue.size() > 0) ? transmit_queue.pop_front() : {1'b0, 16'($urandom)};
    if (!entry[16] && sent_words.size() > 0) begin
      if (!node_takes(sent_words[0])) begin
        logic [15:0] header_word;
        header_word = sent_words[0];
        if (header_word[15:12] == 4'h1 || header_word[15:12] == 4'h2) begin
          header_word[11:8] = header_word[11:8] - 4'd1;
        end
        expected_words.push_back(header_word);
        for (int i = 1; i < sent_words.size(); i++) begin
          expected_words.push_back(sent_words[i]);
        end
        expected_lengths.push_back(sent_words.size());
        expected_cycles.push_back(sent_cycle);
      end
      sent_words.delete();
    end
    if (entry[16]) begin
      if (sent_words.size() == 0) begin
        sent_cycle = ring_cycle;
      end
      sent_words.push_back(entry[15:0]);
    end
    ring_in_valid <= entry[16];
    ring_in_data <= entry[15:0];
  end

  task automatic push_packet(input logic [15:0] words [$], input int gap);
    foreach (words[i]) begin
      transmit_queue.push_back({1'b1, words[i]});
    end
    for (int i = 0; i < gap; i++) begin
      transmit_queue.push_back(17'h0);
    end
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      transmit_queue.push_back(17'h0);
    end
  endtask

  // a packet for some other node: requests carry a non-zero hop count,
  // responses too, so that they can't be mistaken for this node's own
  task automatic push_foreign();
    logic [15:0] words [$];
    logic [3:0]  opcode;
    logic [3:0]  hops;
    int          length;
    opcode = 4'($urandom_range(15));
    hops = 4'($urandom_range(15));
    if (opcode == 4'h1 || opcode == 4'h2 || opcode == 4'h8 || opcode == 4'h9) begin
      hops = 4'($urandom_range(14) + 1);
    end
    length = $urandom_range(1, 4);
    words.push_back({opcode, hops, 8'($urandom)});
    for (int i = 1; i < length; i++) begin
      words.push_back(16'($urandom));
    end
    push_packet(words, $urandom_range(2, 4));
  endtask

  // ring receiver
  logic [15:0] run_words [$];
  int          run_cycle;
  logic [27:0] responses [$];
  int          ignore_until = 1 << 30;
  int          outstanding = 0;
  logic [7:0]  outstanding_address;
  int          latency_max = 0;

  task automatic receive_run();
    bit matched;
    matched = 1'b0;
    if (expected_lengths.size() > 0 && expected_lengths[0] == run_words.size()) begin
      matched = 1'b1;
      foreach (run_words[i]) begin
        if (run_words[i] !== expected_words[i]) begin
          matched = 1'b0;
        end
      end
    end
    if (matched) begin
      int latency;
      latency = run_cycle - expected_cycles[0];
      if (latency < 2 || latency > 4) begin
        fail($sformatf("forwarding latency %0d cycles", latency));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      for (int i = 0; i < expected_lengths[0]; i++) begin
        void'(expected_words.pop_front());
      end
      void'(expected_lengths.pop_front());
      void'(expected_cycles.pop_front());
      forwarded_packets++;
    end else if (run_words.size() == 2 && run_words[0][15:13] == 3'b100 && run_words[0][11:8] == 4'h0 && outstanding > 0 && run_words[0][7:0] == outstanding_address) begin
      responses.push_back({run_words[0][15:12], run_words[0][7:0], run_words[1]});
      outstanding = 0;
    end else if (ring_cycle > ignore_until) begin
      fail($sformatf("unexpected packet of %0d words, header %h", run_words.size(), run_words[0]));
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (run_words.size() == 0) begin
        run_cycle = ring_cycle;
      end
      run_words.push_back(ring_out_data);
    end else if (run_words.size() > 0) begin
      receive_run();
      run_words.delete();
    end
  end

  // Around a ring reset the node drops whatever it was forwarding, so the
  // checker forgets the expected packets and tolerates cut packets.
  always @(negedge ring_rst_n) begin
    ignore_until = ring_cycle + 8;
    expected_words.delete();
    expected_lengths.delete();
    expected_cycles.delete();
  end

  always @(posedge ring_rst_n) begin
    ignore_until = ring_cycle + 8;
  end

  // transfers
  task automatic send_request(input bit write, input logic [7:0] address, input logic [15:0] data);
    logic [15:0] words [$];
    words.push_back({write ? 4'h1 : 4'h2, 4'h0, address});
    if (write) begin
      words.push_back(data);
    end
    outstanding = 1;
    outstanding_address = address;
    responses.delete();
    push_packet(words, 2);
  endtask

  task automatic wait_response(input int timeout, output bit got, output logic [3:0] opcode, output logic [15:0] data);
    got = 1'b0;
    for (int i = 0; i < timeout && !got; i++) begin
      @(posedge ring_clk);
      if (responses.size() > 0) begin
        logic [27:0] response;
        response = responses.pop_front();
        got = 1'b1;
        opcode = response[27:24];
        data = response[15:0];
      end
    end
    if (!got) begin
      outstanding = 0;
    end
  endtask

  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] read_data);
    bit          got;
    logic [3:0]  opcode;
    send_request(write, address, data);
    wait_response(3000, got, opcode, read_data);
    if (!got) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
    end else if (opcode != 4'h8) begin
      fail($sformatf("error response to %s of %h", write ? "write" : "read", address));
    end else if (write && read_data != 16'h0) begin
      fail("write response carries data");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    transfer(1'b0, address, 16'h0, value);
    if (value !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    transfer(1'b0, address, 16'h0, value);
  endtask

  task automatic read_mem_data(output logic [63:0] word);
    logic [15:0] part;
    for (int i = 0; i < 4; i++) begin
      read_register(8'(REG_MEM_DATA0 + i), part);
      word[16*i +: 16] = part;
    end
  endtask

  task automatic write_mem_data(input logic [63:0] word);
    for (int i = 0; i < 4; i++) begin
      write_register(8'(REG_MEM_DATA0 + i), word[16*i +: 16]);
    end
  endtask

  task automatic memory_write(input int bank, input logic [7:0] address, input logic [63:0] word);
    write_mem_data(word);
    write_register(REG_MEM_SELECT, 16'(bank));
    write_register(REG_MEM_ADDR, {8'h0, address});
    write_register(REG_MEM_CMD, 16'd2);
    if (bank < 10 && memory[bank][address] !== word) begin
      fail($sformatf("SRAM %0d word %h holds %h after a ring write of %h", bank, address, memory[bank][address], word));
    end
  endtask

  task automatic memory_read(input int bank, input logic [7:0] address, output logic [63:0] word);
    write_register(REG_MEM_SELECT, 16'(bank));
    write_register(REG_MEM_ADDR, {8'h0, address});
    write_register(REG_MEM_CMD, 16'd1);
    read_mem_data(word);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_quiet();
    while (!core_rst_n || !ring_rst_n || core_reset || ring_reset) begin
      @(posedge ring_clk);
    end
  endtask

  // register file
  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] status [17];

    // reset values, timing the first read
    begin
      int sent;
      sent = ring_cycle;
      check_read(REG_ID, 16'h5254);
      $display("a register read takes %0d ring cycles from request to response", ring_cycle - sent);
    end
    check_read(REG_CTRL, 16'h0);
    check_read(REG_THR_HIGH, 16'd64);
    check_read(REG_THR_LOW, 16'hFFC0);
    check_read(REG_HOP_TOL, 16'd256);
    check_read(REG_TOL_SLOPE, 16'd256);
    check_read(REG_TOL_DURATION, 16'd64);
    check_read(REG_TOL_FREQ, 16'd64);
    check_read(REG_TEMPLATE_LEN, 16'd0);
    check_read(REG_MEM_SELECT, 16'd0);
    check_read(REG_MEM_ADDR, 16'd0);
    check_read(REG_MEM_CMD, 16'd0);
    for (int i = 0; i < 4; i++) begin
      check_read(8'(REG_MEM_DATA0 + i), 16'd0);
    end
    check_read(REG_HOLDOFF_LO, 16'd0);
    check_read(REG_HOLDOFF_HI, 16'd0);
    if (reg_holdoff !== '0) fail("reg_holdoff after reset");

    // holdoff halves, each acting alone
    begin
      logic [15:0] low;
      logic [15:0] high;
      low = 16'($urandom);
      high = 16'($urandom) | 16'hFFE0;
      write_register(REG_HOLDOFF_HI, high);
      check_read(REG_HOLDOFF_HI, {11'd0, high[4:0]});
      if (reg_holdoff !== {high[4:0], 16'h0000}) fail($sformatf("reg_holdoff %h after HOLDOFF_HI %h", reg_holdoff, high));
      write_register(REG_HOLDOFF_LO, low);
      check_read(REG_HOLDOFF_LO, low);
      if (reg_holdoff !== {high[4:0], low}) fail($sformatf("reg_holdoff %h after HOLDOFF_LO %h", reg_holdoff, low));
      write_register(REG_HOLDOFF_HI, 16'h0011);
      write_register(REG_HOLDOFF_LO, 16'h2A88);
      if (reg_holdoff !== 21'd1_125_000) fail($sformatf("reg_holdoff %0d, expected 1,125,000", reg_holdoff));
      check_read(REG_HOLDOFF_HI, 16'h0011);
      check_read(REG_HOLDOFF_LO, 16'h2A88);
    end

    // each read-write register, twice with random values
    for (int pass = 0; pass < 2; pass++) begin
      logic [15:0] data;
      data = 16'($urandom);
      write_register(REG_THR_HIGH, data);
      check_read(REG_THR_HIGH, {{6{data[9]}}, data[9:0]});
      if (reg_thr_high !== data[9:0]) fail("reg_thr_high");
      data = 16'($urandom);
      write_register(REG_THR_LOW, data);
      check_read(REG_THR_LOW, {{6{data[9]}}, data[9:0]});
      if (reg_thr_low !== data[9:0]) fail("reg_thr_low");
      data = 16'($urandom);
      write_register(REG_HOP_TOL, data);
      check_read(REG_HOP_TOL, data);
      if (reg_hop_tol !== data) fail("reg_hop_tol");
      data = 16'($urandom);
      write_register(REG_TOL_SLOPE, data);
      check_read(REG_TOL_SLOPE, data);
      if (reg_tol_slope !== data) fail("reg_tol_slope");
      data = 16'($urandom);
      write_register(REG_TOL_DURATION, data);
      check_read(REG_TOL_DURATION, data);
      if (reg_tol_duration !== data) fail("reg_tol_duration");
      data = 16'($urandom);
      write_register(REG_TOL_FREQ, data);
      check_read(REG_TOL_FREQ, data);
      if (reg_tol_freq !== data) fail("reg_tol_freq");
      data = 16'($urandom_range(1024));
      write_register(REG_TEMPLATE_LEN, data);
      check_read(REG_TEMPLATE_LEN, data);
      data = 16'($urandom);
      write_register(REG_MEM_SELECT, data);
      check_read(REG_MEM_SELECT, {12'h0, data[3:0]});
      data = 16'($urandom);
      write_register(REG_MEM_ADDR, data);
      check_read(REG_MEM_ADDR, {8'h0, data[7:0]});
      for (int i = 0; i < 4; i++) begin
        data = 16'($urandom);
        write_register(8'(REG_MEM_DATA0 + i), data);
        check_read(8'(REG_MEM_DATA0 + i), data);
        if (mem_wdata[16*i +: 16] !== data) fail("mem_wdata");
      end
    end
    if (length_pulses != 2) fail($sformatf("%0d TEMPLATE_LEN pulses, expected 2", length_pulses));

    // CTRL fields pulse only when they change
    write_register(REG_CTRL, 16'h0001);
    check_read(REG_CTRL, 16'h0001);
    write_register(REG_CTRL, 16'h0003);
    check_read(REG_CTRL, 16'h0003);
    write_register(REG_CTRL, 16'h0003);
    write_register(REG_CTRL, 16'h0002);
    check_read(REG_CTRL, 16'h0002);
    write_register(REG_CTRL, 16'h0000);
    check_read(REG_CTRL, 16'h0000);
    if (learn_pulses != 2 || freeze_pulses != 2) begin
      fail($sformatf("CTRL pulses: learn %0d freeze %0d, expected 2 and 2", learn_pulses, freeze_pulses));
    end

    // read-only registers follow their status inputs and ignore writes
    aligned = 1'($urandom);
    lane_usable = 4'($urandom);
    armed = 1'($urandom);
    trend_wrapped = 1'($urandom);
    log_wrapped = 1'($urandom);
    learn_count = 11'($urandom);
    trend_next = 10'($urandom);
    log_next = 9'($urandom);
    trig_count = 16'($urandom);
    holdoff_count = 16'($urandom);
    holding = 1'b1;
    overflow_count = 16'($urandom);
    loss_count = 16'($urandom);
    occupancy = 16'($urandom);
    write_register(REG_CTRL, 16'h0003);
    for (int i = 0; i < 2; i++) begin
      write_register(REG_STATUS, 16'hFFFF);
      check_read(REG_STATUS, {5'd0, holding, log_wrapped, trend_wrapped, lane_usable, armed, learning, frozen, aligned});
      write_register(REG_LEARN_COUNT, 16'hFFFF);
      check_read(REG_LEARN_COUNT, {5'd0, learn_count});
      write_register(REG_TREND_NEXT, 16'hFFFF);
      check_read(REG_TREND_NEXT, {6'd0, trend_next});
      check_read(REG_LOG_NEXT, {7'd0, log_next});
      check_read(REG_TRIG_COUNT, trig_count);
      write_register(REG_HOLDOFF_COUNT, 16'hFFFF);
      check_read(REG_HOLDOFF_COUNT, holdoff_count);
      check_read(REG_OVERFLOW_COUNT, overflow_count);
      check_read(REG_LANE_LOSS_COUNT, loss_count);
      check_read(REG_OCCUPANCY, occupancy);
      write_register(REG_ID, 16'h0000);
      check_read(REG_ID, 16'h5254);
      write_register(REG_CTRL, 16'h0000);
      holding = 1'b0;
      holdoff_count = ~holdoff_count;
    end

    // unused addresses read 0 and writes to them change nothing
    write_register(REG_HOP_TOL, 16'h1234);
    for (int i = 0; i < 12; i++) begin
      logic [7:0] address;
      do begin
        address = 8'($urandom);
      end while (address <= 8'h13 || (address >= 8'h20 && address <= 8'h27 && address != 8'h23));
      write_register(address, 16'($urandom));
      check_read(address, 16'h0000);
    end
    check_read(REG_HOP_TOL, 16'h1234);
    $display("registers done");
  endtask

  // forwarding under traffic, with this node's transfers in between
  task automatic test_forwarding();
    logic [15:0] data;
    int start;
    start = forwarded_packets;
    for (int round = 0; round < 150; round++) begin
      int count;
      count = $urandom_range(0, 4);
      for (int i = 0; i < count; i++) begin
        push_foreign();
      end
      if ($urandom_range(1)) begin
        data = 16'($urandom);
        send_request(1'b1, REG_TOL_SLOPE, data);
        count = $urandom_range(0, 3);
        for (int i = 0; i < count; i++) begin
          push_foreign();
        end
        begin
          bit got;
          logic [3:0] opcode;
          logic [15:0] value;
          wait_response(400, got, opcode, value);
          if (!got || opcode != 4'h8) fail("write under traffic");
        end
        check_read(REG_TOL_SLOPE, data);
      end
      // a request that arrives while the node is busy is dropped
      if (round % 25 == 0) begin
        logic [15:0] words [$];
        bit got;
        logic [3:0] opcode;
        logic [15:0] value;
        send_request(1'b0, REG_ID, 16'h0);
        words.push_back({4'h1, 4'h0, REG_TOL_SLOPE});
        words.push_back(16'hDEAD);
        push_packet(words, 2);
        wait_response(400, got, opcode, value);
        if (!got || opcode != 4'h8 || value != 16'h5254) fail("read with a second request behind it");
        repeat (20) @(posedge ring_clk);
        if (responses.size() != 0) fail("response to a request that should have been dropped");
        if (reg_tol_slope == 16'hDEAD) fail("dropped request was performed");
      end
    end
    while (transmit_queue.size() > 0 || expected_lengths.size() > 0) begin
      @(posedge ring_clk);
      if (transmit_queue.size() == 0 && expected_lengths.size() > 0 && ring_cycle > expected_cycles[0] + 20) begin
        fail("forwarded packet lost");
        break;
      end
    end
    $display("forwarding done: %0d packets, longest latency %0d cycles", forwarded_packets - start, latency_max);
  endtask

  // SRAM access through MEM_CMD
  task automatic test_memory();
    logic [63:0] word;
    logic [63:0] readback;
    int accesses;
    accesses = ring_accesses;
    for (int bank = 0; bank < 10; bank++) begin
      datapath_percent[bank] = 50;
    end
    for (int i = 0; i < 24; i++) begin
      int bank;
      logic [7:0] address;
      bank = (i < 10) ? i : $urandom_range(9);
      address = 8'($urandom_range(127));
      word = {$urandom, $urandom};
      memory_write(bank, address, word);
      write_mem_data({$urandom, $urandom});
      memory_read(bank, address, readback);
      if (readback !== word) fail($sformatf("bank %0d read back %h, wrote %h", bank, readback, word));
    end

    // a bank held busy by the datapath delays the access until it is free
    datapath_block[6] = 1'b1;
    fork
      begin
        repeat (40) @(posedge ring_clk);
        datapath_block[6] = 1'b0;
      end
      begin
        word = {$urandom, $urandom};
        memory_write(6, 8'h11, word);
      end
    join
    memory_read(6, 8'h11, readback);
    if (readback !== word) fail("read after a long wait");

    // a select with no SRAM completes and reads 0
    write_mem_data(64'hFFFF_FFFF_FFFF_FFFF);
    memory_read(13, 8'h05, readback);
    if (readback !== 64'h0) fail("read of SRAM 13 not zero");
    if (ring_accesses - accesses != 51) fail("ring accesses at the SRAM ports do not match the commands");
    $display("memory done: %0d ring accesses, %0d wait cycles", ring_accesses - accesses, wait_cycles);
  endtask

  // transfers under reset
  typedef enum int {
    READ_REGISTER,
    WRITE_REGISTER,
    READ_MEMORY,
    WRITE_MEMORY
  } kind_t;

  realtime core_reset_rise;
  realtime core_reset_fall;
  realtime request_rise;
  realtime acknowledge_rise;
  realtime wdata_change;
  realtime address_change;

  always @(posedge core_reset) core_reset_rise = $realtime;
  always @(negedge core_reset) core_reset_fall = $realtime;
  always @(posedge ring_request) request_rise = $realtime;
  always @(posedge core_acknowledge) acknowledge_rise = $realtime;

  // The node's slot registers change on ring edges; a change is taken at the
  // falling edge after it and dated to the rising edge before.
  realtime     ring_edge_at;
  logic [15:0] wdata_seen;
  logic [7:0]  address_seen;

  always @(posedge ring_clk) ring_edge_at = $realtime;

  always @(negedge ring_clk) begin
    if (ring_wdata !== wdata_seen) wdata_change = ring_edge_at;
    if (ring_address !== address_seen) address_change = ring_edge_at;
    wdata_seen = ring_wdata;
    address_seen = ring_address;
  end

  // The node's synchronizer may take a core reset state that changes this
  // close to its edge either way (sync_bit_model.sv resolves within 50 ps).
  localparam real SAMPLE_WINDOW_NS = 0.1;

  // slot load, from a ring edge with an empty transmit queue and four idle
  // cycles queued before the request
  realtime write_take_offset = 0;
  realtime read_take_offset = 0;

  task automatic queue_request(input bit write, input logic [7:0] address, input logic [15:0] data, output realtime start);
    while (transmit_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    start = $realtime;
    push_idle(4);
    send_request(write, address, data);
  endtask

  // The slot load shows on the ports as the change of ring_wdata (a write
  // takes its data word) and of ring_address (a read takes its header).
  task automatic find_take_offsets();
    realtime     start;
    bit          got;
    logic [3:0]  opcode;
    logic [15:0] data;
    logic [7:0]  address;
    wait_quiet();
    queue_request(1'b1, REG_TOL_SLOPE, ~ring_wdata, start);
    wait_response(400, got, opcode, data);
    if (!got || opcode != 4'h8) fail("write to find the slot load got no done response");
    write_take_offset = wdata_change - start;
    if (wdata_change <= start || request_rise <= wdata_change) begin
      fail($sformatf("write slot load at %0t, request rise at %0t, queued at %0t", wdata_change, request_rise, start));
    end
    address = (ring_address == REG_ID) ? REG_HOP_TOL : REG_ID;
    queue_request(1'b0, address, 16'h0, start);
    wait_response(400, got, opcode, data);
    if (!got || opcode != 4'h8) fail("read to find the slot load got no done response");
    read_take_offset = address_change - start;
    if (address_change <= start || request_rise <= address_change) begin
      fail($sformatf("read slot load at %0t, request rise at %0t, queued at %0t", address_change, request_rise, start));
    end
    $display("slot load %0.1f ns (write) and %0.1f ns (read) after the ring edge that queues the request",
             write_take_offset, read_take_offset);
  endtask

  int trials = 0;
  int error_responses = 0;
  int lost_responses = 0;
  int good_responses = 0;

  task automatic reset_trial(input kind_t kind, input int offset, input bit core_pulse, input bit ring_pulse);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] held_word;
    logic [15:0] value;
    logic [63:0] word;
    bit          got;
    logic [3:0]  opcode;
    logic [15:0] data;
    realtime     start;
    realtime     take;
    bit          reset_before;
    bit          reset_after;
    bit          done_after;
    real         phase;

    // known state
    old_value = 16'($urandom_range(300, 60000));
    new_value = old_value + 16'd17;
    old_word = {$urandom, $urandom} | 64'h1;
    new_word = {$urandom, $urandom} | 64'h2;
    held_word = {$urandom, $urandom} | 64'h4;
    write_register(REG_HOP_TOL, old_value);
    datapath_percent[0] = 60;
    if (kind == READ_MEMORY || kind == WRITE_MEMORY) begin
      memory_write(0, 8'h00, old_word);
      write_mem_data(kind == WRITE_MEMORY ? new_word : held_word);
    end
    while (transmit_queue.size() > 0) @(posedge ring_clk);

    // request four cycles from now, reset pulse at the given offset from it
    phase = 0.001 * $urandom_range(9999);
    request_rise = 0;
    acknowledge_rise = 0;
    core_reset_rise = 0;
    core_reset_fall = 0;
    ring_write_at = 0;
    case (kind)
      READ_REGISTER: queue_request(1'b0, REG_HOP_TOL, 16'h0, start);
      WRITE_REGISTER: queue_request(1'b1, REG_HOP_TOL, new_value, start);
      READ_MEMORY: queue_request(1'b1, REG_MEM_CMD, 16'd1, start);
      default: queue_request(1'b1, REG_MEM_CMD, 16'd2, start);
    endcase
    take = start + ((kind == READ_REGISTER) ? read_take_offset : write_take_offset);
    if (!ring_pulse) begin
      for (int i = 0; i < 3; i++) begin
        push_foreign();
      end
    end
    fork
      begin
        repeat (4 + offset) @(posedge ring_clk);
        #(phase);
        fork
          if (core_pulse) pulse_core_reset();
          if (ring_pulse) begin
            if (core_pulse) #(0.001 * $urandom_range(40000));
            pulse_ring_reset();
          end
        join
      end
      wait_response(ring_pulse ? 100 : 400, got, opcode, data);
    join
    wait_quiet();
    trials++;

    // Rows of the outcome table: the core reset ended before the slot load
    // (or within the node synchronizer's window of it, where the node may
    // still have seen it), or began after the acknowledge rose. Anything
    // else overlaps the transfer.
    reset_before = core_pulse && core_reset_fall > start && core_reset_fall < take + SAMPLE_WINDOW_NS;
    reset_after = core_pulse && acknowledge_rise > start && core_reset_rise > acknowledge_rise;
    done_after = got && opcode == 4'h8 && reset_before;

    if (!got) begin
      lost_responses++;
      if (!ring_pulse) fail($sformatf("no response, core reset at offset %0d", offset));
    end else if (opcode == 4'h9) begin
      error_responses++;
      if (data != 16'h0) fail("error response with data");
      if (!core_pulse) fail("error response without a core reset");
      if (core_reset_fall < take - SAMPLE_WINDOW_NS) begin
        fail($sformatf("error response, though the core reset ended %0.2f ns before the slot load, kind %0d offset %0d",
                       take - core_reset_fall, kind, offset));
      end
      if (acknowledge_rise > core_reset_fall) begin
        fail($sformatf("core acknowledged after its reset a transfer answered 0x9, kind %0d offset %0d", kind, offset));
      end
    end else if (opcode == 4'h8) begin
      good_responses++;
      if (core_pulse && !reset_before && !reset_after) begin
        fail($sformatf("done response to a transfer overlapped by a core reset, kind %0d offset %0d", kind, offset));
      end
      if (kind == READ_REGISTER && data !== (done_after ? HOP_TOL_RESET : old_value)) begin
        fail($sformatf("read returned %h, kind %0d offset %0d", data, kind, offset));
      end
    end else begin
      fail("response with an unknown opcode");
    end

    // the first transfer after the reset completes, and the outcome is consistent
    case (kind)
      READ_REGISTER: begin
        read_register(REG_HOP_TOL, value);
        if (value !== (core_pulse ? HOP_TOL_RESET : old_value)) fail("register after a read trial");
      end
      WRITE_REGISTER: begin
        read_register(REG_HOP_TOL, value);
        if (got && opcode == 4'h8) begin
          if (value !== ((core_pulse && !done_after) ? HOP_TOL_RESET : new_value)) begin
            fail($sformatf("register %h after a done write, offset %0d", value, offset));
          end
        end else if (got) begin
          if (value !== HOP_TOL_RESET) fail($sformatf("register %h after a write answered 0x9, offset %0d", value, offset));
        end else if (core_pulse) begin
          if (value !== HOP_TOL_RESET && value !== new_value) fail($sformatf("register %h after a lost write", value));
        end else begin
          if (value !== old_value && value !== new_value) fail($sformatf("register %h after a lost write", value));
        end
      end
      READ_MEMORY: begin
        read_mem_data(word);
        if (got && opcode == 4'h8) begin
          if (word !== ((core_pulse && !done_after) ? 64'h0 : old_word)) begin
            fail($sformatf("MEM_DATA %h after a done read, offset %0d", word, offset));
          end
        end else if (got) begin
          if (word !== 64'h0) fail($sformatf("MEM_DATA %h after a read answered 0x9, offset %0d", word, offset));
        end else if (core_pulse) begin
          if (word !== old_word && word !== 64'h0) fail($sformatf("MEM_DATA %h after a memory read trial", word));
        end else if (word !== old_word && word !== held_word) begin
          fail($sformatf("MEM_DATA %h after a memory read trial", word));
        end
      end
      default: begin
        read_mem_data(word);
        if (core_pulse && word !== 64'h0) fail("MEM_DATA not cleared by the core reset");
        word = memory[0][0];
        if (got && opcode == 4'h8) begin
          if (word !== (done_after ? 64'h0 : new_word)) fail($sformatf("SRAM word %h after a done write", word));
        end else if (got) begin
          // The SRAM write goes out cycles before the acknowledge, so a reset
          // between them leaves it written. A write already issued still
          // reaches the SRAM at the edge that takes the reset in; a later
          // one is wrong.
          if (ring_write_at > core_reset_rise + CORE_PERIOD_NS) begin
            fail($sformatf("SRAM written %0.3f ns after the core reset began, for a write answered 0x9",
                           ring_write_at - core_reset_rise));
          end
          if (word !== (ring_write_at > start ? new_word : old_word)) begin
            fail($sformatf("SRAM word %h after a write answered 0x9, offset %0d", word, offset));
          end
        end else if (word !== old_word && word !== new_word && !(core_pulse && word === 64'h0)) begin
          fail($sformatf("SRAM word %h after a lost write", word));
        end
      end
    endcase
  endtask

  task automatic test_resets(input bit core_pulse, input bit ring_pulse);
    int first_trials;
    int first_errors;
    int first_lost;
    first_trials = trials;
    first_errors = error_responses;
    first_lost = lost_responses;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -4; offset <= 16; offset++) begin
        reset_trial(kind_t'(kind), offset, core_pulse, ring_pulse);
      end
    end
    $display("resets (core %0d ring %0d) done: %0d trials, %0d error and %0d lost responses", core_pulse, ring_pulse,
             trials - first_trials, error_responses - first_errors, lost_responses - first_lost);
    if (core_pulse && !ring_pulse && error_responses == first_errors) fail("core resets never produced an error response");
    if (ring_pulse && lost_responses == first_lost) fail("ring resets never dropped a response");
  endtask

  // Core reset pulses of minimum length whose release moves in fine steps
  // across the slot load of a write and the rise of its request. The step is
  // not a multiple of the core period, so the release meets the core clock
  // at many phases.
  localparam real RELEASE_STEP_NS = 0.35;
  localparam real RELEASE_SPAN_NS = 12.0;

  task automatic release_trial(input bit learn, input real offset, inout int done, inout int refused);
    logic [7:0]  address;
    logic [15:0] written;
    logic [15:0] reset_value;
    logic [15:0] value;
    bit          got;
    logic [3:0]  opcode;
    logic [15:0] data;
    realtime     start;
    realtime     take;
    int          pulses;
    string       what;
    address = learn ? REG_CTRL : REG_TOL_FREQ;
    written = learn ? 16'h0001 : 16'h7556;
    reset_value = learn ? 16'h0000 : 16'd64;
    what = learn ? "CTRL learn write" : "TOL_FREQ write";
    what = $sformatf("%s, release %0.2f ns from the slot load", what, offset);
    if (!learn) begin
      write_register(REG_TOL_FREQ, 16'h1234);
    end

    request_rise = 0;
    acknowledge_rise = 0;
    core_reset_fall = 0;
    queue_request(1'b1, address, written, start);
    take = start + write_take_offset;
    pulses = learn_pulses;
    fork
      begin
        #(take + offset - CORE_RESET_NS - $realtime);
        pulse_core_reset();
      end
      wait_response(400, got, opcode, data);
    join
    wait_quiet();

    if (core_reset_rise > take) fail($sformatf("%s: the core reset began after the slot load", what));
    if (!got) begin
      fail($sformatf("%s: no response", what));
    end else if (opcode == 4'h9) begin
      refused++;
      if (core_reset_fall < take - SAMPLE_WINDOW_NS) begin
        fail($sformatf("%s: 0x9, though the core reset ended %0.2f ns before the slot load", what, take - core_reset_fall));
      end
      if (data != 16'h0) fail($sformatf("%s: error response with data %h", what, data));
      if (acknowledge_rise > core_reset_fall) fail($sformatf("%s: 0x9, yet the core acknowledged after its reset", what));
      if (learn && (learn_pulses != pulses || learning)) fail($sformatf("%s: 0x9, yet learning started", what));
      if (!learn && reg_tol_freq !== reset_value) fail($sformatf("%s: 0x9, yet TOL_FREQ is %h", what, reg_tol_freq));
    end else if (opcode == 4'h8) begin
      done++;
      if (core_reset_fall > take + SAMPLE_WINDOW_NS) begin
        fail($sformatf("%s: 0x8, though the core reset ended %0.2f ns after the slot load", what, core_reset_fall - take));
      end
      if (data != 16'h0) fail($sformatf("%s: write response with data %h", what, data));
      if (learn && !learning) fail($sformatf("%s: 0x8, yet learning did not start", what));
      if (!learn && reg_tol_freq !== written) fail($sformatf("%s: 0x8, yet TOL_FREQ is %h", what, reg_tol_freq));
    end else begin
      fail($sformatf("%s: response opcode %h", what, opcode));
    end

    read_register(address, value);
    if (value !== ((got && opcode == 4'h8) ? written : reset_value)) begin
      fail($sformatf("%s: register %h reads %h after response %h", what, address, value, opcode));
    end
  endtask

  task automatic test_reset_release();
    if (write_take_offset < 20.0 || read_take_offset < 20.0) begin
      fail("no slot load to place the core reset release on");
      return;
    end
    for (int learn = 0; learn < 2; learn++) begin
      int    steps;
      int    done;
      int    refused;
      string name;
      name = learn ? "CTRL learn" : "TOL_FREQ";
      steps = 0;
      done = 0;
      refused = 0;
      for (real offset = -RELEASE_SPAN_NS; offset <= RELEASE_SPAN_NS; offset += RELEASE_STEP_NS) begin
        release_trial(learn[0], offset, done, refused);
        steps++;
      end
      $display("core reset release across the slot load, %s write: %0d steps, %0d answered 0x8, %0d answered 0x9",
               name, steps, done, refused);
      if (done == 0 || refused == 0) fail("the release sweep did not give both outcomes");
    end
  endtask

  // A ring reset while the core waits for a busy SRAM: the core holds its
  // acknowledge until the access is done, and the node's next transfer waits
  task automatic test_ring_reset_during_wait();
    logic [63:0] word;
    logic [63:0] readback;
    logic [15:0] value;
    bit          got;
    logic [3:0]  opcode;
    logic [15:0] data;
    for (int round = 0; round < 6; round++) begin
      word = {$urandom, $urandom};
      write_mem_data(word);
      write_register(REG_MEM_SELECT, 16'd0);
      write_register(REG_MEM_ADDR, 16'd0);
      datapath_block[0] = 1'b1;
      send_request(1'b1, REG_MEM_CMD, 16'd2);
      repeat (6 + round) @(posedge ring_clk);
      #(0.001 * $urandom_range(9999));
      pulse_ring_reset();
      while (ring_reset) @(negedge ring_clk);
      value = 16'($urandom);
      fork
        begin
          repeat (60) @(posedge ring_clk);
          datapath_block[0] = 1'b0;
        end
        begin
          send_request(1'b1, REG_HOP_TOL, value);
          wait_response(400, got, opcode, data);
          if (!got || opcode != 4'h8) fail($sformatf("first write after a ring reset during a memory wait: got %0d opcode %h", got, opcode));
          if (datapath_block[0]) fail("transfer completed while the core still held an old acknowledge");
        end
      join
      check_read(REG_HOP_TOL, value);
      if (memory[0][0] !== word) fail("memory write dropped by the ring reset was not completed");
    end
    $display("ring reset during a memory wait done");
  endtask

  // holdoff registers: a ring reset leaves them, a core reset clears them
  task automatic test_holdoff_resets();
    write_register(REG_HOLDOFF_LO, 16'hBEEF);
    write_register(REG_HOLDOFF_HI, 16'h0015);
    pulse_ring_reset();
    while (ring_reset) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
    check_read(REG_HOLDOFF_LO, 16'hBEEF);
    check_read(REG_HOLDOFF_HI, 16'h0015);
    if (reg_holdoff !== 21'h15BEEF) fail($sformatf("reg_holdoff %h after a ring reset", reg_holdoff));
    pulse_core_reset();
    wait_quiet();
    repeat (3) @(negedge ring_clk);
    if (reg_holdoff !== '0) fail($sformatf("reg_holdoff %h after a core reset", reg_holdoff));
    check_read(REG_HOLDOFF_LO, 16'h0000);
    check_read(REG_HOLDOFF_HI, 16'h0000);
    $display("holdoff registers across resets done");
  endtask

  // run
  int seed;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int bank = 0; bank < 10; bank++) begin
      datapath_percent[bank] = 20;
    end

    // both resets at their minimum length from a random start
    #(0.01 * $urandom_range(2000));
    fork
      pulse_core_reset();
      begin
        #(0.01 * $urandom_range(1000));
        pulse_ring_reset();
      end
    join
    wait_quiet();
    repeat (3) @(negedge ring_clk);
    ignore_until = ring_cycle;
    checking = 1'b1;
    learn_pulses = 0;
    freeze_pulses = 0;
    length_pulses = 0;

    test_registers();
    test_forwarding();
    test_memory();
    find_take_offsets();
    test_reset_release();
    test_resets(1'b1, 1'b0);
    test_resets(1'b0, 1'b1);
    test_resets(1'b1, 1'b1);
    test_ring_reset_during_wait();
    test_holdoff_resets();
    test_forwarding();

    $display("%0d trials, %0d done, %0d error, %0d lost responses", trials, good_responses, error_responses, lost_responses);
    if (ring_data_requests == 0) begin
      fail("no ring request was seen by the ring data check");
    end
    $display("ring data held still over %0d requests (%0d changes while a request was high)", ring_data_requests, ring_data_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
