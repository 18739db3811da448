diff --git a/design.json b/design.json
index 7c29005..3eefee6 100644
--- a/design.json
+++ b/design.json
@@ -89,7 +89,7 @@
       "+test=workload",
       "+test=bands +then=mask_decide +cases=tests/cases/",
       "+test=retune_cfg +then=blank_peaks0,blank_peaks2",
-      "+test=rst_adc +then=blank_reset",
+      "+test=rst_adc +then=blank_reset,rst_adc_band",
       "+test=rst_core +then=mask_core_reset",
       "+test=rst_cfg +then=blank_cases +cases=tests/cases/",
       "+test=quiet +then=mask_held +cases=tests/cases/",
diff --git a/rtl/rxfe.sv b/rtl/rxfe.sv
index 4f72171..48fa246 100644
--- a/rtl/rxfe.sv
+++ b/rtl/rxfe.sv
@@ -384,6 +384,7 @@ module rxfe
 
   logic                 quiet;
   logic                 fft_restart;
+  logic                 fft_hold;
   logic                 bin_valid;
   logic [BIN_BITS-1:0]  bin_index;
   logic [FFT_WIDTH-1:0] bin_i;
@@ -393,6 +394,10 @@ module rxfe
   logic                 bin_quiet;
   logic                 bin_discard;
 
