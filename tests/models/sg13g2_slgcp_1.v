// ============================================================================
// sg13g2_slgcp_1.v : behavioural clock gate for own simulations
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // Transparent while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
