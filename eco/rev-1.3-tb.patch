--- a/tb/mim_top_tb.sv
+++ b/tb/mim_top_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] A_HIST_X         = 12'h800;
   localparam logic [11:0] A_HIST_Y         = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4D11;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4D13;
 
   localparam logic [4:0] ACC_EN         = 5'b00001;
   localparam logic [4:0] FRAME_MODE     = 5'b00010;
@@ -574,6 +574,7 @@
   logic [7:0]  m_burst_thresh;
   bit          m_alarm_err;
   bit          m_alarm_burst;
+  bit          m_mask;
 
   // --------------------------------------------------------------------------
   // Reference model: beats at the accumulators
@@ -901,6 +902,14 @@
   int          alarm_err_from;
   bit          alarm_clear_pending;
 
+  // alarm_value is the OR of the ALARM bits. mon_alarm is expected to be
+  // that while the mask of the cycle is 0, and 0 while it is 1, except in
+  // the cycles of a CTRL write that changes the mask.
+  bit          mask_at     [HIST];
+  bit          mask_open   [HIST];
+  bit          mask_open_now;
+  int          alarm_rise  [2];
+
   // The error alarm is exact: mon_alarm rises two cycles after the
   // accumulator cycle of the end. The burst alarm has a window of a few
   // cycles, because the burst unit sees the run before the accumulators do.
@@ -909,9 +918,13 @@
       if (!m_alarm_err) begin
         m_alarm_err = 1'b1;
         alarm_err_from = a + 2;
+        alarm_rise[0] = a + 2;
       end
       return;
     end
+    if (!m_alarm_burst) begin
+      alarm_rise[1] = a;
+    end
     m_alarm_burst = 1'b1;
     for (int i = a - 4; i <= a; i++) begin
       if (i >= 0) begin
@@ -972,6 +985,8 @@
 
     alarm_value[a] = (m_alarm_err && a >= alarm_err_from) || m_alarm_burst;
     alarm_care[a] = (a >= alarm_free_from) && !alarm_clear_pending;
+    mask_at[a] = m_mask;
+    mask_open[a] = mask_open_now;
   endfunction
 
   // Core reset as the model sees it
@@ -985,6 +1000,7 @@
     m_burst_thresh = 8'hFF;
     m_alarm_err = 1'b0;
     m_alarm_burst = 1'b0;
+    m_mask = 1'b0;
     iv_state = IV_IDLE;
     iv_limit = m_cycle_limit;
     run_length[0] = 0;
@@ -1057,12 +1073,16 @@
       end
     end
 
+    // While the mask is set mon_alarm must be low, whatever the model
+    // knows of the ALARM bits
     if (o - alarm_lag > core_rise + 8) begin
       int checked;
+      bit expected;
       checked = o - alarm_lag;
-      if (alarm_care[checked] && alarm_seen[checked] != alarm_value[checked]) begin
-        fail($sformatf("mon_alarm is %b in cycle %0d, expected %b", alarm_seen[checked], checked,
-                       alarm_value[checked]));
+      expected = alarm_value[checked] && !mask_at[checked];
+      if (!mask_open[checked] && (alarm_care[checked] || mask_at[checked]) && alarm_seen[checked] != expected) begin
+        fail($sformatf("mon_alarm is %b in cycle %0d, expected %b (ALARM %b%b, ALARM_MASK %b)", alarm_seen[checked],
+                       checked, expected, m_alarm_burst, m_alarm_err, mask_at[checked]));
         alarm_free_from = o + 2;
       end
     end
@@ -1405,7 +1425,7 @@
       $fatal(1, "bench: FRAME_MODE changed while ACC_EN is set");
     end
     ctrl_pending = 1'b1;
