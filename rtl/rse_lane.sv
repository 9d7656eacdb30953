// Lane partition: sweeps the lines that the top hands it and returns each one.
// A line waits in a slot while its four capabilities are decoded and each base inside the
// heap window is looked up in the bitmap cache. Hits resolve in place and the line leaves
// with its revoked tags cleared. A line with a miss parks in the miss queue until the fill
// buffer has answered it, and hits pass it meanwhile.
module rse_lane
  import rse_lane_pkg::*;
#(
  parameter int DECODERS = rse_pkg::DECODERS
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [rse_pkg::LANE_CHAINS-1:0]         scan_in,
  output logic [rse_pkg::LANE_CHAINS-1:0]         scan_out,

  // lines and fill beats
  input  logic                                    in_valid,
  input  logic                                    in_fill,
  input  logic                                    in_error,
  input  logic                                    in_locked,
  input  logic [rse_pkg::LINE_BITS-1:0]           in_data,
  input  logic [rse_pkg::CAPS-1:0]                in_tags,
  input  logic [rse_pkg::ENTRY_BITS-1:0]          in_entry,
  input  logic [rse_pkg::FILL_ID_BITS-1:0]        in_fill_id,
  output logic                                    in_credit,

  // results
  output logic                                    out_valid,
  output logic                                    out_changed,
  output logic                                    out_error,
  output logic [rse_pkg::LINE_BITS-1:0]           out_data,
  output logic [rse_pkg::CAPS-1:0]                out_tags,
  output logic [rse_pkg::ENTRY_BITS-1:0]          out_entry,
  input  logic                                    out_credit,

  // fill requests
  output logic                                    fill_valid,
  input  logic                                    fill_ready,
  output logic [41:0]                             fill_addr,
  output logic [rse_pkg::FILL_ID_BITS-1:0]        fill_id,

  // configuration
  input  logic [47:0]                             cfg_heap_base,
  input  logic [47:0]                             cfg_heap_limit,
  input  logic [41:0]                             cfg_bitmap_base,
  input  logic                                    cfg_flush,

  // events
  output logic [2:0]                              evt_revoked,
  output logic [2:0]                              evt_miss,
  output logic                                    evt_fill,
  output logic                                    evt_fill_error,
  output logic                                    idle
);

  // line slots and write-back credits
  localparam int SLOTS = rse_pkg::lane_slots(DECODERS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int CONTEXTS = SLOTS + MISS_LINES;
  localparam int WB_SLOTS = rse_pkg::wb_slots(DECODERS);

  // Each bank serves one lookup a decoder in a cycle, so that a line whose lookups all go to
  // one row of one bank still leaves in 4/DECODERS cycles.
  localparam int BANK_PORTS = DECODERS;
  localparam int RESULTS = BANKS * BANK_PORTS;

  typedef struct packed {
    logic [SLOT_BITS-1:0]    slot;
    logic [1:0]              word;
    logic [GRANULE_BITS-1:0] granule;
    logic [SET_BITS-1:0]     set;
    logic [TAG_BITS-1:0]     tag;
  } lookup_t;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);

  // reset
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // input register
  // The control bits follow the reset pin itself, so that a beat in the first cycle after
  // reset is taken while the rest of the lane leaves reset one cycle later.
  logic                              beat_valid;
  logic                              beat_fill;
  logic                              beat_error;
  logic                              beat_locked;
  logic [rse_pkg::LINE_BITS-1:0]     beat_data;
  logic [rse_pkg::CAPS-1:0]          beat_tags;
  logic [rse_pkg::ENTRY_BITS-1:0]    beat_entry;
  logic [FILL_BITS-1:0]              beat_fill_id;
  logic                              credit_return;
  logic                              flush;

  always_ff @(posedge clk)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      credit_return <= 1'b0;
      flush <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      credit_return <= out_credit;
      flush <= cfg_flush;
    end

  always_ff @(posedge clk) begin
    beat_fill <= in_fill;
    beat_error <= in_error;
    beat_locked <= in_locked;
    beat_data <= in_data;
    beat_tags <= in_tags;
    beat_entry <= in_entry;
    beat_fill_id <= in_fill_id;
  end

  // configuration
  logic [47:0] heap_base;
  logic [47:0] heap_limit;
  logic [41:0] bitmap_base;

  always_ff @(posedge clk) begin
    heap_base <= cfg_heap_base;
    heap_limit <= cfg_heap_limit;
    bitmap_base <= cfg_bitmap_base;
  end

  // tag walk after reset and flush
  // Each bank keeps its own copy of the walk registers, loaded from the same next state, to
  // spare one register a fan-out over all macro pins.
  logic                walk;
  logic [SET_BITS-1:0] walk_row;
  logic                walk_next;
  logic [SET_BITS-1:0] walk_row_next;

  always_comb begin
    walk_next = walk;
    walk_row_next = walk_row;
    if (flush) begin
      walk_next = 1'b1;
      walk_row_next = '0;
    end else if (walk) begin
      walk_next = walk_row != '1;
      walk_row_next = walk_row + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      walk <= 1'b1;
      walk_row <= '0;
    end else begin
      walk <= walk_next;
      walk_row <= walk_row_next;
    end

  // line slots
  logic                                     line_arrive;
  logic [SLOT_BITS-1:0]                     arrive_slot;
  logic [SLOTS-1:0]                         slot_valid;
  line_t [SLOTS-1:0]                        slot_line;
  logic [SLOTS-1:0][rse_pkg::LINE_BITS-1:0] slot_data;
  logic [SLOTS-1:0]                         slot_finishing;
  line_t [SLOTS-1:0]                        slot_settled;
  logic [SLOTS-1:0]                         slot_parkable;
  logic [SLOTS-1:0][rse_pkg::CAPS-1:0]      slot_feed;

  logic [DECODERS-1:0]                      skip_valid;
  logic [DECODERS-1:0][SLOT_BITS-1:0]       skip_slot;
  logic [DECODERS-1:0][1:0]                 skip_word;

  logic [RESULTS-1:0]                       result_valid;
  logic [RESULTS-1:0]                       result_hit;
  logic [RESULTS-1:0]                       result_revoke;
  lookup_t [RESULTS-1:0]                    result_lookup;
  logic [RESULTS-1:0]                       result_done;
  logic [RESULTS-1:0]                       result_bounce;

  logic                                     attach_valid;
  logic [SLOT_BITS-1:0]                     attach_slot;
  logic [1:0]                               attach_word;
  logic [GRANULE_BITS-1:0]                  attach_granule;
  logic [FILL_BITS-1:0]                     attach_fill;

  logic                                     answer_valid;
  logic [CONTEXTS-1:0]                      answer_context;
  logic [rse_pkg::CAPS-1:0]                 answer_word;
  logic [FILL_BITS-1:0]                     answer_fill;
  logic                                     answer_revoke;
  logic                                     answer_fail;

  logic                                     release_valid;
  logic [SLOT_BITS-1:0]                     release_slot;

  logic                                     locked_slot_valid;
  logic [SLOT_BITS-1:0]                     locked_slot;
  logic                                     locked_parked_valid;
  logic [MISS_BITS-1:0]                     locked_park;
  logic                                     locked_leaves;
  logic                                     locked_reserve;

  // words taken by the decoders
  logic                               advance;
  logic [DECODERS-1:0]                word_valid;
  logic [DECODERS-1:0][SLOT_BITS-1:0] word_slot;
  logic [DECODERS-1:0][1:0]           word_index;
  logic [DECODERS-1:0]                take_valid;

  assign take_valid = advance ? word_valid : '0;

  assign line_arrive = beat_valid && !beat_fill;

  rse_line_table #(
    .DECODERS (DECODERS),
    .SLOTS    (SLOTS),
    .lookup_t (lookup_t)
  ) u_line_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .arrive        (line_arrive),
    .arrive_error  (beat_error),
    .arrive_tags   (beat_tags),
    .arrive_entry  (beat_entry),
    .arrive_data   (beat_data),
    .arrive_slot   (arrive_slot),
    .take_valid    (take_valid),
    .take_slot     (word_slot),
    .take_word     (word_index),
    .skip_valid    (skip_valid),
    .skip_slot     (skip_slot),
    .skip_word     (skip_word),
    .hit_valid     (result_valid & result_hit),
    .hit_revoke    (result_revoke),
    .bounce_valid  (result_bounce),
    .result_lookup (result_lookup),
    .attach_valid   (attach_valid),
    .attach_slot    (attach_slot),
    .attach_word    (attach_word),
    .attach_granule (attach_granule),
    .attach_fill    (attach_fill),
    .answer_valid  (answer_valid),
    .answer_slot   (answer_context[SLOTS-1:0]),
    .answer_word   (answer_word),
    .answer_fill   (answer_fill),
    .answer_revoke (answer_revoke),
    .answer_fail   (answer_fail),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .line_valid    (slot_valid),
    .line          (slot_line),
    .line_feed     (slot_feed),
    .line_data     (slot_data),
    .finishing     (slot_finishing),
    .line_settled  (slot_settled),
    .parkable      (slot_parkable)
  );

  // decode
  // A line with bounced misses is decoded again once a fill slot is free for it, which while
  // the locked line has lookups to resolve means only the locked line.
  logic                               feed_busy;
  logic [DECODERS-1:0][WORD_BITS-1:0] word;
  logic                               slot_free;
  logic [SLOTS-1:0]                   retry_open;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      retry_open[s] = slot_free && (!locked_reserve || locked_slot == SLOT_BITS'(s));

  rse_decode_feed #(
    .DECODERS (DECODERS),
    .SLOTS    (SLOTS)
  ) u_feed (
    .clk            (clk),
    .reset_n        (reset_n),
    .advance        (advance),
    .incoming_valid (line_arrive && !beat_error && beat_tags != '0),
    .incoming_slot  (arrive_slot),
    .incoming_data  (beat_data),
    .incoming_tags  (beat_tags),
    .slot_data      (slot_data),
    .slot_feed      (slot_feed),
    .retry_open     (retry_open),
    .lead_valid     (locked_slot_valid),
    .lead_slot      (locked_slot),
    .busy           (feed_busy),
    .word_valid     (word_valid),
    .word_slot      (word_slot),
    .word_index     (word_index),
    .word           (word)
  );

  logic [DECODERS-1:0]                  decoder_busy;
  logic [DECODERS-1:0]                  decoded_valid;
  logic [DECODERS-1:0]                  decoded_lookup;
  logic [DECODERS-1:0][SLOT_BITS-1:0]   decoded_slot;
  logic [DECODERS-1:0][1:0]             decoded_word;
  logic [DECODERS-1:0][OFFSET_BITS-1:0] decoded_offset;

  for (genvar k = 0; k < DECODERS; k++) begin : g_decoder
    rse_cap_decoder #(
      .SLOTS (SLOTS)
    ) u_decoder (
      .clk           (clk),
      .reset_n       (reset_n),
      .advance       (advance),
      .word_valid    (word_valid[k]),
      .word_slot     (word_slot[k]),
      .word_index    (word_index[k]),
      .word          (word[k]),
      .heap_base     (heap_base),
      .heap_limit    (heap_limit),
      .busy          (decoder_busy[k]),
      .result_valid  (decoded_valid[k]),
      .result_lookup (decoded_lookup[k]),
      .result_slot   (decoded_slot[k]),
      .result_word   (decoded_word[k]),
      .result_offset (decoded_offset[k])
    );
  end

  // lookups by bank
  lookup_t [DECODERS-1:0]       decoded;
  logic [DECODERS-1:0][1:0]     decoded_bank;
  logic [BANKS-1:0][DECODERS-1:0] bank_lookup;

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      decoded[k].slot = decoded_slot[k];
      decoded[k].word = decoded_word[k];
      decoded[k].granule = decoded_offset[k][11:4];
      decoded[k].set = decoded_offset[k][19:14];
      decoded[k].tag = decoded_offset[k][46:20];
      decoded_bank[k] = decoded_offset[k][13:12];
      skip_valid[k] = advance && decoded_valid[k] && !decoded_lookup[k];
      skip_slot[k] = decoded_slot[k];
      skip_word[k] = decoded_word[k];
      for (int b = 0; b < BANKS; b++)
        bank_lookup[b][k] = decoded_valid[k] && decoded_lookup[k] && decoded_bank[k] == 2'(b);
    end

  // The decoders move on only while every bank queue has room for a full set of lookups,
  // judged from the counts alone, so that the stall does not wait for the banks' decode.
  // From three decoders on, each queue keeps room for a whole line's lookups above that mark.
  // A line split over two cycles can leave all four lookups of one row queued behind another
  // row, and with less room every decoder would stop for that one bank. At two decoders a line
  // comes two lookups a cycle and two places above the mark already hold the lane's rate, so
  // the two more entries per bank (about 370 flops a lane) are left out there.
  localparam int QUEUE_DEPTH = DECODERS > 2 ? DECODERS + rse_pkg::CAPS : DECODERS + 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][QUEUE_BITS-1:0] queue_count;

  always_comb begin
    advance = 1'b1;
    for (int b = 0; b < BANKS; b++)
      if (int'(queue_count[b]) > QUEUE_DEPTH - DECODERS)
        advance = 1'b0;
  end

  // banks
  logic [BANKS-1:0]        fill_write;
  logic [SET_BITS-1:0]     fill_set;
  logic [TAG_BITS-1:0]     fill_tag;
  logic [255:0]            fill_data;
  logic [BANKS-1:0]        bank_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rse_bank #(
      .DECODERS   (DECODERS),
      .BANK_PORTS (BANK_PORTS),
      .DEPTH      (QUEUE_DEPTH),
      .lookup_t   (lookup_t)
    ) u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .walk_next     (walk_next),
      .walk_row_next (walk_row_next),
      .lookup_valid  (advance ? bank_lookup[b] : '0),
      .lookup        (decoded),
      .queue_count   (queue_count[b]),
      .fill_write    (fill_write[b]),
      .fill_set      (fill_set),
      .fill_tag      (fill_tag),
      .fill_data     (fill_data),
      .result_done   (result_done[b * BANK_PORTS +: BANK_PORTS]),
      .result_valid  (result_valid[b * BANK_PORTS +: BANK_PORTS]),
      .result_hit    (result_hit[b * BANK_PORTS +: BANK_PORTS]),
      .result_revoke (result_revoke[b * BANK_PORTS +: BANK_PORTS]),
      .result_lookup (result_lookup[b * BANK_PORTS +: BANK_PORTS]),
      .busy          (bank_busy[b])
    );
  end

  // fill buffer
  logic [MISS_LINES-1:0]  parked_valid;
  line_t [MISS_LINES-1:0] parked_line;
  logic                   fill_busy;
  logic                   keep_beat;
  logic                   view_request;
  logic [FILL_BITS-1:0]   view_slot;
  logic                   view_valid;
  logic [FILL_BITS-1:0]   view_fill;
  logic [255:0]           view_data;

  rse_fill_buffer #(
    .SLOTS      (SLOTS),
    .BANK_PORTS (BANK_PORTS),
    .lookup_t   (lookup_t)
  ) u_fill_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .bitmap_base   (bitmap_base),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_lookup (result_lookup),
    .result_done   (result_done),
    .result_bounce (result_bounce),
    .attach_valid   (attach_valid),
    .attach_slot    (attach_slot),
    .attach_word    (attach_word),
    .attach_granule (attach_granule),
    .attach_fill    (attach_fill),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_id       (fill_id),
    .fill_ready    (fill_ready),
    .beat_valid    (beat_valid && beat_fill),
    .beat_id       (beat_fill_id),
    .beat_error    (beat_error),
    .beat_data     (beat_data),
    .write_bank    (fill_write),
    .write_set     (fill_set),
    .write_tag     (fill_tag),
    .write_data    (fill_data),
    .keep_beat     (keep_beat),
    .view_request  (view_request),
    .view_slot     (view_slot),
    .view_valid    (view_valid),
    .view_fill     (view_fill),
    .view_data     (view_data),
    .slot_valid    (slot_valid),
    .slot_line     (slot_line),
    .locked_valid  (locked_slot_valid),
    .locked_slot   (locked_slot),
    .locked_reserve (locked_reserve),
    .locked_parked_valid (locked_parked_valid),
    .locked_park   (locked_park),
    .slot_free     (slot_free),
    .parked_valid  (parked_valid),
    .parked_line   (parked_line),
    .answer_valid  (answer_valid),
    .answer_context (answer_context),
    .answer_word   (answer_word),
    .answer_fill   (answer_fill),
    .answer_revoke (answer_revoke),
    .answer_fail   (answer_fail),
    .busy          (fill_busy)
  );

  // miss queue
  logic                   park_valid;
  logic [MISS_BITS-1:0]   park_index;
  line_t                  park_line;
  logic                   retire_valid;
  logic [MISS_BITS-1:0]   retire_index;
  logic [MISS_LINES-1:0]  parked_finished;
  logic                   park_free;
  logic [MISS_BITS-1:0]   park_free_index;

  rse_miss_queue u_miss_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .park_valid    (park_valid),
    .park_index    (park_index),
    .park_line     (park_line),
    .answer_valid  (answer_valid),
    .answer_line   (answer_context[CONTEXTS-1:SLOTS]),
    .answer_word   (answer_word),
    .answer_fill   (answer_fill),
    .answer_revoke (answer_revoke),
    .answer_fail   (answer_fail),
    .retire_valid  (retire_valid),
    .retire_index  (retire_index),
    .line_valid    (parked_valid),
    .line          (parked_line),
    .finished      (parked_finished),
    .free_any      (park_free),
    .free_index    (park_free_index)
  );

  // locked line
  // The top sends at most one locked line at a time, so its slot, and its miss queue entry
  // once it parks, are kept here rather than in every slot and entry.
  assign locked_leaves = locked_slot_valid && release_valid && release_slot == locked_slot;

  always_ff @(posedge clk)
    if (!reset_n) begin
      locked_slot_valid <= 1'b0;
      locked_parked_valid <= 1'b0;
    end else begin
      if (line_arrive && beat_locked)
        locked_slot_valid <= 1'b1;
      else if (locked_leaves)
        locked_slot_valid <= 1'b0;
      if (locked_leaves && park_valid)
        locked_parked_valid <= 1'b1;
      else if (locked_parked_valid && retire_valid && retire_index == locked_park)
        locked_parked_valid <= 1'b0;
    end

  // The locked line keeps the free fill slots while any of its lookups is unresolved.
  always_ff @(posedge clk)
    if (!reset_n)
      locked_reserve <= 1'b0;
    else begin
      locked_reserve <= 1'b0;
      for (int w = 0; w < rse_pkg::CAPS; w++)
        if (locked_slot_valid && slot_line[locked_slot].caps[w].state == CAP_LOOKUP)
          locked_reserve <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (line_arrive && beat_locked)
      locked_slot <= arrive_slot;
    if (locked_leaves && park_valid)
      locked_park <= park_index;
  end

  // result
  logic result_busy;

  rse_result #(
    .SLOTS    (SLOTS),
    .WB_SLOTS (WB_SLOTS)
  ) u_result (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .slot_line       (slot_line),
    .slot_data       (slot_data),
    .slot_finishing  (slot_finishing),
    .slot_settled    (slot_settled),
    .slot_parkable   (slot_parkable),
    .locked_slot_valid   (locked_slot_valid),
    .locked_slot         (locked_slot),
    .locked_parked_valid (locked_parked_valid),
    .locked_park         (locked_park),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .parked_line     (parked_line),
    .parked_finished (parked_finished),
    .park_free       (park_free),
    .park_free_index (park_free_index),
    .park_valid      (park_valid),
    .park_index      (park_index),
    .park_line       (park_line),
    .retire_valid    (retire_valid),
    .retire_index    (retire_index),
    .credit_return   (credit_return),
    .beat_write      (keep_beat),
    .beat_slot       (beat_fill_id),
    .beat_data       (fill_data),
    .view_request    (view_request),
    .view_slot       (view_slot),
    .view_valid      (view_valid),
    .view_fill       (view_fill),
    .park_rdata      (view_data),
    .out_valid       (out_valid),
    .out_changed     (out_changed),
    .out_error       (out_error),
    .out_data        (out_data),
    .out_tags        (out_tags),
    .out_entry       (out_entry),
    .out_revoked     (evt_revoked),
    .in_credit       (in_credit),
    .busy            (result_busy)
  );

  // events
  // A miss is counted when it joins a fill slot, which each capability does at most once,
  // so that a bounced lookup is not counted again.
  always_ff @(posedge clk)
    if (!reset_n) begin
      evt_miss <= '0;
      evt_fill <= 1'b0;
      evt_fill_error <= 1'b0;
    end else begin
      evt_miss <= 3'(attach_valid);
      evt_fill <= fill_valid && fill_ready;
      evt_fill_error <= beat_valid && beat_fill && beat_error;
    end

  // idle
  always_ff @(posedge clk)
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= !walk && !beat_valid && slot_valid == '0 && parked_valid == '0 && !feed_busy
              && decoder_busy == '0 && bank_busy == '0 && !fill_busy && !result_busy;

endmodule
