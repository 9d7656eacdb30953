// Read trackers of one fabric port.
// A tracker is taken when a sweep AR is loaded into the AR register, and its number is the
// ARID. A page tracker counts its 64 beats and covers every line still to come, so that a
// snoop to such a line marks it and its beat is later discarded. Lines whose beats were
// discarded wait in the tracker's retry mask until the table has an entry to re-read them
// from. A single-line tracker only names the table entry that its re-read belongs to.
module rse_read_trackers
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // allocation at the AR register
  input  logic                  page_issue,
  input  logic [47:12]          page_addr,
  input  logic                  reread_issue,
  input  logic [ENTRY_BITS-1:0] reread_entry,
  output logic                  tracker_free,
  output logic                  tracker_spare,
  output logic [2:0]            tracker_index,

  // beat in the port input register
  input  logic                  beat_valid,
  input  logic [2:0]            beat_tracker,
  output logic                  beat_single,
  output logic [ENTRY_BITS-1:0] beat_entry,
  output logic [41:0]           beat_line,
  output logic                  beat_marked,
  input  logic                  beat_retry,

  // snoop compare
  input  logic                  snoop_valid,
  input  logic [41:0]           snoop_line,
  output logic                  snoop_hit,

  // discarded lines towards the table
  output logic                  convert_valid,
  output logic [41:0]           convert_line,
  output logic [1:0]            convert_drops,
  input  logic                  convert_take,

  output logic                  idle
);

  localparam int TRACKERS = 8;

  logic [TRACKERS-1:0]                 busy;
  logic [TRACKERS-1:0]                 single;
  logic [TRACKERS-1:0][47:12]          page;
  logic [TRACKERS-1:0][6:0]            count;
  logic [TRACKERS-1:0][63:0]           mark;
  logic [TRACKERS-1:0][63:0]           retry;
  logic [TRACKERS-1:0][ENTRY_BITS-1:0] entry;

  // free trackers
  logic [3:0] free_count;

  always_comb begin
    tracker_index = '0;
    free_count = '0;
    for (int tracker = TRACKERS - 1; tracker >= 0; tracker--)
      if (!busy[tracker]) begin
        tracker_index = 3'(tracker);
        free_count = free_count + 4'd1;
      end
  end

  assign tracker_free = free_count != 4'd0;
  assign tracker_spare = free_count > 4'd1;

  // beat lookup
  logic [5:0] beat_index;

  assign beat_index = count[beat_tracker][5:0];
  assign beat_single = single[beat_tracker];
  assign beat_entry = entry[beat_tracker];
  assign beat_line = {page[beat_tracker], beat_index};
  assign beat_marked = mark[beat_tracker][beat_index];

  // Only lines still to come are covered. A discarded line waiting in the retry mask has no
  // copy in the engine, so its re-read will see the store.
  logic [TRACKERS-1:0] match;
  logic [5:0]          snoop_index;

  assign snoop_index = snoop_line[5:0];

  always_comb
    for (int tracker = 0; tracker < TRACKERS; tracker++)
      match[tracker] = snoop_valid && busy[tracker] && !single[tracker]
                       && page[tracker] == snoop_line[41:6] && {1'b0, snoop_index} >= count[tracker];

  assign snoop_hit = match != '0;

  // conversion candidate, one line at a time
  logic [TRACKERS-1:0] has_retry;
  logic                pick_valid;
  logic [2:0]          pick_tracker;
  logic [5:0]          pick_index;
  logic                candidate_valid;
  logic [2:0]          candidate_tracker;
  logic [5:0]          candidate_index;

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++)
      has_retry[tracker] = busy[tracker] && !single[tracker] && retry[tracker] != '0;
    pick_tracker = '0;
    for (int tracker = TRACKERS - 1; tracker >= 0; tracker--)
      if (has_retry[tracker])
        pick_tracker = 3'(tracker);
    pick_index = '0;
    for (int line = 63; line >= 0; line--)
      if (retry[pick_tracker][line])
        pick_index = 6'(line);
  end

  assign pick_valid = has_retry != '0;

  always_ff @(posedge clk)
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (convert_take)
      candidate_valid <= 1'b0;
    else if (!candidate_valid)
      candidate_valid <= pick_valid;

  always_ff @(posedge clk)
    if (!candidate_valid) begin
      candidate_tracker <= pick_tracker;
      candidate_index <= pick_index;
    end

  assign convert_valid = candidate_valid;
  assign convert_line = {page[candidate_tracker], candidate_index};
  assign convert_drops = {1'b0, mark[candidate_tracker][candidate_index]};

  // tracker state
  for (genvar tracker = 0; tracker < TRACKERS; tracker++) begin : g_tracker
    logic         take;
    logic         beat;
    logic         page_clk;
    logic [47:12] page_q;

    assign take = (page_issue || reread_issue) && tracker_index == 3'(tracker);
    assign beat = beat_valid && beat_tracker == 3'(tracker);

    rse_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (take && page_issue),
      .test_enable (test_mode),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk)
      page_q <= page_addr;

    assign page[tracker] = page_q;

    always_ff @(posedge clk)
      if (!rst_n)
        busy[tracker] <= 1'b0;
      else if (take)
        busy[tracker] <= 1'b1;
      else if (beat && single[tracker])
        busy[tracker] <= 1'b0;
      else if (!single[tracker] && count[tracker] == 7'd64 && retry[tracker] == '0)
        busy[tracker] <= 1'b0;

    always_ff @(posedge clk)
      if (take) begin
        single[tracker] <= reread_issue;
        entry[tracker] <= reread_entry;
      end

    always_ff @(posedge clk)
      if (take)
        count[tracker] <= '0;
      else if (beat && !single[tracker])
        count[tracker] <= count[tracker] + 7'd1;

    // A discarded beat keeps its mark as the line's drop; a taken beat clears it.
    always_ff @(posedge clk)
      for (int line = 0; line < 64; line++)
        if (take) begin
          mark[tracker][line] <= 1'b0;
          retry[tracker][line] <= 1'b0;
        end else begin
          if (beat && !single[tracker] && beat_index == 6'(line)) begin
            retry[tracker][line] <= beat_retry;
            mark[tracker][line] <= beat_retry && (mark[tracker][line] || match[tracker] && snoop_index == 6'(line));
          end else if (match[tracker] && snoop_index == 6'(line))
            mark[tracker][line] <= 1'b1;
          if (convert_take && candidate_tracker == 3'(tracker) && candidate_index == 6'(line)) begin
            retry[tracker][line] <= 1'b0;
            mark[tracker][line] <= 1'b0;
          end
        end
  end

  assign idle = busy == '0;

endmodule
