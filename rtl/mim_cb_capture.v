// ============================================================================
// mim_cb_capture.v
// Corrected-bit input register and parity delay
// ============================================================================

module mim_cb_capture #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               delay_odd,
  input  wire               cb_valid,
  input  wire               cb_frame,
  input  wire [8*LANES-1:0] cb_data,
  output wire [8*LANES-1:0] beat_bits,
  output wire               beat_valid,
  output wire               beat_frame
);

  // --------------------------------------------------------------------------
  // North-edge input register
  // --------------------------------------------------------------------------

  reg [8*LANES-1:0] in_bits;
  reg               in_valid;
  reg               in_frame;

  always @(posedge clk) begin
    in_bits <= cb_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= cb_valid;
      in_frame <= cb_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline stages
  // --------------------------------------------------------------------------

  reg [8*LANES-1:0] stage1_bits;
  reg               stage1_valid;
  reg               stage1_frame;
  reg [8*LANES-1:0] stage2_bits;
  reg               stage2_valid;
  reg               stage2_frame;

  always @(posedge clk) begin
    stage1_bits <= in_bits;
    stage2_bits <= stage1_bits;
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_frame <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_frame <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_frame <= in_frame;
      stage2_valid <= stage1_valid;
      stage2_frame <= stage1_frame;
    end
  end

  // The line buffer has one cycle more for even delays, matched here
  assign beat_bits  = delay_odd ? stage1_bits  : stage2_bits;
  assign beat_valid = delay_odd ? stage1_valid : stage2_valid;
  assign beat_frame = delay_odd ? stage1_frame : stage2_frame;

endmodule
