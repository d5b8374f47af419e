// ============================================================================
// mim_cb_capture_tb.sv
// Unit bench of the corrected-bit capture
// ============================================================================

module mim_cb_capture_tb;

  localparam LANES  = 16;
  localparam CYCLES = 4000;

  reg                clk = 1'b0;
  reg                rst = 1'b1;
  reg                delay_odd = 1'b0;
  reg                cb_valid = 1'b0;
  reg                cb_frame = 1'b0;
  reg  [8*LANES-1:0] cb_data = '0;
  wire [8*LANES-1:0] beat_bits;
  wire               beat_valid;
  wire               beat_frame;

  reg  [8*LANES+1:0] sent [0:CYCLES-1];
  integer            cycle = 0;
  integer            failures = 0;
  integer            checked = 0;
  integer            source;

  always #5 clk = ~clk;

  mim_cb_capture #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .delay_odd  (delay_odd),
    .cb_valid   (cb_valid),
    .cb_frame   (cb_frame),
    .cb_data    (cb_data),
    .beat_bits  (beat_bits),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame)
  );

  // Port beat u must appear in cycle u + 2 for odd delays, u + 3 for even
  task automatic run(input integer count, input bit odd);
    for (integer n = 0; n < count; n = n + 1) begin
      @(negedge clk);
      rst       = 1'b0;
      delay_odd = odd;
      cb_valid  = $urandom_range(0, 3) != 0;
      cb_frame  = $urandom_range(0, 7) == 0;
      cb_data   = {$urandom, $urandom, $urandom, $urandom};
      sent[cycle] = {cb_valid, cb_frame, cb_data};
      #1;

      source = cycle - (odd ? 2 : 3);
      if (source < 0) begin
        if (beat_valid !== 1'b0 || beat_frame !== 1'b0) begin
          failures = failures + 1;
          $display("cycle %0d: valid or frame high after reset", cycle);
        end
      end else begin
        checked = checked + 1;
        if (beat_valid !== sent[source][8*LANES+1] || beat_frame !== sent[source][8*LANES] ||
            (beat_valid && beat_bits !== sent[source][8*LANES-1:0])) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("cycle %0d: output is not port beat %0d (odd %b)", cycle, source, odd);
        end
      end
      cycle = cycle + 1;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    run(500, 1'b0);
    run(500, 1'b1);
    for (integer n = 0; n < 20; n = n + 1)
      run($urandom_range(5, 100), $urandom_range(0, 1));

    if (failures == 0 && checked > 0)
      $display("PASS mim_cb_capture: %0d cycles", checked);
    else
      $display("FAIL mim_cb_capture: %0d mismatches", failures);
    $finish;
  end

endmodule
