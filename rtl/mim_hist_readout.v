// ============================================================================
// mim_hist_readout.v
// Histogram readout sum and clear sequencer
// ============================================================================

module mim_hist_readout #(
  parameter COPIES = 8
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 hist_en,
  input  wire [COPIES-1:0]    copy_idle,

  input  wire                 ro_req,
  input  wire                 ro_pol,
  input  wire [7:0]           ro_bin,
  output reg                  ro_done,       // six cycles after ro_req
  output reg  [31:0]          ro_sum,

  input  wire                 clear_start,
  output reg                  clear_busy,
  output wire                 hist_idle,

  output reg  [COPIES-1:0]    copy_rd_en,
  output wire [7*COPIES-1:0]  copy_rd_addr,
  input  wire [64*COPIES-1:0] copy_rd_data,
  output wire                 copy_clear,
  output reg  [6:0]           copy_clear_addr
);

  localparam GROUPS    = COPIES / 2;
  localparam PAIRS     = (GROUPS + 1) / 2;
  localparam SUM_WIDTH = (GROUPS > 4) ? 35 : 34;

  // --------------------------------------------------------------------------
  // Readout sequence
  // --------------------------------------------------------------------------

  // readout_stage[0]: copy_rd_en high, [2]: copy data valid,
  // [3]: pair sums, [4]: total and saturation
  reg [4:0] readout_stage;
  reg       read_pol;
  reg       read_upper;
  reg [6:0] read_word;

  always @(posedge clk) begin
    if (rst) begin
      readout_stage <= 5'd0;
      copy_rd_en    <= {COPIES{1'b0}};
      ro_done       <= 1'b0;
    end else begin
      readout_stage <= {readout_stage[3:0], ro_req};
      copy_rd_en    <= {{GROUPS{ro_req & ro_pol}}, {GROUPS{ro_req & ~ro_pol}}};
      ro_done       <= readout_stage[4];
    end
  end

  always @(posedge clk) begin
    if (ro_req) begin
      read_pol   <= ro_pol;
      read_upper <= ro_bin[0];
      read_word  <= ro_bin[7:1];
    end
  end

  assign copy_rd_addr = {COPIES{read_word}};

  // --------------------------------------------------------------------------
  // Sum of the copies of one polarization
  // --------------------------------------------------------------------------

  integer              group;
  reg [32*GROUPS-1:0]  bin_count;
  reg [32*GROUPS-1:0]  selected_count;

  always @(*) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (read_pol) begin
        selected_count[32*group +: 32] = copy_rd_data[64*(GROUPS+group) + 32*read_upper +: 32];
      end else begin
        selected_count[32*group +: 32] = copy_rd_data[64*group + 32*read_upper +: 32];
      end
    end
  end

  always @(posedge clk) begin
    if (readout_stage[2]) begin
      bin_count <= selected_count;
    end
  end

  integer             pair;
  reg [33*PAIRS-1:0]  pair_sum_next;
  reg [33*PAIRS-1:0]  pair_sum;

  always @(*) begin
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      if (2*pair + 1 < GROUPS) begin
        pair_sum_next[33*pair +: 33] = {1'b0, bin_count[64*pair +: 32]} + {1'b0, bin_count[64*pair+32 +: 32]};
      end else begin
        pair_sum_next[33*pair +: 33] = {1'b0, bin_count[64*pair +: 32]};
      end
    end
  end

  always @(posedge clk) begin
    if (readout_stage[3]) begin
      pair_sum <= pair_sum_next;
    end
  end

  reg [SUM_WIDTH-1:0] total;

  always @(*) begin
    total = {SUM_WIDTH{1'b0}};
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      total = total + {{(SUM_WIDTH-33){1'b0}}, pair_sum[33*pair +: 33]};
    end
  end

  // Saturate at 0xFFFFFFFF
  always @(posedge clk) begin
    if (readout_stage[4]) begin
      ro_sum <= (|total[SUM_WIDTH-1:32]) ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Clear, one word of every copy per cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      clear_busy      <= 1'b0;
      copy_clear_addr <= 7'd0;
    end else if (clear_start) begin
      clear_busy      <= 1'b1;
      copy_clear_addr <= 7'd0;
    end else if (clear_busy) begin
      clear_busy      <= ~(&copy_clear_addr);
      copy_clear_addr <= copy_clear_addr + 7'd1;
    end
  end

  assign copy_clear = clear_busy;

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  // Registered so that the long AND over the copies stays off the register
  // file's paths. The copies count their input as busy, so an update that
  // left the burst unit just before hist_en fell is still seen.
  reg copies_idle;

  always @(posedge clk) begin
    if (rst) begin
      copies_idle <= 1'b1;
    end else begin
      copies_idle <= ~hist_en & (&copy_idle);
    end
  end

  assign hist_idle = copies_idle & ~clear_busy & ~(|readout_stage);

endmodule
