diff -ruN a/rtl/rxfe_sync_ctrl.sv b/rtl/rxfe_sync_ctrl.sv
--- a/rtl/rxfe_sync_ctrl.sv	2026-12-21 22:39:46.011026336 +0000
+++ b/rtl/rxfe_sync_ctrl.sv	2026-12-21 22:39:46.013479564 +0000
@@ -99,13 +99,17 @@
   logic        mark_next;
   logic [5:0]  phase;
   logic        hit_enabled;
+  logic        blank_done;
+  logic        compare_open;
 
   assign since_tick = (since == 16'hFFFF) ? since : since + 1'b1;
   assign phase      = since_tick[5:0];
 
   // A coarse hit on a disabled band starts no fine search, so the search
-  // times out and retunes to an enabled band
-  assign hit_enabled = corr_hit & band_mask[band];
+  // times out and retunes to an enabled band. After a band change neither a
+  // hit nor a timeout is taken until the blanking ends.
+  assign hit_enabled  = corr_hit & band_mask[band] & blank_done;
+  assign compare_open = blank_done && (waited + 1'b1 >= timeout);
 
   always_comb begin
     state_next     = state;
@@ -139,7 +143,7 @@
               last_next      = (taken == 4'(SPAN));
               searching_next = 1'b1;
               taken_next     = taken + 1'b1;
-            end else if (waited + 1'b1 >= timeout) begin
+            end else if (compare_open) begin
               timed_out   = 1'b1;
               waited_next = '0;
             end else begin
@@ -266,6 +270,28 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Blanking after a band change
+  // --------------------------------------------------------------------------
+
+  // Windows that end up to 75 samples after a band change can hold samples
+  // mixed with the previous word, so 80 ticks are blanked. waited is cleared
+  // by the timeout and first has bits 6 and 4 set at 80. The core reset also
+  // starts a blanking, because it sends band 0's word.
+  logic band_change;
+
+  assign band_change = timed_out && decided && band_mask[chosen] && (chosen != band);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_done <= 1'b0;
+    end else if (band_change) begin
+      blank_done <= 1'b0;
+    end else if (waited[6] && waited[4]) begin
+      blank_done <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // FFT and detector clock gate
   // --------------------------------------------------------------------------
