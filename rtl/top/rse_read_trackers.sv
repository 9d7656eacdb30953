// Read trackers of one fabric port.
// A tracker is taken when a sweep AR enters the AR register, and its number is the ARID.
// Trackers 0 to 3 follow a page burst, 0 to 6 carry the table's re-reads when free, and 7 only
// the locked read, so that a lock never waits for another read's beat. A page tracker covers
// every line still to come and, once its burst is in, reads the lines it discarded for want of
// an entry or a credit again on its own ID. Lines that a snoop marked wait in a retry mask for
// a table entry, which then covers their re-read on a re-read tracker's queue of four.
module rse_read_trackers
  import rse_pkg::*;
#(
  parameter int PAGES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // allocation at the AR register
  input  logic                     page_issue,
  input  logic [47:12]             page_addr,
  output logic                     page_free,
  output logic [2:0]               page_index,
  input  logic                     reread_issue,
  input  logic [ENTRY_BITS-1:0]    reread_entry,
  input  logic                     reread_locked,
  output logic                     single_free,
  output logic [2:0]               single_index,

  // a page tracker's own re-reads of lines it discarded
  output logic                     direct_valid,
  output logic [41:0]              direct_line,
  output logic [2:0]               direct_index,
  input  logic                     direct_issue,

  // beat in the port input register
  input  logic                     beat_valid,
  input  logic [2:0]               beat_tracker,
  output logic                     beat_single,
  output logic [ENTRY_BITS-1:0]    beat_entry,
  output logic [41:0]              beat_line,
  output logic                     beat_marked,
  output logic                     beat_snooped,
  output logic                     beat_compared,
  input  logic                     beat_retry,
  input  logic [2**ENTRY_BITS-1:0] entry_snooped,

  // snoop compare
  input  logic                     snoop_valid,
  input  logic [41:0]              snoop_line,
  output logic                     snoop_hit,

  // discarded lines towards the table
  output logic                     convert_valid,
  output logic [41:0]              convert_line,
  output logic [1:0]               convert_drops,
  input  logic                     convert_take,

  output logic                     idle
);

  localparam int TRACKERS = 8;
  localparam int LOCK_TRACKER = TRACKERS - 1;
  localparam int QUEUE = 4;

  logic [PAGES-1:0]                    page_busy;
  logic [PAGES-1:0][47:12]             page;
  logic [PAGES-1:0][6:0]               count;
  logic [PAGES-1:0][63:0]              mark;
  logic [PAGES-1:0][63:0]              retry;
  logic [PAGES-1:0][63:0]              again;
  logic [PAGES-1:0][63:0]              flight;
  logic [PAGES-1:0][5:0]               head;
  logic [PAGES-1:0]                    head_mark;
  logic [PAGES-1:0]                    offer_valid;
  logic [PAGES-1:0][5:0]               offer_index;
  logic [TRACKERS-1:0]                 single_busy;
  logic [TRACKERS-1:0]                 single_room;
  logic [TRACKERS-1:0][ENTRY_BITS-1:0] single_entry;
  logic [TRACKERS-1:0]                 busy;

  // A take reaches the trackers a cycle after the AR register loads, which keeps ARREADY off
  // them. In that cycle the compare looks at the take itself.
  logic                  page_taken;
  logic [2:0]            page_taken_index;
  logic [47:12]          page_taken_addr;
  logic                  single_taken;
  logic [2:0]            single_taken_index;
  logic                  direct_taken;
  logic [2:0]            direct_taken_index;
  logic [ENTRY_BITS-1:0] single_taken_entry;
  logic [TRACKERS-1:0]   taken;

  always_ff @(posedge clk)
    if (!rst_n) begin
      page_taken <= 1'b0;
      single_taken <= 1'b0;
      direct_taken <= 1'b0;
    end else begin
      page_taken <= page_issue;
      single_taken <= reread_issue;
      direct_taken <= direct_issue;
    end

  always_ff @(posedge clk) begin
    page_taken_index <= page_index;
    page_taken_addr <= page_addr;
    single_taken_index <= single_index;
    single_taken_entry <= reread_entry;
    direct_taken_index <= direct_index;
  end

  always_comb begin
    taken = '0;
    if (page_taken)
      taken[page_taken_index] = 1'b1;
    if (single_taken)
      taken[single_taken_index] = 1'b1;
  end

  assign busy = single_busy | {{(TRACKERS - PAGES){1'b0}}, page_busy} | taken;

  // Free trackers: pages from the bottom, re-reads from the top into any tracker with room in
  // its queue, the locked read its own.
  logic [2:0] reread_index;

  always_comb begin
    page_index = '0;
    for (int tracker = PAGES - 1; tracker >= 0; tracker--)
      if (!busy[tracker])
        page_index = 3'(tracker);
    reread_index = '0;
    for (int tracker = 0; tracker < LOCK_TRACKER; tracker++)
      if (single_room[tracker])
        reread_index = 3'(tracker);
  end

  assign page_free = busy[PAGES-1:0] != '1;
  assign single_free = reread_locked ? !busy[LOCK_TRACKER] : single_room[LOCK_TRACKER-1:0] != '0;
  assign single_index = reread_locked ? 3'(LOCK_TRACKER) : reread_index;

  // A page tracker's re-read whose AR left in the previous cycle is on its way to the flight
  // mask, and its line is still the offer's.
  logic [PAGES-1:0] sent;

  always_comb
    for (int tracker = 0; tracker < PAGES; tracker++)
      sent[tracker] = direct_taken && direct_taken_index == 3'(tracker);

  // Snoop compare. Lines still to come and re-reads in flight are covered. A discarded line
  // waiting in a retry or re-read mask has no copy in the engine, so its re-read will see the
  // store.
  logic [PAGES-1:0] page_match;
  logic [PAGES-1:0] match;
  logic [5:0]       snoop_index;
  logic [63:0]      snoop_select;

  assign snoop_index = snoop_line[5:0];

  always_comb begin
    for (int tracker = 0; tracker < PAGES; tracker++) begin
      page_match[tracker] = snoop_valid && page_busy[tracker] && page[tracker] == snoop_line[41:6];
      match[tracker] = page_match[tracker]
                       && ({1'b0, snoop_index} >= count[tracker] || flight[tracker][snoop_index]
                           || (sent[tracker] && offer_index[tracker] == snoop_index));
    end
    snoop_select = '0;
    snoop_select[snoop_index] = 1'b1;
  end

  // Beat lookup. Each tracker's answer is formed from its own registers first, so that the
  // beat's ID only selects among eight of them. The mark of each page's next line is kept in
  // a register of its own (next_mark), formed a cycle ahead from the mark and count updates.
  // Once its 64 beats are in, a page tracker's beats are its re-reads, which return in AR
  // order and so lowest line first (head), and the head's mark is kept the same way.
  logic [TRACKERS-1:0][41:0] next_line;
  logic [TRACKERS-1:0]       next_marked;
  logic [TRACKERS-1:0]       next_snooped;
  logic [TRACKERS-1:0]       next_compared;
  logic [PAGES-1:0]          next_mark;

  always_comb
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      next_line[tracker] = '0;
      next_marked[tracker] = 1'b0;
      next_compared[tracker] = 1'b0;
      if (tracker < PAGES) begin
        next_line[tracker] = {page[tracker % PAGES], count[tracker % PAGES][5:0]};
        next_marked[tracker] = next_mark[tracker % PAGES];
        if (count[tracker % PAGES][6]) begin
          next_line[tracker][5:0] = head[tracker % PAGES];
          next_marked[tracker] = head_mark[tracker % PAGES];
        end
        next_compared[tracker] = page_match[tracker % PAGES] && snoop_index == next_line[tracker][5:0];
      end
      next_snooped[tracker] = entry_snooped[single_entry[tracker]];
    end

  assign beat_single = single_busy[beat_tracker];
  assign beat_entry = single_entry[beat_tracker];
  assign beat_line = next_line[beat_tracker];
  assign beat_marked = !beat_single && next_marked[beat_tracker];
  assign beat_snooped = next_snooped[beat_tracker];
  assign beat_compared = next_compared[beat_tracker];

  // A burst whose take is still on its way is covered too, from its first cycle at the pins.
  logic taken_match;

  assign taken_match = snoop_valid && page_taken && page_taken_addr == snoop_line[41:6];
  assign snoop_hit = match != '0 || taken_match;

  // Conversion candidate, one line every other cycle. The tracker is chosen a cycle ahead of
  // the line. Since a retry mask loses only the candidate's own bit, the line is picked from
  // the chosen tracker's mask as it stands then, and no pick is made if that mask is empty.
  logic [PAGES-1:0] has_retry;
  logic [2:0]       first_retry;
  logic             chosen_valid;
  logic [2:0]       chosen_tracker;
  logic             pick_valid;
  logic [5:0]       pick_index;
  logic [63:0]      pick_mask;
  logic             candidate_valid;
  logic [2:0]       candidate_tracker;
  logic [5:0]       candidate_index;
  logic [63:0]      candidate_select;

  always_comb begin
    for (int tracker = 0; tracker < PAGES; tracker++)
      has_retry[tracker] = page_busy[tracker] && retry[tracker] != '0;
    first_retry = '0;
    for (int tracker = PAGES - 1; tracker >= 0; tracker--)
      if (has_retry[tracker])
        first_retry = 3'(tracker);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      chosen_valid <= 1'b0;
    else
      chosen_valid <= has_retry != '0;

  always_ff @(posedge clk)
    chosen_tracker <= first_retry;

  always_comb begin
    pick_mask = retry[0];
    for (int tracker = 1; tracker < PAGES; tracker++)
      if (chosen_tracker == 3'(tracker))
        pick_mask = retry[tracker];
    pick_index = '0;
    for (int line = 63; line >= 0; line--)
      if (pick_mask[line])
        pick_index = 6'(line);
    candidate_select = '0;
    candidate_select[candidate_index] = 1'b1;
  end

  assign pick_valid = chosen_valid && pick_mask != '0;

  always_ff @(posedge clk)
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (convert_take)
      candidate_valid <= 1'b0;
    else if (!candidate_valid)
      candidate_valid <= pick_valid;

  always_ff @(posedge clk)
    if (!candidate_valid) begin
      candidate_tracker <= chosen_tracker;
      candidate_index <= pick_index;
    end

  logic [47:12] candidate_page;
  logic [63:0]  candidate_marks;

  always_comb begin
    candidate_page = page[0];
    candidate_marks = mark[0];
    for (int tracker = 1; tracker < PAGES; tracker++)
      if (candidate_tracker == 3'(tracker)) begin
        candidate_page = page[tracker];
        candidate_marks = mark[tracker];
      end
  end

  assign convert_valid = candidate_valid;
  assign convert_line = {candidate_page, candidate_index};
  assign convert_drops = {1'b0, candidate_marks[candidate_index]};

  // The offer of a tracker whose AR left in the previous cycle still holds the line it sent,
  // and the offer shown to the AR channel is held, because the channel may take it.
  logic [PAGES-1:0] offer_live;
  logic [2:0]       offer_tracker;

  // page tracker state
  logic [63:0] beat_select;
  logic        beat_dropped;

  always_comb begin
    beat_select = '0;
    beat_select[next_line[beat_tracker][5:0]] = 1'b1;
  end

  // A discarded line that a snoop marked goes to the table as a drop, and any other is read
  // again by its own tracker.
  assign beat_dropped = beat_marked || beat_compared;

  for (genvar tracker = 0; tracker < PAGES; tracker++) begin : g_page
    logic         take;
    logic         beat;
    logic         convert;
    logic         page_clk;
    logic [47:12] page_q;

    logic        page_beat;
    logic        reread_beat;
    logic [63:0] head_select;
    logic [63:0] offer_select;

    assign take = page_taken && page_taken_index == 3'(tracker);
    assign beat = beat_valid && beat_tracker == 3'(tracker) && !single_busy[tracker];
    assign page_beat = beat && !count[tracker][6];
    assign reread_beat = beat && count[tracker][6];
    assign convert = convert_take && candidate_tracker == 3'(tracker);

    always_comb begin
      head_select = '0;
      head_select[head[tracker]] = 1'b1;
      offer_select = '0;
      offer_select[offer_index[tracker]] = 1'b1;
    end

    rse_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_mode),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk)
      page_q <= page_taken_addr;

    assign page[tracker] = page_q;

    always_ff @(posedge clk)
      if (!rst_n)
        page_busy[tracker] <= 1'b0;
      else if (take)
        page_busy[tracker] <= 1'b1;
      else if (count[tracker][6] && retry[tracker] == '0 && again[tracker] == '0 && flight[tracker] == '0)
        page_busy[tracker] <= 1'b0;

    always_ff @(posedge clk)
      if (take)
        count[tracker] <= '0;
      else if (page_beat)
        count[tracker] <= count[tracker] + 7'd1;

    logic [5:0] following;

    assign following = count[tracker][5:0] + 6'd1;

    always_ff @(posedge clk)
      if (take)
        next_mark[tracker] <= taken_match && snoop_index == 6'd0;
      else if (page_beat)
        next_mark[tracker] <= mark[tracker][following] || (match[tracker] && snoop_index == following);
      else
        next_mark[tracker] <= next_mark[tracker] || (match[tracker] && snoop_index == count[tracker][5:0]);

    // A mark stays after its beat, where it tells a snoop drop from a discard for want of an
    // entry or a credit. Only lines whose beats were discarded are re-read.
    always_ff @(posedge clk)
      if (take) begin
        mark[tracker] <= taken_match ? snoop_select : '0;
        retry[tracker] <= '0;
      end else begin
        if (match[tracker])
          mark[tracker] <= mark[tracker] | snoop_select;
        retry[tracker] <= (retry[tracker] | (beat && beat_retry && beat_dropped ? beat_select : '0))
                          & ~(convert ? candidate_select : '0);
      end

    // Re-reads of the tracker's own discards
    // They leave in ascending line order while any is in flight, so that the lowest line in
    // flight is always the next to return. A line discarded again below the last one sent
    // waits until the flight mask is empty. At most four are in flight, as on a re-read ID.
    logic [2:0]  flight_count;
    logic [2:0]  flight_count_next;
    logic [63:0] flight_next;
    logic [63:0] pending;
    logic [63:0] above;
    logic [5:0]  last_sent;
    logic [5:0]  last;
    logic        ordered;
    logic [5:0]  head_next;
    logic [5:0]  offer_next;

    assign flight_next = (flight[tracker] & ~(reread_beat ? head_select : '0)) | (sent[tracker] ? offer_select : '0);
    assign flight_count_next = flight_count - 3'(reread_beat) + 3'(sent[tracker]);
    assign pending = again[tracker] & ~(sent[tracker] ? offer_select : '0);
    assign last = sent[tracker] ? offer_index[tracker] : last_sent;
    assign ordered = flight[tracker] != '0 || sent[tracker];

    always_comb begin
      for (int line = 0; line < 64; line++)
        above[line] = !ordered || 6'(line) > last;
      head_next = '0;
      for (int line = 63; line >= 0; line--)
        if (flight_next[line])
          head_next = 6'(line);
      offer_next = '0;
      for (int line = 63; line >= 0; line--)
        if (pending[line] && above[line])
          offer_next = 6'(line);
    end

    always_ff @(posedge clk)
      if (take) begin
        again[tracker] <= '0;
        flight[tracker] <= '0;
      end else begin
        again[tracker] <= (again[tracker] | (beat && beat_retry && !beat_dropped ? beat_select : '0))
                          & ~(sent[tracker] ? offer_select : '0);
        flight[tracker] <= flight_next;
      end

    always_ff @(posedge clk)
      if (!rst_n)
        offer_valid[tracker] <= 1'b0;
      else
        offer_valid[tracker] <= page_busy[tracker] && count[tracker][6] && flight_count_next < 3'(QUEUE)
                                && (pending & above) != '0;

    always_ff @(posedge clk)
      if (!rst_n || take)
        flight_count <= '0;
      else
        flight_count <= flight_count_next;

    always_ff @(posedge clk) begin
      head[tracker] <= head_next;
      head_mark[tracker] <= mark[tracker][head_next] || (match[tracker] && snoop_index == head_next);
      last_sent <= last;
    end

    always_ff @(posedge clk)
      if (!(offer_live[tracker] && offer_tracker == 3'(tracker)))
        offer_index[tracker] <= offer_next;
  end

  always_comb begin
    offer_live = offer_valid & ~sent;
    offer_tracker = '0;
    for (int tracker = PAGES - 1; tracker >= 0; tracker--)
      if (offer_live[tracker])
        offer_tracker = 3'(tracker);
    direct_line = {page[0], offer_index[0]};
    for (int tracker = 1; tracker < PAGES; tracker++)
      if (offer_tracker == 3'(tracker))
        direct_line = {page[tracker], offer_index[tracker]};
  end

  assign direct_valid = offer_live != '0;
  assign direct_index = offer_tracker;

  // single-line tracker state, the locked read's tracker with a queue of one
  for (genvar tracker = 0; tracker < TRACKERS; tracker++) begin : g_single
    localparam int DEPTH = tracker == LOCK_TRACKER ? 1 : QUEUE;

    logic                             take;
    logic                             beat;
    logic [2:0]                       count;
    logic [2:0]                       kept;
    logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;

    assign take = single_taken && single_taken_index == 3'(tracker);
    assign beat = beat_valid && beat_tracker == 3'(tracker) && single_busy[tracker];
    assign kept = count - 3'(beat);

    always_ff @(posedge clk)
      if (!rst_n)
        count <= '0;
      else
        count <= kept + 3'(take);

    assign single_busy[tracker] = count != '0;

    // A take still on its way counts against the room, and a page tracker in use has none.
    if (tracker < PAGES) begin : g_page_room
      assign single_room[tracker] = !page_busy[tracker] && !taken[tracker] && count < 3'(DEPTH);
    end else begin : g_room
      assign single_room[tracker] = count + 3'(taken[tracker]) < 3'(DEPTH);
    end

    always_ff @(posedge clk)
      for (int slot = 0; slot < DEPTH; slot++)
        if (take && kept == 3'(slot))
          queue[slot] <= single_taken_entry;
        else if (beat && slot < DEPTH - 1)
          queue[slot] <= queue[(slot + 1) % DEPTH];

    assign single_entry[tracker] = queue[0];
  end

  assign idle = busy == '0;

endmodule
