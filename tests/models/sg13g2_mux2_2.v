// ============================================================================
// sg13g2_mux2_2.v : behavioural two-input mux for own simulations
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
