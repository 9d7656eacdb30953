// Scan shift through every chain of the routed top and lanes
module rse_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;

  // top pins, every input low but the scan controls
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_clken = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic irq;

  logic f0_arvalid, f0_arready = 1'b0;
  logic [3:0] f0_arid;
  logic [47:0] f0_araddr;
  logic [7:0] f0_arlen;
  logic f0_rvalid = 1'b0, f0_rready;
  logic [3:0] f0_rid = '0;
  logic [511:0] f0_rdata = '0;
  logic [3:0] f0_ruser = '0;
  logic [1:0] f0_rresp = '0;
  logic f0_rlast = 1'b0;
  logic f0_awvalid, f0_awready = 1'b0;
  logic [3:0] f0_awid;
  logic [47:0] f0_awaddr;
  logic f0_wvalid, f0_wready = 1'b0;
  logic [511:0] f0_wdata;
  logic [3:0] f0_wuser;
  logic f0_bvalid = 1'b0, f0_bready;
  logic [3:0] f0_bid = '0;
  logic [1:0] f0_bresp = '0;

  logic f1_arvalid, f1_arready = 1'b0;
  logic [3:0] f1_arid;
  logic [47:0] f1_araddr;
  logic [7:0] f1_arlen;
  logic f1_rvalid = 1'b0, f1_rready;
  logic [3:0] f1_rid = '0;
  logic [511:0] f1_rdata = '0;
  logic [3:0] f1_ruser = '0;
  logic [1:0] f1_rresp = '0;
  logic f1_rlast = 1'b0;
  logic f1_awvalid, f1_awready = 1'b0;
  logic [3:0] f1_awid;
  logic [47:0] f1_awaddr;
  logic f1_wvalid, f1_wready = 1'b0;
  logic [511:0] f1_wdata;
  logic [3:0] f1_wuser;
  logic f1_bvalid = 1'b0, f1_bready;
  logic [3:0] f1_bid = '0;
  logic [1:0] f1_bresp = '0;

  logic snp_valid = 1'b0, snp_ready;
  logic [41:0] snp_addr = '0;
  logic snp_rsp_valid, snp_rsp_hit, snp_rsp_wb;
  logic snp_done_valid;
  logic [41:0] snp_done_addr;

  logic lite_awvalid = 1'b0, lite_awready;
  logic [11:0] lite_awaddr = '0;
  logic lite_wvalid = 1'b0, lite_wready;
  logic [31:0] lite_wdata = '0;
  logic [3:0] lite_wstrb = '0;
  logic lite_bvalid, lite_bready = 1'b0;
  logic [1:0] lite_bresp;
  logic lite_arvalid = 1'b0, lite_arready;
  logic [11:0] lite_araddr = '0;
  logic lite_rvalid, lite_rready = 1'b0;
  logic [31:0] lite_rdata;
  logic [1:0] lite_rresp;

  rse_top dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // pattern and results
  int compare_cycles;
  int cycles;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failures;

  function automatic void check_outputs();
    int reached [SCAN_CHAINS];
    if (CHAINS != SCAN_CHAINS) begin
      $error("%0d chains traced for %0d scan ports", CHAINS, SCAN_CHAINS);
      failures++;
    end
    foreach (CHAIN_OUTPUT[chain])
      reached[CHAIN_OUTPUT[chain]]++;
    foreach (reached[port])
      if (reached[port] != 1) begin
        $error("scan_out[%0d] ends %0d traced chains", port, reached[port]);
        failures++;
      end
  endfunction

  // One bit per chain goes in before each rising edge. After the edge of cycle p the output of
  // a chain of length L shows the bit that went in at cycle p - L + 1, so it is checked at the
  // next falling edge, once the chain is full.
  task automatic compare(int cycle);
    int   first;
    logic seen;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first = cycle - CHAIN_LENGTH[chain] + 1;
      if (first < 0)
        continue;
      seen = scan_out[CHAIN_OUTPUT[chain]];
      expected = pattern[chain][first] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if ($isunknown(seen)) begin
        unknown[chain]++;
        if (unknown[chain] + mismatches[chain] <= 3)
          $display("chain %0d: scan_out[%0d] is %b at cycle %0d", chain, CHAIN_OUTPUT[chain], seen, cycle);
      end else if (seen !== expected) begin
        mismatches[chain]++;
        if (unknown[chain] + mismatches[chain] <= 3)
          $display("chain %0d: scan_out[%0d] is %b at cycle %0d, expected %b (bit %0d)", chain, CHAIN_OUTPUT[chain],
                   seen, cycle, expected, first);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("compare=%d", compare_cycles))
      compare_cycles = 256;
    cycles = LONGEST + compare_cycles;
    $display("scan shift: %0d chains, longest %0d, %0d cycles at %0.1f ns", CHAINS, LONGEST, cycles, PERIOD_NS);
    check_outputs();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain].push_back(1'($urandom));

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare(cycle);
      if (cycle + 1 < cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, chain, CHAIN_OUTPUT[chain], CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "not inverted",
               compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < compare_cycles)
        failures++;
    end
    if (failures != 0) begin
      $error("%0d chains or ports failed", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
