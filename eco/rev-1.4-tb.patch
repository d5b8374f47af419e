--- a/tb/mim_top_tb.sv
+++ b/tb/mim_top_tb.sv
@@ -4109,6 +4109,67 @@
     hist_check_range(4, 12);
   endtask
 
+  // Shift and capture with histogram traffic, then both resets
+  task automatic test_scan();
+    bring_up(40, 6);
+    traffic(100, 1, 0, 0);
+    ctrl_write(HIST_EN);
+    wait_core(600);
+
+    // The chains scramble every register in shift, so the bench checks stay
+    // off from the first shift cycle until both resets have ended.
+    @(posedge core_clk);
+    #0.05;
+    core_checks = 1'b0;
+    apb_checks = 1'b0;
+    scan_en = 1'b1;
+    repeat (1024) begin
+      scan_in = 17'(test_rand());
+      @(posedge core_clk);
+      #0.05;
+    end
+
+    // Capture
+    scan_en = 1'b0;
+    @(posedge core_clk);
+    #0.05;
+
+    scan_en = 1'b1;
+    repeat (64) begin
+      scan_in = 17'(test_rand());
+      @(posedge core_clk);
+      #0.05;
+    end
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // Both resets at their minimum lengths
+    fork
+      core_reset(core_min);
+      begin
+        @(posedge pclk);
+        #0.3;
+        presetn = 1'b0;
+        repeat (apb_min) @(posedge pclk);
+        #0.3;
+        presetn = 1'b1;
+        repeat (2) @(posedge pclk);
+      end
+    join
+    apb_checks = 1'b1;
+
+    // Checked traffic from a cleared histogram
+    repeat (6) @(posedge pclk);
+    check_reset_values();
+    hist_clear();
+    set_delay(30);
+    traffic(100, 1, 0, 0);
+    ctrl_write(HIST_EN);
+    wait_core(1200);
+    ctrl_write(0);
+    hist_check_range(0, 255);
+  endtask
+
   // --------------------------------------------------------------------------
   // Alarm mask
   // --------------------------------------------------------------------------
@@ -4518,6 +4579,7 @@
       "thresh":      test_thresh();
       "mask":        test_mask();
       "hist_ctrl":   test_hist_ctrl();
+      "scan":        test_scan();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -24,7 +24,7 @@
   "+test=reset_both +verilator+rand+reset+2"
   "+test=frames"
   "+test=alarm,thresh,mask"
-  "+test=hist_ctrl"
+  "+test=hist_ctrl,scan"
 )
 
 # Sources
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=reset_both +verilator+rand+reset+2",
       "+test=frames",
       "+test=alarm,thresh,mask",
-      "+test=hist_ctrl"
+      "+test=hist_ctrl,scan"
     ]
   },
   "spec": "doc/plan.rst",
