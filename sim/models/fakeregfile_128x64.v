// ============================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port register file
// ============================================================================

// Read and write on the same edge to the same word give undefined read data
// in the macro. This model then returns the bitwise inverse of the stored
// word, so that a design relying on such a read also fails in a two-state
// simulator. The check assumes rclk and wclk are the same clock. A word never
// written reads whatever the array holds. The plusarg +hist_preload=HEX32
// sets every 32-bit bin of every word to HEX32, at the time in ns given by
// +hist_preload_ns (0 if absent). From a random start the design can write
// in the cycles before its reset synchronizer asserts, so a preload meant to
// survive power-up is given a time inside the reset.

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] memory [0:127];
  reg [31:0] preload;
  integer    preload_ns;
  integer    word;

  initial begin
    if ($value$plusargs("hist_preload=%h", preload)) begin
      if (!$value$plusargs("hist_preload_ns=%d", preload_ns)) begin
        preload_ns = 0;
      end
      #(preload_ns * 1ns);
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] = {preload, preload};
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Masked write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
