// ============================================================================
// mim_hist_copy_tb.sv
// Unit bench of one histogram copy
// ============================================================================

module mim_hist_copy_tb;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         in_valid = 1'b0;
  reg  [7:0]  in_bin = 8'd0;
  reg         ro_en = 1'b0;
  reg  [6:0]  ro_addr = 7'd0;
  reg         clear = 1'b0;
  reg  [6:0]  clear_addr = 7'd0;
  wire        idle;
  wire [63:0] ro_data;

  reg  [31:0] expected [0:255];
  integer     failures = 0;
  integer     updates = 0;
  integer     seed = 1;

  always #5 clk = ~clk;

  mim_hist_copy dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_bin     (in_bin),
    .idle       (idle),
    .ro_en      (ro_en),
    .ro_addr    (ro_addr),
    .ro_data    (ro_data),
    .clear      (clear),
    .clear_addr (clear_addr)
  );

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  // One cycle of input, driven after the falling edge
  task automatic drive(input bit valid, input [7:0] bin);
    @(negedge clk);
    if (in_valid === 1'b1 && idle !== 1'b0) begin
      $display("FAIL: idle high with an update at the input");
      failures = failures + 1;
    end
    in_valid = valid;
    in_bin   = bin;
    if (valid) begin
      updates = updates + 1;
      if (expected[bin] != 32'hFFFF_FFFF) begin
        expected[bin] = expected[bin] + 32'd1;
      end
    end
  endtask

  task automatic drain;
    integer wait_cycles;
    drive(1'b0, 8'd0);
    wait_cycles = 0;
    while (idle !== 1'b1) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles > 4) begin
      $display("FAIL: copy took %0d cycles to drain", wait_cycles);
      failures = failures + 1;
    end
    // Let the last write land
    repeat (2) @(negedge clk);
  endtask

  // Every word read back through the readout port, two cycles after ro_en
  task automatic check_all(input string phase);
    integer     word;
    integer     errors;
    reg  [63:0] want;
    errors = 0;
    for (word = 0; word < 130; word = word + 1) begin
      @(negedge clk);
      if (word >= 2) begin
        want = {expected[2*(word-2)+1], expected[2*(word-2)]};
        if (ro_data !== want) begin
          if (errors < 5) begin
            $display("FAIL: %s word %0d read %h, expected %h", phase, word - 2, ro_data, want);
          end
          errors = errors + 1;
        end
      end
      ro_en   = (word < 128);
      ro_addr = word[6:0];
    end
    failures = failures + errors;
    $display("%s: %0d words checked, %0d mismatches", phase, 128, errors);
  endtask

  task automatic preload_random;
    integer     word;
    reg  [63:0] value;
    for (word = 0; word < 128; word = word + 1) begin
      value = {$urandom, $urandom};
      // Keep some counts near saturation
      if (word % 8 == 5) value[31:0] = 32'hFFFF_FFF0 | ($urandom % 16);
      if (word % 8 == 6) value[63:32] = 32'hFFFF_FFF8 | ($urandom % 8);
      dut.u_hist_sram.u_sram.memory[word] = value;
      expected[2*word]   = value[31:0];
      expected[2*word+1] = value[63:32];
    end
  endtask

  // Hits on bin at the given spacing, other words in the gaps
  task automatic spaced_hits(input [7:0] first, input [7:0] second, input integer spacing, input integer hits);
    integer hit;
    integer gap;
    for (hit = 0; hit < hits; hit = hit + 1) begin
      drive(1'b1, hit[0] ? second : first);
      for (gap = 1; gap < spacing; gap = gap + 1) begin
        drive(1'b1, first ^ 8'h80 ^ gap[7:0]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer spacing;
  integer cycle;
  integer bin;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Clear
    for (cycle = 0; cycle < 128; cycle = cycle + 1) begin
      @(negedge clk);
      clear      = 1'b1;
      clear_addr = cycle[6:0];
    end
    @(negedge clk);
    clear = 1'b0;
    for (bin = 0; bin < 256; bin = bin + 1) expected[bin] = 32'd0;
    check_all("clear");

    // Repeat hits at spacings 1 to 4, one bin and both bins of a word
    preload_random();
    for (spacing = 1; spacing <= 4; spacing = spacing + 1) begin
      spaced_hits(8'd20, 8'd20, spacing, 9);
      spaced_hits(8'd41, 8'd40, spacing, 9);
      spaced_hits(8'd10, 8'd10, spacing, 9);
      spaced_hits(8'd11, 8'd10, spacing, 9);
      drive(1'b0, 8'd0);
      spaced_hits(8'd200, 8'd201, spacing, 7);
      drain();
    end
    check_all("spacing");

    // Saturation, back to back and spaced
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      drive(1'b1, 8'd10);
      drive(1'b1, 8'd11);
      drive(1'b1, 8'd13);
      drive(1'b0, 8'd0);
      drive(1'b1, 8'd11);
      drive(1'b1, 8'd10);
    end
    drain();
    check_all("saturation");

    // Random traffic on a few words, then on all of them
    preload_random();
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      drive(($urandom % 8) != 0, 8'(($urandom % 6) + 40));
    end
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      drive(($urandom % 4) != 0, 8'($urandom % 256));
    end
    drain();
    check_all("random");

    // Every cycle on one word, near saturation
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      drive(1'b1, 8'(($urandom % 2) + 12));
    end
    drain();
    check_all("back to back");

    if (failures == 0) begin
      $display("PASS mim_hist_copy_tb: %0d updates", updates);
    end else begin
      $display("FAIL mim_hist_copy_tb: %0d errors", failures);
    end
    $finish;
  end

endmodule
