// ============================================================================
// mim_interval_tb.sv
// Unit testbench of the interval unit
// ============================================================================

module mim_interval_tb;

  localparam SNAP_BITS = 18 * 48 + 6 * 32;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;

  logic                 acc_en          = 1'b0;
  logic                 frame_mode      = 1'b0;
  logic [31:0]          interval_len    = 32'd5;
  logic [28:0]          cycle_limit     = 29'h1000_0000;
  logic                 beat_valid      = 1'b0;
  logic                 beat_frame      = 1'b0;
  logic [17*48-1:0]     acc_values      = '0;
  logic [191:0]         short_runs      = '0;
  logic                 snap_release    = 1'b0;
  logic                 overrun_clear   = 1'b0;
  logic                 err_alarm_en    = 1'b0;
  logic [47:0]          err_threshold   = '1;
  logic                 burst_alarm_en  = 1'b0;
  logic                 long_burst_over = 1'b0;
  logic [1:0]           alarm_clear     = 2'b00;
  logic                 scan_en         = 1'b0;

  wire                  restart;
  wire                  acc_update;
  wire  [SNAP_BITS-1:0] snapshot;
  wire                  snap_valid;
  wire                  snap_by_limit;
  wire  [31:0]          overrun_count;
  wire  [31:0]          interval_count;
  wire  [1:0]           alarm_status;
  wire                  mon_alarm;
  wire                  mon_interval_done;

  mim_interval dut (.*);

  always #0.3545 clk = ~clk;

  integer errors = 0;

  task automatic fail(input string what);
    if (errors < 20) begin
      $display("FAIL: cycle %0d: %s", cycle, what);
    end
    errors = errors + 1;
  endtask

  // --------------------------------------------------------------------------
  // Reference model state
  // --------------------------------------------------------------------------

  integer               cycle = 0;

  logic                 m_running;
  logic                 m_mode;
  longint               m_k;
  longint               m_frames;
  longint               m_length;
  longint               m_limit;
  logic [47:0]          m_acc [0:16];
  logic [47:0]          m_beats;
  logic [SNAP_BITS-1:0] m_snapshot;
  logic                 m_snap_valid;
  logic                 m_by_limit;
  logic [31:0]          m_overrun;
  logic [31:0]          m_intervals;
  logic                 m_done;
  logic                 m_err_check;
  logic                 m_err_greater;
  logic [1:0]           m_alarm;
  logic                 m_mon_alarm;
  logic                 m_rst_local;

  // Coverage
  integer cov_ends = 0;
  integer cov_loads = 0;
  integer cov_overruns = 0;
  integer cov_release_at_end = 0;
  integer cov_limit_loads = 0;
  integer cov_frame_ends = 0;
  integer cov_first_frame_starts = 0;
  integer cov_err_sets = 0;
  integer cov_err_equal = 0;
  integer cov_burst_sets = 0;
  integer cov_overrun_saturated = 0;

  task automatic model_reset();
    m_running     = 1'b0;
    m_mode        = 1'b0;
    m_k           = 0;
    m_frames      = 0;
    m_length      = 1;
    m_limit       = 1;
    for (int i = 0; i < 17; i++) m_acc[i] = '0;
    m_beats       = '0;
    m_snapshot    = '0;
    m_snap_valid  = 1'b0;
    m_by_limit    = 1'b0;
    m_overrun     = '0;
    m_intervals   = '0;
    m_done        = 1'b0;
    m_err_check   = 1'b0;
    m_err_greater = 1'b0;
    m_alarm       = 2'b00;
    m_mon_alarm   = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus knobs
  // --------------------------------------------------------------------------

  integer p_valid    = 70;
  integer p_frame    = 10;
  integer p_release  = 5;
  integer p_burst    = 1;
  integer p_clear    = 1;
  integer p_oclear   = 1;
  integer p_toggle   = 0;
  logic   big_errors = 1'b0;

  function automatic logic chance(input integer percent);
    return ($urandom % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // One cycle: check, drive, predict, commit
  // --------------------------------------------------------------------------

  task automatic step();
    logic              frame_start;
    logic              start;
    logic              length_end;
    logic              limit_end;
    logic              interval_end;
    logic              restart_exp;
    logic              counted;
    logic [47:0]       term [0:16];
    logic [47:0]       acc_next [0:16];
    logic [47:0]       beats_next;
    logic [SNAP_BITS-1:0] loaded;
    logic [1:0]        alarm_next;
    logic              overrun;

    @(negedge clk);
    cycle = cycle + 1;

    // Registered outputs
    if (!rst && !m_rst_local) begin
      if (snapshot !== m_snapshot)                 fail("snapshot");
      if (snap_valid !== m_snap_valid)             fail($sformatf("snap_valid %0d expected %0d", snap_valid, m_snap_valid));
      if (snap_by_limit !== m_by_limit)            fail("snap_by_limit");
      if (overrun_count !== m_overrun)             fail($sformatf("overrun %0d expected %0d", overrun_count, m_overrun));
      if (interval_count !== m_intervals)          fail($sformatf("interval_count %0d expected %0d", interval_count, m_intervals));
      if (mon_interval_done !== m_done)            fail("mon_interval_done");
      if (alarm_status !== m_alarm)                fail($sformatf("alarm %b expected %b", alarm_status, m_alarm));
      if (mon_alarm !== m_mon_alarm)               fail("mon_alarm");
    end

    // Drive
    if (!rst && chance(p_toggle)) acc_en = ~acc_en;
    if (!rst && chance(p_toggle)) frame_mode = ~frame_mode;
    beat_valid      = chance(p_valid);
    beat_frame      = chance(p_frame);
    snap_release    = chance(p_release);
    overrun_clear   = chance(p_oclear);
    long_burst_over = chance(p_burst);
    alarm_clear     = {chance(p_clear), chance(p_clear)};
    for (int i = 0; i < 6; i++) short_runs[32*i +: 32] = $urandom;
    case ($urandom % 6)
      0: err_threshold = m_acc[16];
      1: err_threshold = m_acc[16] - 48'd1;
      2: err_threshold = m_acc[16] + 48'd1;
      3: err_threshold = m_acc[16] ^ (48'd1 << ($urandom % 48));
      4: err_threshold = {16'($urandom), $urandom};
      default: err_threshold = m_acc[16] ^ (48'd1 << (24 + $urandom % 24));
    endcase

    #0.01;

    // Predict
    frame_start  = beat_valid & beat_frame;
    start        = 1'b0;
    length_end   = 1'b0;
    limit_end    = 1'b0;
    interval_end = 1'b0;
    if (acc_en && !m_running) begin
      start = frame_mode ? frame_start : 1'b1;
    end else if (acc_en && m_running) begin
      limit_end    = (m_k == m_limit);
      length_end   = m_mode ? (frame_start && (m_frames + 1 == m_length)) : (m_k == m_length);
      interval_end = limit_end | length_end;
    end
    restart_exp = start | interval_end;
    counted     = beat_valid & acc_en;

    if (!rst && !m_rst_local) begin
      if (restart !== restart_exp) fail($sformatf("restart %0d expected %0d", restart, restart_exp));
      if (acc_update !== (restart_exp | counted)) fail("acc_update");
    end

    // Accumulator stand-ins and beat count
    for (int i = 0; i < 17; i++) begin
      if (i < 8)       term[i] = 48'($urandom % (16 * 65536));
      else if (i < 16) term[i] = 48'($urandom % 17);
      else             term[i] = big_errors ? {16'd0, $urandom} : 48'($urandom % 129);
      acc_next[i] = restart_exp ? (counted ? term[i] : 48'd0)
                  : counted     ? m_acc[i] + term[i]
                  : m_acc[i];
    end
    beats_next = restart_exp ? {47'd0, counted} : counted ? m_beats + 48'd1 : m_beats;

    // Snapshot bank and counters
    if (!rst && !m_rst_local) begin
      alarm_next = (m_alarm & ~alarm_clear) | {long_burst_over & burst_alarm_en, m_err_check & m_err_greater};
      if (m_err_check && m_err_greater) cov_err_sets++;
      if (long_burst_over && burst_alarm_en) cov_burst_sets++;
      m_err_greater = m_acc[16] > err_threshold;
      m_err_check   = interval_end & err_alarm_en;
      if (interval_end && err_alarm_en && m_acc[16] == err_threshold) cov_err_equal++;
      m_alarm       = alarm_next;
      m_mon_alarm   = |alarm_next;

      for (int i = 0; i < 16; i++) loaded[48*i +: 48] = m_acc[i];
      loaded[16*48 +: 48] = m_beats;
      loaded[17*48 +: 48] = m_acc[16];
      loaded[18*48 +: 192] = short_runs;
      overrun = interval_end && m_snap_valid && !snap_release;

      if (interval_end) begin
        cov_ends++;
        if (m_mode && length_end) cov_frame_ends++;
        if (!m_snap_valid || snap_release) begin
          cov_loads++;
          if (m_snap_valid) cov_release_at_end++;
          if (!length_end) cov_limit_loads++;
          m_snapshot   = loaded;
          m_snap_valid = 1'b1;
          m_by_limit   = !length_end;
        end else begin
          cov_overruns++;
        end
      end else if (snap_release) begin
        m_snap_valid = 1'b0;
      end

      if (overrun_clear) begin
        m_overrun = overrun ? 32'd1 : 32'd0;
      end else if (overrun) begin
        if (m_overrun != 32'hFFFF_FFFF) m_overrun = m_overrun + 32'd1;
        else cov_overrun_saturated++;
      end
      m_intervals = m_intervals + {31'd0, interval_end};
      m_done      = interval_end;

      if (start && frame_mode) cov_first_frame_starts++;
      if (restart_exp) begin
        m_k      = 1;
        m_frames = 0;
        m_length = (interval_len == 0) ? 1 : longint'(interval_len);
        m_limit  = (cycle_limit == 0) ? 1 : longint'(cycle_limit);
        m_mode   = frame_mode;
      end else if (m_running) begin
        m_k      = m_k + 1;
        m_frames = m_frames + (frame_start ? 1 : 0);
      end
      m_running = acc_en & (m_running | start);
    end

    @(posedge clk);
    #0.01;

    // Commit
    if (rst) begin
      model_reset();
      for (int i = 0; i < 17; i++) m_acc[i] = '0;
      m_beats = '0;
    end else begin
      for (int i = 0; i < 17; i++) m_acc[i] = acc_next[i];
      m_beats = beats_next;
    end
    for (int i = 0; i < 17; i++) acc_values[48*i +: 48] = m_acc[i];
    m_rst_local = rst;
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  task automatic run(input integer cycles);
    repeat (cycles) step();
  endtask

  initial begin
    model_reset();
    m_rst_local = 1'b1;
    run(5);
    rst = 1'b0;
    run(3);

    // Cycle mode with overruns and releases
    err_alarm_en = 1'b1;
    burst_alarm_en = 1'b1;
    interval_len = 32'd5;
    acc_en = 1'b1;
    run(400);

    // Interval lengths 0 and 1, releases in end cycles
    interval_len = 32'd0;
    p_release = 50;
    run(200);
    interval_len = 32'd1;
    run(200);
    interval_len = 32'd2;
    run(200);

    // Cycle limit below and equal to the interval
    p_release = 10;
    interval_len = 32'd20;
    cycle_limit = 29'd7;
    run(300);
    interval_len = 32'd7;
    run(300);
    cycle_limit = 29'd1;
    run(50);

    // Frame mode
    cycle_limit = 29'd1000;
    frame_mode = 1'b1;
    interval_len = 32'd3;
    run(800);
    interval_len = 32'd1;
    p_frame = 30;
    run(300);
    interval_len = 32'd0;
    run(100);

    // Lost frame markers end by the limit
    interval_len = 32'd2;
    cycle_limit = 29'd30;
    p_frame = 0;
    run(200);
    p_frame = 5;
    run(300);

    // Large error totals for the split compare
    big_errors = 1'b1;
    frame_mode = 1'b0;
    interval_len = 32'd3;
    cycle_limit = 29'd100;
    run(600);
    big_errors = 1'b0;

    // Enable and mode changes, and length changes mid-interval
    p_toggle = 3;
    p_frame = 15;
    for (int i = 0; i < 40; i++) begin
      interval_len = $urandom % 6;
      cycle_limit = 29'(1 + $urandom % 12);
      run(50);
    end
    p_toggle = 0;

    // Overrun saturation
    acc_en = 1'b1;
    frame_mode = 1'b0;
    interval_len = 32'd1;
    p_release = 0;
    p_oclear = 0;
    run(5);
    force dut.overrun_count = 32'hFFFF_FFFD;
    #0.01;
    release dut.overrun_count;
    m_overrun = 32'hFFFF_FFFD;
    run(10);
    p_oclear = 1;
    p_release = 10;

    // Reset in mid-traffic
    acc_en = 1'b1;
    interval_len = 32'd4;
    run(100);
    rst = 1'b1;
    run(1);
    acc_en = 1'b0;
    run(32);
    rst = 1'b0;
    run(2);
    acc_en = 1'b1;
    run(400);

    $display("INFO: ends %0d, loads %0d, overruns %0d, release at end %0d, limit loads %0d, frame ends %0d",
             cov_ends, cov_loads, cov_overruns, cov_release_at_end, cov_limit_loads, cov_frame_ends);
    $display("INFO: first frame starts %0d, error alarms %0d, equal thresholds %0d, burst alarms %0d, saturated %0d",
             cov_first_frame_starts, cov_err_sets, cov_err_equal, cov_burst_sets, cov_overrun_saturated);

    if (cov_overruns == 0 || cov_release_at_end == 0 || cov_limit_loads == 0 || cov_frame_ends == 0
        || cov_first_frame_starts == 0 || cov_err_sets == 0 || cov_err_equal == 0 || cov_burst_sets == 0
        || cov_overrun_saturated == 0) begin
      $display("FAIL: a scenario was not reached");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS: mim_interval_tb");
    end else begin
      $display("FAIL: mim_interval_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
