// Lowest set request as a one-hot grant, with a prefix OR of logarithmic depth
module rse_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] below;

  // below[i] is set when a request under bit i is set
  always_comb begin
    below = request << 1;
    for (int distance = 1; distance < WIDTH; distance = distance * 2)
      below = below | (below << distance);
  end

  assign grant = request & ~below;
  assign any = request != '0;

endmodule
