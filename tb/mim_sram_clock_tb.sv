// ============================================================================
// mim_sram_clock_tb.sv
// Histogram SRAM port clock edge check
// ============================================================================

module mim_sram_clock_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int COPIES = 8;
  localparam int PORTS  = 2 * COPIES;

  mim_top_tb u_bench ();

  // --------------------------------------------------------------------------
  // Register file pins
  // --------------------------------------------------------------------------

  // Port 2n is the read port of copy n and port 2n + 1 its write port
  wire [PORTS-1:0] port_clock;
  wire [PORTS-1:0] port_enable;

`ifdef MIM_NETLIST
  // Flat netlists keep each register file under its escaped RTL path
  assign port_clock[0]    = u_bench.dut.\g_copy[0].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[0]   = u_bench.dut.\g_copy[0].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[1]    = u_bench.dut.\g_copy[0].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[1]   = u_bench.dut.\g_copy[0].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[2]    = u_bench.dut.\g_copy[1].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[2]   = u_bench.dut.\g_copy[1].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[3]    = u_bench.dut.\g_copy[1].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[3]   = u_bench.dut.\g_copy[1].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[4]    = u_bench.dut.\g_copy[2].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[4]   = u_bench.dut.\g_copy[2].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[5]    = u_bench.dut.\g_copy[2].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[5]   = u_bench.dut.\g_copy[2].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[6]    = u_bench.dut.\g_copy[3].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[6]   = u_bench.dut.\g_copy[3].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[7]    = u_bench.dut.\g_copy[3].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[7]   = u_bench.dut.\g_copy[3].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[8]    = u_bench.dut.\g_copy[4].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[8]   = u_bench.dut.\g_copy[4].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[9]    = u_bench.dut.\g_copy[4].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[9]   = u_bench.dut.\g_copy[4].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[10]   = u_bench.dut.\g_copy[5].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[10]  = u_bench.dut.\g_copy[5].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[11]   = u_bench.dut.\g_copy[5].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[11]  = u_bench.dut.\g_copy[5].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[12]   = u_bench.dut.\g_copy[6].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[12]  = u_bench.dut.\g_copy[6].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[13]   = u_bench.dut.\g_copy[6].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[13]  = u_bench.dut.\g_copy[6].u_hist_copy.u_hist_sram.u_sram .wen_in;
  assign port_clock[14]   = u_bench.dut.\g_copy[7].u_hist_copy.u_hist_sram.u_sram .rclk;
  assign port_enable[14]  = u_bench.dut.\g_copy[7].u_hist_copy.u_hist_sram.u_sram .ren_in;
  assign port_clock[15]   = u_bench.dut.\g_copy[7].u_hist_copy.u_hist_sram.u_sram .wclk;
  assign port_enable[15]  = u_bench.dut.\g_copy[7].u_hist_copy.u_hist_sram.u_sram .wen_in;
`else
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_pins
    assign port_clock[2 * copy]      = u_bench.dut.g_copy[copy].u_hist_copy.u_hist_sram.u_sram.rclk;
    assign port_enable[2 * copy]     = u_bench.dut.g_copy[copy].u_hist_copy.u_hist_sram.u_sram.ren_in;
    assign port_clock[2 * copy + 1]  = u_bench.dut.g_copy[copy].u_hist_copy.u_hist_sram.u_sram.wclk;
    assign port_enable[2 * copy + 1] = u_bench.dut.g_copy[copy].u_hist_copy.u_hist_sram.u_sram.wen_in;
  end
