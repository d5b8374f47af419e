// ============================================================================
// mim_level_sum.v
// Metric and error sums of one bit level
// ============================================================================

module mim_level_sum #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire [16*LANES-1:0]   metrics,
  input  wire [LANES-1:0]      errors,
  output reg  [19:0]           metric_sum,
  output reg  [4:0]            error_sum
);

  localparam GROUPS = LANES / 4;

  // --------------------------------------------------------------------------
  // Stage 1: four-lane partial sums
  // --------------------------------------------------------------------------

  reg [18*GROUPS-1:0] group_metric;
  reg [3*GROUPS-1:0]  group_error;

  genvar group;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      wire [15:0] metric0 = metrics[16*(4*group + 0) +: 16];
      wire [15:0] metric1 = metrics[16*(4*group + 1) +: 16];
      wire [15:0] metric2 = metrics[16*(4*group + 2) +: 16];
      wire [15:0] metric3 = metrics[16*(4*group + 3) +: 16];
      wire [3:0]  error4  = errors[4*group +: 4];

      always @(posedge clk) begin
        group_metric[18*group +: 18] <= {2'd0, metric0} + {2'd0, metric1} + {2'd0, metric2} + {2'd0, metric3};
        group_error[3*group +: 3]    <= {2'd0, error4[0]} + {2'd0, error4[1]} + {2'd0, error4[2]} + {2'd0, error4[3]};
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage 2: level totals
  // --------------------------------------------------------------------------

  reg [19:0] metric_total;
  reg [4:0]  error_total;
  integer    index;

  always @(*) begin
    metric_total = 20'd0;
    error_total  = 5'd0;
    for (index = 0; index < GROUPS; index = index + 1) begin
      metric_total = metric_total + {2'd0, group_metric[18*index +: 18]};
      error_total  = error_total + {2'd0, group_error[3*index +: 3]};
    end
  end

  always @(posedge clk) begin
    metric_sum <= metric_total;
    error_sum  <= error_total;
  end

endmodule
