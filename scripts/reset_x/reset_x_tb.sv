// ============================================================================
// reset_x_tb.sv
// Four-state reset testbench of the mim_top RTL
// ============================================================================

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HIGH      = 354;
  localparam int CORE_LOW       = 355;
  localparam int PCLK_HALF      = 2000;
  localparam int PCLK_OFFSET    = 137;

  // Minimum reset lengths, in cycles of each clock
  localparam int CORE_RESET_CORE_EDGES = 32;
  localparam int CORE_RESET_PCLK_EDGES = 4;
  localparam int APB_RESET_CORE_EDGES  = 8;
  localparam int APB_RESET_PCLK_EDGES  = 4;

  localparam int CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;

  function automatic int longest(int core_cycles, int pclk_cycles);
    return (core_cycles * CORE_PERIOD > pclk_cycles * PCLK_PERIOD) ? core_cycles * CORE_PERIOD
                                                                   : pclk_cycles * PCLK_PERIOD;
  endfunction

  localparam int IDLE_CORE_CYCLES = 300;

  // ID of the revision under test, and whether scan_out is judged. On a
  // netlist scan_out is the last register of each chain, which holds data
  // that no reset clears, so it is judged only on the RTL.
  logic [31:0] id_value = 32'h4D49_4D10;
  bit          judge_scan_out = 1'b1;

  initial begin
    void'($value$plusargs("id_value=%h", id_value));
    if ($test$plusargs("netlist")) begin
      judge_scan_out = 1'b0;
    end
  end
  localparam int APB_TIMEOUT      = 64;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;

  always begin
    #(CORE_LOW)  core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          core_rst_n  = 1'b0;
  logic          presetn     = 1'b0;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  logic [3:0]    apb_pstrb   = '0;
  logic [2:0]    apb_pprot   = '0;

  wire           mon_alarm;
  wire           mon_interval_done;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [16:0]   scan_out;

  mim_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .llr_valid         (1'b0),
    .llr_data          ('0),
    .cb_valid          (1'b0),
    .cb_frame          (1'b0),
    .cb_data           ('0),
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
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int  core_edges = 0;
  int  pclk_edges = 0;
  bit  core_released = 1'b0;
  bit  apb_released  = 1'b0;

  always @(posedge core_clk) core_edges++;
  always @(posedge pclk)     pclk_edges++;

  // A reset is released once it has lasted its minimum time and seen that
  // many rising edges of each clock, half a core high phase later so that
  // the release never coincides with an edge
  initial begin
    wait (core_edges >= APB_RESET_CORE_EDGES && pclk_edges >= APB_RESET_PCLK_EDGES);
    if ($time < longest(APB_RESET_CORE_EDGES, APB_RESET_PCLK_EDGES)) begin
      #(longest(APB_RESET_CORE_EDGES, APB_RESET_PCLK_EDGES) - $time);
    end
    #(CORE_HIGH / 2);
    presetn      = 1'b1;
    apb_released = 1'b1;
    $display("presetn released at %0t ps after %0d core_clk and %0d pclk edges",
             $time, core_edges, pclk_edges);
  end

  initial begin
    wait (core_edges >= CORE_RESET_CORE_EDGES && pclk_edges >= CORE_RESET_PCLK_EDGES);
    if ($time < longest(CORE_RESET_CORE_EDGES, CORE_RESET_PCLK_EDGES)) begin
      #(longest(CORE_RESET_CORE_EDGES, CORE_RESET_PCLK_EDGES) - $time);
    end
    #(CORE_HIGH / 2);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
    $display("core_rst_n released at %0t ps after %0d core_clk and %0d pclk edges",
             $time, core_edges, pclk_edges);
  end

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------

  int samples  = 0;
  int unknowns = 0;
  bit started_unknown;

  // An output that is already known before any reset edge would mean the
  // simulator cleared the registers, and the run would prove nothing
  initial begin
    #1;
    started_unknown = $isunknown(mon_alarm) && $isunknown(apb_pready);
    if (!started_unknown) begin
      $display("mon_alarm or apb_pready known before reset: %b %b", mon_alarm, apb_pready);
    end
  end

  task automatic report_unknown(string name, logic [31:0] value, string clock);
    if (unknowns < 10) begin
      $display("unknown: %s = %h at %s edge, %0t ps", name, value, clock, $time);
    end
    unknowns++;
  endtask

  always @(posedge core_clk) begin
    if (core_released) begin
      samples++;
      if ($isunknown(mon_alarm))         report_unknown("mon_alarm", mon_alarm, "core_clk");
      if ($isunknown(mon_interval_done)) report_unknown("mon_interval_done", mon_interval_done, "core_clk");
      if (judge_scan_out && $isunknown(scan_out)) report_unknown("scan_out", scan_out, "core_clk");
    end
  end

  always @(posedge pclk) begin
    if (apb_released) begin
      samples++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready, "pclk");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr, "pclk");
      if (apb_pready !== 1'b0 && $isunknown(apb_prdata)) begin
        report_unknown("apb_prdata", apb_prdata, "pclk");
      end
      if (judge_scan_out && $isunknown(scan_out)) report_unknown("scan_out", scan_out, "pclk");
    end
  end

  // --------------------------------------------------------------------------
  // APB reads
  // --------------------------------------------------------------------------

  int reads      = 0;
  int read_fails = 0;

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, bit error_expected);
    int waited;
    logic        ready;
    logic [31:0] data;
    logic        error;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;

    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    ready = apb_pready;
    data  = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    reads++;
    if (ready !== 1'b1) begin
      $display("read 0x%03h: no apb_pready within %0d pclk cycles", address, APB_TIMEOUT);
      read_fails++;
    end else if (error !== error_expected) begin
      $display("read 0x%03h: apb_pslverr %b, expected %b", address, error, error_expected);
      read_fails++;
    end else if (!error_expected && data !== expected) begin
      $display("read 0x%03h: %h, expected %h", address, data, expected);
      read_fails++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // A read while the core is still in reset ends with an error
    wait (apb_released);
    if (core_released) begin
      $display("core_rst_n released before the read in core reset could start");
      read_fails++;
    end else begin
      apb_read(12'h000, 32'h0, 1'b1);
    end

    wait (core_released);
    repeat (8) @(posedge pclk);

    // Reset values of the register table
    apb_read(12'h000, id_value, 1'b0);
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    apb_read(12'h008, 32'h0000_0080, 1'b0);
    apb_read(12'h00C, 32'h0010_0000, 1'b0);
    apb_read(12'h010, 32'h1000_0000, 1'b0);
    apb_read(12'h014, 32'h0000_0004, 1'b0);
    apb_read(12'h018, 32'h0000_0000, 1'b0);
    apb_read(12'h01C, 32'h0000_0000, 1'b0);
    apb_read(12'h020, 32'h0000_0000, 1'b0);
    apb_read(12'h024, 32'hFFFF_FFFF, 1'b0);
    apb_read(12'h028, 32'h0000_FFFF, 1'b0);
    apb_read(12'h02C, 32'h0000_00FF, 1'b0);
    apb_read(12'h030, 32'h0000_0000, 1'b0);
    apb_read(12'h034, 32'h0000_0000, 1'b0);
    apb_read(12'h100, 32'h0000_0000, 1'b0);
    apb_read(12'h180, 32'h0000_0000, 1'b0);
    apb_read(12'h190, 32'h0000_0000, 1'b0);

    // Unlisted and unaligned addresses
    apb_read(12'h038, 32'h0, 1'b1);
    apb_read(12'h006, 32'h0, 1'b1);

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    $display("reset-x: %0d edges sampled, %0d unknown values, %0d of %0d reads wrong",
             samples, unknowns, read_fails, reads);
    if (unknowns != 0 || read_fails != 0 || samples == 0 || !started_unknown) begin
      $display("FAIL");
      $fatal(1, "reset-x failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
