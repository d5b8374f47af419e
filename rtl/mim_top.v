// ============================================================================
// mim_top.v
// Jonesboro-MIM monitor, top level
// ============================================================================

module mim_top #(
  parameter LANES = 16
) (
  input  wire                 core_clk,
  input  wire                 core_rst_n,
  input  wire                 pclk,
  input  wire                 presetn,

  input  wire                 llr_valid,
  input  wire [64*LANES-1:0]  llr_data,

  input  wire                 cb_valid,
  input  wire                 cb_frame,
  input  wire [8*LANES-1:0]   cb_data,

  output wire                 mon_alarm,
  output wire                 mon_interval_done,

  input  wire                 apb_psel,
  input  wire                 apb_penable,
  input  wire                 apb_pwrite,
  input  wire [11:0]          apb_paddr,
  input  wire [31:0]          apb_pwdata,
  input  wire [3:0]           apb_pstrb,
  input  wire [2:0]           apb_pprot,
  output wire [31:0]          apb_prdata,
  output wire                 apb_pready,
  output wire                 apb_pslverr,

  input  wire                 scan_en,
  input  wire [16:0]          scan_in,
  output wire [16:0]          scan_out
);

  localparam GROUPS = LANES / 4;
  localparam COPIES = 2 * GROUPS;

  // Snapshot bank: 8 metric sums, 8 error counts, beats and total errors
  // (48 bits each), then six short-run counts of 32 bits
  localparam SNAP_BITS = 18 * 48 + 6 * 32;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_rst_n_sync;
  wire presetn_sync;

  mim_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  mim_sync #(.WIDTH(1)) u_apb_rst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  wire core_rst = ~core_rst_n_sync;
  wire apb_rst  = ~presetn_sync;

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  wire                 acc_en;
  wire                 frame_mode;
  wire                 hist_en;
  wire [7:0]           delay;
  wire [31:0]          interval_len;
  wire [28:0]          cycle_limit;
  wire                 snap_release;
  wire                 overrun_clear;
  wire                 err_alarm_en;
  wire                 burst_alarm_en;
  wire [47:0]          err_threshold;
  wire [7:0]           burst_threshold;
  wire [1:0]           alarm_clear;

  wire                 snap_valid;
  wire                 snap_by_limit;
  wire [31:0]          overrun_count;
  wire [31:0]          interval_count;
  wire [1:0]           alarm_status;
  wire [SNAP_BITS-1:0] snapshot;

  // --------------------------------------------------------------------------
  // APB slave, clock crossing and registers
  // --------------------------------------------------------------------------

  wire        xfer_req;
  wire        xfer_ack;
  wire        xfer_write;
  wire [11:0] xfer_addr;
  wire [31:0] xfer_wdata;
  wire [3:0]  xfer_strb;
  wire [31:0] xfer_rdata;
  wire        xfer_err;
  wire        core_in_reset;

  mim_apb_slave u_apb_slave (
    .pclk          (pclk),
    .rst           (apb_rst),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .pstrb         (apb_pstrb),
    .pprot         (apb_pprot),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_in_reset (core_in_reset),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_strb     (xfer_strb),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err)
  );

  wire        reg_valid;
  wire        reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [3:0]  reg_strb;
  wire        reg_done;
  wire [31:0] reg_rdata;
  wire        reg_err;

  mim_apb_bridge u_apb_bridge (
    .clk           (core_clk),
    .rst           (core_rst),
    .core_in_reset (core_in_reset),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_strb     (xfer_strb),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  wire                  ro_req;
  wire                  ro_pol;
  wire [7:0]            ro_bin;
  wire                  ro_done;
  wire [31:0]           ro_sum;
  wire                  clear_start;
  wire                  clear_busy;
  wire                  hist_idle;

  mim_regs #(.SNAP_BITS(SNAP_BITS)) u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .acc_en          (acc_en),
    .frame_mode      (frame_mode),
    .hist_en         (hist_en),
    .err_alarm_en    (err_alarm_en),
    .burst_alarm_en  (burst_alarm_en),
    .delay           (delay),
    .interval_len    (interval_len),
    .cycle_limit     (cycle_limit),
    .err_threshold   (err_threshold),
    .burst_threshold (burst_threshold),
    .snap_release    (snap_release),
    .overrun_clear   (overrun_clear),
    .alarm_clear     (alarm_clear),
    .snap_valid      (snap_valid),
    .snap_by_limit   (snap_by_limit),
    .overrun_count   (overrun_count),
    .interval_count  (interval_count),
    .alarm_status    (alarm_status),
    .snapshot        (snapshot),
    .hist_idle       (hist_idle),
    .clear_busy      (clear_busy),
    .clear_start     (clear_start),
    .ro_req          (ro_req),
    .ro_pol          (ro_pol),
    .ro_bin          (ro_bin),
    .ro_done         (ro_done),
    .ro_sum          (ro_sum)
  );

  // --------------------------------------------------------------------------
  // LLR capture and line buffer
  // --------------------------------------------------------------------------

  wire                  phase;
  wire                  wr_en;
  wire [128*LANES-1:0]  wr_word;
  wire [1:0]            wr_valid;
  wire [64*LANES-1:0]   beat_llr;
  wire                  beat_llr_valid;

  mim_llr_capture #(.LANES(LANES)) u_llr_capture (
    .clk       (core_clk),
    .rst       (core_rst),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .phase     (phase),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_valid  (wr_valid)
  );

  mim_line_buffer #(.LANES(LANES)) u_line_buffer (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .delay     (delay),
    .phase     (phase),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_valid  (wr_valid),
    .rd_llr    (beat_llr),
    .rd_valid  (beat_llr_valid)
  );

  // --------------------------------------------------------------------------
  // Corrected bits
  // --------------------------------------------------------------------------

  wire [8*LANES-1:0] beat_cb;
  wire               beat_cb_valid;
  wire               beat_cb_frame;

  mim_cb_capture #(.LANES(LANES)) u_cb_capture (
    .clk        (core_clk),
    .rst        (core_rst),
    .delay_odd  (delay[0]),
    .cb_valid   (cb_valid),
    .cb_frame   (cb_frame),
    .cb_data    (cb_data),
    .beat_bits  (beat_cb),
    .beat_valid (beat_cb_valid),
    .beat_frame (beat_cb_frame)
  );

  // --------------------------------------------------------------------------
  // Bit-metric units
  // --------------------------------------------------------------------------

  // Valid and frame ride beside the two metric stages
  reg [1:0] metric_valid_pipe;
  reg [1:0] metric_frame_pipe;

  always @(posedge core_clk) begin
    if (core_rst) begin
      metric_valid_pipe <= 2'b00;
      metric_frame_pipe <= 2'b00;
    end else begin
      metric_valid_pipe <= {metric_valid_pipe[0], beat_llr_valid & beat_cb_valid};
      metric_frame_pipe <= {metric_frame_pipe[0], beat_llr_valid & beat_cb_valid & beat_cb_frame};
    end
  end

  wire metric_valid = metric_valid_pipe[1];
  wire metric_frame = metric_frame_pipe[1];

  wire [16*8*LANES-1:0] metric;
  wire [8*LANES-1:0]    bit_error;

  genvar lane;
  genvar level;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      for (level = 0; level < 8; level = level + 1) begin : g_bit
        mim_bit_metric u_bit_metric (
          .clk    (core_clk),
          .llr    (beat_llr[64*lane + 8*level +: 8]),
          .cbit   (beat_cb[8*lane + level]),
          .metric (metric[16*(8*lane + level) +: 16]),
          .error  (bit_error[8*lane + level])
        );
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Level sums
  // --------------------------------------------------------------------------

  // Regroup terms by bit level, lane order kept
  wire [16*LANES-1:0] level_metric [0:7];
  wire [LANES-1:0]    level_error  [0:7];

  wire [8*20-1:0]     level_sum;
  wire [8*5-1:0]      level_errors;

  generate
    for (level = 0; level < 8; level = level + 1) begin : g_level
      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_term
        assign level_metric[level][16*lane +: 16] = metric[16*(8*lane + level) +: 16];
        assign level_error[level][lane]           = bit_error[8*lane + level];
      end

      mim_level_sum #(.LANES(LANES)) u_level_sum (
        .clk        (core_clk),
        .metrics    (level_metric[level]),
        .errors     (level_error[level]),
        .metric_sum (level_sum[20*level +: 20]),
        .error_sum  (level_errors[5*level +: 5])
      );
    end
  endgenerate

  // Valid, frame and total errors ride beside the two sum stages
  reg [1:0] sum_valid_pipe;
  reg [1:0] sum_frame_pipe;

  always @(posedge core_clk) begin
    if (core_rst) begin
      sum_valid_pipe <= 2'b00;
      sum_frame_pipe <= 2'b00;
    end else begin
      sum_valid_pipe <= {sum_valid_pipe[0], metric_valid};
      sum_frame_pipe <= {sum_frame_pipe[0], metric_frame};
    end
  end

  wire beat_valid = sum_valid_pipe[1];
  wire beat_frame = sum_frame_pipe[1];

  // --------------------------------------------------------------------------
  // Interval control and accumulators
  // --------------------------------------------------------------------------

  wire        restart;
  wire        acc_gclk;
  wire        acc_update;
  wire [47:0] acc_value [0:16];
  wire [8:0]  total_errors_term;

  assign total_errors_term = {4'd0, level_errors[0 +: 5]}  + {4'd0, level_errors[5 +: 5]}
                           + {4'd0, level_errors[10 +: 5]} + {4'd0, level_errors[15 +: 5]}
                           + {4'd0, level_errors[20 +: 5]} + {4'd0, level_errors[25 +: 5]}
                           + {4'd0, level_errors[30 +: 5]} + {4'd0, level_errors[35 +: 5]};

  // The synchronized reset opens the gate, so gated registers see it
  mim_clock_gate u_acc_cg (
    .clk     (core_clk),
    .en      (acc_update),
    .scan_en (scan_en),
    .gclk    (acc_gclk)
  );

  generate
    for (level = 0; level < 8; level = level + 1) begin : g_acc
      mim_accumulator #(.TERM_WIDTH(20)) u_metric_acc (
        .clk     (acc_gclk),
        .rst     (core_rst),
        .valid   (beat_valid & acc_en),
        .restart (restart),
        .term    (level_sum[20*level +: 20]),
        .acc     (acc_value[level])
      );

      mim_accumulator #(.TERM_WIDTH(5)) u_error_acc (
        .clk     (acc_gclk),
        .rst     (core_rst),
        .valid   (beat_valid & acc_en),
        .restart (restart),
        .term    (level_errors[5*level +: 5]),
        .acc     (acc_value[8 + level])
      );
    end
  endgenerate

  mim_accumulator #(.TERM_WIDTH(9)) u_total_error_acc (
    .clk     (acc_gclk),
    .rst     (core_rst),
    .valid   (beat_valid & acc_en),
    .restart (restart),
    .term    (total_errors_term),
    .acc     (acc_value[16])
  );

  wire [17*48-1:0] acc_flat;

  generate
    for (level = 0; level < 17; level = level + 1) begin : g_acc_flat
      assign acc_flat[48*level +: 48] = acc_value[level];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Burst units, one per polarization
  // --------------------------------------------------------------------------

  wire [LANES-1:0]       symbol_error [0:1];
  wire [2*3*32-1:0]      short_runs;
  wire [COPIES-1:0]      hist_valid;
  wire [8*COPIES-1:0]    hist_bin;
  wire [1:0]             long_burst_over;

  // No update reaches the copies while a clear owns their write ports
  wire hist_count_en = hist_en & ~clear_busy;

  genvar pol;

  generate
    for (pol = 0; pol < 2; pol = pol + 1) begin : g_pol
      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_symbol
        assign symbol_error[pol][lane] = |bit_error[8*lane + 4*pol +: 4];
      end

      mim_burst #(.LANES(LANES)) u_burst (
        .clk             (core_clk),
        .rst             (core_rst),
        .acc_en          (acc_en),
        .hist_en         (hist_count_en),
        .beat_valid      (metric_valid),
        .symbol_error    (symbol_error[pol]),
        .restart         (restart),
        .burst_threshold (burst_threshold),
        .short_runs      (short_runs[96*pol +: 96]),
        .hist_valid      (hist_valid[GROUPS*pol +: GROUPS]),
        .hist_bin        (hist_bin[8*GROUPS*pol +: 8*GROUPS]),
        .long_burst_over (long_burst_over[pol])
      );
    end
  endgenerate

  mim_interval u_interval (
    .clk               (core_clk),
    .rst               (core_rst),
    .acc_en            (acc_en),
    .frame_mode        (frame_mode),
    .interval_len      (interval_len),
    .cycle_limit       (cycle_limit),
    .beat_valid        (beat_valid),
    .beat_frame        (beat_frame),
    .acc_values        (acc_flat),
    .short_runs        (short_runs),
    .snap_release      (snap_release),
    .overrun_clear     (overrun_clear),
    .err_alarm_en      (err_alarm_en),
    .err_threshold     (err_threshold),
    .burst_alarm_en    (burst_alarm_en),
    .long_burst_over   (|long_burst_over),
    .alarm_clear       (alarm_clear),
    .scan_en           (scan_en),
    .restart           (restart),
    .acc_update        (acc_update),
    .snapshot          (snapshot),
    .snap_valid        (snap_valid),
    .snap_by_limit     (snap_by_limit),
    .overrun_count     (overrun_count),
    .interval_count    (interval_count),
    .alarm_status      (alarm_status),
    .mon_alarm         (mon_alarm),
    .mon_interval_done (mon_interval_done)
  );

  // --------------------------------------------------------------------------
  // Histogram copies and readout
  // --------------------------------------------------------------------------

  wire [COPIES-1:0]    copy_idle;
  wire [COPIES-1:0]    copy_rd_en;
  wire [7*COPIES-1:0]  copy_rd_addr;
  wire [64*COPIES-1:0] copy_rd_data;
  wire                 copy_clear;
  wire [6:0]           copy_clear_addr;

  genvar copy;

  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
      mim_hist_copy u_hist_copy (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .in_valid   (hist_valid[copy]),
        .in_bin     (hist_bin[8*copy +: 8]),
        .idle       (copy_idle[copy]),
        .ro_en      (copy_rd_en[copy]),
        .ro_addr    (copy_rd_addr[7*copy +: 7]),
        .ro_data    (copy_rd_data[64*copy +: 64]),
        .clear      (copy_clear),
        .clear_addr (copy_clear_addr)
      );
    end
  endgenerate

  mim_hist_readout #(.COPIES(COPIES)) u_hist_readout (
    .clk             (core_clk),
    .rst             (core_rst),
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
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout; the RTL ties the outputs low
  assign scan_out = 17'd0;

endmodule