+  // While the adc side is in reset no sample arrives, so the FFT and the
+  // detector are held in restart rather than left to form windows of zeros
+  assign fft_hold = fft_restart | ~core_link_rst_n;
+
   rxfe_fft #(
     .FFT_WIDTH (FFT_WIDTH)
   ) u_fft (
@@ -401,7 +406,7 @@ module rxfe
     .gate_enable (fft_enable),
     .scan_en     (scan_en),
     .rst_n       (core_rst_sync_n),
-    .restart     (fft_restart),
+    .restart     (fft_hold),
     .in_valid    (hb_valid),
     .in_i        (hb_i),
     .in_q        (hb_q),
@@ -424,7 +429,7 @@ module rxfe
     .root_clk      (core_clk_int),
     .gate_enable   (fft_enable),
     .scan_en       (scan_en),
-    .restart       (fft_restart),
+    .restart       (fft_hold),
     .in_valid      (bin_valid),
     .in_index      (bin_index),
     .in_i          (bin_i),
diff --git a/tb/rxfe_tb.sv b/tb/rxfe_tb.sv
index 8f06c79..ae45797 100644
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -553,6 +553,7 @@ module rxfe_tb;
       "workload":    run_workload();
       "retune_cfg":  run_retune_cfg();
       "rst_adc":     run_rst_adc();
+      "rst_adc_band": run_rst_adc_band();
       "rst_core":    run_rst_core();
       "rst_cfg":     run_rst_cfg();
       "bands":       run_bands();
diff --git a/tb/rxfe_tb_runs.svh b/tb/rxfe_tb_runs.svh
index ba706dd..d3c9987 100644
--- a/tb/rxfe_tb_runs.svh
+++ b/tb/rxfe_tb_runs.svh
@@ -343,6 +343,150 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // adc reset alone across several windows
+  // --------------------------------------------------------------------------
+
+  // Noise of 40 LSB rms (gain 69 on the four-byte sum of 148 LSB rms) and a
+  // tone of 600 LSB at 9.025 MHz, natural bin 882 inside band 5
+  localparam int          BAND_RESET_NOISE      = 69;
+  localparam int          BAND_RESET_TONE       = 600;
+  localparam logic [31:0] BAND_RESET_TONE_WORD  = 32'h2E35_3F7D;
+  localparam int          BAND_RESET_QUIET      = 14336;
+  localparam real         BAND_RESET_FALL_US    = 291.4;
+  localparam int          BAND_RESET_ADC_CYCLES = 10250;
+
+  // A window is decided at most 8,245 core cycles after its first sample
+  // leaves the capture register, and at least 8,241 (half-band, FFT and
+  // detector without the raw crossing). Its last sample leaves the register
+  // 4,094 core cycles after its first. The last sample captured before the
+  // adc domain enters reset leaves it at most 60 ns after the pin falls, so
+  // a window made only of samples before the reset is decided within
+  // 60 + 41,510 ns of the fall. Two such windows can still report then.
+  localparam real BAND_RESET_LATE_NS  = 60.0 + 41510.0;
+  localparam int  BAND_RESET_LATE_MAX = 2;
+
+  // After release the first sample leaves the capture register on the
+  // second adc edge after the pin rises at the earliest, 20 ns later. The
+  // first window is discarded, so the earliest decision is that of the
+  // second, 2,048 samples later plus 8,241 core cycles.
+  localparam real BAND_RESET_EARLY_NS = 20.0 + 40960.0 + 82410.0;
+
+  // A toggle of DECISION_SEQ is seen by the poller within a STATUS read
+  // and its crossing, well inside this margin
+  localparam real POLL_MARGIN_NS = 1000.0;
+
+  // STATUS.BAND and STATUS.DECISION at every poll while the watch is on
+  bit          band_watch = 1'b0;
+  int          band_watch_misses;
+  logic [31:0] band_watch_seen;
+
+  always @(posedge cfg_clk) begin
+    if (band_watch && last_status !== band_watch_seen) begin
+      band_watch_seen = last_status;
+      if (band_watch_seen[6:4] != 3'd5 || band_watch_seen[14:12] != 3'd5) begin
+        band_watch_misses++;
+        if (band_watch_misses == 1) begin
+          miss($sformatf("rst_adc_band: STATUS 0x%08h, BAND %0d and DECISION %0d, not 5", band_watch_seen,
+                         band_watch_seen[6:4], band_watch_seen[14:12]));
+        end
+      end
+    end
+  end
+
+  task automatic run_rst_adc_band();
+    real start;
+    real tuned;
+    real late_limit;
+    real early_limit;
+    int  released_output;
+    int  first_timeout;
+    int  last_timeout;
+    int  changes_before;
+    int  late_count;
+    real fall;
+    real rise;
+
+    fresh_start(900.0);
+    start = $realtime;
+    reset_all();
+    arm_monitors();
+    reg_write(REG_DETECT, 32'h0000_0000);
+    reg_write(REG_THRESHOLD, 32'h0000_FFFF);
+    stim_noise(0, BAND_RESET_NOISE);
+    start_polling();
+
+    // Quiet slot with noise alone, then the tone
+    start_detection(BAND_RESET_QUIET * period_ns / 1000.0);
+    stim.tone_word[0] = BAND_RESET_TONE_WORD;
+    stim.tone_gain[0] = BAND_RESET_TONE;
+    wait_band(5, (start + BAND_RESET_FALL_US * 1000.0 - $realtime) / 1000.0 - 1.0);
+    @(posedge core_clk);
+    if (band_change_time.size() == 0) abort_run("rst_adc_band: band 5 not tuned before the adc reset");
+    tuned = band_change_time[band_change_time.size() - 1];
+    changes_before = band_change_time.size();
+    while (last_status[6:4] != 3'd5) @(posedge cfg_clk);
+
+    band_watch_seen = last_status;
+    band_watch_misses = 0;
+    band_watch = 1'b1;
+
+    // adc reset alone, falling between clock edges
+    wait_us((start + BAND_RESET_FALL_US * 1000.0 - $realtime) / 1000.0 - 0.02);
+    pulse_adc_reset(BAND_RESET_ADC_CYCLES);
+    fall = adc_time[adc_release_edge - BAND_RESET_ADC_CYCLES] + DRIVE_SKEW;
+    rise = $realtime;
+    released_output = demod_count;
+    note($sformatf("rst_adc_band: adc_rst_n low from %0.1f to %0.1f ns, %0.1f us after the run start",
+                   fall, rise, (fall - start) / 1000.0));
+
+    // Two timeouts after samples flow again, on the grid of the change to band 5
+    first_timeout = next_timeout_output(released_output);
+    last_timeout = first_timeout + timeout_shadow;
+    while (demod_count < last_timeout + 8 && $realtime < rise + 250000.0) @(negedge core_clk);
+    if (demod_count < last_timeout + 8) miss("rst_adc_band: baseband did not reach the second timeout after the adc reset");
+    wait_us(2.0);
+    band_watch = 1'b0;
+    stop_polling();
+    segment_close();
+
+    // Band kept
+    for (int n = changes_before; n < band_change_time.size(); n++) begin
+      miss($sformatf("rst_adc_band: demod_band moved to %0d at %0.0f ns", band_change_to[n], band_change_time[n]));
+    end
+    if (demod_band !== 3'd5) miss("rst_adc_band: demod_band not 5 at the end");
+    if (band_watch_misses > 0) miss($sformatf("rst_adc_band: %0d STATUS reads without band 5", band_watch_misses));
+
+    // Decisions
+    foreach (decision_time[d]) begin
+      if (decision_band[d] != 5) begin
+        miss($sformatf("rst_adc_band: decision %0d at %0.0f ns names band %0d", d, decision_time[d], decision_band[d]));
+      end
+    end
+    late_limit  = fall + BAND_RESET_LATE_NS + POLL_MARGIN_NS;
+    early_limit = rise + BAND_RESET_EARLY_NS;
+    late_count  = decisions_between(fall, late_limit);
+    if (late_count > BAND_RESET_LATE_MAX) begin
+      miss($sformatf("rst_adc_band: %0d decisions within %0.0f ns of the fall, at most %0d", late_count, late_limit - fall, BAND_RESET_LATE_MAX));
+    end
+    foreach (decision_time[d]) begin
+      if (decision_time[d] > late_limit && decision_time[d] < early_limit) begin
+        miss($sformatf("rst_adc_band: DECISION_SEQ toggled at %0.0f ns, %0.1f us after the fall, with no window of samples due",
+                       decision_time[d], (decision_time[d] - fall) / 1000.0));
+      end
+    end
+    if (decisions_between(early_limit, $realtime) == 0) miss("rst_adc_band: no decision after the adc reset");
+    foreach (decision_time[d]) begin
+      if (decision_time[d] > rise) begin
+        note($sformatf("rst_adc_band: first decision after the reset, band %0d, seen %0.2f us after the rise", decision_band[d],
+                       (decision_time[d] - rise) / 1000.0));
+        break;
+      end
+    end
+    note($sformatf("rst_adc_band: band 5 tuned at %0.0f ns, %0d decisions within the late bound, timeouts on outputs %0d and %0d",
+                   tuned, late_count, first_timeout, last_timeout));
+  endtask
+
   // --------------------------------------------------------------------------
   // core reset alone
   // --------------------------------------------------------------------------
