// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench of the placed mim_top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD      = 5.0;
  localparam real PCLK_OFFSET = 1.3;
  localparam int  PATTERN     = 2 * LONGEST;
  localparam int  CYCLES      = PATTERN + LONGEST;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // The clocks are asynchronous in the design, so pclk is offset here to
  // keep the two domains' edges apart
  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire               mon_alarm;
  wire               mon_interval_done;

  mim_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b0),
    .pclk              (pclk),
    .presetn           (1'b0),
    .llr_valid         (1'b0),
    .llr_data          ('0),
    .cb_valid          (1'b0),
    .cb_frame          (1'b0),
    .cb_data           ('0),
    .mon_alarm         (mon_alarm),
    .mon_interval_done (mon_interval_done),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_pstrb         ('0),
    .apb_pprot         ('0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets a walking one at its own offset, then a random run of
  // its own, then zeros. A chain that follows another chain's input shows
  // that chain's one at the wrong cycle.
  bit [CYCLES-1:0] pattern [CHAINS];

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int one_position(int chain);
    return 7 + 47 * chain;
  endfunction

  int unsigned seed = 32'h1d872b41;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned state = seed ^ (32'h9e3779b9 * (chain + 1));
      pattern[chain] = '0;
      pattern[chain][one_position(chain)] = 1'b1;
      for (int bit_index = LONGEST; bit_index < PATTERN; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge of the chain's
  // own clock. Cycle n's output is the value after n rising edges.
  int  errors    [CHAINS];
  int  compared  [CHAINS];
  int  first_bad [CHAINS];
  bit  done      [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = ON_PCLK[chain] ? pclk : core_clk;

    initial begin
      logic expected;
      int   source;

      errors[chain]    = 0;
      compared[chain]  = 0;
      first_bad[chain] = -1;
      done[chain]      = 1'b0;

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clock);

        source = cycle - LENGTH[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of scan_in)",
                       chain, cycle, scan_out[chain], expected, source);
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
            errors[chain]++;
          end
        end

        scan_in[chain] = pattern[chain][cycle];
      end

      done[chain] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  function automatic string clock_name(int chain);
    return ON_PCLK[chain] ? "pclk    " : "core_clk";
  endfunction

  function automatic string polarity(int chain);
    return INVERT[chain] ? "inverting    " : "non-inverting";
  endfunction

  initial begin
    int passed;
    int failed;

    wait (done.and());

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= PATTERN) begin
        $display("PASS chain %2d  %s  %4d flops  %s  %0d bits compared",
                 chain, clock_name(chain), LENGTH[chain], polarity(chain), compared[chain]);
        passed++;
      end else begin
        $display("FAIL chain %2d  %s  %4d flops  %s  %0d of %0d bits wrong, first at cycle %0d",
                 chain, clock_name(chain), LENGTH[chain], polarity(chain),
                 errors[chain], compared[chain], first_bad[chain]);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
