// 256x64 single-port SRAM for unit benches: read data after the clock edge,
// old word on a write cycle, writes replace the word, junk while not enabled
module sram_model (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce) begin
      if (we) begin
        memory[addr] <= wdata;
      end
      rdata <= memory[addr];
    end else begin
      rdata <= {$urandom, $urandom};
    end
  end

endmodule
