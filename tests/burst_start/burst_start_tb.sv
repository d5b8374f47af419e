// ============================================================================
// burst_start_tb.sv
// Run tracking at the first interval and the HIST_EN handover
// ============================================================================

module burst_start_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Registers and settings
  // --------------------------------------------------------------------------

  localparam logic [11:0] A_CTRL           = 12'h004;
  localparam logic [11:0] A_DELAY          = 12'h008;
  localparam logic [11:0] A_INTERVAL       = 12'h00C;
  localparam logic [11:0] A_STATUS         = 12'h014;
  localparam logic [11:0] A_OVERRUN        = 12'h01C;
  localparam logic [11:0] A_HIST_CLEAR     = 12'h030;
  localparam logic [11:0] A_INTERVAL_COUNT = 12'h034;
  localparam logic [11:0] A_SNAP_METRIC    = 12'h100;
  localparam logic [11:0] A_SNAP_ERRORS    = 12'h140;
  localparam logic [11:0] A_SNAP_BEATS     = 12'h180;
  localparam logic [11:0] A_SNAP_TOTAL     = 12'h188;
  localparam logic [11:0] A_SNAP_SHORT     = 12'h190;
  localparam logic [11:0] A_HIST_X         = 12'h800;
  localparam logic [11:0] A_HIST_Y         = 12'hC00;

  localparam logic [31:0] ACC_EN     = 32'h1;
  localparam logic [31:0] HIST_EN    = 32'h4;
  localparam logic [31:0] SNAP_VALID = 32'h1;
  localparam logic [31:0] BY_LIMIT   = 32'h2;
  localparam logic [31:0] HIST_IDLE  = 32'h4;
  localparam logic [31:0] CLEAR_BUSY = 32'h8;

  localparam int LANES         = 16;
  localparam int LEVELS        = 8;
  localparam int BINS          = 256;
  localparam int INTERVAL      = 40;
  localparam int DELAY_RESET   = 128;
  localparam int SETTLE_CYCLES = 200;

  localparam int DELAY_SETTINGS = 4;
  localparam int DELAYS [DELAY_SETTINGS] = '{128, 2, 37, 64};

  // LLRs of +2.0 and -2.0 against the corrected bit. x = 16 falls on chord 9
  // at dx = 0, (2711 + 4) >> 3 = 339, and x = -16 on chord 7 at dx = 0,
  // (49128 + 4) >> 3 = 6141.
  localparam logic [7:0] LLR_ZERO       = 8'd16;
  localparam logic [7:0] LLR_ONE        = 8'hF0;
  localparam longint     METRIC_CORRECT = 339;
  localparam longint     METRIC_ERRORED = 6141;

  localparam longint PCLK_PS       = 4000;
  localparam longint PCLK_FIRST    = 1000;
  localparam int     TIMEOUT_EDGES = 64;
  localparam int     IDLE_READS    = 64;

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Lanes errored in every beat on both polarizations, whether HIST_EN is
  // set ahead of ACC_EN, and the six SNAP_SHORT counts of the first
  // interval, whose beats are numbered 0 to 39 here.
  //
  // 1: lanes 3 and 15, ACC_EN alone. Every beat ends the lane-3 run at
  //    lane 4 (40), and beats 1 to 39 end the lane-15 run of the beat before
  //    at lane 0 (39). The lane-15 run of the beat ahead of the interval has
  //    no symbol in a tracked beat, so it is no run.
  // 2: as 1 with HIST_EN already set. That run is tracked and ends at lane 0
  //    of beat 0, so 40 + 40.
  // 3: lanes 14, 15 and 0, ACC_EN alone. A run of 3 crosses every beat
  //    boundary and ends at lane 1. Beats 1 to 39 end 39 of them, and in
  //    beat 0 only the lane-0 symbol is tracked, so that run counts as 1.
  // 4: as 3 with HIST_EN already set, so 40 runs of 3.
  //
  // 5: runs of 150 errored symbols, each ended by one correct symbol, on
  //    both polarizations and across beats, so the runs end at changing
  //    lanes. CTRL is written 0, ACC_EN, HIST_EN, then 0. The write from
  //    ACC_EN to HIST_EN never leaves both enables at 0, and the run open
  //    across it is kept. Every run that the histogram takes lands whole
  //    in bin 150, and every other bin reads 0. A run cut at the handover
  //    would show up in a lower bin.
  localparam int CASES = 4;
  localparam logic [LANES-1:0] CASE_LANES [CASES] = '{16'h8008, 16'h8008, 16'hC001, 16'hC001};
  localparam bit CASE_HIST_FIRST [CASES] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int CASE_SHORT [CASES][6] = '{
    '{79, 0, 0, 79, 0, 0},
    '{80, 0, 0, 80, 0, 0},
    '{1, 0, 39, 1, 0, 39},
    '{0, 0, 40, 0, 0, 40}
  };

  localparam int HANDOVER_CASE  = CASES;
  localparam int RUN_LENGTH     = 150;
  localparam int ACC_CYCLES     = 100;
  localparam int HIST_CYCLES    = 300;

  // Errored bit of a symbol: level lane % 4 on X, level 4 + lane / 4 on Y
  function automatic int error_level(int lane, int pol);
    return pol == 0 ? lane % 4 : 4 + lane / 4;
  endfunction

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          llr_valid = 1'b1;
  logic [1023:0] llr_data = '0;
  logic          cb_valid = 1'b1;
  logic [127:0]  cb_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           mon_alarm;
  wire           mon_interval_done;
  wire  [16:0]   scan_out;

  mim_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .cb_valid          (cb_valid),
    .cb_frame          (1'b0),
    .cb_data           (cb_data),
    .mon_alarm         (mon_alarm),
    .mon_interval_done (mon_interval_done),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out)
  );

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // --------------------------------------------------------------------------
  // Draws
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  int          seed = 1;
  logic [63:0] draw_state;

  function automatic longint draw(longint range);
    draw_state = mix64(draw_state);
    return longint'(draw_state[62:0] % range);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real    core_period_ns;
  longint core_period_ps;
  longint core_high_ps;
  longint core_low_ps;

  // Set in a high phase to stretch the low phase that follows, which moves
  // every later core edge by that much against pclk
  longint core_stretch_ps = 0;

  initial begin
    core_period_ns = 0.709;
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_period_ns = real'(core_period_ps) / 1000.0;
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    #300;
    forever begin
      core_clk = 1'b1;
      #(core_high_ps);
      core_clk = 1'b0;
      #(core_low_ps + core_stretch_ps);
      core_stretch_ps = 0;
    end
  end

  initial begin
    #(PCLK_FIRST);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  // Corrected bits are drawn per port cycle from the case key. The LLR beat
  // of cycle t carries the bits of cycle t + D with the case's errors, so a
  // beat paired at any other distance shows about half of its bits wrong.
  // A nonzero stream_run replaces the fixed lanes by runs of that many
  // errored symbols, counted over lanes and beats from symbol 0 of cycle 0.
  logic [63:0]      stream_key = '0;
  int               stream_delay = DELAY_RESET;
  logic [LANES-1:0] stream_lanes = '0;
  int               stream_run = 0;
  longint           core_cycle = 0;
  longint           done_cycles [$];

  function automatic logic [127:0] corrected_bits(longint cycle);
    return {mix64(stream_key ^ 64'(2 * cycle + 1)), mix64(stream_key ^ 64'(2 * cycle))};
  endfunction

  function automatic logic [LANES-1:0] errored_lanes(longint cycle);
    logic [LANES-1:0] lanes;
    if (stream_run == 0) begin
      return stream_lanes;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = (cycle * LANES + lane) % (stream_run + 1) != stream_run;
    end
    return lanes;
  endfunction

  function automatic logic [1023:0] llr_beat(longint cycle);
    logic [127:0]     bits;
    logic [LANES-1:0] lanes;
    logic [1023:0]    word;
    logic             bit_value;
    bits = corrected_bits(cycle);
    lanes = errored_lanes(cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level < LEVELS; level++) begin
        bit_value = bits[8 * lane + level];
        if (lanes[lane] && error_level(lane, level / 4) == level) begin
          bit_value = !bit_value;
        end
        word[64 * lane + 8 * level +: 8] = bit_value ? LLR_ONE : LLR_ZERO;
      end
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (mon_interval_done === 1'b1) begin
      done_cycles.push_back(core_cycle);
    end
    core_cycle++;
  end

  // Both beats are valid in every cycle, driven for the next rising edge
  always @(negedge core_clk) begin
    cb_data = corrected_bits(core_cycle + 1);
    llr_data = llr_beat(core_cycle + 1 + stream_delay);
  end

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------

  // Outputs are taken at the falling edge, so that each value is the one the
  // next rising edge samples
  logic        pready_sampled;
  logic        pslverr_sampled;
  logic [31:0] prdata_sampled;

  always @(negedge pclk) begin
    pready_sampled = apb_pready;
    pslverr_sampled = apb_pslverr;
    prdata_sampled = apb_prdata;
  end

  string seen;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    bit done;
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    rdata = 'x;
    done = 1'b0;
    waited = 0;
    while (!done && waited < TIMEOUT_EDGES) begin
      @(posedge pclk);
      waited++;
      if (pready_sampled === 1'b1) begin
        done = 1'b1;
        rdata = prdata_sampled;
        if (pslverr_sampled !== 1'b0) begin
          seen = {seen, $sformatf(" %s of 0x%03h ended with apb_pslverr;", write ? "write" : "read", address)};
        end
      end
    end
    if (!done) begin
      seen = {seen, $sformatf(" %s of 0x%03h: no apb_pready in %0d pclk cycles;", write ? "write" : "read",
                              address, TIMEOUT_EDGES)};
    end
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input string name, input logic [31:0] expected,
                                output logic [31:0] value);
    transfer(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      seen = {seen, $sformatf(" %s %0d, expected %0d;", name, value, expected)};
    end
  endtask

  // 48-bit results, low word then high word
  task automatic check_pair(input logic [11:0] address, input string name, input longint expected);
    logic [31:0] low;
    logic [31:0] high;
    transfer(1'b0, address, 32'h0, low);
    transfer(1'b0, address + 12'h4, 32'h0, high);
    if ({high, low} !== 64'(expected)) begin
      seen = {seen, $sformatf(" %s %0d, expected %0d;", name, {high, low}, expected)};
    end
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int cases = 0;
  int failures = 0;
  int case_runs [CASES];
  int short_seen [CASES][string];

  int handover_runs = 0;
  int handover_clean = 0;
  int handover_lowest = 0;
  int handover_highest = 0;

  // --------------------------------------------------------------------------
  // Core reset and stream
  // --------------------------------------------------------------------------

  // Core reset with a new stream, and a drawn core phase against pclk
  task automatic restart_core(input int delay, input logic [LANES-1:0] lanes, input int run);
    longint reset_ps;

    @(posedge core_clk);
    core_rst_n = 1'b0;
    stream_key = mix64(draw_state ^ 64'h5EED);
    stream_lanes = lanes;
    stream_run = run;
    stream_delay = DELAY_RESET;
    core_stretch_ps = draw(core_period_ps);
    reset_ps = 34 * core_period_ps;
    if (reset_ps < 16000) begin
      reset_ps = 16000;
    end
    #(reset_ps + draw(PCLK_PS));
    core_rst_n = 1'b1;

    // The port answers OKAY from the sixth pclk edge after the rise
    repeat (8) @(posedge pclk);
    done_cycles.delete();

    write_register(A_CTRL, 32'h0);
    if (delay != DELAY_RESET) begin
      stream_delay = delay;
      write_register(A_DELAY, delay);
    end
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic run_case(input int delay, input int case_index, input int draw_index);
    longint      ready_cycle;
    longint      ctrl_cycle;
    longint      written_cycle;
    longint      waited;
    int          errors [LEVELS];
    longint      total;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] interval_count;
    logic [31:0] overrun;
    string       counts;

    seen = "";
    draw_state = mix64({32'(seed), 8'(delay), 8'(case_index), 16'(draw_index)});

    restart_core(delay, CASE_LANES[case_index], 0);

    // Refill over before ACC_EN
    ready_cycle = core_cycle + SETTLE_CYCLES + draw(64);
    write_register(A_INTERVAL, INTERVAL);
    if (CASE_HIST_FIRST[case_index]) begin
      write_register(A_CTRL, HIST_EN);
    end
    while (core_cycle < ready_cycle) begin
      @(posedge core_clk);
    end
    repeat (draw(8)) @(posedge pclk);

    // First interval
    if (done_cycles.size() != 0) begin
      seen = {seen, $sformatf(" mon_interval_done before ACC_EN, core cycle %0d;", done_cycles[0])};
    end
    ctrl_cycle = core_cycle;
    write_register(A_CTRL, ACC_EN | (CASE_HIST_FIRST[case_index] ? HIST_EN : 32'h0));
    written_cycle = core_cycle;
    waited = 0;
    while (done_cycles.size() == 0 && waited < 4 * INTERVAL + 200) begin
      @(posedge core_clk);
      waited++;
    end

    // The write reaches the core between its start and apb_pready, and the
    // pulse follows by INTERVAL + 1 cycles. One more cycle is allowed at
    // each end for the sampling here.
    if (done_cycles.size() == 0) begin
      seen = {seen, $sformatf(" no mon_interval_done in %0d core cycles after ACC_EN;", waited)};
    end else begin
      if (done_cycles[0] < ctrl_cycle + INTERVAL || done_cycles[0] > written_cycle + INTERVAL + 3) begin
        seen = {seen, $sformatf(" first mon_interval_done at core cycle %0d, ACC_EN written from %0d to %0d;",
                                done_cycles[0], ctrl_cycle, written_cycle)};
      end
      transfer(1'b0, A_STATUS, 32'h0, status);
      if ((status & (SNAP_VALID | BY_LIMIT)) !== SNAP_VALID) begin
        seen = {seen, $sformatf(" STATUS 0x%08h, expected SNAP_VALID and no SNAP_BY_LIMIT;", status)};
      end

      // Short runs
      counts = "";
      for (int index = 0; index < 6; index++) begin
        check_register(A_SNAP_SHORT + 12'(4 * index), $sformatf("SNAP_SHORT[%0d]", index),
                       CASE_SHORT[case_index][index], value);
        counts = {counts, $sformatf(" %0d", value)};
      end
      short_seen[case_index][counts]++;
      case_runs[case_index]++;

      // Beats, errors and metrics of 40 equal beats
      check_pair(A_SNAP_BEATS, "SNAP_BEATS", INTERVAL);
      total = 0;
      for (int level = 0; level < LEVELS; level++) begin
        errors[level] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (stream_lanes[lane]) begin
          errors[error_level(lane, 0)]++;
          errors[error_level(lane, 1)]++;
        end
      end
      for (int level = 0; level < LEVELS; level++) begin
        check_pair(A_SNAP_METRIC + 12'(8 * level), $sformatf("SNAP_METRIC[%0d]", level),
                   INTERVAL * ((LANES - errors[level]) * METRIC_CORRECT + errors[level] * METRIC_ERRORED));
        check_pair(A_SNAP_ERRORS + 12'(8 * level), $sformatf("SNAP_ERRORS[%0d]", level),
                   INTERVAL * errors[level]);
        total += INTERVAL * errors[level];
      end
      check_pair(A_SNAP_TOTAL, "SNAP_TOTAL_ERRORS", total);
    end

    // Stop, then every end must be a pulse and all but the first skipped
    write_register(A_CTRL, 32'h0);
    repeat (4) @(posedge pclk);
    transfer(1'b0, A_INTERVAL_COUNT, 32'h0, interval_count);
    transfer(1'b0, A_OVERRUN, 32'h0, overrun);
    if (interval_count !== 32'(done_cycles.size()) || overrun !== interval_count - 32'd1) begin
      seen = {seen, $sformatf(" INTERVAL_COUNT %0d and OVERRUN %0d after %0d pulses;", interval_count, overrun,
                              done_cycles.size())};
    end
    for (int index = 1; index < done_cycles.size(); index++) begin
      if (done_cycles[index] - done_cycles[index - 1] != INTERVAL) begin
        seen = {seen, $sformatf(" pulses %0d and %0d of mon_interval_done %0d core cycles apart;", index,
                                index + 1, done_cycles[index] - done_cycles[index - 1])};
        break;
      end
    end

    cases++;
    if (seen != "") begin
      failures++;
      $display("FAIL period %0.3f delay %0d case %0d draw %0d (ACC_EN written from core cycle %0d):%s", core_period_ns,
               delay, case_index + 1, draw_index, ctrl_cycle, seen.substr(0, seen.len() - 2));
    end
  endtask

  // --------------------------------------------------------------------------
  // Handover from ACC_EN to HIST_EN
  // --------------------------------------------------------------------------

  task automatic wait_hist_idle(input string after);
    logic [31:0] status;
    int          reads;

    reads = 0;
    do begin
      transfer(1'b0, A_STATUS, 32'h0, status);
      reads++;
    end while ((status & (HIST_IDLE | CLEAR_BUSY)) !== HIST_IDLE && reads < IDLE_READS);
    if ((status & (HIST_IDLE | CLEAR_BUSY)) !== HIST_IDLE) begin
      seen = {seen, $sformatf(" STATUS 0x%08h after %0d reads following %s;", status, reads, after)};
    end
  endtask

  task automatic handover_case(input int delay, input int draw_index);
    longint      ready_cycle;
    longint      handover_cycle;
    longint      handed_cycle;
    longint      stop_cycle;
    longint      stopped_cycle;
    longint      fewest_beats;
    longint      most_beats;
    longint      lowest;
    longint      highest;
    logic [31:0] value;
    int          listed;
    int          others;
    bit          clean;

    seen = "";
    draw_state = mix64({32'(seed), 8'(delay), 8'(HANDOVER_CASE), 16'(draw_index)});
    restart_core(delay, '0, RUN_LENGTH);

    // Empty histogram
    write_register(A_HIST_CLEAR, 32'h0);
    wait_hist_idle("HIST_CLEAR");

    // Refill over before ACC_EN
    ready_cycle = core_cycle + SETTLE_CYCLES + draw(64);
    while (core_cycle < ready_cycle) begin
      @(posedge core_clk);
    end
    repeat (draw(8)) @(posedge pclk);

    // The first run after ACC_EN rises is counted from the first tracked
    // beat only, so ACC_EN is held alone until well past its end
    write_register(A_CTRL, ACC_EN);
    repeat (ACC_CYCLES + draw(RUN_LENGTH)) @(posedge core_clk);
    repeat (draw(8)) @(posedge pclk);

    // Handover
    handover_cycle = core_cycle;
    write_register(A_CTRL, HIST_EN);
    handed_cycle = core_cycle;
    repeat (HIST_CYCLES + draw(64)) @(posedge core_clk);
    repeat (draw(8)) @(posedge pclk);

    stop_cycle = core_cycle;
    write_register(A_CTRL, 32'h0);
    stopped_cycle = core_cycle;
    wait_hist_idle("CTRL 0");

    // Each enable write takes effect within its own transfer, which bounds
    // the beats with HIST_EN at 1. B beats end floor(16 B / 151) to
    // ceil(16 B / 151) runs, and two beats are allowed at each side for the
    // sampling of core_cycle here.
    fewest_beats = stop_cycle - handed_cycle - 2;
    most_beats = stopped_cycle - handover_cycle + 2;
    lowest = LANES * fewest_beats / (RUN_LENGTH + 1);
    highest = (LANES * most_beats + RUN_LENGTH) / (RUN_LENGTH + 1);
    if (lowest < 1) begin
      lowest = 1;
    end

    // Bins of both polarizations
    clean = 1'b1;
    for (int pol = 0; pol < 2; pol++) begin
      listed = 0;
      others = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        transfer(1'b0, (pol == 0 ? A_HIST_X : A_HIST_Y) + 12'(4 * bin), 32'h0, value);
        if (bin == RUN_LENGTH) begin
          if ($isunknown(value) || value < lowest || value > highest) begin
            seen = {seen, $sformatf(" HIST_%s[%0d] %0d, expected %0d to %0d;", pol == 0 ? "X" : "Y", bin, value,
                                    lowest, highest)};
          end
          if (handover_runs == 0 || value < handover_lowest) begin
            handover_lowest = value;
          end
          if (handover_runs == 0 || value > handover_highest) begin
            handover_highest = value;
          end
        end else if (value !== 32'h0) begin
          clean = 1'b0;
          if (listed < 4) begin
            seen = {seen, $sformatf(" HIST_%s[%0d] %0d, expected 0;", pol == 0 ? "X" : "Y", bin, value)};
            listed++;
          end else begin
            others++;
          end
        end
      end
      if (others != 0) begin
        seen = {seen, $sformatf(" %0d more nonzero bins of HIST_%s;", others, pol == 0 ? "X" : "Y")};
      end
    end
    handover_runs++;
    handover_clean += clean;

    cases++;
    if (seen != "") begin
      failures++;
      $display("FAIL period %0.3f delay %0d case %0d draw %0d (HIST_EN written from core cycle %0d):%s",
               core_period_ns, delay, HANDOVER_CASE + 1, draw_index, handover_cycle, seen.substr(0, seen.len() - 2));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Only the handover case reaches 4 symbols, and it clears the histogram
  // first, since the copies keep their contents through a core reset.
  initial begin
    int draws;

    draws = 3;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("draws=%d", draws));

    // Power-up reset, both domains well past their minimum lengths
    #200000;
    core_rst_n = 1'b1;
    #40000;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    for (int delay_index = 0; delay_index < DELAY_SETTINGS; delay_index++) begin
      for (int case_index = 0; case_index < CASES; case_index++) begin
        for (int draw_index = 0; draw_index < draws; draw_index++) begin
          run_case(DELAYS[delay_index], case_index, draw_index);
        end
      end
      for (int draw_index = 0; draw_index < draws; draw_index++) begin
        handover_case(DELAYS[delay_index], draw_index);
      end
    end

    foreach (short_seen[case_index, counts]) begin
      $display("INFO case %0d: SNAP_SHORT%s in %0d of %0d runs", case_index + 1, counts, short_seen[case_index][counts],
               case_runs[case_index]);
    end
    $display("INFO case %0d: bin %0d read %0d to %0d, other bins 0 in %0d of %0d runs", HANDOVER_CASE + 1, RUN_LENGTH,
             handover_lowest, handover_highest, handover_clean, handover_runs);
    $display("period %0.3f ns: %0d cases, %0d failures", core_period_ns, cases, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d of %0d cases)", failures, cases);
      $error("%0d of %0d cases failed", failures, cases);
    end
    $finish;
  end

  // A draw of cases 1 to 4 takes about 2 us and one of case 5, with its 512
  // histogram reads, about 20 us, so a period ends near 0.3 ms
  initial begin
    #2ms;
    $display("FAIL watchdog at 2 ms after %0d cases", cases);
    $error("watchdog");
    $finish;
  end

endmodule
