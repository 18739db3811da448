// ============================================================================
// rxfe.sv : receive synchronization front end, top level
// ============================================================================

module rxfe
  import rxfe_pkg::*;
#(
  // Bits per component; 10 comes nearest the planned instance count
  parameter int FFT_WIDTH = 10
) (
  // ADC, west
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_data,

  // Functional clocks, west
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,

  // Demodulator, south
  output logic [15:0] demod_i,
  output logic [15:0] demod_q,
  output logic        demod_valid,
  output logic [2:0]  demod_band,
  output logic        demod_sync,
  input  logic        demod_quiet,

  // AXI4-Lite, east
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test, east
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        occ_core_double,
  input  logic        occ_adc_double
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk_int;
  logic adc_clk_int;
  logic cfg_clk_int;
  logic fft_clk;

  rxfe_occ u_occ_core (
    .func_clk     (core_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .double_pulse (occ_core_double),
    .clk_out      (core_clk_int)
  );

  rxfe_occ u_occ_adc (
    .func_clk     (adc_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .double_pulse (occ_adc_double),
    .clk_out      (adc_clk_int)
  );

  rxfe_clock_mux u_cfg_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (cfg_clk_int)
  );

  logic fft_enable;

  rxfe_clock_gate u_fft_gate (
    .clk         (core_clk_int),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic adc_rst_sync_n;
  logic cfg_rst_sync_n;
  logic adc_rst_core_n;
  logic core_rst_adc_n;

  rxfe_reset_sync u_core_rst (
    .clk       (core_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rxfe_reset_sync u_adc_rst (
    .clk       (adc_clk_int),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_sync_n)
  );

  rxfe_reset_sync u_cfg_rst (
    .clk       (cfg_clk_int),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Copies of the far side's reset for the crossings
  rxfe_reset_sync u_adc_rst_core (
    .clk       (core_clk_int),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_core_n)
  );

  rxfe_reset_sync u_core_rst_adc (
    .clk       (adc_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_adc_n)
  );

  logic core_link_rst_n;
  logic adc_link_rst_n;

  assign core_link_rst_n = core_rst_sync_n & adc_rst_core_n;
  assign adc_link_rst_n  = adc_rst_sync_n & core_rst_adc_n;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic                    run;
  logic [DELAY_BITS-1:0]   delay_words;
  logic [2:0]              avg_shift;
  logic [3:0]              noise_log2;
  logic [15:0]             noise_eps;
  logic [15:0]             threshold;
  logic [15:0]             timeout;
  logic [3:0]              hold_peaks;
  logic [15:0]             frame_time;
  logic [BANDS*BIN_BITS-1:0] band_lo;
  logic [BANDS*BIN_BITS-1:0] band_hi;
  logic [BANDS*NCO_BITS-1:0] nco_words;
  logic [BANDS-1:0]          band_mask;

  logic [1:0] sync_state;
  logic [2:0] band;
  logic       noise_valid;
  logic [2:0] decision_band;
  logic       decision_seq;

  rxfe_regs u_regs (
    .clk           (cfg_clk_int),
    .rst_n         (cfg_rst_sync_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .run           (run),
    .delay_words   (delay_words),
    .avg_shift     (avg_shift),
    .noise_log2    (noise_log2),
    .noise_eps     (noise_eps),
    .threshold     (threshold),
    .timeout       (timeout),
    .hold_peaks    (hold_peaks),
    .frame_time    (frame_time),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .nco_words     (nco_words),
    .band_mask     (band_mask),
    .sync_state    (sync_state),
    .band          (band),
    .noise_valid   (noise_valid),
    .decision_band (decision_band),
    .decision_seq  (decision_seq),
    .scan_en       (scan_en)
  );

  // --------------------------------------------------------------------------
  // ADC side: capture, delay buffer, NCO, mixer, CIC
  // --------------------------------------------------------------------------

  logic [ADC_WIDTH-1:0] adc_sample;
  logic [ADC_WIDTH-1:0] delayed_sample;

  rxfe_adc_in u_adc_in (
    .clk      (adc_clk_int),
    .rst_n    (adc_rst_sync_n),
    .adc_data (adc_data),
    .sample   (adc_sample)
  );

  logic [DELAY_BITS-1:0] delay_words_adc;

  rxfe_delay u_delay (
    .clk         (adc_clk_int),
    .rst_n       (adc_rst_sync_n),
    .in_sample   (adc_sample),
    .delay_words (delay_words_adc),
    .out_sample  (delayed_sample)
  );

  logic                nco_load;
  logic [NCO_BITS-1:0] nco_word_adc;
  logic signed [13:0]  nco_cos;
  logic signed [13:0]  nco_sin;

  rxfe_nco u_nco (
    .clk     (adc_clk_int),
    .rst_n   (adc_link_rst_n),
    .load    (nco_load),
    .word    (nco_word_adc),
    .cos_out (nco_cos),
    .sin_out (nco_sin)
  );

  logic [BB_WIDTH-1:0] mixer_i;
  logic [BB_WIDTH-1:0] mixer_q;

  rxfe_mixer u_mixer (
    .clk     (adc_clk_int),
    .rst_n   (adc_rst_sync_n),
    .sample  (delayed_sample),
    .cos_in  (nco_cos),
    .sin_in  (nco_sin),
    .out_i   (mixer_i),
    .out_q   (mixer_q)
  );

  logic                cic_valid;
  logic [BB_WIDTH-1:0] cic_i;
  logic [BB_WIDTH-1:0] cic_q;

  rxfe_cic u_cic (
    .clk       (adc_clk_int),
    .rst_n     (adc_rst_sync_n),
    .in_i      (mixer_i),
    .in_q      (mixer_q),
    .out_valid (cic_valid),
    .out_i     (cic_i),
    .out_q     (cic_q),
    .scan_en   (scan_en)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic                 raw_valid;
  logic [ADC_WIDTH-1:0] raw_sample;
  logic                 raw_full;

  rxfe_async_fifo #(
    .WIDTH      (ADC_WIDTH),
    .DEPTH_LOG2 (3)
  ) u_raw_fifo (
    .wr_clk   (adc_clk_int),
    .wr_rst_n (adc_link_rst_n),
    .wr_valid (1'b1),
    .wr_data  (adc_sample),
    .wr_full  (raw_full),
    .rd_clk   (core_clk_int),
    .rd_rst_n (core_link_rst_n),
    .rd_ready (1'b1),
    .rd_valid (raw_valid),
    .rd_data  (raw_sample),
    .scan_en  (scan_en)
  );

  logic                  bb_valid;
  logic [2*BB_WIDTH-1:0] bb_word;
  logic                  bb_full;

  rxfe_async_fifo #(
    .WIDTH      (2*BB_WIDTH),
    .DEPTH_LOG2 (2)
  ) u_bb_fifo (
    .wr_clk   (adc_clk_int),
    .wr_rst_n (adc_link_rst_n),
    .wr_valid (cic_valid),
    .wr_data  ({cic_i, cic_q}),
    .wr_full  (bb_full),
    .rd_clk   (core_clk_int),
    .rd_rst_n (core_link_rst_n),
    .rd_ready (1'b1),
    .rd_valid (bb_valid),
    .rd_data  (bb_word),
    .scan_en  (scan_en)
  );

  logic                retune;
  logic [NCO_BITS-1:0] retune_word;
  logic                retune_busy;

  assign retune_word = nco_words[band*NCO_BITS +: NCO_BITS];

  rxfe_retune_sync u_retune_sync (
    .src_clk   (core_clk_int),
    .src_rst_n (core_link_rst_n),
    .send      (retune),
    .src_word  (retune_word),
    .src_busy  (retune_busy),
    .dst_clk   (adc_clk_int),
    .dst_rst_n (adc_link_rst_n),
    .dst_load  (nco_load),
    .dst_word  (nco_word_adc),
    .scan_en   (scan_en)
  );

  logic config_busy;

  rxfe_config_sync #(
    .WIDTH (DELAY_BITS)
  ) u_config_sync (
    .src_clk   (core_clk_int),
    .src_rst_n (core_link_rst_n),
    .src_value (delay_words),
    .src_busy  (config_busy),
    .dst_clk   (adc_clk_int),
    .dst_rst_n (adc_link_rst_n),
    .dst_value (delay_words_adc)
  );

  // --------------------------------------------------------------------------
  // Spectrum path: half-band, FFT, band detector
  // --------------------------------------------------------------------------

  logic                 hb_valid;
  logic [FFT_WIDTH-1:0] hb_i;
  logic [FFT_WIDTH-1:0] hb_q;

  rxfe_halfband #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_halfband (
    .clk       (core_clk_int),
    .rst_n     (core_link_rst_n),
    .scan_en   (scan_en),
    .in_valid  (raw_valid),
    .in_sample (raw_sample),
    .out_valid (hb_valid),
    .out_i     (hb_i),
    .out_q     (hb_q)
  );

  logic                 quiet;
  logic                 fft_restart;
  logic                 bin_valid;
  logic [BIN_BITS-1:0]  bin_index;
  logic [FFT_WIDTH-1:0] bin_i;
  logic [FFT_WIDTH-1:0] bin_q;
  logic                 bin_first;
  logic                 bin_last;
  logic                 bin_quiet;
  logic                 bin_discard;

  rxfe_fft #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_fft (
    .clk         (fft_clk),
    .root_clk    (core_clk_int),
    .gate_enable (fft_enable),
    .scan_en     (scan_en),
    .rst_n       (core_rst_sync_n),
    .restart     (fft_restart),
    .in_valid    (hb_valid),
    .in_i        (hb_i),
    .in_q        (hb_q),
    .in_quiet    (quiet),
    .out_valid   (bin_valid),
    .out_index   (bin_index),
    .out_i       (bin_i),
    .out_q       (bin_q),
    .out_first   (bin_first),
    .out_last    (bin_last),
    .out_quiet   (bin_quiet),
    .out_discard (bin_discard)
  );

  rxfe_detector #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_detector (
    .clk           (fft_clk),
    .rst_n         (core_rst_sync_n),
    .root_clk      (core_clk_int),
    .gate_enable   (fft_enable),
    .scan_en       (scan_en),
    .restart       (fft_restart),
    .in_valid      (bin_valid),
    .in_index      (bin_index),
    .in_i          (bin_i),
    .in_q          (bin_q),
    .in_first      (bin_first),
    .in_last       (bin_last),
    .in_quiet      (bin_quiet),
    .in_discard    (bin_discard),
    .quiet_now     (quiet),
    .avg_shift     (avg_shift),
    .noise_log2    (noise_log2),
    .noise_eps     (noise_eps),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .band_mask     (band_mask),
    .noise_valid   (noise_valid),
    .decision_band (decision_band),
    .decision_seq  (decision_seq)
  );

  // --------------------------------------------------------------------------
  // Baseband: FIR stages, correlator, sync control
  // --------------------------------------------------------------------------

  logic                fir1_valid;
  logic [BB_WIDTH-1:0] fir1_i;
  logic [BB_WIDTH-1:0] fir1_q;

  rxfe_fir_decim #(
    .TAPS (24)
  ) u_fir1 (
    .clk       (core_clk_int),
    .rst_n     (core_link_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bb_valid),
    .in_i      (bb_word[2*BB_WIDTH-1:BB_WIDTH]),
    .in_q      (bb_word[BB_WIDTH-1:0]),
    .out_valid (fir1_valid),
    .out_i     (fir1_i),
    .out_q     (fir1_q)
  );

  logic                fir2_valid;
  logic [BB_WIDTH-1:0] fir2_i;
  logic [BB_WIDTH-1:0] fir2_q;

  rxfe_fir_decim #(
    .TAPS (8)
  ) u_fir2 (
    .clk       (core_clk_int),
    .rst_n     (core_link_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fir1_valid),
    .in_i      (fir1_i),
    .in_q      (fir1_q),
    .out_valid (fir2_valid),
    .out_i     (fir2_i),
    .out_q     (fir2_q)
  );

  logic       corr_tick;
  logic       corr_hit;
  logic       corr_done;
  logic       corr_peak;
  logic [4:0] corr_peak_age;
  logic       window_first;
  logic       window_take;
  logic       window_last;
  logic       sync_mark;

  rxfe_correlator u_correlator (
    .clk          (core_clk_int),
    .rst_n        (core_rst_sync_n),
    .in_valid     (fir2_valid),
    .in_i         (fir2_i),
    .in_q         (fir2_q),
    .threshold    (threshold),
    .window_first (window_first),
    .window_take  (window_take),
    .window_last  (window_last),
    .sync_mark    (sync_mark),
    .tick         (corr_tick),
    .hit          (corr_hit),
    .done         (corr_done),
    .peak         (corr_peak),
    .peak_age     (corr_peak_age),
    .demod_i      (demod_i),
    .demod_q      (demod_q),
    .demod_valid  (demod_valid),
    .demod_sync   (demod_sync),
    .scan_en      (scan_en)
  );

  rxfe_sync_ctrl u_sync_ctrl (
    .clk           (core_clk_int),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .timeout       (timeout),
    .hold_peaks    (hold_peaks),
    .frame_time    (frame_time),
    .band_mask     (band_mask),
    .demod_quiet   (demod_quiet),
    .quiet         (quiet),
    .decision_band (decision_band),
    .decision_seq  (decision_seq),
    .noise_valid   (noise_valid),
    .corr_tick     (corr_tick),
    .corr_hit      (corr_hit),
    .corr_done     (corr_done),
    .corr_peak     (corr_peak),
    .corr_peak_age (corr_peak_age),
    .window_first  (window_first),
    .window_take   (window_take),
    .window_last   (window_last),
    .sync_mark     (sync_mark),
    .retune        (retune),
    .band          (band),
    .state         (sync_state),
    .fft_enable    (fft_enable),
    .fft_restart   (fft_restart)
  );

  assign demod_band = band;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
