// Miss queue: the tags, table entry and capability states of parked lines. Entry m owns rows
// 2m and 2m+1 of the park macro, which the result stage writes and reads.
module rse_miss_queue
  import rse_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,

  // line parked by the result stage
  input  logic                        park_valid,
  input  logic [MISS_BITS-1:0]        park_index,
  input  line_t                       park_line,

  // answers from fill data
  input  logic                        answer_valid,
  input  logic [MISS_BITS-1:0]        answer_index,
  input  logic [rse_pkg::CAPS-1:0]    answer_mask,
  input  logic [rse_pkg::CAPS-1:0]    answer_revoke,
  input  logic                        answer_fail,

  // line leaving
  input  logic                        retire_valid,
  input  logic [MISS_BITS-1:0]        retire_index,

  output logic [MISS_LINES-1:0]       line_valid,
  output line_t [MISS_LINES-1:0]      line,
  output logic [MISS_LINES-1:0]       finished,
  output logic                        free_any,
  output logic [MISS_BITS-1:0]        free_index
);

  localparam int CAPS = rse_pkg::CAPS;

  // free entry
  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    for (int m = MISS_LINES - 1; m >= 0; m--)
      if (!line_valid[m]) begin
        free_any = 1'b1;
        free_index = MISS_BITS'(m);
      end
  end

  // finished lines
  always_comb
    for (int m = 0; m < MISS_LINES; m++) begin
      finished[m] = line_valid[m];
      for (int w = 0; w < CAPS; w++)
        if (line[m].caps[w].state == CAP_LOOKUP || line[m].caps[w].state == CAP_WAIT)
          finished[m] = 1'b0;
    end

  always_ff @(posedge clk)
    for (int m = 0; m < MISS_LINES; m++)
      if (!reset_n)
        line_valid[m] <= 1'b0;
      else if (retire_valid && retire_index == MISS_BITS'(m))
        line_valid[m] <= 1'b0;
      else if (park_valid && park_index == MISS_BITS'(m))
        line_valid[m] <= 1'b1;

  // entries
  for (genvar m = 0; m < MISS_LINES; m++) begin : g_entry
    logic  load;
    logic  answer;
    logic  entry_clock;
    line_t answered;
    line_t stored;

    assign load = park_valid && park_index == MISS_BITS'(m);
    assign answer = answer_valid && answer_index == MISS_BITS'(m);

    always_comb begin
      answered = stored;
      for (int w = 0; w < CAPS; w++)
        if (answer && answer_mask[w]) begin
          answered.caps[w].state = answer_fail ? CAP_FAIL : CAP_DONE;
          answered.caps[w].revoke = answer_revoke[w];
        end
    end

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || answer),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= load ? park_line : answered;

    assign line[m] = stored;
  end

endmodule
