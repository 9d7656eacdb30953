// One-entry holding register for a valid/ready channel, with both sides driven from flops
module rse_hold_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_payload,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic in_take;

  assign in_take = in_valid && in_ready;

  // A request is taken only into an empty register, so the channel carries one request
  // every other cycle.
  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= in_take || (out_valid && !out_ready);
      in_ready <= !in_take && (!out_valid || out_ready);
    end

  logic payload_clk;

  rse_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk)
    out_payload <= in_payload;

endmodule
