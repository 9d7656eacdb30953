// Two-entry register slice for a valid/ready channel, with both sides driven from flops
module rse_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_payload,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_payload;
  logic             in_take;
  logic             out_load;
  logic             skid_next;

  assign in_take = in_valid && in_ready;
  assign out_load = out_ready || !out_valid;
  assign skid_next = out_load ? 1'b0 : (skid_valid || in_take);

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= skid_valid || in_take;
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end

  always_ff @(posedge clk)
    if (out_load)
      out_payload <= skid_valid ? skid_payload : in_payload;

  always_ff @(posedge clk)
    if (in_take && !out_load)
      skid_payload <= in_payload;

endmodule
