// Trigger port registers and trigger count
module trigger_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        trigger_fire,
  input  logic [31:0] trigger_word,
  output logic        trig_valid,
  output logic [31:0] trig_word,
  output logic [15:0] trig_count
);

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_valid <= 1'b0;
      trig_count <= '0;
    end else begin
      trig_valid <= trigger_fire;
      if (trigger_fire && trig_count != '1) begin
        trig_count <= trig_count + 1'b1;
      end
    end
  end

  // port word holds the last trigger
  always_ff @(posedge clk) begin
    if (trigger_fire) begin
      trig_word <= trigger_word;
    end
  end

endmodule
