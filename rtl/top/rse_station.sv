// Register station on a spine bus
module rse_station #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload
);

  always_ff @(posedge clk)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;

  // payload
  if (GATED) begin : g_gated
    logic payload_clk;

    rse_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (test_mode),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk)
      out_payload <= in_payload;
  end else begin : g_plain
    always_ff @(posedge clk)
      if (in_valid)
        out_payload <= in_payload;
  end

endmodule
