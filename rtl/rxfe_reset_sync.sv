// ============================================================================
// rxfe_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module rxfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // No asynchronous clear here. Assertion and release both wait for a clock
  // edge, so the reset never reaches the domain between edges and static
  // timing covers every path it starts.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Test bypass after the synchronizer, so a shifted pattern never resets
  // the domain. A kit cell, so that the bypass is one known mux in the
  // netlist and not a gate structure of synthesis' choosing.
  sg13g2_mux2_2 u_bypass (
    .A0 (sync),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
