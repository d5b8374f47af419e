// ============================================================================
// mim_regs_tb.sv
// Unit testbench of the register file
// ============================================================================

module mim_regs_tb;

  localparam SNAP_BITS = 18 * 48 + 6 * 32;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;

  logic                 reg_valid = 1'b0;
  logic                 reg_write = 1'b0;
  logic [11:0]          reg_addr  = '0;
  logic [31:0]          reg_wdata = '0;
  logic [3:0]           reg_strb  = '0;
  wire                  reg_done;
  wire  [31:0]          reg_rdata;
  wire                  reg_err;

  wire                  acc_en;
  wire                  frame_mode;
  wire                  hist_en;
  wire                  err_alarm_en;
  wire                  burst_alarm_en;
  wire  [7:0]           delay;
  wire  [31:0]          interval_len;
  wire  [28:0]          cycle_limit;
  wire  [47:0]          err_threshold;
  wire  [7:0]           burst_threshold;
  wire                  snap_release;
  wire                  overrun_clear;
  wire  [1:0]           alarm_clear;

  logic                 snap_valid     = 1'b0;
  logic                 snap_by_limit  = 1'b0;
  logic [31:0]          overrun_count  = 32'h1234_5678;
  logic [31:0]          interval_count = 32'h9ABC_DEF0;
  logic [1:0]           alarm_status   = 2'b10;
  logic [SNAP_BITS-1:0] snapshot       = '0;
  logic                 hist_idle      = 1'b1;
  logic                 clear_busy     = 1'b0;
  wire                  clear_start;
  wire                  ro_req;
  wire                  ro_pol;
  wire  [7:0]           ro_bin;
  logic                 ro_done        = 1'b0;
  logic [31:0]          ro_sum         = '0;

  mim_regs #(.SNAP_BITS(SNAP_BITS)) dut (.*);

  always #0.3545 clk = ~clk;

  integer errors = 0;

  // --------------------------------------------------------------------------
  // Pulse monitor
  // --------------------------------------------------------------------------

  integer release_pulses = 0;
  integer overrun_pulses = 0;
  integer clear_pulses   = 0;
  logic [1:0] alarm_seen = 2'b00;

  always @(posedge clk) begin
    if (snap_release)  release_pulses <= release_pulses + 1;
    if (overrun_clear) overrun_pulses <= overrun_pulses + 1;
    if (clear_start)   clear_pulses   <= clear_pulses + 1;
    alarm_seen <= alarm_seen | alarm_clear;
  end

  // --------------------------------------------------------------------------
  // Access tasks
  // --------------------------------------------------------------------------

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                        output integer latency);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_strb  = strb;
    @(negedge clk);
    reg_valid = 1'b0;
    latency   = 1;
    while (!reg_done) begin
      @(negedge clk);
      latency = latency + 1;
      if (latency > 50) begin
        $display("FAIL: no reg_done for address %03h", addr);
        errors = errors + 1;
        break;
      end
    end
    rdata = reg_rdata;
    err   = reg_err;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        err;
    integer      latency;
    access(1'b0, addr, 32'd0, 4'd0, rdata, err, latency);
    if (err || rdata !== expected || latency != 1) begin
      $display("FAIL: read %03h gave %08h err %0d latency %0d, expected %08h", addr, rdata, err, latency, expected);
      errors = errors + 1;
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb);
    logic [31:0] rdata;
    logic        err;
    integer      latency;
    access(1'b1, addr, wdata, strb, rdata, err, latency);
    if (err || latency != 1) begin
      $display("FAIL: write %03h err %0d latency %0d", addr, err, latency);
      errors = errors + 1;
    end
  endtask

  task automatic expect_error(input logic write_access, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        err;
    integer      latency;
    access(write_access, addr, 32'hFFFF_FFFF, 4'hF, rdata, err, latency);
    if (!err || rdata !== 32'd0 || latency != 1) begin
      $display("FAIL: %s %03h gave err %0d data %08h latency %0d, expected an error",
               write_access ? "write" : "read", addr, err, rdata, latency);
      errors = errors + 1;
    end
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors = errors + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Histogram readout stub
  // --------------------------------------------------------------------------

  logic        ro_seen_pol;
  logic [7:0]  ro_seen_bin;
  integer      ro_requests = 0;
  integer      ro_wait     = 5;

  always @(posedge clk) begin
    if (ro_req) begin
      ro_requests <= ro_requests + 1;
      ro_seen_pol <= ro_pol;
      ro_seen_bin <= ro_bin;
      fork
        begin
          repeat (ro_wait) @(posedge clk);
          #0.1;
          ro_done = 1'b1;
          ro_sum  = {15'h5A5A, ro_pol, 8'h00, ro_bin};
          @(posedge clk);
          #0.1;
          ro_done = 1'b0;
        end
      join_none
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    logic        err;
    integer      latency;
    integer      word;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Reset values
    check_read(12'h000, 32'h4D49_4D10);
    check_read(12'h004, 32'h0000_0000);
    check_read(12'h008, 32'h0000_0080);
    check_read(12'h00C, 32'h0010_0000);
    check_read(12'h010, 32'h1000_0000);
    check_read(12'h014, 32'h0000_0004);
    check_read(12'h018, 32'h0000_0000);
    check_read(12'h01C, 32'h1234_5678);
    check_read(12'h020, 32'h0000_0002);
    check_read(12'h024, 32'hFFFF_FFFF);
    check_read(12'h028, 32'h0000_FFFF);
    check_read(12'h02C, 32'h0000_00FF);
    check_read(12'h030, 32'h0000_0000);
    check_read(12'h034, 32'h9ABC_DEF0);
    check(err_threshold == 48'hFFFF_FFFF_FFFF && burst_threshold == 8'hFF, "threshold outputs at reset");

    // Control fields and outputs
    write(12'h004, 32'hFFFF_FFFF, 4'hF);
    check_read(12'h004, 32'h0000_001F);
    check({burst_alarm_en, err_alarm_en, hist_en, frame_mode, acc_en} == 5'h1F, "CTRL outputs");
    write(12'h004, 32'h0000_0000, 4'hE);
    check_read(12'h004, 32'h0000_001F);
    write(12'h004, 32'h0000_0005, 4'h1);
    check_read(12'h004, 32'h0000_0005);
    check(acc_en && !frame_mode && hist_en && !err_alarm_en && !burst_alarm_en, "CTRL output fields");

    // Byte strobes on a full-width register
    write(12'h00C, 32'h1122_3344, 4'hF);
    write(12'h00C, 32'hAA00_00BB, 4'b1001);
    check_read(12'h00C, 32'hAA22_33BB);
    write(12'h00C, 32'h00CC_DD00, 4'b0110);
    check_read(12'h00C, 32'hAACC_DDBB);
    check(interval_len == 32'hAACC_DDBB, "INTERVAL output");
    write(12'h00C, 32'hFFFF_FFFF, 4'h0);
    check_read(12'h00C, 32'hAACC_DDBB);

    // Thresholds
    write(12'h024, 32'h0102_0304, 4'hF);
    write(12'h028, 32'hFFFF_5566, 4'hF);
    check_read(12'h024, 32'h0102_0304);
    check_read(12'h028, 32'h0000_5566);
    check(err_threshold == 48'h5566_0102_0304, "ERR_THRESH output");
    write(12'h028, 32'h0000_7700, 4'h2);
    check_read(12'h028, 32'h0000_7766);
    write(12'h02C, 32'h0000_1234, 4'h3);
    check_read(12'h02C, 32'h0000_0034);
    check(burst_threshold == 8'h34, "BURST_THRESH output");

    // DELAY clamp
    write(12'h008, 32'd0, 4'hF);   check_read(12'h008, 32'd2);
    write(12'h008, 32'd1, 4'hF);   check_read(12'h008, 32'd2);
    write(12'h008, 32'd2, 4'hF);   check_read(12'h008, 32'd2);
    write(12'h008, 32'd77, 4'hF);  check_read(12'h008, 32'd77);
    write(12'h008, 32'd128, 4'hF); check_read(12'h008, 32'd128);
    write(12'h008, 32'd129, 4'hF); check_read(12'h008, 32'd128);
    write(12'h008, 32'd255, 4'hF); check_read(12'h008, 32'd128);
    write(12'h008, 32'd3, 4'hF);
    write(12'h008, 32'h100, 4'hF); check_read(12'h008, 32'd128);
    write(12'h008, 32'd3, 4'hF);
    write(12'h008, 32'h100, 4'hE); check_read(12'h008, 32'd128);
    write(12'h008, 32'h105, 4'h1); check_read(12'h008, 32'd5);
    write(12'h008, 32'hFF, 4'h0);  check_read(12'h008, 32'd5);
    check(delay == 8'd5, "DELAY output");

    // CYCLE_LIMIT clamp
    write(12'h010, 32'd0, 4'hF);           check_read(12'h010, 32'd1);
    write(12'h010, 32'd1, 4'hF);           check_read(12'h010, 32'd1);
    write(12'h010, 32'd100, 4'hF);         check_read(12'h010, 32'd100);
    write(12'h010, 32'h1000_0000, 4'hF);   check_read(12'h010, 32'h1000_0000);
    write(12'h010, 32'h1000_0001, 4'hF);   check_read(12'h010, 32'h1000_0000);
    write(12'h010, 32'hFFFF_FFFF, 4'hF);   check_read(12'h010, 32'h1000_0000);
    write(12'h010, 32'h0FFF_FFFF, 4'hF);   check_read(12'h010, 32'h0FFF_FFFF);
    write(12'h010, 32'h2000_0000, 4'h8);   check_read(12'h010, 32'h1000_0000);
    write(12'h010, 32'h0000_0000, 4'h8);   check_read(12'h010, 32'd1);
    check(cycle_limit == 29'd1, "CYCLE_LIMIT output");
    write(12'h010, 32'h0000_0500, 4'h2);   check_read(12'h010, 32'h0000_0501);

    // Status and inputs
    snap_valid = 1'b1; snap_by_limit = 1'b1; hist_idle = 1'b0; clear_busy = 1'b1;
    check_read(12'h014, 32'h0000_000B);
    snap_valid = 1'b0; snap_by_limit = 1'b0; hist_idle = 1'b1; clear_busy = 1'b0;
    check_read(12'h014, 32'h0000_0004);
    alarm_status = 2'b11;
    check_read(12'h020, 32'h0000_0003);

    // Read-only registers ignore writes
    write(12'h000, 32'h0, 4'hF);  check_read(12'h000, 32'h4D49_4D10);
    write(12'h014, 32'hF, 4'hF);  check_read(12'h014, 32'h0000_0004);
    write(12'h034, 32'h0, 4'hF);  check_read(12'h034, 32'h9ABC_DEF0);
    write(12'h180, 32'h0, 4'hF);
    write(12'h840, 32'h0, 4'hF);
    check(ro_requests == 0 && release_pulses == 0 && overrun_pulses == 0 && clear_pulses == 0,
          "no side effect from read-only writes");

    // Pulses
    write(12'h018, 32'h0, 4'h0);
    @(negedge clk);
    check(release_pulses == 1, "SNAP_RELEASE pulse");
    write(12'h01C, 32'h0, 4'hF);
    @(negedge clk);
    check(overrun_pulses == 1, "OVERRUN clear pulse");
    write(12'h020, 32'h1, 4'hF);
    @(negedge clk);
    check(alarm_seen == 2'b01, "ALARM clear of bit 0");
    write(12'h020, 32'h2, 4'h0);
    @(negedge clk);
    check(alarm_seen == 2'b01, "ALARM write without strobe");
    write(12'h020, 32'h2, 4'h1);
    @(negedge clk);
    check(alarm_seen == 2'b11, "ALARM clear of bit 1");
    write(12'h030, 32'h0, 4'hF);
    @(negedge clk);
    check(clear_pulses == 1, "HIST_CLEAR pulse");
    check(!snap_release && !overrun_clear && alarm_clear == 2'b00 && !clear_start, "pulses last one cycle");

    // Snapshot words
    for (word = 0; word < SNAP_BITS / 32; word = word + 1) begin
      snapshot[32*word +: 32] = $urandom;
    end
    for (word = 0; word < 18; word = word + 1) begin
      check_read(12'(12'h100 + 8*word), snapshot[48*word +: 32]);
      check_read(12'(12'h104 + 8*word), {16'd0, snapshot[48*word + 32 +: 16]});
    end
    for (word = 0; word < 6; word = word + 1) begin
      check_read(12'(12'h190 + 4*word), snapshot[18*48 + 32*word +: 32]);
    end

    // Unlisted addresses
    expect_error(1'b0, 12'h038);
    expect_error(1'b1, 12'h038);
    expect_error(1'b0, 12'h0FC);
    expect_error(1'b0, 12'h1A8);
    expect_error(1'b1, 12'h1A8);
    expect_error(1'b0, 12'h200);
    expect_error(1'b0, 12'h7FC);
    expect_error(1'b0, 12'h002);
    expect_error(1'b1, 12'h005);
    expect_error(1'b0, 12'h803);
    expect_error(1'b0, 12'h0A0);
    check_read(12'h00C, 32'hAACC_DDBB);

    // Histogram while busy
    hist_idle = 1'b0;
    expect_error(1'b0, 12'h800);
    expect_error(1'b0, 12'hFFC);
    expect_error(1'b1, 12'h030);
    check(ro_requests == 0 && clear_pulses == 1, "no request while the histogram is busy");
    hist_idle = 1'b1;

    // Histogram readout
    ro_wait = 5;
    access(1'b0, 12'hC00 + 4*8'hA5, 32'd0, 4'd0, rdata, err, latency);
    check(!err && rdata == {15'h5A5A, 1'b1, 8'h00, 8'hA5} && ro_requests == 1, "HIST_Y read");
    check(ro_seen_pol == 1'b1 && ro_seen_bin == 8'hA5, "HIST_Y request fields");
    $display("INFO: histogram read latency %0d cycles with readout latency %0d", latency, ro_wait);
    ro_wait = 1;
    access(1'b0, 12'h800 + 4*8'h03, 32'd0, 4'd0, rdata, err, latency);
    check(!err && rdata == {15'h5A5A, 1'b0, 8'h00, 8'h03} && ro_requests == 2, "HIST_X read");
    check(ro_seen_pol == 1'b0 && ro_seen_bin == 8'h03, "HIST_X request fields");
    check_read(12'h000, 32'h4D49_4D10);

    // Reset restores the configuration
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    check_read(12'h004, 32'h0);
    check_read(12'h00C, 32'h0010_0000);
    check_read(12'h010, 32'h1000_0000);
    check_read(12'h024, 32'hFFFF_FFFF);

    if (errors == 0) begin
      $display("PASS: mim_regs_tb");
    end else begin
      $display("FAIL: mim_regs_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
