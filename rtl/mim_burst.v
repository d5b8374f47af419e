// ============================================================================
// mim_burst.v
// Error-run tracking of one polarization
// ============================================================================

module mim_burst #(
  parameter LANES = 16
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    acc_en,
  input  wire                    hist_en,
  input  wire                    beat_valid,
  input  wire [LANES-1:0]        symbol_error,
  input  wire                    restart,
  input  wire [7:0]              burst_threshold,
  output wire [95:0]             short_runs,
  output reg  [LANES/4-1:0]      hist_valid,
  output reg  [8*(LANES/4)-1:0]  hist_bin,
  output reg                     long_burst_over
);

  localparam GROUPS = LANES / 4;
  localparam PAIRS  = LANES / 2;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  reg             stage1_valid;
  reg [LANES-1:0] errors;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always @(posedge clk) begin
    errors <= symbol_error;
  end

  wire tracking = acc_en | hist_en;

  // --------------------------------------------------------------------------
  // Run ends per lane
  // --------------------------------------------------------------------------

  // Open run carried in from earlier beats, saturating at 255
  reg [7:0] carry;

  // Index LANES stands for the first lane of the next beat, so its length
  // is the run left open at the end of this beat.
  integer           lane;
  integer           span;
  integer           least;
  reg [LANES+1:0]   streak;
  reg [4:0]         local_length;
  reg [8:0]         carried_length;
  reg [7:0]         run_length;
  reg [4:1]         at_least;
  reg [LANES-1:0]   end_short1;
  reg [LANES-1:0]   end_short2;
  reg [LANES-1:0]   end_short3;
  reg [LANES-1:0]   end_long;
  reg [8*LANES-1:0] lane_length;
  reg [7:0]         open_length;

  always @(*) begin
    end_short1  = {LANES{1'b0}};
    end_short2  = {LANES{1'b0}};
    end_short3  = {LANES{1'b0}};
    end_long    = {LANES{1'b0}};
    lane_length = {8*LANES{1'b0}};
    open_length = 8'd0;

    for (lane = 0; lane <= LANES; lane = lane + 1) begin
      // streak[span]: the span symbols just before this lane all errored
      streak    = {(LANES+2){1'b0}};
      streak[0] = 1'b1;
      for (span = 1; span <= lane; span = span + 1) begin
        streak[span] = streak[span-1] & errors[lane-span];
      end

      local_length = 5'd0;
      for (span = 1; span <= lane; span = span + 1) begin
        if (streak[span] & ~streak[span+1]) begin
          local_length = local_length | span[4:0];
        end
      end

      carried_length = {1'b0, carry} + lane[8:0];

      if (streak[lane]) begin
        run_length = carried_length[8] ? 8'hFF : carried_length[7:0];
      end else begin
        run_length = {3'd0, local_length};
      end

      for (least = 1; least <= 4; least = least + 1) begin
        if (least <= lane) begin
          at_least[least] = streak[least];
        end else begin
          at_least[least] = streak[lane] & ({24'd0, carry} >= least - lane);
        end
      end

      if (lane < LANES) begin
        end_short1[lane]          = ~errors[lane] & at_least[1] & ~at_least[2];
        end_short2[lane]          = ~errors[lane] & at_least[2] & ~at_least[3];
        end_short3[lane]          = ~errors[lane] & at_least[3] & ~at_least[4];
        end_long[lane]            = ~errors[lane] & at_least[4];
        lane_length[8*lane +: 8]  = run_length;
      end else begin
        open_length = run_length;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | ~tracking) begin
      carry <= 8'd0;
    end else if (stage1_valid) begin
      carry <= open_length;
    end
  end

  // --------------------------------------------------------------------------
  // Short-run counts per beat
  // --------------------------------------------------------------------------

  // Two runs never end on adjacent lanes, so each lane pair is ORed before
  // the count to halve the adder tree.
  integer   pair;
  reg [3:0] beat_short1;
  reg [3:0] beat_short2;
  reg [3:0] beat_short3;

  always @(*) begin
    beat_short1 = 4'd0;
    beat_short2 = 4'd0;
    beat_short3 = 4'd0;
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      beat_short1 = beat_short1 + {3'd0, end_short1[2*pair] | end_short1[2*pair+1]};
      beat_short2 = beat_short2 + {3'd0, end_short2[2*pair] | end_short2[2*pair+1]};
      beat_short3 = beat_short3 + {3'd0, end_short3[2*pair] | end_short3[2*pair+1]};
    end
  end

  reg       stage2_valid;
  reg [3:0] short1_beat;
  reg [2:0] short2_beat;
  reg [2:0] short3_beat;

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    short1_beat <= beat_short1;
    short2_beat <= beat_short2[2:0];
    short3_beat <= beat_short3[2:0];
  end

  // --------------------------------------------------------------------------
  // Short-run counters, in the accumulator cycle
  // --------------------------------------------------------------------------

  wire       count_beat = acc_en & stage2_valid;
  reg [31:0] short1_count;
  reg [31:0] short2_count;
  reg [31:0] short3_count;

  always @(posedge clk) begin
    if (rst) begin
      short1_count <= 32'd0;
      short2_count <= 32'd0;
      short3_count <= 32'd0;
    end else if (restart) begin
      short1_count <= count_beat ? {28'd0, short1_beat} : 32'd0;
      short2_count <= count_beat ? {29'd0, short2_beat} : 32'd0;
      short3_count <= count_beat ? {29'd0, short3_beat} : 32'd0;
    end else if (count_beat) begin
      short1_count <= short1_count + {28'd0, short1_beat};
      short2_count <= short2_count + {29'd0, short2_beat};
      short3_count <= short3_count + {29'd0, short3_beat};
    end
  end

  assign short_runs = {short3_count, short2_count, short1_count};

  // --------------------------------------------------------------------------
  // Long runs to the copies
  // --------------------------------------------------------------------------

  // Long runs end at least five lanes apart, so a group holds one at most
  integer              group;
  integer              member;
  reg [GROUPS-1:0]     group_long;
  reg [8*GROUPS-1:0]   group_bin;

  always @(*) begin
    group_long = {GROUPS{1'b0}};
    group_bin  = {8*GROUPS{1'b0}};
    for (group = 0; group < GROUPS; group = group + 1) begin
      for (member = 0; member < 4; member = member + 1) begin
        group_long[group]       = group_long[group] | end_long[4*group+member];
        group_bin[8*group +: 8] = group_bin[8*group +: 8]
                                | ({8{end_long[4*group+member]}} & lane_length[8*(4*group+member) +: 8]);
      end
    end
  end

  reg [GROUPS-1:0] long_valid;

  always @(posedge clk) begin
    if (rst) begin
      hist_valid <= {GROUPS{1'b0}};
      long_valid <= {GROUPS{1'b0}};
    end else begin
      hist_valid <= group_long & {GROUPS{stage1_valid & hist_en}};
      long_valid <= group_long & {GROUPS{stage1_valid & tracking}};
    end
  end

  always @(posedge clk) begin
    hist_bin <= group_bin;
  end

  // --------------------------------------------------------------------------
  // Burst alarm
  // --------------------------------------------------------------------------

  reg [GROUPS-1:0] over_threshold;

  always @(*) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      over_threshold[group] = long_valid[group] & (hist_bin[8*group +: 8] > burst_threshold);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      long_burst_over <= 1'b0;
    end else begin
      long_burst_over <= |over_threshold;
    end
  end

endmodule
