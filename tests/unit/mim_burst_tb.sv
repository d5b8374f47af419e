// ============================================================================
// mim_burst_tb.sv
// Unit bench of the burst unit against a run model
// ============================================================================

module mim_burst_tb;

  localparam LANES  = 16;
  localparam GROUPS = LANES / 4;
  localparam CYCLES = 12000;

  reg                 clk = 1'b0;
  reg                 rst = 1'b1;
  reg                 acc_en = 1'b0;
  reg                 hist_en = 1'b0;
  reg                 beat_valid = 1'b0;
  reg  [LANES-1:0]    symbol_error = '0;
  reg                 restart = 1'b0;
  reg  [7:0]          burst_threshold = 8'hFF;
  wire [95:0]         short_runs;
  wire [GROUPS-1:0]   hist_valid;
  wire [8*GROUPS-1:0] hist_bin;
  wire                long_burst_over;

  always #5 clk = ~clk;

  mim_burst #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst             (rst),
    .acc_en          (acc_en),
    .hist_en         (hist_en),
    .beat_valid      (beat_valid),
    .symbol_error    (symbol_error),
    .restart         (restart),
    .burst_threshold (burst_threshold),
    .short_runs      (short_runs),
    .hist_valid      (hist_valid),
    .hist_bin        (hist_bin),
    .long_burst_over (long_burst_over)
  );

  // --------------------------------------------------------------------------
  // Stimulus, one entry per cycle
  // --------------------------------------------------------------------------

  bit             stim_valid   [0:CYCLES+3];
  bit [LANES-1:0] stim_errors  [0:CYCLES+3];
  bit             stim_acc     [0:CYCLES+3];
  bit             stim_hist    [0:CYCLES+3];
  bit             stim_restart [0:CYCLES+3];
  bit [7:0]       stim_thresh  [0:CYCLES+3];

  bit             symbols[$];
  integer         fill = 0;

  function automatic void add_run(input integer length);
    integer index;
    for (index = 0; index < length; index = index + 1) symbols.push_back(1'b1);
    symbols.push_back(1'b0);
  endfunction

  // Pack the queued symbols into beats, with invalid beats between
  function automatic void emit(input integer invalid_percent);
    integer lane;
    while (symbols.size() >= LANES && fill < CYCLES) begin
      if (($urandom % 100) < invalid_percent) begin
        stim_valid[fill]  = 1'b0;
        stim_errors[fill] = LANES'($urandom);
      end else begin
        stim_valid[fill] = 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          stim_errors[fill][lane] = symbols.pop_front();
        end
      end
      fill = fill + 1;
    end
  endfunction

  function automatic void emit_beat(input bit [LANES-1:0] errors);
    stim_valid[fill]  = 1'b1;
    stim_errors[fill] = errors;
    fill = fill + 1;
  endfunction

  task automatic build_stimulus;
    integer cycle;
    integer count;
    integer lane;
    integer density;
    bit     previous_acc;

    // Random densities
    for (count = 0; count < 3000; count = count + 1) begin
      density = (count / 300) % 5;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        symbols.push_back(($urandom % 100) < (density == 0 ? 10 : density == 1 ? 30 :
                                              density == 2 ? 50 : density == 3 ? 80 : 95));
      end
    end
    emit(20);

    // Runs of 1 to 3 packed
    for (count = 0; count < 6000; count = count + 1) add_run(1 + $urandom % 3);
    emit(10);

    // Long runs ending at lanes 0, 4, 8 and 12 in turn, one per beat
    for (count = 0; count < 400; count = count + 1) begin
      emit_beat(~(LANES'(1) << (4 * (count % 4))));
    end

    // Several long runs in one beat
    for (count = 0; count < 400; count = count + 1) begin
      case (count % 4)
        0: emit_beat(~16'b0100_0010_0001_0000);
        1: emit_beat(~16'b1000_0100_0010_0001);
        2: emit_beat(~16'b0010_0001_0000_1000);
        default: emit_beat(~16'b0000_0000_0000_0000);
      endcase
    end

    // Lengths around saturation
    for (count = 0; count < 12; count = count + 1) begin
      add_run(4);
      add_run(254);
      add_run(255);
      add_run(256);
      add_run(272);
      add_run(1 + $urandom % 40);
      add_run(600);
    end
    emit(15);

    // Random to the end
    while (fill < CYCLES) begin
      for (lane = 0; lane < LANES; lane = lane + 1) symbols.push_back(($urandom % 100) < 60);
      emit(25);
    end

    // Enables, restarts and thresholds
    previous_acc = 1'b0;
    for (cycle = 0; cycle <= CYCLES + 3; cycle = cycle + 1) begin
      if (cycle >= CYCLES) begin
        stim_valid[cycle]  = 1'b0;
        stim_errors[cycle] = '0;
      end
      count = (cycle / 97) % 11;
      stim_acc[cycle]     = (count != 3) && (count != 7);
      // Step 2 to 3 hands over from ACC_EN to HIST_EN in one cycle
      stim_hist[cycle]    = (count != 2) && (count != 5) && (count != 7);
      stim_restart[cycle] = (stim_acc[cycle] && !previous_acc) || (($urandom % 60) == 0);
      previous_acc        = stim_acc[cycle];
      if (cycle % 150 == 0) begin
        case ($urandom % 5)
          0: stim_thresh[cycle] = 8'd3;
          1: stim_thresh[cycle] = 8'd254;
          2: stim_thresh[cycle] = 8'd255;
          default: stim_thresh[cycle] = 8'($urandom);
        endcase
      end else begin
        stim_thresh[cycle] = stim_thresh[cycle-1];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequential model
  // --------------------------------------------------------------------------

  bit [GROUPS-1:0]   want_hist   [0:CYCLES+3];
  bit [8*GROUPS-1:0] want_bin    [0:CYCLES+3];
  bit                want_over   [0:CYCLES+3];
  bit [95:0]         want_short  [0:CYCLES+3];

  integer long_runs = 0;
  integer short_total = 0;
  integer bin_count [0:255];
  integer alarms = 0;

  task automatic run_model;
    integer        cycle;
    integer        lane;
    integer        run;
    integer        length;
    integer        ends [1:3];
    bit [GROUPS-1:0]   long_end;
    bit [8*GROUPS-1:0] run_bins;
    bit [31:0]     counts [1:3];
    bit            tracking;

    run = 0;
    for (length = 0; length < 256; length = length + 1) bin_count[length] = 0;
    for (length = 1; length <= 3; length = length + 1) counts[length] = 0;
    for (cycle = 0; cycle <= CYCLES + 3; cycle = cycle + 1) begin
      want_hist[cycle]  = '0;
      want_bin[cycle]   = '0;
      want_over[cycle]  = 1'b0;
      want_short[cycle] = '0;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // Tracked when the copies take the beat in stage 1 or the counters in
      // stage 2, or when ACC_EN hands over to HIST_EN between the two
      tracking = stim_acc[cycle+2] | stim_hist[cycle+1] | (stim_acc[cycle+1] & stim_hist[cycle+2]);
      for (length = 1; length <= 3; length = length + 1) ends[length] = 0;
      long_end = '0;
      run_bins     = '0;
      if (stim_valid[cycle]) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (stim_errors[cycle][lane]) begin
            run = (run == 255) ? 255 : run + 1;
          end else begin
            if (run >= 1 && run <= 3) begin
              ends[run] = ends[run] + 1;
            end else if (run >= 4) begin
              if (long_end[lane/4]) $display("FAIL: model saw two long runs in one group");
              long_end[lane/4]      = 1'b1;
              run_bins[8*(lane/4) +: 8] = run[7:0];
            end
            run = 0;
          end
        end
      end
      if (!tracking) run = 0;

      // Copies and alarm
      if (stim_valid[cycle] && stim_hist[cycle+1]) begin
        want_hist[cycle+2] = long_end;
        want_bin[cycle+2]  = run_bins;
        if (cycle > 8) long_runs = long_runs + $countones(long_end);
        for (lane = 0; lane < GROUPS; lane = lane + 1) begin
          if (long_end[lane]) bin_count[run_bins[8*lane +: 8]] = bin_count[run_bins[8*lane +: 8]] + 1;
        end
      end
      if (stim_valid[cycle] && tracking) begin
        for (lane = 0; lane < GROUPS; lane = lane + 1) begin
          if (long_end[lane] && run_bins[8*lane +: 8] > stim_thresh[cycle+2]) want_over[cycle+3] = 1'b1;
        end
        if (want_over[cycle+3]) alarms = alarms + 1;
      end

      // Counters in the accumulator cycle
      for (length = 1; length <= 3; length = length + 1) begin
        if (stim_restart[cycle+2]) begin
          counts[length] = (stim_acc[cycle+2] && stim_valid[cycle]) ? ends[length] : 0;
        end else if (stim_acc[cycle+2] && stim_valid[cycle]) begin
          counts[length] = counts[length] + ends[length];
        end
        if (stim_valid[cycle]) short_total = short_total + ends[length];
      end
      want_short[cycle+3] = {counts[3], counts[2], counts[1]};
    end
  endtask

  // --------------------------------------------------------------------------
  // Run and compare
  // --------------------------------------------------------------------------

  integer failures = 0;
  integer cycle;
  integer group;
  integer seed;

  task automatic mismatch(input string what, input integer at);
    if (failures < 10) $display("FAIL: %s at cycle %0d", what, at);
    failures = failures + 1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    build_stimulus();
    // Reset cycles carry no beats
    for (cycle = 0; cycle < 6; cycle = cycle + 1) stim_valid[cycle] = 1'b0;
    run_model();

    for (cycle = 0; cycle <= CYCLES + 3; cycle = cycle + 1) begin
      @(negedge clk);

      if (cycle >= 8 && cycle <= CYCLES + 2) begin
        if (hist_valid !== want_hist[cycle]) begin
          mismatch($sformatf("hist_valid %b, expected %b", hist_valid, want_hist[cycle]), cycle);
        end
        for (group = 0; group < GROUPS; group = group + 1) begin
          if (want_hist[cycle][group] && hist_bin[8*group +: 8] !== want_bin[cycle][8*group +: 8]) begin
            mismatch($sformatf("copy %0d bin %0d, expected %0d", group,
                               hist_bin[8*group +: 8], want_bin[cycle][8*group +: 8]), cycle);
          end
        end
        if (long_burst_over !== want_over[cycle]) begin
          mismatch($sformatf("long_burst_over %b", long_burst_over), cycle);
        end
        if (short_runs !== want_short[cycle]) begin
          mismatch($sformatf("short_runs %h, expected %h", short_runs, want_short[cycle]), cycle);
        end
      end

      rst             = (cycle < 4);
      beat_valid      = stim_valid[cycle];
      symbol_error    = stim_errors[cycle];
      acc_en          = stim_acc[cycle];
      hist_en         = stim_hist[cycle];
      restart         = stim_restart[cycle];
      burst_threshold = stim_thresh[cycle];
    end

    if (failures == 0) begin
      $display("PASS mim_burst_tb: %0d cycles, %0d long runs, %0d short runs, %0d alarms",
               CYCLES, long_runs, short_total, alarms);
      $display("bins 4: %0d, 254: %0d, 255: %0d", bin_count[4], bin_count[254], bin_count[255]);
    end else begin
      $display("FAIL mim_burst_tb: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
