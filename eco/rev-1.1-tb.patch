--- a/tb/mim_top_tb.sv
+++ b/tb/mim_top_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] A_HIST_X         = 12'h800;
   localparam logic [11:0] A_HIST_Y         = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4D10;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4D11;
 
   localparam logic [4:0] ACC_EN         = 5'b00001;
   localparam logic [4:0] FRAME_MODE     = 5'b00010;
@@ -570,6 +570,7 @@
   logic [31:0] m_interval;
   int          m_cycle_limit;
   logic [47:0] m_err_thresh;
+  logic [31:0] m_err_held;
   logic [7:0]  m_burst_thresh;
   bit          m_alarm_err;
   bit          m_alarm_burst;
@@ -980,6 +981,7 @@
     m_interval = 32'h0010_0000;
     m_cycle_limit = 32'h1000_0000;
     m_err_thresh = 48'hFFFF_FFFF_FFFF;
+    m_err_held = 32'hFFFF_FFFF;
     m_burst_thresh = 8'hFF;
     m_alarm_err = 1'b0;
     m_alarm_burst = 1'b0;
@@ -1460,6 +1462,47 @@
     m_cycle_limit = clamp_limit(value);
   endtask
 
+  // Error threshold: a low write loads the held word, a high write commits
+
+  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] value, logic [3:0] strb);
+    logic [31:0] mask;
+    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
+    return (old_value & ~mask) | (value & mask);
+  endfunction
+
+  task automatic thresh_lo(input logic [31:0] value, input logic [3:0] strb = 4'b1111);
+    reg_write(A_ERR_THRESH_LO, value, strb);
+    m_err_held = strobe_merge(m_err_held, value, strb);
+  endtask
+
+  // While intervals are counted the commit is written just after an end,
+  // so that the model's threshold changes before the next one
+  task automatic thresh_hi(input logic [31:0] value, input logic [3:0] strb = 4'b1111);
+    logic [31:0] high;
+    if (m_ctrl[0]) begin
+      wait_pulses(1);
+    end
+    reg_write(A_ERR_THRESH_HI, value, strb);
+    high = strobe_merge({16'b0, m_err_thresh[47:32]}, value, strb);
+    m_err_thresh = {high[15:0], m_err_held};
+  endtask
+
+  task automatic thresh_expect(input string what);
+    reg_expect(A_ERR_THRESH_LO, m_err_thresh[31:0], {"ERR_THRESH_LO ", what});
+    reg_expect(A_ERR_THRESH_HI, {16'b0, m_err_thresh[47:32]}, {"ERR_THRESH_HI ", what});
+  endtask
+
+  task automatic alarm_clear_error();
+    if (m_ctrl[0]) begin
+      wait_pulses(1);
+    end
+    alarm_clear_pending = 1'b1;
+    reg_write(A_ALARM, 32'h1);
+    m_alarm_err = 1'b0;
+    alarm_free_from = cyc + 8;
+    alarm_clear_pending = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Snapshot bank
   // --------------------------------------------------------------------------
@@ -2824,6 +2867,11 @@
     set_interval(2);
     traffic(100, 1, 150, 20);
     ctrl_write(ACC_EN | FRAME_MODE);
+
+    // CTRL writes without pstrb[0] while counting
+    reg_write(A_CTRL, 32'h0000_0000, 4'b0000);
+    reg_write(A_CTRL, 32'hFFFF_FF00, 4'b1110);
+    reg_expect(A_CTRL, 32'(ACC_EN | FRAME_MODE), "CTRL after writes with pstrb 0000 and 1110");
     serve_until(cyc + 300, 1);
 
     /*verilator unroll_disable*/
@@ -2832,6 +2880,31 @@
         fail($sformatf("no read had its access phase at pclk edge %0d after core_rst_n rose", edge_index));
       end
     end
+
+    // CTRL write as the last transfer before a core reset
+    ctrl_write(0);
+    serve_until(cyc + 10);
+    ctrl_write(FRAME_MODE);
+    core_reset(core_min);
+    wait (core_rst_n === 1'b1);
+    repeat (6) @(posedge pclk);
+    gen_delay = 128;
+    reg_expect(A_CTRL, 32'h0, "CTRL after a core reset that followed a CTRL write");
+
+    // CTRL write refused during a core reset
+    fork
+      core_reset(2 * core_min);
+      begin
+        repeat (4) @(posedge pclk);
+        apb_transfer(1'b1, A_CTRL, 32'hFFFF_FFFF, 4'b1111, 1'b1, data, error, done);
+        if (!done || !error) begin
+          fail("CTRL write started during a core reset did not end with apb_pslverr");
+        end
+      end
+    join
+    wait (core_rst_n === 1'b1);
+    repeat (6) @(posedge pclk);
+    reg_expect(A_CTRL, 32'h0, "CTRL after a write refused during a core reset");
   endtask
 
   task automatic test_reset_apb();
@@ -3045,6 +3118,7 @@
     // One below: the error alarm
     wait_pulses(1);
     reg_write(A_ERR_THRESH_LO, 199);
+    reg_write(A_ERR_THRESH_HI, 0);
     m_err_thresh = 199;
     wait_pulses(2);
     reg_expect(A_ALARM, 32'h1, "ALARM with errors above the threshold");
@@ -3058,6 +3132,7 @@
 
     wait_pulses(1);
     reg_write(A_ERR_THRESH_LO, 32'hFFFF_FFFF);
+    reg_write(A_ERR_THRESH_HI, 0);
     m_err_thresh = 48'h0000_FFFF_FFFF;
     alarm_clear_pending = 1'b1;
     reg_write(A_ALARM, 32'h1);
@@ -3072,8 +3147,8 @@
 
     // The threshold is 48 bits wide
     wait_pulses(1);
-    reg_write(A_ERR_THRESH_HI, 1);
     reg_write(A_ERR_THRESH_LO, 0);
+    reg_write(A_ERR_THRESH_HI, 1);
     m_err_thresh = 48'h0001_0000_0000;
     wait_pulses(3);
     reg_expect(A_ALARM, 32'h0, "ALARM with a threshold of 2^32");
@@ -3135,6 +3210,7 @@
     serve_until(cyc + 10);
     traffic(100, 3, 100, 0);
     reg_write(A_ERR_THRESH_LO, 10);
+    reg_write(A_ERR_THRESH_HI, 0);
     m_err_thresh = 10;
     ctrl_write(ACC_EN | FRAME_MODE | ERR_ALARM_EN);
     wait_pulses(2);
@@ -3160,6 +3236,445 @@
     serve_until(cyc + 10);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Threshold update
+  // --------------------------------------------------------------------------
+
+  // The sweep alternates between a threshold below 2^32 and one above it.
+  // Error counts stay far below 2^32, so of the two mixes of halves only
+  // the one with a high half of 0 changes the alarm, and each direction
+  // shows a different mix. Beats carry 12 errors (mid) or 25 (high): the
+  // small threshold alarms on high beats only, the mix {0, 6} on both, the
+  // large threshold and the mix {1, 0x12} on neither.
+  localparam logic [47:0] TH_SMALL   = 48'h0000_0000_0012;
+  localparam logic [47:0] TH_LARGE   = 48'h0001_0000_0006;
+  localparam bit [15:0]   TH_MID_X   = 16'h003F;
+  localparam bit [15:0]   TH_MID_Y   = 16'h003F;
+  localparam bit [15:0]   TH_HIGH_X  = 16'h1FFF;
+  localparam bit [15:0]   TH_HIGH_Y  = 16'h0FFF;
+  localparam int          TH_BEATS   = 160;
+  localparam int          TH_LEAD    = 20;
+  localparam int          TH_POINTS  = 44;
+
+  int th_ends;
+  int th_failed;
+  int th_pinned;
+  int th_after_access_min;
+  int th_after_access_max;
+  int th_before_ready_min;
+  int th_before_ready_max;
+
+  // First high beat of each trial: every second beat from 40 to 100, which
+  // holds the high write, and every eighth beat elsewhere
+  function automatic int thresh_high_from(int point);
+    if (point < 5) begin
+      return 8 * point;
+    end
+    if (point < 36) begin
+      return 40 + 2 * (point - 5);
+    end
+    return (108 + 8 * (point - 36) < TH_BEATS) ? 108 + 8 * (point - 36) : TH_BEATS;
+  endfunction
+
+  // Core cycle in progress at a time, for events off the core_clk edges
+  function automatic int cycle_at(real time_ns);
+    real period;
+    period = real'(core_low_ps + core_high_ps) * 0.001;
+    return $rtoi($floor((time_ns - real'(core_low_ps) * 0.001) / period)) + 1;
+  endfunction
+
+  // With INTERVAL at 1, the end in cycle e closes the beat of cycle e - 1
+  function automatic int end_errors(int e);
+    int total;
+    total = 0;
+    if (beat_v[e - 1]) begin
+      for (int j = 0; j < 8; j++) begin
+        total += int'(beat_e[e - 1][j]);
+      end
+    end
+    return total;
+  endfunction
+
+  function automatic bit end_alarms(int e, logic [47:0] threshold);
+    return longint'(end_errors(e)) > longint'(threshold);
+  endfunction
+
+  // The first alarm fixes the verdict of every end up to it: silent before,
+  // raised at it. Some switch cycle s must explain them all, with the ends
+  // before s judged against the old threshold and the rest against the new
+  // one, and s must lie from the start of the access phase to the cycle
+  // after apb_pready rose.
+  function automatic void thresh_judge(int number, int first, int last, int access, int ready,
+                                       logic [47:0] old_value, logic [47:0] new_value);
+    int          alarm_end;
+    int          stop;
+    int          switch_low;
+    int          switch_high;
+    logic [47:0] mix_new_high;
+    logic [47:0] mix_old_high;
+    string       seen;
+    string       verdict_new_high;
+    string       verdict_old_high;
+
+    if (first < 0) begin
+      fail($sformatf("threshold trial %0d: no planned beat reached the accumulators", number));
+      return;
+    end
+    if (access - first < 24 || last - ready < 16) begin
+      fail($sformatf("threshold trial %0d: ends from cycle %0d to %0d do not cover the write (access phase from %0d, apb_pready in %0d)",
+                     number, first, last, access, ready));
+      return;
+    end
+    /*verilator unroll_disable*/
+    for (int e = first; e <= last; e++) begin
+      if (!pulse_seen[e + 1]) begin
+        fail($sformatf("threshold trial %0d: no mon_interval_done for the end in cycle %0d", number, e));
+        return;
+      end
+    end
+    if (alarm_seen[first + 1]) begin
+      fail($sformatf("threshold trial %0d: mon_alarm set before the first end with errors", number));
+      return;
+    end
+
+    alarm_end = -1;
+    /*verilator unroll_disable*/
+    for (int o = first + 2; o <= last + 2 && alarm_end < 0; o++) begin
+      if (alarm_seen[o]) begin
+        alarm_end = o - 2;
+      end
+    end
+    stop = (alarm_end >= 0) ? alarm_end : last;
+
+    switch_low = -1;
+    switch_high = -1;
+    /*verilator unroll_disable*/
+    for (int s = access; s <= ready + 1; s++) begin
+      bit fits;
+      fits = 1'b1;
+      /*verilator unroll_disable*/
+      for (int e = first; e <= stop && fits; e++) begin
+        fits = end_alarms(e, (e < s) ? old_value : new_value) == (e == alarm_end);
+      end
+      if (fits) begin
+        if (switch_low < 0) begin
+          switch_low = s;
+        end
+        switch_high = s;
+      end
+    end
+    th_ends += stop - first + 1;
+
+    if (switch_low < 0) begin
+      th_failed++;
+      seen = "no alarm";
+      if (alarm_end >= 0) begin
+        seen = $sformatf("the first alarm, from the end in cycle %0d with %0d errors,", alarm_end, end_errors(alarm_end));
+      end
+      fail($sformatf("threshold trial %0d, 0x%012h to 0x%012h: %s fits no single switch from the old to the new threshold between the access phase (cycle %0d) and apb_pready (cycle %0d)",
+                     number, old_value, new_value, seen, access, ready));
+      if (errors > 40) begin
+        return;
+      end
+      mix_new_high = {new_value[47:32], old_value[31:0]};
+      mix_old_high = {old_value[47:32], new_value[31:0]};
+      if (alarm_end >= 0 && !end_alarms(alarm_end, old_value) && !end_alarms(alarm_end, new_value)) begin
+        verdict_new_high = end_alarms(alarm_end, mix_new_high) ? "does" : "does not";
+        verdict_old_high = end_alarms(alarm_end, mix_old_high) ? "does" : "does not";
+        $display("    only a mix of halves gives that alarm (0x%012h %s, 0x%012h %s)", mix_new_high,
+                 verdict_new_high, mix_old_high, verdict_old_high);
+      end else if (alarm_end >= 0 && alarm_end < access) begin
+        $display("    the end came before the access phase, and the old threshold gives no alarm");
+      end
+      /*verilator unroll_disable*/
+      for (int e = ready + 1; e <= stop; e++) begin
+        if (e != alarm_end && end_alarms(e, new_value)) begin
+          $display("    the end in cycle %0d, after apb_pready rose, has %0d errors and raised no alarm", e,
+                   end_errors(e));
+          break;
+        end
+      end
+      return;
+    end
+
+    if (switch_low == switch_high) begin
+      th_pinned++;
+      if (th_pinned == 1 || switch_low - access < th_after_access_min) begin
+        th_after_access_min = switch_low - access;
+      end
+      if (th_pinned == 1 || switch_low - access > th_after_access_max) begin
+        th_after_access_max = switch_low - access;
+      end
+      if (th_pinned == 1 || ready - switch_low < th_before_ready_min) begin
+        th_before_ready_min = ready - switch_low;
+      end
+      if (th_pinned == 1 || ready - switch_low > th_before_ready_max) begin
+        th_before_ready_max = ready - switch_low;
+      end
+    end
+  endfunction
+
+  // One commit with an end in every cycle around it. The beats before
+  // high_from carry mid errors, the rest high errors. The low write goes
+  // first, inside the planned beats, then the high write at once.
+  task automatic thresh_trial(input int number, input logic [47:0] target, input int high_from);
+    logic [47:0] old_value;
+    logic [31:0] data;
+    int          start;
+    int          first;
+    int          access;
+    int          ready;
+
+    old_value = m_err_thresh;
+    plan_reset();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < TH_BEATS; i++) begin
+      int beat;
+      beat = plan_beat(0);
+      plan_mask[beat][0] = (i < high_from) ? TH_MID_X : TH_HIGH_X;
+      plan_mask[beat][1] = (i < high_from) ? TH_MID_Y : TH_HIGH_Y;
+    end
+    // Trials would otherwise repeat a whole number of pclk cycles apart and
+    // meet only two phases of the clocks
+    repeat (number % 11) @(posedge pclk);
+    @(posedge core_clk);
+    start = cyc;
+    plan_start();
+    wait_core(TH_LEAD);
+    thresh_lo(target[31:0]);
+    thresh_hi({16'b0, target[47:32]});
+    access = cycle_at(apb_setup_time + 4.1);
+    ready = cycle_at(apb_setup_time + 4.0 * real'(1 + apb_wait));
+    wait_plan_done();
+    wait_core(4);
+
+    first = -1;
+    /*verilator unroll_disable*/
+    for (int e = start; e < start + 60 && first < 0; e++) begin
+      if (end_errors(e) > 0) begin
+        first = e;
+      end
+    end
+    thresh_judge(number, first, first + TH_BEATS - 1, access, ready, old_value, target);
+
+    thresh_expect($sformatf("after threshold trial %0d", number));
+    reg_read(A_ALARM, data);
+    if (data[0] !== alarm_sampled) begin
+      fail($sformatf("threshold trial %0d: ALARM reads 0x%h while mon_alarm is %b", number, data, alarm_sampled));
+    end
+    if (data[0]) begin
+      reg_write(A_ALARM, 32'h1);
+      wait_core(4);
+      if (alarm_sampled !== 1'b0) begin
+        fail($sformatf("threshold trial %0d: mon_alarm still high after the clear", number));
+      end
+    end
+  endtask
+
+  // An APB reset of the minimum length from pclk cycle pclk_edge of a low
+  // write. The held word may or may not have taken that write, so the low
+  // half is written again before the commit, and only the threshold in
+  // force is judged.
+  task automatic thresh_reset_in_write(input int pclk_edge, input logic [31:0] aborted, input logic [31:0] low,
+                                       input logic [15:0] high, output bit dropped);
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+
+    @(posedge pclk);
+    fork
+      apb_transfer(1'b1, A_ERR_THRESH_LO, aborted, 4'b1111, 1'b1, data, error, done);
+      begin
+        repeat (pclk_edge) @(posedge pclk);
+        #0.7;
+        presetn = 1'b0;
+        repeat (apb_min) @(posedge pclk);
+        #0.9;
+        presetn = 1'b1;
+      end
+    join
+    dropped = !done;
+    if (done && error) begin
+      fail($sformatf("low write with an APB reset from pclk cycle %0d ended with apb_pslverr", pclk_edge));
+    end
+
+    thresh_expect($sformatf("after an APB reset from pclk cycle %0d of a low write", pclk_edge));
+    thresh_lo(low);
+    thresh_hi({16'b0, high});
+    thresh_expect($sformatf("after the low write again and the commit, APB reset in pclk cycle %0d", pclk_edge));
+  endtask
+
+  task automatic test_thresh();
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    int          length;
+    int          abandoned;
+
+    bring_up(40, 6);
+    check_reset_values();
+
+    // High half alone after reset: the held word is the reset low half
+    thresh_hi(32'h0000_0000);
+    thresh_expect("after a high write alone since reset");
+    set_delay(2);
+    set_interval(250);
+    gen_single_flip = 1'b1;
+    traffic(100, 3, 0, 0);
+    ctrl_write(ACC_EN | ERR_ALARM_EN);
+    wait_pulses(3);
+    reg_expect(A_ALARM, 32'h0, "ALARM with 250 errors against 0xFFFFFFFF");
+    ctrl_write(0);
+
+    // Commit sweep. The model counts no interval here, so the pulse and
+    // alarm checks of every cycle are off and each trial judges its own ends.
+    set_interval(1);
+    traffic(100, 0, 0, 0);
+    thresh_lo(TH_SMALL[31:0]);
+    thresh_hi({16'b0, TH_SMALL[47:32]});
+    thresh_expect("before the commit sweep");
+    core_checks = 1'b0;
+    reg_write(A_CTRL, {27'b0, ACC_EN | ERR_ALARM_EN});
+    wait_core(40);
+    th_ends = 0;
+    th_failed = 0;
+    th_pinned = 0;
+    th_after_access_min = 0;
+    th_after_access_max = 0;
+    th_before_ready_min = 0;
+    th_before_ready_max = 0;
+    /*verilator unroll_disable*/
+    for (int trial = 0; trial < 2 * TH_POINTS; trial++) begin
+      thresh_trial(trial, trial[0] ? TH_SMALL : TH_LARGE, thresh_high_from(trial / 2));
+    end
+    reg_write(A_CTRL, 32'h0);
+    wait_core(20);
+    alarm_free_from = cyc + 16;
+    core_checks = 1'b1;
+    $display("INFO thresh: %0d commits, %0d ends judged, %0d commits failed; switch pinned in %0d, %0d to %0d cycles after the access phase started, %0d to %0d before apb_pready rose",
+             2 * TH_POINTS, th_ends, th_failed, th_pinned, th_after_access_min, th_after_access_max,
+             th_before_ready_min, th_before_ready_max);
+
+    // Counting again, 250 errors an interval against 0xFFFFFFFF
+    thresh_lo(32'hFFFF_FFFF);
+    thresh_hi(32'h0000_0000);
+    set_interval(250);
+    traffic(100, 3, 0, 0);
+    ctrl_write(ACC_EN | ERR_ALARM_EN);
+
+    // Low writes change only the held word, and the commit takes it whole
+    thresh_lo(32'h1234_5678);
+    thresh_expect("after a low write of 0x12345678");
+    thresh_hi(32'h0000_0000);
+    thresh_expect("after the commit of 0x12345678");
+    thresh_lo(32'h00C3_A5F9, 4'b1001);
+    thresh_expect("after a low write with pstrb 1001");
+    thresh_lo(32'h5A00_0000, 4'b0110);
+    thresh_expect("after a second low write with pstrb 0110");
+    reg_expect(A_ALARM, 32'h0, "ALARM after two low writes");
+    thresh_hi(32'hABCD_0000, 4'b0011);
+    thresh_expect("after the commit of two strobed low writes");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h1, "ALARM with 250 errors against the committed 249");
+
+    // High write alone after a commit: the held word is the low half in force
+    thresh_hi(32'h0000_0001);
+    alarm_clear_error();
+    thresh_expect("after a high write alone since the last commit");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h0, "ALARM with 250 errors against 0x1000000F9");
+    thresh_hi(32'h0000_0000);
+    thresh_expect("after a second high write alone");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h1, "ALARM with 250 errors against 249 again");
+
+    // A high write with no strobe commits all the same
+    thresh_lo(32'h0000_0400);
+    thresh_expect("after a low write of 0x400");
+    thresh_hi(32'hFFFF_FFFF, 4'b0000);
+    alarm_clear_error();
+    thresh_expect("after a high write with pstrb 0000");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h0, "ALARM with 250 errors against 1024");
+
+    // High half written first: it goes in force with the old low half, and
+    // only the next high write commits the new low half. The high writes
+    // set reserved bits, so a commit that took its low half from the write
+    // data would show.
+    thresh_hi(32'hA5A5_0001);
+    thresh_expect("after a high write of 1 ahead of its low write");
+    thresh_lo(32'h0000_00F9);
+    thresh_expect("after a low write of 249 that follows the high write");
+    thresh_hi(32'hA5A5_0001);
+    thresh_expect("after a second high write of 1, which commits 249");
+
+    thresh_hi(32'h5A5A_0000);
+    thresh_expect("after a high write of 0 ahead of its low write");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h1, "ALARM with 250 errors against the new high half 0 over the old 249");
+    thresh_lo(32'h0000_0400);
+    alarm_clear_error();
+    thresh_expect("after a low write of 0x400 that follows the high write");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h1, "ALARM with 250 errors against 249 while 1024 is held");
+    thresh_hi(32'h5A5A_0000);
+    alarm_clear_error();
+    thresh_expect("after a second high write of 0, which commits 0x400");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h0, "ALARM with 250 errors against 1024 once committed");
+
+    // APB reset between the two writes: the held word stays
+    thresh_lo(32'h0000_00C8);
+    thresh_expect("after a low write of 200");
+    @(posedge pclk);
+    #0.7;
+    presetn = 1'b0;
+    repeat (apb_min) @(posedge pclk);
+    #0.9;
+    presetn = 1'b1;
+    thresh_expect("after an APB reset with a held word");
+    thresh_hi(32'h0000_0000);
+    thresh_expect("after a commit that follows an APB reset");
+    wait_pulses(2);
+    reg_expect(A_ALARM, 32'h1, "ALARM with 250 errors against 200 held across an APB reset");
+
+    // Core reset between the two writes: the held word is lost
+    thresh_lo(32'h0000_0064);
+    thresh_expect("after a low write of 100");
+    core_reset(core_min);
+    wait (core_rst_n === 1'b1);
+    repeat (6) @(posedge pclk);
+    gen_delay = 128;
+    check_reset_values();
+    thresh_hi(32'h0000_0000);
+    thresh_expect("after a commit that follows a core reset");
+    set_delay(2);
+    set_interval(250);
+    ctrl_write(ACC_EN | ERR_ALARM_EN);
+    wait_pulses(3);
+    reg_expect(A_ALARM, 32'h0, "ALARM with 250 errors after a core reset dropped a held 100");
+    ctrl_write(0);
+
+    // APB reset in each pclk cycle of a low write
+    @(posedge pclk);
+    apb_transfer(1'b1, A_ERR_THRESH_LO, 32'h0000_0800, 4'b1111, 1'b1, data, error, done);
+    if (!done || error) begin
+      fail("write of ERR_THRESH_LO before the APB resets did not complete normally");
+    end
+    m_err_held = 32'h0000_0800;
+    length = $rtoi(($realtime - apb_setup_time) / 4.0 + 0.5);
+    abandoned = 0;
+    /*verilator unroll_disable*/
+    for (int pclk_edge = 0; pclk_edge <= length + 1; pclk_edge++) begin
+      bit dropped;
+      thresh_reset_in_write(pclk_edge, 32'hA000_0000 | 32'(pclk_edge), 32'h0000_1000 + 32'(16 * pclk_edge),
+                            16'(16'h0100 + pclk_edge), dropped);
+      abandoned += int'(dropped);
+    end
+    $display("INFO thresh: APB reset from pclk cycle 0 to %0d of a low write of %0d cycles, %0d writes abandoned",
+             length + 1, length, abandoned);
+  endtask
+
   task automatic test_hist_ctrl();
     logic [31:0] data;
     int          clear_from;
@@ -3236,9 +3751,10 @@
     reg_expect(A_INTERVAL, 32'h55BB_77DD, "INTERVAL after a write with pstrb 1010");
     m_interval = 32'h55BB_77DD;
     reg_write(A_ERR_THRESH_LO, 32'h0102_0304, 4'b1000);
-    reg_expect(A_ERR_THRESH_LO, 32'h01FF_FFFF, "ERR_THRESH_LO after a write with pstrb 1000");
+    reg_expect(A_ERR_THRESH_LO, 32'hFFFF_FFFF, "ERR_THRESH_LO after a held write with pstrb 1000");
     reg_write(A_ERR_THRESH_HI, 32'hFFFF_FFFF);
     reg_expect(A_ERR_THRESH_HI, 32'h0000_FFFF, "ERR_THRESH_HI reserved bits");
+    reg_expect(A_ERR_THRESH_LO, 32'h01FF_FFFF, "ERR_THRESH_LO after the commit of a write with pstrb 1000");
     reg_write(A_ERR_THRESH_HI, 32'h0000_1234, 4'b0001);
     reg_expect(A_ERR_THRESH_HI, 32'h0000_FF34, "ERR_THRESH_HI after a write with pstrb 0001");
     reg_write(A_BURST_THRESH, 32'h0000_1234);
@@ -3263,6 +3779,8 @@
     reg_expect(A_DELAY, 32'd128, "DELAY after 0x07 written to byte 1");
     reg_write(A_DELAY, 32'h0000_0040, 4'b0001);
     reg_expect(A_DELAY, 32'h40, "DELAY after 0x40 written to byte 0");
+    reg_write(A_DELAY, 32'hFFFF_FF40, 4'b0001);
+    reg_expect(A_DELAY, 32'h40, "DELAY after 0xFFFFFF40 written with pstrb 0001");
     reg_write(A_CYCLE_LIMIT, 32'hE000_0005);
     reg_expect(A_CYCLE_LIMIT, 32'h1000_0000, "CYCLE_LIMIT written 0xE0000005");
     reg_write(A_CYCLE_LIMIT, 32'h1000_0001);
@@ -3271,6 +3789,10 @@
     reg_expect(A_CYCLE_LIMIT, 32'd1, "CYCLE_LIMIT written 0");
     reg_write(A_CYCLE_LIMIT, 32'h0000_2000, 4'b0010);
     reg_expect(A_CYCLE_LIMIT, 32'h0000_2001, "CYCLE_LIMIT after 0x20 written to byte 1");
+    reg_write(A_CYCLE_LIMIT, 32'hE000_0123, 4'b0111);
+    reg_expect(A_CYCLE_LIMIT, 32'h0000_0123, "CYCLE_LIMIT after 0xE0000123 written with pstrb 0111");
+    reg_write(A_CYCLE_LIMIT, 32'hFFFF_FFFF, 4'b0000);
+    reg_expect(A_CYCLE_LIMIT, 32'h0000_0123, "CYCLE_LIMIT after 0xFFFFFFFF written with pstrb 0000");
 
     // Single high bits of both clamped registers
     clamp_bit_walk(A_DELAY, 100, "DELAY");
@@ -3422,6 +3944,62 @@
   // Main sequence
   // --------------------------------------------------------------------------
 
+  function automatic void gen_defaults();
+    gen_delay = 128;
+    gen_quiet = 1'b1;
+    gen_valid_pct = 100;
+    gen_err_mode = 0;
+    gen_ind_pm = 0;
+    gen_frames = 1'b0;
+    gen_frame_len = 0;
+    gen_frame_jitter = 0;
+    gen_frame_left = 0;
+    gen_frame_noise = 1'b0;
+    gen_burst_bad = '{1'b0, 1'b0};
+    gen_force_run = '{0, 0};
+    gen_single_flip = 1'b0;
+    gen_use_fixed = 1'b0;
+    gen_fixed_llr = '0;
+    gen_fixed_cb = 1'b0;
+    gen_beats = 0;
+    plan_reset();
+    plan_gap_left = 0;
+  endfunction
+
+  // Between two tests of one run both resets are held, and the next test's
+  // bring_up releases them as at time zero
+  task automatic hold_in_reset();
+    @(posedge core_clk);
+    #0.05;
+    core_rst_n = 1'b0;
+    core_checks = 1'b0;
+    apb_checks = 1'b0;
+    model_core_reset();
+    gen_defaults();
+    @(posedge pclk);
+    #0.3;
+    presetn = 1'b0;
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":    test_workload();
+      "hist_repeat": test_hist_repeat();
+      "delay":       test_delay();
+      "short_runs":  test_short_runs();
+      "snapshot":    test_snapshot();
+      "saturation":  test_saturation();
+      "reset_core":  test_reset_core();
+      "reset_apb":   test_reset_apb();
+      "reset_both":  test_reset_both();
+      "frames":      test_frames();
+      "alarm":       test_alarm();
+      "thresh":      test_thresh();
+      "hist_ctrl":   test_hist_ctrl();
+      default:       fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     int seed;
 
@@ -3491,25 +4069,7 @@
       test_seed = 1;
     end
 
-    gen_delay = 128;
-    gen_quiet = 1'b1;
-    gen_valid_pct = 100;
-    gen_err_mode = 0;
-    gen_ind_pm = 0;
-    gen_frames = 1'b0;
-    gen_frame_len = 0;
-    gen_frame_jitter = 0;
-    gen_frame_left = 0;
-    gen_frame_noise = 1'b0;
-    gen_burst_bad = '{1'b0, 1'b0};
-    gen_force_run = '{0, 0};
-    gen_single_flip = 1'b0;
-    gen_use_fixed = 1'b0;
-    gen_fixed_llr = '0;
-    gen_fixed_cb = 1'b0;
-    gen_beats = 0;
-    plan_reset();
-    plan_gap_left = 0;
+    gen_defaults();
 
     for (int i = 0; i < RING; i++) begin
       llrv_ring[i] = 1'b0;
@@ -3561,21 +4121,21 @@
     end
 
     $display("INFO test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload":    test_workload();
-      "hist_repeat": test_hist_repeat();
-      "delay":       test_delay();
-      "short_runs":  test_short_runs();
-      "snapshot":    test_snapshot();
-      "saturation":  test_saturation();
-      "reset_core":  test_reset_core();
-      "reset_apb":   test_reset_apb();
-      "reset_both":  test_reset_both();
-      "frames":      test_frames();
-      "alarm":       test_alarm();
-      "hist_ctrl":   test_hist_ctrl();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may hold several tests, named with commas between them
+    begin
+      int from;
+      from = 0;
+      /*verilator unroll_disable*/
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name.getc(i) == ",") begin
+          if (from > 0) begin
+            hold_in_reset();
+          end
+          run_test(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    end
 
     wait_core(40);
     if (probe_total > 0) begin
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -23,7 +23,7 @@
   "+test=reset_apb"
   "+test=reset_both +verilator+rand+reset+2"
   "+test=frames"
-  "+test=alarm"
+  "+test=alarm,thresh"
   "+test=hist_ctrl"
 )
 
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=reset_apb",
       "+test=reset_both +verilator+rand+reset+2",
       "+test=frames",
-      "+test=alarm",
+      "+test=alarm,thresh",
       "+test=hist_ctrl"
     ]
   },
