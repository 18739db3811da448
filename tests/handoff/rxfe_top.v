// ============================================================================
// rxfe_top.v : integration top holding one block instance
// ============================================================================

module rxfe_top (
  input         core_clk,
  input         adc_clk,
  input         cfg_clk,
  input         scan_clk,
  input         core_rst_n,
  input         adc_rst_n,
  input         cfg_rst_n,

  input  [11:0] adc_data,

  input         demod_quiet,
  output        demod_valid,
  output        demod_sync,
  output [2:0]  demod_band,
  output [15:0] demod_i,
  output [15:0] demod_q,

  input  [11:0] s_axi_awaddr,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  input         s_axi_wvalid,
  output        s_axi_wready,
  output [1:0]  s_axi_bresp,
  output        s_axi_bvalid,
  input         s_axi_bready,
  input  [11:0] s_axi_araddr,
  input         s_axi_arvalid,
  output        s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        s_axi_rvalid,
  input         s_axi_rready,

  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         occ_core_double,
  input         occ_adc_double
);

  rxfe u_rxfe (
    .core_clk        (core_clk),
    .adc_clk         (adc_clk),
    .cfg_clk         (cfg_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc_rst_n),
    .cfg_rst_n       (cfg_rst_n),

    .adc_data        (adc_data),

    .demod_quiet     (demod_quiet),
    .demod_valid     (demod_valid),
    .demod_sync      (demod_sync),
    .demod_band      (demod_band),
    .demod_i         (demod_i),
    .demod_q         (demod_q),

    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),

    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .occ_core_double (occ_core_double),
    .occ_adc_double  (occ_adc_double)
  );

endmodule
