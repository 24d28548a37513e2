// Register ring controller and ring monitor
module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [15:0] in_data,
  output logic        in_valid,
  input  logic [15:0] out_data,
  input  logic        out_valid
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int DRIVE_DELAY_PS = 2000;
  localparam int MAX_PACKET = 16;

  // A word on ring_in in cycle c is on ring_out in cycle c + 2 to c + 4.
  localparam int FORWARD_DELAY_MIN = 2;
  localparam int FORWARD_DELAY_MAX = 4;

  int      errors;
  longint  cycle;
  longint  last_input_cycle;

  // output packet being collected
  logic [15:0] packet [0:MAX_PACKET-1];
  longint      packet_cycle [0:MAX_PACKET-1];
  int          packet_length;
  longint      last_output_cycle;

  // response to the outstanding request
  bit          waiting;
  bit          response_seen;
  bit          aborted;
  logic [15:0] response_header;
  logic [15:0] response_data;
  int          response_length;
  longint      response_cycle;
  longint      request_cycle;
  int          responses_total;
  logic [7:0]  request_address;

  // packets expected to pass through the node, oldest first
  logic [15:0] forward_word [$];
  longint      forward_cycle [$];
  int          forward_length [$];
  int          forwarded_packets;

  // ring reset history for the quiet-output check
  bit          reset_seen_0;
  bit          reset_seen_1;

  initial begin
    errors = 0;
    cycle = 0;
    last_input_cycle = -10;
    packet_length = 0;
    last_output_cycle = -10;
    waiting = 1'b0;
    response_seen = 1'b0;
    aborted = 1'b0;
    response_header = '0;
    response_data = '0;
    response_length = 0;
    response_cycle = 0;
    request_cycle = 0;
    responses_total = 0;
    forwarded_packets = 0;
    reset_seen_0 = 1'b0;
    reset_seen_1 = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    for (int i = 0; i < MAX_PACKET; i++) begin
      packet[i] = '0;
      packet_cycle[i] = 0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL ring: %s (ring cycle %0d, %0t)", message, cycle, $time);
    errors++;
  endfunction

  // Outputs are sampled at the rising edge, so a word seen here left the
  // node in the previous ring cycle.
  always @(posedge ring_clk) begin
    cycle++;
    reset_seen_1 = reset_seen_0;
    reset_seen_0 = !ring_rst_n;
    if (!ring_rst_n) begin
      packet_length = 0;
      if (waiting) begin
        aborted = 1'b1;
        waiting = 1'b0;
      end
      forward_word.delete();
      forward_cycle.delete();
      forward_length.delete();
    end
    if (!ring_rst_n && reset_seen_0 && reset_seen_1 && out_valid) begin
      fail("ring_out_valid high while the ring node is in reset");
    end
    if (ring_rst_n && out_valid) begin
      if (packet_length < MAX_PACKET) begin
        packet[packet_length] = out_data;
        packet_cycle[packet_length] = cycle - 1;
      end
      packet_length++;
      last_output_cycle = cycle - 1;
    end else if (packet_length > 0) begin
      take_packet();
      packet_length = 0;
    end
  end

  function automatic void take_packet();
    logic [3:0] opcode;
    opcode = packet[0][15:12];
    if (waiting && (opcode == 4'h8 || opcode == 4'h9) && packet[0][11:0] == {4'h0, request_address}
        && !(forward_word.size() > 0 && forward_word[0] === packet[0])) begin
      response_header = packet[0];
      response_data = (packet_length > 1) ? packet[1] : 16'hxxxx;
      response_length = packet_length;
      response_cycle = packet_cycle[0];
      response_seen = 1'b1;
      responses_total++;
      waiting = 1'b0;
    end else if (forward_word.size() > 0) begin
      take_forwarded();
    end else if (opcode == 4'h8 || opcode == 4'h9) begin
      if (!waiting) begin
        fail($sformatf("response %h with no request outstanding", packet[0]));
      end else begin
        if (packet[0][11:0] !== {4'h0, request_address}) begin
          fail($sformatf("response header %h does not carry hop count 0 and address %h", packet[0], request_address));
        end
        response_header = packet[0];
        response_data = (packet_length > 1) ? packet[1] : 16'hxxxx;
        response_length = packet_length;
        response_cycle = packet_cycle[0];
        response_seen = 1'b1;
        responses_total++;
        waiting = 1'b0;
      end
    end else begin
      fail($sformatf("unexpected packet on ring_out, header %h, %0d words", packet[0], packet_length));
    end
  endfunction

  function automatic void take_forwarded();
    int expected_length;
    expected_length = (forward_length.size() > 0) ? forward_length.pop_front() : forward_word.size();
    if (packet_length != expected_length) begin
      fail($sformatf("forwarded packet has %0d words, expected %0d", packet_length, expected_length));
    end
    for (int i = 0; i < packet_length && i < expected_length && i < MAX_PACKET; i++) begin
      if (packet[i] !== forward_word[i]) begin
        fail($sformatf("forwarded word %0d is %h, expected %h", i, packet[i], forward_word[i]));
      end
      if (packet_cycle[i] - forward_cycle[i] < FORWARD_DELAY_MIN || packet_cycle[i] - forward_cycle[i] > FORWARD_DELAY_MAX) begin
        fail($sformatf("forwarded word %0d left %0d cycles after it was driven", i, packet_cycle[i] - forward_cycle[i]));
      end
      if (packet_cycle[i] - forward_cycle[i] != packet_cycle[0] - forward_cycle[0]) begin
        fail("the forwarding delay changed inside a packet");
      end
    end
    for (int i = 0; i < expected_length && forward_word.size() > 0; i++) begin
      void'(forward_word.pop_front());
      void'(forward_cycle.pop_front());
    end
    forwarded_packets++;
  endfunction

  // input side
  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge ring_clk);
    end
  endtask

  // The cycle count is read after the drive delay, when the monitor has
  // already counted the edge.
  task automatic send_word(input logic [15:0] word, input bit last, output longint presented);
    @(posedge ring_clk);
    #(DRIVE_DELAY_PS);
    in_valid = 1'b1;
    in_data = word;
    presented = cycle;
    if (last) begin
      last_input_cycle = cycle;
      @(posedge ring_clk);
      #(DRIVE_DELAY_PS);
      in_valid = 1'b0;
      in_data = 16'($urandom);
    end
  endtask

  // Two idle cycles after each packet of ours, and after anything we saw.
  task automatic wait_gap();
    #(DRIVE_DELAY_PS);
    while (cycle <= last_input_cycle + 2 || cycle <= last_output_cycle + 2 || packet_length > 0) begin
      @(posedge ring_clk);
    end
  endtask

  // Requests are served by one process, because the simulator copies a
  // task body into every caller and the transfer code is long.
  bit          request_pending;
  bit          request_write;
  logic [15:0] request_value;
  int          request_timeout;
  bit          result_responded;
  logic [3:0]  result_opcode;
  logic [15:0] result_data;

  initial begin
    longint deadline;
    longint presented;
    request_pending = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_value = '0;
    request_timeout = 0;
    result_responded = 1'b0;
    result_opcode = '0;
    result_data = '0;
    forever begin
      wait (request_pending);
      wait_gap();
      waiting = 1'b1;
      response_seen = 1'b0;
      aborted = 1'b0;
      send_word({request_write ? 4'h1 : 4'h2, 4'h0, request_address}, !request_write, presented);
      request_cycle = presented;
      if (request_write) begin
        send_word(request_value, 1'b1, presented);
      end
      deadline = cycle + request_timeout;
      while (!response_seen && !aborted && cycle < deadline) begin
        @(posedge ring_clk);
      end
      result_responded = response_seen;
      result_opcode = response_header[15:12];
      result_data = response_data;
      if (response_seen && response_length != 2) begin
        fail($sformatf("response %h has %0d words, expected 2", response_header, response_length));
      end
      if (!response_seen) begin
        waiting = 1'b0;
      end
      wait_gap();
      request_pending = 1'b0;
    end
  end

  // One request to this node; returns the response opcode and data.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] value,
                          input int timeout_cycles, output bit responded,
                          output logic [3:0] opcode, output logic [15:0] read_data);
    request_write = write;
    request_address = address;
    request_value = value;
    request_timeout = timeout_cycles;
    request_pending = 1'b1;
    wait (!request_pending);
    responded = result_responded;
    opcode = result_opcode;
    read_data = result_data;
  endtask

  // A packet for another node, checked as it leaves.
  task automatic send_through(input logic [15:0] words [$], input logic [15:0] expected [$]);
    longint presented;
    wait_gap();
    forward_length.push_back(words.size());
    for (int i = 0; i < words.size(); i++) begin
      send_word(words[i], i == words.size() - 1, presented);
      forward_word.push_back(expected[i]);
      forward_cycle.push_back(presented);
    end
    idle_cycles(6);
    if (forward_word.size() > 0) begin
      fail($sformatf("packet with header %h was not forwarded", words[0]));
      forward_word.delete();
      forward_cycle.delete();
      forward_length.delete();
    end
    wait_gap();
  endtask

  // A read to this node followed by packets for other nodes, each two idle
  // cycles after the last. The response must go into one of the gaps, and the
  // packets around it must leave whole, in order, two to four cycles late.
  task automatic request_in_traffic(input logic [7:0] address, input int packets, input int lead,
                                    output bit responded, output logic [15:0] read_data);
    longint      presented;
    logic [15:0] header;
    logic [3:0]  opcode;
    int          length;
    wait_gap();
    waiting = 1'b1;
    response_seen = 1'b0;
    aborted = 1'b0;
    request_address = address;
    send_word({4'h2, 4'h0, address}, 1'b1, presented);
    idle_cycles(lead);
    for (int p = 0; p < packets; p++) begin
      @(posedge ring_clk);
      length = 1 + p % 3;
      case (p % 4)
        0: opcode = 4'h2;
        1: opcode = 4'h1;
        2: opcode = 4'ha;
        default: opcode = 4'h5;
      endcase
      header = {opcode, 4'(1 + p % 5), 8'(37 * p + 11)};
      forward_length.push_back(length);
      for (int i = 0; i < length; i++) begin
        logic [15:0] word;
        word = (i == 0) ? header : 16'(p * 16'h0101 + i * 16'h1111);
        send_word(word, i == length - 1, presented);
        if (i == 0 && (opcode == 4'h1 || opcode == 4'h2)) begin
          word[11:8] = word[11:8] - 4'd1;
        end
        forward_word.push_back(word);
        forward_cycle.push_back(presented);
      end
    end
    for (int i = 0; i < 100 && (!response_seen || forward_word.size() > 0); i++) begin
      @(posedge ring_clk);
    end
    responded = response_seen;
    read_data = response_data;
    if (response_seen && response_length != 2) begin
      fail($sformatf("response %h in traffic has %0d words, expected 2", response_header, response_length));
    end
    if (forward_word.size() > 0) begin
      fail($sformatf("%0d words of the packets around a response were not forwarded", forward_word.size()));
      forward_word.delete();
      forward_cycle.delete();
      forward_length.delete();
    end
    waiting = 1'b0;
    wait_gap();
  endtask

  // A read whose header is sampled at the given ring edge, as counted by the
  // monitor; the call must come before the edge ahead of it.
  task automatic read_at_edge(input longint sample_edge, input logic [7:0] address, input int timeout_cycles,
                              output bit responded, output logic [3:0] opcode, output logic [15:0] read_data);
    longint deadline;
    while (cycle < sample_edge - 1) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_PS);
    end
    if (cycle != sample_edge - 1) begin
      fail($sformatf("read for ring edge %0d could not be placed", sample_edge));
    end
    waiting = 1'b1;
    response_seen = 1'b0;
    aborted = 1'b0;
    request_address = address;
    in_valid = 1'b1;
    in_data = {4'h2, 4'h0, address};
    @(posedge ring_clk);
    #(DRIVE_DELAY_PS);
    in_valid = 1'b0;
    in_data = 16'($urandom);
    last_input_cycle = cycle - 1;
    deadline = cycle + timeout_cycles;
    while (!response_seen && !aborted && cycle < deadline) begin
      @(posedge ring_clk);
    end
    responded = response_seen;
    opcode = response_header[15:12];
    read_data = response_data;
    waiting = 1'b0;
    wait_gap();
  endtask

  // A packet that must neither pass nor be answered.
  task automatic send_alone(input logic [15:0] words [$]);
    longint presented;
    wait_gap();
    for (int i = 0; i < words.size(); i++) begin
      send_word(words[i], i == words.size() - 1, presented);
    end
    idle_cycles(60);
    wait_gap();
  endtask

  // A second read two idle cycles after the first, while the node is
  // still busy with the first, must be dropped without a response. A late
  // answer to it shows up in the monitor as an unsolicited response.
  task automatic busy_request(input logic [7:0] first_address, input logic [7:0] second_address,
                              output bit first_answered, output logic [15:0] first_data,
                              output bit node_was_busy, output bit second_answered,
                              output logic [15:0] second_data);
    longint presented;
    wait_gap();
    waiting = 1'b1;
    response_seen = 1'b0;
    aborted = 1'b0;
    request_address = first_address;
    send_word({4'h2, 4'h0, first_address}, 1'b1, presented);
    @(posedge ring_clk);
    node_was_busy = !response_seen && packet_length == 0;
    if (!node_was_busy) begin
      while (!response_seen) begin
        @(posedge ring_clk);
      end
      first_data = response_data;
      response_seen = 1'b0;
      waiting = 1'b1;
      request_address = second_address;
    end
    send_word({4'h2, 4'h0, second_address}, 1'b1, presented);
    for (int i = 0; i < 300 && !response_seen; i++) begin
      @(posedge ring_clk);
    end
    if (node_was_busy) begin
      first_answered = response_seen;
      first_data = response_data;
      second_answered = 1'b0;
      second_data = '0;
    end else begin
      first_answered = 1'b1;
      second_answered = response_seen;
      second_data = response_data;
    end
    waiting = 1'b0;
    idle_cycles(100);
    wait_gap();
  endtask

endmodule
