--- a/rtl/mim_regs.v
+++ b/rtl/mim_regs.v
@@ -23,6 +23,7 @@
   output wire                 hist_en,
   output wire                 err_alarm_en,
   output wire                 burst_alarm_en,
+  output wire                 alarm_mask,
   output reg  [7:0]           delay,
   output reg  [31:0]          interval_len,
   output reg  [28:0]          cycle_limit,
@@ -68,7 +69,7 @@
   localparam [11:0] ADDR_HIST_CLEAR     = 12'h030;
   localparam [11:0] ADDR_INTERVAL_COUNT = 12'h034;
 
-  localparam [31:0] ID_VALUE            = 32'h4D49_4D11;
+  localparam [31:0] ID_VALUE            = 32'h4D49_4D13;
   localparam        SNAP_WORDS          = 42;
 
   // --------------------------------------------------------------------------
@@ -101,7 +102,7 @@
   // Decode
   // --------------------------------------------------------------------------
 
-  reg  [4:0] ctrl;
+  reg  [5:0] ctrl;
   reg [31:0] thresh_held;
 
   wire [5:0] snap_index   = reg_addr[7:2];
@@ -125,7 +126,7 @@
 
   wire [31:0] mask = {{8{reg_strb[3]}}, {8{reg_strb[2]}}, {8{reg_strb[1]}}, {8{reg_strb[0]}}};
 
-  wire [4:0]  ctrl_merged      = (ctrl & ~mask[4:0]) | (reg_wdata[4:0] & mask[4:0]);
+  wire [5:0]  ctrl_merged      = (ctrl & ~mask[5:0]) | (reg_wdata[5:0] & mask[5:0]);
   wire [7:0]  delay_merged     = (delay & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);
   wire [31:0] interval_merged  = (interval_len & ~mask) | (reg_wdata & mask);
   wire [28:0] limit_merged     = (cycle_limit & ~mask[28:0]) | (reg_wdata[28:0] & mask[28:0]);
@@ -158,7 +159,7 @@
     end else begin
       case (reg_addr)
         ADDR_ID:             read_value = ID_VALUE;
-        ADDR_CTRL:           read_value = {27'd0, ctrl};
+        ADDR_CTRL:           read_value = {26'd0, ctrl};
         ADDR_DELAY:          read_value = {24'd0, delay};
         ADDR_INTERVAL:       read_value = interval_len;
         ADDR_CYCLE_LIMIT:    read_value = {3'd0, cycle_limit};
@@ -217,7 +218,7 @@
 
   always @(posedge clk) begin
     if (rst) begin
-      ctrl            <= 5'd0;
+      ctrl            <= 6'd0;
       delay           <= 8'd128;
       interval_len    <= 32'h0010_0000;
       cycle_limit     <= 29'h1000_0000;
@@ -255,4 +256,13 @@
   assign err_alarm_en   = ctrl[3];
   assign burst_alarm_en = ctrl[4];
 
+  // The mask leaves as its next state, so that mon_alarm, registered from
+  // it, is low in every cycle in which CTRL.ALARM_MASK reads 1. The reset
+  // is left out: the interval unit clears the ALARM bits a cycle after this
+  // block sees the reset, and a mask released earlier would let a masked
+  // alarm pulse on the way into reset.
+  wire ctrl_write = do_write & (reg_addr == ADDR_CTRL);
+
+  assign alarm_mask = ctrl_write ? ctrl_merged[5] : ctrl[5];
+
 endmodule
--- a/rtl/mim_interval.v
+++ b/rtl/mim_interval.v
@@ -24,6 +24,7 @@
   input  wire                   burst_alarm_en,
   input  wire                   long_burst_over,
   input  wire [1:0]             alarm_clear,
+  input  wire                   alarm_mask,
   input  wire                   scan_en,
 
   output wire                   restart,
@@ -219,7 +220,7 @@
     end else begin
       error_check  <= interval_end & err_alarm_en;
       alarm_status <= alarm_next;
-      mon_alarm    <= |alarm_next;
+      mon_alarm    <= (|alarm_next) & ~alarm_mask;
     end
   end
 
--- a/rtl/mim_top.v
+++ b/rtl/mim_top.v
@@ -80,6 +80,7 @@
   wire                 overrun_clear;
   wire                 err_alarm_en;
   wire                 burst_alarm_en;
+  wire                 alarm_mask;
   wire [47:0]          err_threshold;
   wire [7:0]           burst_threshold;
   wire [1:0]           alarm_clear;
@@ -185,6 +186,7 @@
     .hist_en         (hist_en),
     .err_alarm_en    (err_alarm_en),
     .burst_alarm_en  (burst_alarm_en),
+    .alarm_mask      (alarm_mask),
     .delay           (delay),
     .interval_len    (interval_len),
     .cycle_limit     (cycle_limit),
@@ -468,6 +470,7 @@
     .burst_alarm_en    (burst_alarm_en),
     .long_burst_over   (|long_burst_over),
     .alarm_clear       (alarm_clear),
+    .alarm_mask        (alarm_mask),
     .scan_en           (scan_en),
     .restart           (restart),
     .acc_update        (acc_update),
