// Four-state reset check of rse_top
module rse_xcheck_tb;

  import rse_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;

  // clock, resets, mode
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_clken = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic irq;

  always #5 clk = ~clk;

  always @(posedge clk)
    lite_clken <= !lite_clken;

  // fabric port 0
  logic         f0_arvalid;
  logic         f0_arready = 1'b1;
  logic [3:0]   f0_arid;
  logic [47:0]  f0_araddr;
  logic [7:0]   f0_arlen;
  logic         f0_rvalid = 1'b0;
  logic         f0_rready;
  logic [3:0]   f0_rid = '0;
  logic [511:0] f0_rdata = '0;
  logic [3:0]   f0_ruser = '0;
  logic [1:0]   f0_rresp = '0;
  logic         f0_rlast = 1'b0;
  logic         f0_awvalid;
  logic         f0_awready = 1'b1;
  logic [3:0]   f0_awid;
  logic [47:0]  f0_awaddr;
  logic         f0_wvalid;
  logic         f0_wready = 1'b1;
  logic [511:0] f0_wdata;
  logic [3:0]   f0_wuser;
  logic         f0_bvalid = 1'b0;
  logic         f0_bready;
  logic [3:0]   f0_bid = '0;
  logic [1:0]   f0_bresp = '0;

  // fabric port 1
  logic         f1_arvalid;
  logic         f1_arready = 1'b1;
  logic [3:0]   f1_arid;
  logic [47:0]  f1_araddr;
  logic [7:0]   f1_arlen;
  logic         f1_rvalid = 1'b0;
  logic         f1_rready;
  logic [3:0]   f1_rid = '0;
  logic [511:0] f1_rdata = '0;
  logic [3:0]   f1_ruser = '0;
  logic [1:0]   f1_rresp = '0;
  logic         f1_rlast = 1'b0;
  logic         f1_awvalid;
  logic         f1_awready = 1'b1;
  logic [3:0]   f1_awid;
  logic [47:0]  f1_awaddr;
  logic         f1_wvalid;
  logic         f1_wready = 1'b1;
  logic [511:0] f1_wdata;
  logic [3:0]   f1_wuser;
  logic         f1_bvalid = 1'b0;
  logic         f1_bready;
  logic [3:0]   f1_bid = '0;
  logic [1:0]   f1_bresp = '0;

  // snoop
  logic        snp_valid = 1'b0;
  logic        snp_ready;
  logic [41:0] snp_addr = '0;
  logic        snp_rsp_valid;
  logic        snp_rsp_hit;
  logic        snp_rsp_wb;
  logic        snp_done_valid;
  logic [41:0] snp_done_addr;

  // AXI4-Lite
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

  rse_top u_dut (.*);

  int failures = 0;
  bit reported [string];

  // Each output is reported once, at its first unknown value.
  task automatic check_output(input string name, input logic [1:0] value, input string phase);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("XCHECK %s is %b %s", name, value, phase);
      end
    end
  endtask

  task automatic check_outputs(input string phase);
    check_output("irq", 2'(irq), phase);
    check_output("f0_arvalid", 2'(f0_arvalid), phase);
    check_output("f0_rready", 2'(f0_rready), phase);
    check_output("f0_awvalid", 2'(f0_awvalid), phase);
    check_output("f0_wvalid", 2'(f0_wvalid), phase);
    check_output("f0_bready", 2'(f0_bready), phase);
    check_output("f1_arvalid", 2'(f1_arvalid), phase);
    check_output("f1_rready", 2'(f1_rready), phase);
    check_output("f1_awvalid", 2'(f1_awvalid), phase);
    check_output("f1_wvalid", 2'(f1_wvalid), phase);
    check_output("f1_bready", 2'(f1_bready), phase);
    check_output("snp_ready", 2'(snp_ready), phase);
    check_output("snp_rsp_valid", 2'(snp_rsp_valid), phase);
    check_output("snp_rsp_hit", 2'(snp_rsp_hit), phase);
    check_output("snp_rsp_wb", 2'(snp_rsp_wb), phase);
    check_output("snp_done_valid", 2'(snp_done_valid), phase);
    check_output("lite_awready", 2'(lite_awready), phase);
    check_output("lite_wready", 2'(lite_wready), phase);
    check_output("lite_bvalid", 2'(lite_bvalid), phase);
    check_output("lite_bresp", lite_bresp, phase);
    check_output("lite_arready", 2'(lite_arready), phase);
    check_output("lite_rvalid", 2'(lite_rvalid), phase);
    check_output("lite_rresp", lite_rresp, phase);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    check_outputs("at the end of reset");

    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      check_outputs($sformatf("%0d cycles after reset", cycle));
    end

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown output samples", failures);
    $finish;
  end

endmodule
