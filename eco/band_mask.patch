diff -ruN a/rtl/rxfe.sv b/rtl/rxfe.sv
--- a/rtl/rxfe.sv	2026-12-21 08:07:05.101667043 +0000
+++ b/rtl/rxfe.sv	2026-12-21 08:07:05.130414100 +0000
@@ -167,6 +167,7 @@
   logic [BANDS*BIN_BITS-1:0] band_lo;
   logic [BANDS*BIN_BITS-1:0] band_hi;
   logic [BANDS*NCO_BITS-1:0] nco_words;
+  logic [BANDS-1:0]          band_mask;
 
   logic [1:0] sync_state;
   logic [2:0] band;
@@ -206,6 +207,7 @@
     .band_lo       (band_lo),
     .band_hi       (band_hi),
     .nco_words     (nco_words),
+    .band_mask     (band_mask),
     .sync_state    (sync_state),
     .band          (band),
     .noise_valid   (noise_valid),
@@ -437,6 +439,7 @@
     .noise_eps     (noise_eps),
     .band_lo       (band_lo),
     .band_hi       (band_hi),
+    .band_mask     (band_mask),
     .noise_valid   (noise_valid),
     .decision_band (decision_band),
     .decision_seq  (decision_seq)
@@ -522,6 +525,7 @@
     .timeout       (timeout),
     .hold_peaks    (hold_peaks),
     .frame_time    (frame_time),
+    .band_mask     (band_mask),
     .demod_quiet   (demod_quiet),
     .quiet         (quiet),
     .decision_band (decision_band),
diff -ruN a/rtl/rxfe_detector.sv b/rtl/rxfe_detector.sv
--- a/rtl/rxfe_detector.sv	2026-12-21 08:07:05.109263273 +0000
+++ b/rtl/rxfe_detector.sv	2026-12-21 08:07:05.206616120 +0000
@@ -27,6 +27,7 @@
   input  logic [15:0]                 noise_eps,
   input  logic [BANDS*BIN_BITS-1:0]   band_lo,
   input  logic [BANDS*BIN_BITS-1:0]   band_hi,
+  input  logic [BANDS-1:0]            band_mask,
   output logic                        noise_valid,
   output logic [2:0]                  decision_band,
   output logic                        decision_seq
@@ -591,6 +592,7 @@
     .bin_value     (z),
     .band_lo       (band_lo),
     .band_hi       (band_hi),
+    .band_mask     (band_mask),
     .report        (noise_valid),
     .decision_band (decision_band),
     .decision_seq  (decision_seq)
diff -ruN a/rtl/rxfe_detector_bands.sv b/rtl/rxfe_detector_bands.sv
--- a/rtl/rxfe_detector_bands.sv	2026-12-21 08:07:05.109317865 +0000
+++ b/rtl/rxfe_detector_bands.sv	2026-12-21 08:07:05.210409293 +0000
@@ -20,6 +20,7 @@
   input  logic [VALUE_BITS-1:0]     bin_value,
   input  logic [BANDS*BIN_BITS-1:0] band_lo,
   input  logic [BANDS*BIN_BITS-1:0] band_hi,
+  input  logic [BANDS-1:0]          band_mask,
   input  logic                      report,
   output logic [2:0]                decision_band,
   output logic                      decision_seq
@@ -134,26 +135,44 @@
   // Steps start one cycle after the last bin's first add, so each reads the
   // pair that left the adders in the cycle before, just after its final add
   // and before the next window's first bin reaches it. Pairs come in any
-  // order, so a tie is settled by the key {sum, 7 - band}, in which the
-  // lower band is larger.
+  // order, so a tie is settled by the key {enabled, sum, 7 - band}, in which
+  // an enabled band is larger than any disabled one and the lower band is
+  // larger.
   logic [3:0]            max_step;
+  logic                  max_start;
   logic                  max_active;
   logic [1:0]            max_pair;
+  logic [BANDS-1:0]      mask_taken;
+  logic                  low_enabled;
+  logic                  high_enabled;
   logic [SUM_BITS-1:0]   max_low;
   logic [SUM_BITS-1:0]   max_high;
