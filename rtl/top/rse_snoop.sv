// Snoop port: input, response and output registers, and the snp_done messages
module rse_snoop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // pins
  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic [41:0] snp_addr,
  output logic        snp_rsp_valid,
  output logic        snp_rsp_hit,
  output logic        snp_rsp_wb,
  output logic        snp_done_valid,
  output logic [41:0] snp_done_addr,

  // compare stage
  input  logic        block,
  output logic        compare_valid,
  output logic [41:0] compare_line,
  output logic        drained,
  input  logic        compare_hit,
  input  logic        compare_wb,

  // completed writes of both ports
  input  logic [1:0]  done_request,
  input  logic [1:0][41:0] done_line,
  output logic [1:0]  done_grant
);

  // input register
  logic snoop_valid_q;
  logic ready_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      snoop_valid_q <= 1'b0;
      ready_q <= 1'b0;
      snp_ready <= 1'b0;
    end else begin
      snoop_valid_q <= snp_valid;
      ready_q <= snp_ready;
      snp_ready <= !block;
    end

  logic line_clk;

  rse_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (snp_valid),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk)
    compare_line <= snp_addr;

  assign compare_valid = snoop_valid_q && ready_q;

  // A lock may issue its read once snp_ready has been low for a cycle, because the last snoop
  // accepted before that has then been compared.
  assign drained = !ready_q;

  // response and output registers
  logic response_valid_q;
  logic response_hit_q;
  logic response_wb_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_hit_q <= 1'b0;
      response_wb_q <= 1'b0;
      snp_rsp_valid <= 1'b0;
      snp_rsp_hit <= 1'b0;
      snp_rsp_wb <= 1'b0;
    end else begin
      response_valid_q <= compare_valid;
      response_hit_q <= compare_valid && compare_hit;
      response_wb_q <= compare_valid && compare_wb;
      snp_rsp_valid <= response_valid_q;
      snp_rsp_hit <= response_hit_q;
      snp_rsp_wb <= response_wb_q;
    end

  // done messages, one per cycle, ports taking turns
  logic        done_prefer_second;
  logic        done_valid_q;
  logic [41:0] done_line_q;

  assign done_grant[0] = done_request[0] && (!done_request[1] || !done_prefer_second);
  assign done_grant[1] = done_request[1] && !done_grant[0];

  always_ff @(posedge clk)
    if (!rst_n) begin
      done_prefer_second <= 1'b0;
      done_valid_q <= 1'b0;
      snp_done_valid <= 1'b0;
    end else begin
      if (done_request == 2'b11)
        done_prefer_second <= done_grant[0];
      done_valid_q <= done_request != 2'b00;
      snp_done_valid <= done_valid_q;
    end

  logic done_clk;
  logic done_out_clk;

  rse_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_request != 2'b00),
    .test_enable (test_mode),
    .gated_clk   (done_clk)
  );

  rse_clock_gate u_done_out_gate (
    .clk         (clk),
    .enable      (done_valid_q),
    .test_enable (test_mode),
    .gated_clk   (done_out_clk)
  );

  always_ff @(posedge done_clk)
    done_line_q <= done_grant[1] ? done_line[1] : done_line[0];

  // Held inverted, so that the flop's inverted output drives the pins directly.
  logic [41:0] done_addr_n;

  always_ff @(posedge done_out_clk)
    done_addr_n <= ~done_line_q;

  assign snp_done_addr = ~done_addr_n;

endmodule
