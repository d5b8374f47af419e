--- a/rtl/mim_hist_sram.v
+++ b/rtl/mim_hist_sram.v
@@ -19,16 +19,35 @@
   wire read_enable  = rd_en & ~scan_en;
   wire write_enable = wr_en & ~scan_en;
 
+  // Port clocks, each gated by its own enable. In shift the gates stay
+  // open while both enables are held low, so the array keeps its words.
+  wire read_clk;
+  wire write_clk;
+
+  mim_clock_gate u_read_cg (
+    .clk     (clk),
+    .en      (read_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  mim_clock_gate u_write_cg (
+    .clk     (clk),
+    .en      (write_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   fakeregfile_128x64 u_sram (
     .rdata_out (rd_data),
     .raddr_in  (rd_addr),
     .ren_in    (read_enable),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .wdata_in  (wr_data),
     .waddr_in  (wr_addr),
     .wmask_in  (wr_mask),
     .wen_in    (write_enable),
-    .wclk      (clk)
+    .wclk      (write_clk)
   );
 
 endmodule
