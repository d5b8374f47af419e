// ============================================================================
// mim_regs.v
// Control, status and snapshot register file
// ============================================================================

module mim_regs #(
  parameter SNAP_BITS = 18 * 48 + 6 * 32
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire                 reg_valid,
  input  wire                 reg_write,
  input  wire [11:0]          reg_addr,
  input  wire [31:0]          reg_wdata,
  input  wire [3:0]           reg_strb,
  output reg                  reg_done,
  output reg  [31:0]          reg_rdata,
  output reg                  reg_err,

  output wire                 acc_en,
  output wire                 frame_mode,
  output wire                 hist_en,
  output wire                 err_alarm_en,
  output wire                 burst_alarm_en,
  output reg  [7:0]           delay,
  output reg  [31:0]          interval_len,
  output reg  [28:0]          cycle_limit,
  output reg  [47:0]          err_threshold,
  output reg  [7:0]           burst_threshold,
  output reg                  snap_release,
  output reg                  overrun_clear,
  output reg  [1:0]           alarm_clear,

  input  wire                 snap_valid,
  input  wire                 snap_by_limit,
  input  wire [31:0]          overrun_count,
  input  wire [31:0]          interval_count,
  input  wire [1:0]           alarm_status,
  input  wire [SNAP_BITS-1:0] snapshot,

  input  wire                 hist_idle,
  input  wire                 clear_busy,
  output reg                  clear_start,
  output reg                  ro_req,
  output reg                  ro_pol,
  output reg  [7:0]           ro_bin,
  input  wire                 ro_done,
  input  wire [31:0]          ro_sum
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam [11:0] ADDR_ID             = 12'h000;
  localparam [11:0] ADDR_CTRL           = 12'h004;
  localparam [11:0] ADDR_DELAY          = 12'h008;
  localparam [11:0] ADDR_INTERVAL       = 12'h00C;
  localparam [11:0] ADDR_CYCLE_LIMIT    = 12'h010;
  localparam [11:0] ADDR_STATUS         = 12'h014;
  localparam [11:0] ADDR_SNAP_RELEASE   = 12'h018;
  localparam [11:0] ADDR_OVERRUN        = 12'h01C;
  localparam [11:0] ADDR_ALARM          = 12'h020;
  localparam [11:0] ADDR_ERR_THRESH_LO  = 12'h024;
  localparam [11:0] ADDR_ERR_THRESH_HI  = 12'h028;
  localparam [11:0] ADDR_BURST_THRESH   = 12'h02C;
  localparam [11:0] ADDR_HIST_CLEAR     = 12'h030;
  localparam [11:0] ADDR_INTERVAL_COUNT = 12'h034;

  localparam [31:0] ID_VALUE            = 32'h4D49_4D10;
  localparam        SNAP_WORDS          = 42;

  // --------------------------------------------------------------------------
  // Snapshot words
  // --------------------------------------------------------------------------

  // 48-bit entries read as low word then high word, short-run counts follow.
  // The array covers every index of the 6-bit word address, so no read of it
  // is out of range.
  wire [31:0] snap_word [0:63];

  genvar entry;

  generate
    for (entry = 0; entry < 18; entry = entry + 1) begin : g_snap_wide
      assign snap_word[2*entry]     = snapshot[48*entry +: 32];
      assign snap_word[2*entry + 1] = {16'd0, snapshot[48*entry + 32 +: 16]};
    end

    for (entry = 0; entry < 6; entry = entry + 1) begin : g_snap_short
      assign snap_word[36 + entry] = snapshot[18*48 + 32*entry +: 32];
    end

    for (entry = SNAP_WORDS; entry < 64; entry = entry + 1) begin : g_snap_unused
      assign snap_word[entry] = 32'd0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  reg  [4:0] ctrl;

  wire [5:0] snap_index   = reg_addr[7:2];
  wire       is_snap      = (reg_addr[11:8] == 4'h1) & (reg_addr[1:0] == 2'b00)
                          & (snap_index < SNAP_WORDS);
  wire       is_hist      = reg_addr[11] & (reg_addr[1:0] == 2'b00);
  wire       is_control   = (reg_addr[11:6] == 6'd0) & (reg_addr[1:0] == 2'b00)
                          & (reg_addr[5:2] <= ADDR_INTERVAL_COUNT[5:2]);

  wire       hist_read    = is_hist & ~reg_write;
  wire       hist_clear   = (reg_addr == ADDR_HIST_CLEAR) & reg_write;
  wire       hist_busy    = (hist_read | hist_clear) & ~hist_idle;
  wire       access_error = ~(is_snap | is_hist | is_control) | hist_busy;

  wire       do_write     = reg_valid & reg_write & ~access_error;
  wire       do_hist_read = reg_valid & hist_read & ~access_error;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  wire [31:0] mask = {{8{reg_strb[3]}}, {8{reg_strb[2]}}, {8{reg_strb[1]}}, {8{reg_strb[0]}}};

  wire [4:0]  ctrl_merged      = (ctrl & ~mask[4:0]) | (reg_wdata[4:0] & mask[4:0]);
  wire [7:0]  delay_merged     = (delay & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);
  wire [31:0] interval_merged  = (interval_len & ~mask) | (reg_wdata & mask);
  wire [28:0] limit_merged     = (cycle_limit & ~mask[28:0]) | (reg_wdata[28:0] & mask[28:0]);
  wire [31:0] thresh_lo_merged = (err_threshold[31:0] & ~mask) | (reg_wdata & mask);
  wire [15:0] thresh_hi_merged = (err_threshold[47:32] & ~mask[15:0]) | (reg_wdata[15:0] & mask[15:0]);
  wire [7:0]  burst_merged     = (burst_threshold & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);

  // Clamps act on the whole written word, so 0x100 written to DELAY gives 128
  wire        delay_high       = |(reg_wdata[31:8] & mask[31:8]);
  wire        limit_high       = |(reg_wdata[31:29] & mask[31:29]);

  wire [7:0]  delay_clamped    = (delay_high | (delay_merged > 8'd128)) ? 8'd128
                               : (delay_merged < 8'd2)                  ? 8'd2
                               : delay_merged;
  wire [28:0] limit_clamped    = (limit_high | (limit_merged > 29'h1000_0000)) ? 29'h1000_0000
                               : (limit_merged == 29'd0)                       ? 29'd1
                               : limit_merged;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;

    if (is_snap) begin
      read_value = snap_word[snap_index];
    end else begin
      case (reg_addr)
        ADDR_ID:             read_value = ID_VALUE;
        ADDR_CTRL:           read_value = {27'd0, ctrl};
        ADDR_DELAY:          read_value = {24'd0, delay};
        ADDR_INTERVAL:       read_value = interval_len;
        ADDR_CYCLE_LIMIT:    read_value = {3'd0, cycle_limit};
        ADDR_STATUS:         read_value = {28'd0, clear_busy, hist_idle, snap_by_limit, snap_valid};
        ADDR_OVERRUN:        read_value = overrun_count;
        ADDR_ALARM:          read_value = {30'd0, alarm_status};
        ADDR_ERR_THRESH_LO:  read_value = err_threshold[31:0];
        ADDR_ERR_THRESH_HI:  read_value = {16'd0, err_threshold[47:32]};
        ADDR_BURST_THRESH:   read_value = {24'd0, burst_threshold};
        ADDR_INTERVAL_COUNT: read_value = interval_count;
        default:             read_value = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  reg ro_pending;

  always @(posedge clk) begin
    if (rst) begin
      reg_done   <= 1'b0;
      reg_rdata  <= 32'd0;
      reg_err    <= 1'b0;
      ro_pending <= 1'b0;
      ro_req     <= 1'b0;
      ro_pol     <= 1'b0;
      ro_bin     <= 8'd0;
    end else begin
      ro_req <= do_hist_read;

      if (do_hist_read) begin
        ro_pending <= 1'b1;
        ro_pol     <= reg_addr[10];
        ro_bin     <= reg_addr[9:2];
      end

      if (ro_pending & ro_done) begin
        ro_pending <= 1'b0;
        reg_done   <= 1'b1;
        reg_rdata  <= ro_sum;
        reg_err    <= 1'b0;
      end else begin
        reg_done   <= reg_valid & ~do_hist_read;
        reg_rdata  <= (reg_valid & ~reg_write & ~access_error) ? read_value : 32'd0;
        reg_err    <= reg_valid & access_error;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers and pulses
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ctrl            <= 5'd0;
      delay           <= 8'd128;
      interval_len    <= 32'h0010_0000;
      cycle_limit     <= 29'h1000_0000;
      err_threshold   <= 48'hFFFF_FFFF_FFFF;
      burst_threshold <= 8'hFF;
      snap_release    <= 1'b0;
      overrun_clear   <= 1'b0;
      alarm_clear     <= 2'b00;
      clear_start     <= 1'b0;
    end else begin
      snap_release  <= do_write & (reg_addr == ADDR_SNAP_RELEASE);
      overrun_clear <= do_write & (reg_addr == ADDR_OVERRUN);
      alarm_clear   <= (do_write & (reg_addr == ADDR_ALARM) & reg_strb[0]) ? reg_wdata[1:0] : 2'b00;
      clear_start   <= do_write & (reg_addr == ADDR_HIST_CLEAR);

      if (do_write) begin
        case (reg_addr)
          ADDR_CTRL:          ctrl                  <= ctrl_merged;
          ADDR_DELAY:         delay                 <= delay_clamped;
          ADDR_INTERVAL:      interval_len          <= interval_merged;
          ADDR_CYCLE_LIMIT:   cycle_limit           <= limit_clamped;
          ADDR_ERR_THRESH_LO: err_threshold[31:0]   <= thresh_lo_merged;
          ADDR_ERR_THRESH_HI: err_threshold[47:32]  <= thresh_hi_merged;
          ADDR_BURST_THRESH:  burst_threshold       <= burst_merged;
          default:            ;
        endcase
      end
    end
  end

  assign acc_en         = ctrl[0];
  assign frame_mode     = ctrl[1];
  assign hist_en        = ctrl[2];
  assign err_alarm_en   = ctrl[3];
  assign burst_alarm_en = ctrl[4];

endmodule
