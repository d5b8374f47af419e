--- a/rtl/mim_apb_slave.v
+++ b/rtl/mim_apb_slave.v
@@ -57,14 +57,16 @@
 
   // The synchronized flag falls two to three pclk cycles after core_rst_n
   // rises. Two more cycles keep transfers failing for at least 4 pclk cycles
-  // after the rise, as the reset rules require, and at most 5.
+  // after the rise, as the reset rules require, and at most 5, while three
+  // core cycles fit in one pclk period.
   reg  [1:0] core_reset_hold;
   wire       core_blocked = core_reset_seen | (core_reset_hold != 2'd0);
 
+  // The APB reset leaves the count alone. Cleared by it, the window closed
+  // after the flag alone when both resets ended within about a pclk period,
+  // and a held read completed OKAY. The core reset at power-up loads it.
   always @(posedge pclk) begin
-    if (rst) begin
-      core_reset_hold <= 2'd0;
-    end else if (core_reset_seen) begin
+    if (core_reset_seen) begin
       core_reset_hold <= 2'd2;
     end else if (core_reset_hold != 2'd0) begin
       core_reset_hold <= core_reset_hold - 2'd1;
