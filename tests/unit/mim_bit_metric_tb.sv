// ============================================================================
// mim_bit_metric_tb.sv
// Exhaustive unit bench of the bit metric
// ============================================================================

module mim_bit_metric_tb;

  localparam VECTORS = 512;

  reg         clk = 1'b0;
  reg  [7:0]  llr = 8'd0;
  reg         cbit = 1'b0;
  wire [15:0] metric;
  wire        error;

  reg [16:0] vectors [0:2*VECTORS-1];
  integer    failures = 0;
  integer    checked = 0;
  integer    cycle;
  string     path;

  always #5 clk = ~clk;

  mim_bit_metric dut (
    .clk    (clk),
    .llr    (llr),
    .cbit   (cbit),
    .metric (metric),
    .error  (error)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/bit_metric.vec";
    $readmemh(path, vectors);

    // Result of vector n - 2 is checked before vector n is driven
    for (cycle = 0; cycle < VECTORS + 2; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 2) begin
        checked = checked + 1;
        if ({error, metric} !== vectors[2*(cycle-2) + 1]) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("mismatch: cbit %0d llr %0d got %0d/%0d expected %0d/%0d",
                     vectors[2*(cycle-2)][8], $signed(vectors[2*(cycle-2)][7:0]),
                     error, metric, vectors[2*(cycle-2)+1][16], vectors[2*(cycle-2)+1][15:0]);
        end
      end
      if (cycle < VECTORS)
        {cbit, llr} = vectors[2*cycle][8:0];
    end

    if (failures == 0 && checked == VECTORS)
      $display("PASS mim_bit_metric: %0d vectors", checked);
    else
      $display("FAIL mim_bit_metric: %0d of %0d vectors wrong", failures, checked);
    $finish;
  end

endmodule