`endif

  // --------------------------------------------------------------------------
  // Edge counters
  // --------------------------------------------------------------------------

  wire [31:0] edge_count [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_edges
    int count = 0;

    always @(posedge port_clock[port]) begin
      count = count + 1;
    end

    assign edge_count[port] = count;
  end

  // --------------------------------------------------------------------------
  // Cycle checks
  // --------------------------------------------------------------------------

  int   edges          [PORTS];
  int   checked        [PORTS];
  int   enabled        [PORTS];
  int   shifted        [PORTS];
  int   edge_last      [PORTS];
  logic enable_sampled [PORTS];
  logic scan_sampled;
  int   cycle_sampled;
  bit   reset_seen;
  bit   armed;
  bit   judge;
  int   failures;

  function automatic string port_name(int port);
    return $sformatf("copy %0d %s port", port / 2, (port % 2) ? "write" : "read");
  endfunction

  function automatic string clock_pin(int port);
    return (port % 2) ? "wclk" : "rclk";
  endfunction

  function automatic string enable_pin(int port);
    return (port % 2) ? "wen_in" : "ren_in";
  endfunction

  function automatic string edges_text(int count);
    return $sformatf("%0d %s", count, (count == 1) ? "edge" : "edges");
  endfunction

  function automatic void flag(int port, string message);
    failures++;
    u_bench.fail($sformatf("SRAM clock, %s: %s", port_name(port), message));
  endfunction

  // Judge the edges of the window that holds one rising core_clk edge
  // against the enable and scan_en sampled just before that edge
  function automatic void judge_port(int port, int count);
    logic enable;
    enable = enable_sampled[port];
    if (scan_sampled) begin
      shifted[port]++;
      if (enable !== 1'b0) begin
        flag(port, $sformatf("%s %b in shift cycle %0d", enable_pin(port), enable, cycle_sampled));
      end
      if (count != 1) begin
        flag(port, $sformatf("%s on %s in shift cycle %0d, expected 1", edges_text(count), clock_pin(port),
                             cycle_sampled));
      end
    end else if (enable === 1'b1) begin
      checked[port]++;
      enabled[port]++;
      if (count == 0) begin
        flag(port, $sformatf("%s high without an edge on %s in cycle %0d", enable_pin(port), clock_pin(port),
                             cycle_sampled));
      end else if (count > 1) begin
        flag(port, $sformatf("%s on %s with %s high in cycle %0d", edges_text(count), clock_pin(port),
                             enable_pin(port), cycle_sampled));
      end
    end else if (enable === 1'b0) begin
      checked[port]++;
      if (count != 0) begin
        flag(port, $sformatf("%s on %s with %s low in cycle %0d", edges_text(count), clock_pin(port),
                             enable_pin(port), cycle_sampled));
      end
    end else begin
      flag(port, $sformatf("%s unknown in cycle %0d", enable_pin(port), cycle_sampled));
    end
  endfunction

  function automatic void sample();
    for (int port = 0; port < PORTS; port++) begin
      int count;
      count = int'(edge_count[port]) - edge_last[port];
      edge_last[port] = int'(edge_count[port]);
      if (judge) begin
        edges[port] += count;
        judge_port(port, count);
      end
      enable_sampled[port] = port_enable[port];
    end

    scan_sampled = u_bench.scan_en;
    if ($isunknown(scan_sampled) && armed) begin
      failures++;
      u_bench.fail("SRAM clock: scan_en unknown");
    end
    cycle_sampled = u_bench.cyc;
    judge = armed;

    // Arm once a core reset has been applied and released
    if (u_bench.core_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (u_bench.core_rst_n === 1'b1 && reset_seen) begin
      armed = 1'b1;
    end
  endfunction

  // Enables and scan_en are sampled 1 ps before each rising core_clk edge.
  // The bench drives core inputs at the falling edge or 50 ps after a
  // rising one, and APB signals on half picoseconds, so no input changes in
  // that time step.
  initial begin
    scan_sampled = 1'b0;
    cycle_sampled = 0;
    reset_seen = 1'b0;
    armed = 1'b0;
    judge = 1'b0;
    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      edges[port] = 0;
      checked[port] = 0;
      enabled[port] = 0;
      shifted[port] = 0;
      edge_last[port] = 0;
      enable_sampled[port] = 1'b0;
    end
    forever begin
      @(negedge u_bench.core_clk);
      #((u_bench.core_low_ps - 1) * 0.001);
      sample();
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  final begin
    int unchecked;
    unchecked = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("INFO SRAM clock copy %0d %s %7d edges, %7d cycles checked, %6d enabled, %5d shift cycles",
               port / 2, (port % 2) ? "write" : "read ", edges[port], checked[port], enabled[port], shifted[port]);
      if (checked[port] == 0) begin
        unchecked++;
      end
    end
    if (unchecked > 0) begin
      $display("SRAM CLOCK FAIL: %0d ports saw no cycle checked", unchecked);
      $error("SRAM clock: %0d ports saw no cycle checked", unchecked);
    end else if (failures > 0) begin
      $display("SRAM CLOCK FAIL (%0d errors)", failures);
    end else begin
      $display("SRAM CLOCK PASS");
    end
  end

endmodule
