// ============================================================================
// band_mask_invariants.sv : ECO netlist invariants with BAND_MASK at 0xFF
// ============================================================================

module band_mask_invariants (
  input        core_clk,
  input        adc_clk,
  input        cfg_clk,
  input        scan_clk,
  input        core_rst_n,
  input        adc_rst_n,
  input        cfg_rst_n,
  input        test_mode,
  input  [7:0] scan_in,
  input        occ_core_double,
  input        occ_adc_double,
  input [11:0] adc_data,
  input [11:0] s_axi_awaddr,
  input        s_axi_awvalid,
  input [31:0] s_axi_wdata,
  input  [3:0] s_axi_wstrb,
  input        s_axi_wvalid,
  input        s_axi_bready,
  input [11:0] s_axi_araddr,
  input        s_axi_arvalid,
  input        s_axi_rready,
  input        demod_quiet
);

  wire        write_select;
  wire        read_select;
  wire  [7:0] band_mask;
  wire  [7:0] mask_taken;
  wire  [3:0] max_step;
  wire        best_enable;
  wire [35:0] best_clock;
  wire        decision_fire;

  rxfe u_rxfe (
    .core_clk           (core_clk),
    .adc_clk            (adc_clk),
    .cfg_clk            (cfg_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .adc_rst_n          (adc_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .occ_core_double    (occ_core_double),
    .occ_adc_double     (occ_adc_double),
    .adc_data           (adc_data),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_rready       (s_axi_rready),
    .demod_quiet        (demod_quiet),
    .probe_write_select (write_select),
    .probe_read_select  (read_select),
    .probe_band_mask    (band_mask),
    .probe_mask_taken   (mask_taken),
    .probe_max_step     (max_step),
    .probe_best_enable  (best_enable),
    .probe_best_clock   (best_clock),
    .probe_decision_fire(decision_fire)
  );

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  // The reset synchronizers have no asynchronous clear, so the resets are
  // held low until core_clk and cfg_clk have each risen four times, as the
  // equivalence checker's reset does. The checks start after that.
  reg       core_last;
  reg       cfg_last;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] cfg_edges  = 3'd0;
  wire      started    = core_edges[2] && cfg_edges[2];

  always @($global_clock) begin
    core_last <= core_clk;
    cfg_last  <= cfg_clk;
    if (!started && core_clk && !core_last)
      core_edges <= core_edges + 3'd1;
    if (!started && cfg_clk && !cfg_last)
      cfg_edges <= cfg_edges + 3'd1;
  end

  always @*
    if (!started)
      assume (!core_rst_n && !adc_rst_n && !cfg_rst_n && !test_mode);

  // No address phase names word 0x028 while its valid is high
  always @* begin
    assume (!(s_axi_awvalid && s_axi_awaddr[11:2] == 10'h00a));
    assume (!(s_axi_arvalid && s_axi_araddr[11:2] == 10'h00a));
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @*
    if (started) begin
      assert (!write_select && !read_select);
      assert (band_mask == 8'hff);
      assert (mask_taken == 8'hff);
      assert (max_step[3:1] == 3'd0 || best_enable);
      assert (max_step[3] || !decision_fire);
    end

  // The best key takes a value only after a step with max_step[2:0] set
  reg  [2:0] last_steps;
  reg [35:0] last_clock;

  always @($global_clock) begin
    last_steps <= max_step[2:0];
    last_clock <= best_clock;
  end

  always @*
    if (started)
      assert ((best_clock & ~last_clock) == 36'd0 || last_steps != 3'd0);

endmodule
