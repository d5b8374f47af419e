// ============================================================================
// mim_interval.v
// Interval control, snapshot bank and alarm
// ============================================================================

module mim_interval (
  input  wire                   clk,
  input  wire                   rst,

  input  wire                   acc_en,
  input  wire                   frame_mode,
  input  wire [31:0]            interval_len,
  input  wire [28:0]            cycle_limit,

  input  wire                   beat_valid,
  input  wire                   beat_frame,
  input  wire [17*48-1:0]       acc_values,
  input  wire [191:0]           short_runs,

  input  wire                   snap_release,
  input  wire                   overrun_clear,
  input  wire                   err_alarm_en,
  input  wire [47:0]            err_threshold,
  input  wire                   burst_alarm_en,
  input  wire                   long_burst_over,
  input  wire [1:0]             alarm_clear,
  input  wire                   scan_en,

  output wire                   restart,
  output wire                   acc_update,
  output reg  [18*48+6*32-1:0]  snapshot,
  output reg                    snap_valid,
  output reg                    snap_by_limit,
  output reg  [31:0]            overrun_count,
  output reg  [31:0]            interval_count,
  output reg  [1:0]             alarm_status,
  output reg                    mon_alarm,
  output reg                    mon_interval_done
);

  // The bank alone is over a thousand flops, so the unit runs from its own
  // copy of the reset. The beat counter shares the accumulators' gate enable
  // and therefore takes the reset port directly.
  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // --------------------------------------------------------------------------
  // Interval end
  // --------------------------------------------------------------------------

  reg         running;
  reg         mode_frames;
  reg  [31:0] length_left;
  reg  [28:0] limit_left;
  reg         length_flag;
  reg         limit_flag;

  wire frame_start  = beat_valid & beat_frame;
  wire first_start  = acc_en & ~running & (~frame_mode | frame_start);

  // In cycle mode length_flag marks the end cycle itself. In frame mode it
  // marks that the next frame start ends the interval.
  wire length_end   = mode_frames ? (length_flag & frame_start) : length_flag;
  wire interval_end = acc_en & running & (length_end | limit_flag);

  assign restart    = first_start | interval_end;
  assign acc_update = rst | restart | (beat_valid & acc_en);

  wire        length_is_one  = (interval_len[31:1] == 31'd0);
  wire [31:0] length_initial = length_is_one ? 32'd0 : interval_len - 32'd1;
  wire        limit_is_one   = (cycle_limit[28:1] == 28'd0);
  wire [28:0] limit_initial  = limit_is_one ? 29'd0 : cycle_limit - 29'd1;

  wire        length_step    = mode_frames ? frame_start : 1'b1;
  wire        length_left_0  = (length_left == 32'd0);
  wire        length_left_1  = (length_left == 32'd1);

  always @(posedge clk) begin
    if (rst_local) begin
      running     <= 1'b0;
      mode_frames <= 1'b0;
      length_left <= 32'd0;
      limit_left  <= 29'd0;
      length_flag <= 1'b0;
      limit_flag  <= 1'b0;
    end else begin
      running <= acc_en & (running | first_start);

      if (restart) begin
        mode_frames <= frame_mode;
        length_left <= length_initial;
        limit_left  <= limit_initial;
        length_flag <= length_is_one;
        limit_flag  <= limit_is_one;
      end else if (running) begin
        length_left <= length_step ? length_left - 32'd1 : length_left;
        limit_left  <= limit_left - 29'd1;
        length_flag <= length_step ? length_left_1 : length_left_0;
        limit_flag  <= (limit_left == 29'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat counter
  // --------------------------------------------------------------------------

  // The cycle limit keeps an interval to 2^28 cycles, so 29 bits hold every
  // count and the upper bits of the 48-bit snapshot entry stay zero.
  wire        beat_gclk;
  reg  [28:0] beat_count;

  wire        beat_counted = beat_valid & acc_en;

  mim_clock_gate u_beat_cg (
    .clk     (clk),
    .en      (acc_update),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always @(posedge beat_gclk) begin
    if (rst) begin
      beat_count <= 29'd0;
    end else if (restart) begin
      beat_count <= {28'd0, beat_counted};
    end else if (beat_counted) begin
      beat_count <= beat_count + 29'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot bank
  // --------------------------------------------------------------------------

  wire snap_load    = interval_end & (~snap_valid | snap_release);
  wire snap_overrun = interval_end & snap_valid & ~snap_release;
  wire snap_gclk;

  mim_clock_gate u_snap_cg (
    .clk     (clk),
    .en      (snap_load | rst_local),
    .scan_en (scan_en),
    .gclk    (snap_gclk)
  );

  always @(posedge snap_gclk) begin
    if (rst_local) begin
      snapshot <= {(18*48+6*32){1'b0}};
    end else begin
      snapshot <= {short_runs,
                   acc_values[16*48 +: 48],
                   19'd0, beat_count,
                   acc_values[0 +: 16*48]};
    end
  end

  always @(posedge clk) begin
    if (rst_local) begin
      snap_valid        <= 1'b0;
      snap_by_limit     <= 1'b0;
      overrun_count     <= 32'd0;
      interval_count    <= 32'd0;
      mon_interval_done <= 1'b0;
    end else begin
      mon_interval_done <= interval_end;

      if (snap_load) begin
        snap_valid    <= 1'b1;
        snap_by_limit <= ~length_end;
      end else if (snap_release) begin
        snap_valid    <= 1'b0;
      end

      if (interval_end) begin
        interval_count <= interval_count + 32'd1;
      end

      // A clear and an overrun in the same cycle leave a count of one
      if (overrun_clear) begin
        overrun_count <= {31'd0, snap_overrun};
      end else if (snap_overrun & (overrun_count != 32'hFFFF_FFFF)) begin
        overrun_count <= overrun_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alarm
  // --------------------------------------------------------------------------

  // The 48-bit compare is split into halves in the end cycle and finished in
  // the next, because the total-error accumulator restarts at the end edge.
  wire [47:0] total_errors = acc_values[16*48 +: 48];

  reg         error_check;
  reg         high_greater;
  reg         high_equal;
  reg         low_greater;

  always @(posedge clk) begin
    high_greater <= total_errors[47:24] > err_threshold[47:24];
    high_equal   <= total_errors[47:24] == err_threshold[47:24];
    low_greater  <= total_errors[23:0] > err_threshold[23:0];
  end

  wire       error_set   = error_check & (high_greater | (high_equal & low_greater));
  wire       burst_set   = long_burst_over & burst_alarm_en;
  wire [1:0] alarm_next  = (alarm_status & ~alarm_clear) | {burst_set, error_set};

  always @(posedge clk) begin
    if (rst_local) begin
      error_check  <= 1'b0;
      alarm_status <= 2'b00;
      mon_alarm    <= 1'b0;
    end else begin
      error_check  <= interval_end & err_alarm_en;
      alarm_status <= alarm_next;
      mon_alarm    <= |alarm_next;
    end
  end

endmodule
