// ============================================================================
// mim_accumulator_tb.sv
// Unit bench of the interval accumulator
// ============================================================================

module mim_accumulator_tb;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         valid = 1'b0;
  reg         restart = 1'b0;
  reg  [19:0] term_narrow = 20'd0;
  reg  [46:0] term_wide = 47'd0;
  wire [47:0] acc_narrow;
  wire [47:0] acc_wide;
  wire        gclk;

  reg  [47:0] model_narrow;
  reg  [47:0] model_wide;
  integer     failures = 0;
  integer     cycle;

  always #5 clk = ~clk;

  // Gate as at the top: open for a valid beat, a restart or reset
  mim_clock_gate u_gate (
    .clk     (clk),
    .en      (valid | restart | rst),
    .scan_en (1'b0),
    .gclk    (gclk)
  );

  mim_accumulator #(.TERM_WIDTH(20)) dut_narrow (
    .clk     (gclk),
    .rst     (rst),
    .valid   (valid),
    .restart (restart),
    .term    (term_narrow),
    .acc     (acc_narrow)
  );

  mim_accumulator #(.TERM_WIDTH(47)) dut_wide (
    .clk     (gclk),
    .rst     (rst),
    .valid   (valid),
    .restart (restart),
    .term    (term_wide),
    .acc     (acc_wide)
  );

  // Reference model on the ungated clock
  always @(posedge clk) begin
    if (rst) begin
      model_narrow <= 48'd0;
      model_wide   <= 48'd0;
    end else if (restart) begin
      model_narrow <= valid ? {28'd0, term_narrow} : 48'd0;
      model_wide   <= valid ? {1'd0, term_wide} : 48'd0;
    end else if (valid) begin
      model_narrow <= model_narrow + {28'd0, term_narrow};
      model_wide   <= model_wide + {1'd0, term_wide};
    end
  end

  task automatic check(input string what);
    if (acc_narrow !== model_narrow || acc_wide !== model_wide) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("mismatch (%s): narrow %h/%h wide %h/%h", what,
                 acc_narrow, model_narrow, acc_wide, model_wide);
    end
  endtask

  task automatic drive(input bit v, input bit r, input [19:0] narrow, input [46:0] wide);
    @(negedge clk);
    valid       = v;
    restart     = r;
    term_narrow = narrow;
    term_wide   = wide;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    check("reset");
    rst = 1'b0;

    // Full-width carry and wrap
    drive(1, 0, 20'hFFFFF, {47{1'b1}});
    drive(1, 0, 20'hFFFFF, {47{1'b1}});
    drive(1, 0, 20'h00001, 47'd1);
    drive(0, 0, 20'h12345, 47'd5);
    @(negedge clk);
    check("carry");
    if (acc_wide !== 48'hFFFF_FFFF_FFFF)
      begin failures = failures + 1; $display("wide sum not all ones: %h", acc_wide); end
    drive(1, 0, 20'h00000, 47'd1);
    @(negedge clk);
    check("wrap");
    if (acc_wide !== 48'd0)
      begin failures = failures + 1; $display("wide sum did not wrap: %h", acc_wide); end

    // Restart with and without a valid beat
    drive(1, 1, 20'h0ABCD, 47'h1234_5678_9ABC);
    drive(0, 0, 20'h0, 47'd0);
    check("restart valid");
    drive(0, 1, 20'hFFFFF, {47{1'b1}});
    drive(0, 0, 20'h0, 47'd0);
    check("restart invalid");

    // Random traffic
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      drive($urandom_range(0, 3) != 0, $urandom_range(0, 63) == 0, 20'($urandom), {15'($urandom), 32'($urandom)});
      check("random");
      if (cycle == 2000) begin
        rst = 1'b1;
        drive(1, 0, 20'h1, 47'd1);
        rst = 1'b0;
        check("mid reset");
      end
    end

    @(negedge clk);
    check("final");
    if (failures == 0)
      $display("PASS mim_accumulator");
    else
      $display("FAIL mim_accumulator: %0d mismatches", failures);
    $finish;
  end

endmodule
