// SRAM macro for the scan flush: no chain passes through it, so read data is held low
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = 64'b0;

endmodule