-    reg_write(A_CTRL, {27'b0, value});
+    reg_write(A_CTRL, {26'b0, m_mask, value});
     if (value[0] && !previous[0]) begin
       iv_enable_to = apb_to;
     end
@@ -1503,6 +1523,156 @@
     alarm_clear_pending = 1'b0;
   endtask
 
+  task automatic alarm_clear_burst();
+    alarm_clear_pending = 1'b1;
+    reg_write(A_ALARM, 32'h2);
+    m_alarm_burst = 1'b0;
+    alarm_free_from = cyc + 8;
+    alarm_clear_pending = 1'b0;
+  endtask
+
+  task automatic alarm_expect(input string what);
+    reg_expect(A_ALARM, {30'b0, m_alarm_burst, m_alarm_err}, what);
+  endtask
+
+  // Alarm mask
+
+  int mask_from;
+  int mask_ready;
+  int mask_switch_low;
+  int mask_switch_high;
+  int mask_changes;
+  int mask_pinned;
+  int mask_after_access_min;
+  int mask_after_access_max;
+  int mask_before_ready_min;
+  int mask_before_ready_max;
+
+  // The samples of mon_alarm from the call to the rise of apb_pready must
+  // fit one switch cycle s, the old mask before s and the new one from s on.
+  // Cycles where the model does not know the ALARM bits are skipped.
+  function automatic void mask_judge(int from, int ready, bit old_mask, bit new_mask);
+    mask_switch_low = -1;
+    mask_switch_high = -1;
+    /*verilator unroll_disable*/
+    for (int s = from; s <= ready; s++) begin
+      bit fits;
+      fits = 1'b1;
+      /*verilator unroll_disable*/
+      for (int x = from; x < ready && fits; x++) begin
+        if (alarm_care[x]) begin
+          fits = alarm_seen[x] == (alarm_value[x] && !((x >= s) ? new_mask : old_mask));
+        end
+      end
+      if (fits) begin
+        if (mask_switch_low < 0) begin
+          mask_switch_low = s;
+        end
+        mask_switch_high = s;
+      end
+    end
+    mask_changes++;
+    if (mask_switch_low < 0) begin
+      fail($sformatf("mon_alarm in cycles %0d to %0d, while ALARM_MASK went from %b to %b, fits no single change of the mask",
+                     from, ready - 1, old_mask, new_mask));
+    end else if (mask_switch_low == mask_switch_high) begin
+      int access;
+      access = cycle_at(apb_setup_time + 4.1);
+      mask_pinned++;
+      if (mask_pinned == 1 || mask_switch_low - access < mask_after_access_min) begin
+        mask_after_access_min = mask_switch_low - access;
+      end
+      if (mask_pinned == 1 || mask_switch_low - access > mask_after_access_max) begin
+        mask_after_access_max = mask_switch_low - access;
+      end
+      if (mask_pinned == 1 || ready - mask_switch_low < mask_before_ready_min) begin
+        mask_before_ready_min = ready - mask_switch_low;
+      end
+      if (mask_pinned == 1 || ready - mask_switch_low > mask_before_ready_max) begin
+        mask_before_ready_max = ready - mask_switch_low;
+      end
+    end
+  endfunction
+
+  // A CTRL write that may change ALARM_MASK. The core takes the new mask in
+  // a cycle that the bench cannot see, so mon_alarm may take either value
+  // until apb_pready rises, and the new rule holds from that cycle on.
+  bit          mask_transfer_busy = 1'b0;
+  logic [31:0] mask_transfer_data;
+  logic [3:0]  mask_transfer_strb;
+  bit          mask_transfer_now;
+  bit          mask_transfer_error;
+  bit          mask_transfer_done;
+
+  task automatic ctrl_mask_transfer(input logic [31:0] data, input logic [3:0] strb, input bit now,
+                                    output bit error, output bit done);
+    mask_transfer_data = data;
+    mask_transfer_strb = strb;
+    mask_transfer_now = now;
+    mask_transfer_busy = 1'b1;
+    wait (!mask_transfer_busy);
+    error = mask_transfer_error;
+    done = mask_transfer_done;
+  endtask
+
+  task automatic ctrl_mask_transfer_body(input logic [31:0] data, input logic [3:0] strb, input bit now,
+                                         output bit error, output bit done);
+    logic [31:0] unused;
+    bit          old_mask;
+    bit          new_mask;
+
+    if (strb[0] && data[4:0] !== m_ctrl) begin
+      $fatal(1, "bench: a mask write would change other CTRL bits");
+    end
+    old_mask = m_mask;
+    new_mask = strb[0] ? data[5] : m_mask;
+    mask_from = cyc;
+    mask_open_now = new_mask != old_mask;
+    apb_transfer(1'b1, A_CTRL, data, strb, now, unused, error, done);
+    mask_ready = done ? cycle_at(apb_setup_time + 4.0 * real'(1 + apb_wait)) : cyc;
+    if (cyc - mask_ready >= alarm_lag) begin
+      $fatal(1, "bench: apb_pready rose before the last checked cycle of mon_alarm");
+    end
+    if (done && !error) begin
+      m_mask = new_mask;
+    end
+    /*verilator unroll_disable*/
+    for (int a = mask_ready; a <= cyc; a++) begin
+      mask_at[a] = m_mask;
+      mask_open[a] = 1'b0;
+    end
+    mask_open_now = 1'b0;
+    if (done && !error && new_mask != old_mask) begin
+      mask_judge(mask_from, mask_ready, old_mask, new_mask);
+    end
+  endtask
+
+  always begin
+    wait (mask_transfer_busy);
+    ctrl_mask_transfer_body(mask_transfer_data, mask_transfer_strb, mask_transfer_now, mask_transfer_error,
+                            mask_transfer_done);
+    mask_transfer_busy = 1'b0;
+  end
+
+  task automatic ctrl_mask_write(input logic [31:0] data, input logic [3:0] strb = 4'b1111);
+    bit error;
+    bit done;
+    ctrl_mask_transfer(data, strb, 1'b0, error, done);
+    if (!done) begin
+      fail("CTRL write dropped");
+    end else if (error) begin
+      fail("CTRL write ended with apb_pslverr");
+    end
+  endtask
+
+  task automatic mask_set(input bit value);
+    ctrl_mask_write({26'b0, value, m_ctrl});
+  endtask
+
+  task automatic ctrl_expect(input string what);
+    reg_expect(A_CTRL, {26'b0, m_mask, m_ctrl}, what);
+  endtask
+
   // --------------------------------------------------------------------------
   // Snapshot bank
   // --------------------------------------------------------------------------
@@ -3062,6 +3232,37 @@
     ctrl_write(0);
     serve_until(cyc + 10);
 
+    // One-cycle limit, below INTERVAL, in cycle mode and in frame mode.
+    // Every beat is valid, so that one-beat intervals differ, and the
+    // intervals skipped before the last release are dropped from the
+    // records, because the bank can no longer load them and one without
+    // beats would match an interval without beats here.
+    loads_by_limit = 0;
+    set_interval(300);
+    set_cycle_limit(1);
+    traffic(100, 1, 0, 0);
+    gen_frame_noise = 1'b0;
+    /*verilator unroll_disable*/
+    for (int pass = 0; pass < 2; pass++) begin
+      /*verilator unroll_disable*/
+      for (int k = 0; k < rec_count; k++) begin
+        if (rec_state[k] == REC_OPEN) begin
+          rec_state[k] = REC_CANCELLED;
+        end
+      end
+      ctrl_write(pass ? ACC_EN | FRAME_MODE : ACC_EN);
+      serve_until(cyc + 60, 1);
+      ctrl_write(0);
+      serve_until(cyc + 10);
+      set_interval(3);
+      traffic(100, 1, 60, 10);
+    end
+    traffic(95, 1, 0, 0);
+    gen_frame_noise = 1'b1;
+    if (loads_by_limit < 2) begin
+      fail("fewer than two snapshots ended by a CYCLE_LIMIT of 1");
+    end
+
     // Frames, then markers stopped with beats still valid, then resumed
     set_interval(3);
     set_cycle_limit(700);
@@ -3761,8 +3962,9 @@
     reg_expect(A_BURST_THRESH, 32'h0000_0034, "BURST_THRESH reserved bits");
     reg_write(A_BURST_THRESH, 32'h0000_0077, 4'b1110);
     reg_expect(A_BURST_THRESH, 32'h0000_0034, "BURST_THRESH after a write with pstrb 1110");
-    reg_write(A_CTRL, 32'hFFFF_FFE0);
-    reg_expect(A_CTRL, 32'h0, "CTRL reserved bits");
+    ctrl_mask_write(32'hFFFF_FFE0);
+    reg_expect(A_CTRL, 32'h0000_0020, "CTRL reserved bits");
+    mask_set(1'b0);
     reg_write(A_DELAY, 32'h0000_0000);
     reg_expect(A_DELAY, 32'd2, "DELAY written 0");
     reg_write(A_DELAY, 32'h0000_00FF);
@@ -3908,6 +4110,325 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Alarm mask
+  // --------------------------------------------------------------------------
+
+  localparam int MASK_LEAD    = 30;
+  localparam int MASK_OFFSETS = 24;
+
+  // Trials by alarm (0 error, 1 burst) and new mask value: all, those with
+  // the event inside the write, and by where the switch fell against it
+  int mask_trials [2][2];
+  int mask_inside [2][2];
+  int mask_before [2][2];
+  int mask_after  [2][2];
+
+  function automatic void mask_classify(int kind, bit new_mask, int rise);
+    mask_trials[kind][new_mask]++;
+    if (rise >= mask_from && rise <= mask_ready) begin
+      mask_inside[kind][new_mask]++;
+    end
+    if (mask_switch_low >= 0 && mask_switch_high <= rise) begin
+      mask_before[kind][new_mask]++;
+    end else if (mask_switch_low > rise) begin
+      mask_after[kind][new_mask]++;
+    end
+  endfunction
+
+  // A mask write across an interval end, started offset cycles after
+  // MASK_LEAD cycles before it. The error bit is cleared just after the end
+  // before, so the end of the trial sets it anew.
+  task automatic mask_error_trial(input bit new_mask, input int offset);
+    int e;
+
+    alarm_clear_error();
+    e = iv_start + iv_length;
+    if (e - MASK_LEAD - cyc < 4) begin
+      $fatal(1, "bench: interval too short for a mask trial");
+    end
+    wait_cycle(e - MASK_LEAD + offset);
+    mask_set(new_mask);
+    wait_cycle(e + 8);
+    if (alarm_rise[0] != e + 2) begin
+      fail($sformatf("mask trial: the interval end in cycle %0d did not set ALARM[0] in the model", e));
+    end
+    mask_classify(0, new_mask, e + 2);
+    alarm_expect($sformatf("ALARM after ALARM_MASK %b was written across the interval end in cycle %0d", new_mask, e));
+    mask_set(!new_mask);
+  endtask
+
+  // The same across a long run of 12 on X, which ends at beat 2 of a plan
+  task automatic mask_burst_trial(input bit new_mask, input int offset);
+    int start;
+    int a;
+
+    alarm_clear_burst();
+    plan_reset();
+    plan_beats(4);
+    plan_run(0, 2, 5, 12);
+    plan_beats(4);
+    @(posedge core_clk);
+    #0.05;
+    start = cyc;
+    plan_start();
+    a = start + 2 + gen_delay + delay_latency(gen_delay);
+    wait_cycle(a - MASK_LEAD + offset);
+    mask_set(new_mask);
+    wait_plan_done();
+    if (alarm_rise[1] != a) begin
+      fail($sformatf("mask trial: the run planned for cycle %0d set ALARM[1] in the model in cycle %0d", a, alarm_rise[1]));
+    end
+    mask_classify(1, new_mask, a);
+    alarm_expect($sformatf("ALARM after ALARM_MASK %b was written across the long run in cycle %0d", new_mask, a));
+    mask_set(!new_mask);
+  endtask
+
+  // A core reset of the minimum length and an access to CTRL in the first
+  // pclk cycle after core_rst_n rises. With the mask set, mon_alarm must
+  // stay low in every cycle on the way into the reset and through it, and
+  // without it from the eighth cycle of the reset on.
+  task automatic mask_core_reset(input bit write);
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    int          edge_index;
+    bit          masked;
+
+    masked = m_mask;
+    fork
+      core_reset(core_min);
+      begin
+        int count;
+        wait (core_rst_n === 1'b0);
+        count = 0;
+        while (core_rst_n !== 1'b1 || count < core_min + 10) begin
+          @(negedge core_clk);
+          count++;
+          if ((masked || count >= 8) && mon_alarm !== 1'b0) begin
+            fail($sformatf("mon_alarm is %b in cycle %0d of a core reset, ALARM_MASK %b before it", mon_alarm, count,
+                           masked));
+            break;
+          end
+        end
+      end
+      begin
+        wait (core_rst_n === 1'b0);
+        wait (core_rst_n === 1'b1);
+        @(posedge pclk);
+        if (write) begin
+          ctrl_mask_transfer({26'b0, 1'b1, m_ctrl}, 4'b1111, 1'b1, error, done);
+        end else begin
+          apb_transfer(1'b0, A_CTRL, '0, 4'b0000, 1'b1, data, error, done);
+        end
+        edge_index = edge_after_rise(apb_access_time);
+        if (!done) begin
+          fail("CTRL access after a core reset dropped");
+        end else if (edge_index > 4) begin
+          fail($sformatf("CTRL access after a core reset had its access phase at pclk edge %0d, not in the first cycles",
+                         edge_index));
+        end else if (!error) begin
+          fail($sformatf("CTRL %s with its access phase at pclk edge %0d after core_rst_n rose completed without apb_pslverr",
+                         write ? "write" : "read", edge_index));
+        end
+      end
+    join
+    wait (core_rst_n === 1'b1);
+    repeat (6) @(posedge pclk);
+    gen_delay = 128;
+  endtask
+
+  task automatic mask_apb_reset();
+    @(posedge pclk);
+    #0.7;
+    presetn = 1'b0;
+    repeat (apb_min) @(posedge pclk);
+    #0.9;
+    presetn = 1'b1;
+  endtask
+
+  task automatic mask_counting(input int pulses);
+    set_delay(64);
+    set_interval(160);
+    gen_single_flip = 1'b1;
+    traffic(100, 3, 0, 0);
+    thresh_lo(100);
+    thresh_hi(0);
+    ctrl_write(ACC_EN | ERR_ALARM_EN);
+    wait_pulses(pulses);
+    wait_core(4);
+  endtask
+
+  task automatic test_mask();
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    int          pulses;
+
+    bring_up(40, 6);
+    check_reset_values();
+
+    // Read-back and strobes: only pstrb[0] carries the mask
+    mask_set(1'b1);
+    ctrl_expect("CTRL after ALARM_MASK set");
+    ctrl_mask_write(32'h0000_0000, 4'b1110);
+    ctrl_expect("CTRL after 0 written with pstrb 1110");
+    ctrl_mask_write(32'h0000_0000, 4'b0000);
+    ctrl_expect("CTRL after 0 written with pstrb 0000");
+    ctrl_mask_write(32'hFFFF_FF00, 4'b0001);
+    ctrl_expect("CTRL after 0xFFFFFF00 written with pstrb 0001");
+    ctrl_mask_write(32'hFFFF_FF20, 4'b1110);
+    ctrl_expect("CTRL after 0xFFFFFF20 written with pstrb 1110");
+    ctrl_mask_write(32'h0000_FF20, 4'b0011);
+    ctrl_expect("CTRL after 0x0000FF20 written with pstrb 0011");
+    ctrl_mask_write(32'hFFFF_FFE0);
+    ctrl_expect("CTRL after 0xFFFFFFE0");
+    ctrl_mask_write(32'h0000_00C0, 4'b0001);
+    ctrl_expect("CTRL after 0x000000C0 written with pstrb 0001");
+
+    // Error alarm under the mask: 160 errors an interval against 100
+    mask_set(1'b1);
+    mask_counting(2);
+    alarm_expect("ALARM under the mask");
+    ctrl_expect("CTRL while counting under the mask");
+    if (alarm_sampled !== 1'b0) begin
+      fail("mon_alarm high under the mask");
+    end
+    alarm_clear_error();
+    alarm_expect("ALARM cleared under the mask");
+    wait_pulses(1);
+    wait_core(4);
+    alarm_expect("ALARM set again under the mask");
+
+    // Unmask with the bit set and no end during the write, then mask again
+    wait_pulses(1);
+    wait_core(10);
+    pulses = pulses_total;
+    mask_set(1'b0);
+    if (pulses_total != pulses) begin
+      fail("bench: an interval ended during the unmask");
+    end
+    wait_core(2);
+    if (alarm_sampled !== 1'b1) begin
+      fail("mon_alarm low after an unmask with ALARM[0] set");
+    end
+    mask_set(1'b1);
+    wait_core(2);
+    if (alarm_sampled !== 1'b0) begin
+      fail("mon_alarm high after the mask was set with ALARM[0] set");
+    end
+    alarm_expect("ALARM after the mask was set with the bit set");
+
+    // Mask writes across interval ends, the mask set at the event, then
+    // cleared at it
+    /*verilator unroll_disable*/
+    for (int direction = 1; direction >= 0; direction--) begin
+      mask_set(!direction[0]);
+      /*verilator unroll_disable*/
+      for (int offset = 0; offset < MASK_OFFSETS; offset++) begin
+        mask_error_trial(direction[0], offset);
+      end
+    end
+
+    // Core reset alone in mid-traffic, with the mask and ALARM[0] set, and
+    // a read of CTRL in the first cycle after it
+    mask_set(1'b1);
+    wait_pulses(1);
+    wait_core(4);
+    alarm_expect("ALARM before a core reset");
+    mask_core_reset(1'b0);
+    check_reset_values();
+
+    // Again from idle, with a write of the mask in the first cycle after it
+    mask_set(1'b1);
+    mask_core_reset(1'b1);
+    ctrl_expect("CTRL after a mask write in the first cycle after a core reset");
+
+    // APB reset alone: the mask stays, so mon_alarm stays low with
+    // ALARM[0] set, and a read of CTRL in the first cycle after it completes
+    mask_set(1'b1);
+    mask_counting(2);
+    alarm_expect("ALARM before an APB reset");
+    mask_apb_reset();
+    @(posedge pclk);
+    apb_transfer(1'b0, A_CTRL, '0, 4'b0000, 1'b1, data, error, done);
+    if (!done || error) begin
+      fail("CTRL read in the first pclk cycle after an APB reset did not complete normally");
+    end else if (data !== {26'b0, m_mask, m_ctrl}) begin
+      fail($sformatf("CTRL reads 0x%08h after an APB reset, expected 0x%08h", data, {26'b0, m_mask, m_ctrl}));
+    end
+    alarm_expect("ALARM after an APB reset");
+
+    // Unmask in the first cycle after a second APB reset
+    mask_apb_reset();
+    @(posedge pclk);
+    ctrl_mask_transfer({26'b0, 1'b0, m_ctrl}, 4'b1111, 1'b1, error, done);
+    if (!done || error) begin
+      fail("unmask in the first pclk cycle after an APB reset did not complete normally");
+    end
+    wait_core(2);
+    if (alarm_sampled !== 1'b1) begin
+      fail("mon_alarm low after an unmask that followed an APB reset, with ALARM[0] set");
+    end
+    ctrl_expect("CTRL after an unmask that followed an APB reset");
+    ctrl_write(0);
+    alarm_clear_error();
+
+    // Burst alarm under the mask, then writes across long runs
+    hist_clear();
+    reg_write(A_BURST_THRESH, 8);
+    m_burst_thresh = 8;
+    traffic(100, 0, 0, 0);
+    ctrl_write(HIST_EN | BURST_ALARM_EN);
+    mask_set(1'b1);
+    plan_reset();
+    plan_beats(4);
+    plan_run(1, 2, 9, 20);
+    plan_beats(4);
+    plan_start();
+    wait_plan_done();
+    alarm_expect("ALARM after a long run under the mask");
+    if (alarm_sampled !== 1'b0) begin
+      fail("mon_alarm high under the mask with ALARM[1] set");
+    end
+    mask_set(1'b0);
+    wait_core(2);
+    if (alarm_sampled !== 1'b1) begin
+      fail("mon_alarm low after an unmask with ALARM[1] set");
+    end
+    /*verilator unroll_disable*/
+    for (int direction = 1; direction >= 0; direction--) begin
+      mask_set(!direction[0]);
+      /*verilator unroll_disable*/
+      for (int offset = 0; offset < MASK_OFFSETS; offset++) begin
+        mask_burst_trial(direction[0], offset);
+      end
+    end
+    ctrl_write(0);
+    alarm_clear_burst();
+    mask_set(1'b0);
+    ctrl_expect("CTRL at the end of the mask test");
+
+    /*verilator unroll_disable*/
+    for (int kind = 0; kind < 2; kind++) begin
+      /*verilator unroll_disable*/
+      for (int value = 1; value >= 0; value--) begin
+        $display("INFO mask: %s alarm, ALARM_MASK %0d written at it: %0d trials, event during the write in %0d, mask switched at or before the event in %0d, after it in %0d",
+                 kind ? "burst" : "error", value, mask_trials[kind][value], mask_inside[kind][value],
+                 mask_before[kind][value], mask_after[kind][value]);
+        if (mask_inside[kind][value] == 0) begin
+          fail($sformatf("no %s alarm trial had its event during the mask write", kind ? "burst" : "error"));
+        end
+        if (kind == 0 && (mask_before[kind][value] == 0 || mask_after[kind][value] == 0)) begin
+          fail("the error alarm trials did not reach both sides of the event");
+        end
+      end
+    end
+    $display("INFO mask: %0d mask changes judged, switch pinned in %0d, %0d to %0d cycles after the access phase started, %0d to %0d before apb_pready rose",
+             mask_changes, mask_pinned, mask_after_access_min, mask_after_access_max, mask_before_ready_min,
+             mask_before_ready_max);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Stimulus digest
   // --------------------------------------------------------------------------
 
@@ -3995,6 +4516,7 @@
       "frames":      test_frames();
       "alarm":       test_alarm();
       "thresh":      test_thresh();
+      "mask":        test_mask();
       "hist_ctrl":   test_hist_ctrl();
       default:       fail($sformatf("unknown test %s", name));
     endcase
@@ -4107,6 +4629,18 @@
     alarm_free_from = 0;
     alarm_err_from = 0;
     alarm_clear_pending = 1'b0;
+    mask_open_now = 1'b0;
+    alarm_rise = '{-1, -1};
+    mask_trials = '{'{0, 0}, '{0, 0}};
+    mask_inside = '{'{0, 0}, '{0, 0}};
+    mask_before = '{'{0, 0}, '{0, 0}};
+    mask_after = '{'{0, 0}, '{0, 0}};
+    mask_changes = 0;
+    mask_pinned = 0;
+    mask_after_access_min = 0;
+    mask_after_access_max = 0;
+    mask_before_ready_min = 0;
+    mask_before_ready_max = 0;
     loads_by_limit = 0;
     loads_total = 0;
     model_core_reset();
@@ -4137,6 +4671,7 @@
       end
     end
 
+    reg_expect(A_ID, ID_VALUE, "ID at the end of the run");
     wait_core(40);
     if (probe_total > 0) begin
       $display("INFO reads after core resets by pclk edge of the access phase: in reset %0d, 1: %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d (%0d apb_pslverr), 6: %0d, later %0d",
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -23,7 +23,7 @@
   "+test=reset_apb"
   "+test=reset_both +verilator+rand+reset+2"
   "+test=frames"
-  "+test=alarm,thresh"
+  "+test=alarm,thresh,mask"
   "+test=hist_ctrl"
 )
 
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=reset_apb",
       "+test=reset_both +verilator+rand+reset+2",
       "+test=frames",
-      "+test=alarm,thresh",
+      "+test=alarm,thresh,mask",
       "+test=hist_ctrl"
     ]
   },
