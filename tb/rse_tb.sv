// Self-checking top-level testbench of the sweep engine
module rse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_tb_pkg::*;
  import rse_model_pkg::*;
  import rse_fabric_pkg::*;
  import rse_directory_pkg::*;

  // register map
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
  localparam logic [11:0] LINES_WRITTEN = 12'h044;
  localparam logic [11:0] CAPS_REVOKED = 12'h048;
  localparam logic [11:0] LOOKUP_MISSES = 12'h04C;
  localparam logic [11:0] FILLS = 12'h050;
  localparam logic [11:0] REREADS = 12'h054;
  localparam logic [11:0] READ_ERRORS = 12'h058;
  localparam logic [11:0] FILL_ERRORS = 12'h05C;
  localparam logic [11:0] WRITE_ERRORS = 12'h060;
  localparam logic [11:0] TABLE_PEAK = 12'h064;
  localparam logic [11:0] SWEEP_CYCLES = 12'h068;
  localparam logic [11:0] READ_ERR_ADDR_LO = 12'h070;
  localparam logic [11:0] READ_ERR_ADDR_HI = 12'h074;
  localparam logic [11:0] FILL_ERR_ADDR_LO = 12'h078;
  localparam logic [11:0] FILL_ERR_ADDR_HI = 12'h07C;
  localparam logic [11:0] WRITE_ERR_ADDR_LO = 12'h080;
  localparam logic [11:0] WRITE_ERR_ADDR_HI = 12'h084;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Address plan. Half of the runs use addresses with most bits inverted, so that every bit
  // of the address paths is seen both ways. The sweep base is an even page, so that page k goes
  // to port k mod 2, and the aligned heap base is 1 MiB aligned, so that region r of the window
  // falls in set r / 4 and bank r mod 4 of every lane.
  logic [47:0] sweep_base;
  logic [47:0] heap_aligned;
  logic [47:0] heap_unaligned;
  logic [47:0] bitmap_address;

  function automatic void choose_addresses(bit inverted);
    if (!inverted) begin
      sweep_base = 48'h5A3C_0010_0000;
      heap_aligned = 48'h2468_0000_0000;
      heap_unaligned = 48'h2468_0004_1230;
      bitmap_address = 48'h0001_7700_0000;
    end else begin
      sweep_base = 48'hA5C3_FFE0_0000;
      heap_aligned = 48'hDB97_FFF0_0000;
      heap_unaligned = 48'hDB97_FFE3_3C50;
      bitmap_address = 48'hFE88_FFFF_C000;
    end
  endfunction

  // pins
  logic clk = 1'b0;
  logic rst_n;
  logic lite_rst_n;
  logic lite_clken;
  logic scan_en;
  logic test_mode;
  logic [rse_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rse_pkg::SCAN_CHAINS-1:0] scan_out;
  logic irq;

  logic f0_arvalid;
  logic [3:0] f0_arid;
  logic [47:0] f0_araddr;
  logic [7:0] f0_arlen;
  logic f0_rready;
  logic f0_awvalid;
  logic [3:0] f0_awid;
  logic [47:0] f0_awaddr;
  logic f0_wvalid;
  logic [511:0] f0_wdata;
  logic [3:0] f0_wuser;
  logic f0_bready;
  logic f1_arvalid;
  logic [3:0] f1_arid;
  logic [47:0] f1_araddr;
  logic [7:0] f1_arlen;
  logic f1_rready;
  logic f1_awvalid;
  logic [3:0] f1_awid;
  logic [47:0] f1_awaddr;
  logic f1_wvalid;
  logic [511:0] f1_wdata;
  logic [3:0] f1_wuser;
  logic f1_bready;
  port_inputs_t port_drive [2];

  logic snp_ready;
  logic snp_rsp_valid;
  logic snp_rsp_hit;
  logic snp_rsp_wb;
  logic snp_done_valid;
  logic [41:0] snp_done_addr;
  snoop_inputs_t snoop_drive;

  logic lite_awvalid;
  logic lite_awready;
  logic [11:0] lite_awaddr;
  logic lite_wvalid;
  logic lite_wready;
  logic [31:0] lite_wdata;
  logic [3:0] lite_wstrb;
  logic lite_bvalid;
  logic lite_bready;
  logic [1:0] lite_bresp;
  logic lite_arvalid;
  logic lite_arready;
  logic [11:0] lite_araddr;
  logic lite_rvalid;
  logic lite_rready;
  logic [31:0] lite_rdata;
  logic [1:0] lite_rresp;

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
    .f0_arvalid     (f0_arvalid),
    .f0_arready     (port_drive[0].arready),
    .f0_arid        (f0_arid),
    .f0_araddr      (f0_araddr),
    .f0_arlen       (f0_arlen),
    .f0_rvalid      (port_drive[0].rvalid),
    .f0_rready      (f0_rready),
    .f0_rid         (port_drive[0].rid),
    .f0_rdata       (port_drive[0].rdata),
    .f0_ruser       (port_drive[0].ruser),
    .f0_rresp       (port_drive[0].rresp),
    .f0_rlast       (port_drive[0].rlast),
    .f0_awvalid     (f0_awvalid),
    .f0_awready     (port_drive[0].awready),
    .f0_awid        (f0_awid),
    .f0_awaddr      (f0_awaddr),
    .f0_wvalid      (f0_wvalid),
    .f0_wready      (port_drive[0].wready),
    .f0_wdata       (f0_wdata),
    .f0_wuser       (f0_wuser),
    .f0_bvalid      (port_drive[0].bvalid),
    .f0_bready      (f0_bready),
    .f0_bid         (port_drive[0].bid),
    .f0_bresp       (port_drive[0].bresp),
    .f1_arvalid     (f1_arvalid),
    .f1_arready     (port_drive[1].arready),
    .f1_arid        (f1_arid),
    .f1_araddr      (f1_araddr),
    .f1_arlen       (f1_arlen),
    .f1_rvalid      (port_drive[1].rvalid),
    .f1_rready      (f1_rready),
    .f1_rid         (port_drive[1].rid),
    .f1_rdata       (port_drive[1].rdata),
    .f1_ruser       (port_drive[1].ruser),
    .f1_rresp       (port_drive[1].rresp),
    .f1_rlast       (port_drive[1].rlast),
    .f1_awvalid     (f1_awvalid),
    .f1_awready     (port_drive[1].awready),
    .f1_awid        (f1_awid),
    .f1_awaddr      (f1_awaddr),
    .f1_wvalid      (f1_wvalid),
    .f1_wready      (port_drive[1].wready),
    .f1_wdata       (f1_wdata),
    .f1_wuser       (f1_wuser),
    .f1_bvalid      (port_drive[1].bvalid),
    .f1_bready      (f1_bready),
    .f1_bid         (port_drive[1].bid),
    .f1_bresp       (port_drive[1].bresp),
    .snp_valid      (snoop_drive.valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snoop_drive.address),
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

  // clock, in whole picoseconds
  real period_ns;
  int  period_ps;
  real high_ns;
  real low_ns;
  bit  clock_started = 1'b0;

  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      clock_started = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bench drives every input and reads every output at the falling edge, half a cycle
  // away from the engine's edges, so that no race arises in RTL or in netlists. The test
  // sequence itself runs at the rising edge and talks only to the bench's own variables.
  bit     main_reset_request;
  int     main_reset_cycles;
  longint cycles_since_release;
  bit     lite_reset_request;
  int     lite_reset_points;
  bit     irq_seen;
  bit     irq_enable;

  function automatic port_outputs_t port_pins(int port);
    port_outputs_t pins;
    if (port == 0)
      pins = '{arvalid: f0_arvalid, arid: f0_arid, araddr: f0_araddr, arlen: f0_arlen, rready: f0_rready,
               awvalid: f0_awvalid, awid: f0_awid, awaddr: f0_awaddr, wvalid: f0_wvalid, wdata: f0_wdata,
               wuser: f0_wuser, bready: f0_bready};
    else
      pins = '{arvalid: f1_arvalid, arid: f1_arid, araddr: f1_araddr, arlen: f1_arlen, rready: f1_rready,
               awvalid: f1_awvalid, awid: f1_awid, awaddr: f1_awaddr, wvalid: f1_wvalid, wdata: f1_wdata,
               wuser: f1_wuser, bready: f1_bready};
    return pins;
  endfunction

  function automatic void bench_step();
    snoop_outputs_t snoop_pins;
    rst_n = !main_reset_request;
    holdoff = 0;
    if (!rst_n) begin
      if (main_reset_cycles == 0) begin
        fabric::fabric_reset();
        directory::directory_reset();
      end
      main_reset_cycles++;
      cycles_since_release = 0;
      for (int port = 0; port < 2; port++)
        port_drive[port] = '0;
      snoop_drive = '0;
      if (main_reset_cycles > 3) begin
        if (f0_arvalid || f1_arvalid || f0_awvalid || f1_awvalid || f0_wvalid || f1_wvalid)
          bench::fail("a fabric VALID is high during rst_n");
        if (f0_rready || f1_rready || f0_bready || f1_bready)
          bench::fail("RREADY or BREADY is high during rst_n");
        if (snp_ready || snp_rsp_valid || snp_done_valid)
          bench::fail("snp_ready, snp_rsp_valid or snp_done_valid is high during rst_n");
      end
    end else begin
      main_reset_cycles = 0;
      cycles_since_release++;
      if (cycles_since_release > 4 && !(f0_rready && f1_rready && f0_bready && f1_bready))
        bench::fail("RREADY or BREADY low outside reset");
      if (cycles_since_release > 4 && $isunknown({f0_arvalid, f1_arvalid, f0_awvalid, f1_awvalid, f0_wvalid, f1_wvalid,
                                                 f0_rready, f1_rready, f0_bready, f1_bready, snp_ready, snp_rsp_valid,
                                                 snp_done_valid, irq}))
        bench::fail("a control output is unknown after reset");
      fabric::fabric_step(0, port_pins(0), port_drive[0]);
      fabric::fabric_step(1, port_pins(1), port_drive[1]);
      snoop_pins = '{ready: snp_ready, response_valid: snp_rsp_valid, response_hit: snp_rsp_hit,
                     response_wb: snp_rsp_wb, done_valid: snp_done_valid, done_address: snp_done_addr};
      directory::directory_step(snoop_pins, snoop_drive);
    end
    if (irq !== irq_seen)
      bench::trace_line($sformatf("irq %0d", irq));
    irq_seen = irq;
    lite_clken = !lite_clken;
    if (lite_clken)
      lite_point();
  endfunction

  always @(negedge clk)
    if (clock_started)
      bench_step();

  // AXI4-Lite master, one access at a time, on the lite_clk phase
  typedef enum int {
    LITE_IDLE,
    LITE_WRITE,
    LITE_WRITE_RESPONSE,
    LITE_READ,
    LITE_READ_DATA
  } lite_state_t;

  lite_state_t lite_state;
  bit          lite_request;
  bit          lite_request_write;
  logic [11:0] lite_request_address;
  logic [31:0] lite_request_data;
  logic [3:0]  lite_request_strobe;
  bit          lite_complete;
  bit          lite_aborted;
  logic [31:0] lite_result;
  logic [1:0]  lite_result_response;
  longint      lite_handshake_cycle;
  int          lite_wait_points;
  bit          lite_aw_done;
  bit          lite_w_done;
  bit          lite_b_waiting;
  bit          lite_r_waiting;
  logic [1:0]  lite_b_payload;
  logic [33:0] lite_r_payload;

  function automatic void lite_idle_pins();
    lite_awvalid = 1'b0;
    lite_wvalid = 1'b0;
    lite_arvalid = 1'b0;
    lite_bready = 1'b0;
    lite_rready = 1'b0;
    lite_awaddr = 12'(bench::random64());
    lite_araddr = 12'(bench::random64());
    lite_wdata = 32'(bench::random64());
    lite_wstrb = 4'(bench::random64());
  endfunction

  function automatic void lite_step();
    // the slave's responses hold until taken
    if (lite_b_waiting && (!lite_bvalid || lite_bresp != lite_b_payload))
      bench::fail("AXI4-Lite B changed before BREADY");
    if (lite_r_waiting && (!lite_rvalid || {lite_rresp, lite_rdata} != lite_r_payload))
      bench::fail("AXI4-Lite R changed before RREADY");
    lite_b_waiting = 0;
    lite_r_waiting = 0;
    if (lite_bvalid && lite_state != LITE_WRITE_RESPONSE)
      bench::fail("AXI4-Lite BVALID with no write outstanding");
    if (lite_rvalid && lite_state != LITE_READ_DATA)
      bench::fail("AXI4-Lite RVALID with no read outstanding");

    if (lite_state == LITE_IDLE && lite_request && !lite_complete) begin
      lite_wait_points = 0;
      lite_aw_done = 0;
      lite_w_done = 0;
      lite_state = lite_request_write ? LITE_WRITE : LITE_READ;
    end
    lite_idle_pins();
    case (lite_state)
      LITE_WRITE: begin
        lite_awvalid = !lite_aw_done;
        lite_awaddr = lite_request_address;
        lite_wvalid = !lite_w_done;
        lite_wdata = lite_request_data;
        lite_wstrb = lite_request_strobe;
        if (lite_awvalid && lite_awready) begin
          lite_aw_done = 1;
          lite_handshake_cycle = cycle;
        end
        if (lite_wvalid && lite_wready)
          lite_w_done = 1;
        if (lite_aw_done && lite_w_done)
          lite_state = LITE_WRITE_RESPONSE;
        else
          lite_wait_points++;
      end
      LITE_WRITE_RESPONSE: begin
        lite_bready = bench::chance(70);
        if (lite_bvalid && lite_bready) begin
          lite_result = '0;
          lite_result_response = lite_bresp;
          lite_complete = 1;
          lite_state = LITE_IDLE;
        end else if (lite_bvalid) begin
          lite_b_waiting = 1;
          lite_b_payload = lite_bresp;
        end
      end
      LITE_READ: begin
        lite_arvalid = 1'b1;
        lite_araddr = lite_request_address;
        if (lite_arready) begin
          lite_handshake_cycle = cycle;
          lite_state = LITE_READ_DATA;
        end else begin
          lite_wait_points++;
        end
      end
      LITE_READ_DATA: begin
        lite_rready = bench::chance(70);
        if (lite_rvalid && lite_rready) begin
          lite_result = lite_rdata;
          lite_result_response = lite_rresp;
          lite_complete = 1;
          lite_state = LITE_IDLE;
        end else if (lite_rvalid) begin
          lite_r_waiting = 1;
          lite_r_payload = {lite_rresp, lite_rdata};
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void lite_point();
    lite_rst_n = !lite_reset_request;
    if (!lite_rst_n) begin
      lite_reset_points++;
      if (lite_state != LITE_IDLE) begin
        lite_aborted = 1;
        lite_complete = 1;
        lite_state = LITE_IDLE;
      end
      lite_b_waiting = 0;
      lite_r_waiting = 0;
      lite_idle_pins();
      irq_enable = 0;
      if (lite_reset_points > 2 && (lite_awready || lite_wready || lite_arready || lite_bvalid || lite_rvalid))
        bench::fail("an AXI4-Lite READY or VALID is high during lite_rst_n");
    end else begin
      lite_reset_points = 0;
      lite_step();
    end
  endfunction

  // register access from the test sequence
  task automatic lite_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [31:0] result, output logic [1:0] response);
    lite_request_write = write;
    lite_request_address = address;
    lite_request_data = data;
    lite_request_strobe = strobe;
    lite_aborted = 0;
    lite_complete = 0;
    lite_request = 1;
    while (!lite_complete)
      @(posedge clk);
    lite_request = 0;
    result = lite_result;
    response = lite_result_response;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expected = OKAY);
    logic [31:0] result;
    logic [1:0]  response;
    lite_access(1, address, data, strobe, result, response);
    if (lite_aborted)
      return;
    if (response != expected)
      bench::fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected));
    if (address == CTRL && strobe[0] && response == OKAY)
      irq_enable = data[0];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    lite_access(0, address, '0, '0, data, response);
    if (lite_aborted)
      return;
    if (response != expected)
      bench::fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      bench::fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // sweep control
  longint start_write_cycle;
  longint done_seen_cycle;
  longint watchdog_limit;

  function automatic void set_fabric(fabric_config_t settings);
    fabric_config[0] = settings;
    fabric_config[1] = settings;
    b_latency_bound = settings.b_latency + settings.b_jitter;
  endfunction

  task automatic program_window(logic [47:0] base, int regions, logic [47:0] bitmap_address);
    heap_base = base;
    heap_limit = base + 48'(regions) * 48'd4096;
    bitmap_base = bitmap_address[47:6];
    model::fill_bitmap();
    write_window(base, heap_limit, bitmap_address);
  endtask

  task automatic write_window(logic [47:0] base, logic [47:0] limit, logic [47:0] bitmap_address);
    heap_base = base;
    heap_limit = limit;
    bitmap_base = bitmap_address[47:6];
    reg_write(HEAP_BASE_LO, base[31:0]);
    reg_write(HEAP_BASE_HI, {16'd0, base[47:32]});
    reg_write(HEAP_LIMIT_LO, limit[31:0]);
    reg_write(HEAP_LIMIT_HI, {16'd0, limit[47:32]});
    reg_write(BITMAP_BASE_LO, bitmap_address[31:0]);
    reg_write(BITMAP_BASE_HI, {16'd0, bitmap_address[47:32]});
  endtask

  function automatic void set_regions(int first, int count, ref int regions [$]);
    regions.delete();
    for (int region = first; region < first + count; region++)
      regions.push_back(region);
  endfunction

  task automatic program_range(int first_page, int count);
    page_base = sweep_base + 48'(first_page) * 48'd4096;
    page_count = count;
    reg_write(PAGE_BASE_LO, page_base[31:0]);
    reg_write(PAGE_BASE_HI, {16'd0, page_base[47:32]});
    reg_write(PAGE_COUNT, 32'(count));
  endtask

  task automatic start_sweep();
    bench::sweep_begin();
    reg_write(CMD, START);
    start_write_cycle = lite_handshake_cycle;
  endtask

  task automatic wait_done(int limit);
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + limit;
    status = '0;
    while (!status[1] && cycle < deadline) begin
      wait_cycles(16);
      reg_read(STATUS, status);
    end
    if (!status[1]) begin
      bench::fail($sformatf("sweep not done after %0d cycles (%0d beats, %0d writes, %0d B)", limit,
                     observed.sweep_beats, observed.writes, observed.b_responses));
      finish_run();
    end
    if (status[0])
      bench::fail("STATUS has BUSY and DONE set together");
    done_seen_cycle = cycle;
    sweep_active = 0;
  endtask

  task automatic wait_quiet(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !(directory::directory_idle() && fabric::fabric_idle() && open_writes.size() == 0))
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] fills;
    logic [31:0] misses;
    int          lines;
    int          slack;
    lines = page_count * 64;
    reg_expect(LINES_WRITTEN, 32'(observed.writes), "LINES_WRITTEN against the AW seen");
    reg_read(FILLS, fills);
    if (fills != 32'(observed.fills))
      bench::fail($sformatf("FILLS %0d, fill reads seen %0d", fills, observed.fills));
    reg_expect(REREADS, 32'(observed.rereads), "REREADS against the single-line reads seen");
    reg_expect(FILL_ERRORS, 32'(observed.fill_error_beats), "FILL_ERRORS against the error fill beats");
    reg_expect(WRITE_ERRORS, 32'(observed.b_errors), "WRITE_ERRORS against the error B responses");
    reg_read(READ_ERRORS, value);
    if (observed.rereads == 0 && value != 32'(observed.read_error_beats))
      bench::fail($sformatf("READ_ERRORS %0d, error beats %0d", value, observed.read_error_beats));
    if (value > 32'(observed.read_error_beats) || (observed.read_error_beats != 0 && value == 0))
      bench::fail($sformatf("READ_ERRORS %0d, error beats %0d", value, observed.read_error_beats));
    reg_read(LINES_READ, value);
    if (value < 32'(lines) || value > 32'(lines + observed.hit_responses))
      bench::fail($sformatf("LINES_READ %0d, expected %0d to %0d", value, lines, lines + observed.hit_responses));
    reg_read(CAPS_REVOKED, value);
    slack = 4 * observed.hit_responses;
    if (fill_error.num() != 0 || fill_failed_once.num() != 0)
      slack += 4 * lines;
    if (value < 32'(observed.revoked) || value > 32'(observed.revoked + slack))
      bench::fail($sformatf("CAPS_REVOKED %0d, tags cleared in write-backs %0d", value, observed.revoked));
    reg_read(LOOKUP_MISSES, misses);
    if (misses < fills || misses > 32'(observed.lookups))
      bench::fail($sformatf("LOOKUP_MISSES %0d, fills %0d, lookups %0d", misses, fills, observed.lookups));
    reg_read(TABLE_PEAK, value);
    if (value > 32 || (lines != 0 && value == 0))
      bench::fail($sformatf("TABLE_PEAK %0d", value));
    reg_read(SWEEP_CYCLES, value);
    if (longint'(value) < observed.last_activity - start_write_cycle - 4
        || longint'(value) > done_seen_cycle - start_write_cycle + 4)
      bench::fail($sformatf("SWEEP_CYCLES %0d, outside %0d to %0d", value, observed.last_activity - start_write_cycle - 4,
                     done_seen_cycle - start_write_cycle + 4));
    reg_read(READ_ERR_ADDR_LO, value);
    reg_read(READ_ERR_ADDR_HI, high);
    if (observed.read_error_seen && observed.rereads == 0 && {high[15:0], value} != {observed.first_read_error, 6'd0})
      bench::fail($sformatf("READ_ERR_ADDR %h%h, first failing line %h", high, value, observed.first_read_error));
    if (observed.read_error_seen && (value[5:0] != 6'd0 || !read_error_lines.exists({high[15:0], value[31:6]})))
      bench::fail($sformatf("READ_ERR_ADDR %h%h, a line with no failing beat", high, value));
    if (!observed.read_error_seen && {high, value} != '0)
      bench::fail("READ_ERR_ADDR set with no read error");
    reg_read(FILL_ERR_ADDR_LO, value);
    reg_read(FILL_ERR_ADDR_HI, high);
    if (observed.fill_error_seen && {high[15:0], value} != {observed.first_fill_error, 6'd0})
      bench::fail($sformatf("FILL_ERR_ADDR %h%h, first failing bitmap line %h", high, value, observed.first_fill_error));
    if (!observed.fill_error_seen && {high, value} != '0)
      bench::fail("FILL_ERR_ADDR set with no fill error");
    reg_read(WRITE_ERR_ADDR_LO, value);
    reg_read(WRITE_ERR_ADDR_HI, high);
    if (observed.write_error_seen && {high[15:0], value} != {observed.first_write_error, 6'd0})
      bench::fail($sformatf("WRITE_ERR_ADDR %h%h, first failing write %h", high, value, observed.first_write_error));
    if (!observed.write_error_seen && {high, value} != '0)
      bench::fail("WRITE_ERR_ADDR set with no write error");
  endtask

  task automatic check_status();
    logic [31:0] expected;
    expected = DONE;
    if (observed.read_error_beats != 0)
      expected |= 32'h4;
    if (observed.fill_error_beats != 0)
      expected |= 32'h8;
    if (observed.b_errors != 0)
      expected |= 32'h10;
    reg_expect(STATUS, expected, "STATUS after the sweep");
    if (irq_seen != irq_enable)
      bench::fail($sformatf("irq %0d with IRQ_EN %0d and DONE set", irq_seen, irq_enable));
  endtask

  // after DONE: the memory against the reference model, then the counters and status
  task automatic finish_sweep();
    int changed;
    wait_quiet(400);
    directory::check_suspect_misses();
    directory::check_drops();
    changed = model::check_sweep_memory();
    check_counters();
    check_status();
    bench::note($sformatf("sweep of %0d pages: %0d changed lines, %0d write-backs, %0d re-reads, %0d fills, %0d snoops hit",
                   page_count, changed, observed.writes, observed.rereads, observed.fills, observed.hit_responses));
  endtask

  task automatic sweep(int first_page, int count, int limit);
    program_range(first_page, count);
    start_sweep();
    wait_done(limit);
    finish_sweep();
  endtask

  task automatic flush_cache();
    logic [31:0] status;
    reg_write(CMD, FLUSH);
    status = BUSY;
    while (status[0]) begin
      wait_cycles(8);
      reg_read(STATUS, status);
    end
  endtask

  function automatic real line_rate(int lines, longint first, longint last);
    if (first < 0 || last < first)
      return 0.0;
    return real'(lines) / real'(last - first + 1);
  endfunction

  function automatic line_address_t page_line(int page, int line);
    return line_address_t'(sweep_base[47:12] + 36'(page)) * 64 + line_address_t'(line);
  endfunction

  function automatic void fill_pages(int first_page, int count, mix_t mix);
    for (int page = first_page; page < first_page + count; page++)
      for (int line = 0; line < 64; line++)
        memory[page_line(page, line)] = model::make_line(mix);
  endfunction

  // Warm-up pages: each group of four neighbouring lines points into the same four regions,
  // so that both lanes of a port's pair load every region whatever their turn.
  function automatic void fill_warm_pages(int first_page, int count, int pointers_per_region);
    line_t value;
    int    group;
    int    region;
    for (int page = first_page; page < first_page + count; page++)
      for (int line = 0; line < 64; line++) begin
        value.data = bench::random_line_data();
        value.tags = 4'hF;
        group = line / 4;
        for (int word = 0; word < 4; word++) begin
          if (pointers_per_region == 4)
            region = warm_regions[group % warm_regions.size()];
          else
            region = warm_regions[(4 * group + word) % warm_regions.size()];
          value.data[128*word +: 128] = model::pointer_into(region, 0);
        end
        memory[page_line(page, line)] = value;
      end
  endfunction

  task automatic decode_window();
    heap_base = 48'h0;
    heap_limit = 48'h8000_0000_0000;
    bitmap_base = 42'h100_0000;
    reg_write(HEAP_BASE_LO, 32'h0);
    reg_write(HEAP_BASE_HI, 32'h0);
    reg_write(HEAP_LIMIT_LO, 32'h0);
    reg_write(HEAP_LIMIT_HI, 32'h8000);
    reg_write(BITMAP_BASE_LO, 32'h4000_0000);
    reg_write(BITMAP_BASE_HI, 32'h0);
  endtask

  // Each exponent from 0 to 55 with each carry correction fills two neighbouring lines of a
  // port's stream, so that both lanes of the pair decode it, and all four words of a line carry
  // it, so that both decoders do. The 169 pairs repeat with an odd period, which swaps the lanes
  // on the second round. A line's words share one base, random below 2^47 and aligned for the
  // exponent, with the top three mantissa bits chosen for the correction.
  function automatic void fill_decode_pages(int first_page, int count);
    line_t         value;
    line_t         bitmap;
    logic [63:0]   base;
    line_address_t bitmap_line;
    int            stream;
    int            pair;
    int            exponent;
    int            correction;
    for (int page = first_page; page < first_page + count; page++)
      for (int line = 0; line < 64; line++) begin
        stream = (page - first_page) / 2 * 64 + line;
        pair = (stream / 2) % 169;
        exponent = pair % 56;
        correction = pair < 168 ? pair / 56 - 1 : 0;
        base = bench::random64() & 64'h0000_7FFF_FFFF_FFF0;
        base = base & ~((64'd1 << (exponent == 0 ? 4 : exponent + 3)) - 64'd1);
        if (correction > 0 && exponent + 13 <= 46)
          base[exponent+11 +: 3] = 3'd0;
        if (correction < 0 && exponent + 13 <= 46)
          base[exponent+11 +: 3] = 3'(2 + bench::random_below(6));
        bitmap_line = model::fill_line(47'(base));
        if (!memory.exists(bitmap_line)) begin
          bitmap.tags = '0;
          bitmap.data = bench::random_line_data();
          memory[bitmap_line] = bitmap;
        end
        value.data = bench::random_line_data();
        value.tags = 4'hF;
        for (int word = 0; word < 4; word++)
          value.data[128*word +: 128] = model::capability_with(base, exponent, correction);
        memory[page_line(page, line)] = value;
      end
  endfunction

  // a line with four pointers into one region, one of them revoked when asked
  function automatic line_t region_line(int region, bit changed);
    line_t value;
    value.data = bench::random_line_data();
    value.tags = 4'hF;
    for (int word = 0; word < 4; word++)
      value.data[128*word +: 128] = model::pointer_into(region, changed && word == 0);
    return value;
  endfunction

  function automatic line_t plain_line();
    line_t value;
    value.data = bench::random_line_data();
    value.tags = 4'h0;
    return value;
  endfunction

  // the runs

  // The decode examples of the specification, stored as a conforming processor stores them,
  // first in the window of its bitmap example and then in a 1 MiB window under it that holds the
  // stack object. Each stated base is freed, and the granule that a decode of the stored bits as
  // they stand would give is left live, so a wrong decode shows as a missing or extra write-back.
  task automatic run_stored_examples();
    logic [127:0]  example [3];
    logic [63:0]   stated [3];
    logic [63:0]   unconverted [3];
    logic [46:0]   offset;
    line_address_t line;
    line_t         bitmap;
    line_address_t checked [$];
    logic [3:0]    expected_tags [$];
    bit            expected_write [$];
    int            window;
    example = '{{64'hFFFF_0000_0595_B5D4, 64'h0000_0000_8A3C_7600},
                {64'hFFFF_0000_0081_BE00, 64'h0000_0000_8018_0100},
                {64'hFFFF_0000_0203_800E, 64'h0000_0000_7FF0_FFE0}};
    stated = '{64'h8A3C_75D0, 64'h8017_E000, 64'h7FF1_0020};
    unconverted = '{64'h5D00_0000_0000_0000, 64'h8017_FE00, 64'h7FF1_000E};
    set_fabric(fabric::default_fabric());
    for (int index = 0; index < 3; index++)
      if (model::capability_base(example[index]) != stated[index])
        bench::fail($sformatf("reference model decodes example %0d to %h, stated %h", index,
                              model::capability_base(example[index]), stated[index]));

    for (window = 0; window < 2; window++) begin
      if (window == 0)
        write_window(48'h0000_8000_0000, 48'h0001_0000_0000, 48'h0000_0400_0000);
      else
        write_window(48'h0000_7FF0_0000, 48'h0000_8000_0000, 48'h0000_0400_0000);
      for (int index = 0; index < 3; index++) begin
        if (stated[index] >= 64'(heap_base) && stated[index] < 64'(heap_limit)) begin
          offset = 47'(stated[index] - 64'(heap_base));
          line = model::fill_line(offset);
          if (!memory.exists(line)) begin
            bitmap.tags = '0;
            bitmap.data = bench::random_line_data();
            memory[line] = bitmap;
          end
          memory[line].data[{offset[12], offset[11:4]}] = 1'b1;
        end
        if (unconverted[index] >= 64'(heap_base) && unconverted[index] < 64'(heap_limit)) begin
          offset = 47'(unconverted[index] - 64'(heap_base));
          memory[model::fill_line(offset)].data[{offset[12], offset[11:4]}] = 1'b0;
        end
      end

      // window 0: small object alone, large object alone, all three, stack alone
      // window 1: stack alone, stack with the small object
      for (int page = 60 + 2 * window; page < 62 + 2 * window; page++)
        for (int index = 0; index < 64; index++)
          memory[page_line(page, index)] = plain_line();
      checked.delete();
      expected_tags.delete();
      expected_write.delete();
      if (window == 0) begin
        line = page_line(60, 5);
        memory[line].data[127:0] = example[0];
        memory[line].tags = 4'b0001;
        checked.push_back(line);
        expected_tags.push_back(4'b0000);
        expected_write.push_back(1);
        line = page_line(60, 9);
        memory[line].data[255:128] = example[1];
        memory[line].tags = 4'b0010;
        checked.push_back(line);
        expected_tags.push_back(4'b0000);
        expected_write.push_back(1);
        line = page_line(61, 5);
        for (int index = 0; index < 3; index++)
          memory[line].data[128*index +: 128] = example[index];
        memory[line].tags = 4'b0111;
        checked.push_back(line);
        expected_tags.push_back(4'b0100);
        expected_write.push_back(1);
        line = page_line(61, 9);
        memory[line].data[511:384] = example[2];
        memory[line].tags = 4'b1000;
        checked.push_back(line);
        expected_tags.push_back(4'b1000);
        expected_write.push_back(0);
      end else begin
        line = page_line(62, 5);
        memory[line].data[511:384] = example[2];
        memory[line].tags = 4'b1000;
        checked.push_back(line);
        expected_tags.push_back(4'b0000);
        expected_write.push_back(1);
        line = page_line(63, 9);
        memory[line].data[127:0] = example[0];
        memory[line].data[383:256] = example[2];
        memory[line].tags = 4'b0101;
        checked.push_back(line);
        expected_tags.push_back(4'b0001);
        expected_write.push_back(1);
      end
      flush_cache();
      sweep(60 + 2 * window, 2, 4000);
      foreach (checked[index]) begin
        line = checked[index];
        if (memory[line].tags != expected_tags[index] || write_count.exists(line) != expected_write[index])
          bench::fail($sformatf("stored decode example, line %h: tags %b and %0d write-backs, expected tags %b and %0d",
                                line, memory[line].tags, write_count.exists(line) ? write_count[line] : 0,
                                expected_tags[index], expected_write[index]));
      end
    end
  endtask

  task automatic run_workload();
    fabric_config_t settings;
    mix_t           mix;
    logic [31:0]    misses;
    logic [31:0]    peak;
    real            rate;
    int             lines;
    settings = fabric::default_fabric();
    set_fabric(settings);
    program_window(heap_aligned, 128, bitmap_address);
    set_regions(0, 64, warm_regions);
    set_regions(64, 64, cold_regions);
    reg_write(CTRL, 32'h1);

    // warm every lane's cache
    fill_warm_pages(0, 2, 1);
    sweep(0, 2, 6000);
    sweep(0, 2, 6000);

    // the measured sweep
    mix = '{pointers: 50, outside: 0, garbage: 0, changed: 25, clustered: 50, cold_per_mille: 5, revoke_each: 0};
    fill_pages(2, 24, mix);
    program_range(2, 24);
    start_sweep();
    wait_done(20000);
    finish_sweep();
    lines = 24 * 64;
    rate = line_rate(lines, observed.first_beat, observed.last_beat);
    reg_read(LOOKUP_MISSES, misses);
    reg_read(TABLE_PEAK, peak);
    $display("workload: %0d lines, first beat at cycle %0d, last at %0d", lines, observed.first_beat, observed.last_beat);
    for (int port = 0; port < 2; port++)
      $display("port %0d (lanes %0d and %0d): %0.3f lines per cycle", port, 2 * port, 2 * port + 1,
               line_rate(port_beats[port], port_first_beat[port], port_last_beat[port]));
    $display("stated: 2 lookups per line, 0.5%% of lookups missing, 25%% of lines changed");
    $display("measured: %0.2f lookups per line, %0.2f%% of lookups missing, %0.1f%% of lines changed, %0d fills",
             real'(observed.lookups) / real'(lines), 100.0 * real'(misses) / real'(observed.lookups),
             100.0 * real'(observed.writes) / real'(lines), observed.fills);
    $display("FIGURE lines_per_cycle %0.3f", rate);
    $display("FIGURE table_peak_entries %0d", peak);
    if (rate < 1.95)
      bench::fail($sformatf("sustained rate %0.3f lines per cycle, below 1.95", rate));
  endtask

  // Lines per cycle from a given cycle to the end of the sweep, each port over its own span,
  // summed. A line counts by its last beat, so a line discarded before the cycle and read again
  // after it counts once, and every beat discarded after the cycle costs rate.
  function automatic real rate_after(longint from_cycle);
    int     lines [2];
    longint last [2];
    real    rate;
    lines = '{0, 0};
    last = '{from_cycle, from_cycle};
    foreach (beat_cycle[line])
      if (beat_cycle[line] >= from_cycle) begin
        lines[line[6]]++;
        if (beat_cycle[line] > last[line[6]])
          last[line[6]] = beat_cycle[line];
      end
    rate = 0.0;
    for (int port = 0; port < 2; port++)
      rate += line_rate(lines[port], from_cycle, last[port]);
    return rate;
  endfunction

  // The workload again after the measured sweep, with the caches still warm. First every lookup
  // hits but one in each of 12 consecutive lines of port 0 in page 10, each into its own region
  // that no lane holds, and the rate after the dip must be back at 1.95. We take the dip to end
  // two fill latencies after the first beat of those lines. Then seven more draws of the
  // workload, with its misses at random places, each of which must reach 1.95 on its own. The window grows to 256 regions, and
  // every missed region is used once and lies below 1 MiB, so it evicts no warm region.
  task automatic workload_transients();
    mix_t        mix;
    line_t       bitmap;
    logic [31:0] peak;
    longint      dip_end;
    real         rate;
    real         lowest;
    int          below;
    for (line_address_t line = model::fill_line(47'(128) * 47'd4096); line <= model::fill_line(47'(255) * 47'd4096); line++)
      if (!memory.exists(line)) begin
        bitmap.tags = '0;
        bitmap.data = bench::random_line_data();
        memory[line] = bitmap;
      end
    write_window(heap_base, heap_base + 48'(256) * 48'd4096, {bitmap_base, 6'd0});
    set_regions(96, 160, cold_regions);
    cold_next = 0;

    // a burst of misses
    mix = '{pointers: 50, outside: 0, garbage: 0, changed: 25, clustered: 50, cold_per_mille: 0, revoke_each: 0};
    fill_pages(2, 24, mix);
    for (int line = 20; line < 32; line++) begin
      memory[page_line(12, line)].data[127:0] = model::pointer_into(cold_regions[cold_next], 0);
      memory[page_line(12, line)].tags[0] = 1'b1;
      cold_next++;
    end
    sweep(2, 24, 20000);
    dip_end = first_beat_cycle[page_line(12, 20)] + 2 * fabric_config[0].fill_latency;
    rate = rate_after(dip_end);
    reg_read(TABLE_PEAK, peak);
    $display("burst of 12 misses on port 0: %0.3f lines per cycle over the sweep, %0d re-reads, table peak %0d",
             line_rate(24 * 64, observed.first_beat, observed.last_beat), observed.rereads, peak);
    $display("FIGURE burst_lines_per_cycle_after_dip %0.3f", rate);
    if (rate < 1.95)
      bench::fail($sformatf("rate %0.3f lines per cycle after the dip of a burst of misses, below 1.95", rate));

    // more draws of the workload
    mix.cold_per_mille = 5;
    lowest = 2.0;
    below = 0;
    for (int draw = 2; draw <= 8; draw++) begin
      fill_pages(2, 24, mix);
      sweep(2, 24, 20000);
      rate = line_rate(24 * 64, observed.first_beat, observed.last_beat);
      $display("workload draw %0d: %0.3f lines per cycle, %0d fills, %0d re-reads", draw, rate, observed.fills,
               observed.rereads);
      if (rate < lowest)
        lowest = rate;
      if (rate < 1.95)
        below++;
    end
    $display("FIGURE workload_draws_min_lines_per_cycle %0.3f", lowest);
    if (below != 0)
      bench::fail($sformatf("%0d of 7 more draws of the workload below 1.95 lines per cycle, lowest %0.3f", below, lowest));
  endtask

  task automatic run_latency();
    fabric_config_t settings;
    int             worst_wb;
    int             worst_snoop;
    settings = fabric::default_fabric();
    settings.read_latency = 20;
    settings.fill_latency = 20;
    settings.b_latency = 10;
    settings.transit = 2;
    settings.serve_every = 8;
    set_fabric(settings);
    program_window(heap_aligned, 16, bitmap_address);
    set_regions(0, 16, warm_regions);
    set_regions(0, 16, store_regions);
    reg_write(CTRL, 32'h1);
    for (int page = 0; page < 4; page++)
      for (int line = 0; line < 64; line++)
        memory[page_line(page, line)] = region_line(0, 1);

    // One beat every eight cycles keeps the lanes free of contention, so each port's lines
    // alternate strictly between its two lanes, starting with the lower one after reset. The
    // first lines of each lane miss and fill, and are left out. Fills go ahead of the slow
    // page bursts, so that no line waits long for one.
    bench::clear_latencies();
    for (int page = 0; page < 2; page++)
      for (int line = 16; line < 64; line++)
        latency_lines[page_line(page, line)] = 1;
    sweep(0, 2, 4000);
    if (observed.rereads != 0)
      bench::fail($sformatf("%0d beats discarded while the latencies were measured", observed.rereads));

    // snoops of lines that sit in their lanes, two cycles after their beats
    program_range(2, 2);
    for (int page = 0; page < 2; page++)
      for (int line = 20; line < 24; line++)
        triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: bench::sweep_line(page, line), target: bench::sweep_line(page, line),
                             delay: settings.transit + 2, interval: 0, remaining: 1, expect_hit: 1});
    triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: bench::sweep_line(0, 30), target: page_line(9, 3), delay: 0, interval: 0,
                         remaining: 1, expect_hit: 0});
    start_sweep();
    wait_done(4000);
    finish_sweep();

    // With no contention a line is read again only after a snoop dropped it.
    if (observed.rereads != observed.hit_responses)
      bench::fail($sformatf("%0d re-reads for %0d snoop drops with free slots and entries", observed.rereads,
                            observed.hit_responses));

    worst_wb = 0;
    worst_snoop = snoop_latency_worst;
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: write-back latency %0d cycles over %0d lines, snoop latency %0d cycles over %0d snoops",
               lane, wb_latency_max[lane], wb_latency_count[lane], snoop_latency_max[lane], snoop_latency_count[lane]);
      if (wb_latency_max[lane] > worst_wb)
        worst_wb = wb_latency_max[lane];
      if (wb_latency_count[lane] == 0)
        bench::fail($sformatf("no write-back latency measured for lane %0d", lane));
      if (snoop_latency_count[lane] == 0)
        bench::fail($sformatf("no snoop latency measured for lane %0d", lane));
    end
    $display("FIGURE wb_latency_cycles %0d", worst_wb);
    $display("FIGURE snoop_latency_cycles %0d", worst_snoop);
    if (worst_wb > 15)
      bench::fail($sformatf("write-back latency %0d cycles, above the bound of 15", worst_wb));
    if (worst_snoop > 6)
      bench::fail($sformatf("snoop latency %0d cycles, above the bound of 6", worst_snoop));
  endtask

  task automatic run_all_changed();
    fabric_config_t settings;
    mix_t           mix;
    logic [31:0]    peak;
    real            rate;
    settings = fabric::default_fabric();
    set_fabric(settings);
    program_window(heap_aligned, 128, bitmap_address);
    set_regions(0, 64, warm_regions);
    set_regions(64, 64, cold_regions);
    reg_write(CTRL, 32'h1);
    fill_warm_pages(0, 2, 1);
    sweep(0, 2, 6000);
    sweep(0, 2, 6000);
    mix = '{pointers: 50, outside: 0, garbage: 0, changed: 100, clustered: 50, cold_per_mille: 5, revoke_each: 0};
    fill_pages(2, 16, mix);
    sweep(2, 16, 20000);
    rate = line_rate(16 * 64, observed.first_beat, observed.last_beat);
    reg_read(TABLE_PEAK, peak);
    $display("every line changed: %0d write-backs, %0d re-reads", observed.writes, observed.rereads);
    $display("FIGURE all_changed_lines_per_cycle %0.3f", rate);
    $display("FIGURE all_changed_table_peak_entries %0d", peak);
    if (observed.writes != 16 * 64)
      bench::fail($sformatf("%0d write-backs for %0d changed lines", observed.writes, 16 * 64));
  endtask

  task automatic run_cold();
    fabric_config_t settings;
    mix_t           mix;
    line_t          value;
    longint         deadline;
    int             store;
    int             checked;
    int             first;
    settings = fabric::default_fabric();
    settings.read_latency = 100;
    settings.fill_latency = 100;
    settings.latency_jitter = 20;
    settings.transit = 6;
    settings.order = ANY_ORDER;
    settings.arready_percent = 40;
    settings.awready_percent = 80;
    settings.wready_percent = 80;
    settings.b_latency = 40;
    settings.b_jitter = 40;
    set_fabric(settings);
    program_window(heap_unaligned, 256, bitmap_address);
    set_regions(0, 256, warm_regions);
    cold_regions.delete();
    reg_write(CTRL, 32'h1);
    mix = '{pointers: 60, outside: 10, garbage: 10, changed: 50, clustered: 20, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 1, mix);
    sweep(0, 1, 8000);
    flush_cache();

    // every word tagged, most of them pointers into the whole window
    mix = '{pointers: 80, outside: 10, garbage: 10, changed: 50, clustered: 0, cold_per_mille: 0, revoke_each: 30};
    fill_pages(1, 8, mix);
    for (int page = 1; page < 9; page++)
      for (int line = 0; line < 64; line++)
        memory[page_line(page, line)].tags = 4'hF;
    sweep(1, 8, 60000);
    $display("cold sweep: %0d fills, %0d beats discarded and re-read, %0d beats interleaved between IDs",
             observed.fills, observed.rereads, observed.interleaved_beats);
    if (observed.interleaved_beats == 0)
      bench::fail("no R beats of different IDs interleaved");

    // Every exponent field from 0 to 55 with each carry correction, in a window of the lower
    // half of the address space, whose bitmap lines are made only where a base points. One
    // beat every four cycles keeps every lane with free slots, so the lanes of a pair take
    // lines in turn.
    settings = fabric::default_fabric();
    settings.fill_latency = 20;
    settings.serve_every = 4;
    set_fabric(settings);
    decode_window();
    fill_decode_pages(10, 12);
    flush_cache();
    sweep(10, 12, 20000);

    // A page of port 0 whose every pointer falls in one region, with fills slow enough that
    // both lanes of the pair park a line for each table entry before the bitmap arrives. The
    // bitmap line's bits follow the parity of the granule number. Every pointer is revoked in
    // the first sweep and live in the second, after a flush. In the third the fill fails, and
    // the lines that found the miss queue full are answered in their slots.
    settings = fabric::default_fabric();
    settings.fill_latency = 300;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(20, 1, store_regions);
    model::parity_bitmap(20);
    model::parity_bitmap(22);
    for (int page = 26; page <= 30; page += 2) begin
      for (int line = 0; line < 64; line++) begin
        value.data = bench::random_line_data();
        value.tags = 4'hF;
        for (int word = 0; word < 4; word++)
          value.data[128*word +: 128] = model::pointer_into(20, page != 30);
        memory[page_line(page, line)] = value;
      end
      if (page == 26)
        fill_error[model::fill_line(47'(20) * 47'd4096)] = SLVERR;
      flush_cache();
      sweep(page, 1, 8000);
      fill_error.delete();
    end

    // Revoked lines again, now every fourth line over two pages of one port, with plain lines
    // between. The lanes then take lines in turn, so one lane gets every parked line and fills
    // its whole miss queue. Each port gets two such sweeps with the parked lines one line
    // apart, and which lane takes them follows from the turn left by the lines before, which
    // the bench does not see.
    for (int trial = 0; trial < 4; trial++) begin
      first = 36 + 4 * trial + trial / 2;
      for (int line = 0; line < 192; line++) begin
        value = plain_line();
        if ((line < 64 || line >= 128) && line % 4 == 2 + (trial == 1 || trial == 2))
          for (int word = 0; word < 4; word++) begin
            value.data[128*word +: 128] = model::pointer_into(20, 1);
            value.tags[word] = 1'b1;
          end
        memory[page_line(first + line / 64, line % 64)] = value;
      end
      flush_cache();
      sweep(first, 3, 8000);
    end

    // The same with the write channel held, over pages 32 and 34 of port 0 and a plain page
    // 33 between them. The first ten lines hit region 20 and change, which takes every
    // write-back credit of both lanes. After them every fourth line stays unchanged and parks
    // on region 22, and the lines between have no tags. The lanes then keep free slots and
    // take lines in turn, so the parked lines gather in one lane and fill its miss queue. They
    // must leave their lane once the bitmap has arrived.
    for (int line = 0; line < 192; line++) begin
      value = plain_line();
      if (line < 10) begin
        value = region_line(20, 1);
      end else if (line < 64 || line >= 128) begin
        if (line % 4 == 2) begin
          value.data[127:0] = model::pointer_into(22, 0);
          value.tags[0] = 1'b1;
        end
      end
      memory[page_line(32 + line / 64, line % 64)] = value;
    end
    fabric_config[0].hold_write_until = NEVER;
    program_range(32, 3);
    start_sweep();
    deadline = cycle + 4000;
    while (cycle < deadline && observed.fill_beats < 2)
      @(posedge clk);
    wait_cycles(150);
    checked = 0;
    for (int line = 10; line < 192; line++)
      if ((line < 64 || line >= 128) && line % 4 == 2) begin
        store = directory::new_store(page_line(32 + line / 64, line % 64), cycle, 0);
        stores[store].expect_miss = 1;
      end
    wait_cycles(200);
    foreach (stores[index])
      if (stores[index].expect_miss && stores[index].response_cycle != 0
          && !directory::read_lately(stores[index].line, stores[index].accept_cycle - 100))
        checked++;
    if (observed.writes > 1 || checked < 8)
      bench::fail($sformatf("held write channel: %0d write-backs presented, %0d parked lines snooped", observed.writes, checked));
    fabric_config[0].hold_write_until = 0;
    wait_done(8000);
    finish_sweep();
  endtask

  task automatic run_commit_race();
    fabric_config_t settings;
    int             port;
    int             page;
    int             offset;
    int             store_a;
    int             store_b;
    line_address_t  line_a;
    line_address_t  line_b;
    longint         release_cycle;
    longint         deadline;
    longint         write_b;
    int             compare_delay;
    int             dropped;
    int             committed;
    int             locks_before;
    int             parked_counts [7];
    settings = fabric::default_fabric();
    settings.read_latency = 20;
    settings.fill_latency = 20;
    settings.b_latency = 10;
    settings.transit = 2;
    settings.order = IN_ORDER;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 1, warm_regions);
    set_regions(1, 15, store_regions);
    reg_write(CTRL, 32'h1);

    // Every lane loads region 0 first, so that A and B always hit and A, the earlier line,
    // is the write-back that waits at the pins.
    fill_warm_pages(30, 2, 4);
    sweep(30, 2, 4000);

    // The home performs a released store twelve cycles late, so that a write-back raised after
    // its drop would be seen ahead of the store.
    perform_delay = 12;
    for (int trial = 0; trial < 22; trial++) begin
      offset = trial / 2 - 6;
      port = trial % 2;
      page = trial;
      for (int line = 0; line < 64; line++)
        memory[page_line(page, line)] = plain_line();
      line_a = page_line(page, 5);
      line_b = page_line(page, 40);
      memory[line_a] = region_line(0, 1);
      memory[line_b] = region_line(0, 1);
      fabric_config[port].hold_write_until = NEVER;
      program_range(page, 1);
      start_sweep();

      // A waits at the pins with AWREADY and WREADY low, B waits in the queue behind it
      deadline = cycle + 2000;
      while (cycle < deadline && !(beat_cycle.exists(line_b) && directory::open_write_of(line_a, cycle) >= 0))
        @(posedge clk);
      wait_cycles(40);
      if (directory::open_write_of(line_a, cycle) < 0 || observed.writes != 1)
        bench::fail($sformatf("trial %0d: the first write-back is not waiting at the pins", trial));

      // a snoop of A while its AWVALID waits must answer wb
      store_a = directory::new_store(line_a, cycle, 1);
      while (cycle < deadline && stores[store_a].response_cycle == 0)
        @(posedge clk);
      if (!stores[store_a].wb)
        bench::fail($sformatf("trial %0d: snoop of a write-back held at the pins answered wb = 0", trial));

      // release the output register at cycle release, with B's snoop at the offset
      release_cycle = cycle + 10;
      store_b = directory::new_store(line_b, release_cycle + offset, 1);
      fabric_config[port].hold_write_until = release_cycle;
      wait_done(3000);
      finish_sweep();

      write_b = 0;
      foreach (writes[index])
        if (writes[index].line == line_b && writes[index].present_cycle >= release_cycle && write_b == 0)
          write_b = writes[index].present_cycle;
      $display("commit race %0d: snoop accepted %0d cycles from the register's release, hit %0d wb %0d, B's AWVALID at %0d",
               trial, stores[store_b].accept_cycle - release_cycle, stores[store_b].hit, stores[store_b].wb,
               write_b == 0 ? 0 : write_b - release_cycle);
      if (stores[store_b].accept_cycle != release_cycle + offset)
        bench::fail($sformatf("trial %0d: the snoop was not accepted in its cycle", trial));
      // The response leaves two registers after the compare, so the compare cycle follows from
      // the measured snoop latency. A compare in the grant cycle or later answers wb.
      compare_delay = int'(stores[store_b].response_cycle - stores[store_b].accept_cycle) - 2;
      if (offset + compare_delay >= 0) begin
        if (!stores[store_b].wb)
          bench::fail($sformatf("trial %0d: snoop compared in or after the grant cycle dropped the write-back", trial));
        if (write_b != release_cycle + 1)
          bench::fail($sformatf("trial %0d: the queued write-back was not presented in the cycle after the register freed",
                         trial));
      end else begin
        if (!stores[store_b].hit || stores[store_b].wb)
          bench::fail($sformatf("trial %0d: snoop compared before the grant cycle did not drop the write-back", trial));
        if (write_b != 0 && (!beat_cycle.exists(line_b) || beat_cycle[line_b] <= stores[store_b].accept_cycle))
          bench::fail($sformatf("trial %0d: write-back of B without a re-read after its drop", trial));
      end
      fabric_config[port].hold_write_until = 0;
    end

    // Three drops of a queued write-back behind one held at the pins, so that the line's fourth
    // read is locked, and the lock lasts until the output register frees and the line is granted
    for (int line = 0; line < 64; line++)
      memory[page_line(44, line)] = plain_line();
    memory[page_line(44, 5)] = region_line(0, 1);
    memory[page_line(44, 40)] = region_line(0, 1);
    program_range(44, 1);
    line_a = bench::sweep_line(0, 5);
    line_b = bench::sweep_line(0, 40);
    triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line_b, target: line_b, delay: 80, interval: 0,
                         remaining: 3, expect_hit: 1});
    fabric_config[0].hold_write_until = NEVER;
    start_sweep();
    deadline = cycle + 4000;
    while (cycle < deadline && lock_count == 0 && !lock_open)
      @(posedge clk);
    wait_cycles(100);
    fabric_config[0].hold_write_until = 0;
    wait_done(4000);
    finish_sweep();
    if (lock_count == 0)
      bench::fail("no locked read after three drops of a queued write-back");

    // A line parked on its own fill, with a snoop from the fill beat leaving the home to a few
    // cycles after the lane's result reaches the queue. Early snoops drop the write-back, late
    // ones find it granted.
    perform_delay = 0;
    for (int line = 0; line < 128; line++)
      memory[page_line(40 + line / 64, line % 64)] = plain_line();
    program_range(40, 2);
    for (int index = 0; index < 24; index++) begin
      line_a = bench::sweep_line(index / 12, 2 + 4 * (index % 12));
      memory[line_a] = region_line(16 + 2 * index, 1);
      triggers.push_back('{kind: EVENT_FILL, bitmap_target: 0, watch: model::fill_line(47'(16 + 2 * index) * 47'd4096),
                           target: line_a, delay: index, interval: 0, remaining: 1, expect_hit: 0});
    end
    start_sweep();
    wait_done(4000);
    finish_sweep();
    dropped = 0;
    committed = 0;
    foreach (stores[index])
      if (stores[index].accept_cycle >= start_write_cycle && bench::line_in_sweep(stores[index].line)) begin
        if (stores[index].hit && !stores[index].wb)
          dropped++;
        if (stores[index].wb)
          committed++;
      end
    $display("snoops around the lane's result: %0d dropped the write-back, %0d found it granted", dropped, committed);
    if (dropped == 0 || committed == 0)
      bench::fail("the snoops around the lane's result did not meet both the queued and the granted write-back");

    // The same three drops of a queued write-back, now on entries above the lowest. Lines parked
    // on a slow fill hold the entries below, and one beat every sixteen cycles lets each plain
    // line leave before the next arrives. Port 0 allocates from the bottom, so A and then B take
    // the entry just above the parked lines.
    settings = fabric::default_fabric();
    settings.read_latency = 20;
    settings.fill_latency = 800;
    settings.b_latency = 10;
    settings.transit = 2;
    settings.serve_every = 16;
    set_fabric(settings);
    parked_counts = '{3, 9, 10, 11, 12, 19, 27};
    foreach (parked_counts[trial]) begin
      page = 46 + 2 * trial;
      for (int line = 0; line < 64; line++)
        memory[page_line(page, line)] = plain_line();
      for (int line = 4; line < 4 + parked_counts[trial]; line++) begin
        memory[page_line(page, line)].data[127:0] = model::pointer_into(17 + 2 * trial, 0);
        memory[page_line(page, line)].tags[0] = 1'b1;
      end
      line_a = page_line(page, 4 + parked_counts[trial]);
      line_b = page_line(page, 6 + parked_counts[trial]);
      memory[line_a] = region_line(0, 1);
      memory[line_b] = region_line(0, 1);
      program_range(page, 1);
      triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line_b, target: line_b, delay: 80, interval: 0,
                           remaining: 3, expect_hit: 1});
      locks_before = lock_count;
      fabric_config[0].hold_write_until = NEVER;
      start_sweep();
      deadline = cycle + 6000;
      while (cycle < deadline && lock_count == locks_before && !lock_open)
        @(posedge clk);
      wait_cycles(100);
      fabric_config[0].hold_write_until = 0;
      wait_done(4000);
      finish_sweep();
      if (lock_count == locks_before)
        bench::fail($sformatf("no locked read after three drops of a queued write-back above %0d parked lines",
                              parked_counts[trial]));
    end
  endtask

  // Every line changed and every lookup hitting, with B two cycles after the write, so that
  // write-backs and their snp_done messages come at full rate on both ports. Every other line
  // is stored to from the cycle its AWVALID rises, which answers wb and holds the store until
  // the line's snp_done.
  task automatic run_done_order(int pages, int b_latency);
    fabric_config_t settings;
    settings = fabric::default_fabric();
    settings.read_latency = 20;
    settings.b_latency = b_latency;
    set_fabric(settings);
    perform_delay = 0;
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 16, warm_regions);
    store_regions.delete();
    reg_write(CTRL, 32'h1);
    flush_cache();
    fill_warm_pages(60, 2, 4);
    sweep(60, 2, 6000);
    sweep(60, 2, 6000);

    for (int page = 64; page < 64 + pages; page++)
      for (int index = 0; index < 64; index++) begin
        memory[page_line(page, index)] = region_line(bench::random_below(16), 1);
        if (index % 2 == 0)
          snoop_on_write[page_line(page, index)] = 1;
      end
    done_bound = 34;
    done_messages = 0;
    done_out_of_order = 0;
    done_overdue = 0;
    done_wait_longest = 0;
    held_store_limit = 2000;
    held_overdue = 0;
    sweep(64, pages, 40 * 64 * pages);
    $display("snp_done over %0d pages, B after %0d cycles: %0d messages, longest %0d cycles after B, %0d out of order, %0d over %0d cycles, %0d stores held until snp_done, %0d held past %0d cycles",
             pages, b_latency, done_messages, done_wait_longest, done_out_of_order, done_overdue, done_bound, wb_then_done,
             held_overdue, held_store_limit);
    $display("FIGURE snp_done_wait_cycles %0d", done_wait_longest);
    if (done_messages < 64 * pages)
      bench::fail($sformatf("%0d snp_done messages checked for %0d write-backs", done_messages, 64 * pages));
    if (wb_then_done == 0)
      bench::fail("no store answered wb and held until its snp_done");
    done_bound = 0;
    held_store_limit = 20000;
  endtask

  task automatic run_snoop_tracker();
    fabric_config_t settings;
    mix_t           mix;
    line_address_t  line;
    settings = fabric::default_fabric();
    settings.read_latency = 30;
    settings.fill_latency = 30;
    settings.b_latency = 20;
    settings.transit = 6;
    settings.order = IN_ORDER;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 64, warm_regions);
    set_regions(0, 64, store_regions);
    reg_write(CTRL, 32'h1);
    fill_warm_pages(0, 2, 1);
    sweep(0, 2, 6000);

    mix = '{pointers: 50, outside: 5, garbage: 0, changed: 60, clustered: 30, cold_per_mille: 0, revoke_each: 0};
    fill_pages(2, 8, mix);
    program_range(2, 8);
    perform_delay = 0;
    background_per_mille = 3;

    // a snoop from six cycles before the beat reaches the pins to three after
    for (int index = 0; index < 20; index++) begin
      line = bench::sweep_line(index % 8, 4 + 2 * index);
      triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: index % 10, interval: 0, remaining: 1,
                           expect_hit: 1});
    end

    // Stores every six cycles after a line's first beat. Between a drop and the re-read's AR
    // the line is held nowhere, so the last of them before the AR finds nothing, and the re-read
    // must then wait in the home for that store.
    for (int index = 0; index < 6; index++) begin
      line = bench::sweep_line(index, 50);
      triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: 1, interval: 6, remaining: 30,
                           expect_hit: 0});
    end

    // every read of one line discarded in its tracker, until the line is read locked
    line = bench::sweep_line(5, 60);
    triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: 2, interval: 0, remaining: 12, expect_hit: 0});

    start_sweep();
    wait_done(20000);
    finish_sweep();
    void'(directory::count_missed_then_read());
    $display("snoop tracker: %0d snoops hit, %0d re-reads, %0d locked reads (longest stall %0d cycles), %0d reads just after a missed snoop",
             observed.hit_responses, observed.rereads, lock_count, lock_longest, missed_then_read);
    if (lock_count == 0)
      bench::fail("no locked read after repeated tracker discards");
    if (missed_then_read == 0)
      bench::fail("no re-read issued just after a snoop that found nothing");

    // Every line of an odd page changes, and every third one is snooped while it sits in its
    // lane at each read until it is read locked, with one beat every four cycles and re-reads
    // served as soon as they are ready. The lines that wait for a lock hold their entries
    // meanwhile, so that the drops fall on many of port 1's entries.
    background_per_mille = 0;
    fabric_config[1].serve_every = 4;
    fabric_config[1].order = ANY_ORDER;
    mix.changed = 100;
    fill_pages(11, 1, mix);
    program_range(11, 1);
    for (int index = 0; index < 64; index += 3) begin
      line = bench::sweep_line(0, index);
      triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: settings.transit + 3,
                           interval: 0, remaining: 6, expect_hit: 1});
    end
    start_sweep();
    wait_done(20000);
    finish_sweep();
    $display("snoops in the lanes: %0d snoops hit, %0d re-reads", observed.hit_responses, observed.rereads);
  endtask

  // A line snooped in its read tracker at each of its first reads, as its beat leaves the home
  // four cycles from the pins, so that each beat is discarded and the third drop locks the next
  // read
  function automatic void snoop_reads(line_address_t line, int reads);
    triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: 0,
                         interval: 0, remaining: reads, expect_hit: 1});
  endfunction

  // The three ways in which a locked read has been seen to hold snp_ready low past the bound of
  // the integration notes, each with AR, AW and W always ready. The directory model checks every
  // lock against the bound from the run's own latencies.
  task automatic run_lock_bounds();
    fabric_config_t settings;
    line_t          value;
    line_address_t  line;
    int             locks_before;
    int             region;

    // Every tracker of port 0 busy with a slow re-read when the lock is chosen. Line 2 of the
    // page is dropped three times and the 48 lines after it twice, and single-line reads other
    // than the locked one take 300 cycles.
    settings = fabric::default_fabric();
    settings.read_latency = 10;
    settings.reread_latency = 300;
    settings.fill_latency = 52;
    settings.b_latency = 10;
    set_fabric(settings);
    program_window(heap_aligned, 512, bitmap_address);
    set_regions(0, 16, warm_regions);
    set_regions(300, 64, store_regions);
    store_next = 0;
    reg_write(CTRL, 32'h1);
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    for (int index = 0; index < 64; index++)
      memory[page_line(22, index)] = plain_line();
    for (int index = 2; index < 52; index++) begin
      if (index == 3)
        continue;
      line = page_line(22, index);
      memory[line] = region_line(index % 16, 1);
      snoop_reads(line, index == 2 ? 3 : 2);
    end
    locks_before = lock_count;
    sweep(22, 1, 8000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("trackers busy with slow re-reads: no locked read");

    // A cold cache with every lookup of every line in a region of its own. The locked line's
    // last store points into regions that no lane holds, so its locked read misses behind the
    // lines parked in its lane.
    settings = fabric::default_fabric();
    settings.read_latency = 30;
    settings.fill_latency = 60;
    settings.b_latency = 30;
    set_fabric(settings);
    flush_cache();
    region = 0;
    for (int index = 0; index < 64; index++) begin
      value.data = bench::random_line_data();
      value.tags = 4'hF;
      for (int word = 0; word < 4; word++) begin
        value.data[128*word +: 128] = model::pointer_into(region, word == 0);
        region++;
      end
      memory[page_line(24, index)] = value;
    end
    snoop_reads(page_line(24, 6), 3);
    locks_before = lock_count;
    sweep(24, 1, 20000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("locked line parked behind cold lines: no locked read");

    // Every line changed and every lookup hitting, with B 250 cycles after the write, so that the
    // pending-write lists stay full and the lanes' write-back credits come back slowly. Eight
    // lines of port 1 are locked in turn.
    settings = fabric::default_fabric();
    settings.read_latency = 40;
    settings.b_latency = 250;
    set_fabric(settings);
    set_regions(0, 16, store_regions);
    store_next = 0;
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    for (int page = 26; page < 32; page++)
      for (int index = 0; index < 64; index++)
        memory[page_line(page, index)] = region_line(bench::random_below(16), 1);
    for (int index = 0; index < 8; index++)
      snoop_reads(page_line(27 + 2 * (index % 3), 5 + 7 * index), 3);
    locks_before = lock_count;
    sweep(26, 6, 40000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("write-back credits held by younger lines: no locked read");

    // The same on port 0, whose locks alternate between lanes 0 and 1. Each locked line hits
    // throughout, so it finishes in its line slot and must take the lane's next write-back
    // credit from there.
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    for (int page = 26; page < 32; page++)
      for (int index = 0; index < 64; index++)
        memory[page_line(page, index)] = region_line(bench::random_below(16), 1);
    for (int index = 0; index < 8; index++)
      snoop_reads(page_line(26 + 2 * (index % 3), 5 + 7 * index), 3);
    locks_before = lock_count;
    sweep(26, 6, 40000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("changed locked lines of port 0 hitting in their slots: no locked read");

    // The cold case again with B one cycle after the write, which leaves the bound little
    // room beyond the locked line's own fill rounds. Each store to a locked line points words
    // 0 and 1 into warm regions and word 2 into a cold region of its own, so the locked line's
    // last unresolved lookup is word 2, and its miss must still take the next free fill slot
    // ahead of other lines' misses. Lines 6 and 7 are locked in turn, which port 0 gives to its
    // two lanes. On port 1 the lanes fall the other way, so page 33 locks lines 6 to 9.
    settings = fabric::default_fabric();
    settings.read_latency = 30;
    settings.fill_latency = 60;
    settings.b_latency = 1;
    settings.order = ANY_ORDER;
    settings.serve_every = 3;
    set_fabric(settings);
    for (int page = 32; page < 34; page++) begin
      flush_cache();
      fill_warm_pages(20, 2, 4);
      sweep(20, 2, 6000);
      store_regions.delete();
      for (int index = 0; index < 32; index++) begin
        store_regions.push_back(index % 16);
        store_regions.push_back((index + 5) % 16);
        store_regions.push_back(300 + index);
      end
      store_next = 0;
      region = 16;
      for (int index = 0; index < 64; index++) begin
        value.data = bench::random_line_data();
        value.tags = 4'hF;
        for (int word = 0; word < 4; word++) begin
          value.data[128*word +: 128] = model::pointer_into(region, word == 0);
          region++;
        end
        memory[page_line(page, index)] = value;
      end
      for (int index = 6; index < (page == 32 ? 8 : 10); index++)
        snoop_reads(page_line(page, index), 3);
      locks_before = lock_count;
      sweep(page, 1, 20000);
      triggers.delete();
      if (lock_count < locks_before + (page == 32 ? 2 : 4))
        bench::fail($sformatf("locked lines of page %0d parked behind cold lines with a short B: %0d locked reads",
                              page, lock_count - locks_before));
    end

    // The cold page once more, with the stores to the locked lines pointing into warm regions.
    // Each locked line then hits among lines parked on their fills, finishes in whichever line
    // slot it was given and must take the lane's next write-back credit from there. Twelve
    // lines in a row are locked in turn, so that the locked lines meet several slots of both
    // lanes.
    settings.b_latency = 30;
    set_fabric(settings);
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    set_regions(0, 16, store_regions);
    store_next = 0;
    region = 16;
    for (int index = 0; index < 64; index++) begin
      value.data = bench::random_line_data();
      value.tags = 4'hF;
      for (int word = 0; word < 4; word++) begin
        value.data[128*word +: 128] = model::pointer_into(region, word == 0);
        region++;
      end
      memory[page_line(34, index)] = value;
    end
    for (int index = 2; index < 14; index++)
      snoop_reads(page_line(34, index), 3);
    locks_before = lock_count;
    sweep(34, 1, 20000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("locked line hitting among parked cold lines: no locked read");

    // Review row T1. The locked line misses in regions 460, 473, 486 and 499, one bitmap line
    // each, while its lane's fill slots are busy with the four-region lines near the start of
    // pages 44, 46 and 48, and the unchanged lines after them point into region 499 and join
    // that fill. Only every other cycle is served, so that drops are converted between page
    // beats and the lock falls while the bursts still run, and B comes after one cycle, which
    // leaves no room from the pending-write row. The excess depends on where the joining lines
    // start, so five starts are run.
    settings = fabric::default_fabric();
    settings.order = ANY_ORDER;
    settings.serve_every = 2;
    settings.b_latency = 1;
    set_fabric(settings);
    for (int first_joining = 20; first_joining <= 28; first_joining += 2) begin
      flush_cache();
      fill_warm_pages(20, 2, 4);
      sweep(20, 2, 6000);

      value.data = bench::random_line_data();
      value.tags = 4'hF;
      for (int word = 0; word < 4; word++)
        value.data[128*word +: 128] = model::pointer_into(460 + 13 * word, word == 0);
      store_value[page_line(42, 6)] = value;
      region = 16;
      for (int page = 42; page < 49; page++)
        for (int index = 0; index < 64; index++) begin
          value = plain_line();
          if (page % 2 == 0 && page > 42 && index >= first_joining) begin
            value.tags = 4'hF;
            for (int word = 0; word < 4; word++)
              value.data[128*word +: 128] = model::pointer_into(499, 0);
          end else if (page % 2 == 0 && page > 42 && index % 8 == 0) begin
            value.tags = 4'hF;
            for (int word = 0; word < 4; word++) begin
              value.data[128*word +: 128] = model::pointer_into(region, 0);
              region++;
            end
          end
          memory[page_line(page, index)] = value;
        end

      snoop_reads(page_line(42, 6), 3);
      locks_before = lock_count;
      sweep(42, 7, 20000);
      triggers.delete();
      store_value.delete();
      if (lock_count == locks_before)
        bench::fail($sformatf("locked line whose last fill is joined from line %0d on: no locked read", first_joining));
    end

    // Every line changed and every lookup hitting again, now with a short fill and a B of 150
    // cycles, so that the pending-write lists stay full and a locked line that finds no
    // write-back credit waits for a second B. No fill returns while snp_ready is low, so Lf at the
    // pins is 0 and any Lb above 57 puts that wait past the bound.
    settings = fabric::default_fabric();
    settings.read_latency = 40;
    settings.fill_latency = 20;
    settings.b_latency = 150;
    set_fabric(settings);
    set_regions(0, 16, store_regions);
    store_next = 0;
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    for (int page = 36; page < 42; page++)
      for (int index = 0; index < 64; index++)
        memory[page_line(page, index)] = region_line(bench::random_below(16), 1);
    for (int page = 36; page < 42; page++)
      for (int index = 3; index < 64; index += 8)
        triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: page_line(page, index), target: page_line(page, index),
                             delay: settings.transit + 3, interval: 0, remaining: 6, expect_hit: 1});
    locks_before = lock_count;
    sweep(36, 6, 40000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("every line changed with a short fill and a long B: no locked read");

    // cold lines among changed ones
    // The same with B at 250 cycles and every other line of each lane cold, its four lookups in
    // regions of their own. The port hands its lines to the two lanes in turn, so the pattern
    // goes by pairs. A cold line leaves its slot with its lookups unresolved, which a locked line
    // waiting for a write-back credit may then find in the slot beside it.
    settings.b_latency = 250;
    set_fabric(settings);
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);
    region = 0;
    for (int page = 36; page < 42; page++)
      for (int index = 0; index < 64; index++)
        if (index / 2 % 2 == 1) begin
          memory[page_line(page, index)] = region_line(bench::random_below(16), 1);
        end else begin
          value.data = bench::random_line_data();
          value.tags = 4'hF;
          for (int word = 0; word < 4; word++) begin
            value.data[128*word +: 128] = model::pointer_into(100 + region % 384, word == 0);
            region++;
          end
          memory[page_line(page, index)] = value;
        end
    for (int page = 36; page < 42; page++)
      for (int index = 3; index < 64; index += 8)
        triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: page_line(page, index), target: page_line(page, index),
                             delay: settings.transit + 3, interval: 0, remaining: 6, expect_hit: 1});
    locks_before = lock_count;
    sweep(36, 6, 20000);
    triggers.delete();
    if (lock_count == locks_before)
      bench::fail("cold lines among changed ones with a long B: no locked read");

    // locked line alone in its lane
    // Page 35 holds no tagged word except in lines 0 and 1, one for each lane of port 1, whose
    // four lookups take all four fill slots of their lane for 300 cycles. The locked line finds
    // its lane otherwise empty, so it takes line slot 0, and its misses bounce until a slot frees.
    settings = fabric::default_fabric();
    settings.read_latency = 30;
    settings.fill_latency = 300;
    settings.b_latency = 30;
    set_fabric(settings);
    flush_cache();
    region = 100;
    for (int index = 0; index < 64; index++) begin
      value = plain_line();
      if (index < 2) begin
        value.tags = 4'hF;
        for (int word = 0; word < 4; word++) begin
          value.data[128*word +: 128] = model::pointer_into(region, 0);
          region++;
        end
      end
      memory[page_line(35, index)] = value;
    end
    value.data = bench::random_line_data();
    value.tags = 4'hF;
    for (int word = 0; word < 4; word++)
      value.data[128*word +: 128] = model::pointer_into(120 + word, word == 0);
    store_value[page_line(35, 6)] = value;
    snoop_reads(page_line(35, 6), 3);
    locks_before = lock_count;
    sweep(35, 1, 6000);
    triggers.delete();
    store_value.delete();
    if (lock_count == locks_before)
      bench::fail("locked line alone in its lane behind busy fill slots: no locked read");
  endtask

  // locked line behind busy fill slots
  typedef struct {
    int fill_latency;
    int first_joining;
    bit every_line;
    int pages;
    int order;
    int read_latency;
    int reread_latency;
    int b_latency;
  } slots_case_t;

  function automatic slots_case_t fixed_slots_case(int fill_latency, int first_joining, bit every_line);
    fabric_config_t defaults;
    slots_case_t    slots_case;
    defaults = fabric::default_fabric();
    slots_case.fill_latency = fill_latency;
    slots_case.first_joining = first_joining;
    slots_case.every_line = every_line;
    slots_case.pages = 16;
    slots_case.order = defaults.order;
    slots_case.read_latency = 5;
    slots_case.reread_latency = 2;
    slots_case.b_latency = 1;
    return slots_case;
  endfunction

  function automatic string slots_case_text(slots_case_t slots_case);
    string order;
    case (slots_case.order)
      IN_ORDER:    order = "in order";
      ANY_ORDER:   order = "any order";
      FILLS_FIRST: order = "fills first";
      default:     order = $sformatf("order %0d", slots_case.order);
    endcase
    return $sformatf("fill %0d, read %0d, re-read %0d, B %0d, %s, joining from line %0d, %s, %0d pages",
                     slots_case.fill_latency, slots_case.read_latency, slots_case.reread_latency,
                     slots_case.b_latency, order, slots_case.first_joining,
                     slots_case.every_line ? "every line" : "even lines", slots_case.pages);
  endfunction

  // Every lookup of the joining lines misses in regions 400 to 403, one bitmap line in each
  // bank, so each lane of port 0 opens all four fill slots for them and every later joining
  // line waits on all four. The locked line's store points into four more cold regions, so it
  // needs every slot again after those fills have been answered, one capability a cycle. The
  // joining lines close the last port 0 page, and with re-reads back after a few cycles the lock
  // falls a few cycles after that page's last beat.
  task automatic lock_behind_slots(slots_case_t slots_case);
    fabric_config_t settings;
    line_t          value;
    line_address_t  locked;
    int             position;
    int             locks_before;

    settings = fabric::default_fabric();
    settings.order = slots_case.order;
    settings.read_latency = slots_case.read_latency;
    settings.reread_latency = slots_case.reread_latency;
    settings.fill_latency = slots_case.fill_latency;
    settings.b_latency = slots_case.b_latency;
    set_fabric(settings);
    flush_cache();
    fill_warm_pages(20, 2, 4);
    sweep(20, 2, 6000);

    // locked line
    locked = page_line(50, 2);
    value.data = bench::random_line_data();
    value.tags = 4'hF;
    for (int word = 0; word < 4; word++)
      value.data[128*word +: 128] = model::pointer_into(300 + 13 * word, word == 0);
    store_value[locked] = value;

    // joining lines
    // Only even lines join unless every_line is set. The port hands its lines to its two lanes
    // in turn, so even lines load one lane more than the other.
    for (int page = 50; page < 50 + slots_case.pages; page++)
      for (int index = 0; index < 64; index++) begin
        value = plain_line();
        position = (page - 50) * 64 + index;
        if (page % 2 == 0 && position >= slots_case.first_joining && (slots_case.every_line || index % 2 == 0)) begin
          value.tags = 4'hF;
          for (int word = 0; word < 4; word++)
            value.data[128*word +: 128] = model::pointer_into(400 + word, word == 0);
        end
        memory[page_line(page, index)] = value;
      end

    snoop_reads(locked, 3);
    locks_before = lock_count;
    sweep(50, slots_case.pages, 40000);
    triggers.delete();
    store_value.delete();
    if (lock_count == locks_before)
      bench::fail($sformatf("locked line behind busy fill slots (%s): no locked read", slots_case_text(slots_case)));
  endtask

  // Fills long and short against the locked line's own read, with the joining lines starting
  // where the lock found the most of them waiting at each of two to four decoders
  task automatic run_lock_slots();
    slots_case_t cases [$];
    slots_case_t slots_case;
    slots_case_t least_case;
    string       least_name;
    longint      room_before;
    int          orders [3];

    program_window(heap_aligned, 512, bitmap_address);
    set_regions(0, 16, warm_regions);
    set_regions(0, 16, store_regions);
    reg_write(CTRL, 32'h1);

    // fixed cases
    for (int first_joining = 904; first_joining <= 928; first_joining += 8)
      cases.push_back(fixed_slots_case(200, first_joining, 0));
    cases.push_back(fixed_slots_case(200, 928, 1));
    cases.push_back(fixed_slots_case(40, 924, 0));
    cases.push_back(fixed_slots_case(40, 932, 0));
    foreach (cases[index]) begin
      room_before = lock_least_room;
      lock_behind_slots(cases[index]);
      if (lock_least_room < room_before) begin
        least_case = cases[index];
        least_name = $sformatf("fixed case %0d", index + 1);
      end
    end

    // drawn rounds
    // Rounds take 1,200 to 4,300 cycles and about 2,500 on average, so 50 of them end the run
    // near cycle 142,000, well inside the watchdog's 200,000. The serve order is drawn as well,
    // since interleaved beats of different reads gave the stalls closest to the bound.
    orders = '{IN_ORDER, ANY_ORDER, FILLS_FIRST};
    for (int round = 0; round < 50; round++) begin
      slots_case.fill_latency = 40 + bench::random_below(261);
      slots_case.first_joining = 800 + bench::random_below(288);
      slots_case.every_line = bench::chance(50);
      slots_case.pages = 16 + bench::random_below(3);
      slots_case.order = orders[bench::random_below(3)];
      slots_case.read_latency = 5 + bench::random_below(6);
      slots_case.reread_latency = 1 + bench::random_below(10);
      slots_case.b_latency = 1 + bench::random_below(3);
      room_before = lock_least_room;
      lock_behind_slots(slots_case);
      if (lock_least_room < room_before) begin
        least_case = slots_case;
        least_name = $sformatf("drawn round %0d", round + 1);
      end
    end

    $display("locked line behind busy fill slots: %0d locked reads, longest stall %0d cycles (bound %0d), smallest room under the bound %0d cycles (stall %0d, bound %0d)",
             lock_count, lock_longest, lock_longest_bound, lock_least_room, lock_least_room_stall, lock_least_room_bound);
    if (least_name != "")
      $display("locked line behind busy fill slots, smallest room in %s: stall %0d, bound %0d (%s)",
               least_name, lock_least_room_stall, lock_least_room_bound, slots_case_text(least_case));
  endtask

  task automatic run_bank_conflict();
    fabric_config_t settings;
    line_t          value;
    real            rate;
    int             region;
    settings = fabric::default_fabric();
    set_fabric(settings);
    program_window(heap_aligned, 512, bitmap_address);
    set_regions(0, 16, warm_regions);
    reg_write(CTRL, 32'h1);
    fill_warm_pages(0, 2, 4);
    sweep(0, 2, 6000);
    sweep(0, 2, 6000);

    // every line's four bases in one 4 KiB region, at full rate
    for (int page = 2; page < 18; page++)
      for (int line = 0; line < 64; line++) begin
        region = warm_regions[bench::random_below(16)];
        memory[page_line(page, line)] = region_line(region, bench::chance(25));
      end
    sweep(2, 16, 20000);
    rate = line_rate(16 * 64, observed.first_beat, observed.last_beat);
    $display("one region per line: %0.3f lines per cycle, %0d fills", rate, observed.fills);
    if (rate < 1.95)
      bench::fail($sformatf("rate %0.3f lines per cycle with one region per line, below 1.95", rate));

    // fills landing between lookups of one set: a cold region, the region 1 MiB above it that
    // shares its set, and warm lines around them
    for (int page = 18; page < 22; page++)
      for (int line = 0; line < 64; line++) begin
        region = 16 + (line / 8 + 8 * (page - 18)) % 16;
        case (line % 8)
          0, 2, 5: value = region_line(region, bench::chance(50));
          1, 4:    value = region_line(region + 256, bench::chance(50));
          default: begin
            region = warm_regions[bench::random_below(16)];
            value = region_line(region, bench::chance(50));
          end
        endcase
        memory[page_line(page, line)] = value;
      end
    sweep(18, 4, 20000);
    $display("fills between lookups of one set: %0d fills, %0d lookups", observed.fills, observed.lookups);

    // Words 0, 1 and 3 of every line in region 5 and word 2 in region 1, both in bank 1. Word 2
    // then issues alone, and word 3 shares its row with word 0 of the lane's next line, which
    // takes the bank's second port.
    for (int page = 22; page < 24; page++)
      for (int line = 0; line < 64; line++) begin
        value.data = bench::random_line_data();
        value.tags = 4'hF;
        for (int word = 0; word < 4; word++)
          value.data[128*word +: 128] = model::pointer_into(word == 2 ? 1 : 5, bench::chance(25));
        memory[page_line(page, line)] = value;
      end
    sweep(22, 2, 20000);
    $display("rows shared across lines: %0d re-reads, %0d fills", observed.rereads, observed.fills);
  endtask

  task automatic run_parked();
    fabric_config_t settings;
    line_t          value;
    longint         deadline;
    int             parity;
    int             pair;
    settings = fabric::default_fabric();
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 1, warm_regions);
    reg_write(CTRL, 32'h1);
    fill_warm_pages(0, 2, 4);
    sweep(0, 2, 4000);

    // One pair of lines in every four parks on one fill, changed and unchanged in turn, so that
    // each lane holds seven parked lines of both kinds. The fill returns while plain lines still
    // stream through the slots, and the parked lines then leave between them.
    for (int line = 0; line < 192; line++) begin
      value = plain_line();
      pair = line / 2;
      if (line >= 8 && line < 64 && pair % 4 == 0) begin
        value.data[127:0] = model::pointer_into(40, pair % 8 == 4);
        value.tags[0] = 1'b1;
      end
      memory[page_line(2 + line / 64, line % 64)] = value;
    end
    sweep(2, 3, 4000);

    // With the write channel held, five changed lines take every write-back credit of one lane,
    // and fourteen more in that lane park on one fill and stay parked once it has answered them.
    // A later line whose only lookup is word 1 misses on another region, so its fill gets the
    // freed fill slot and its line the next miss queue entry, and it must still leave. Every
    // second line carries the pattern, and the two sweeps give it to each lane of port 0 in turn.
    settings.serve_every = 2;
    settings.fill_latency = 100;
    set_fabric(settings);
    for (parity = 0; parity < 2; parity++) begin
      for (int line = 0; line < 64; line++)
        memory[page_line(7, line)] = plain_line();
      for (int line = 0; line < 128; line++) begin
        value = plain_line();
        pair = line / 2;
        if (line % 2 == parity) begin
          if (pair < 5) begin
            value = region_line(0, 1);
          end else if (pair < 19) begin
            value.data[127:0] = model::pointer_into(41 + 2 * parity, 1);
            value.tags[0] = 1'b1;
          end else if (pair == 60) begin
            value.data[255:128] = model::pointer_into(42 + 2 * parity, 0);
            value.tags[1] = 1'b1;
          end
        end
        memory[page_line(6 + 2 * (line / 64), line % 64)] = value;
      end
      fabric_config[0].hold_write_until = NEVER;
      program_range(6, 3);
      start_sweep();
      deadline = cycle + 4000;
      while (cycle < deadline && !beat_cycle.exists(page_line(8, 63)))
        @(posedge clk);
      wait_cycles(300);
      if (observed.writes > 1)
        bench::fail($sformatf("held write channel: %0d write-backs presented", observed.writes));
      fabric_config[0].hold_write_until = 0;
      wait_done(8000);
      finish_sweep();
    end
  endtask

  task automatic run_errors();
    fabric_config_t settings;
    mix_t           mix;
    logic [31:0]    status;
    line_address_t  line;
    logic [46:0]    offset;
    longint         deadline;
    settings = fabric::default_fabric();
    settings.read_latency = 30;
    settings.fill_latency = 30;
    settings.b_latency = 20;
    settings.serve_percent = 70;
    settings.exokay_percent = 10;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 48, warm_regions);
    cold_regions.delete();
    reg_write(CTRL, 32'h1);

    // The regions of the failing fills are never loaded. The others are, so that no sweep beat is
    // discarded and the read errors can be counted exactly.
    flush_cache();
    fill_warm_pages(10, 2, 1);
    sweep(10, 2, 6000);
    reg_write(STATUS, DONE);

    mix = '{pointers: 50, outside: 5, garbage: 5, changed: 50, clustered: 30, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 6, mix);
    mix.changed = 100;
    program_range(0, 6);

    // SLVERR and DECERR on sweep beats of changed lines. The first is snooped on its way, so
    // that the error is taken from its re-read, and so are lines after it, whose re-reads go
    // out before that beat returns.
    line = bench::sweep_line(0, 10);
    memory[line] = model::make_line(mix);
    read_error[line] = SLVERR;
    for (int index = 10; index < 42; index += 4) begin
      line = bench::sweep_line(0, index);
      triggers.push_back('{kind: EVENT_SERVE, bitmap_target: 0, watch: line, target: line, delay: 0, interval: 0,
                           remaining: 1, expect_hit: 1});
    end
    line = bench::sweep_line(3, 20);
    memory[line] = model::make_line(mix);
    read_error[line] = DECERR;

    // Fills that fail, with several lines waiting on each. The lines waiting on the first also
    // hold a revoked pointer that hits, so that each would be written back but for the failure.
    offset = 47'(48) * 47'd4096;
    fill_error[model::fill_line(offset)] = SLVERR;
    for (int index = 5; index < 21; index++) begin
      memory[bench::sweep_line(1, index)].data[127:0] = model::pointer_into(48, index % 2);
      memory[bench::sweep_line(1, index)].data[383:256] = model::pointer_into(index, 1);
      memory[bench::sweep_line(1, index)].tags[0] = 1'b1;
      memory[bench::sweep_line(1, index)].tags[2] = 1'b1;
    end
    offset = 47'(50) * 47'd4096;
    fill_error[model::fill_line(offset)] = DECERR;
    for (int index = 30; index < 34; index++) begin
      memory[bench::sweep_line(4, index)].data[255:128] = model::pointer_into(50, 1);
      memory[bench::sweep_line(4, index)].tags[1] = 1'b1;
    end

    // B errors on changed lines
    line = bench::sweep_line(2, 7);
    memory[line] = model::make_line(mix);
    write_error[line] = SLVERR;
    line = bench::sweep_line(5, 44);
    memory[line] = model::make_line(mix);
    write_error[line] = DECERR;

    start_sweep();
    deadline = cycle + 20000;
    while (cycle < deadline && observed.first_error_cycle == 0)
      @(posedge clk);
    wait_cycles(40);
    if (!irq_seen)
      bench::fail("irq not raised 40 cycles after the first error response");
    wait_done(20000);
    finish_sweep();
    $display("errors: %0d sweep beats, %0d fill beats and %0d B responses with an error",
             observed.read_error_beats, observed.fill_error_beats, observed.b_errors);
    if (observed.read_error_beats < 2 || observed.fill_error_beats < 2 || observed.b_errors != 2)
      bench::fail("not every injected error reached the pins");

    // W1C, one bit at a time, with irq held by the bits left
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h1E, "STATUS after writing zeros");
    reg_write(STATUS, 32'h4);
    reg_expect(STATUS, 32'h1A, "STATUS after clearing READ_ERR");
    reg_write(STATUS, 32'h18);
    reg_expect(STATUS, 32'h02, "STATUS after clearing FILL_ERR and WRITE_ERR");
    wait_cycles(4);
    if (!irq_seen)
      bench::fail("irq low with DONE still set");
    reg_write(STATUS, DONE);
    reg_read(STATUS, status);
    wait_cycles(4);
    if (status != 32'h0 || irq_seen)
      bench::fail($sformatf("STATUS %h and irq %0d after clearing every bit", status, irq_seen));

    // One fill of region 60's bitmap line fails, while lines that look up that region keep
    // arriving. Lines 2 and 3 of page 8 start a fill in each lane of port 0, and lines 16 to 45
    // each hold a revoked pointer into the region and a live one into a loaded region. A line
    // whose beat reaches the pins after the failed beat looks up after the failure, so it must
    // miss, fill again and be swept. Lines that waited on the failed fill may end either way.
    settings = fabric::default_fabric();
    settings.fill_latency = 20;
    set_fabric(settings);
    for (int page = 8; page < 11; page++)
      for (int index = 0; index < 64; index++)
        memory[page_line(page, index)] = plain_line();
    for (int index = 2; index < 46; index++) begin
      if (index >= 4 && index < 16)
        continue;
      line = page_line(8, index);
      memory[line].data[127:0] = model::pointer_into(60, 1);
      memory[line].data[255:128] = model::pointer_into(index, 0);
      memory[line].tags = 4'b0011;
    end
    offset = 47'(60) * 47'd4096;
    fill_error_once[model::fill_line(offset)] = DECERR;
    program_range(8, 3);
    start_sweep();
    wait_done(8000);
    finish_sweep();
    if (!fill_failed_once.exists(model::fill_line(offset)))
      bench::fail("the fill of region 60 never failed");
    else
      for (int index = 16; index < 46; index++) begin
        line = page_line(8, index);
        if (beat_cycle[line] > fill_failed_once[model::fill_line(offset)]
            && (memory[line] != model::swept(start_value[line]) || !write_count.exists(line)))
          bench::fail($sformatf("line %h, whose beat came %0d cycles after the failed fill of its bitmap line, was not swept",
                                line, beat_cycle[line] - fill_failed_once[model::fill_line(offset)]));
      end
    reg_write(STATUS, 32'h1E);
  endtask

  task automatic run_reset_main();
    fabric_config_t settings;
    mix_t           mix;
    logic [31:0]    status;
    longint         deadline;
    longint         release_cycle;
    int             snoop;
    settings = fabric::default_fabric();
    settings.b_latency = 60;
    settings.b_jitter = 30;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 64, warm_regions);
    set_regions(0, 64, store_regions);
    reg_write(CTRL, 32'h1);
    mix = '{pointers: 50, outside: 5, garbage: 0, changed: 50, clustered: 50, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 8, mix);
    perform_delay = 2;
    background_per_mille = 5;

    // rst_n with bursts and write-backs outstanding, a START written while it is low
    program_range(0, 8);
    start_sweep();
    deadline = cycle + 10000;
    while (cycle < deadline && !(observed.sweep_beats >= 150 && observed.b_responses + 3 <= observed.writes))
      @(posedge clk);
    bench::note($sformatf("rst_n asserted after %0d beats, %0d write-backs, %0d B", observed.sweep_beats,
                   observed.writes, observed.b_responses));
    main_reset_request = 1;
    wait_cycles(6);
    reg_expect(STATUS, 32'h0, "STATUS during rst_n");
    reg_expect(LINES_READ, 32'h0, "LINES_READ during rst_n");
    reg_write(CMD, START);
    wait_cycles(4);
    main_reset_request = 0;
    release_cycle = cycle;
    snoop = directory::new_store(bench::sweep_line(2, 9), cycle, 0);
    wait_cycles(80);
    if (stores[snoop].response_cycle == 0 || stores[snoop].hit)
      bench::fail("snoop presented in the first cycle after rst_n not answered with hit = 0");
    reg_expect(STATUS, 32'h0, "STATUS after a START written during rst_n");

    // again, with a snoop and a START in the first cycle after
    program_range(0, 8);
    start_sweep();
    deadline = cycle + 10000;
    while (cycle < deadline && !(observed.sweep_beats >= 200 && observed.b_responses + 2 <= observed.writes))
      @(posedge clk);
    main_reset_request = 1;
    wait_cycles(10);
    main_reset_request = 0;
    release_cycle = cycle;
    snoop = directory::new_store(bench::sweep_line(5, 33), cycle, 0);
    start_sweep();
    if (start_write_cycle > release_cycle + 4)
      bench::fail($sformatf("START handshake %0d cycles after the release of rst_n", start_write_cycle - release_cycle));
    reg_read(STATUS, status);
    if (!status[0] && !status[1])
      bench::fail("START written in the first cycle after rst_n was not taken");
    wait_done(20000);
    finish_sweep();
    if (stores[snoop].hit)
      bench::fail("snoop presented in the first cycle after rst_n answered hit = 1");
  endtask

  task automatic run_reset_lite();
    fabric_config_t settings;
    mix_t           mix;
    logic [31:0]    status;
    longint         deadline;
    settings = fabric::default_fabric();
    settings.serve_percent = 50;
    set_fabric(settings);
    program_window(heap_aligned, 64, bitmap_address);
    set_regions(0, 64, warm_regions);
    reg_write(CTRL, 32'h1);
    mix = '{pointers: 50, outside: 5, garbage: 0, changed: 40, clustered: 50, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 8, mix);
    program_range(0, 8);
    start_sweep();
    deadline = cycle + 10000;
    while (cycle < deadline && observed.sweep_beats < 100)
      @(posedge clk);

    // lite_rst_n alone, then a STATUS read presented at its release
    lite_reset_request = 1;
    wait_cycles(10);
    lite_reset_request = 0;
    reg_read(STATUS, status);
    if (lite_wait_points != 2)
      bench::fail($sformatf("STATUS read after lite_rst_n accepted after %0d lite_clk cycles, expected in the second",
                     lite_wait_points));
    if (!status[0])
      bench::fail($sformatf("STATUS %h in the first access after lite_rst_n, the sweep should be running", status));
    wait_cycles(4);
    if (irq_seen)
      bench::fail("irq high after lite_rst_n cleared IRQ_EN");
    reg_expect(CTRL, 32'h0, "CTRL after lite_rst_n");
    reg_expect(PAGE_BASE_LO, 32'h0, "PAGE_BASE_LO after lite_rst_n");
    reg_expect(PAGE_BASE_HI, 32'h0, "PAGE_BASE_HI after lite_rst_n");
    reg_expect(PAGE_COUNT, 32'h0, "PAGE_COUNT after lite_rst_n");
    reg_expect(HEAP_BASE_HI, 32'h0, "HEAP_BASE_HI after lite_rst_n");
    reg_expect(HEAP_LIMIT_HI, 32'h0, "HEAP_LIMIT_HI after lite_rst_n");
    reg_expect(BITMAP_BASE_HI, 32'h0, "BITMAP_BASE_HI after lite_rst_n");

    // the sweep finishes with its own copy of the configuration
    wait_done(20000);
    finish_sweep();
    reg_write(CTRL, 32'h1);
    wait_cycles(4);
    if (!irq_seen)
      bench::fail("irq low after IRQ_EN was set again with DONE set");
    reg_write(STATUS, DONE);
    wait_cycles(4);
    if (irq_seen)
      bench::fail("irq high after DONE was cleared");
  endtask

  task automatic run_hot_line();
    fabric_config_t settings;
    mix_t           mix;
    line_address_t  hot;
    line_address_t  line;
    int             wb_count;
    int             missed;
    settings = fabric::default_fabric();
    set_fabric(settings);
    program_window(heap_aligned, 128, bitmap_address);
    set_regions(0, 64, warm_regions);
    set_regions(64, 64, store_regions);
    reg_write(CTRL, 32'h1);
    flush_cache();
    mix = '{pointers: 50, outside: 0, garbage: 0, changed: 25, clustered: 50, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 6, mix);
    program_range(0, 6);
    hot = bench::sweep_line(1, 17);
    memory[hot] = model::make_store_value();

    // A store to the hot line every eight cycles for the whole sweep. Each single-line read of
    // it also brings a store to the bitmap line that its lane fills from, which waits unaccepted
    // while the read is locked.
    perform_delay = 0;
    periodic_line = hot;
    periodic_interval = 8;
    periodic_next = cycle;
    triggers.push_back('{kind: EVENT_READ, bitmap_target: 1, watch: hot, target: '0, delay: 1, interval: 0,
                         remaining: 16, expect_hit: 0});
    start_sweep();
    wait_done(20000);
    periodic_interval = 0;
    finish_sweep();
    wb_count = 0;
    foreach (stores[index])
      if (stores[index].line == hot && stores[index].wb)
        wb_count++;
    $display("hot line: %0d stores, %0d answered wb, %0d locked reads (longest stall %0d cycles), %0d write-backs of it",
             stores.size(), wb_count, lock_count, lock_longest, write_count.exists(hot) ? write_count[hot] : 0);
    if (lock_count == 0)
      bench::fail("the hot line was never read locked");
    if (wb_count == 0 || wb_then_done == 0)
      bench::fail("no store to the hot line was answered wb = 1 and released by snp_done");
    if (!write_count.exists(hot))
      bench::fail("the hot line was never written back");
    if (fills_past_held_store == 0)
      bench::fail("no fill was served while a store waited for snp_ready");

    // B one cycle after the write, with snoops from the AW to seven cycles after it, so that
    // compares meet the B in the port input register and the snp_done on its way
    settings.b_latency = 1;
    set_fabric(settings);
    mix.changed = 100;
    fill_pages(10, 2, mix);
    program_range(10, 2);
    for (int index = 0; index < 32; index++) begin
      line = bench::sweep_line(index / 16, 3 + 4 * (index % 16));
      triggers.push_back('{kind: EVENT_WRITE, bitmap_target: 0, watch: line, target: line, delay: index % 8,
                           interval: 0, remaining: 1, expect_hit: 0});
    end
    start_sweep();
    wait_done(6000);
    finish_sweep();
    wb_count = 0;
    missed = 0;
    foreach (stores[index])
      if (stores[index].accept_cycle >= start_write_cycle && bench::line_in_sweep(stores[index].line)) begin
        if (stores[index].wb)
          wb_count++;
        else if (!stores[index].hit)
          missed++;
      end
    $display("snoops around a short B: %0d answered wb, %0d found the write-back completed", wb_count, missed);
    if (wb_count == 0 || missed == 0)
      bench::fail("the snoops around a short B did not meet both the pending and the completed write-back");

    // B responses of both ports in one cycle, once with port 1 and once with port 0 returning
    // three more in the cycles after
    settings.b_latency = 30;
    set_fabric(settings);
    done_pair(20, 1);
    done_pair(22, 0);
  endtask

  // One port has a single write-back and the other four. Their B responses are held and then
  // returned from one cycle on, one a cycle on each port. The first snp_done of each port must
  // leave in consecutive cycles, in either order, although the busier port goes on asking.
  task automatic done_pair(int page, int busy_port);
    longint return_cycle;
    longint deadline;
    int     single;
    int     first;
    for (int line = 0; line < 128; line++)
      memory[page_line(page + line / 64, line % 64)] = plain_line();
    for (int index = 0; index < 4; index++)
      memory[page_line(page + busy_port, 8 + 8 * index)] = region_line(0, 1);
    memory[page_line(page + 1 - busy_port, 8)] = region_line(0, 1);
    fabric_config[0].hold_b_until = NEVER;
    fabric_config[1].hold_b_until = NEVER;
    program_range(page, 2);
    start_sweep();
    deadline = cycle + 4000;
    while (cycle < deadline && b_queue[0].size() + b_queue[1].size() < 5)
      @(posedge clk);
    return_cycle = cycle + 2;
    for (int port = 0; port < 2; port++)
      foreach (b_queue[port][position])
        if (writes[b_queue[port][position]].b_due >= return_cycle)
          return_cycle = writes[b_queue[port][position]].b_due + 1;
    fabric_config[0].hold_b_until = return_cycle;
    fabric_config[1].hold_b_until = return_cycle;
    wait_done(4000);
    finish_sweep();
    single = -1;
    first = -1;
    foreach (writes[index])
      if (writes[index].b_seen && writes[index].b_cycle == return_cycle) begin
        if (writes[index].port == busy_port)
          first = index;
        else
          single = index;
      end
    if (single < 0 || first < 0)
      bench::fail($sformatf("B responses of both ports not returned in cycle %0d", return_cycle));
    else if (writes[single].done_cycle - writes[first].done_cycle != 1
             && writes[first].done_cycle - writes[single].done_cycle != 1)
      bench::fail($sformatf("B of both ports in one cycle: snp_done of port %0d at +%0d and of port %0d at +%0d",
                            1 - busy_port, writes[single].done_cycle - return_cycle, busy_port,
                            writes[first].done_cycle - return_cycle));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [9];
    logic [11:0] read_only [17];
    logic [11:0] config_register [10];
    logic [31:0] config_mask [10];
    mix_t        mix;

    // values after reset
    reg_expect(ID, 32'h5253_4501, "ID");
    reg_expect(CTRL, 32'h0, "CTRL after reset");
    reg_expect(CMD, 32'h0, "CMD");
    reg_expect(STATUS, 32'h0, "STATUS after reset");
    config_register = '{PAGE_BASE_LO, PAGE_BASE_HI, PAGE_COUNT, HEAP_BASE_LO, HEAP_BASE_HI, HEAP_LIMIT_LO,
                        HEAP_LIMIT_HI, BITMAP_BASE_LO, BITMAP_BASE_HI, CTRL};
    config_mask = '{32'hFFFF_F000, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_FFFF, 32'hFFFF_FFF0,
                    32'h0000_FFFF, 32'hFFFF_FFC0, 32'h0000_FFFF, 32'h0000_0001};
    read_only = '{LINES_READ, LINES_WRITTEN, CAPS_REVOKED, LOOKUP_MISSES, FILLS, REREADS, READ_ERRORS,
                  FILL_ERRORS, WRITE_ERRORS, TABLE_PEAK, SWEEP_CYCLES, READ_ERR_ADDR_LO, READ_ERR_ADDR_HI,
                  FILL_ERR_ADDR_LO, FILL_ERR_ADDR_HI, WRITE_ERR_ADDR_LO, WRITE_ERR_ADDR_HI};
    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h06C, 12'h088, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (config_register[index])
      reg_expect(config_register[index], 32'h0, "configuration register after reset");
    foreach (read_only[index])
      reg_expect(read_only[index], 32'h0, "read-only register after reset");

    // configuration registers keep their own bits, honour the strobes, and reset to zero
    foreach (config_register[index]) begin
      reg_write(config_register[index], 32'hFFFF_FFFF);
      reg_expect(config_register[index], config_mask[index], "all ones written");
      reg_write(config_register[index], 32'h5A5A_A5A5);
      reg_expect(config_register[index], 32'h5A5A_A5A5 & config_mask[index], "pattern written");
      reg_write(config_register[index], 32'hC3C3_3C3C, 4'b0110);
      reg_expect(config_register[index], 32'h5AC3_3CA5 & config_mask[index], "middle bytes written");
      reg_write(config_register[index], 32'h0);
      reg_expect(config_register[index], 32'h0, "zero written");
    end

    // read-only registers ignore writes, unmapped offsets answer SLVERR
    reg_write(ID, 32'hFFFF_FFFF);
    reg_expect(ID, 32'h5253_4501, "ID after a write");
    foreach (read_only[index]) begin
      reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_expect(read_only[index], 32'h0, "read-only register after a write");
    end
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
      reg_read(unmapped[index], value, SLVERR);
      if (value != 32'h0)
        bench::fail($sformatf("unmapped offset %h reads %h", unmapped[index], value));
    end
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones while idle");

    // a sweep with IRQ_EN clear, and START, FLUSH and configuration writes while it runs
    set_fabric(fabric::default_fabric());
    program_window(heap_aligned, 8, bitmap_address);
    set_regions(0, 2, warm_regions);
    mix = '{pointers: 75, outside: 0, garbage: 0, changed: 50, clustered: 0, cold_per_mille: 0, revoke_each: 0};
    fill_pages(0, 6, mix);
    program_range(0, 2);
    reg_write(CMD, START, 4'b1110);
    wait_cycles(40);
    reg_expect(STATUS, 32'h0, "STATUS after a START written without strobe 0");
    start_sweep();
    reg_read(STATUS, status);
    if (!status[0])
      bench::fail("BUSY not set right after START");
    reg_write(CMD, START);
    reg_write(CMD, FLUSH);
    reg_write(HEAP_BASE_HI, 32'h0000_1357);
    reg_write(PAGE_COUNT, 32'd7);
    wait_done(8000);
    finish_sweep();
    reg_expect(LINES_READ, 32'd128, "LINES_READ after START written while busy");
    if (irq_seen)
      bench::fail("irq high with IRQ_EN clear");
    reg_write(CTRL, 32'h1);
    wait_cycles(4);
    if (!irq_seen)
      bench::fail("irq low with IRQ_EN and DONE set");
    reg_write(STATUS, 32'hFFFF_FFFD);
    reg_expect(STATUS, DONE, "STATUS after writing ones to every bit but DONE");
    reg_write(STATUS, DONE, 4'b1110);
    reg_expect(STATUS, DONE, "STATUS after a clear without strobe 0");
    reg_write(STATUS, DONE);
    reg_expect(STATUS, 32'h0, "STATUS after clearing DONE");
    wait_cycles(4);
    if (irq_seen)
      bench::fail("irq high after DONE was cleared");
    reg_write(HEAP_BASE_HI, {16'd0, heap_base[47:32]});

    // the cache kept its lines across the FLUSH written while busy
    program_range(2, 2);
    start_sweep();
    wait_done(8000);
    finish_sweep();
    reg_expect(FILLS, 32'h0, "FILLS of a sweep over cached regions");
    reg_expect(LOOKUP_MISSES, 32'h0, "LOOKUP_MISSES of a sweep over cached regions");
    reg_write(STATUS, DONE);

    // FLUSH, and a START while the flush runs is ignored
    reg_write(CMD, FLUSH);
    reg_read(STATUS, status);
    if (!status[0])
      bench::fail("BUSY not set while the flush runs");
    reg_write(CMD, START);
    while (status[0]) begin
      wait_cycles(8);
      reg_read(STATUS, status);
    end
    if (status != 32'h0)
      bench::fail("START written during FLUSH was taken");
    reg_write(CMD, START | FLUSH);
    reg_read(STATUS, status);
    while (status[0]) begin
      wait_cycles(8);
      reg_read(STATUS, status);
    end
    if (status != 32'h0)
      bench::fail("START written together with FLUSH was taken");

    // after the flush every region misses again
    program_range(4, 2);
    start_sweep();
    wait_done(8000);
    finish_sweep();
    if (observed.fills == 0)
      bench::fail("no fills after FLUSH");

    // an empty range completes at once
    program_range(6, 0);
    start_sweep();
    wait_done(2000);
    finish_sweep();
    if (observed.page_reads != 0)
      bench::fail("reads for an empty range");
  endtask

  // start and end of a run
  task automatic finish_run();
    if (!main_reset_request) begin
      if (response_queue.size() != 0)
        bench::fail($sformatf("%0d snoops never answered", response_queue.size()));
      if (open_writes.size() != 0)
        bench::fail($sformatf("%0d write-backs without snp_done", open_writes.size()));
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  always @(posedge clk)
    if (clock_started && cycle > watchdog_limit) begin
      bench::fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_limit));
      finish_run();
    end

  initial begin : main_sequence
    string test;
    int    seed;

    // bench state at time zero
    cycle = 0;
    error_count = 0;
    trace = 0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    lite_clken = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    main_reset_request = 1;
    main_reset_cycles = 0;
    cycles_since_release = 0;
    lite_reset_request = 1;
    lite_reset_points = 0;
    irq_seen = 0;
    irq_enable = 0;
    lite_state = LITE_IDLE;
    lite_request = 0;
    lite_complete = 0;
    lite_aborted = 0;
    lite_handshake_cycle = 0;
    lite_wait_points = 0;
    lite_b_waiting = 0;
    lite_r_waiting = 0;
    lite_idle_pins();
    port_drive[0] = '0;
    port_drive[1] = '0;
    snoop_drive = '0;
    start_write_cycle = 0;
    done_seen_cycle = 0;
    watchdog_limit = 200000;
    memory.delete();
    bench::clear_records();
    fabric::fabric_reset();
    directory::directory_clear();
    set_fabric(fabric::default_fabric());
    warm_regions.delete();
    cold_regions.delete();
    store_regions.delete();
    cold_next = 0;
    store_next = 0;
    serial = 0;
    fills_past_held_store = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    bench::seed_random(seed);
    $display("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);

    // both resets from the start, long enough for the lanes' own reset flops
    wait_cycles(16);
    main_reset_request = 0;
    lite_reset_request = 0;
    wait_cycles(8);

    choose_addresses(test == "cold" || test == "errors" || test == "reset_lite" || test == "hot_line"
                     || test == "registers");
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      // The workload run gives the activity for power and drop, so it holds the sustained
      // workload alone. The burst and the further draws start from the caches that the
      // sustained workload leaves, so this run repeats it first on its addresses, then
      // flushes and takes the all-changed case on inverted addresses.
      "all_changed": begin
        run_workload();
        workload_transients();
        flush_cache();
        choose_addresses(1);
        run_all_changed();
      end
      "cold": begin
        run_cold();
        run_stored_examples();
      end
      "commit_race": begin
        run_commit_race();
        run_done_order(128, 2);
      end
      "snoop_tracker": begin
        run_snoop_tracker();
        run_lock_bounds();
      end
      // Sign-off takes twelve runs at most, so the parked-line cases share this one and go
      // first, from reset. Their bitmap differs from the bank cases', so the caches are
      // flushed between the two.
      "bank_conflict": begin
        run_parked();
        flush_cache();
        run_bank_conflict();
      end
      "errors": run_errors();
      "reset_main": run_reset_main();
      "reset_lite": run_reset_lite();
      "hot_line": run_hot_line();
      "registers": run_registers();
      // outside sign-off's twelve runs, with make top-bench-lock-slots
      "lock_slots": run_lock_slots();
      default: bench::fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(16);
    finish_run();
  end

endmodule