-  logic [SUM_BITS+2:0]   low_key;
-  logic [SUM_BITS+2:0]   high_key;
-  logic [SUM_BITS+2:0]   best_key;
-  logic [SUM_BITS+2:0]   middle_key;
-  logic [SUM_BITS+2:0]   next_key;
+  logic [SUM_BITS+3:0]   low_key;
+  logic [SUM_BITS+3:0]   high_key;
+  logic [SUM_BITS+3:0]   best_key;
+  logic [SUM_BITS+3:0]   middle_key;
+  logic [SUM_BITS+3:0]   next_key;
+
+  assign max_start = add_step[0] & held_last;
+
+  // The band mask of a window is taken on the edge that starts its steps
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask_taken <= '1;
+    end else if (max_start) begin
+      mask_taken <= band_mask;
+    end
+  end
 
   // Sums reach the comparators only during the steps, for the same reason
-  assign max_active = max_step != '0;
-  assign max_pair   = head - 2'd1;
-  assign max_low    = max_active ? sum[{max_pair, 1'b0}] : '0;
-  assign max_high   = max_active ? sum[{max_pair, 1'b1}] : '0;
-  assign low_key    = {max_low, ~{max_pair, 1'b0}};
-  assign high_key   = {max_high, ~{max_pair, 1'b1}};
+  assign max_active   = max_step != '0;
+  assign max_pair     = head - 2'd1;
+  assign low_enabled  = max_active & mask_taken[{max_pair, 1'b0}];
+  assign high_enabled = max_active & mask_taken[{max_pair, 1'b1}];
+  assign max_low      = max_active ? sum[{max_pair, 1'b0}] : '0;
+  assign max_high     = max_active ? sum[{max_pair, 1'b1}] : '0;
+  assign low_key      = {low_enabled, max_low, ~{max_pair, 1'b0}};
+  assign high_key     = {high_enabled, max_high, ~{max_pair, 1'b1}};
 
   always_comb begin
     middle_key = low_key;
@@ -187,6 +206,7 @@
   // Steps and decision
   // --------------------------------------------------------------------------
 
+  // A window in which no band is enabled makes no decision
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       add_step      <= '0;
@@ -196,9 +216,9 @@
       decision_seq  <= 1'b0;
     end else begin
       add_step <= {add_step[1:0], bin_valid};
-      max_step <= {max_step[2:0], add_step[0] & held_last};
+      max_step <= {max_step[2:0], max_start};
       head     <= head + 2'd1;
-      if (max_step[3] & report) begin
+      if (max_step[3] & report & next_key[SUM_BITS+3]) begin
         decision_band <= ~next_key[2:0];
         decision_seq  <= ~decision_seq;
       end
diff -ruN a/rtl/rxfe_pkg.sv b/rtl/rxfe_pkg.sv
--- a/rtl/rxfe_pkg.sv	2026-12-21 08:07:05.116807696 +0000
+++ b/rtl/rxfe_pkg.sv	2026-12-21 08:07:05.251737314 +0000
@@ -23,6 +23,7 @@
   localparam logic [11:0] REG_TIMEOUT    = 12'h01C;
   localparam logic [11:0] REG_HOLD       = 12'h020;
   localparam logic [11:0] REG_FRAME      = 12'h024;
+  localparam logic [11:0] REG_BAND_MASK  = 12'h028;
   localparam logic [11:0] REG_BAND_RANGE = 12'h040;
   localparam logic [11:0] REG_NCO_WORD   = 12'h060;
 
diff -ruN a/rtl/rxfe_regs.sv b/rtl/rxfe_regs.sv
--- a/rtl/rxfe_regs.sv	2026-12-21 08:07:05.116890842 +0000
+++ b/rtl/rxfe_regs.sv	2026-12-21 08:07:05.252866683 +0000
@@ -39,6 +39,7 @@
   output logic [BANDS*BIN_BITS-1:0] band_lo,
   output logic [BANDS*BIN_BITS-1:0] band_hi,
   output logic [BANDS*NCO_BITS-1:0] nco_words,
+  output logic [BANDS-1:0]          band_mask,
 
   input  logic [1:0]                sync_state,
   input  logic [2:0]                band,
@@ -88,6 +89,7 @@
   localparam logic [9:0] INDEX_TIMEOUT   = REG_TIMEOUT[11:2];
   localparam logic [9:0] INDEX_HOLD      = REG_HOLD[11:2];
   localparam logic [9:0] INDEX_FRAME     = REG_FRAME[11:2];
+  localparam logic [9:0] INDEX_BAND_MASK = REG_BAND_MASK[11:2];
   localparam logic [6:0] GROUP_BAND      = REG_BAND_RANGE[11:5];
   localparam logic [6:0] GROUP_NCO       = REG_NCO_WORD[11:5];
 
@@ -157,6 +159,8 @@
   logic [BANDS-1:0] write_band;
   logic [BANDS-1:0] write_nco;
   logic             write_ok;
+  logic             write_bank;
+  logic             write_mask;
   logic             write_control;
 
   always_comb begin
@@ -185,12 +189,14 @@
       INDEX_THRESHOLD,
       INDEX_TIMEOUT,
       INDEX_HOLD,
-      INDEX_FRAME: write_ok = 1'b1;
-      default:     write_ok = write_table;
+      INDEX_FRAME: write_bank = 1'b1;
+      default:     write_bank = 1'b0;
     endcase
   end
 
-  assign write_control = commit & write_ok & ~write_table;
+  assign write_mask    = commit & (write_index == INDEX_BAND_MASK);
+  assign write_ok      = write_bank | write_table | (write_index == INDEX_BAND_MASK);
+  assign write_control = commit & write_bank;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -268,6 +274,20 @@
   end
 
   // --------------------------------------------------------------------------
+  // Band mask
+  // --------------------------------------------------------------------------
+
+  // On the free-running clock with a load enable, so that the control bank
+  // and its gate stay as they are
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      band_mask <= '1;
+    end else if (write_mask) begin
+      band_mask <= (band_mask & ~byte_mask[7:0]) | write_merge[7:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Band tables
   // --------------------------------------------------------------------------
 
@@ -391,6 +411,9 @@
       INDEX_FRAME: begin
         read_word[15:0] = frame_time;
       end
+      INDEX_BAND_MASK: begin
+        read_word[7:0] = band_mask;
+      end
       default: begin
         if (read_index[9:3] == GROUP_BAND) begin
           read_word[9:0]   = band_lo[read_entry*BIN_BITS +: BIN_BITS];
diff -ruN a/rtl/rxfe_sync_ctrl.sv b/rtl/rxfe_sync_ctrl.sv
--- a/rtl/rxfe_sync_ctrl.sv	2026-12-21 08:07:05.117075999 +0000
+++ b/rtl/rxfe_sync_ctrl.sv	2026-12-21 08:07:05.254920896 +0000
@@ -13,6 +13,7 @@
   input  logic [15:0] timeout,
   input  logic [3:0]  hold_peaks,
   input  logic [15:0] frame_time,
+  input  logic [BANDS-1:0] band_mask,
   input  logic        demod_quiet,
   output logic        quiet,
   input  logic [2:0]  decision_band,
@@ -97,10 +98,15 @@
   logic        last_next;
   logic        mark_next;
   logic [5:0]  phase;
+  logic        hit_enabled;
 
   assign since_tick = (since == 16'hFFFF) ? since : since + 1'b1;
   assign phase      = since_tick[5:0];
 
+  // A coarse hit on a disabled band starts no fine search, so the search
+  // times out and retunes to an enabled band
+  assign hit_enabled = corr_hit & band_mask[band];
+
   always_comb begin
     state_next     = state;
     searching_next = searching;
@@ -127,7 +133,7 @@
       if (corr_tick) begin
         case (state)
           STATE_SEARCH : begin
-            if (searching || corr_hit) begin
+            if (searching || hit_enabled) begin
               first_next     = !searching;
               take_next      = 1'b1;
               last_next      = (taken == 4'(SPAN));
@@ -247,13 +253,14 @@
 
   // The band and the retune pulse change on the same edge, so the word that
   // the retune crossing samples on the next edge is already the new band's.
+  // A held decision whose band has since been disabled is not tuned to.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       band   <= '0;
       retune <= 1'b0;
     end else begin
       retune <= timed_out;
-      if (timed_out && decided) begin
+      if (timed_out && decided && band_mask[chosen]) begin
         band <= chosen;
       end
     end
