// Side-band delay line of plain flops
module pipe_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0][WIDTH-1:0] line;

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int s = 1; s < STAGES; s++) begin
      line[s] <= line[s-1];
    end
  end

  assign out_data = line[STAGES-1];

endmodule
