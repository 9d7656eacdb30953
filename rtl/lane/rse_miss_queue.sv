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
  input  logic [MISS_LINES-1:0]       answer_line,
  input  logic [rse_pkg::CAPS-1:0]    answer_word,
  input  logic [FILL_BITS-1:0]        answer_fill,
  input  logic                        answer_revoke,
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
  // What a parked line keeps is written once, when it parks. Only the capability states and
  // revoke bits change afterwards, so they have a clock gate of their own.
  for (genvar m = 0; m < MISS_LINES; m++) begin : g_entry
    logic                                   load;
    logic                                   answer;
    logic                                   line_clock;
    logic                                   state_clock;
    logic [rse_pkg::ENTRY_BITS-1:0]         entry;
    logic [CAPS-1:0]                        tags;
    logic                                   error;
    logic [CAPS-1:0][FILL_BITS-1:0]         fill;
    logic [CAPS-1:0][GRANULE_BITS-1:0]      granule;
    logic [CAPS-1:0][1:0]                   state;
    logic [CAPS-1:0]                        revoke;

    assign load = park_valid && park_index == MISS_BITS'(m);
    assign answer = answer_valid && answer_line[m];

    rse_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (line_clock)
    );

    rse_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (load || answer),
      .test_enable (test_mode),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge line_clock) begin
      entry <= park_line.entry;
      tags <= park_line.tags;
      error <= park_line.error;
      for (int w = 0; w < CAPS; w++) begin
        fill[w] <= park_line.caps[w].fill;
        granule[w] <= park_line.caps[w].granule;
      end
    end

    always_ff @(posedge state_clock)
      for (int w = 0; w < CAPS; w++)
        if (load) begin
          state[w] <= park_line.caps[w].state;
          revoke[w] <= park_line.caps[w].revoke;
        end else if (answer && answer_word[w] && state[w] == CAP_WAIT && fill[w] == answer_fill) begin
          state[w] <= answer_fail ? CAP_FAIL : CAP_DONE;
          revoke[w] <= answer_revoke;
        end

    always_comb begin
      line[m].entry = entry;
      line[m].tags = tags;
      line[m].error = error;
      for (int w = 0; w < CAPS; w++) begin
        line[m].caps[w].state = state[w];
        line[m].caps[w].revoke = revoke[w];
        line[m].caps[w].fill = fill[w];
        line[m].caps[w].granule = granule[w];
      end
    end
  end

endmodule
