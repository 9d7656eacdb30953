`timescale 1ns/1ps
// Smoke test of the top: two pages swept twice against a small memory model, with write-backs,
// snoops and snp_done messages, and the fabric-to-write-back and snoop latencies printed
module rse_top_smoke_tb;

  import rse_pkg::*;

  localparam int READ_LATENCY = 20;
  localparam int WRITE_LATENCY = 12;
  localparam logic [47:0] PAGE_BASE = 48'h0000_2000_0000;
  localparam logic [47:0] HEAP_BASE = 48'h0000_4000_0000;
  localparam logic [47:0] HEAP_LIMIT = 48'h0000_4010_0000;
  localparam logic [47:0] BITMAP_BASE = 48'h0000_6000_0000;
  localparam int PAGES = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_clken = 1'b0;
  logic lite_clk;
  int   cycle = 0;

  always #0.4685 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lite_clken <= #0.1 !lite_clken;
  end

  rse_clock_gate u_bench_lite_gate (
    .clk         (clk),
    .enable      (lite_clken),
    .test_enable (1'b0),
    .gated_clk   (lite_clk)
  );

  // design
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   irq;

  logic [1:0]             arvalid;
  logic [1:0]             arready;
  logic [1:0][3:0]        arid;
  logic [1:0][47:0]       araddr;
  logic [1:0][7:0]        arlen;
  logic [1:0]             rvalid;
  logic [1:0]             rready;
  logic [1:0][3:0]        rid;
  logic [1:0][511:0]      rdata;
  logic [1:0][3:0]        ruser;
  logic [1:0][1:0]        rresp;
  logic [1:0]             rlast;
  logic [1:0]             awvalid;
  logic [1:0]             awready;
  logic [1:0][3:0]        awid;
  logic [1:0][47:0]       awaddr;
  logic [1:0]             wvalid;
  logic [1:0]             wready;
  logic [1:0][511:0]      wdata;
  logic [1:0][3:0]        wuser;
  logic [1:0]             bvalid;
  logic [1:0]             bready;
  logic [1:0][3:0]        bid;
  logic [1:0][1:0]        bresp;

  logic        snp_valid = 1'b0;
  logic        snp_ready;
  logic [41:0] snp_addr = '0;
  logic        snp_rsp_valid;
  logic        snp_rsp_hit;
  logic        snp_rsp_wb;
  logic        snp_done_valid;
  logic [41:0] snp_done_addr;

  logic        lite_awvalid = 1'b0;
  logic        lite_awready;
  logic [11:0] lite_awaddr = '0;
  logic        lite_wvalid = 1'b0;
  logic        lite_wready;
  logic [31:0] lite_wdata = '0;
  logic [3:0]  lite_wstrb = '0;
  logic        lite_bvalid;
  logic        lite_bready = 1'b0;
  logic [1:0]  lite_bresp;
  logic        lite_arvalid = 1'b0;
  logic        lite_arready;
  logic [11:0] lite_araddr = '0;
  logic        lite_rvalid;
  logic        lite_rready = 1'b0;
  logic [31:0] lite_rdata;
  logic [1:0]  lite_rresp;

  rse_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_clken     (lite_clken),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .irq            (irq),
    .f0_arvalid     (arvalid[0]),
    .f0_arready     (arready[0]),
    .f0_arid        (arid[0]),
    .f0_araddr      (araddr[0]),
    .f0_arlen       (arlen[0]),
    .f0_rvalid      (rvalid[0]),
    .f0_rready      (rready[0]),
    .f0_rid         (rid[0]),
    .f0_rdata       (rdata[0]),
    .f0_ruser       (ruser[0]),
    .f0_rresp       (rresp[0]),
    .f0_rlast       (rlast[0]),
    .f0_awvalid     (awvalid[0]),
    .f0_awready     (awready[0]),
    .f0_awid        (awid[0]),
    .f0_awaddr      (awaddr[0]),
    .f0_wvalid      (wvalid[0]),
    .f0_wready      (wready[0]),
    .f0_wdata       (wdata[0]),
    .f0_wuser       (wuser[0]),
    .f0_bvalid      (bvalid[0]),
    .f0_bready      (bready[0]),
    .f0_bid         (bid[0]),
    .f0_bresp       (bresp[0]),
    .f1_arvalid     (arvalid[1]),
    .f1_arready     (arready[1]),
    .f1_arid        (arid[1]),
    .f1_araddr      (araddr[1]),
    .f1_arlen       (arlen[1]),
    .f1_rvalid      (rvalid[1]),
    .f1_rready      (rready[1]),
    .f1_rid         (rid[1]),
    .f1_rdata       (rdata[1]),
    .f1_ruser       (ruser[1]),
    .f1_rresp       (rresp[1]),
    .f1_rlast       (rlast[1]),
    .f1_awvalid     (awvalid[1]),
    .f1_awready     (awready[1]),
    .f1_awid        (awid[1]),
    .f1_awaddr      (awaddr[1]),
    .f1_wvalid      (wvalid[1]),
    .f1_wready      (wready[1]),
    .f1_wdata       (wdata[1]),
    .f1_wuser       (wuser[1]),
    .f1_bvalid      (bvalid[1]),
    .f1_bready      (bready[1]),
    .f1_bid         (bid[1]),
    .f1_bresp       (bresp[1]),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_hit    (snp_rsp_hit),
    .snp_rsp_wb     (snp_rsp_wb),
    .snp_done_valid (snp_done_valid),
    .snp_done_addr  (snp_done_addr),
    .lite_awvalid   (lite_awvalid),
    .lite_awready   (lite_awready),
    .lite_awaddr    (lite_awaddr),
    .lite_wvalid    (lite_wvalid),
    .lite_wready    (lite_wready),
    .lite_wdata     (lite_wdata),
    .lite_wstrb     (lite_wstrb),
    .lite_bvalid    (lite_bvalid),
    .lite_bready    (lite_bready),
    .lite_bresp     (lite_bresp),
    .lite_arvalid   (lite_arvalid),
    .lite_arready   (lite_arready),
    .lite_araddr    (lite_araddr),
    .lite_rvalid    (lite_rvalid),
    .lite_rready    (lite_rready),
    .lite_rdata     (lite_rdata),
    .lite_rresp     (lite_rresp)
  );

  // memory, by line address
  logic [511:0] memory_data [logic [41:0]];
  logic [3:0]   memory_tags [logic [41:0]];

  // IE = 0 and B = address[13:0], so the base is the address itself. Memory holds the metadata
  // XORed with the NULL capability's, as a conforming processor stores it.
  function automatic logic [127:0] capability(input logic [63:0] address);
    capability = {50'b0, address[13:0], address} ^ {64'h0000_1FFF_FC01_8004, 64'd0};
  endfunction

  // Lines 0 and 1 of every four point into a revoked granule (cap 0) and a live one (cap 1),
  // the others only into a live one, so exactly tag 0 of those lines must be cleared. Lines
  // alternate between the north and south lane, so both lanes write back.
  task automatic load_memory();
    memory_data.delete();
    memory_tags.delete();
    for (int page = 0; page < PAGES; page++)
      for (int line = 0; line < 64; line++) begin
        logic [41:0] address;
        logic [63:0] revoked;
        logic [63:0] live;

        address = 42'(PAGE_BASE >> 6) + 42'(page * 64 + line);
        revoked = 64'(HEAP_BASE) + 64'(16 * line);
        live = 64'(HEAP_BASE) + 64'h1000 + 64'(16 * line);
        memory_data[address] = {128'(0), 128'(0), capability(live), capability(revoked)};
        memory_tags[address] = line % 4 < 2 ? 4'b0011 : 4'b0010;
      end
    // bitmap: granules of the first 4 KiB revoked, the next 4 KiB live
    memory_data[42'(BITMAP_BASE >> 6)] = {256'b0, {256{1'b1}}};
    memory_tags[42'(BITMAP_BASE >> 6)] = 4'b0;
  endtask

  // fabric ports
  typedef struct packed {
    logic [3:0]  id;
    logic [41:0] line;
    logic [7:0]  length;
    int          ready_cycle;
  } read_t;

  typedef struct packed {
    logic [3:0] id;
    int         ready_cycle;
  } write_t;

  read_t       read_queue [2][$];
  write_t      write_queue [2][$];
  logic [41:0] aw_line [2][$];
  logic [3:0]  aw_id [2][$];
  logic [515:0] w_beat [2][$];
  int          beat_index [2];
  int          read_cycle [logic [41:0]];
  int          latency_count [2][32];
  int          writes = 0;
  int          dones = 0;
  bit          measure = 1'b0;

  assign arready = 2'b11;
  assign awready = 2'b11;
  assign wready = 2'b11;

  for (genvar port = 0; port < 2; port++) begin : g_port
    always @(posedge clk) begin
      // AR
      if (arvalid[port] && arready[port])
        read_queue[port].push_back('{arid[port], araddr[port][47:6], arlen[port], cycle + READ_LATENCY});

      // R handshake of the beat on the pins
      if (rvalid[port] && rready[port]) begin
        if (!rid[port][3])
          read_cycle[42'(araddr_of_beat(port))] = cycle;
        if (rlast[port]) begin
          void'(read_queue[port].pop_front());
          beat_index[port] = 0;
        end else
          beat_index[port]++;
      end

      // AW and W
      if (awvalid[port] && awready[port]) begin
        aw_line[port].push_back(awaddr[port][47:6]);
        aw_id[port].push_back(awid[port]);
        if (measure && read_cycle.exists(awaddr[port][47:6])) begin
          int latency;
          latency = cycle - read_cycle[awaddr[port][47:6]];
          if (latency < 32)
            latency_count[port][latency]++;
        end
      end
      if (wvalid[port] && wready[port])
        w_beat[port].push_back({wuser[port], wdata[port]});
      if (aw_line[port].size() != 0 && w_beat[port].size() != 0) begin
        logic [41:0]  line;
        logic [515:0] beat;

        line = aw_line[port].pop_front();
        beat = w_beat[port].pop_front();
        memory_data[line] = beat[511:0];
        memory_tags[line] = beat[515:512];
        write_queue[port].push_back('{aw_id[port].pop_front(), cycle + WRITE_LATENCY});
        writes++;
      end

      // B
      if (bvalid[port] && bready[port])
        void'(write_queue[port].pop_front());
    end

    // R and B drive after the edge
    always @(posedge clk) begin
      #0.1;
      rvalid[port] = 1'b0;
      if (rst_n && read_queue[port].size() != 0 && read_queue[port][0].ready_cycle <= cycle) begin
        logic [41:0] line;

        line = araddr_of_beat(port);
        rvalid[port] = 1'b1;
        rid[port] = read_queue[port][0].id;
        rdata[port] = memory_data.exists(line) ? memory_data[line] : '0;
        ruser[port] = memory_tags.exists(line) ? memory_tags[line] : '0;
        rresp[port] = 2'b00;
        rlast[port] = beat_index[port] == int'(read_queue[port][0].length);
      end
      bvalid[port] = 1'b0;
      if (rst_n && write_queue[port].size() != 0 && write_queue[port][0].ready_cycle <= cycle) begin
        bvalid[port] = 1'b1;
        bid[port] = write_queue[port][0].id;
        bresp[port] = 2'b00;
      end
    end
  end

  function automatic logic [41:0] araddr_of_beat(input int port);
    araddr_of_beat = read_queue[port][0].line + 42'(beat_index[port]);
  endfunction

  // snp_done messages
  always @(posedge clk)
    if (snp_done_valid)
      dones++;

  // AXI4-Lite access on the bench's copy of lite_clk
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge lite_clk);
    #0.1;
    lite_awvalid = 1'b1;
    lite_awaddr = address;
    lite_wvalid = 1'b1;
    lite_wdata = data;
    lite_wstrb = 4'hF;
    lite_bready = 1'b1;
    fork
      begin
        do @(posedge lite_clk); while (!lite_awready);
        #0.1 lite_awvalid = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (!lite_wready);
        #0.1 lite_wvalid = 1'b0;
      end
    join
    do @(posedge lite_clk); while (!lite_bvalid);
    #0.1 lite_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    #0.1;
    lite_arvalid = 1'b1;
    lite_araddr = address;
    lite_rready = 1'b1;
    do @(posedge lite_clk); while (!lite_arready);
    #0.1 lite_arvalid = 1'b0;
    while (!lite_rvalid)
      @(posedge lite_clk);
    data = lite_rdata;
    @(posedge lite_clk);
    #0.1 lite_rready = 1'b0;
  endtask

  task automatic sweep(input string name);
    logic [31:0] status;
    int          start;

    lite_write(12'h008, 32'h1);
    start = cycle;
    status = '0;
    while (!status[1]) begin
      repeat (20) @(posedge clk);
      lite_read(12'h00C, status);
      if (cycle - start > 20000) begin
        $error("%s: sweep did not finish", name);
        $finish;
      end
    end
    lite_write(12'h00C, 32'h2);
    $display("%s: done after %0d cycles", name, cycle - start);
  endtask

  task automatic check_memory(input string name);
    int errors;

    errors = 0;
    for (int page = 0; page < PAGES; page++)
      for (int line = 0; line < 64; line++) begin
        logic [41:0] address;

        address = 42'(PAGE_BASE >> 6) + 42'(page * 64 + line);
        if (memory_tags[address] != 4'b0010) begin
          if (errors < 5)
            $error("%s: line %h has tags %b", name, address, memory_tags[address]);
          errors++;
        end
      end
    if (errors != 0)
      $error("%s: %0d lines wrong", name, errors);
  endtask

  // snoop and wait for its response
  task automatic snoop(input logic [41:0] line, output logic hit, output logic wb, output int latency);
    int start;

    @(posedge clk);
    #0.1;
    snp_valid = 1'b1;
    snp_addr = line;
    do @(posedge clk); while (!snp_ready);
    start = cycle;
    #0.1 snp_valid = 1'b0;
    while (!snp_rsp_valid)
      @(posedge clk);
    latency = cycle - start;
    hit = snp_rsp_hit;
    wb = snp_rsp_wb;
  endtask

  initial begin
    logic [31:0] value;
    logic        hit;
    logic        wb;
    int          latency;
    int          expected_writes;

    load_memory();
    rvalid = '0;
    bvalid = '0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (100) @(posedge clk);

    lite_read(12'h000, value);
    if (value != 32'h5253_4501)
      $error("ID reads %h", value);

    lite_write(12'h010, 32'(PAGE_BASE[31:0]));
    lite_write(12'h014, 32'(PAGE_BASE[47:32]));
    lite_write(12'h018, PAGES);
    lite_write(12'h020, HEAP_BASE[31:0]);
    lite_write(12'h024, 32'(HEAP_BASE[47:32]));
    lite_write(12'h028, HEAP_LIMIT[31:0]);
    lite_write(12'h02C, 32'(HEAP_LIMIT[47:32]));
    lite_write(12'h030, BITMAP_BASE[31:0]);
    lite_write(12'h034, 32'(BITMAP_BASE[47:32]));

    // first sweep warms the lanes' caches
    sweep("cold sweep");
    check_memory("cold sweep");
    expected_writes = PAGES * 32;
    if (writes != expected_writes)
      $error("cold sweep: %0d write-backs, expected %0d", writes, expected_writes);

    // second sweep, every lookup hits
    load_memory();
    measure = 1'b1;
    sweep("warm sweep");
    measure = 1'b0;
    check_memory("warm sweep");
    lite_read(12'h044, value);
    if (value != 32'(expected_writes))
      $error("LINES_WRITTEN reads %0d, expected %0d", value, expected_writes);

    for (int port = 0; port < 2; port++)
      for (int step = 0; step < 32; step++)
        if (latency_count[port][step] != 0)
          $display("port %0d: %0d write-backs %0d cycles after their R handshake",
                   port, latency_count[port][step], step);

    // an idle snoop, then a third sweep with snoops to lines in flight
    snoop(42'h123, hit, wb, latency);
    $display("idle snoop: hit %b wb %b, response %0d cycles after the handshake", hit, wb, latency);
    if (hit || wb)
      $error("idle snoop hit");

    load_memory();
    fork
      sweep("snooped sweep");
      begin
        int hits;

        hits = 0;
        repeat (40) @(posedge clk);
        for (int line = 0; line < 16; line++) begin
          snoop(42'(PAGE_BASE >> 6) + 42'(64 + 32 + 2 * line), hit, wb, latency);
          hits += int'(hit);
        end
        $display("snooped sweep: %0d of 16 snoops hit", hits);
      end
    join
    check_memory("snooped sweep");
    repeat (50) @(posedge clk);
    if (dones != writes)
      $error("%0d snp_done messages for %0d write-backs", dones, writes);
    $display("%0d write-backs, %0d snp_done messages", writes, dones);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
