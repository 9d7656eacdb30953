// Fill buffer: one slot for each bitmap line being fetched, reserved when its request is
// made, so that a fill beat never needs a credit. A missed lookup joins the open slot of its
// bitmap line, or opens a free slot, which then sends one request. The beat writes its bank
// and is kept in the slot, and an answer engine resolves the waiting capabilities from it,
// one line per cycle, whether the line is still in its slot or parked. A slot closes when no
// capability waits on it any more.
module rse_fill_buffer
  import rse_lane_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_mode,

  input  logic [41:0]                           bitmap_base,

  // misses in the result registers
  input  logic [RESULTS-1:0]                    result_valid,
  input  logic [RESULTS-1:0]                    result_hit,
  input  lookup_t [RESULTS-1:0]                 result_lookup,
  output logic [RESULTS-1:0]                    result_done,
  output logic [RESULTS-1:0][FILL_BITS-1:0]     result_fill,

  // request
  output logic                                  fill_valid,
  output logic [41:0]                           fill_addr,
  output logic [FILL_BITS-1:0]                  fill_id,
  input  logic                                  fill_ready,

  // beat in the input register
  input  logic                                  beat_valid,
  input  logic [FILL_BITS-1:0]                  beat_id,
  input  logic                                  beat_error,
  input  logic [rse_pkg::LINE_BITS-1:0]         beat_data,

  // bank write
  output logic [BANKS-1:0]                      write_bank,
  output logic [SET_BITS-1:0]                   write_set,
  output logic [TAG_BITS-1:0]                   write_tag,
  output logic [255:0]                          write_data,

  // lines that may wait on fills
  input  logic [SLOTS-1:0]                      slot_valid,
  input  line_t [SLOTS-1:0]                     slot_line,
  input  logic [MISS_LINES-1:0]                 parked_valid,
  input  line_t [MISS_LINES-1:0]                parked_line,

  // answers
  output logic                                  answer_valid,
  output logic                                  answer_parked,
  output logic [CONTEXT_BITS-1:0]               answer_index,
  output logic [rse_pkg::CAPS-1:0]              answer_mask,
  output logic [rse_pkg::CAPS-1:0]              answer_revoke,
  output logic                                  answer_fail,

  output logic                                  busy
);

  localparam int CAPS = rse_pkg::CAPS;
  localparam logic [1:0] FILL_FREE = 2'd0;
  localparam logic [1:0] FILL_ASK = 2'd1;
  localparam logic [1:0] FILL_SENT = 2'd2;
  localparam logic [1:0] FILL_HERE = 2'd3;

  logic [FILL_SLOTS-1:0][1:0]            fill_state;
  logic [FILL_SLOTS-1:0]                 fill_error;
  logic [FILL_SLOTS-1:0][1:0]            fill_bank;
  logic [FILL_SLOTS-1:0][SET_BITS-1:0]   fill_set;
  logic [FILL_SLOTS-1:0][TAG_BITS-1:0]   fill_tag;
  logic [FILL_SLOTS-1:0][255:0]          fill_data;

  // every line, slots first
  logic [CONTEXTS-1:0] context_valid;
  line_t [CONTEXTS-1:0] context_line;

  always_comb
    for (int c = 0; c < CONTEXTS; c++)
      if (c < SLOTS) begin
        context_valid[c] = slot_valid[c];
        context_line[c] = slot_line[c];
      end else begin
        context_valid[c] = parked_valid[c - SLOTS];
        context_line[c] = parked_line[c - SLOTS];
      end

  // waiting capabilities
  logic [FILL_SLOTS-1:0][CONTEXTS-1:0] waits_on;
  logic [FILL_SLOTS-1:0]               waiting;

  always_comb
    for (int f = 0; f < FILL_SLOTS; f++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        waits_on[f][c] = 1'b0;
        for (int w = 0; w < CAPS; w++)
          if (context_line[c].caps[w].state == CAP_WAIT && context_line[c].caps[w].fill == FILL_BITS'(f))
            waits_on[f][c] = context_valid[c];
      end
      waiting[f] = |waits_on[f];
    end

  // joining an open slot
  logic [RESULTS-1:0]                 miss;
  logic [RESULTS-1:0][FILL_SLOTS-1:0] match;
  logic [RESULTS-1:0]                 matched;
  logic [RESULTS-1:0][FILL_BITS-1:0]  matched_fill;
  logic [FILL_SLOTS-1:0]              joined;

  always_comb begin
    joined = '0;
    for (int r = 0; r < RESULTS; r++) begin
      miss[r] = result_valid[r] && !result_hit[r];
      matched_fill[r] = '0;
      for (int f = 0; f < FILL_SLOTS; f++) begin
        match[r][f] = miss[r] && fill_state[f] != FILL_FREE && fill_bank[f] == 2'(r / BANK_PORTS)
                      && fill_set[f] == result_lookup[r].set && fill_tag[f] == result_lookup[r].tag;
        if (match[r][f])
          matched_fill[r] = FILL_BITS'(f);
      end
      matched[r] = |match[r];
      joined = joined | match[r];
    end
  end

  // opening a slot for the first miss that found none
  logic                    open_any;
  logic [RESULTS-1:0]      open_first;
  logic                    free_any;
  logic [FILL_BITS-1:0]    free_slot;
  logic                    open;
  logic [1:0]              open_bank;
  logic [SET_BITS-1:0]     open_set;
  logic [TAG_BITS-1:0]     open_tag;

  always_comb begin
    open_any = 1'b0;
    open_first = '0;
    open_bank = '0;
    open_set = '0;
    open_tag = '0;
    for (int r = 0; r < RESULTS; r++)
      if (miss[r] && !matched[r] && !open_any) begin
        open_any = 1'b1;
        open_first[r] = 1'b1;
        open_bank = 2'(r / BANK_PORTS);
        open_set = result_lookup[r].set;
        open_tag = result_lookup[r].tag;
      end
  end

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int f = FILL_SLOTS - 1; f >= 0; f--)
      if (fill_state[f] == FILL_FREE) begin
        free_any = 1'b1;
        free_slot = FILL_BITS'(f);
      end
  end

  assign open = open_any && free_any;

  always_comb
    for (int r = 0; r < RESULTS; r++) begin
      result_done[r] = result_valid[r] && (result_hit[r] || matched[r] || (open && open_first[r]));
      result_fill[r] = matched[r] ? matched_fill[r] : free_slot;
    end

  // request register
  logic                 ask_any;
  logic [FILL_BITS-1:0] ask_slot;
  logic                 request_load;

  always_comb begin
    ask_any = 1'b0;
    ask_slot = '0;
    for (int f = FILL_SLOTS - 1; f >= 0; f--)
      if (fill_state[f] == FILL_ASK) begin
        ask_any = 1'b1;
        ask_slot = FILL_BITS'(f);
      end
  end

  // The ready input acts only as the load enable of the request register: a registered copy
  // would let the top take the same request twice.
  assign request_load = !fill_valid || fill_ready;

  always_ff @(posedge clk)
    if (!reset_n)
      fill_valid <= 1'b0;
    else if (request_load)
      fill_valid <= ask_any;

  always_ff @(posedge clk)
    if (request_load && ask_any) begin
      fill_id <= ask_slot;
      fill_addr <= bitmap_base + {8'd0, fill_tag[ask_slot], fill_set[ask_slot], fill_bank[ask_slot][1]};
    end

  // beat
  logic       beat_take;
  logic [1:0] beat_bank;

  assign beat_take = beat_valid && fill_state[beat_id] == FILL_SENT;
  assign beat_bank = fill_bank[beat_id];
  assign write_data = beat_bank[0] ? beat_data[511:256] : beat_data[255:0];
  assign write_set = fill_set[beat_id];
  assign write_tag = fill_tag[beat_id];

  always_comb
    for (int b = 0; b < BANKS; b++)
      write_bank[b] = beat_take && !beat_error && beat_bank == 2'(b);

  // slot state
  always_ff @(posedge clk)
    for (int f = 0; f < FILL_SLOTS; f++)
      if (!reset_n)
        fill_state[f] <= FILL_FREE;
      else
        case (fill_state[f])
          FILL_FREE:
            if (open && free_slot == FILL_BITS'(f))
              fill_state[f] <= FILL_ASK;
          FILL_ASK:
            if (request_load && ask_slot == FILL_BITS'(f))
              fill_state[f] <= FILL_SENT;
          FILL_SENT:
            if (beat_take && beat_id == FILL_BITS'(f))
              fill_state[f] <= FILL_HERE;
          default:
            if (!waiting[f] && !joined[f])
              fill_state[f] <= FILL_FREE;
        endcase

  always_ff @(posedge clk)
    for (int f = 0; f < FILL_SLOTS; f++) begin
      if (open && free_slot == FILL_BITS'(f)) begin
        fill_bank[f] <= open_bank;
        fill_set[f] <= open_set;
        fill_tag[f] <= open_tag;
      end
      if (beat_take && beat_id == FILL_BITS'(f))
        fill_error[f] <= beat_error;
    end

  // beat data
  logic [FILL_SLOTS-1:0] data_clock;

  for (genvar f = 0; f < FILL_SLOTS; f++) begin : g_data
    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_take && beat_id == FILL_BITS'(f)),
      .test_enable (test_mode),
      .gated_clk   (data_clock[f])
    );

    logic [255:0] data;

    always_ff @(posedge data_clock[f])
      data <= write_data;

    assign fill_data[f] = data;
  end

  // answer engine, choice
  logic                    choose_any;
  logic [FILL_BITS-1:0]    choose_fill;
  logic [CONTEXTS-1:0]     choose_lines;
  logic [CONTEXT_BITS-1:0] choose_context;
  logic                    engine_valid;
  logic [FILL_BITS-1:0]    engine_fill;
  logic [CONTEXT_BITS-1:0] engine_context;

  always_comb begin
    choose_fill = '0;
    for (int f = FILL_SLOTS - 1; f >= 0; f--)
      if (fill_state[f] == FILL_HERE && waiting[f])
        choose_fill = FILL_BITS'(f);
    choose_lines = waits_on[choose_fill];
    if (fill_state[choose_fill] != FILL_HERE)
      choose_lines = '0;

    // The line answered now would be chosen again before its update shows.
    if (engine_valid)
      choose_lines[engine_context] = 1'b0;
    choose_any = |choose_lines;
    choose_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (choose_lines[c])
        choose_context = CONTEXT_BITS'(c);
  end

  always_ff @(posedge clk)
    if (!reset_n)
      engine_valid <= 1'b0;
    else
      engine_valid <= choose_any;

  always_ff @(posedge clk)
    if (choose_any) begin
      engine_fill <= choose_fill;
      engine_context <= choose_context;
    end

  // answer engine, bit select
  line_t        engine_line;
  logic [255:0] engine_data;

  assign engine_line = context_line[engine_context];
  assign engine_data = fill_data[engine_fill];

  always_comb
    for (int w = 0; w < CAPS; w++) begin
      answer_mask[w] = engine_valid && context_valid[engine_context]
                       && engine_line.caps[w].state == CAP_WAIT && engine_line.caps[w].fill == engine_fill;
      answer_revoke[w] = !fill_error[engine_fill] && engine_data[engine_line.caps[w].granule];
    end

  assign answer_valid = |answer_mask;
  assign answer_fail = fill_error[engine_fill];
  assign answer_parked = engine_context >= CONTEXT_BITS'(SLOTS);
  assign answer_index = answer_parked ? engine_context - CONTEXT_BITS'(SLOTS) : engine_context;

  always_comb begin
    busy = 1'b0;
    for (int f = 0; f < FILL_SLOTS; f++)
      if (fill_state[f] != FILL_FREE)
        busy = 1'b1;
  end

endmodule
