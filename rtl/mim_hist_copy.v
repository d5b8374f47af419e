// ============================================================================
// mim_hist_copy.v
// Histogram copy with forwarding read-modify-write
// ============================================================================

module mim_hist_copy (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [7:0]  in_bin,
  output wire        idle,

  // Readout and clear, only while idle
  input  wire        ro_en,
  input  wire [6:0]  ro_addr,
  output wire [63:0] ro_data,      // valid two cycles after ro_en
  input  wire        clear,
  input  wire [6:0]  clear_addr
);

  // --------------------------------------------------------------------------
  // Stage valids, never gated
  // --------------------------------------------------------------------------

  reg addr_valid;
  reg read_valid;
  reg fetch_valid;
  reg write_valid;
  reg written1_valid;
  reg readout_pending;

  always @(posedge clk) begin
    if (rst) begin
      addr_valid      <= 1'b0;
      read_valid      <= 1'b0;
      fetch_valid     <= 1'b0;
      write_valid     <= 1'b0;
      written1_valid  <= 1'b0;
      readout_pending <= 1'b0;
    end else begin
      addr_valid      <= in_valid;
      read_valid      <= addr_valid;
      fetch_valid     <= read_valid;
      write_valid     <= fetch_valid;
      written1_valid  <= write_valid;
      readout_pending <= ro_en;
    end
  end

  assign idle = ~(in_valid | addr_valid | read_valid | fetch_valid | write_valid);

  // --------------------------------------------------------------------------
  // Clock gate for the data registers
  // --------------------------------------------------------------------------

  wire data_enable = in_valid | addr_valid | read_valid | fetch_valid
                   | write_valid | written1_valid | ro_en | readout_pending
                   | rst;
  wire data_clk;

  mim_clock_gate u_data_cg (
    .clk     (clk),
    .en      (data_enable),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  reg  [7:0]  addr_bin;
  reg  [7:0]  read_bin;
  reg  [7:0]  fetch_bin;
  reg  [63:0] fetch_data;
  reg  [3:0]  fetch_select;
  reg  [6:0]  write_word;
  reg         write_upper;
  reg  [63:0] write_data;
  reg  [6:0]  written1_word;
  reg  [63:0] written1_data;
  reg  [63:0] written2_data;

  wire [63:0] sram_data;

  wire        sram_rd_en   = addr_valid | ro_en;
  wire [6:0]  sram_rd_addr = ro_en ? ro_addr : addr_bin[7:1];

  wire        sram_wr_en   = write_valid | clear;
  wire [6:0]  sram_wr_addr = clear ? clear_addr : write_word;
  wire [63:0] sram_wr_data = clear ? 64'd0 : write_data;
  wire [63:0] sram_wr_mask = {{32{clear | write_upper}}, {32{clear | ~write_upper}}};

  mim_hist_sram u_hist_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_data),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data),
    .wr_mask (sram_wr_mask)
  );

  assign ro_data = fetch_data;

  // --------------------------------------------------------------------------
  // Forwarding compare
  // --------------------------------------------------------------------------

  // The SRAM read misses every update to the same word that is one, two or
  // three cycles older. One cycle before the increment, those updates sit in
  // the read-data, write and written-1 stages, so written-2 needs no address
  // or valid of its own. The youngest match wins and the select is
  // registered, which leaves only the 4:1 select and the increment in the
  // loop. A read taken on the edge of a write to its word is always replaced
  // by written-2.
  wire [6:0] read_word     = read_bin[7:1];
  wire       match_fetch   = fetch_valid    & (fetch_bin[7:1] == read_word);
  wire       match_write   = write_valid    & (write_word     == read_word);
  wire       match_written = written1_valid & (written1_word  == read_word);

  wire [3:0] next_select;

  assign next_select[1] = match_fetch;
  assign next_select[2] = ~match_fetch & match_write;
  assign next_select[3] = ~match_fetch & ~match_write & match_written;
  assign next_select[0] = ~match_fetch & ~match_write & ~match_written;

  // --------------------------------------------------------------------------
  // Increment loop
  // --------------------------------------------------------------------------

  wire [63:0] current_word = ({64{fetch_select[0]}} & fetch_data)
                           | ({64{fetch_select[1]}} & write_data)
                           | ({64{fetch_select[2]}} & written1_data)
                           | ({64{fetch_select[3]}} & written2_data);

  wire [31:0] lower_count = current_word[31:0];
  wire [31:0] upper_count = current_word[63:32];

  // Saturate at 0xFFFFFFFF
  wire [31:0] lower_next = (&lower_count) ? lower_count : lower_count + 32'd1;
  wire [31:0] upper_next = (&upper_count) ? upper_count : upper_count + 32'd1;

  wire        fetch_upper = fetch_bin[0];
  wire [63:0] next_word   = fetch_upper ? {upper_next, lower_count}
                                        : {upper_count, lower_next};

  // --------------------------------------------------------------------------
  // Gated pipeline registers
  // --------------------------------------------------------------------------

  always @(posedge data_clk) begin
    addr_bin      <= in_bin;
    read_bin      <= addr_bin;
    fetch_bin     <= read_bin;
    fetch_data    <= sram_data;
    fetch_select  <= next_select;
    write_word    <= fetch_bin[7:1];
    write_upper   <= fetch_upper;
    write_data    <= next_word;
    written1_word <= write_word;
    written1_data <= write_data;
    written2_data <= written1_data;
  end

endmodule
