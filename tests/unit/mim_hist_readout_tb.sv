// ============================================================================
// mim_hist_readout_tb.sv
// Unit bench of the readout with eight copies
// ============================================================================

module mim_hist_readout_tb;

  localparam COPIES = 8;
  localparam GROUPS = COPIES / 2;
  localparam LATENCY = 6;

  reg                  clk = 1'b0;
  reg                  rst = 1'b1;
  reg                  hist_en = 1'b0;
  reg                  ro_req = 1'b0;
  reg                  ro_pol = 1'b0;
  reg  [7:0]           ro_bin = 8'd0;
  reg                  clear_start = 1'b0;
  reg  [COPIES-1:0]    in_valid = '0;
  reg  [8*COPIES-1:0]  in_bin = '0;
  wire                 ro_done;
  wire [31:0]          ro_sum;
  wire                 clear_busy;
  wire                 hist_idle;
  wire [COPIES-1:0]    copy_idle;
  wire [COPIES-1:0]    copy_rd_en;
  wire [7*COPIES-1:0]  copy_rd_addr;
  wire [64*COPIES-1:0] copy_rd_data;
  wire                 copy_clear;
  wire [6:0]           copy_clear_addr;

  always #5 clk = ~clk;

  mim_hist_readout #(.COPIES(COPIES)) dut (
    .clk             (clk),
    .rst             (rst),
    .hist_en         (hist_en),
    .copy_idle       (copy_idle),
    .ro_req          (ro_req),
    .ro_pol          (ro_pol),
    .ro_bin          (ro_bin),
    .ro_done         (ro_done),
    .ro_sum          (ro_sum),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .hist_idle       (hist_idle),
    .copy_rd_en      (copy_rd_en),
    .copy_rd_addr    (copy_rd_addr),
    .copy_rd_data    (copy_rd_data),
    .copy_clear      (copy_clear),
    .copy_clear_addr (copy_clear_addr)
  );

  // --------------------------------------------------------------------------
  // Copies, loaded through the array of the SRAM model
  // --------------------------------------------------------------------------

  reg [31:0] counts [0:COPIES-1][0:255];
  event      load_arrays;

  genvar copy;

  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
      mim_hist_copy u_hist_copy (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .in_valid   (in_valid[copy]),
        .in_bin     (in_bin[8*copy +: 8]),
        .idle       (copy_idle[copy]),
        .ro_en      (copy_rd_en[copy]),
        .ro_addr    (copy_rd_addr[7*copy +: 7]),
        .ro_data    (copy_rd_data[64*copy +: 64]),
        .clear      (copy_clear),
        .clear_addr (copy_clear_addr)
      );

      always @(load_arrays) begin : load
        integer word;
        for (word = 0; word < 128; word = word + 1) begin
          u_hist_copy.u_hist_sram.u_sram.memory[word] = {counts[copy][2*word+1], counts[copy][2*word]};
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer failures = 0;
  integer readouts = 0;
  integer saturated = 0;

  task automatic fail(input string what);
    if (failures < 10) $display("FAIL: %s", what);
    failures = failures + 1;
  endtask

  function automatic [31:0] expected_sum(input bit pol, input [7:0] bin);
    reg [35:0] sum;
    integer    group;
    sum = 36'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      sum = sum + counts[GROUPS*pol + group][bin];
    end
    expected_sum = (sum > 36'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // One readout, with the latency and the enables checked
  task automatic read_bin(input bit pol, input [7:0] bin);
    integer cycle;
    if (hist_idle !== 1'b1) fail("readout requested while not idle");
    ro_req = 1'b1;
    ro_pol = pol;
    ro_bin = bin;
    @(negedge clk);
    ro_req = 1'b0;
    ro_pol = 1'bx;
    ro_bin = 8'hxx;
    for (cycle = 1; cycle <= LATENCY; cycle = cycle + 1) begin
      if (hist_idle !== (cycle == LATENCY)) fail($sformatf("hist_idle %b %0d cycles into a readout", hist_idle, cycle));
      if (cycle == 1 && copy_rd_en !== (pol ? 8'hF0 : 8'h0F)) fail($sformatf("copy_rd_en %b", copy_rd_en));
      if (cycle != 1 && copy_rd_en !== '0) fail("copy_rd_en held");
      if (cycle == 1 && copy_rd_addr[6:0] !== bin[7:1]) fail("copy_rd_addr");
      if (ro_done !== (cycle == LATENCY)) fail($sformatf("ro_done %b at cycle %0d", ro_done, cycle));
      if (cycle == LATENCY) begin
        readouts = readouts + 1;
        if (ro_sum === 32'hFFFF_FFFF) saturated = saturated + 1;
        if (ro_sum !== expected_sum(pol, bin)) begin
          fail($sformatf("pol %0d bin %0d sum %h, expected %h", pol, bin, ro_sum, expected_sum(pol, bin)));
        end
      end
      @(negedge clk);
    end
    if (ro_done !== 1'b0) fail("ro_done longer than one cycle");
    if (hist_idle !== 1'b1) fail("hist_idle low after a readout");
  endtask

  task automatic read_all;
    integer bin;
    for (bin = 0; bin < 256; bin = bin + 1) begin
      read_bin(1'b0, bin[7:0]);
      read_bin(1'b1, bin[7:0]);
    end
  endtask

  // Counts large enough that most sums pass 2^32
  task automatic fill_counts;
    integer c;
    integer bin;
    for (c = 0; c < COPIES; c = c + 1) begin
      for (bin = 0; bin < 256; bin = bin + 1) begin
        case (bin % 4)
          0: counts[c][bin] = $urandom;
          1: counts[c][bin] = $urandom >> 2;
          2: counts[c][bin] = $urandom % 1000;
          default: counts[c][bin] = 32'hFFFF_FFFF - ($urandom % 3);
        endcase
      end
    end
    // Sums of exactly 2^32 - 1 and 2^32
    for (c = 0; c < COPIES; c = c + 1) begin
      counts[c][6] = (c % GROUPS == 0) ? 32'hFFFF_FFFC : 32'd1;
      counts[c][7] = (c % GROUPS == 0) ? 32'hFFFF_FFFD : 32'd1;
    end
    ->load_arrays;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer cycle;
  integer c;
  integer bin;
  integer seed;
  reg [31:0] preload;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    if (hist_idle !== 1'b1) fail("hist_idle low in reset");
    rst = 1'b0;
    @(negedge clk);

    // Model preload, when asked for
    if ($value$plusargs("hist_preload=%h", preload)) begin
      for (c = 0; c < COPIES; c = c + 1) begin
        for (bin = 0; bin < 256; bin = bin + 1) counts[c][bin] = preload;
      end
      read_bin(1'b0, 8'd0);
      read_bin(1'b1, 8'd255);
    end

    // Sums over 2^32
    fill_counts();
    @(negedge clk);
    read_all();
    $display("sums: %0d readouts, %0d saturated", readouts, saturated);

    // Clear
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    for (cycle = 0; cycle < 128; cycle = cycle + 1) begin
      if (clear_busy !== 1'b1 || hist_idle !== 1'b0 || copy_clear_addr !== cycle[6:0]) begin
        fail($sformatf("clear cycle %0d: busy %b, idle %b, address %0d", cycle, clear_busy, hist_idle, copy_clear_addr));
      end
      @(negedge clk);
    end
    if (clear_busy !== 1'b0 || hist_idle !== 1'b1) fail("clear did not end after 128 cycles");
    for (c = 0; c < COPIES; c = c + 1) begin
      for (bin = 0; bin < 256; bin = bin + 1) counts[c][bin] = 32'd0;
    end
    read_all();

    // Updates in every copy, then readout once drained
    hist_en = 1'b1;
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 1 && hist_idle !== 1'b0) fail("hist_idle high while counting");
      for (c = 0; c < COPIES; c = c + 1) begin
        in_valid[c] = (cycle < 2990) && (($urandom % 3) != 0);
        in_bin[8*c +: 8] = 8'($urandom % 24);
        if (in_valid[c]) counts[c][in_bin[8*c +: 8]] = counts[c][in_bin[8*c +: 8]] + 1;
      end
    end
    // One last update in the cycle hist_en falls
    @(negedge clk);
    hist_en = 1'b0;
    in_valid = 8'h81;
    in_bin = {8'd5, 48'd0, 8'd5};
    counts[0][5] = counts[0][5] + 1;
    counts[7][5] = counts[7][5] + 1;
    @(negedge clk);
    in_valid = '0;
    if (hist_idle !== 1'b0) fail("hist_idle high with an update at a copy input");
    cycle = 0;
    while (hist_idle !== 1'b1 && cycle < 20) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    if (hist_idle !== 1'b1) fail("copies never drained");
    readouts = 0;
    for (bin = 0; bin < 24; bin = bin + 1) begin
      read_bin(1'b0, bin[7:0]);
      read_bin(1'b1, bin[7:0]);
    end

    if (failures == 0) begin
      $display("PASS mim_hist_readout_tb");
    end else begin
      $display("FAIL mim_hist_readout_tb: %0d errors", failures);
    end
    $finish;
  end

endmodule
