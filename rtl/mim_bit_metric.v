// ============================================================================
// mim_bit_metric.v
// Per-bit GMI metric and bit error
// ============================================================================

module mim_bit_metric (
  input  wire        clk,
  input  wire [7:0]  llr,
  input  wire        cbit,
  output reg  [15:0] metric,
  output reg         error
);

  // --------------------------------------------------------------------------
  // Stage 1: signed offset and segment
  // --------------------------------------------------------------------------

  wire [8:0] biased = {1'b0, ~llr[7], llr[6:0]};
  wire [8:0] offset = cbit ? 9'd256 - biased : biased;

  reg [3:0] segment;
  reg [3:0] step;
  reg       error_stage;

  // Offset 256 falls in the last segment, whose chord is flat zero, so its
  // step of 16 can be dropped
  always @(posedge clk) begin
    segment     <= offset[7:4] | {4{offset[8]}};
    step        <= offset[3:0];
    error_stage <= llr[7] ^ cbit;
  end

  // --------------------------------------------------------------------------
  // Stage 2: chord value and rounding
  // --------------------------------------------------------------------------

  // Intercepts hold C[k] + 4, the rounding constant of the final shift. Every
  // slope is zero or negative and the chord value never leaves 0..378194, so
  // slopes are stored as magnitudes and the output clamp is left out.
  reg [18:0] intercept;
  reg [11:0] slope;

  always @(*) begin
    case (segment)
      4'd0:    begin intercept = 19'd378198; slope = 12'd2955; end
      4'd1:    begin intercept = 19'd330924; slope = 12'd2955; end
      4'd2:    begin intercept = 19'd283649; slope = 12'd2955; end
      4'd3:    begin intercept = 19'd236375; slope = 12'd2954; end
      4'd4:    begin intercept = 19'd189103; slope = 12'd2951; end
      4'd5:    begin intercept = 19'd141842; slope = 12'd2931; end
      4'd6:    begin intercept = 19'd94692;  slope = 12'd2794; end
      4'd7:    begin intercept = 19'd49132;  slope = 12'd2118; end
      4'd8:    begin intercept = 19'd15242;  slope = 12'd836;  end
      4'd9:    begin intercept = 19'd2715;   slope = 12'd161;  end
      4'd10:   begin intercept = 19'd389;    slope = 12'd23;   end
      4'd11:   begin intercept = 19'd57;     slope = 12'd3;    end
      4'd12:   begin intercept = 19'd11;     slope = 12'd0;    end
      4'd13:   begin intercept = 19'd5;      slope = 12'd0;    end
      default: begin intercept = 19'd4;      slope = 12'd0;    end
    endcase
  end

  wire [15:0] drop   = slope * step;
  wire        borrow = intercept[2:0] < drop[2:0];
  wire [15:0] value  = intercept[18:3] - {3'd0, drop[15:3]} - {15'd0, borrow};

  always @(posedge clk) begin
    metric <= value;
    error  <= error_stage;
  end

endmodule
