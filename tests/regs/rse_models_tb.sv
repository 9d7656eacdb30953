// Bench for the clock gate and SRAM wrappers with their macro models
module rse_models_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // clock gate
  logic enable;
  logic test_enable;
  logic gated_clk;
  int gated_edges;

  rse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges <= gated_edges + 1;

  // memories
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata_wide;
  logic [27:0]  rdata_narrow;
  logic [255:0] expect_wide [64];
  logic [27:0]  expect_narrow [64];

  rse_sram_64x256 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  rse_sram_64x28 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[27:0]),
    .rdata (rdata_narrow)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  initial begin
    logic [255:0] held_wide;
    logic [27:0]  held_narrow;

    enable = 1'b0;
    test_enable = 1'b0;
    gated_edges = 0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;

    // gate passes one edge per enabled cycle
    repeat (4) @(posedge clk);
    check(gated_edges == 0, "gated clock ran while disabled");
    @(negedge clk);
    enable = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    check(gated_edges == 6, $sformatf("expected 6 gated edges, saw %0d", gated_edges));
    @(negedge clk);
    enable = 1'b0;
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == 3, "test_enable did not open the gate");
    @(negedge clk);
    test_enable = 1'b0;
    gated_edges = 0;

    // enable glitch while the clock is high must not reach the output
    @(posedge clk);
    #1 enable = 1'b1;
    #2 enable = 1'b0;
    @(posedge clk);
    #1;
    check(gated_edges == 0, "enable change during high phase leaked");
    check(gated_clk == 1'b0, "gated clock high while disabled");

    // fill both memories
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 6'(row);
      for (int word = 0; word < 8; word++)
        wdata[32*word +: 32] = $urandom;
      expect_wide[row] = wdata;
      expect_narrow[row] = wdata[27:0];
    end

    // read back in a scrambled order
    for (int step = 0; step < 64; step++) begin
      int row;
      row = (step * 37 + 11) % 64;
      @(negedge clk);
      ce = 1'b1;
      we = 1'b0;
      addr = 6'(row);
      @(negedge clk);
      ce = 1'b0;
      check(rdata_wide == expect_wide[row], $sformatf("wide row %0d", row));
      check(rdata_narrow == expect_narrow[row], $sformatf("narrow row %0d", row));
    end

    // output holds through idle cycles and writes
    held_wide = rdata_wide;
    held_narrow = rdata_narrow;
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    addr = 6'd3;
    wdata = ~wdata;
    @(negedge clk);
    ce = 1'b0;
    @(negedge clk);
    check(rdata_wide == held_wide, "wide output changed on a write");
    check(rdata_narrow == held_narrow, "narrow output changed on a write");

    // write then read the same row
    @(negedge clk);
    ce = 1'b1;
    we = 1'b0;
    addr = 6'd3;
    @(negedge clk);
    ce = 1'b0;
    check(rdata_wide == wdata, "wide row 3 after rewrite");
    check(rdata_narrow == wdata[27:0], "narrow row 3 after rewrite");

    if (errors == 0)
      $display("PASS rse_models_tb");
    else
      $error("rse_models_tb: %0d errors", errors);
    $finish;
  end

endmodule
