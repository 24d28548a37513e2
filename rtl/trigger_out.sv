// Trigger port registers, trigger count and trigger holdoff
//
// A trigger that the compare fires is issued unless a holdoff is running. An
// issued trigger drives the port, counts in TRIG_COUNT and starts a holdoff of
// holdoff_time cycles: a fire d cycles later is held off for 1 <= d <=
// holdoff_time and issued for d > holdoff_time. A held-off fire is counted in
// holdoff_count and seen nowhere else. The holdoff is measured from the
// holdoff_time taken at the issued trigger; a later write applies from the
// next issued trigger. holding is a register, so the issue gate adds one AND
// gate and no stage to the trigger path.
module trigger_out
  import rupert_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    trigger_fire,
  input  logic [31:0]             trigger_word,
  input  logic [HOLDOFF_BITS-1:0] holdoff_time,
  output logic                    trigger_issue,
  output logic                    holding,
  output logic                    trig_valid,
  output logic [31:0]             trig_word,
  output logic [15:0]             trig_count,
  output logic [15:0]             holdoff_count
);

  logic                    holding_q;
  logic [HOLDOFF_BITS-1:0] holdoff_left_q;

  assign trigger_issue = trigger_fire & ~holding_q;
  assign holding = holding_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_valid <= 1'b0;
      trig_count <= '0;
      holdoff_count <= '0;
      holding_q <= 1'b0;
      holdoff_left_q <= '0;
    end else begin
      trig_valid <= trigger_issue;
      if (trigger_issue && trig_count != '1) begin
        trig_count <= trig_count + 1'b1;
      end
      if (trigger_fire && holding_q && holdoff_count != '1) begin
        holdoff_count <= holdoff_count + 1'b1;
      end
      // holdoff_left_q counts the cycles left, holding_q is its non-zero flag
      if (trigger_issue) begin
        holdoff_left_q <= holdoff_time;
        holding_q <= holdoff_time != '0;
      end else if (holding_q) begin
        holdoff_left_q <= holdoff_left_q - 1'b1;
        holding_q <= holdoff_left_q != HOLDOFF_BITS'(1);
      end
    end
  end

  // port word holds the last issued trigger
  always_ff @(posedge clk) begin
    if (trigger_issue) begin
      trig_word <= trigger_word;
    end
  end

endmodule
