// ============================================================================
// mim_line_buffer_tb.sv
// Unit bench of LLR capture and line buffer
// ============================================================================

module mim_line_buffer_tb;

  localparam LANES  = 16;
  localparam BEAT   = 64 * LANES;
  localparam CYCLES = 12000;
  localparam BLANK  = 136;

  reg              clk = 1'b0;
  reg              rst = 1'b1;
  reg              llr_valid = 1'b0;
  reg  [BEAT-1:0]  llr_data = '0;
  reg  [7:0]       delay = 8'd128;

  wire             phase;
  wire             wr_en;
  wire [2*BEAT-1:0] wr_word;
  wire [1:0]       wr_valid;
  wire [BEAT-1:0]  rd_llr;
  wire             rd_valid;

  // Port history by cycle, cycle 0 being the first after reset
  reg  [BEAT-1:0]  sent_data  [0:CYCLES-1];
  reg              sent_valid [0:CYCLES-1];
  integer          cycle = 0;
  integer          blank_until = BLANK;
  integer          failures = 0;
  integer          checked = 0;
  integer          blanked = 0;
  integer          source;
  integer          words;

  always #5 clk = ~clk;

  mim_llr_capture #(.LANES(LANES)) u_capture (
    .clk       (clk),
    .rst       (rst),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .phase     (phase),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_valid  (wr_valid)
  );

  mim_line_buffer #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .delay    (delay),
    .phase    (phase),
    .wr_en    (wr_en),
    .wr_word  (wr_word),
    .wr_valid (wr_valid),
    .rd_llr   (rd_llr),
    .rd_valid (rd_valid)
  );

  function automatic [BEAT-1:0] random_beat();
    for (integer part = 0; part < BEAT / 32; part = part + 1)
      random_beat[32*part +: 32] = $urandom;
  endfunction

  // One cycle: drive the port, then check the outputs of the same cycle
  task automatic run(input integer count, input integer valid_percent, input integer new_delay);
    for (integer n = 0; n < count; n = n + 1) begin
      @(negedge clk);
      rst = 1'b0;
      if (new_delay != delay) begin
        delay = new_delay;
        blank_until = cycle + BLANK;
      end
      llr_valid = ($urandom_range(0, 99) < valid_percent);
      llr_data  = random_beat();
      sent_valid[cycle] = llr_valid;
      sent_data[cycle]  = llr_data;
      #1;

      words  = delay / 2;
      source = cycle - (2 * words + 3);
      if (cycle < blank_until) begin
        blanked = blanked + 1;
        if (rd_valid !== 1'b0) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("cycle %0d: rd_valid high while blanked (D = %0d)", cycle, delay);
        end
      end else begin
        checked = checked + 1;
        if (rd_valid !== (source >= 0 && sent_valid[source])) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("cycle %0d: rd_valid %b, port beat %0d valid %b (D = %0d)",
                     cycle, rd_valid, source, sent_valid[source], delay);
        end else if (rd_valid && rd_llr !== sent_data[source]) begin
          failures = failures + 1;
          if (failures <= 10)
            $display("cycle %0d: data is not port beat %0d (D = %0d)", cycle, source, delay);
        end
      end
      cycle = cycle + 1;
    end
  endtask

  // Core reset in mid traffic, which also returns DELAY to 128
  task automatic reset_pulse(input integer count);
    for (integer n = 0; n < count; n = n + 1) begin
      @(negedge clk);
      rst       = 1'b1;
      delay     = 8'd128;
      llr_valid = 1'b1;
      llr_data  = random_beat();
      sent_valid[cycle] = 1'b0;
      cycle = cycle + 1;
    end
    blank_until = cycle + BLANK;
  endtask

  initial begin
    repeat (4) @(negedge clk);

    // Reset value, then the extremes of both parities
    run(400, 75, 128);
    run(400, 75, 2);
    run(400, 75, 3);
    run(400, 100, 127);
    run(400, 50, 128);
    run(400, 100, 2);

    // Parity change with the same word count, and a change inside a blank
    run(300, 75, 3);
    run(50, 75, 90);
    run(300, 75, 17);
    run(300, 25, 64);

    // Random delays
    for (integer n = 0; n < 20; n = n + 1)
      run(200 + $urandom_range(0, 100), $urandom_range(0, 100), $urandom_range(2, 128));

    // Bursts of idle and full-rate traffic
    run(300, 0, 100);
    run(300, 100, 100);

    // Reset with traffic before and after it
    reset_pulse(5);
    run(400, 100, 128);
    run(300, 75, 6);
    reset_pulse(1);
    run(400, 75, 128);

    if (cycle > CYCLES)
      $display("bench error: history overflow");
    if (failures == 0 && checked > 0 && cycle <= CYCLES)
      $display("PASS mim_line_buffer: %0d cycles checked, %0d blanked", checked, blanked);
    else
      $display("FAIL mim_line_buffer: %0d mismatches in %0d checked cycles", failures, checked);
    $finish;
  end

endmodule
