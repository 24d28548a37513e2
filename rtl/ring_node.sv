// Register ring node on ring_clk
//
// Words from the ring pins are registered, then either taken (a read or write
// request with hop count 0) or forwarded through a short delay line to the
// output registers. A taken request is held in one slot and carried into the
// core by a four-phase request/acknowledge handshake; the answer goes back
// onto the ring as a two-word response placed in a gap of the passing traffic.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_request,
  output logic        ring_write,
  output logic [7:0]  ring_address,
  output logic [15:0] ring_wdata,
  input  logic        core_acknowledge,
  input  logic [15:0] core_rdata,
  input  logic        core_in_reset
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_DONE = 4'h8;
  localparam logic [3:0] OPCODE_ERROR = 4'h9;

  // input port registers
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        in_valid_last;

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid_q <= 1'b0;
      in_valid_last <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_valid_last <= in_valid_q;
    end
  end

  // header decode
  logic       header;
  logic [3:0] header_opcode;
  logic [3:0] header_hops;
  logic       header_request;
  logic       take;
  logic       taking;
  logic       consume;

  assign header = in_valid_q & ~in_valid_last;
  assign header_opcode = in_data_q[15:12];
  assign header_hops = in_data_q[11:8];
  assign header_request = (header_opcode == OPCODE_WRITE) | (header_opcode == OPCODE_READ);
  assign take = header & header_request & (header_hops == 4'd0);
  assign consume = take | (taking & in_valid_q);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      taking <= 1'b0;
    end else begin
      taking <= consume;
    end
  end

  // request slot
  logic slot_full;
  logic data_expected;
  logic response_pending;
  logic accept;
  logic data_word;

  assign accept = take & ~slot_full & ~data_expected & ~response_pending;
  assign data_word = data_expected & in_valid_q;

  logic slot_header_clk;
  logic slot_data_clk;

  clock_gate u_slot_header_gate (
    .clk       (ring_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (slot_header_clk)
  );

  clock_gate u_slot_data_gate (
    .clk       (ring_clk),
    .enable    (data_word),
    .scan_en   (scan_en),
    .gated_clk (slot_data_clk)
  );

  always_ff @(posedge slot_header_clk) begin
    ring_write <= (header_opcode == OPCODE_WRITE);
    ring_address <= in_data_q[7:0];
  end

  always_ff @(posedge slot_data_clk) begin
    ring_wdata <= in_data_q;
  end

  // synchronized core signals
  logic acknowledge_seen;
  logic core_reset_seen;

  sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // handshake
  // A core reset seen while the request is high ends the transfer with an
  // error. After its reset the core serves nothing until this node's copy of
  // the reset state has cleared, so it never serves a request answered so.
  // No wait state follows a falling request: the next request needs a new
  // packet through the input register and the slot, so it rises at least
  // four cycles later on an acknowledge sampled two cycles after the
  // fall. That sample already shows the core's answer to the fall, including
  // the acknowledge the core holds while it finishes a memory access after a
  // ring reset.
  logic response_error;
  logic response_second;
  logic capture;

  assign capture = ring_request & acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b0;
      slot_full <= 1'b0;
      data_expected <= 1'b0;
      response_pending <= 1'b0;
      response_error <= 1'b0;
    end else begin
      data_expected <= accept & (header_opcode == OPCODE_WRITE);
      if ((accept & (header_opcode == OPCODE_READ)) | data_word) begin
        slot_full <= 1'b1;
      end
      if (response_second) begin
        response_pending <= 1'b0;
      end
      if (~ring_request & slot_full & ~acknowledge_seen) begin
        ring_request <= 1'b1;
      end
      if (ring_request & (core_reset_seen | acknowledge_seen)) begin
        ring_request <= 1'b0;
        slot_full <= 1'b0;
        response_pending <= 1'b1;
        response_error <= core_reset_seen;
      end
    end
  end

  // read data, captured while the acknowledge holds it stable
  logic        response_data_clk;
  logic [15:0] response_data;

  clock_gate u_response_data_gate (
    .clk       (ring_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (response_data_clk)
  );

  always_ff @(posedge response_data_clk) begin
    response_data <= ring_write ? 16'h0000 : core_rdata;
  end

  // forwarded word
  logic        forward_valid;
  logic [15:0] forward_data;

  assign forward_valid = in_valid_q & ~consume;
  assign forward_data[15:12] = header_opcode;
  assign forward_data[11:8] = (header & header_request) ? header_hops - 4'd1 : header_hops;
  assign forward_data[7:0] = in_data_q[7:0];

  // delay line
  logic        tap1_valid;
  logic [15:0] tap1_data;
  logic        tap2_valid;
  logic [15:0] tap2_data;

  always_ff @(posedge ring_clk) begin
    tap1_data <= forward_data;
    tap2_data <= tap1_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tap1_valid <= 1'b0;
      tap2_valid <= 1'b0;
    end else begin
      tap1_valid <= forward_valid;
      tap2_valid <= tap1_valid;
    end
  end

  // response insertion and delay control
  // A response starts only with the delay at zero and two idle words ahead
  // of it, and the passing words then take the two-word tap, so one idle word
  // separates the response from packets on either side. The delay steps back
  // down by one whenever the two taps around it are both idle, which never
  // splits a packet or closes the gap between two of them.
  logic [1:0]  delay;
  logic        start_response;
  logic        next_out_valid;
  logic [15:0] next_out_data;

  assign start_response = response_pending & ~response_second & (delay == 2'd0) & ~tap1_valid & ~forward_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      delay <= 2'd0;
      response_second <= 1'b0;
    end else begin
      response_second <= start_response;
      if (start_response) begin
        delay <= 2'd2;
      end else if (~response_second) begin
        if ((delay == 2'd2) & ~tap2_valid & ~tap1_valid) begin
          delay <= 2'd1;
        end
        if ((delay == 2'd1) & ~tap1_valid & ~forward_valid) begin
          delay <= 2'd0;
        end
      end
    end
  end

  always_comb begin
    if (start_response) begin
      next_out_valid = 1'b1;
      next_out_data = {(response_error ? OPCODE_ERROR : OPCODE_DONE), 4'h0, ring_address};
    end else if (response_second) begin
      next_out_valid = 1'b1;
      next_out_data = response_error ? 16'h0000 : response_data;
    end else begin
      case (delay)
        2'd0: begin
          next_out_valid = forward_valid;
          next_out_data = forward_data;
        end
        2'd1: begin
          next_out_valid = tap1_valid;
          next_out_data = tap1_data;
        end
        default: begin
          next_out_valid = tap2_valid;
          next_out_data = tap2_data;
        end
      endcase
    end
  end

  // output port registers
  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_out_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= next_out_valid;
    end
  end

endmodule
