// ============================================================================
// mim_apb_tb.sv
// Unit testbench of the APB slave and bridge pair
// ============================================================================

module mim_apb_tb;

  logic        pclk     = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst  = 1'b1;
  logic        core_rst = 1'b1;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [2:0]  pprot   = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         core_in_reset;
  wire         xfer_req;
  wire         xfer_ack;
  wire         xfer_write;
  wire  [11:0] xfer_addr;
  wire  [31:0] xfer_wdata;
  wire  [3:0]  xfer_strb;
  wire  [31:0] xfer_rdata;
  wire         xfer_err;

  wire         reg_valid;
  wire         reg_write;
  wire  [11:0] reg_addr;
  wire  [31:0] reg_wdata;
  wire  [3:0]  reg_strb;
  logic        reg_done  = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        reg_err   = 1'b0;

  mim_apb_slave u_slave (
    .pclk          (pclk),
    .rst           (apb_rst),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_in_reset (core_in_reset),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_strb     (xfer_strb),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err)
  );

  mim_apb_bridge u_bridge (
    .clk           (core_clk),
    .rst           (core_rst),
    .core_in_reset (core_in_reset),
    .xfer_req      (xfer_req),
    .xfer_ack      (xfer_ack),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_strb     (xfer_strb),
    .xfer_rdata    (xfer_rdata),
    .xfer_err      (xfer_err),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // Unrelated periods, 4 ns and 0.709 ns, with a core clock phase in ps
  // taken from +core_phase
  integer core_phase = 0;

  always #2.0 pclk = ~pclk;

  initial begin
    void'($value$plusargs("core_phase=%d", core_phase));
    #(core_phase * 1ps);
    forever #0.3545 core_clk = ~core_clk;
  end

  integer errors = 0;

  task automatic fail(input string what);
    if (errors < 30) begin
      $display("FAIL: %0t ps: %s", $time, what);
    end
    errors = errors + 1;
  endtask

  // --------------------------------------------------------------------------
  // Register stub
  // --------------------------------------------------------------------------

  // Addresses 0x400 to 0x7FC answer with an error, and 0x800 and above
  // answer after several cycles like a histogram read.
  logic [31:0] stub_regs [0:63];
  integer      stub_delay     = 0;
  integer      stub_slow_wait = 8;
  logic        stub_busy      = 1'b0;
  logic        stub_write;
  logic [5:0]  stub_index;

  // Transfer bookkeeping
  integer      current_id   = 0;
  logic        current_write;
  logic [11:0] current_addr;
  logic [31:0] current_wdata;
  logic [3:0]  current_strb;
  integer      done_count [0:4095];
  logic [31:0] done_rdata [0:4095];
  logic        done_error [0:4095];
  logic        done_write [0:4095];

  function automatic logic [31:0] reset_value(input integer index);
    return 32'hC0DE_0000 | index;
  endfunction

  logic        stub_reset_last = 1'b1;
  logic [31:0] stub_wdata;
  logic [3:0]  stub_strb;
  integer      stub_id;

  // Register access and its done pulse, one cycle after reg_valid for the
  // fast addresses as in the register file
  task respond(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
               input logic [3:0] strb, input integer id);
    logic        error;
    logic [31:0] value;
    error = (addr[11:10] == 2'b01);
    value = (write || error) ? 32'd0 : stub_regs[addr[7:2]];
    reg_done       <= 1'b1;
    reg_err        <= error;
    reg_rdata      <= value;
    done_count[id] <= done_count[id] + 1;
    done_error[id] <= error;
    done_write[id] <= write;
    done_rdata[id] <= value;
    if (write && !error) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) stub_regs[addr[7:2]][8*b +: 8] <= wdata[8*b +: 8];
      end
    end
  endtask

  always @(posedge core_clk) begin
    stub_reset_last <= core_rst;
    if (core_rst) begin
      for (int i = 0; i < 64; i++) stub_regs[i] <= reset_value(i);
      stub_busy <= 1'b0;
      reg_done  <= 1'b0;
      reg_rdata <= '0;
      reg_err   <= 1'b0;
      // The first reset cycle may still carry a registered reg_valid
      if (reg_valid && stub_reset_last) fail("reg_valid during core reset");
    end else begin
      reg_done <= 1'b0;

      if (reg_valid) begin
        if (stub_busy) fail("reg_valid while an access is in progress");
        if (reg_write !== current_write || reg_addr !== current_addr || (current_write && (reg_wdata !== current_wdata || reg_strb !== current_strb)))
          fail($sformatf("fields at reg_valid do not match transfer %0d", current_id));
        if (done_count[current_id] != 0) fail($sformatf("second access for transfer %0d", current_id));
        if (reg_addr[11]) begin
          stub_busy  <= 1'b1;
          stub_write <= reg_write;
          stub_index <= reg_addr[7:2];
          stub_wdata <= reg_wdata;
          stub_strb  <= reg_strb;
          stub_delay <= stub_slow_wait;
          stub_id    <= current_id;
        end else begin
          respond(reg_write, reg_addr, reg_wdata, reg_strb, current_id);
        end
      end

      if (stub_busy) begin
        if (stub_delay > 0) begin
          stub_delay <= stub_delay - 1;
        end else begin
          stub_busy <= 1'b0;
          respond(stub_write, {4'h8, stub_index, 2'b00}, stub_wdata, stub_strb, stub_id);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------

  logic abort_on_apb_reset = 1'b1;

  // Called just after a pclk edge; returns just after the completing edge
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output logic slverr,
                     output integer cycles, output logic aborted, output integer id);
    current_id    = current_id + 1;
    id            = current_id;
    done_count[id] = 0;
    current_write = write;
    current_addr  = addr;
    current_wdata = wdata;
    current_strb  = write ? strb : 4'd0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = write ? strb : 4'd0;
    cycles  = 1;
    aborted = 1'b0;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      cycles = cycles + 1;
      if (apb_rst && abort_on_apb_reset) begin
        aborted = 1'b1;
        break;
      end
      if (pready) break;
      if (cycles > 200) begin
        fail($sformatf("transfer %0d to %03h never completed", id, addr));
        break;
      end
    end
    rdata  = prdata;
    slverr = pslverr;
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic idle(input integer count);
    repeat (count) @(posedge pclk);
    #0.1;
  endtask

  // Checks that hold for every transfer
  task automatic check_response(input integer id, input logic write, input logic [31:0] rdata,
                                input logic slverr, input logic reset_allowed);
    if (!slverr) begin
      if (done_count[id] != 1) fail($sformatf("OKAY for transfer %0d without exactly one register access", id));
      else if (done_error[id]) fail($sformatf("OKAY for transfer %0d whose register access failed", id));
      else if (!write && rdata !== done_rdata[id])
        fail($sformatf("transfer %0d read %08h, register returned %08h", id, rdata, done_rdata[id]));
    end else if (!reset_allowed) begin
      if (done_count[id] != 1 || !done_error[id]) fail($sformatf("unexpected error on transfer %0d", id));
    end
  endtask

  integer      latency_min = 1000;
  integer      latency_max = 0;
  integer      reset_errors = 0;
  integer      reset_okays = 0;

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    integer      cycles;
    logic        aborted;
    integer      id;
    apb(1'b0, addr, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
    check_response(id, 1'b0, rdata, slverr, 1'b0);
    if (slverr || rdata !== expected) fail($sformatf("read %03h gave %08h err %0d, expected %08h", addr, rdata, slverr, expected));
    if (addr[11] == 1'b0) begin
      if (cycles < latency_min) latency_min = cycles;
      if (cycles > latency_max) latency_max = cycles;
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb);
    logic [31:0] rdata;
    logic        slverr;
    integer      cycles;
    logic        aborted;
    integer      id;
    apb(1'b1, addr, wdata, strb, rdata, slverr, cycles, aborted, id);
    check_response(id, 1'b1, rdata, slverr, 1'b0);
    if (slverr) fail($sformatf("write %03h failed", addr));
    if (cycles < latency_min) latency_min = cycles;
    if (cycles > latency_max) latency_max = cycles;
  endtask

  // --------------------------------------------------------------------------
  // Core reset of the minimum length, 32 core cycles (22.7 ns > 4 pclk)
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(input integer delay_cycles);
    repeat (delay_cycles) @(posedge core_clk);
    #0.05;
    core_rst = 1'b1;
    repeat (32) @(posedge core_clk);
    #0.05;
    core_rst = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    logic        slverr;
    integer      cycles;
    logic        aborted;
    integer      id;
    logic [31:0] value;
    logic [31:0] shadow;

    for (int i = 0; i < 4096; i++) done_count[i] = 0;

    repeat (40) @(posedge core_clk);
    #0.05;
    core_rst = 1'b0;
    @(posedge pclk);
    #0.1;
    apb_rst = 1'b0;
    idle(4);

    // Writes, reads and strobes
    write_ok(12'h010, 32'h1122_3344, 4'hF);
    idle(1);
    read_expect(12'h010, 32'h1122_3344);
    idle(2);
    write_ok(12'h010, 32'hAABB_CCDD, 4'b0101);
    idle(1);
    read_expect(12'h010, 32'h11BB_33DD);
    read_expect(12'h014, reset_value(5));

    // Errors and a slow register
    apb(1'b0, 12'h400, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
    if (!slverr) fail("error address read without pslverr");
    apb(1'b1, 12'h404, 32'd0, 4'hF, rdata, slverr, cycles, aborted, id);
    if (!slverr) fail("error address write without pslverr");
    read_expect(12'h810, 32'h11BB_33DD);

    // Back-to-back transfers
    for (int i = 0; i < 64; i++) begin
      write_ok(12'(4 * i), 32'hA500_0000 | i, 4'hF);
    end
    for (int i = 0; i < 64; i++) begin
      read_expect(12'(4 * i), 32'hA500_0000 | i);
    end
    $display("INFO: register transfer length %0d to %0d pclk cycles, setup phase included", latency_min, latency_max);

    // Core reset in each core cycle of a read and of a write
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 48; offset++) begin
        idle(1);
        write_ok(12'h020, 32'h5A00_0000 | offset, 4'hF);
        value = 32'h3C00_0000 | offset;
        fork
          core_reset_pulse(offset);
          apb(write[0], 12'h020, value, 4'hF, rdata, slverr, cycles, aborted, id);
        join_any
        check_response(id, write[0], rdata, slverr, 1'b1);
        if (slverr) reset_errors++; else reset_okays++;
        if (!slverr && !write[0] && rdata !== (32'h5A00_0000 | offset))
          fail($sformatf("OKAY read during core reset at offset %0d returned %08h", offset, rdata));
        wait (!core_rst);
        // Access in the first pclk cycle after the core reset ends
        @(posedge pclk);
        #0.1;
        apb(1'b0, 12'h020, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
        check_response(id, 1'b0, rdata, slverr, 1'b1);
        if (!slverr) fail("access in the first cycle after a core reset completed without pslverr");
        wait fork;
        // The crossing must work normally again from the sixth pclk edge
        // after the reset
        idle(6);
        write_ok(12'h024, 32'h0F0F_0000 | offset, 4'hF);
        read_expect(12'h024, 32'h0F0F_0000 | offset);
      end
    end
    $display("INFO: core reset trials ended %0d times with pslverr and %0d times OKAY", reset_errors, reset_okays);
    if (reset_okays == 0 || reset_errors == 0) fail("core reset trials did not cover both outcomes");

    // Core reset during a slow read
    for (int offset = 0; offset < 30; offset += 3) begin
      idle(1);
      write_ok(12'h028, 32'h7700_0000 | offset, 4'hF);
      fork
        core_reset_pulse(offset);
        apb(1'b0, 12'h828, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
      join
      check_response(id, 1'b0, rdata, slverr, 1'b1);
      if (!slverr && rdata !== (32'h7700_0000 | offset)) fail("OKAY slow read during core reset returned a wrong value");
      idle(6);
      read_expect(12'h028, reset_value(10));
    end

    // APB reset in each pclk cycle of a transfer, then an access in the
    // first cycle after it ends
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 8; offset++) begin
        idle(2);
        write_ok(12'h030, 32'h1200_0000 | offset, 4'hF);
        shadow = 32'h1200_0000 | offset;
        fork
          begin
            repeat (offset) @(posedge pclk);
            #0.1;
            apb_rst = 1'b1;
            repeat (4) @(posedge pclk);
            #0.1;
            apb_rst = 1'b0;
          end
          apb(write[0], 12'h030, 32'h3400_0000 | offset, 4'hF, rdata, slverr, cycles, aborted, id);
        join_any
        if (!aborted) begin
          check_response(id, write[0], rdata, slverr, 1'b0);
          if (write[0]) shadow = 32'h3400_0000 | offset;
        end
        wait fork;
        // A write cut by the APB reset may or may not have taken effect
        apb(1'b0, 12'h030, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
        check_response(id, 1'b0, rdata, slverr, 1'b0);
        if (slverr || (rdata !== shadow && !(write[0] && rdata === (32'h3400_0000 | offset))))
          fail($sformatf("read after APB reset at offset %0d gave %08h err %0d", offset, rdata, slverr));
      end
    end

    // APB reset during a slow read, then a read of another register
    write_ok(12'h034, 32'h0000_1111, 4'hF);
    write_ok(12'h038, 32'h0000_2222, 4'hF);
    stub_slow_wait = 40;
    fork
      begin
        repeat (3) @(posedge pclk);
        #0.1;
        apb_rst = 1'b1;
        repeat (4) @(posedge pclk);
        #0.1;
        apb_rst = 1'b0;
      end
      apb(1'b0, 12'h834, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
    join_any
    if (!aborted) fail("slow read was not cut by the APB reset");
    wait fork;
    read_expect(12'h038, 32'h0000_2222);
    stub_slow_wait = 8;

    // Transfer started while the APB side is still in reset is held
    abort_on_apb_reset = 1'b0;
    idle(1);
    apb_rst = 1'b1;
    fork
      begin
        repeat (3) @(posedge pclk);
        #0.1;
        apb_rst = 1'b0;
      end
      apb(1'b0, 12'h038, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
    join
    check_response(id, 1'b0, rdata, slverr, 1'b0);
    if (slverr || rdata !== 32'h0000_2222) fail("transfer held over the APB reset failed");
    abort_on_apb_reset = 1'b1;

    // Both resets together, then an access in the first cycle after them
    fork
      core_reset_pulse(0);
      begin
        #0.1;
        apb_rst = 1'b1;
        repeat (4) @(posedge pclk);
        #0.1;
        apb_rst = 1'b0;
      end
    join
    apb(1'b0, 12'h038, 32'd0, 4'd0, rdata, slverr, cycles, aborted, id);
    check_response(id, 1'b0, rdata, slverr, 1'b1);
    idle(4);
    read_expect(12'h038, reset_value(14));

    if (errors == 0) begin
      $display("PASS: mim_apb_tb");
    end else begin
      $display("FAIL: mim_apb_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: mim_apb_tb timed out");
    $finish;
  end

endmodule
