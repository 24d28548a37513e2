// Integrated clock gate for the scan flush. Yosys's read_liberty skips the cell
// because its latch is a statetable, so the flush copies this module under each ICG name.
module ICG_CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
