// ============================================================================
// mim_line_buffer.v
// LLR delay line in eight single-port SRAMs
// ============================================================================

module mim_line_buffer #(
  parameter LANES = 16
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire [7:0]           delay,
  input  wire                 phase,
  input  wire                 wr_en,
  input  wire [128*LANES-1:0] wr_word,
  input  wire [1:0]           wr_valid,
  output wire [64*LANES-1:0]  rd_llr,
  output wire                 rd_valid
);

  localparam SRAMS = LANES / 2;
  localparam BEAT  = 64 * LANES;
  localparam DEPTH = 64;

  // Cycles with every beat forced invalid after reset or a change of delay
  localparam [7:0] BLANK_CYCLES = 8'd136;

  // --------------------------------------------------------------------------
  // Delay and blanking
  // --------------------------------------------------------------------------

  reg [7:0] delay_q;
  reg [7:0] blank_count;

  wire delay_changed = delay != delay_q;

  // The counter is loaded one less than the blank length, because the cycle
  // of the change is blanked through delay_changed
  always @(posedge clk) begin
    if (rst) begin
      delay_q     <= 8'd128;
      blank_count <= BLANK_CYCLES;
    end else begin
      delay_q <= delay;
      if (delay_changed)
        blank_count <= BLANK_CYCLES - 8'd1;
      else if (blank_count != 8'd0)
        blank_count <= blank_count - 8'd1;
    end
  end

  wire blank = delay_changed | (blank_count != 8'd0);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  // Words of delay, floor(D / 2). A value of 64 wraps to 0 and reads the word
  // that the next write replaces.
  wire [5:0] word_delay = delay_q[6:1];

  reg [5:0] write_addr;
  reg [5:0] sram_addr;

  always @(posedge clk) begin
    if (rst) begin
      write_addr <= 6'd0;
      sram_addr  <= 6'd0;
    end else begin
      if (!phase)
        write_addr <= write_addr + 6'd1;
      if (phase)
        sram_addr <= write_addr;
      else
        sram_addr <= write_addr + 6'd1 - word_delay;
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  wire               sram_ce = phase | wr_en;
  wire [2*BEAT-1:0]  sram_rdata;

  genvar index;

  generate
    for (index = 0; index < SRAMS; index = index + 1) begin : g_sram
      mim_lb_sram u_lb_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sram_ce),
        .we      (wr_en),
        .addr    (sram_addr),
        .wdata   ({wr_word[BEAT + 128*index +: 128], wr_word[128*index +: 128]}),
        .rdata   (sram_rdata[256*index +: 256])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Valid bits beside the SRAMs
  // --------------------------------------------------------------------------

  reg [2*DEPTH-1:0] valid_array;
  reg [1:0]         sram_valid;
  integer           entry;

  always @(posedge clk) begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      if (rst)
        valid_array[2*entry +: 2] <= 2'b00;
      else if (!phase && write_addr == entry[5:0])
        valid_array[2*entry +: 2] <= wr_valid;
    end
  end

  // Sampled with the SRAM read, because at a delay of 128 the next write
  // reuses the address just read
  always @(posedge clk) begin
    if (rst)
      sram_valid <= 2'b00;
    else if (phase)
      sram_valid <= valid_array[2*sram_addr +: 2];
  end

  // --------------------------------------------------------------------------
  // Read register and beat select
  // --------------------------------------------------------------------------

  wire              read_gclk;
  reg [2*BEAT-1:0]  read_data;
  reg [1:0]         read_valid;

  mim_clock_gate u_read_cg (
    .clk     (clk),
    .en      (~phase | rst),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always @(posedge read_gclk) begin
    read_data <= sram_rdata;
  end

  always @(posedge clk) begin
    if (rst)
      read_valid <= 2'b00;
    else if (!phase)
      read_valid <= sram_valid;
  end

  // Older beat in the read cycle, newer beat in the write cycle after it
  generate
    for (index = 0; index < SRAMS; index = index + 1) begin : g_select
      assign rd_llr[128*index +: 128] = phase ? read_data[256*index +: 128]
                                              : read_data[256*index + 128 +: 128];
    end
  endgenerate

  assign rd_valid = (phase ? read_valid[0] : read_valid[1]) & ~blank;

endmodule
