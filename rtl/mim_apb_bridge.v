// ============================================================================
// mim_apb_bridge.v
// Core side of the APB crossing
// ============================================================================

module mim_apb_bridge (
  input  wire        clk,
  input  wire        rst,

  output reg         core_in_reset,
  input  wire        xfer_req,
  output reg         xfer_ack,
  input  wire        xfer_write,
  input  wire [11:0] xfer_addr,
  input  wire [31:0] xfer_wdata,
  input  wire [3:0]  xfer_strb,
  output reg  [31:0] xfer_rdata,
  output reg         xfer_err,

  output reg         reg_valid,
  output wire        reg_write,
  output wire [11:0] reg_addr,
  output wire [31:0] reg_wdata,
  output wire [3:0]  reg_strb,
  input  wire        reg_done,
  input  wire [31:0] reg_rdata,
  input  wire        reg_err
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] ACK  = 2'd2;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  wire req_seen;

  mim_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  // The fields are held on pclk while the request is high
  assign reg_write = xfer_write;
  assign reg_addr  = xfer_addr;
  assign reg_wdata = xfer_wdata;
  assign reg_strb  = xfer_strb;

  // --------------------------------------------------------------------------
  // Reset flag
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    core_in_reset <= rst;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  reg [1:0] state;
  reg       armed;
  reg       abandoned;

  always @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      armed     <= 1'b0;
      abandoned <= 1'b0;
      reg_valid <= 1'b0;
      xfer_ack  <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (~req_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            reg_valid <= 1'b1;
            abandoned <= 1'b0;
            state     <= BUSY;
          end
        end

        // A request that falls before the register access finishes was
        // dropped by an APB reset, and gets no acknowledge.
        BUSY: begin
          if (~req_seen) begin
            abandoned <= 1'b1;
          end
          if (reg_done) begin
            if (abandoned | ~req_seen) begin
              state    <= IDLE;
            end else begin
              xfer_ack <= 1'b1;
              state    <= ACK;
            end
          end
        end

        default: begin
          if (~req_seen) begin
            xfer_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response holding registers
  // --------------------------------------------------------------------------

  // Not reset, so an acknowledged read still returns its data when a core
  // reset follows the acknowledge before the APB side has seen the reset.
  always @(posedge clk) begin
    if (~rst & (state == BUSY) & reg_done & ~abandoned & req_seen) begin
      xfer_rdata <= reg_rdata;
      xfer_err   <= reg_err;
    end
  end

endmodule
