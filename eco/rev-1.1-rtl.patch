--- a/rtl/mim_regs.v
+++ b/rtl/mim_regs.v
@@ -68,7 +68,7 @@
   localparam [11:0] ADDR_HIST_CLEAR     = 12'h030;
   localparam [11:0] ADDR_INTERVAL_COUNT = 12'h034;
 
-  localparam [31:0] ID_VALUE            = 32'h4D49_4D10;
+  localparam [31:0] ID_VALUE            = 32'h4D49_4D11;
   localparam        SNAP_WORDS          = 42;
 
   // --------------------------------------------------------------------------
@@ -102,6 +102,7 @@
   // --------------------------------------------------------------------------
 
   reg  [4:0] ctrl;
+  reg [31:0] thresh_held;
 
   wire [5:0] snap_index   = reg_addr[7:2];
   wire       is_snap      = (reg_addr[11:8] == 4'h1) & (reg_addr[1:0] == 2'b00)
@@ -128,7 +129,7 @@
   wire [7:0]  delay_merged     = (delay & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);
   wire [31:0] interval_merged  = (interval_len & ~mask) | (reg_wdata & mask);
   wire [28:0] limit_merged     = (cycle_limit & ~mask[28:0]) | (reg_wdata[28:0] & mask[28:0]);
-  wire [31:0] thresh_lo_merged = (err_threshold[31:0] & ~mask) | (reg_wdata & mask);
+  wire [31:0] held_merged      = (thresh_held & ~mask) | (reg_wdata & mask);
   wire [15:0] thresh_hi_merged = (err_threshold[47:32] & ~mask[15:0]) | (reg_wdata[15:0] & mask[15:0]);
   wire [7:0]  burst_merged     = (burst_threshold & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);
 
@@ -221,6 +222,7 @@
       interval_len    <= 32'h0010_0000;
       cycle_limit     <= 29'h1000_0000;
       err_threshold   <= 48'hFFFF_FFFF_FFFF;
+      thresh_held     <= 32'hFFFF_FFFF;
       burst_threshold <= 8'hFF;
       snap_release    <= 1'b0;
       overrun_clear   <= 1'b0;
@@ -238,8 +240,8 @@
           ADDR_DELAY:         delay                 <= delay_clamped;
           ADDR_INTERVAL:      interval_len          <= interval_merged;
           ADDR_CYCLE_LIMIT:   cycle_limit           <= limit_clamped;
-          ADDR_ERR_THRESH_LO: err_threshold[31:0]   <= thresh_lo_merged;
-          ADDR_ERR_THRESH_HI: err_threshold[47:32]  <= thresh_hi_merged;
+          ADDR_ERR_THRESH_LO: thresh_held           <= held_merged;
+          ADDR_ERR_THRESH_HI: err_threshold         <= {thresh_hi_merged, thresh_held};
           ADDR_BURST_THRESH:  burst_threshold       <= burst_merged;
           default:            ;
         endcase
