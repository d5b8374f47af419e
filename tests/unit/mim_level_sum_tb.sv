// ============================================================================
// mim_level_sum_tb.sv
// Unit bench of the level sums
// ============================================================================

module mim_level_sum_tb;

  localparam LANES = 16;

  reg                 clk = 1'b0;
  reg  [16*LANES-1:0] metrics = '0;
  reg  [LANES-1:0]    errors = '0;
  wire [19:0]         metric_sum;
  wire [4:0]          error_sum;

  reg  [19:0] expect_metric [0:1];
  reg  [4:0]  expect_error  [0:1];
  integer     failures = 0;
  integer     cycle;
  integer     lane;

  always #5 clk = ~clk;

  mim_level_sum #(.LANES(LANES)) dut (
    .clk        (clk),
    .metrics    (metrics),
    .errors     (errors),
    .metric_sum (metric_sum),
    .error_sum  (error_sum)
  );

  // Drive one beat at the negative edge, check the beat of two cycles before
  task automatic step(input integer kind);
    @(negedge clk);
    if (cycle >= 2 && (metric_sum !== expect_metric[1] || error_sum !== expect_error[1])) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("mismatch at cycle %0d: got %0d/%0d expected %0d/%0d", cycle,
                 metric_sum, error_sum, expect_metric[1], expect_error[1]);
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      case (kind)
        0:       metrics[16*lane +: 16] = 16'($urandom);
        1:       metrics[16*lane +: 16] = 16'hFFFF;
        default: metrics[16*lane +: 16] = 16'd0;
      endcase
    end
    errors = (kind == 1) ? '1 : (kind == 2) ? '0 : LANES'($urandom);
    expect_metric[1] = expect_metric[0];
    expect_error[1]  = expect_error[0];
    expect_metric[0] = 20'd0;
    expect_error[0]  = 5'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      expect_metric[0] = expect_metric[0] + 20'(metrics[16*lane +: 16]);
      expect_error[0]  = expect_error[0] + 5'(errors[lane]);
    end
    cycle = cycle + 1;
  endtask

  initial begin
    cycle = 0;
    for (integer n = 0; n < 2000; n = n + 1)
      step(($urandom_range(0, 7) == 0) ? 1 : ($urandom_range(0, 7) == 0) ? 2 : 0);
    repeat (3) step(1);
    repeat (3) step(2);
    repeat (3) step(1);
    repeat (2) step(0);

    if (failures == 0)
      $display("PASS mim_level_sum: %0d beats", cycle - 2);
    else
      $display("FAIL mim_level_sum: %0d mismatches", failures);
    $finish;
  end

endmodule
