// ============================================================================
// rxfe_occ.sv : at-speed capture clock controller
// ============================================================================

module rxfe_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic double_pulse,
  output logic clk_out
);

  // --------------------------------------------------------------------------
  // Pulse counter
  // --------------------------------------------------------------------------

  // Cleared while test_mode is low. test_mode is static during a test, so
  // this clear needs no synchronizer.
  logic scan_en_sync;

  rxfe_sync_cell u_scan_en_sync (
    .clk   (func_clk),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // Pulses left in capture
  logic [1:0] pulses_left;

  always_ff @(posedge func_clk or negedge test_mode) begin
    if (!test_mode) begin
      pulses_left <= 2'd0;
    end else if (scan_en_sync) begin
      pulses_left <= double_pulse ? 2'd2 : 2'd1;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate and muxes
  // --------------------------------------------------------------------------

  logic pulse_enable;
  logic capture_clk;
  logic test_clk;

  assign pulse_enable = !scan_en_sync && (pulses_left != 2'd0);

  rxfe_clock_gate u_gate (
    .clk         (func_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gclk        (capture_clk)
  );

  // Both inputs are low whenever scan_en changes under the capture protocol,
  // so this plain mux never cuts a pulse
  rxfe_clock_mux u_scan_mux (
    .clk0    (capture_clk),
    .clk1    (scan_clk),
    .sel     (scan_en),
    .clk_out (test_clk)
  );

  rxfe_clock_mux u_mode_mux (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .sel     (test_mode),
    .clk_out (clk_out)
  );

endmodule
