// ============================================================================
// mim_accumulator.v
// 48-bit interval accumulator
// ============================================================================

module mim_accumulator #(
  parameter TERM_WIDTH = 20
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  valid,
  input  wire                  restart,
  input  wire [TERM_WIDTH-1:0] term,
  output reg  [47:0]           acc
);

  // Restart and valid select after the adder, so their wide fanout stays
  // off the carry chain
  wire [47:0] term_wide = {{(48-TERM_WIDTH){1'b0}}, term};
  wire [47:0] sum       = acc + term_wide;

  always @(posedge clk) begin
    if (rst)
      acc <= 48'd0;
    else if (restart)
      acc <= valid ? term_wide : 48'd0;
    else if (valid)
      acc <= sum;
  end

endmodule
