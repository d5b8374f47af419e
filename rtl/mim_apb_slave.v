// ============================================================================
// mim_apb_slave.v
// APB4 completer on pclk, request side of the crossing
// ============================================================================

module mim_apb_slave (
  input  wire        pclk,
  input  wire        rst,

  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  input  wire [3:0]  pstrb,
  // pprot carries no meaning for this register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  input  wire        core_in_reset,
  output reg         xfer_req,
  input  wire        xfer_ack,
  output reg         xfer_write,
  output reg  [11:0] xfer_addr,
  output reg  [31:0] xfer_wdata,
  output reg  [3:0]  xfer_strb,
  input  wire [31:0] xfer_rdata,
  input  wire        xfer_err
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  wire ack_seen;
  wire core_reset_seen;

  mim_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  mim_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Core reset window
  // --------------------------------------------------------------------------

  // The synchronized flag falls two to three pclk cycles after core_rst_n
  // rises. Two more cycles keep transfers failing for at least 4 pclk cycles
  // after the rise, as the reset rules require, and at most 5.
  reg  [1:0] core_reset_hold;
  wire       core_blocked = core_reset_seen | (core_reset_hold != 2'd0);

  always @(posedge pclk) begin
    if (rst) begin
      core_reset_hold <= 2'd0;
    end else if (core_reset_seen) begin
      core_reset_hold <= 2'd2;
    end else if (core_reset_hold != 2'd0) begin
      core_reset_hold <= core_reset_hold - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  // The fields are taken in the setup phase, one pclk before the request
  // rises, so they are settled well before the core side samples them.
  always @(posedge pclk) begin
    if (psel & ~penable & ~xfer_req) begin
      xfer_write <= pwrite;
      xfer_addr  <= paddr;
      xfer_wdata <= pwdata;
      xfer_strb  <= pstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake and response
  // --------------------------------------------------------------------------

  wire access = psel & penable & ~pready;

  always @(posedge pclk) begin
    if (rst) begin
      xfer_req <= 1'b0;
      pready   <= 1'b0;
      pslverr  <= 1'b0;
      prdata   <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;

      // An acknowledge seen together with the core reset still completes,
      // because the read data was loaded before the acknowledge rose.
      if (xfer_req) begin
        if (ack_seen) begin
          xfer_req <= 1'b0;
          pready   <= 1'b1;
          pslverr  <= xfer_err;
          prdata   <= xfer_rdata;
        end else if (core_blocked) begin
          xfer_req <= 1'b0;
          pready   <= 1'b1;
          pslverr  <= 1'b1;
        end
      end else if (access) begin
        if (core_blocked) begin
          pready   <= 1'b1;
          pslverr  <= 1'b1;
        end else if (~ack_seen) begin
          xfer_req <= 1'b1;
        end
      end
    end
  end

endmodule
