// ============================================================================
// mim_hist_sram.v
// Histogram register-file wrapper
// ============================================================================

module mim_hist_sram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire [63:0] wr_mask
);

  // Enables held off during scan shift
  wire read_enable  = rd_en & ~scan_en;
  wire write_enable = wr_en & ~scan_en;

  fakeregfile_128x64 u_sram (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wmask_in  (wr_mask),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
