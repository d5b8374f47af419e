// ============================================================================
// mim_llr_capture.v
// LLR input register and line-buffer word pairing
// ============================================================================

module mim_llr_capture #(
  parameter LANES = 16
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 llr_valid,
  input  wire [64*LANES-1:0]  llr_data,
  output reg                  phase,
  output reg                  wr_en,
  output wire [128*LANES-1:0] wr_word,
  output wire [1:0]           wr_valid
);

  // --------------------------------------------------------------------------
  // South-edge input register
  // --------------------------------------------------------------------------

  reg [64*LANES-1:0] beat_data;
  reg                beat_valid;

  always @(posedge clk) begin
    beat_data <= llr_data;
  end

  always @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= llr_valid;
  end

  // --------------------------------------------------------------------------
  // Older beat
  // --------------------------------------------------------------------------

  // Loaded every cycle, as only its value in write cycles is used, to avoid
  // an enable on 1024 flops
  reg [64*LANES-1:0] older_data;
  reg                older_valid;

  always @(posedge clk) begin
    older_data <= beat_data;
  end

  always @(posedge clk) begin
    if (rst)
      older_valid <= 1'b0;
    else
      older_valid <= beat_valid;
  end

  // --------------------------------------------------------------------------
  // Phase and write enable
  // --------------------------------------------------------------------------

  // Phase 0 marks a write cycle, phase 1 a read cycle. The SRAMs are written
  // only when one of the two beats of the word is valid.
  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      phase <= ~phase;
      wr_en <= phase & (llr_valid | beat_valid);
    end
  end

  assign wr_word  = {beat_data, older_data};
  assign wr_valid = {beat_valid, older_valid};

endmodule
