// ============================================================================
// mim_lb_sram.v
// Line-buffer SRAM wrapper
// ============================================================================

module mim_lb_sram (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  // Shift toggles the flops that drive the macro, so its enable is held off
  // to keep the contents
  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
