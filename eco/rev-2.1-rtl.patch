--- a/rtl/mim_burst.v
+++ b/rtl/mim_burst.v
@@ -42,14 +42,20 @@
     errors <= symbol_error;
   end
 
-  wire tracking = acc_en | hist_en;
-
   // --------------------------------------------------------------------------
   // Run ends per lane
   // --------------------------------------------------------------------------
 
-  // Open run carried in from earlier beats, saturating at 255
-  reg [7:0] carry;
+  // Open run carried in from earlier beats, saturating at 255. A beat is
+  // tracked when the histogram takes it here or the counters take it in
+  // the next cycle, so the open run is kept on every beat and used only
+  // once acc_en or the last hist_en shows that its beat was tracked.
+  reg  [7:0] carry_open;
+  reg        carry_kept;
+  reg        hist_en_last;
+  wire       slot_tracked = acc_en | hist_en_last;
+  wire       carry_live   = carry_kept & slot_tracked;
+  wire [7:0] carry        = carry_live ? carry_open : 8'd0;
 
   // Index LANES stands for the first lane of the next beat, so its length
   // is the run left open at the end of this beat.
@@ -120,10 +126,18 @@
   end
 
   always @(posedge clk) begin
-    if (rst | ~tracking) begin
-      carry <= 8'd0;
-    end else if (stage1_valid) begin
-      carry <= open_length;
+    if (rst) begin
+      hist_en_last <= 1'b0;
+      carry_kept   <= 1'b0;
+    end else begin
+      hist_en_last <= hist_en;
+      carry_kept   <= stage1_valid | carry_live;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (stage1_valid) begin
+      carry_open <= open_length;
     end
   end
 
@@ -217,15 +231,15 @@
     end
   end
 
-  reg [GROUPS-1:0] long_valid;
+  reg [GROUPS-1:0] long_seen;
 
   always @(posedge clk) begin
     if (rst) begin
       hist_valid <= {GROUPS{1'b0}};
-      long_valid <= {GROUPS{1'b0}};
+      long_seen  <= {GROUPS{1'b0}};
     end else begin
       hist_valid <= group_long & {GROUPS{stage1_valid & hist_en}};
-      long_valid <= group_long & {GROUPS{stage1_valid & tracking}};
+      long_seen  <= group_long & {GROUPS{stage1_valid}};
     end
   end
 
@@ -237,11 +251,15 @@
   // Burst alarm
   // --------------------------------------------------------------------------
 
+  // A long run is tracked when the histogram took it or the counters take
+  // its beat in this, the accumulator cycle
+  reg [GROUPS-1:0] long_tracked;
   reg [GROUPS-1:0] over_threshold;
 
   always @(*) begin
     for (group = 0; group < GROUPS; group = group + 1) begin
-      over_threshold[group] = long_valid[group] & (hist_bin[8*group +: 8] > burst_threshold);
+      long_tracked[group]   = hist_valid[group] | (long_seen[group] & acc_en);
+      over_threshold[group] = long_tracked[group] & (hist_bin[8*group +: 8] > burst_threshold);
     end
   end
 
