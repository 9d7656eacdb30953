// Directed bench for the AXI4-Lite register block
module rse_regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  logic clk = 1'b0;
  logic lite_clken = 1'b0;
  logic lite_clk;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk)
    lite_clken <= #1 !lite_clken;

  rse_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_clken),
    .test_enable (1'b0),
    .gated_clk   (lite_clk)
  );

  // AXI4-Lite
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // spine side
  logic         sweep_start;
  logic         cache_flush;
  logic [47:12] cfg_page_base;
  logic [31:0]  cfg_page_count;
  logic [47:0]  cfg_heap_base;
  logic [47:0]  cfg_heap_limit;
  logic [47:6]  cfg_bitmap_base;
  logic         busy;
  logic         flushing;
  logic         done = 1'b0;
  logic         read_error = 1'b0;
  logic [47:6]  read_error_addr = '0;
  logic         fill_error = 1'b0;
  logic [47:6]  fill_error_addr = '0;
  logic         write_error = 1'b0;
  logic [47:6]  write_error_addr = '0;
  logic [1:0]   lines_read_inc = '0;
  logic [1:0]   lines_written_inc = '0;
  logic [4:0]   revoked_inc = '0;
  logic [4:0]   miss_inc = '0;
  logic [2:0]   fill_inc = '0;
  logic [1:0]   reread_inc = '0;
  logic [1:0]   read_error_inc = '0;
  logic [2:0]   fill_error_inc = '0;
  logic [1:0]   write_error_inc = '0;
  logic [5:0]   table_count = '0;
  logic         irq;

  rse_regs u_regs (
    .clk               (clk),
    .lite_clk          (lite_clk),
    .rst_n             (rst_n),
    .lite_rst_n        (lite_rst_n),
    .lite_clken        (lite_clken),
    .lite_awvalid      (awvalid),
    .lite_awready      (awready),
    .lite_awaddr       (awaddr),
    .lite_wvalid       (wvalid),
    .lite_wready       (wready),
    .lite_wdata        (wdata),
    .lite_wstrb        (wstrb),
    .lite_bvalid       (bvalid),
    .lite_bready       (bready),
    .lite_bresp        (bresp),
    .lite_arvalid      (arvalid),
    .lite_arready      (arready),
    .lite_araddr       (araddr),
    .lite_rvalid       (rvalid),
    .lite_rready       (rready),
    .lite_rdata        (rdata),
    .lite_rresp        (rresp),
    .sweep_start       (sweep_start),
    .cache_flush       (cache_flush),
    .cfg_page_base     (cfg_page_base),
    .cfg_page_count    (cfg_page_count),
    .cfg_heap_base     (cfg_heap_base),
    .cfg_heap_limit    (cfg_heap_limit),
    .cfg_bitmap_base   (cfg_bitmap_base),
    .busy              (busy),
    .flushing          (flushing),
    .done              (done),
    .read_error        (read_error),
    .read_error_addr   (read_error_addr),
    .fill_error        (fill_error),
    .fill_error_addr   (fill_error_addr),
    .write_error       (write_error),
    .write_error_addr  (write_error_addr),
    .lines_read_inc    (lines_read_inc),
    .lines_written_inc (lines_written_inc),
    .revoked_inc       (revoked_inc),
    .miss_inc          (miss_inc),
    .fill_inc          (fill_inc),
    .reread_inc        (reread_inc),
    .read_error_inc    (read_error_inc),
    .fill_error_inc    (fill_error_inc),
    .write_error_inc   (write_error_inc),
    .table_count       (table_count),
    .irq               (irq)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // Bench inputs change 1 unit after an edge. DUT outputs come straight from flops, so a
  // value sampled then holds up to the next edge.
  task automatic lite_step();
    @(posedge lite_clk);
    #1;
  endtask

  task automatic clk_step();
    @(posedge clk);
    #1;
  endtask

  // spine model: busy from sweep_start to done, a 64-cycle flush walk
  int flush_left;

  always @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      flushing <= 1'b0;
      flush_left <= 0;
    end else begin
      if (sweep_start)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;
      if (cache_flush)
        flush_left <= 64;
      else if (flush_left != 0)
        flush_left <= flush_left - 1;
      flushing <= flush_left != 0;
    end

  // pulse counters
  int starts = 0;
  int flushes = 0;

  always @(posedge clk) begin
    if (sweep_start)
      starts++;
    if (cache_flush)
      flushes++;
  end

  // response channel stability
  logic       bvalid_last = 1'b0;
  logic       bready_last = 1'b0;
  logic [1:0] bresp_last;
  logic       rvalid_last = 1'b0;
  logic       rready_last = 1'b0;
  logic [31:0] rdata_last;
  logic [1:0] rresp_last;

  always @(negedge lite_clk) begin
    if (lite_rst_n && bvalid_last && !bready_last)
      check(bvalid && bresp == bresp_last, "BVALID or BRESP changed before the handshake");
    if (lite_rst_n && rvalid_last && !rready_last)
      check(rvalid && rdata == rdata_last && rresp == rresp_last, "RVALID or R payload changed before the handshake");
    bvalid_last = bvalid;
    bready_last = bready;
    bresp_last = bresp;
    rvalid_last = rvalid;
    rready_last = rready;
    rdata_last = rdata;
    rresp_last = rresp;
  end

  // AXI4-Lite master
  task automatic send_aw(input logic [11:0] address, input int delay);
    repeat (delay) lite_step();
    awvalid = 1'b1;
    awaddr = address;
    forever begin
      automatic logic taken = awready;
      lite_step();
      if (taken)
        break;
    end
    awvalid = 1'b0;
    awaddr = 'x;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobes, input int delay);
    repeat (delay) lite_step();
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    forever begin
      automatic logic taken = wready;
      lite_step();
      if (taken)
        break;
    end
    wvalid = 1'b0;
    wdata = 'x;
    wstrb = 'x;
  endtask

  task automatic take_b(output logic [1:0] response, input int delay);
    int wait_cycles = 0;
    repeat (delay) lite_step();
    bready = 1'b1;
    forever begin
      automatic logic taken = bvalid;
      response = bresp;
      lite_step();
      if (taken)
        break;
      wait_cycles++;
      if (wait_cycles > 50) begin
        check(0, "no B response");
        break;
      end
    end
    bready = 1'b0;
  endtask

  task automatic lite_write_full(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobes, input int aw_delay, input int w_delay,
                                 input int b_delay, output logic [1:0] response);
    fork
      send_aw(address, aw_delay);
      send_w(data, strobes, w_delay);
      take_b(response, b_delay);
    join
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    lite_write_full(address, data, 4'hF, 0, 0, 0, response);
    check(response == expect_response, $sformatf("write 0x%03h response %0d", address, response));
  endtask

  task automatic lite_read_full(input logic [11:0] address, input int r_delay,
                                output logic [31:0] data, output logic [1:0] response);
    int wait_cycles = 0;
    arvalid = 1'b1;
    araddr = address;
    forever begin
      automatic logic taken = arready;
      lite_step();
      if (taken)
        break;
    end
    arvalid = 1'b0;
    araddr = 'x;
    repeat (r_delay) lite_step();
    rready = 1'b1;
    forever begin
      automatic logic taken = rvalid;
      data = rdata;
      response = rresp;
      lite_step();
      if (taken)
        break;
      wait_cycles++;
      if (wait_cycles > 50) begin
        check(0, "no R response");
        break;
      end
    end
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expect_data,
                             input logic [1:0] expect_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    lite_read_full(address, 0, data, response);
    check(data === expect_data && response == expect_response,
          $sformatf("read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d",
                    address, data, response, expect_data, expect_response));
  endtask

  // spine events
  task automatic pulse_done();
    @(negedge clk);
    done = 1'b1;
    @(negedge clk);
    done = 1'b0;
  endtask

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CMD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] PAGE_BASE_LO = 12'h010;
  localparam logic [11:0] PAGE_BASE_HI = 12'h014;
  localparam logic [11:0] PAGE_COUNT = 12'h018;
  localparam logic [11:0] HEAP_BASE_LO = 12'h020;
  localparam logic [11:0] HEAP_BASE_HI = 12'h024;
  localparam logic [11:0] HEAP_LIMIT_LO = 12'h028;
  localparam logic [11:0] HEAP_LIMIT_HI = 12'h02C;
  localparam logic [11:0] BITMAP_BASE_LO = 12'h030;
  localparam logic [11:0] BITMAP_BASE_HI = 12'h034;
  localparam logic [11:0] LINES_READ = 12'h040;
  localparam logic [11:0] TABLE_PEAK = 12'h064;
  localparam logic [11:0] SWEEP_CYCLES = 12'h068;
  localparam logic [11:0] READ_ERR_LO = 12'h070;
  localparam logic [11:0] READ_ERR_HI = 12'h074;
  localparam logic [11:0] FILL_ERR_LO = 12'h078;
  localparam logic [11:0] FILL_ERR_HI = 12'h07C;
  localparam logic [11:0] WRITE_ERR_LO = 12'h080;
  localparam logic [11:0] WRITE_ERR_HI = 12'h084;

  // counter expectations
  longint expect_count [9];

  task automatic run_events(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      lines_read_inc = 2'($urandom_range(0, 2));
      lines_written_inc = 2'($urandom_range(0, 2));
      revoked_inc = 5'($urandom_range(0, 16));
      miss_inc = 5'($urandom_range(0, 8));
      fill_inc = 3'($urandom_range(0, 4));
      reread_inc = 2'($urandom_range(0, 2));
      read_error_inc = 2'($urandom_range(0, 2));
      fill_error_inc = 3'($urandom_range(0, 4));
      write_error_inc = 2'($urandom_range(0, 2));
      table_count = 6'($urandom_range(0, 32));
      expect_count[0] += lines_read_inc;
      expect_count[1] += lines_written_inc;
      expect_count[2] += revoked_inc;
      expect_count[3] += miss_inc;
      expect_count[4] += fill_inc;
      expect_count[5] += reread_inc;
      expect_count[6] += read_error_inc;
      expect_count[7] += fill_error_inc;
      expect_count[8] += write_error_inc;
    end
    @(negedge clk);
    lines_read_inc = '0;
    lines_written_inc = '0;
    revoked_inc = '0;
    miss_inc = '0;
    fill_inc = '0;
    reread_inc = '0;
    read_error_inc = '0;
    fill_error_inc = '0;
    write_error_inc = '0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int start_count;
    int flush_count;
    int cycles;

    // both resets
    repeat (6) clk_step();
    rst_n = 1'b1;
    lite_step();
    lite_rst_n = 1'b1;
    lite_step();

    // identity, reset values, unmapped offsets
    expect_read(ID, 32'h5253_4501);
    expect_read(CTRL, 32'h0);
    expect_read(CMD, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(PAGE_COUNT, 32'h0);
    expect_read(LINES_READ, 32'h0);
    expect_read(12'h01C, 32'h0, SLVERR);
    expect_read(12'h0FC, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_read(12'h011, 32'h0, SLVERR);
    lite_write(12'h01C, 32'h1234_5678, SLVERR);
    lite_write(12'h800, 32'h1234_5678, SLVERR);
    lite_write(ID, 32'h0, OKAY);
    expect_read(ID, 32'h5253_4501);
    lite_write(LINES_READ, 32'hFFFF_FFFF, OKAY);
    expect_read(LINES_READ, 32'h0);

    // configuration registers and masks
    lite_write(PAGE_BASE_LO, 32'hDEAD_BEEF);
    lite_write(PAGE_BASE_HI, 32'hFFFF_1234);
    lite_write(PAGE_COUNT, 32'h0001_0203);
    lite_write(HEAP_BASE_LO, 32'h8765_4321);
    lite_write(HEAP_BASE_HI, 32'h0000_00AB);
    lite_write(HEAP_LIMIT_LO, 32'hFFFF_FFFF);
    lite_write(HEAP_LIMIT_HI, 32'h0000_00AC);
    lite_write(BITMAP_BASE_LO, 32'h1357_9BDF);
    lite_write(BITMAP_BASE_HI, 32'h0000_7777);
    expect_read(PAGE_BASE_LO, 32'hDEAD_B000);
    expect_read(PAGE_BASE_HI, 32'h0000_1234);
    expect_read(PAGE_COUNT, 32'h0001_0203);
    expect_read(HEAP_BASE_LO, 32'h8765_4320);
    expect_read(HEAP_BASE_HI, 32'h0000_00AB);
    expect_read(HEAP_LIMIT_LO, 32'hFFFF_FFF0);
    expect_read(HEAP_LIMIT_HI, 32'h0000_00AC);
    expect_read(BITMAP_BASE_LO, 32'h1357_9BC0);
    expect_read(BITMAP_BASE_HI, 32'h0000_7777);

    // byte strobes
    lite_write_full(PAGE_COUNT, 32'hAABB_CCDD, 4'b0101, 0, 0, 0, response);
    check(response == OKAY, "strobed write response");
    expect_read(PAGE_COUNT, 32'h00BB_02DD);
    lite_write_full(PAGE_COUNT, 32'h1111_2222, 4'b0000, 0, 0, 0, response);
    expect_read(PAGE_COUNT, 32'h00BB_02DD);
    lite_write(PAGE_COUNT, 32'd5);

    // AW and W in either order and with delays, slow B and R
    lite_write_full(HEAP_BASE_HI, 32'h0000_0011, 4'hF, 3, 0, 0, response);
    expect_read(HEAP_BASE_HI, 32'h0000_0011);
    lite_write_full(HEAP_BASE_HI, 32'h0000_0022, 4'hF, 0, 4, 2, response);
    expect_read(HEAP_BASE_HI, 32'h0000_0022);
    lite_write_full(HEAP_BASE_HI, 32'h0000_00AB, 4'hF, 1, 1, 5, response);
    lite_read_full(HEAP_BASE_HI, 4, data, response);
    check(data == 32'hAB && response == OKAY, "read with delayed RREADY");

    // a write and a read in flight together
    fork
      lite_write(BITMAP_BASE_HI, 32'h0000_7778);
      expect_read(PAGE_BASE_HI, 32'h0000_1234);
    join
    expect_read(BITMAP_BASE_HI, 32'h0000_7778);

    // START copies the configuration and pulses once
    start_count = starts;
    lite_write(CMD, 32'h1);
    repeat (4) clk_step();
    check(starts == start_count + 1, $sformatf("START gave %0d pulses", starts - start_count));
    check(cfg_page_base == {16'h1234, 20'hDEADB}, "cfg_page_base");
    check(cfg_page_count == 32'd5, "cfg_page_count");
    check(cfg_heap_base == 48'h00AB_8765_4320, "cfg_heap_base");
    check(cfg_heap_limit == 48'h00AC_FFFF_FFF0, "cfg_heap_limit");
    check(cfg_bitmap_base == {16'h7778, 26'h04D5E6F}, "cfg_bitmap_base");
    expect_read(STATUS, 32'h1);

    // the copy holds while the lite registers change
    lite_write(PAGE_COUNT, 32'd99);
    check(cfg_page_count == 32'd5, "cfg_page_count changed during the sweep");

    // START and FLUSH while busy are ignored
    start_count = starts;
    flush_count = flushes;
    lite_write(CMD, 32'h1);
    lite_write(CMD, 32'h2);
    repeat (4) clk_step();
    check(starts == start_count && flushes == flush_count, "command taken while busy");
    expect_read(STATUS, 32'h1);

    // counters and peak
    foreach (expect_count[index])
      expect_count[index] = 0;
    run_events(40);
    @(negedge clk);
    table_count = 6'd12;
    for (int index = 0; index < 9; index++)
      expect_read(LINES_READ + 12'(4 * index), 32'(expect_count[index]));
    data = 0;
    lite_read_full(TABLE_PEAK, 0, data, response);
    check(data >= 12 && data <= 32, $sformatf("TABLE_PEAK %0d", data));

    // errors, first addresses and irq
    lite_write(CTRL, 32'h1);
    @(negedge clk);
    read_error = 1'b1;
    read_error_addr = 42'h123_4567_89AB;
    @(negedge clk);
    read_error_addr = 42'h3FF_FFFF_FFFF;
    @(negedge clk);
    read_error = 1'b0;
    fill_error = 1'b1;
    fill_error_addr = 42'h0AA_5555_0001;
    write_error = 1'b1;
    write_error_addr = 42'h155_AAAA_0002;
    @(negedge clk);
    fill_error = 1'b0;
    write_error = 1'b0;
    clk_step();
    clk_step();
    check(irq == 1'b1, "irq not raised by an error with IRQ_EN set");
    expect_read(STATUS, 32'h1D);
    expect_read(READ_ERR_LO, 32'h59E2_6AC0);
    expect_read(READ_ERR_HI, 32'h0000_48D1);
    expect_read(FILL_ERR_LO, 32'h5540_0040);
    expect_read(FILL_ERR_HI, 32'h0000_2A95);
    expect_read(WRITE_ERR_LO, 32'hAA80_0080);
    expect_read(WRITE_ERR_HI, 32'h0000_556A);

    // W1C: clear READ_ERR only, then the rest
    lite_write(STATUS, 32'h4);
    expect_read(STATUS, 32'h19);
    lite_write_full(STATUS, 32'h18, 4'b0010, 0, 0, 0, response);
    expect_read(STATUS, 32'h19);
    lite_write(STATUS, 32'h1E);
    expect_read(STATUS, 32'h1);
    clk_step();
    check(irq == 1'b0, "irq still high with every status bit clear");

    // a new error after the clear captures a new address
    @(negedge clk);
    read_error = 1'b1;
    read_error_addr = 42'h000_0000_0040;
    @(negedge clk);
    read_error = 1'b0;
    expect_read(READ_ERR_LO, 32'h0000_1000);
    lite_write(STATUS, 32'h4);

    // DONE, SWEEP_CYCLES, irq enable
    lite_write(CTRL, 32'h0);
    pulse_done();
    clk_step();
    clk_step();
    check(irq == 1'b0, "irq with IRQ_EN clear");
    expect_read(STATUS, 32'h2);
    lite_read_full(SWEEP_CYCLES, 0, data, response);
    check(data > 100 && data < 5000, $sformatf("SWEEP_CYCLES %0d", data));
    cycles = int'(data);
    repeat (10) clk_step();
    expect_read(SWEEP_CYCLES, 32'(cycles));
    lite_write(CTRL, 32'h1);
    clk_step();
    clk_step();
    check(irq == 1'b1, "irq not raised by DONE");

    // START clears counters, addresses and status
    lite_write(CMD, 32'h1);
    repeat (2) clk_step();
    expect_read(STATUS, 32'h1);
    expect_read(LINES_READ, 32'h0);
    expect_read(READ_ERR_LO, 32'h0);
    check(irq == 1'b0, "irq after START");
    check(cfg_page_count == 32'd99, "new START took the new page count");
    repeat (6) clk_step();
    pulse_done();

    // FLUSH, START during the flush, both bits at once
    start_count = starts;
    flush_count = flushes;
    lite_write(CMD, 32'h2);
    lite_write(CMD, 32'h1);
    lite_write(CMD, 32'h2);
    expect_read(STATUS, 32'h3);
    wait (!flushing);
    repeat (6) clk_step();
    check(flushes == flush_count + 1 && starts == start_count, "commands taken during a flush");
    expect_read(STATUS, 32'h2);
    lite_write(CMD, 32'h3);
    repeat (6) clk_step();
    check(flushes == flush_count + 2 && starts == start_count, "START and FLUSH together");
    wait (!flushing);
    repeat (2) clk_step();
    lite_write(CMD, 32'h1);
    repeat (4) clk_step();
    check(starts == start_count + 1, "START after the flush");
    pulse_done();

    // rst_n alone, asserted between the read's address and data edges
    run_events(10);
    lite_write(STATUS, 32'h0);
    start_count = starts;
    check(expect_count[0] != 0, "no lines counted before rst_n");
    arvalid = 1'b1;
    araddr = LINES_READ;
    forever begin
      automatic logic taken = arready;
      lite_step();
      if (taken)
        break;
    end
    arvalid = 1'b0;
    clk_step();
    rst_n = 1'b0;
    rready = 1'b1;
    wait (rvalid);
    check(rdata == 32'h0, $sformatf("LINES_READ read 0x%08h in the first reset cycle", rdata));
    lite_step();
    rready = 1'b0;
    expect_read(STATUS, 32'h0);
    expect_read(LINES_READ, 32'h0);
    lite_write(CMD, 32'h1);
    expect_read(PAGE_COUNT, 32'd99);
    repeat (4) clk_step();
    check(starts == start_count, "START taken during rst_n");
    check(cfg_page_count == 32'd0, "configuration copy survived rst_n");
    check(irq == 1'b0, "irq during rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    lite_write(CMD, 32'h1);
    repeat (4) clk_step();
    check(starts == start_count + 1, "START right after rst_n");
    check(cfg_page_count == 32'd99, "configuration copy after rst_n");

    // lite_rst_n alone, with a write and a read waiting for their responses
    lite_write(PAGE_COUNT, 32'd7);
    foreach (expect_count[index])
      expect_count[index] = 0;
    run_events(4);
    awvalid = 1'b1;
    awaddr = PAGE_COUNT;
    wvalid = 1'b1;
    wdata = 32'd1234;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = ID;
    lite_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    wait (bvalid && rvalid);
    lite_step();
    lite_rst_n = 1'b0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    lite_step();
    check(!bvalid && !rvalid, "responses still valid at the first edge of lite_rst_n");
    bready = 1'b1;
    rready = 1'b1;
    repeat (4) begin
      check(!awready && !wready && !arready && !bvalid && !rvalid, "lite port active during lite_rst_n");
      lite_step();
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    lite_rst_n = 1'b1;
    check(cfg_page_count == 32'd99, "sweep configuration lost at lite_rst_n");
    check(starts == start_count + 1, "START at lite_rst_n");

    // access in the first cycle after lite_rst_n
    expect_read(STATUS, 32'h1);
    expect_read(PAGE_COUNT, 32'd0);
    expect_read(LINES_READ, 32'(expect_count[0]));
    lite_write(PAGE_COUNT, 32'd3);
    expect_read(PAGE_COUNT, 32'd3);

    repeat (4) lite_step();
    if (errors == 0)
      $display("PASS rse_regs_tb");
    else
      $error("rse_regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("rse_regs_tb: timeout");
    $finish;
  end

endmodule
