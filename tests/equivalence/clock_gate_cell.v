// ============================================================================
// clock_gate_cell.v : sg13g2_slgcp_1 as its Liberty statetable gives it
// ============================================================================

// The Liberty view describes the gate by a statetable, which the formal
// front end does not read: the latch follows GATE or SCE while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
