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

  // A restart drops the old sum, and an invalid beat adds zero, so one adder
  // covers every case without a hold path
  wire [47:0] base   = restart ? 48'd0 : acc;
  wire [47:0] addend = valid ? {{(48-TERM_WIDTH){1'b0}}, term} : 48'd0;

  always @(posedge clk) begin
    if (rst)
      acc <= 48'd0;
    else
      acc <= base + addend;
  end

endmodule
