// ============================================================================
// interval_count_tb.sv
// INTERVAL_COUNT through bit 25 with one-cycle intervals
// ============================================================================

module interval_count_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] A_CTRL           = 12'h004;
  localparam logic [11:0] A_INTERVAL       = 12'h00C;
  localparam logic [11:0] A_CYCLE_LIMIT    = 12'h010;
  localparam logic [11:0] A_INTERVAL_COUNT = 12'h034;

  // One read step past 2^25, so that the last reads see bit 25 set
  localparam longint TARGET    = (64'd1 << 25) + (64'd1 << 20);
  localparam int     READ_STEP = 1 << 20;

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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // 0.709 ns and 4.0 ns, with pclk started off a core edge
  always begin
    #0.355 core_clk = 1'b1;
    #0.354 core_clk = 1'b0;
  end

  initial begin
    #1.2375;
    forever begin
      pclk = 1'b1;
      #2.0 pclk = 1'b0;
      #2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Failures and interval ends
  // --------------------------------------------------------------------------

  int     errors = 0;
  longint cycles = 0;
  longint pulses = 0;
  longint gaps = 0;
  bit     running = 1'b0;

  task automatic finish_run();
    $display("INFO %0d cycles, %0d interval ends seen", cycles, pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycles, message);
  endfunction

  // Outputs are sampled at the falling edge, away from the design's edge.
  // With INTERVAL at 1 every cycle ends an interval once the first has.
  always @(negedge core_clk) begin
    cycles <= cycles + 1;
    if (mon_interval_done === 1'b1) begin
      pulses <= pulses + 1;
    end else if (running && pulses > 0) begin
      gaps <= gaps + 1;
    end
  end

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------

  longint pulses_from;
  longint pulses_to;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    #0.1;
    pulses_from = pulses;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03h not completed after 400 pclk cycles", addr));
        finish_run();
      end
    end
    rdata = apb_prdata;
    pulses_to = pulses;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h ended with apb_pslverr", addr));
    end
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_count(input string when);
    logic [31:0] data;
    apb(1'b0, A_INTERVAL_COUNT, '0, data);
    if (longint'(data) < pulses_from || longint'(data) > pulses_to) begin
      fail($sformatf("INTERVAL_COUNT %s reads 0x%08h, expected 0x%08h to 0x%08h (interval ends seen)",
                     when, data, pulses_from, pulses_to));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] unused;
    longint      next_read;

    // Both resets held well past their minimum lengths
    repeat (40) @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #0.3 presetn = 1'b1;
    repeat (12) @(posedge pclk);

    check_count("after reset");
    apb(1'b1, A_INTERVAL, 32'd1, unused);
    apb(1'b1, A_CYCLE_LIMIT, 32'h1000_0000, unused);
    apb(1'b1, A_CTRL, 32'h1, unused);
    running = 1'b1;

    next_read = READ_STEP;
    while (pulses < TARGET) begin
      @(posedge core_clk);
      if (pulses >= next_read) begin
        check_count("while counting");
        next_read += READ_STEP;
        if (errors > 0) begin
          finish_run();
        end
      end
    end

    // Stopped, the count is exact
    running = 1'b0;
    apb(1'b1, A_CTRL, 32'h0, unused);
    repeat (20) @(posedge core_clk);
    check_count("after ACC_EN cleared");
    if (pulses_from != pulses_to) begin
      fail("mon_interval_done still pulsing with ACC_EN cleared");
    end
    if (gaps != 0) begin
      fail($sformatf("%0d cycles without an interval end while INTERVAL is 1", gaps));
    end
    finish_run();
  end

  // The run takes about 34.6 million core cycles, 24.5 ms
  initial begin
    #30ms;
    fail("watchdog");
    finish_run();
  end

endmodule
