// ============================================================================
// hist_sram_swapped.v
// Histogram SRAM wrapper, gate enables swapped
// ============================================================================

// Deliberate test fault: the read gate opens on the write enable and the write gate on the read enable.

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

  // Port clocks, each gated by its own enable. In shift the gates stay
  // open while both enables are held low, so the array keeps its words.
  wire read_clk;
  wire write_clk;

  mim_clock_gate u_read_cg (
    .clk     (clk),
    .en      (write_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  mim_clock_gate u_write_cg (
    .clk     (clk),
    .en      (read_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_sram (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wmask_in  (wr_mask),
    .wen_in    (write_enable),
    .wclk      (write_clk)
  );

endmodule
