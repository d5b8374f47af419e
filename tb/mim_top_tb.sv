// ============================================================================
// mim_top_tb.sv
// Self-checking testbench of the monitor top level
// ============================================================================

module mim_top_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES   = 16;
  localparam int HIST    = 1 << 17;
  localparam int RING    = 256;
  localparam int RECORDS = 8192;
  localparam int PLAN    = 8192;
  localparam int BLANK   = 136;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] A_ID             = 12'h000;
  localparam logic [11:0] A_CTRL           = 12'h004;
  localparam logic [11:0] A_DELAY          = 12'h008;
  localparam logic [11:0] A_INTERVAL       = 12'h00C;
  localparam logic [11:0] A_CYCLE_LIMIT    = 12'h010;
  localparam logic [11:0] A_STATUS         = 12'h014;
  localparam logic [11:0] A_SNAP_RELEASE   = 12'h018;
  localparam logic [11:0] A_OVERRUN        = 12'h01C;
  localparam logic [11:0] A_ALARM          = 12'h020;
  localparam logic [11:0] A_ERR_THRESH_LO  = 12'h024;
  localparam logic [11:0] A_ERR_THRESH_HI  = 12'h028;
  localparam logic [11:0] A_BURST_THRESH   = 12'h02C;
  localparam logic [11:0] A_HIST_CLEAR     = 12'h030;
  localparam logic [11:0] A_INTERVAL_COUNT = 12'h034;
  localparam logic [11:0] A_SNAP_BEATS     = 12'h180;
  localparam logic [11:0] A_SNAP_TOTAL     = 12'h188;
  localparam logic [11:0] A_HIST_X         = 12'h800;
  localparam logic [11:0] A_HIST_Y         = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h4D49_4D10;

  localparam logic [4:0] ACC_EN         = 5'b00001;
  localparam logic [4:0] FRAME_MODE     = 5'b00010;
  localparam logic [4:0] HIST_EN        = 5'b00100;
  localparam logic [4:0] ERR_ALARM_EN   = 5'b01000;
  localparam logic [4:0] BURST_ALARM_EN = 5'b10000;

  localparam int ST_SNAP_VALID    = 0;
  localparam int ST_SNAP_BY_LIMIT = 1;
  localparam int ST_HIST_IDLE     = 2;
  localparam int ST_CLEAR_BUSY    = 3;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic                 core_clk = 1'b0;
  logic                 core_rst_n;
  logic                 pclk = 1'b0;
  logic                 presetn;
  logic                 llr_valid;
  logic [64*LANES-1:0]  llr_data;
  logic                 cb_valid;
  logic                 cb_frame;
  logic [8*LANES-1:0]   cb_data;
  wire                  mon_alarm;
  wire                  mon_interval_done;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [3:0]           apb_pstrb;
  logic [2:0]           apb_pprot;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  logic                 scan_en;
  logic [16:0]          scan_in;
  wire  [16:0]          scan_out;

  mim_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .cb_valid          (cb_valid),
    .cb_frame          (cb_frame),
    .cb_data           (cb_data),
    .mon_alarm         (mon_alarm),
    .mon_interval_done (mon_interval_done),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control and failures
  // --------------------------------------------------------------------------

  string test_name;
  int    errors;
  int    notes;
  int    cyc;
  bit    core_checks;
  bit    apb_checks;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cyc, message);
    end
  endfunction

  function automatic void note(string message);
    notes = notes + 1;
    $display("NOTE cycle %0d: %s", cyc, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Two xorshift streams, so that the traffic does not depend on how many
  // numbers the test sequence draws
  longint unsigned gen_seed;
  longint unsigned test_seed;

  function automatic int unsigned gen_rand();
    gen_seed = gen_seed ^ (gen_seed << 13);
    gen_seed = gen_seed ^ (gen_seed >> 7);
    gen_seed = gen_seed ^ (gen_seed << 17);
    return gen_seed[47:16];
  endfunction

  function automatic int unsigned test_rand();
    test_seed = test_seed ^ (test_seed << 13);
    test_seed = test_seed ^ (test_seed >> 7);
    test_seed = test_seed ^ (test_seed << 17);
    return test_seed[47:16];
  endfunction

  function automatic int gen_range(int low, int high);
    return low + int'(gen_rand() % (high - low + 1));
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(test_rand() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    core_clk = 1'b0;
    forever begin
      #(core_low_ps * 0.001);
      core_clk = 1'b1;
      #(core_high_ps * 0.001);
      core_clk = 1'b0;
    end
  end

  // APB clock at 4.0 ns, started off a core edge so the two never settle
  // into a fixed phase. Every core-side event of the bench lies on a whole
  // picosecond and every pclk edge, and each bench delay after one, on a
  // half picosecond, so an APB step of the bench never meets a core_clk
  // edge in one time step.
  initial begin
    pclk = 1'b0;
    #1.2375;
    forever begin
      pclk = 1'b1;
      #2.0;
      pclk = 1'b0;
      #2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Bit metric
  // --------------------------------------------------------------------------

  // Chord table in units of 2^-14. The upper clamp at 0xFFFF is never reached:
  // the largest metric is 47274 (x = -128), so checks target 47274 and 0.
  function automatic int chord_start(int k);
    case (k)
      0:       return 378194;
      1:       return 330920;
      2:       return 283645;
      3:       return 236371;
      4:       return 189099;
      5:       return 141838;
      6:       return 94688;
      7:       return 49128;
      8:       return 15238;
      9:       return 2711;
      10:      return 385;
      11:      return 53;
      12:      return 7;
      13:      return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int chord_slope(int k);
    case (k)
      0:       return -2955;
      1:       return -2955;
      2:       return -2955;
      3:       return -2954;
      4:       return -2951;
      5:       return -2931;
      6:       return -2794;
      7:       return -2118;
      8:       return -836;
      9:       return -161;
      10:      return -23;
      11:      return -3;
      default: return 0;
    endcase
  endfunction

  function automatic int bit_metric(logic [7:0] llr, logic cbit);
    int x;
    int u;
    int k;
    int v;
    int m;
    x = int'($signed(llr));
    if (cbit) begin
      x = -x;
    end
    u = x + 128;
    k = u >> 4;
    if (k > 15) begin
      k = 15;
    end
    v = chord_start(k) + chord_slope(k) * (u - 16 * k);
    m = (v + 4) >>> 3;
    if (m < 0) begin
      m = 0;
    end
    if (m > 65535) begin
      m = 65535;
    end
    return m;
  endfunction

  // --------------------------------------------------------------------------
  // Port history
  // --------------------------------------------------------------------------

  logic [64*LANES-1:0] llr_ring   [RING];
  bit                  llrv_ring  [RING];
  logic [8*LANES-1:0]  cb_ring    [RING];
  bit                  cbv_ring   [RING];
  bit                  cbf_ring   [RING];

  // Corrected-bit beats scheduled by the generator
  bit                  sched_set  [RING];
  bit                  sched_v    [RING];
  bit                  sched_f    [RING];
  logic [8*LANES-1:0]  sched_cb   [RING];

  // --------------------------------------------------------------------------
  // Traffic generator
  // --------------------------------------------------------------------------

  int        gen_delay;
  bit        gen_quiet;
  int        gen_valid_pct;
  int        gen_err_mode;
  int        gen_ind_pm;
  bit        gen_frames;
  int        gen_frame_len;
  int        gen_frame_jitter;
  int        gen_frame_left;
  bit        gen_frame_noise;
  bit        gen_burst_bad   [2];
  int        gen_force_run   [2];
  bit        gen_single_flip;
  bit        gen_use_fixed;
  logic [7:0] gen_fixed_llr;
  bit        gen_fixed_cb;
  int        gen_beats;

  // Planned beats: each entry is a valid beat, preceded by its own number of
  // invalid cycles
  bit        plan_active;
  int        plan_len;
  int        plan_pos;
  int        plan_gap_left;
  int        plan_gap     [PLAN];
  bit [15:0] plan_mask    [PLAN][2];
  bit        plan_fixed   [PLAN];
  logic [7:0] plan_llr    [PLAN];
  bit        plan_cb      [PLAN];
  int        plan_end_count;
  int        plan_end_pos [PLAN];
  int        plan_end_pol [PLAN];

  function automatic int delay_latency(int delay);
    return (delay % 2 == 1) ? 6 : 7;
  endfunction

  function automatic bit [15:0] random_errors(int pol);
    bit [15:0] mask;
    int        single_lane;
    mask = '0;
    single_lane = gen_rand() % LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      bit errored;
      case (gen_err_mode)
        1: begin
          if (gen_force_run[pol] > 0) begin
            errored = 1'b1;
            gen_force_run[pol]--;
          end else begin
            if (gen_burst_bad[pol]) begin
              errored = (gen_rand() % 1000) < 900;
              if ((gen_rand() % 1000) < 60) begin
                gen_burst_bad[pol] = 1'b0;
              end
            end else begin
              errored = (gen_rand() % 1000) < 15;
              if ((gen_rand() % 1000) < 5) begin
                gen_burst_bad[pol] = 1'b1;
              end
            end
          end
        end
        2: errored = (gen_rand() % 1000) < gen_ind_pm;
        3: errored = (pol == 0) && (lane == single_lane);
        default: errored = 1'b0;
      endcase
      mask[lane] = errored;
    end
    return mask;
  endfunction

  // One beat whose symbol errors follow the masks
  function automatic void make_beat(bit [15:0] mask_x, bit [15:0] mask_y,
                                    output logic [64*LANES-1:0] llr,
                                    output logic [8*LANES-1:0] cb);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pol = 0; pol < 2; pol++) begin
        logic [3:0] flips;
        bit         errored;
        errored = pol ? mask_y[lane] : mask_x[lane];
        flips = 4'b0000;
        if (errored) begin
          flips = gen_single_flip ? 4'(1 << (gen_rand() % 4)) : 4'(1 + gen_rand() % 15);
        end
        for (int j = 0; j < 4; j++) begin
          logic       b;
          logic       sign;
          logic [6:0] magnitude;
          int         level;
          level = 4 * pol + j;
          b = gen_rand() % 2;
          sign = b ^ flips[j];
          magnitude = 7'(gen_rand());
          cb[8 * lane + level] = b;
          llr[64 * lane + 8 * level +: 8] = sign ? ~{1'b0, magnitude} : {1'b0, magnitude};
        end
      end
    end
  endfunction

  function automatic bit next_frame_flag();
    bit flag;
    if (!gen_frames) begin
      return 1'b0;
    end
    flag = (gen_frame_left <= 0);
    if (flag) begin
      gen_frame_left = gen_frame_len - 1;
      if (gen_frame_jitter > 0) begin
        gen_frame_left += gen_range(-gen_frame_jitter, gen_frame_jitter);
      end
    end else begin
      gen_frame_left--;
    end
    return flag;
  endfunction

  // Make the beat of cycle c: the LLRs go out now, the corrected bits
  // gen_delay cycles later
  function automatic void gen_step(int c, output logic [64*LANES-1:0] llr, output bit llr_v);
    bit                 paired;
    bit [15:0]          mask_x;
    bit [15:0]          mask_y;
    logic [8*LANES-1:0] cb;
    bit                 cb_v;
    bit                 cb_f;
    int                 slot;
    int                 entry;

    paired = 1'b0;
    entry = -1;
    if (gen_quiet) begin
      paired = 1'b0;
    end else if (plan_active) begin
      if (plan_gap_left > 0) begin
        plan_gap_left--;
      end else begin
        paired = 1'b1;
        entry = plan_pos;
        plan_pos++;
        if (plan_pos >= plan_len) begin
          plan_active = 1'b0;
        end else begin
          plan_gap_left = plan_gap[plan_pos];
        end
      end
    end else begin
      paired = (gen_rand() % 100) < gen_valid_pct;
    end

    for (int i = 0; i < 32; i++) begin
      llr[32 * i +: 32] = gen_rand();
    end
    for (int i = 0; i < 4; i++) begin
      cb[32 * i +: 32] = gen_rand();
    end

    if (paired) begin
      if (entry >= 0) begin
        mask_x = plan_mask[entry][0];
        mask_y = plan_mask[entry][1];
      end else begin
        mask_x = random_errors(0);
        mask_y = random_errors(1);
      end
      make_beat(mask_x, mask_y, llr, cb);
      if ((entry >= 0 && plan_fixed[entry]) || (entry < 0 && gen_use_fixed)) begin
        logic [7:0] value;
        bit         b;
        value = (entry >= 0) ? plan_llr[entry] : gen_fixed_llr;
        b = (entry >= 0) ? plan_cb[entry] : gen_fixed_cb;
        for (int i = 0; i < 8 * LANES; i++) begin
          llr[8 * i +: 8] = value;
          cb[i] = b;
        end
      end
      llr_v = 1'b1;
      cb_v = 1'b1;
      cb_f = next_frame_flag();
      gen_beats++;
    end else begin
      case (gen_rand() % 3)
        0: begin
          llr_v = 1'b0;
          cb_v = 1'b1;
        end
        1: begin
          llr_v = 1'b1;
          cb_v = 1'b0;
        end
        default: begin
          llr_v = 1'b0;
          cb_v = 1'b0;
        end
      endcase
      if (gen_quiet) begin
        cb_v = 1'b0;
      end
      cb_f = gen_frame_noise && (gen_rand() % 4 == 0);
    end

    slot = (c + gen_delay) % RING;
    sched_set[slot] = 1'b1;
    sched_v[slot] = cb_v;
    sched_f[slot] = cb_f;
    sched_cb[slot] = cb;
  endfunction

  // Plans

  // Loops outside the per-cycle model are kept rolled. Their bounds are
  // constants at most call sites, and unrolled they made the C++ of the
  // bench many times larger.
  function automatic void plan_reset();
    plan_active = 1'b0;
    plan_len = 0;
    plan_pos = 0;
    plan_end_count = 0;
  endfunction

  function automatic int plan_beat(int gap);
    plan_gap[plan_len] = gap;
    plan_mask[plan_len][0] = '0;
    plan_mask[plan_len][1] = '0;
    plan_fixed[plan_len] = 1'b0;
    plan_llr[plan_len] = '0;
    plan_cb[plan_len] = 1'b0;
    plan_len++;
    return plan_len - 1;
  endfunction

  function automatic void plan_beats(int count);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      void'(plan_beat(0));
    end
  endfunction

  // Mark `length` errored symbols ending just before (beat, lane)
  function automatic void plan_run(int pol, int beat, int lane, int length);
    int position;
    position = 16 * beat + lane;
    /*verilator unroll_disable*/
    for (int i = 1; i <= length; i++) begin
      if (position - i >= 0) begin
        plan_mask[(position - i) / 16][pol][(position - i) % 16] = 1'b1;
      end
    end
    plan_end_pos[plan_end_count] = position;
    plan_end_pol[plan_end_count] = pol;
    plan_end_count++;
  endfunction

  function automatic void plan_start();
    /*verilator unroll_disable*/
    for (int i = 0; i < plan_end_count; i++) begin
      int position;
      position = plan_end_pos[i];
      if (position / 16 < plan_len && plan_mask[position / 16][plan_end_pol[i]][position % 16]) begin
        $fatal(1, "plan: run end at symbol %0d overlaps another run", position);
      end
    end
    plan_pos = 0;
    plan_gap_left = plan_gap[0];
    plan_active = plan_len > 0;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model: register shadows
  // --------------------------------------------------------------------------

  logic [4:0]  m_ctrl;
  int          m_delay;
  logic [31:0] m_interval;
  int          m_cycle_limit;
  logic [47:0] m_err_thresh;
  logic [7:0]  m_burst_thresh;
  bit          m_alarm_err;
  bit          m_alarm_burst;

  // --------------------------------------------------------------------------
  // Reference model: beats at the accumulators
  // --------------------------------------------------------------------------

  // Arrays are indexed by accumulator cycle. The alternate set holds the
  // beats of a second delay while a change of D is checked.
  bit          beat_v    [HIST];
  bit          beat_f    [HIST];
  int          beat_m    [HIST][8];
  byte         beat_e    [HIST][8];
  bit [15:0]   beat_s    [HIST][2];
  byte         beat_short[HIST][6];
  shortint     beat_run  [HIST][2];

  bit          alt_on;
  int          alt_delay;
  int          alt_from;
  bit          alt_v     [HIST];
  int          alt_m     [HIST][8];
  byte         alt_e     [HIST][8];
  bit [15:0]   alt_s     [HIST][2];

  function automatic void compute_beat(int a, int delay, output bit valid, output bit frame,
                                       output int metric_sum [8], output byte error_sum [8],
                                       output bit [15:0] symbol_errors [2]);
    int u;
    int t;
    for (int j = 0; j < 8; j++) begin
      metric_sum[j] = 0;
      error_sum[j] = 0;
    end
    symbol_errors[0] = '0;
    symbol_errors[1] = '0;
    valid = 1'b0;
    frame = 1'b0;
    u = a - delay_latency(delay);
    t = u - delay;
    if (t < 1) begin
      return;
    end
    valid = cbv_ring[u % RING] && llrv_ring[t % RING];
    if (!valid) begin
      return;
    end
    frame = cbf_ring[u % RING];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level < 8; level++) begin
        logic [7:0] llr;
        logic       b;
        llr = llr_ring[t % RING][64 * lane + 8 * level +: 8];
        b = cb_ring[u % RING][8 * lane + level];
        metric_sum[level] += bit_metric(llr, b);
        if (llr[7] ^ b) begin
          error_sum[level] += 1;
          symbol_errors[level / 4][lane] = 1'b1;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model: intervals
  // --------------------------------------------------------------------------

  localparam int IV_IDLE   = 0;
  localparam int IV_WAIT   = 1;
  localparam int IV_UNSYNC = 2;
  localparam int IV_RUN    = 3;

  localparam int REC_OPEN      = 0;
  localparam int REC_LOADED    = 1;
  localparam int REC_CANCELLED = 2;

  int          iv_state;
  int          iv_start;
  int          iv_frames;
  int          iv_length;
  int          iv_limit;
  bit          iv_frame_mode;
  int          iv_enable_from;
  int          iv_enable_to;
  bit          ctrl_pending;
  bit          model_special;

  // Interval records: values 0-7 metric sums, 8-15 error sums, 16 beats,
  // 17 total errors
  int          rec_count;
  int          rec_start   [RECORDS];
  int          rec_end     [RECORDS];
  byte         rec_limit   [RECORDS];
  byte         rec_state   [RECORDS];
  bit          rec_special [RECORDS];
  longint      rec_value   [RECORDS][18];
  longint      rec_short   [RECORDS][6];

  bit          pulse_expected [HIST];
  bit          pulse_tentative[HIST];
  int          pulse_record   [HIST];
  bit          pulse_seen     [HIST];
  int          pulses_total;
  int          pulses_since_enable;
  int          pulse_last;

  function automatic void sum_range(int from, int to, output longint value [18], output longint short_runs [6]);
    for (int i = 0; i < 18; i++) begin
      value[i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      short_runs[i] = 0;
    end
    for (int a = from; a < to; a++) begin
      for (int i = 0; i < 6; i++) begin
        short_runs[i] += beat_short[a][i];
      end
      if (beat_v[a]) begin
        for (int j = 0; j < 8; j++) begin
          value[j] += beat_m[a][j];
          value[8 + j] += beat_e[a][j];
          value[17] += beat_e[a][j];
        end
        value[16] += 1;
      end
    end
  endfunction

  function automatic int interval_len();
    return (m_interval == 0) ? 1 : int'(m_interval);
  endfunction

  // Close the interval [iv_start, e)
  function automatic void close_interval(int e, int limit_kind);
    int k;
    if (rec_count >= RECORDS) begin
      fail("interval record table full");
      return;
    end
    k = rec_count;
    rec_count++;
    rec_start[k] = iv_start;
    rec_end[k] = e;
    rec_limit[k] = byte'(limit_kind);
    rec_state[k] = REC_OPEN;
    rec_special[k] = model_special;
    sum_range(iv_start, e, rec_value[k], rec_short[k]);
    pulse_expected[e + 1] = 1'b1;
    pulse_tentative[e + 1] = ctrl_pending;
    pulse_record[e + 1] = k;
    if (m_ctrl[3] && rec_value[k][17] > longint'(m_err_thresh) && !model_special) begin
      alarm_event(e, 0);
    end
    iv_start = e;
    iv_frames = 0;
    iv_length = interval_len();
    iv_limit = m_cycle_limit;
  endfunction

  function automatic void interval_step(int a);
    if (!m_ctrl[0]) begin
      iv_state = IV_IDLE;
      return;
    end
    case (iv_state)
      IV_WAIT: begin
        if (beat_v[a] && beat_f[a]) begin
          iv_state = IV_RUN;
          iv_start = a;
          iv_frames = 0;
          iv_length = interval_len();
          iv_limit = m_cycle_limit;
        end
      end
      IV_RUN: begin
        if (iv_frame_mode) begin
          bit by_frame;
          bit by_limit;
          by_limit = (a - iv_start) >= iv_limit;
          by_frame = 1'b0;
          if (beat_v[a] && beat_f[a]) begin
            iv_frames++;
            by_frame = iv_frames >= iv_length;
          end
          // A frame start in the first beat of an interval is never counted
          if (by_frame || by_limit) begin
            close_interval(a, by_frame ? 0 : 1);
          end
        end else begin
          while (a - iv_start >= ((iv_length < iv_limit) ? iv_length : iv_limit)) begin
            int step;
            step = (iv_length < iv_limit) ? iv_length : iv_limit;
            close_interval(iv_start + step, (iv_limit < iv_length) ? 1 : 0);
          end
        end
      end
      default: ;
    endcase
  endfunction

  // First cycle-mode pulse after ACC_EN rises: it fixes where the intervals
  // lie
  function automatic void interval_sync(int observed);
    int e;
    int step;
    iv_length = interval_len();
    step = (iv_length < iv_limit) ? iv_length : iv_limit;
    e = observed - 1;
    iv_start = e - step;
    if (iv_start < iv_enable_from || iv_start > iv_enable_to + 3) begin
      fail($sformatf("first interval after ACC_EN starts at cycle %0d, outside the CTRL write (cycles %0d to %0d)",
                     iv_start, iv_enable_from, iv_enable_to));
    end
    iv_state = IV_RUN;
    close_interval(e, (iv_limit < iv_length) ? 1 : 0);
  endfunction

  // --------------------------------------------------------------------------
  // Reference model: bursts and histogram
  // --------------------------------------------------------------------------

  int          run_length [2];
  longint      hist_model [8][256];
  bit          hist_known;
  int          long_runs;
  int          long_runs_copy [8];

  function automatic void burst_step(int a);
    for (int i = 0; i < 6; i++) begin
      beat_short[a][i] = 0;
    end
    beat_run[a][0] = shortint'(run_length[0]);
    beat_run[a][1] = shortint'(run_length[1]);
    if (!m_ctrl[0] && !m_ctrl[2]) begin
      run_length[0] = 0;
      run_length[1] = 0;
      return;
    end
    if (!beat_v[a]) begin
      return;
    end
    for (int pol = 0; pol < 2; pol++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat_s[a][pol][lane]) begin
          if (run_length[pol] < 255) begin
            run_length[pol]++;
          end
        end else if (run_length[pol] > 0) begin
          if (run_length[pol] <= 3) begin
            beat_short[a][3 * pol + run_length[pol] - 1]++;
          end else begin
            int copy;
            copy = 4 * pol + lane / 4;
            if (m_ctrl[2]) begin
              if (hist_model[copy][run_length[pol]] < 64'hFFFF_FFFF) begin
                hist_model[copy][run_length[pol]]++;
              end
              long_runs++;
              long_runs_copy[copy]++;
            end
            if (m_ctrl[4] && run_length[pol] > int'(m_burst_thresh)) begin
              alarm_event(a, 1);
            end
          end
          run_length[pol] = 0;
        end
      end
    end
  endfunction

  // Run counts over [from, to) from a given start state, for the checks
  // around a change of D or a reset. Beats in [gap_from, gap_to) are
  // skipped; before gap_from the alternate pairing is used when use_alt is
  // set.
  function automatic void replay_short(int from, int to, int start_x, int start_y,
                                       int gap_from, int gap_to, bit use_alt,
                                       output longint short_runs [6]);
    int length [2];
    length[0] = start_x;
    length[1] = start_y;
    for (int i = 0; i < 6; i++) begin
      short_runs[i] = 0;
    end
    for (int a = from; a < to; a++) begin
      bit        valid;
      bit [15:0] symbols [2];
      if (a >= gap_from && a < gap_to) begin
        continue;
      end
      if (use_alt && a < gap_from && a >= alt_from) begin
        valid = alt_v[a];
        symbols[0] = alt_s[a][0];
        symbols[1] = alt_s[a][1];
      end else begin
        valid = beat_v[a];
        symbols[0] = beat_s[a][0];
        symbols[1] = beat_s[a][1];
      end
      if (!valid) begin
        continue;
      end
      for (int pol = 0; pol < 2; pol++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (symbols[pol][lane]) begin
            if (length[pol] < 255) begin
              length[pol]++;
            end
          end else begin
            if (length[pol] > 0 && length[pol] <= 3) begin
              short_runs[3 * pol + length[pol] - 1]++;
            end
            length[pol] = 0;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model: alarm
  // --------------------------------------------------------------------------

  bit          alarm_seen  [HIST];
  bit          alarm_care  [HIST];
  bit          alarm_value [HIST];
  int          alarm_free_from;
  int          alarm_err_from;
  bit          alarm_clear_pending;

  // The error alarm is exact: mon_alarm rises two cycles after the
  // accumulator cycle of the end. The burst alarm has a window of a few
  // cycles, because the burst unit sees the run before the accumulators do.
  function automatic void alarm_event(int a, int which);
    if (which == 0) begin
      if (!m_alarm_err) begin
        m_alarm_err = 1'b1;
        alarm_err_from = a + 2;
      end
      return;
    end
    m_alarm_burst = 1'b1;
    for (int i = a - 4; i <= a; i++) begin
      if (i >= 0) begin
        alarm_care[i] = 1'b0;
      end
    end
    if (alarm_free_from < a + 9) begin
      alarm_free_from = a + 9;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Snapshot bank state as the model sees it
  // --------------------------------------------------------------------------

  bit          snap_loaded_any;
  int          bank_record;
  bit          release_pending;
  int          release_from;
  int          release_to;
  int          overrun_base;
  int          overrun_loads;

  // --------------------------------------------------------------------------
  // Reference model: one accumulator cycle
  // --------------------------------------------------------------------------

  function automatic void model_step(int a);
    bit        valid;
    bit        frame;
    int        metric_sum [8];
    byte       error_sum [8];
    bit [15:0] symbol_errors [2];

    compute_beat(a, m_delay, valid, frame, metric_sum, error_sum, symbol_errors);
    beat_v[a] = valid;
    beat_f[a] = frame;
    for (int j = 0; j < 8; j++) begin
      beat_m[a][j] = metric_sum[j];
      beat_e[a][j] = error_sum[j];
    end
    beat_s[a][0] = symbol_errors[0];
    beat_s[a][1] = symbol_errors[1];

    if (alt_on) begin
      compute_beat(a, alt_delay, valid, frame, metric_sum, error_sum, symbol_errors);
      alt_v[a] = valid;
      for (int j = 0; j < 8; j++) begin
        alt_m[a][j] = metric_sum[j];
        alt_e[a][j] = error_sum[j];
      end
      alt_s[a][0] = symbol_errors[0];
      alt_s[a][1] = symbol_errors[1];
    end

    burst_step(a);
    interval_step(a);

    alarm_value[a] = (m_alarm_err && a >= alarm_err_from) || m_alarm_burst;
    alarm_care[a] = (a >= alarm_free_from) && !alarm_clear_pending;
  endfunction

  // Core reset as the model sees it
  function automatic void model_core_reset();
    m_ctrl = '0;
    m_delay = 128;
    m_interval = 32'h0010_0000;
    m_cycle_limit = 32'h1000_0000;
    m_err_thresh = 48'hFFFF_FFFF_FFFF;
    m_burst_thresh = 8'hFF;
    m_alarm_err = 1'b0;
    m_alarm_burst = 1'b0;
    iv_state = IV_IDLE;
    iv_limit = m_cycle_limit;
    run_length[0] = 0;
    run_length[1] = 0;
    pulses_total = 0;
    pulses_since_enable = 0;
    snap_loaded_any = 1'b0;
    bank_record = -1;
    release_pending = 1'b0;
    release_from = 0;
    release_to = 0;
    overrun_base = rec_count;
    overrun_loads = 0;
    for (int i = cyc - 2; i < cyc + 8; i++) begin
      if (i >= 0) begin
        pulse_expected[i] = 1'b0;
      end
    end
    for (int k = 0; k < rec_count; k++) begin
      if (rec_state[k] == REC_OPEN) begin
        rec_state[k] = REC_CANCELLED;
      end
    end
  endfunction


  // --------------------------------------------------------------------------
  // Core-clock driver and output checks
  // --------------------------------------------------------------------------

  int   core_rise;
  real  core_rise_time;
  int   alarm_lag;
  logic alarm_sampled;

  // Outputs of cycle o, sampled half a cycle before the edge that ends it
  function automatic void observe(int o);
    alarm_sampled = mon_alarm;
    pulse_seen[o] = (mon_interval_done === 1'b1);
    alarm_seen[o] = (mon_alarm === 1'b1);
    if (!core_checks) begin
      return;
    end

    if ($isunknown(mon_interval_done) || $isunknown(mon_alarm)) begin
      fail($sformatf("unknown output after reset: mon_interval_done=%b mon_alarm=%b", mon_interval_done, mon_alarm));
    end

    if (pulse_seen[o]) begin
      pulses_total++;
      pulses_since_enable++;
      pulse_last = o;
    end

    if (pulse_expected[o]) begin
      if (!pulse_seen[o]) begin
        if (pulse_tentative[o]) begin
          rec_state[pulse_record[o]] = REC_CANCELLED;
        end else begin
          fail($sformatf("mon_interval_done missing in cycle %0d for the interval end at accumulator cycle %0d",
                         o, o - 1));
        end
      end
    end else if (pulse_seen[o]) begin
      if (iv_state == IV_UNSYNC) begin
        interval_sync(o);
      end else begin
        fail($sformatf("unexpected mon_interval_done in cycle %0d (model state %0d, interval from %0d)",
                       o, iv_state, iv_start));
      end
    end

    if (o - alarm_lag > core_rise + 8) begin
      int checked;
      checked = o - alarm_lag;
      if (alarm_care[checked] && alarm_seen[checked] != alarm_value[checked]) begin
        fail($sformatf("mon_alarm is %b in cycle %0d, expected %b", alarm_seen[checked], checked,
                       alarm_value[checked]));
        alarm_free_from = o + 2;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
  end

  // The inputs of cycle c are driven, and the outputs that it shows are
  // sampled, at the falling edge before the edge that ends it. Test tasks
  // change the generator and the model only at or just after rising edges
  // and on APB steps, so they never share a time step with this process.
  always @(negedge core_clk) begin
    int                  c;
    int                  slot;
    logic [64*LANES-1:0] llr;
    bit                  llr_v;

    c = cyc;
    if (c >= HIST - 8) begin
      $display("BENCH FAIL: run longer than the recorded history (%0d cycles)", HIST);
      $fatal(1, "history exhausted");
    end

    gen_step(c, llr, llr_v);
    slot = c % RING;
    llr_valid <= llr_v;
    llr_data <= llr;
    llr_ring[slot] = llr;
    llrv_ring[slot] = llr_v;
    if (sched_set[slot]) begin
      cb_valid <= sched_v[slot];
      cb_frame <= sched_f[slot];
      cb_data <= sched_cb[slot];
      cbv_ring[slot] = sched_v[slot];
      cbf_ring[slot] = sched_f[slot];
      cb_ring[slot] = sched_cb[slot];
    end else begin
      cb_valid <= 1'b0;
      cb_frame <= 1'b0;
      cb_data <= '0;
      cbv_ring[slot] = 1'b0;
      cbf_ring[slot] = 1'b0;
      cb_ring[slot] = '0;
    end
    sched_set[slot] = 1'b0;

    model_step(c);
    observe(c);
  end

  // --------------------------------------------------------------------------
  // APB-clock checks
  // --------------------------------------------------------------------------

  int          pclk_count;
  int          apb_reset_edges;
  logic        pready_sampled;
  logic        pslverr_sampled;
  logic [31:0] prdata_sampled;

  // APB outputs are sampled at the falling edge, half a cycle after the edge
  // that set them, and read at the next rising edge
  always @(negedge pclk) begin
    pready_sampled <= apb_pready;
    pslverr_sampled <= apb_pslverr;
    prdata_sampled <= apb_prdata;
  end

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    if (presetn !== 1'b1) begin
      apb_reset_edges <= apb_reset_edges + 1;
      // The APB side sees its reset two edges late
      if (apb_checks && apb_reset_edges >= 3 && pready_sampled !== 1'b0) begin
        fail($sformatf("apb_pready is %b during the APB reset", pready_sampled));
      end
    end else begin
      apb_reset_edges <= 0;
    end
    if (apb_checks && presetn === 1'b1) begin
      if ($isunknown(pready_sampled) || $isunknown(pslverr_sampled)) begin
        fail($sformatf("unknown APB output after reset: pready=%b pslverr=%b", pready_sampled, pslverr_sampled));
      end
      if (apb_psel && apb_penable && pready_sampled === 1'b1 && !apb_pwrite && !pslverr_sampled
          && $isunknown(prdata_sampled)) begin
        fail($sformatf("unknown apb_prdata on a read of 0x%03h", apb_paddr));
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------

  int  apb_from;
  int  apb_to;
  int  apb_pulses_from;
  real apb_setup_time;
  real apb_access_time;
  int  apb_wait;

  // Every timed helper that is called from many places runs in a process of
  // its own. The caller posts the arguments, raises the busy flag and waits
  // for it to fall, so the simulator does not copy the helper's body into
  // every caller.
  bit          apb_transfer_busy = 1'b0;
  bit          apb_transfer_write;
  logic [11:0] apb_transfer_addr;
  logic [31:0] apb_transfer_wdata;
  logic [3:0]  apb_transfer_strb;
  bit          apb_transfer_now;
  logic [31:0] apb_transfer_rdata;
  bit          apb_transfer_error;
  bit          apb_transfer_done;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, input bit now,
                              output logic [31:0] rdata, output bit error, output bit done);
    apb_transfer_write = write;
    apb_transfer_addr = addr;
    apb_transfer_wdata = wdata;
    apb_transfer_strb = strb;
    apb_transfer_now = now;
    apb_transfer_busy = 1'b1;
    wait (!apb_transfer_busy);
    rdata = apb_transfer_rdata;
    error = apb_transfer_error;
    done = apb_transfer_done;
  endtask

  // One transfer. With now set, the setup phase starts at the current pclk
  // edge. Signals change 0.1 ns after an edge, because a task started from
  // an initial block cannot drive with a nonblocking assignment in every
  // simulator. A transfer is dropped when presetn is low at an edge.
  task automatic apb_transfer_body(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [3:0] strb, input bit now, output logic [31:0] rdata,
                                   output bit error, output bit done);
    int waited;
    if (!now) begin
      @(posedge pclk);
    end
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    apb_from = cyc;
    apb_pulses_from = pulses_total;
    apb_setup_time = $realtime;
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : test_rand();
    apb_pstrb = write ? strb : 4'b0000;
    apb_pprot = 3'(test_rand());
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (waited == 0) begin
        apb_access_time = $realtime;
      end
      if (presetn !== 1'b1) begin
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (pready_sampled === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of 0x%03h not completed after 400 pclk cycles", write ? "write" : "read", addr));
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    apb_wait = waited;
    rdata = prdata_sampled;
    error = pslverr_sampled;
    apb_to = cyc;
    done = 1'b1;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  always begin
    wait (apb_transfer_busy);
    apb_transfer_body(apb_transfer_write, apb_transfer_addr, apb_transfer_wdata, apb_transfer_strb,
                      apb_transfer_now, apb_transfer_rdata, apb_transfer_error, apb_transfer_done);
    apb_transfer_busy = 1'b0;
  end

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, addr, '0, 4'b0000, 1'b0, data, error, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h dropped", addr));
    end else if (error) begin
      fail($sformatf("read of 0x%03h ended with apb_pslverr", addr));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'b1111);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(1'b1, addr, data, strb, 1'b0, unused, error, done);
    if (!done) begin
      fail($sformatf("write of 0x%03h dropped", addr));
    end else if (error) begin
      fail($sformatf("write of 0x%03h ended with apb_pslverr", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit          error;
    bit          done;
    apb_transfer(write, addr, data, 4'b1111, 1'b0, unused, error, done);
    if (!done || !error) begin
      fail($sformatf("%s: %s of 0x%03h ended without apb_pslverr", what, write ? "write" : "read", addr));
    end
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cycle(input int target);
    while (cyc < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_pulses(input int count);
    int target;
    int limit;
    target = pulses_total + count;
    limit = cyc + 20000;
    while (pulses_total < target) begin
      @(posedge core_clk);
      if (cyc > limit) begin
        fail($sformatf("no mon_interval_done for 20000 cycles (waiting for %0d more)", target - pulses_total));
        return;
      end
    end
  endtask

  task automatic wait_plan_done();
    while (plan_active) begin
      @(posedge core_clk);
    end
    wait_core(gen_delay + 12);
  endtask

  // --------------------------------------------------------------------------
  // Register shadows and control writes
  // --------------------------------------------------------------------------

  function automatic int clamp_delay(logic [31:0] value);
    if (value < 2) begin
      return 2;
    end
    if (value > 128) begin
      return 128;
    end
    return int'(value);
  endfunction

  function automatic int clamp_limit(logic [31:0] value);
    if (value == 0) begin
      return 1;
    end
    if (value > 32'h1000_0000) begin
      return 32'h1000_0000;
    end
    return int'(value);
  endfunction

  // CTRL changes are written while no paired beat is in flight. ACC_EN
  // rising takes effect in the model at once, so that early pulses of a
  // short interval are not taken as unexpected.
  bit         ctrl_write_busy = 1'b0;
  logic [4:0] ctrl_write_value;

  task automatic ctrl_write(input logic [4:0] value);
    ctrl_write_value = value;
    ctrl_write_busy = 1'b1;
    wait (!ctrl_write_busy);
  endtask

  task automatic ctrl_write_body(input logic [4:0] value);
    logic [4:0] previous;
    previous = m_ctrl;
    gen_quiet = 1'b1;
    wait_core(gen_delay + 16);
    if (value[0] && !previous[0]) begin
      reg_write(A_OVERRUN, test_rand());
      overrun_base = rec_count;
      overrun_loads = 0;
      iv_frame_mode = value[1];
      iv_limit = m_cycle_limit;
      iv_length = interval_len();
      iv_enable_from = cyc;
      iv_enable_to = HIST;
      pulses_since_enable = 0;
      iv_state = value[1] ? IV_WAIT : IV_UNSYNC;
      m_ctrl[0] = 1'b1;
      m_ctrl[1] = value[1];
    end
    if (value[0] && previous[0] && value[1] != previous[1]) begin
      $fatal(1, "bench: FRAME_MODE changed while ACC_EN is set");
    end
    ctrl_pending = 1'b1;
    reg_write(A_CTRL, {27'b0, value});
    if (value[0] && !previous[0]) begin
      iv_enable_to = apb_to;
    end
    m_ctrl = value;
    if (!value[0]) begin
      iv_state = IV_IDLE;
    end
    wait_core(4);
    ctrl_pending = 1'b0;
    gen_quiet = 1'b0;
  endtask

  always begin
    wait (ctrl_write_busy);
    ctrl_write_body(ctrl_write_value);
    ctrl_write_busy = 1'b0;
  end

  bit set_delay_busy = 1'b0;
  int set_delay_value;

  task automatic set_delay(input int value);
    set_delay_value = value;
    set_delay_busy = 1'b1;
    wait (!set_delay_busy);
  endtask

  task automatic set_delay_body(input int value);
    if (m_ctrl[0] || m_ctrl[2]) begin
      $fatal(1, "bench: DELAY set while counting");
    end
    gen_quiet = 1'b1;
    wait_core(gen_delay + 16);
    reg_write(A_DELAY, value);
    m_delay = clamp_delay(value);
    gen_delay = m_delay;
    wait_core(BLANK + 20);
    gen_quiet = 1'b0;
  endtask

  always begin
    wait (set_delay_busy);
    set_delay_body(set_delay_value);
    set_delay_busy = 1'b0;
  end

  task automatic set_interval(input logic [31:0] value);
    reg_write(A_INTERVAL, value);
    m_interval = value;
  endtask

  task automatic set_cycle_limit(input logic [31:0] value);
    reg_write(A_CYCLE_LIMIT, value);
    m_cycle_limit = clamp_limit(value);
  endtask

  // --------------------------------------------------------------------------
  // Snapshot bank
  // --------------------------------------------------------------------------

  logic [31:0] bank_words [42];
  bit          bank_read_word [42];
  int          loads_by_limit;
  int          loads_total;

  function automatic logic [11:0] bank_addr(int i);
    if (i < 16) begin
      return 12'h100 + 12'(4 * i);
    end
    if (i < 32) begin
      return 12'h140 + 12'(4 * (i - 16));
    end
    if (i < 36) begin
      return 12'h180 + 12'(4 * (i - 32));
    end
    return 12'h190 + 12'(4 * (i - 36));
  endfunction

  function automatic logic [31:0] bank_expected(int k, int i);
    logic [47:0] value;
    if (i < 36) begin
      int field;
      field = i / 2;
      if (i >= 32) begin
        field = 16 + (i - 32) / 2;
      end
      value = 48'(rec_value[k][field]);
      return (i % 2 == 0) ? value[31:0] : {16'b0, value[47:32]};
    end
    return 32'(rec_short[k][i - 36]);
  endfunction

  function automatic string bank_name(int i);
    string kind;
    if (i < 16) begin
      return $sformatf("SNAP_METRIC[%0d] %s", i / 2, (i % 2) ? "high" : "low");
    end
    if (i < 32) begin
      return $sformatf("SNAP_ERRORS[%0d] %s", (i - 16) / 2, (i % 2) ? "high" : "low");
    end
    if (i < 34) begin
      return $sformatf("SNAP_BEATS %s", (i % 2) ? "high" : "low");
    end
    if (i < 36) begin
      return $sformatf("SNAP_TOTAL_ERRORS %s", (i % 2) ? "high" : "low");
    end
    kind = (i - 36 < 3) ? "X" : "Y";
    return $sformatf("SNAP_SHORT[%0d] (%s, length %0d)", i - 36, kind, (i - 36) % 3 + 1);
  endfunction

  // Full bank, or only the words that tell intervals apart
  task automatic bank_read(input bit partial);
    /*verilator unroll_disable*/
    for (int i = 0; i < 42; i++) begin
      bank_read_word[i] = !partial || i == 0 || i == 32 || i == 34 || i == 36;
      if (bank_read_word[i]) begin
        reg_read(bank_addr(i), bank_words[i]);
      end
    end
  endtask

  function automatic int bank_mismatches(int k);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 42; i++) begin
      if (bank_read_word[i] && bank_words[i] !== bank_expected(k, i)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void bank_report(int k, string why);
    int shown;
    fail($sformatf("%s: snapshot bank does not match the interval [%0d, %0d) (record %0d, %0d beats)",
                   why, rec_start[k], rec_end[k], k, rec_value[k][16]));
    shown = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 42; i++) begin
      if (bank_read_word[i] && bank_words[i] !== bank_expected(k, i) && shown < 8) begin
        $display("    %-28s read 0x%08h expected 0x%08h", bank_name(i), bank_words[i], bank_expected(k, i));
        shown++;
      end
    end
  endfunction

  function automatic int first_open(int from);
    /*verilator unroll_disable*/
    for (int k = from; k < rec_count; k++) begin
      if (rec_state[k] == REC_OPEN) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Work out which interval the bank holds, and check that it is the one
  // that the release rules allow. An interval that ended while the STATUS
  // read was in flight is a candidate, because the core samples STATUS some
  // cycles after the setup phase.
  function automatic int bank_identify(bit by_limit, int read_done);
    int from;
    int allowed;
    if (snap_loaded_any && !release_pending) begin
      if (bank_mismatches(bank_record) != 0) begin
        bank_report(bank_record, "bank changed while held");
      end
      return bank_record;
    end

    from = snap_loaded_any ? bank_record + 1 : overrun_base;
    allowed = -1;
    /*verilator unroll_disable*/
    for (int k = from; k < rec_count; k++) begin
      if (rec_state[k] != REC_OPEN || rec_end[k] + 1 >= read_done) begin
        continue;
      end
      if (allowed < 0) begin
        allowed = k;
      end
      if (bank_mismatches(k) == 0) begin
        if (release_pending && rec_end[k] < release_from) begin
          fail($sformatf("bank loaded at the end in cycle %0d, before the release (cycles %0d to %0d)",
                         rec_end[k], release_from, release_to));
        end
        if (!release_pending && k != allowed) begin
          fail($sformatf("first end after the bank was free (cycle %0d) did not load; cycle %0d did",
                         rec_end[allowed], rec_end[k]));
        end
        /*verilator unroll_disable*/
        for (int j = from; j < k; j++) begin
          if (rec_state[j] == REC_OPEN && release_pending && rec_end[j] > release_to + 1) begin
            fail($sformatf("end in cycle %0d came after the release (done in cycle %0d) but did not load",
                           rec_end[j], release_to));
          end
        end
        if (rec_limit[k] != 2 && by_limit != rec_limit[k]) begin
          fail($sformatf("STATUS.SNAP_BY_LIMIT is %0d for the interval ending in cycle %0d, expected %0d",
                         by_limit, rec_end[k], rec_limit[k]));
        end
        rec_state[k] = REC_LOADED;
        bank_record = k;
        snap_loaded_any = 1'b1;
        release_pending = 1'b0;
        if (k >= overrun_base) begin
          overrun_loads++;
        end
        loads_total++;
        if (rec_limit[k] == 1) begin
          loads_by_limit++;
        end
        return k;
      end
    end
    if (allowed < 0) begin
      fail("STATUS.SNAP_VALID is set but no interval has ended");
    end else begin
      bank_report(allowed, "no ended interval match_count");
    end
    return -1;
  endfunction

  // OVERRUN counts every end that found the bank held
  task automatic check_overrun();
    logic [31:0] data;
    int          low;
    int          high;
    reg_read(A_OVERRUN, data);
    low = 0;
    high = 0;
    /*verilator unroll_disable*/
    for (int k = overrun_base; k < rec_count; k++) begin
      if (rec_state[k] == REC_CANCELLED) begin
        continue;
      end
      if (rec_end[k] + 1 < apb_from) begin
        low++;
        high++;
      end else if (rec_end[k] + 1 <= apb_to) begin
        high++;
      end
    end
    low -= overrun_loads;
    high -= overrun_loads;
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("OVERRUN reads %0d, expected %0d to %0d", data, low, high));
    end
  endtask

  // INTERVAL_COUNT against the pulses seen on mon_interval_done
  task automatic check_interval_count();
    logic [31:0] data;
    reg_read(A_INTERVAL_COUNT, data);
    if (int'(data) < apb_pulses_from || int'(data) > pulses_total) begin
      fail($sformatf("INTERVAL_COUNT reads %0d, expected %0d to %0d (pulses seen on mon_interval_done)",
                     data, apb_pulses_from, pulses_total));
    end
  endtask

  // The data and strobe are drawn in separate statements, because the order
  // in which a simulator evaluates the arguments of one call is not defined
  task automatic snap_release();
    logic [31:0] data;
    logic [3:0]  strobe;
    data = test_rand();
    strobe = 4'(test_rand());
    reg_write(A_SNAP_RELEASE, data, strobe);
    release_pending = 1'b1;
    release_from = apb_from;
    release_to = apb_to;
  endtask

  // Poll STATUS; when the bank is loaded, check it, the counters, and
  // release it
  bit snap_service_busy = 1'b0;
  bit snap_service_partial;
  int snap_service_record;

  task automatic snap_service(input bit partial, output int record);
    snap_service_partial = partial;
    snap_service_busy = 1'b1;
    wait (!snap_service_busy);
    record = snap_service_record;
  endtask

  task automatic snap_service_body(input bit partial, output int record);
    logic [31:0] status;
    int          read_from;
    int          read_done;
    record = -1;
    reg_read(A_STATUS, status);
    read_from = apb_from;
    read_done = apb_to;
    if (m_ctrl[2] && status[ST_HIST_IDLE]) begin
      fail("STATUS.HIST_IDLE is set while HIST_EN is 1");
    end
    if (status[ST_CLEAR_BUSY] && status[ST_HIST_IDLE]) begin
      fail("STATUS.CLEAR_BUSY and HIST_IDLE are both set");
    end
    if (!status[ST_SNAP_VALID]) begin
      if (snap_loaded_any && !release_pending) begin
        fail("STATUS.SNAP_VALID cleared while the bank was held");
      end
      /*verilator unroll_disable*/
      for (int k = snap_loaded_any ? bank_record + 1 : overrun_base; k < rec_count; k++) begin
        if (rec_state[k] == REC_OPEN && rec_end[k] + 3 < read_from
            && (!release_pending || rec_end[k] > release_to + 1)) begin
          fail($sformatf("interval end in cycle %0d found the bank free but STATUS.SNAP_VALID is 0", rec_end[k]));
          rec_state[k] = REC_CANCELLED;
        end
      end
      return;
    end
    bank_read(partial);
    record = bank_identify(status[ST_SNAP_BY_LIMIT], read_done);
    check_overrun();
    check_interval_count();
    snap_release();
  endtask

  always begin
    wait (snap_service_busy);
    snap_service_body(snap_service_partial, snap_service_record);
    snap_service_busy = 1'b0;
  end

  bit serve_until_busy = 1'b0;
  int serve_until_target;
  int serve_until_min_loads;

  task automatic serve_until(input int target, input int min_loads = 0);
    serve_until_target = target;
    serve_until_min_loads = min_loads;
    serve_until_busy = 1'b1;
    wait (!serve_until_busy);
  endtask

  task automatic serve_until_body(input int target, input int min_loads);
    int record;
    int loads;
    loads = 0;
    while (cyc < target || loads < min_loads) begin
      snap_service(1'b0, record);
      if (record >= 0) begin
        loads++;
      end
      if (cyc > target + 30000) begin
        fail($sformatf("only %0d of %0d snapshots loaded", loads, min_loads));
        return;
      end
    end
  endtask

  always begin
    wait (serve_until_busy);
    serve_until_body(serve_until_target, serve_until_min_loads);
    serve_until_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Histogram
  // --------------------------------------------------------------------------

  function automatic logic [31:0] hist_expected(int pol, int bin);
    longint sum;
    sum = 0;
    for (int group = 0; group < 4; group++) begin
      sum += hist_model[4 * pol + group][bin];
    end
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  task automatic hist_wait_idle();
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      reg_read(A_STATUS, status);
      if (status[ST_HIST_IDLE] && !status[ST_CLEAR_BUSY]) begin
        return;
      end
    end
    fail("STATUS.HIST_IDLE never set");
  endtask

  task automatic hist_check(input int pol, input int bin);
    logic [31:0] data;
    reg_read((pol ? A_HIST_Y : A_HIST_X) + 12'(4 * bin), data);
    if (hist_known && data !== hist_expected(pol, bin)) begin
      fail($sformatf("HIST_%s[%0d] reads 0x%08h, expected 0x%08h (copies %0d %0d %0d %0d)",
                     pol ? "Y" : "X", bin, data, hist_expected(pol, bin),
                     hist_model[4 * pol][bin], hist_model[4 * pol + 1][bin],
                     hist_model[4 * pol + 2][bin], hist_model[4 * pol + 3][bin]));
    end
  endtask

  bit hist_check_range_busy = 1'b0;
  int hist_check_range_low;
  int hist_check_range_high;

  task automatic hist_check_range(input int low, input int high);
    hist_check_range_low = low;
    hist_check_range_high = high;
    hist_check_range_busy = 1'b1;
    wait (!hist_check_range_busy);
  endtask

  task automatic hist_check_range_body(input int low, input int high);
    hist_wait_idle();
    /*verilator unroll_disable*/
    for (int pol = 0; pol < 2; pol++) begin
      /*verilator unroll_disable*/
      for (int bin = low; bin <= high; bin++) begin
        hist_check(pol, bin);
      end
    end
  endtask

  always begin
    wait (hist_check_range_busy);
    hist_check_range_body(hist_check_range_low, hist_check_range_high);
    hist_check_range_busy = 1'b0;
  end

  bit hist_clear_busy = 1'b0;

  task automatic hist_clear();
    hist_clear_busy = 1'b1;
    wait (!hist_clear_busy);
  endtask

  task automatic hist_clear_body();
    reg_write(A_HIST_CLEAR, test_rand());
    hist_wait_idle();
    /*verilator unroll_disable*/
    for (int copy = 0; copy < 8; copy++) begin
      /*verilator unroll_disable*/
      for (int bin = 0; bin < 256; bin++) begin
        hist_model[copy][bin] = 0;
      end
    end
    hist_known = 1'b1;
  endtask

  always begin
    wait (hist_clear_busy);
    hist_clear_body();
    hist_clear_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int core_min;
  int apb_min;

  // core_rst_n changes just after an edge, so that it is first sampled at
  // the end of the cycle that core_rise names
  real core_rise_planned;
  bit  core_reset_busy = 1'b0;
  int  core_reset_cycles;

  task automatic core_reset(input int cycles);
    core_reset_cycles = cycles;
    core_reset_busy = 1'b1;
    wait (!core_reset_busy);
  endtask

  task automatic core_reset_body(input int cycles);
    @(posedge core_clk);
    #0.05;
    core_rise_planned = $realtime + cycles * (core_low_ps + core_high_ps) * 0.001;
    core_rst_n = 1'b0;
    core_checks = 1'b0;
    model_core_reset();
    repeat (cycles) @(posedge core_clk);
    core_rise = cyc + 1;
    core_rise_time = $realtime;
    #0.05;
    core_rst_n = 1'b1;
    fork
      begin
        wait_core(6);
        core_checks = 1'b1;
      end
    join_none
  endtask

  always begin
    wait (core_reset_busy);
    core_reset_body(core_reset_cycles);
    core_reset_busy = 1'b0;
  end

  // Reads around the end of a core reset

  // Edges are counted from the rise of core_rst_n, and an edge at the same
  // instant as the rise is not after it. Negative counts lie in the reset.
  int probe_edges [8];
  int probe_edge5_errors;
  int probe_total;
  int probe_resets;

  function automatic int edge_after_rise(real time_ns);
    return int'($ceil((time_ns - core_rise_planned) / 4.0 - 0.0001));
  endfunction

  // Targets 1 to 6 in turn, shifted by one every six resets so that no
  // target stays tied to one reset offset of the caller's loops
  function automatic int next_probe_target();
    int target;
    target = 1 + (probe_resets + probe_resets / 6) % 6;
    probe_resets++;
    return target;
  endfunction

  // Forked with the reset. The first read has its access phase at pclk edge
  // target after the rise, or later if the requester is still busy, and it
  // is repeated until it completes.
  bit probe_busy = 1'b0;
  int probe_target;

  task automatic reset_probe(input int target);
    probe_target = target;
    probe_busy = 1'b1;
    wait (!probe_busy);
  endtask

  task automatic reset_probe_body(input int target);
    logic [31:0] data;
    bit          error;
    bit          done;
    int          edge_index;
    int          attempts;

    wait (core_rst_n === 1'b0);
    forever begin
      @(posedge pclk);
      if (!apb_transfer_busy && edge_after_rise($realtime) >= target - 2) begin
        break;
      end
    end

    attempts = 0;
    forever begin
      apb_transfer(1'b0, A_ID, '0, 4'b0000, 1'b1, data, error, done);
      attempts++;
      if (done) begin
        edge_index = edge_after_rise(apb_access_time);
        probe_total++;
        probe_edges[edge_index < 0 ? 0 : (edge_index > 7 ? 7 : edge_index)]++;
        if (edge_index == 5 && error) begin
          probe_edge5_errors++;
        end
        if (!error && edge_index <= 4) begin
          fail($sformatf("read with its access phase at pclk edge %0d after core_rst_n rose completed without apb_pslverr",
                         edge_index));
        end
        if (error && edge_index >= 6) begin
          fail($sformatf("read with its access phase at pclk edge %0d after core_rst_n rose ended with apb_pslverr",
                         edge_index));
          break;
        end
        if (!error) begin
          if (data !== ID_VALUE) begin
            fail($sformatf("first read after a core reset returned OKAY with 0x%08h", data));
          end
          break;
        end
      end
      if (attempts >= 20) begin
        fail($sformatf("no read completed in 20 attempts after core_rst_n rose at %0.3f ns", core_rise_planned));
        break;
      end
    end
  endtask

  always begin
    wait (probe_busy);
    reset_probe_body(probe_target);
    probe_busy = 1'b0;
  end

  bit check_reset_values_busy = 1'b0;

  task automatic check_reset_values();
    check_reset_values_busy = 1'b1;
    wait (!check_reset_values_busy);
  endtask

  task automatic check_reset_values_body();
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CTRL, 32'h0, "CTRL after reset");
    reg_expect(A_DELAY, 32'd128, "DELAY after reset");
    reg_expect(A_INTERVAL, 32'h0010_0000, "INTERVAL after reset");
    reg_expect(A_CYCLE_LIMIT, 32'h1000_0000, "CYCLE_LIMIT after reset");
    reg_expect(A_STATUS, 32'h4, "STATUS after reset");
    reg_expect(A_OVERRUN, 32'h0, "OVERRUN after reset");
    reg_expect(A_ALARM, 32'h0, "ALARM after reset");
    reg_expect(A_ERR_THRESH_LO, 32'hFFFF_FFFF, "ERR_THRESH_LO after reset");
    reg_expect(A_ERR_THRESH_HI, 32'h0000_FFFF, "ERR_THRESH_HI after reset");
    reg_expect(A_BURST_THRESH, 32'h0000_00FF, "BURST_THRESH after reset");
    reg_expect(A_INTERVAL_COUNT, 32'h0, "INTERVAL_COUNT after reset");
    reg_expect(12'h100, 32'h0, "SNAP_METRIC[0] before the first load");
    reg_expect(12'h14C, 32'h0, "SNAP_ERRORS[1] high before the first load");
    reg_expect(A_SNAP_BEATS, 32'h0, "SNAP_BEATS before the first load");
    reg_expect(A_SNAP_TOTAL, 32'h0, "SNAP_TOTAL_ERRORS before the first load");
    reg_expect(12'h1A4, 32'h0, "SNAP_SHORT[5] before the first load");
    if (alarm_sampled !== 1'b0) begin
      fail($sformatf("mon_alarm is %b after reset", alarm_sampled));
    end
  endtask

  always begin
    wait (check_reset_values_busy);
    check_reset_values_body();
    check_reset_values_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Clamped registers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] clamp_written(logic [11:0] addr, logic [31:0] value);
    return (addr == A_DELAY) ? 32'(clamp_delay(value)) : 32'(clamp_limit(value));
  endfunction

  // Each of bits 8 to 31 is set alone over a small value in byte 0, written
  // with every strobe, with only the bit's own byte, and with every byte but
  // that one. Unstrobed bytes keep the register's value, and the clamp acts
  // on the merged word.
  task automatic clamp_bit_walk(input logic [11:0] addr, input int low_max, input string name);
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] mask;
    logic [3:0]  strobes [3];

    reg_read(addr, held);
    /*verilator unroll_disable*/
    for (int position = 8; position < 32; position++) begin
      strobes[0] = 4'b1111 & ~4'(1 << (position / 8));
      strobes[1] = 4'(1 << (position / 8));
      strobes[2] = 4'b1111;
      /*verilator unroll_disable*/
      for (int step = 0; step < 3; step++) begin
        value = (32'h1 << position) | 32'(test_range(2, low_max));
        mask = {{8{strobes[step][3]}}, {8{strobes[step][2]}}, {8{strobes[step][1]}}, {8{strobes[step][0]}}};
        reg_write(addr, value, strobes[step]);
        held = clamp_written(addr, (held & ~mask) | (value & mask));
        reg_expect(addr, held, $sformatf("%s after 0x%08h written with pstrb %4b", name, value, strobes[step]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic set-up
  // --------------------------------------------------------------------------

  task automatic traffic(input int valid_pct, input int err_mode, input int frame_len, input int jitter);
    gen_valid_pct = valid_pct;
    gen_err_mode = err_mode;
    gen_frames = frame_len > 0;
    gen_frame_len = frame_len;
    gen_frame_jitter = jitter;
  endtask

  bit bring_up_busy = 1'b0;
  int bring_up_core_cycles;
  int bring_up_apb_cycles;

  task automatic bring_up(input int core_cycles, input int apb_cycles);
    bring_up_core_cycles = core_cycles;
    bring_up_apb_cycles = apb_cycles;
    bring_up_busy = 1'b1;
    wait (!bring_up_busy);
  endtask

  task automatic bring_up_body(input int core_cycles, input int apb_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        core_rise = cyc + 1;
        core_rise_time = $realtime;
        #0.05;
        core_rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        #0.3;
        presetn = 1'b1;
      end
    join
    wait_core(6);
    core_checks = 1'b1;
    repeat (2) @(posedge pclk);
    apb_checks = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  always begin
    wait (bring_up_busy);
    bring_up_body(bring_up_core_cycles, bring_up_apb_cycles);
    bring_up_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checks of one interval around a change of D or a reset
  // --------------------------------------------------------------------------

  // Sums of [s, e) with the old pairing before w, nothing in [w, w + gap),
  // and the current pairing after
  function automatic void split_sums(int s, int e, int w, int gap, bit use_alt, output longint value [18]);
    for (int i = 0; i < 18; i++) begin
      value[i] = 0;
    end
    for (int a = s; a < e; a++) begin
      bit valid;
      bit old_side;
      if (a >= w && a < w + gap) begin
        continue;
      end
      old_side = use_alt && a < w && a >= alt_from;
      valid = old_side ? alt_v[a] : beat_v[a];
      if (!valid) begin
        continue;
      end
      for (int j = 0; j < 8; j++) begin
        int  metric;
        byte errors;
        metric = old_side ? alt_m[a][j] : beat_m[a][j];
        errors = old_side ? alt_e[a][j] : beat_e[a][j];
        value[j] += metric;
        value[8 + j] += errors;
        value[17] += errors;
      end
      value[16] += 1;
    end
  endfunction

  function automatic int split_mismatches(int s, int e, int w, int gap, bit use_alt, int start_x, int start_y);
    longint value [18];
    longint short_runs [6];
    int     count;
    split_sums(s, e, w, gap, use_alt, value);
    replay_short(s, e, start_x, start_y, w, w + gap, use_alt, short_runs);
    count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 42; i++) begin
      logic [31:0] expected;
      if (i < 36) begin
        int          field;
        logic [47:0] wide;
        field = (i < 32) ? i / 2 : 16 + (i - 32) / 2;
        wide = 48'(value[field]);
        expected = (i % 2 == 0) ? wide[31:0] : {16'b0, wide[47:32]};
      end else begin
        expected = 32'(short_runs[i - 36]);
      end
      if (bank_words[i] !== expected) begin
        count++;
      end
    end
    return count;
  endfunction

  // The bank holds the first interval after ACC_EN; find where the blank
  // window of the line buffer ended (reset) or began (change of D)
  int found_last;

  task automatic check_split_interval(input bit delay_change, input int from, input int to, input string what,
                                      output int found);
    logic [31:0] status;
    int          k;
    int          best;
    int          best_count;
    int          match_count;
    int          match_from;
    int          match_to;

    found = -1;
    reg_read(A_STATUS, status);
    if (!status[ST_SNAP_VALID]) begin
      fail($sformatf("%s: no snapshot loaded", what));
      return;
    end
    k = first_open(snap_loaded_any ? bank_record + 1 : overrun_base);
    if (k < 0) begin
      fail($sformatf("%s: no interval record", what));
      return;
    end
    bank_read(1'b0);

    match_count = 0;
    best = from;
    best_count = 99;
    match_from = -1;
    match_to = -1;
    /*verilator unroll_disable*/
    for (int w = from; w <= to; w++) begin
      int count;
      if (delay_change) begin
        count = split_mismatches(rec_start[k], rec_end[k], w, BLANK, 1'b1,
                                 beat_run[rec_start[k]][0], beat_run[rec_start[k]][1]);
      end else begin
        count = split_mismatches(rec_start[k], rec_end[k], rec_start[k], w - rec_start[k], 1'b0, 0, 0);
      end
      if (count == 0) begin
        match_count++;
        if (match_from < 0) begin
          match_from = w;
        end
        match_to = w;
      end
      if (count < best_count) begin
        best_count = count;
        best = w;
      end
    end

    if (match_count == 0) begin
      fail($sformatf("%s: the interval [%0d, %0d) match_count no blank window starting in cycles %0d to %0d (best %0d with %0d words wrong)",
                     what, rec_start[k], rec_end[k], from, to, best, best_count));
    end else begin
      found = match_from;
      found_last = match_to;
      $display("INFO %s: interval [%0d, %0d) match_count with the boundary in cycles %0d to %0d", what,
               rec_start[k], rec_end[k], match_from, match_to);
    end
    rec_state[k] = REC_LOADED;
    bank_record = k;
    snap_loaded_any = 1'b1;
    release_pending = 1'b0;
    if (k >= overrun_base) begin
      overrun_loads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int  measure_from;
    int  measure_to;
    longint beats;
    longint cycles;
    real rate;

    bring_up(40, 6);
    check_reset_values();
    hist_clear();
    set_delay(100);
    set_interval(6);
    traffic(100, 1, 320, 40);
    wait_core(300);
    ctrl_write(ACC_EN | FRAME_MODE | HIST_EN);

    // Full rate, with one run long enough to saturate the run counter
    measure_from = rec_count;
    fork
      begin
        wait_core(3000);
        gen_force_run[0] = 300;
        wait_core(1500);
        gen_force_run[1] = 260;
      end
    join_none
    serve_until(cyc + 10000, 3);
    measure_to = rec_count;

    // Gaps in both streams, and markers on unpaired corrected-bit beats
    gen_valid_pct = 88;
    gen_frame_noise = 1'b1;
    serve_until(cyc + 5000, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
    hist_check_range(0, 255);

    beats = 0;
    cycles = 0;
    /*verilator unroll_disable*/
    for (int k = measure_from; k < measure_to; k++) begin
      if (rec_state[k] == REC_LOADED) begin
        beats += rec_value[k][16];
        cycles += rec_end[k] - rec_start[k];
      end
    end
    if (cycles == 0) begin
      fail("no full-rate interval was checked");
      rate = 0.0;
    end else begin
      rate = real'(beats * LANES) / real'(cycles);
    end
    $display("INFO workload: %0d long runs, %0d intervals checked, %0d beats over %0d cycles",
             long_runs, loads_total, beats, cycles);
    $display("FIGURE symbols_per_cycle %0.2f", rate);
  endtask

  // Runs that end at lane 4g of every beat, then repeat hits on chosen sequences
  task automatic test_hist_repeat();
    int beat;
    int sequences [9][10];
    int sequence_count [9];
    int other [16];

    bring_up(40, 6);
    hist_clear();
    set_delay(37);
    set_interval(3000);
    traffic(100, 0, 0, 0);
    ctrl_write(ACC_EN | HIST_EN);

    plan_reset();
    plan_beats(2);
    beat = 2;
    /*verilator unroll_disable*/
    for (int group = 0; group < 4; group++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) begin
        void'(plan_beat(0));
        plan_run(0, beat, 4 * group, 15);
        plan_run(1, beat, 4 * group, 15);
        beat++;
      end
      plan_beats(3);
      beat += 3;
    end

    // Bin sequences; 0 leaves a beat without a hit
    sequences = '{'{9, 9, 9, 9, 9, 9, 9, 9, 0, 0},
             '{9, 5, 9, 5, 9, 5, 9, 5, 9, 0},
             '{9, 5, 12, 9, 5, 12, 9, 5, 12, 9},
             '{9, 5, 12, 6, 9, 5, 12, 6, 9, 0},
             '{8, 9, 8, 9, 8, 9, 8, 9, 0, 0},
             '{8, 5, 9, 5, 8, 5, 9, 5, 8, 0},
             '{8, 5, 12, 9, 5, 12, 8, 5, 12, 9},
             '{8, 5, 12, 6, 9, 5, 12, 6, 8, 0},
             '{9, 0, 9, 0, 0, 9, 0, 0, 0, 9}};
    other = '{0, 0, 0, 0, 4, 7, 7, 4, 11, 10, 0, 0, 13, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int group = 0; group < 4; group++) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 9; p++) begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 10; n++) begin
            int lane;
            int bin;
            void'(plan_beat(pass));
            lane = 4 * group + 3 - beat % 2;
            bin = sequences[p][n];
            if (bin != 0) begin
              plan_run(0, beat, lane, bin);
              plan_run(1, beat, lane, other[bin]);
            end
            beat++;
          end
          plan_beats(2);
          beat += 2;
        end
      end
    end
    plan_beats(4);
    plan_start();
    wait_plan_done();
    $display("INFO hist_repeat: %0d long runs, per copy %0d %0d %0d %0d %0d %0d %0d %0d", long_runs,
             long_runs_copy[0], long_runs_copy[1], long_runs_copy[2], long_runs_copy[3],
             long_runs_copy[4], long_runs_copy[5], long_runs_copy[6], long_runs_copy[7]);
    ctrl_write(0);
    hist_check_range(0, 255);
  endtask

  task automatic test_delay();
    int delays [4];
    int found;
    int from;
    int old_delay;
    int new_delays [3];

    bring_up(40, 6);
    delays = '{2, 3, 127, 128};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      set_delay(delays[i]);
      set_interval(2);
      traffic(95, 1, 160, 30);
      gen_frame_noise = 1'b1;
      ctrl_write(ACC_EN | FRAME_MODE);
      serve_until(cyc + 500, 2);
      ctrl_write(0);
      serve_until(cyc + 10);
    end

    // D changed while beats are counted: the interval holding the change
    // must equal the old pairing, a blank of 136 cycles, then the new one
    new_delays = '{128, 2, 127};
    set_delay(3);
    set_interval(1500);
    traffic(100, 1, 0, 0);
    gen_frame_noise = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      int record;
      ctrl_write(ACC_EN);

      // The first interval is checked and released, so the one that holds
      // the change loads
      wait_pulses(1);
      snap_service(1'b1, record);
      wait_core(250);
      model_special = 1'b1;
      old_delay = m_delay;
      alt_delay = old_delay;
      alt_from = cyc + 1;
      alt_on = 1'b1;
      from = cyc;
      m_delay = new_delays[i];
      reg_write(A_DELAY, new_delays[i]);
      gen_delay = new_delays[i];
      wait_pulses(1);
      wait_core(4);
      check_split_interval(1'b1, from, apb_to + 16,
                           $sformatf("delay %0d to %0d", old_delay, new_delays[i]), found);
      if (found >= 0 && (found < from + 3 || found > apb_to + 12)) begin
        fail($sformatf("blank window after the DELAY write starts in cycle %0d, outside the write (cycles %0d to %0d)",
                       found, from, apb_to));
      end
      ctrl_write(0);
      alt_on = 1'b0;
      model_special = 1'b0;
      snap_release();
      serve_until(cyc + 10);
    end
  endtask

  task automatic test_short_runs();
    int beat;
    int position;

    bring_up(40, 6);
    hist_clear();
    set_delay(64);
    set_interval(700);
    traffic(100, 0, 0, 0);
    ctrl_write(ACC_EN | HIST_EN);

    plan_reset();
    plan_beats(4);
    beat = 4;

    // Alternating single errors: 8 runs of one end in every beat
    /*verilator unroll_disable*/
    for (int n = 0; n < 60; n++) begin
      void'(plan_beat(0));
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 16; lane += 2) begin
        plan_run(0, beat, lane + 1, 1);
        plan_run(1, beat, lane + 2, 1);
      end
      beat++;
    end
    plan_beats(2);
    beat += 2;

    // Runs of two and three packed, then swapped between polarizations
    /*verilator unroll_disable*/
    for (int swap = 0; swap < 2; swap++) begin
      plan_beats(60);
      /*verilator unroll_disable*/
      for (position = 16 * beat + 2; position < 16 * (beat + 60); position += 3) begin
        plan_run(swap, position / 16, position % 16, 2);
      end
      /*verilator unroll_disable*/
      for (position = 16 * beat + 3; position < 16 * (beat + 60); position += 4) begin
        plan_run(1 - swap, position / 16, position % 16, 3);
      end
      beat += 60;
      plan_beats(2);
      beat += 2;
    end

    // Runs across beat boundaries, then across invalid beats
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) begin
      void'(plan_beat((n >= 20) ? 1 + n % 3 : 0));
      plan_run(0, beat, 1, 3);
      plan_run(0, beat, 8, 2);
      plan_run(1, beat, 0, 1);
      plan_run(1, beat, 6 + n % 3, 2 + n % 4);
      beat++;
    end
    plan_beats(2);
    beat += 2;

    // Dense independent errors
    /*verilator unroll_disable*/
    for (int n = 0; n < 200; n++) begin
      int entry;
      entry = plan_beat((n % 17 == 0) ? 2 : 0);
      plan_mask[entry][0] = 16'(test_rand()) & 16'(test_rand());
      plan_mask[entry][1] = 16'(test_rand()) & 16'(test_rand()) & 16'(test_rand());
    end
    plan_beats(4);
    plan_start();
    wait_plan_done();
    serve_until(cyc + 10, 1);

    traffic(96, 2, 0, 0);
    gen_ind_pm = 300;
    serve_until(cyc + 2500, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
    hist_check_range(0, 40);
  endtask

  task automatic test_snapshot();
    int          record;
    logic [31:0] status;
    int          status_done;
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          loaded_at_end;
    int          skipped;
    int          addresses [3];

    bring_up(40, 6);
    set_delay(9);
    set_interval(97);
    traffic(100, 1, 0, 0);
    ctrl_write(ACC_EN);

    // Interval ends between the two reads of one word
    record = -1;
    while (record < 0) begin
      snap_service(1'b0, record);
    end

    // The next interval loads and stays held until the release sweep
    wait_pulses(2);
    reg_read(A_STATUS, status);
    status_done = apb_to;
    if (!status[ST_SNAP_VALID]) begin
      fail("no snapshot loaded two interval ends after a release");
    end
    bank_read(1'b0);
    record = bank_identify(status[ST_SNAP_BY_LIMIT], status_done);
    check_overrun();
    addresses = '{3, 16, 17};
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      int word;
      word = 2 * addresses[i];
      reg_read(bank_addr(word), low_word);
      wait_pulses(1);
      reg_read(bank_addr(word + 1), high_word);
      if (low_word !== bank_expected(record, word) || high_word !== bank_expected(record, word + 1)) begin
        fail($sformatf("%s read as 0x%04h_%08h across an interval end, expected 0x%04h_%08h",
                       bank_name(word), high_word[15:0], low_word,
                       bank_expected(record, word + 1), bank_expected(record, word)));
      end
    end
    wait_pulses(1);
    bank_read(1'b0);
    void'(bank_identify(1'b0, cyc));
    check_overrun();

    // Any write clears OVERRUN; written just after an end
    wait_pulses(1);
    reg_write(A_OVERRUN, 32'hFFFF_FFFF);
    overrun_base = rec_count;
    overrun_loads = 0;
    wait_pulses(5);
    check_overrun();
    check_interval_count();

    // Releases stepped across the end of an interval
    loaded_at_end = 0;
    skipped = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 36; trial++) begin
      int          next_end;
      logic [31:0] status;
      next_end = iv_start + iv_length;
      while (next_end - cyc < 30) begin
        next_end += iv_length;
      end
      wait_cycle(next_end - 60 + (trial * 7) % 62);
      snap_release();
      wait_cycle(next_end + 4);
      reg_read(A_STATUS, status);
      if (status[ST_SNAP_VALID]) begin
        bank_read(1'b1);
        record = bank_identify(status[ST_SNAP_BY_LIMIT], apb_from);
        if (record >= 0 && rec_end[record] == next_end) begin
          loaded_at_end++;
          if (release_to < next_end - 60) begin
            fail("release window bookkeeping");
          end
        end
      end else begin
        skipped++;
        if (release_to < next_end) begin
          fail($sformatf("release done in cycle %0d, before the end in cycle %0d, yet the end did not load",
                         release_to, next_end));
        end
        while (!status[ST_SNAP_VALID]) begin
          reg_read(A_STATUS, status);
        end
        bank_read(1'b1);
        void'(bank_identify(status[ST_SNAP_BY_LIMIT], apb_from));
      end
      check_overrun();
    end
    $display("INFO snapshot: releases across an end, %0d loaded it, %0d missed it", loaded_at_end, skipped);
    if (loaded_at_end == 0 || skipped == 0) begin
      fail("the release sweep did not reach both sides of an interval end");
    end
    ctrl_write(0);
    serve_until(cyc + 10);
  endtask

  // Bins and the readout sum near 2^32, from a preloaded histogram
  task automatic test_saturation();
    logic [31:0] preload;
    int          beat;

    if (!$value$plusargs("hist_preload=%h", preload)) begin
      fail("saturation needs +hist_preload");
      preload = 0;
    end
    bring_up(40, 6);
    /*verilator unroll_disable*/
    for (int copy = 0; copy < 8; copy++) begin
      /*verilator unroll_disable*/
      for (int bin = 0; bin < 256; bin++) begin
        hist_model[copy][bin] = preload;
      end
    end
    hist_known = 1'b1;
    hist_check(0, 15);
    hist_check(1, 200);

    set_delay(20);
    set_interval(4000);
    traffic(100, 0, 0, 0);
    ctrl_write(ACC_EN | HIST_EN);

    plan_reset();
    plan_beats(2);
    beat = 2;
    /*verilator unroll_disable*/
    for (int group = 0; group < 4; group++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 6; n++) begin
        void'(plan_beat(0));
        plan_run(0, beat, 4 * group, 15);
        plan_run(1, beat, 4 * group, 15);
        beat++;
      end
      plan_beats(2);
      beat += 2;
    end

    // Extreme metrics: x = -128 gives 47274, x = -127 gives 46905, and
    // x = 127 or 128 give 0. The all-error beats form a run past 255.
    /*verilator unroll_disable*/
    for (int n = 0; n < 80; n++) begin
      int entry;
      entry = plan_beat(0);
      plan_fixed[entry] = 1'b1;
      case (n / 20)
        0: begin
          plan_llr[entry] = 8'h80;
          plan_cb[entry] = 1'b0;
        end
        1: begin
          plan_llr[entry] = 8'h80;
          plan_cb[entry] = 1'b1;
        end
        2: begin
          plan_llr[entry] = 8'h7F;
          plan_cb[entry] = 1'b1;
        end
        default: begin
          plan_llr[entry] = 8'h7F;
          plan_cb[entry] = 1'b0;
        end
      endcase
    end
    plan_beats(4);
    plan_start();
    wait_plan_done();
    serve_until(cyc + 10, 1);
    ctrl_write(0);
    hist_check_range(0, 31);
    hist_check(0, 255);
    hist_check(1, 255);
    hist_check(0, 254);
  endtask

  // A core reset of the minimum length in each pclk cycle of one transfer
  task automatic reset_in_transfer(input bit write, input int pclk_edge, input int offset, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          done;
    logic [31:0] written;
    int          target;

    reg_write(A_INTERVAL, value);
    written = value ^ 32'h00FF_0000;
    target = next_probe_target();
    @(posedge pclk);
    fork
      begin
        apb_transfer(write, A_INTERVAL, written, 4'b1111, 1'b1, data, error, done);
        if (!done) begin
          fail("transfer during a core reset did not complete");
        end else if (!error && !write && data !== value) begin
          fail($sformatf("read during a core reset (pclk %0d, core %0d) returned OKAY with 0x%08h, expected 0x%08h",
                         pclk_edge, offset, data, value));
        end
      end
      begin
        repeat (pclk_edge) @(posedge pclk);
        repeat (offset) @(posedge core_clk);
        core_reset(core_min);
      end
      reset_probe(target);
    join

    reg_read(A_INTERVAL, data);
    if (data !== 32'h0010_0000 && !(write && data === written)) begin
      fail($sformatf("INTERVAL reads 0x%08h after a core reset during a %s", data, write ? "write" : "read"));
    end
    m_interval = data;
  endtask

  task automatic test_reset_core();
    int  record;
    int  length;
    bit  error;
    bit  done;
    logic [31:0] data;

    bring_up(40, 6);
    hist_clear();
    set_delay(50);
    set_interval(3);
    traffic(100, 1, 200, 20);
    ctrl_write(ACC_EN | FRAME_MODE | HIST_EN);
    serve_until(cyc + 500, 2);

    // Core reset alone in mid-traffic, with no run open across it so that
    // the histogram is exact afterwards
    gen_err_mode = 0;
    wait_core(gen_delay + 40);
    wait_core(test_range(0, 20));
    fork
      core_reset(core_min);
      reset_probe(next_probe_target());
    join
    gen_err_mode = 1;
    wait (core_rst_n === 1'b1);
    repeat (6) @(posedge pclk);
    gen_delay = 128;
    check_reset_values();
    hist_check_range(0, 40);
    hist_check(0, 255);
    hist_check(1, 255);

    set_delay(50);
    set_interval(3);
    ctrl_write(ACC_EN | FRAME_MODE | HIST_EN);
    serve_until(cyc + 500, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
    hist_check_range(0, 24);

    // Core reset in each pclk cycle of a read and of a write
    @(posedge pclk);
    apb_transfer(1'b0, A_ID, '0, 4'b0000, 1'b1, data, error, done);
    length = (pclk_count - 0);
    length = 0;
    begin
      real start;
      start = apb_setup_time;
      length = $rtoi(($realtime - start) / 4.0 + 0.5);
    end
    $display("INFO reset_core: a read takes %0d pclk cycles", length);
    /*verilator unroll_disable*/
    for (int write = 0; write < 2; write++) begin
      /*verilator unroll_disable*/
      for (int pclk_edge = 0; pclk_edge <= length + 1; pclk_edge++) begin
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 6; offset += 2) begin
          reset_in_transfer(write[0], pclk_edge, offset, 32'h0A5C_0000 | 32'(16 * pclk_edge + offset));
        end
      end
    end

    // A read that starts well inside a core reset must end with pslverr
    fork
      core_reset(2 * core_min);
      begin
        repeat (4) @(posedge pclk);
        apb_transfer(1'b0, A_ID, '0, 4'b0000, 1'b1, data, error, done);
        if (!done || !error) begin
          fail("read started during a core reset did not end with apb_pslverr");
        end
      end
      reset_probe(next_probe_target());
    join
    wait (core_rst_n === 1'b1);
    repeat (6) @(posedge pclk);
    gen_delay = 128;
    set_interval(2);
    traffic(100, 1, 150, 20);
    ctrl_write(ACC_EN | FRAME_MODE);
    serve_until(cyc + 300, 1);

    /*verilator unroll_disable*/
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      if (probe_edges[edge_index] == 0) begin
        fail($sformatf("no read had its access phase at pclk edge %0d after core_rst_n rose", edge_index));
      end
    end
  endtask

  task automatic test_reset_apb();
    int          length;
    logic [31:0] data;
    bit          error;
    bit          done;
    logic [7:0]  known;

    bring_up(40, 6);
    set_delay(40);
    set_interval(2);
    traffic(100, 1, 150, 20);
    ctrl_write(ACC_EN | FRAME_MODE);
    serve_until(cyc + 300, 1);

    @(posedge pclk);
    apb_transfer(1'b1, A_BURST_THRESH, 32'h11, 4'b1111, 1'b1, data, error, done);
    length = $rtoi(($realtime - apb_setup_time) / 4.0 + 0.5);
    known = 8'h11;
    m_burst_thresh = known;
    $display("INFO reset_apb: a write takes %0d pclk cycles", length);

    /*verilator unroll_disable*/
    for (int write = 0; write < 2; write++) begin
      /*verilator unroll_disable*/
      for (int pclk_edge = 0; pclk_edge <= length + 1; pclk_edge++) begin
        logic [7:0] written;
        int         record;
        written = 8'(8'h40 + 4 * pclk_edge + write);
        @(posedge pclk);
        fork
          apb_transfer(write[0], A_BURST_THRESH, {24'b0, written}, 4'b1111, 1'b1, data, error, done);
          begin
            repeat (pclk_edge) @(posedge pclk);
            #0.7;
            presetn = 1'b0;
            repeat (apb_min) @(posedge pclk);
            #0.9;
            presetn = 1'b1;
          end
        join
        if (done && error) begin
          fail($sformatf("transfer at pclk %0d of an APB reset ended with apb_pslverr", pclk_edge));
        end

        // Access in the first pclk cycle after presetn rises: held, then
        // completed normally
        @(posedge pclk);
        apb_transfer(1'b0, A_BURST_THRESH, '0, 4'b0000, 1'b1, data, error, done);
        if (!done || error) begin
          fail("first access after the APB reset did not complete normally");
        end else if (data[7:0] !== known && !(write && data[7:0] === written)) begin
          fail($sformatf("BURST_THRESH reads 0x%02h after an APB reset, expected 0x%02h%s", data[7:0], known,
                         write ? $sformatf(" or 0x%02h", written) : ""));
        end
        if (pclk_edge == 0 && write == 0) begin
          $display("INFO reset_apb: first access after the reset waited %0d pclk cycles for apb_pready", apb_wait);
        end
        known = data[7:0];
        m_burst_thresh = known;
        snap_service(1'b1, record);
      end
    end
    serve_until(cyc + 200, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
  endtask

  task automatic test_reset_both();
    int found;

    // Full traffic from time zero, so the line buffer is written during
    // and right after the resets
    traffic(100, 1, 0, 0);
    gen_quiet = 1'b0;
    bring_up(core_min, apb_min);
    set_interval(700);
    model_special = 1'b1;
    m_ctrl = ACC_EN;
    iv_frame_mode = 1'b0;
    iv_limit = m_cycle_limit;
    iv_length = interval_len();
    iv_enable_from = cyc;
    iv_enable_to = HIST;
    iv_state = IV_UNSYNC;
    pulses_since_enable = 0;
    reg_write(A_CTRL, {27'b0, ACC_EN});
    iv_enable_to = apb_to;
    wait_pulses(1);
    wait_core(4);
    check_split_interval(1'b0, core_rise, core_rise + 400, "first interval after both resets", found);
    // Refill cycle 0 is two synchronizer stages after the rise, and the
    // first pair that counts reaches the accumulators 140 cycles later
    if (found >= 0 && (found > core_rise + 142 || found_last < core_rise + 142)) begin
      fail($sformatf("first counted beat after the core reset is at cycle %0d to %0d, expected %0d (142 after core_rst_n rose)",
                     found, found_last, core_rise + 142));
    end
    ctrl_write(0);
    model_special = 1'b0;
    snap_release();

    // Both resets together again, from a running state
    fork
      core_reset(core_min);
      begin
        @(posedge pclk);
        #0.3;
        presetn = 1'b0;
        repeat (apb_min) @(posedge pclk);
        #0.3;
        presetn = 1'b1;
      end
      reset_probe(test_range(1, 6));
    join
    wait (core_rst_n === 1'b1);
    repeat (6) @(posedge pclk);
    gen_delay = 128;
    check_reset_values();
    hist_clear();
    set_delay(24);
    set_interval(2);
    traffic(100, 1, 180, 30);
    ctrl_write(ACC_EN | FRAME_MODE | HIST_EN);
    serve_until(cyc + 500, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
    hist_check_range(0, 40);
  endtask

  task automatic test_frames();
    bring_up(40, 6);
    set_delay(11);
    traffic(95, 1, 0, 0);
    gen_frame_noise = 1'b1;

    // Cycle mode, by length and by limit
    set_interval(300);
    set_cycle_limit(5000);
    ctrl_write(ACC_EN);
    serve_until(cyc + 100, 2);
    ctrl_write(0);
    serve_until(cyc + 10);
    set_cycle_limit(200);
    ctrl_write(ACC_EN);
    serve_until(cyc + 100, 2);
    ctrl_write(0);
    serve_until(cyc + 10);

    // One-cycle intervals (INTERVAL = 0 counts as 1)
    set_interval(0);
    set_cycle_limit(5000);
    ctrl_write(ACC_EN);
    serve_until(cyc + 60, 1);
    ctrl_write(0);
    serve_until(cyc + 10);

    // Frames, then markers stopped with beats still valid, then resumed
    set_interval(3);
    set_cycle_limit(700);
    traffic(95, 1, 120, 20);
    ctrl_write(ACC_EN | FRAME_MODE);
    serve_until(cyc + 100, 2);
    loads_by_limit = 0;
    gen_frames = 1'b0;
    serve_until(cyc + 100, 2);
    gen_frames = 1'b1;
    serve_until(cyc + 1500, 1);
    ctrl_write(0);
    serve_until(cyc + 10);
    if (loads_by_limit == 0) begin
      fail("no snapshot ended by the cycle limit while frame markers were stopped");
    end

    // One-frame intervals (INTERVAL = 0 counts as 1), with frames far
    // shorter than the cycle limit
    set_interval(0);
    ctrl_write(ACC_EN | FRAME_MODE);
    loads_by_limit = 0;
    serve_until(cyc + 100, 3);
    ctrl_write(0);
    serve_until(cyc + 10);
    if (loads_by_limit != 0) begin
      fail($sformatf("%0d snapshots ended by the cycle limit with one-frame intervals", loads_by_limit));
    end

    // Clamps of CYCLE_LIMIT
    set_cycle_limit(0);
    reg_expect(A_CYCLE_LIMIT, 32'd1, "CYCLE_LIMIT written 0");
    set_cycle_limit(32'hFFFF_FFFF);
    reg_expect(A_CYCLE_LIMIT, 32'h1000_0000, "CYCLE_LIMIT written 0xFFFFFFFF");
  endtask

  task automatic test_alarm();
    int record;

    bring_up(40, 6);
    set_delay(6);
    set_interval(2);
    gen_single_flip = 1'b1;
    traffic(100, 3, 100, 0);
    reg_write(A_ERR_THRESH_LO, 200);
    reg_write(A_ERR_THRESH_HI, 0);
    m_err_thresh = 200;
    ctrl_write(ACC_EN | FRAME_MODE | ERR_ALARM_EN);

    // Exactly 200 errors per interval: at the threshold, no alarm
    serve_until(cyc + 600, 2);
    reg_expect(A_ALARM, 32'h0, "ALARM with errors at the threshold");

    // One below: the error alarm
    wait_pulses(1);
    reg_write(A_ERR_THRESH_LO, 199);
    m_err_thresh = 199;
    wait_pulses(2);
    reg_expect(A_ALARM, 32'h1, "ALARM with errors above the threshold");
    if (alarm_sampled !== 1'b1) begin
      fail("mon_alarm low with ALARM set");
    end

    // Writing 0 or the other bit clears nothing
    reg_write(A_ALARM, 32'h2);
    reg_expect(A_ALARM, 32'h1, "ALARM after writing 1 to the clear burst bit");

    wait_pulses(1);
    reg_write(A_ERR_THRESH_LO, 32'hFFFF_FFFF);
    m_err_thresh = 48'h0000_FFFF_FFFF;
    alarm_clear_pending = 1'b1;
    reg_write(A_ALARM, 32'h1);
    m_alarm_err = 1'b0;
    alarm_free_from = cyc + 8;
    alarm_clear_pending = 1'b0;
    reg_expect(A_ALARM, 32'h0, "ALARM after clearing the error bit");
    wait_core(20);
    if (alarm_sampled !== 1'b0) begin
      fail("mon_alarm still high after the alarm was cleared");
    end

    // The threshold is 48 bits wide
    wait_pulses(1);
    reg_write(A_ERR_THRESH_HI, 1);
    reg_write(A_ERR_THRESH_LO, 0);
    m_err_thresh = 48'h0001_0000_0000;
    wait_pulses(3);
    reg_expect(A_ALARM, 32'h0, "ALARM with a threshold of 2^32");

    // Not enabled: no alarm even at threshold 0
    ctrl_write(ACC_EN | FRAME_MODE);
    reg_write(A_ERR_THRESH_HI, 0);
    m_err_thresh = 0;
    serve_until(cyc + 400, 1);
    reg_expect(A_ALARM, 32'h0, "ALARM with ERR_ALARM_EN clear");
    ctrl_write(0);
    serve_until(cyc + 10);

    // Burst alarm: a run of 20 is at BURST_THRESH, 21 is above it
    reg_write(A_BURST_THRESH, 20);
    m_burst_thresh = 20;
    reg_write(A_HIST_CLEAR, 0);
    hist_wait_idle();
    traffic(100, 0, 100, 0);
    ctrl_write(ACC_EN | FRAME_MODE | HIST_EN | BURST_ALARM_EN);
    plan_reset();
    plan_beats(6);
    plan_run(0, 3, 5, 20);
    plan_beats(6);
    plan_start();
    wait_plan_done();
    wait_core(20);
    reg_expect(A_ALARM, 32'h0, "ALARM after a run at BURST_THRESH");
    plan_reset();
    plan_beats(6);
    plan_run(1, 3, 9, 21);
    plan_beats(6);
    plan_start();
    wait_plan_done();
    wait_core(20);
    reg_expect(A_ALARM, 32'h2, "ALARM after a run above BURST_THRESH");

    // The same in the X polarization, a run ending in each copy
    /*verilator unroll_disable*/
    for (int group = 0; group < 4; group++) begin
      alarm_clear_pending = 1'b1;
      reg_write(A_ALARM, 32'h2);
      m_alarm_burst = 1'b0;
      alarm_free_from = cyc + 8;
      alarm_clear_pending = 1'b0;
      reg_expect(A_ALARM, 32'h0, "ALARM after clearing the burst bit");
      plan_reset();
      plan_beats(6);
      plan_run(0, 3, 4 * group + 1, 21);
      plan_beats(6);
      plan_start();
      wait_plan_done();
      wait_core(20);
      reg_expect(A_ALARM, 32'h2, $sformatf("ALARM after an X run above BURST_THRESH into copy %0d", group));
    end

    // Both bits, cleared one at a time
    ctrl_write(0);
    serve_until(cyc + 10);
    traffic(100, 3, 100, 0);
    reg_write(A_ERR_THRESH_LO, 10);
    m_err_thresh = 10;
    ctrl_write(ACC_EN | FRAME_MODE | ERR_ALARM_EN);
    wait_pulses(2);
    reg_expect(A_ALARM, 32'h3, "ALARM with both alarms set");
    ctrl_write(0);
    alarm_clear_pending = 1'b1;
    reg_write(A_ALARM, 32'h1);
    m_alarm_err = 1'b0;
    alarm_free_from = cyc + 8;
    alarm_clear_pending = 1'b0;
    reg_expect(A_ALARM, 32'h2, "ALARM after clearing the error bit only");
    wait_core(20);
    if (alarm_sampled !== 1'b1) begin
      fail("mon_alarm low while the burst alarm is set");
    end
    alarm_clear_pending = 1'b1;
    reg_write(A_ALARM, 32'h3);
    m_alarm_burst = 1'b0;
    alarm_free_from = cyc + 8;
    alarm_clear_pending = 1'b0;
    reg_expect(A_ALARM, 32'h0, "ALARM after clearing both bits");
    wait_core(20);
    serve_until(cyc + 10);
  endtask

  task automatic test_hist_ctrl();
    logic [31:0] data;
    int          clear_from;
    int          clear_to;
    int          enable_from;
    int          enable_to;
    int          runs_from;
    int          counted_low;
    int          counted_high;
    logic [11:0] unlisted [10];
    logic [11:0] unaligned [4];
    bit          error;
    bit          done;

    bring_up(40, 6);

    // Clear, and what is refused while it runs
    reg_write(A_HIST_CLEAR, 32'h1);
    clear_from = apb_from;
    clear_to = apb_to;
    apb_transfer(1'b0, A_HIST_X + 12'd12, '0, 4'b0000, 1'b0, data, error, done);
    if (apb_to < clear_from + 128 && !error) begin
      fail("histogram read during a clear did not end with apb_pslverr");
    end
    reg_read(A_STATUS, data);
    if (apb_to < clear_from + 128 && (!data[ST_CLEAR_BUSY] || data[ST_HIST_IDLE])) begin
      fail($sformatf("STATUS reads 0x%h during a clear", data));
    end
    hist_wait_idle();
    /*verilator unroll_disable*/
    for (int copy = 0; copy < 8; copy++) begin
      /*verilator unroll_disable*/
      for (int bin = 0; bin < 256; bin++) begin
        hist_model[copy][bin] = 0;
      end
    end
    hist_known = 1'b1;
    hist_check_range(0, 255);

    // Counting: readout and clear refused, and the clear changes nothing
    set_delay(30);
    set_interval(4000);
    traffic(100, 1, 0, 0);
    ctrl_write(HIST_EN);
    wait_core(1500);
    expect_slverr(1'b0, A_HIST_X + 12'd20, '0, "readout while HIST_EN is 1");
    expect_slverr(1'b0, A_HIST_Y + 12'd600, '0, "readout while HIST_EN is 1");
    expect_slverr(1'b1, A_HIST_CLEAR, 32'h1, "clear while HIST_EN is 1");
    reg_read(A_STATUS, data);
    if (data[ST_HIST_IDLE]) begin
      fail("STATUS.HIST_IDLE set while HIST_EN is 1");
    end
    wait_core(1500);
    ctrl_write(0);
    $display("INFO hist_ctrl: %0d long runs counted", long_runs);
    hist_check_range(0, 255);

    // Unlisted addresses
    unlisted = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h1A8, 12'h1FC, 12'h200, 12'h400, 12'h7FC, 12'h17C + 12'h100};
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      expect_slverr(1'b0, unlisted[i], '0, "unlisted address");
      expect_slverr(1'b1, unlisted[i], 32'hFFFF_FFFF, "unlisted address");
    end
    reg_expect(A_CTRL, 32'h0, "CTRL after writes to unlisted addresses");

    // Byte strobes, field widths, and clamps on the whole written word
    set_interval(32'h1122_3344);
    reg_write(A_INTERVAL, 32'hAABB_CCDD, 4'b0101);
    reg_expect(A_INTERVAL, 32'h11BB_33DD, "INTERVAL after a write with pstrb 0101");
    reg_write(A_INTERVAL, 32'h5566_7788, 4'b0000);
    reg_expect(A_INTERVAL, 32'h11BB_33DD, "INTERVAL after a write with pstrb 0000");
    reg_write(A_INTERVAL, 32'h5566_7788, 4'b1010);
    reg_expect(A_INTERVAL, 32'h55BB_77DD, "INTERVAL after a write with pstrb 1010");
    m_interval = 32'h55BB_77DD;
    reg_write(A_ERR_THRESH_LO, 32'h0102_0304, 4'b1000);
    reg_expect(A_ERR_THRESH_LO, 32'h01FF_FFFF, "ERR_THRESH_LO after a write with pstrb 1000");
    reg_write(A_ERR_THRESH_HI, 32'hFFFF_FFFF);
    reg_expect(A_ERR_THRESH_HI, 32'h0000_FFFF, "ERR_THRESH_HI reserved bits");
    reg_write(A_ERR_THRESH_HI, 32'h0000_1234, 4'b0001);
    reg_expect(A_ERR_THRESH_HI, 32'h0000_FF34, "ERR_THRESH_HI after a write with pstrb 0001");
    reg_write(A_BURST_THRESH, 32'h0000_1234);
    reg_expect(A_BURST_THRESH, 32'h0000_0034, "BURST_THRESH reserved bits");
    reg_write(A_BURST_THRESH, 32'h0000_0077, 4'b1110);
    reg_expect(A_BURST_THRESH, 32'h0000_0034, "BURST_THRESH after a write with pstrb 1110");
    reg_write(A_CTRL, 32'hFFFF_FFE0);
    reg_expect(A_CTRL, 32'h0, "CTRL reserved bits");
    reg_write(A_DELAY, 32'h0000_0000);
    reg_expect(A_DELAY, 32'd2, "DELAY written 0");
    reg_write(A_DELAY, 32'h0000_00FF);
    reg_expect(A_DELAY, 32'd128, "DELAY written 255");
    reg_write(A_DELAY, 32'h0000_0081);
    reg_expect(A_DELAY, 32'd128, "DELAY written 129");
    reg_write(A_DELAY, 32'h0000_0001);
    reg_expect(A_DELAY, 32'd2, "DELAY written 1");
    reg_write(A_DELAY, 32'h0000_0101);
    reg_expect(A_DELAY, 32'd128, "DELAY written 0x101");
    reg_write(A_DELAY, 32'h0000_0055);
    reg_expect(A_DELAY, 32'h55, "DELAY written 0x55");
    reg_write(A_DELAY, 32'h0000_0700, 4'b0010);
    reg_expect(A_DELAY, 32'd128, "DELAY after 0x07 written to byte 1");
    reg_write(A_DELAY, 32'h0000_0040, 4'b0001);
    reg_expect(A_DELAY, 32'h40, "DELAY after 0x40 written to byte 0");
    reg_write(A_CYCLE_LIMIT, 32'hE000_0005);
    reg_expect(A_CYCLE_LIMIT, 32'h1000_0000, "CYCLE_LIMIT written 0xE0000005");
    reg_write(A_CYCLE_LIMIT, 32'h1000_0001);
    reg_expect(A_CYCLE_LIMIT, 32'h1000_0000, "CYCLE_LIMIT written 2^28 + 1");
    reg_write(A_CYCLE_LIMIT, 32'h0000_0000);
    reg_expect(A_CYCLE_LIMIT, 32'd1, "CYCLE_LIMIT written 0");
    reg_write(A_CYCLE_LIMIT, 32'h0000_2000, 4'b0010);
    reg_expect(A_CYCLE_LIMIT, 32'h0000_2001, "CYCLE_LIMIT after 0x20 written to byte 1");

    // Single high bits of both clamped registers
    clamp_bit_walk(A_DELAY, 100, "DELAY");
    reg_write(A_DELAY, 32'h0000_0040);
    reg_expect(A_DELAY, 32'h40, "DELAY restored");
    clamp_bit_walk(A_CYCLE_LIMIT, 255, "CYCLE_LIMIT");
    reg_write(A_CYCLE_LIMIT, 32'h0000_2001);
    reg_expect(A_CYCLE_LIMIT, 32'h0000_2001, "CYCLE_LIMIT restored");

    // Unaligned addresses
    unaligned = '{12'h005, 12'h00E, 12'h807, 12'h183};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      expect_slverr(1'b0, unaligned[i], '0, "unaligned address");
      expect_slverr(1'b1, unaligned[i], 32'h0000_0001, "unaligned address");
    end
    reg_expect(A_DELAY, 32'h40, "DELAY after unaligned writes");

    // Write-only registers read 0; read-only registers ignore writes
    reg_expect(A_SNAP_RELEASE, 32'h0, "SNAP_RELEASE read");
    reg_expect(A_HIST_CLEAR, 32'h0, "HIST_CLEAR read");
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h4, "STATUS after a write");
    reg_write(A_INTERVAL_COUNT, 32'h1234);
    reg_expect(A_INTERVAL_COUNT, 32'h0, "INTERVAL_COUNT after a write");
    reg_write(A_SNAP_BEATS, 32'h1234);
    reg_expect(A_SNAP_BEATS, 32'h0, "SNAP_BEATS after a write");
    reg_write(A_HIST_X + 12'd20, 32'h1234);
    reg_write(A_HIST_Y + 12'd1020, 32'h1234);
    hist_check(0, 5);
    hist_check(1, 255);
    reg_write(A_ALARM, 32'h3);
    reg_expect(A_ALARM, 32'h0, "ALARM after clearing nothing");
    reg_write(A_OVERRUN, 32'h0, 4'b0000);
    reg_expect(A_OVERRUN, 32'h0, "OVERRUN after a write");

    // HIST_CLEAR acts on a write with no strobe
    reg_write(A_HIST_CLEAR, 32'h0, 4'b0000);
    clear_from = apb_from;
    reg_read(A_STATUS, data);
    if (apb_to < clear_from + 128 && !data[ST_CLEAR_BUSY]) begin
      fail("HIST_CLEAR written with pstrb 0000 did not start a clear");
    end
    hist_wait_idle();
    /*verilator unroll_disable*/
    for (int copy = 0; copy < 8; copy++) begin
      /*verilator unroll_disable*/
      for (int bin = 0; bin < 256; bin++) begin
        hist_model[copy][bin] = 0;
      end
    end
    hist_check_range(0, 31);

    // Runs that end while a clear runs are not counted, even once HIST_EN is
    // set again. Every beat carries a long run in each polarization, into
    // bin 8 of copy 2 and bin 6 of copy 7.
    set_delay(8);
    traffic(0, 0, 0, 0);
    plan_reset();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 320; beat++) begin
      void'(plan_beat(0));
      plan_run(0, beat, 8, 8);
      plan_run(1, beat, 12, 6);
    end
    plan_start();
    runs_from = cyc;
    wait_core(gen_delay + 40);
    reg_write(A_HIST_CLEAR, test_rand());
    clear_from = apb_from;
    clear_to = apb_to;
    m_ctrl = HIST_EN;
    reg_write(A_CTRL, 32'(HIST_EN));
    enable_from = apb_from;
    enable_to = apb_to;
    wait_plan_done();
    ctrl_write(0);

    // Counted are the runs after the clear ended, which lies 128 cycles after
    // a start within the clear's transfer. The margins cover the burst
    // unit's lead over the accumulator cycle.
    counted_low = 0;
    counted_high = 0;
    /*verilator unroll_disable*/
    for (int a = runs_from; a < cyc; a++) begin
      if (beat_v[a] && a >= ((clear_to + 128 > enable_to) ? clear_to + 128 : enable_to) + 8) begin
        counted_low++;
      end
      if (beat_v[a] && a >= ((clear_from + 128 > enable_from) ? clear_from + 128 : enable_from) - 8) begin
        counted_high++;
      end
    end
    $display("INFO hist_ctrl: HIST_EN set by cycle %0d during the clear of cycles %0d to %0d + 128, %0d to %0d runs to count",
             enable_to, clear_from, clear_to, counted_low, counted_high);
    if (enable_to + 8 >= clear_from + 128 - 8) begin
      fail("HIST_EN reached the core too late to meet the clear, so the case checks nothing");
    end
    hist_wait_idle();
    reg_read(A_HIST_X + 12'd32, data);
    if (int'(data) < counted_low || int'(data) > counted_high) begin
      fail($sformatf("HIST_X[8] reads %0d after runs across a clear, expected %0d to %0d",
                     data, counted_low, counted_high));
    end
    reg_read(A_HIST_Y + 12'd24, data);
    if (int'(data) < counted_low || int'(data) > counted_high) begin
      fail($sformatf("HIST_Y[6] reads %0d after runs across a clear, expected %0d to %0d",
                     data, counted_low, counted_high));
    end
    hist_clear();
    hist_check_range(4, 12);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus digest
  // --------------------------------------------------------------------------

  // FNV-1a over the inputs as the design samples them at each rising edge.
  // Builds and netlists that see the same traffic print the same digests.
  longint unsigned core_digest;
  longint unsigned apb_digest;
  int              core_edges;
  int              apb_edges;

  function automatic longint unsigned digest_add(longint unsigned digest, logic [31:0] word);
    return (digest ^ longint'(word)) * 64'h0000_0100_0000_01B3;
  endfunction

  always @(posedge core_clk) begin
    core_digest = digest_add(core_digest, {10'b0, scan_in, scan_en, core_rst_n, llr_valid, cb_valid, cb_frame});
    for (int i = 0; i < 2 * LANES; i++) begin
      core_digest = digest_add(core_digest, llr_data[32 * i +: 32]);
    end
    for (int i = 0; i < LANES / 4; i++) begin
      core_digest = digest_add(core_digest, cb_data[32 * i +: 32]);
    end
    core_edges = core_edges + 1;
  end

  always @(posedge pclk) begin
    apb_digest = digest_add(apb_digest, {presetn, apb_psel, apb_penable, apb_pwrite, apb_pstrb, apb_pprot,
                                         7'b0, apb_paddr});
    apb_digest = digest_add(apb_digest, apb_pwdata);
    apb_edges = apb_edges + 1;
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;

    // Every variable is set here, so a random start state of the bench
    // itself does not matter
    errors = 0;
    notes = 0;
    cyc = 0;
    core_checks = 1'b0;
    apb_checks = 1'b0;
    core_rise = 0;
    core_rise_time = 0.0;
    alarm_lag = 12;
    pclk_count = 0;
    apb_reset_edges = 0;
    alarm_sampled = 1'b0;
    pready_sampled = 1'b0;
    pslverr_sampled = 1'b0;
    prdata_sampled = '0;
    core_digest = 64'hCBF2_9CE4_8422_2325;
    apb_digest = 64'hCBF2_9CE4_8422_2325;
    core_edges = 0;
    apb_edges = 0;
    apb_from = 0;
    apb_to = 0;
    apb_pulses_from = 0;
    apb_setup_time = 0.0;
    apb_access_time = 0.0;
    apb_wait = 0;
    core_rise_planned = 0.0;
    probe_edges = '{default: 0};
    probe_edge5_errors = 0;
    probe_total = 0;
    probe_resets = 0;

    core_rst_n = 1'b0;
    presetn = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    cb_valid = 1'b0;
    cb_frame = 1'b0;
    cb_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_both";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    gen_seed = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    test_seed = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 7);
    if (gen_seed == 0) begin
      gen_seed = 1;
    end
    if (test_seed == 0) begin
      test_seed = 1;
    end

    gen_delay = 128;
    gen_quiet = 1'b1;
    gen_valid_pct = 100;
    gen_err_mode = 0;
    gen_ind_pm = 0;
    gen_frames = 1'b0;
    gen_frame_len = 0;
    gen_frame_jitter = 0;
    gen_frame_left = 0;
    gen_frame_noise = 1'b0;
    gen_burst_bad = '{1'b0, 1'b0};
    gen_force_run = '{0, 0};
    gen_single_flip = 1'b0;
    gen_use_fixed = 1'b0;
    gen_fixed_llr = '0;
    gen_fixed_cb = 1'b0;
    gen_beats = 0;
    plan_reset();
    plan_gap_left = 0;

    for (int i = 0; i < RING; i++) begin
      llrv_ring[i] = 1'b0;
      cbv_ring[i] = 1'b0;
      cbf_ring[i] = 1'b0;
      sched_set[i] = 1'b0;
    end
    for (int i = 0; i < HIST; i++) begin
      pulse_expected[i] = 1'b0;
      pulse_tentative[i] = 1'b0;
      alarm_care[i] = 1'b0;
    end

    rec_count = 0;
    alt_on = 1'b0;
    alt_delay = 0;
    alt_from = 0;
    ctrl_pending = 1'b0;
    model_special = 1'b0;
    iv_frame_mode = 1'b0;
    iv_start = 0;
    iv_frames = 0;
    iv_length = 1;
    iv_enable_from = 0;
    iv_enable_to = 0;
    pulse_last = 0;
    long_runs = 0;
    for (int copy = 0; copy < 8; copy++) begin
      long_runs_copy[copy] = 0;
      for (int bin = 0; bin < 256; bin++) begin
        hist_model[copy][bin] = 0;
      end
    end
    hist_known = 1'b0;
    alarm_free_from = 0;
    alarm_err_from = 0;
    alarm_clear_pending = 1'b0;
    loads_by_limit = 0;
    loads_total = 0;
    model_core_reset();

    core_min = 32;
    if ($rtoi(16.0 / period_ns) + 1 > core_min) begin
      core_min = $rtoi(16.0 / period_ns) + 1;
    end
    apb_min = 4;
    if ($rtoi(8.0 * period_ns / 4.0) + 1 > apb_min) begin
      apb_min = $rtoi(8.0 * period_ns / 4.0) + 1;
    end

    $display("INFO test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    test_workload();
      "hist_repeat": test_hist_repeat();
      "delay":       test_delay();
      "short_runs":  test_short_runs();
      "snapshot":    test_snapshot();
      "saturation":  test_saturation();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "frames":      test_frames();
      "alarm":       test_alarm();
      "hist_ctrl":   test_hist_ctrl();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(40);
    if (probe_total > 0) begin
      $display("INFO reads after core resets by pclk edge of the access phase: in reset %0d, 1: %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d (%0d apb_pslverr), 6: %0d, later %0d",
               probe_edges[0], probe_edges[1], probe_edges[2], probe_edges[3], probe_edges[4], probe_edges[5],
               probe_edge5_errors, probe_edges[6], probe_edges[7]);
    end
    $display("INFO stimulus digest core %016h over %0d edges, apb %016h over %0d edges", core_digest, core_edges,
             apb_digest, apb_edges);
    $display("INFO %0d cycles, %0d interval records, %0d snapshots checked, %0d notes", cyc, rec_count,
             loads_total, notes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #90000;
    $display("BENCH FAIL: watchdog at cycle %0d", cyc);
    $fatal(1, "watchdog");
  end

endmodule
