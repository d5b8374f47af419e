// ============================================================================
// reset_window_tb.sv
// APB transfers around the end of both resets
// ============================================================================

module reset_window_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [11:0] A_BURST_THRESH     = 12'h02C;
  localparam logic [31:0] BURST_THRESH_RESET = 32'h0000_00FF;

  localparam longint PCLK_PS    = 4000;
  localparam longint PCLK_FIRST = 1000;

  // Release sweep
  localparam longint OFFSET_FIRST_PS = -PCLK_PS;
  localparam longint OFFSET_LAST_PS  = 3 * PCLK_PS;
  localparam longint OFFSET_STEP_PS  = PCLK_PS / 16;
  localparam int     PHASES          = 16;
  localparam int     PROBE_EDGES     = 8;
  localparam int     TIMEOUT_EDGES   = 64;

  // The check read after a write starts here, clear of the window
  localparam int CHECK_EDGE = 10;

  // Phases are spread over the pclk period at an odd multiple of 1/32 pclk
  // and offsets are multiples of 1/16, so that neither release lands within
  // 125 ps of a pclk edge
  function automatic longint phase_ps(int index);
    return index * PCLK_PS / PHASES + PCLK_PS / 32;
  endfunction

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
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
    .llr_valid         (1'b0),
    .llr_data          (1024'd0),
    .cb_valid          (1'b0),
    .cb_frame          (1'b0),
    .cb_data           (128'd0),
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

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps()) begin
      #(time_ps - now_ps());
    end
  endtask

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

  // Rising edges at PCLK_FIRST + k * PCLK_PS
  initial begin
    #(PCLK_FIRST);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  function automatic longint pclk_edge_after(longint time_ps);
    longint count;
    count = (time_ps - PCLK_FIRST) / PCLK_PS + 1;
    if (time_ps < PCLK_FIRST) begin
      count = 0;
    end
    return PCLK_FIRST + count * PCLK_PS;
  endfunction

  // --------------------------------------------------------------------------
  // Sampling and bus monitor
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

  bit    monitor_on = 1'b0;
  int    bus_errors = 0;
  string bus_note = "";

  always @(posedge pclk) begin
    if (monitor_on) begin
      if ($isunknown(pready_sampled)) begin
        bus_errors++;
        bus_note = "apb_pready unknown";
      end else if (pready_sampled && !(apb_psel && apb_penable)) begin
        bus_errors++;
        bus_note = "apb_pready high outside an access phase";
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------

  // The setup phase is driven 100 ps after the rising edge at setup_ps and
  // the access phase one pclk later, so the first edge that samples the
  // access phase is setup_ps + 2 pclk. The transfer is held through any
  // reset until apb_pready or the time-out.
  task automatic transfer(input bit write, input logic [31:0] wdata, input longint setup_ps,
                          output bit done, output bit error, output logic [31:0] rdata,
                          output longint end_ps);
    int waited;
    wait_until(setup_ps + 100);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = A_BURST_THRESH;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    wait_until(setup_ps + PCLK_PS + 100);
    apb_penable = 1'b1;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    end_ps = 0;
    waited = 0;
    while (waited < TIMEOUT_EDGES) begin
      @(posedge pclk);
      waited++;
      if (pready_sampled === 1'b1) begin
        done = 1'b1;
        error = pslverr_sampled;
        rdata = prdata_sampled;
        end_ps = now_ps();
        break;
      end
    end
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int cases = 0;
  int failures = 0;
  int edge_cases [1:PROBE_EDGES];
  int edge_errors [1:PROBE_EDGES];

  function automatic string format_ps(longint value, bit sign);
    string text;
    longint magnitude;
    magnitude = value < 0 ? -value : value;
    text = $sformatf("%0d.%03d", magnitude / 1000, magnitude % 1000);
    if (value < 0) begin
      return {"-", text};
    end
    return sign ? {"+", text} : text;
  endfunction

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  // Edges are the pclk rising edges after core_rst_n rises, numbered from 1
  // as the datasheet counts them. A transfer's access phase is taken as
  // sampled at the first rising edge at which psel and penable are both high
  // and the APB side is out of reset, which is the first edge at which the
  // requester samples pready. A transfer issued while the APB side is in
  // reset is held until it leaves reset. That reset is released through a
  // two-stage synchronizer, so the APB side first samples the bus at the
  // third rising edge after presetn rises, and a held access phase counts
  // at that edge.
  //
  // A transfer that ends with apb_pslverr must change nothing. The datasheet
  // allows a changed register only for a write that met the start of a core
  // reset, and every transfer here starts after both resets are asserted, so
  // a failed write must leave BURST_THRESH at its reset value.
  task automatic run_case(input int index, input longint offset_ps, input int phase_index,
                          input int probe_edge, input bit write);
    longint      phase;
    longint      core_fraction_ps;
    longint      assert_ps;
    longint      core_length_ps;
    longint      rise_ps;
    longint      edge0_ps;
    longint      setup_ps;
    longint      end_ps;
    longint      check_ps;
    longint      core_edge_ps;
    int          apb_edge;
    int          access_edge;
    int          end_edge;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    bit          probe_done;
    bit          probe_error;
    logic [7:0]  known;
    logic [7:0]  written;
    logic [31:0] expected;
    string       seen;
    string       name;

    phase = phase_ps(phase_index);
    known = 8'(8'h10 + index % 8'h60);
    written = 8'(8'h80 + index % 8'h70);
    seen = "";

    // A known value ahead of the resets
    transfer(1'b1, {24'h0, known}, pclk_edge_after(now_ps()), done, error, rdata, end_ps);
    if (!done || error) begin
      seen = {seen, $sformatf(" write of 0x%02h ahead of the resets %s;", known,
                              done ? "ended with apb_pslverr" : "did not complete")};
    end

    // Both resets, core_rst_n low for 34 core cycles or 16 ns, whichever is
    // longer, and 3 pclk cycles more, so presetn is low for 24 ns or more
    assert_ps = pclk_edge_after(now_ps()) + 1000;
    wait_until(assert_ps);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    core_length_ps = 34 * core_period_ps;
    if (core_length_ps < 16000) begin
      core_length_ps = 16000;
    end
    core_length_ps += 3 * PCLK_PS;
    rise_ps = pclk_edge_after(assert_ps + core_length_ps) + phase;
    edge0_ps = rise_ps - phase;

    // Core edge placed at a drawn fraction of its period before the rise
    core_fraction_ps = longint'(core_period_ps * (0.6180339887 * real'(index) - $floor(0.6180339887 * real'(index))));
    if (core_fraction_ps < 20) begin
      core_fraction_ps = 20;
    end else if (core_fraction_ps > core_period_ps - 20) begin
      core_fraction_ps = core_period_ps - 20;
    end
    @(posedge core_clk);
    core_edge_ps = now_ps() + core_period_ps;
    core_stretch_ps = ((rise_ps - core_fraction_ps - core_edge_ps) % core_period_ps + core_period_ps)
                      % core_period_ps;

    // Edge of the first APB sample after presetn rises
    apb_edge = int'((pclk_edge_after(rise_ps + offset_ps) + 2 * PCLK_PS - edge0_ps) / PCLK_PS);

    // A held transfer starts once the APB side is in reset
    if (probe_edge == 0) begin
      setup_ps = assert_ps - 1000 + 4 * PCLK_PS;
      access_edge = apb_edge;
    end else begin
      setup_ps = edge0_ps + (probe_edge - 2) * PCLK_PS;
      access_edge = probe_edge > apb_edge ? probe_edge : apb_edge;
    end

    fork
      begin
        wait_until(rise_ps);
        core_rst_n = 1'b1;
      end
      begin
        wait_until(rise_ps + offset_ps);
        presetn = 1'b1;
      end
      transfer(write, {24'h0, written}, setup_ps, probe_done, probe_error, rdata, end_ps);
    join
    end_edge = int'((end_ps - edge0_ps) / PCLK_PS);

    // Outcome against the window
    if (!probe_done) begin
      seen = {seen, $sformatf(" no apb_pready in %0d pclk cycles;", TIMEOUT_EDGES)};
    end else begin
      if (end_edge <= apb_edge) begin
        seen = {seen, $sformatf(" apb_pready at edge %0d, APB side in reset to edge %0d;", end_edge, apb_edge)};
      end
      if (access_edge <= 4 && !probe_error) begin
        seen = {seen, $sformatf(" completed OKAY at edge %0d, expected apb_pslverr;", end_edge)};
      end else if (access_edge >= 6 && probe_error) begin
        seen = {seen, $sformatf(" apb_pslverr at edge %0d, expected OKAY;", end_edge)};
      end
      if (!write && !probe_error && rdata !== BURST_THRESH_RESET) begin
        seen = {seen, $sformatf(" read 0x%08h at edge %0d, expected 0x%08h;", rdata, end_edge,
                                BURST_THRESH_RESET)};
      end
    end

    // What the write left
    if (write && probe_done) begin
      expected = probe_error ? BURST_THRESH_RESET : {24'h0, written};
      check_ps = edge0_ps + (CHECK_EDGE - 2) * PCLK_PS;
      if (check_ps < pclk_edge_after(now_ps())) begin
        check_ps = pclk_edge_after(now_ps());
      end
      transfer(1'b0, 32'h0, check_ps, done, error, rdata, end_ps);
      if (!done || error) begin
        seen = {seen, $sformatf(" check read %s;", done ? "ended with apb_pslverr" : "did not complete")};
      end else if (rdata !== expected) begin
        seen = {seen, $sformatf(" BURST_THRESH 0x%08h after the write, expected 0x%08h;", rdata, expected)};
      end
    end

    if (bus_errors > 0) begin
      seen = {seen, $sformatf(" %s;", bus_note)};
      bus_errors = 0;
    end

    cases++;
    if (probe_done) begin
      edge_cases[access_edge]++;
      edge_errors[access_edge] += int'(probe_error);
    end
    if (seen != "") begin
      failures++;
      name = probe_edge == 0 ? $sformatf("held %s", write ? "write" : "read")
                             : $sformatf("%s at edge %0d", write ? "write" : "read", probe_edge);
      $display("FAIL period %0.3f offset %s phase %s core %s %s (access at edge %0d):%s",
               core_period_ns, format_ps(offset_ps, 1'b1), format_ps(phase, 1'b0),
               format_ps(core_fraction_ps, 1'b0), name, access_edge, seen.substr(0, seen.len() - 2));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int index;

    // Power-up reset, both domains well past their minimum lengths
    #200000;
    core_rst_n = 1'b1;
    #40000;
    presetn = 1'b1;
    wait_until(pclk_edge_after(now_ps()) + 8 * PCLK_PS);
    monitor_on = 1'b1;

    index = 0;
    for (longint offset = OFFSET_FIRST_PS; offset <= OFFSET_LAST_PS; offset += OFFSET_STEP_PS) begin
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        for (int probe_edge = 0; probe_edge <= PROBE_EDGES; probe_edge++) begin
          for (int write = 0; write < 2; write++) begin
            run_case(index, offset, phase_index, probe_edge, write[0]);
            index++;
          end
        end
      end
    end

    for (int edge_index = 1; edge_index <= PROBE_EDGES; edge_index++) begin
      $display("INFO access at edge %0d: %0d cases, %0d with apb_pslverr", edge_index, edge_cases[edge_index],
               edge_errors[edge_index]);
    end
    $display("period %0.3f ns: %0d cases, %0d failures", core_period_ns, cases, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d of %0d cases)", failures, cases);
      $error("%0d of %0d cases failed", failures, cases);
    end
    $finish;
  end

  // A sweep takes 2.1 to 2.6 ms
  initial begin
    #20ms;
    $display("FAIL watchdog at 20 ms after %0d cases", cases);
    $error("watchdog");
    $finish;
  end

endmodule
