--- a/rtl/mim_burst.v
+++ b/rtl/mim_burst.v
@@ -42,14 +42,22 @@
     errors <= symbol_error;
   end
 
-  wire tracking = acc_en | hist_en;
-
   // --------------------------------------------------------------------------
   // Run ends per lane
   // --------------------------------------------------------------------------
 
-  // Open run carried in from earlier beats, saturating at 255
-  reg [7:0] carry;
+  // Open run carried in from earlier beats, saturating at 255. The
+  // histogram takes a beat in this stage and the counters in the next, so
+  // the run is kept on every beat and used only when the stage before was
+  // tracked. A write that clears ACC_EN and sets HIST_EN leaves one stage
+  // to neither, and the handover term keeps the run through it.
+  reg  [7:0] carry_open;
+  reg        carry_kept;
+  reg        acc_en_last;
+  reg        hist_en_last;
+  wire       slot_tracked = acc_en | hist_en_last | (acc_en_last & hist_en);
+  wire       carry_live   = carry_kept & slot_tracked;
+  wire [7:0] carry        = carry_live ? carry_open : 8'd0;
 
   // Index LANES stands for the first lane of the next beat, so its length
   // is the run left open at the end of this beat.
@@ -120,10 +128,20 @@
   end
 
   always @(posedge clk) begin
-    if (rst | ~tracking) begin
-      carry <= 8'd0;
-    end else if (stage1_valid) begin
-      carry <= open_length;
+    if (rst) begin
+      acc_en_last  <= 1'b0;
+      hist_en_last <= 1'b0;
+      carry_kept   <= 1'b0;
+    end else begin
+      acc_en_last  <= acc_en;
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
 
@@ -217,15 +235,15 @@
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
 
@@ -237,11 +255,12 @@
   // Burst alarm
   // --------------------------------------------------------------------------
 
+  // Judged in the accumulator cycle by the same tracking as the carry
   reg [GROUPS-1:0] over_threshold;
 
   always @(*) begin
     for (group = 0; group < GROUPS; group = group + 1) begin
-      over_threshold[group] = long_valid[group] & (hist_bin[8*group +: 8] > burst_threshold);
+      over_threshold[group] = long_seen[group] & slot_tracked & (hist_bin[8*group +: 8] > burst_threshold);
     end
   end
 
