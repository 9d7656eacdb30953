// Fill buffer: one slot for each bitmap line being fetched, reserved when its request is
// made, so that a fill beat never needs a credit. Each cycle one missed lookup in the result
// registers, taken from the banks in turn, joins the open slot of its bitmap line, or opens
// a free slot, which then sends one request. A miss that can do neither is bounced back to
// its line for another lookup later, so the banks never wait for a fill. The beat writes its
// bank and is kept in the park macro, and an answer engine resolves the waiting capabilities
// from it one at a time, whether their line is still in a slot or parked. A slot closes when
// no capability waits on it any more.
module rse_fill_buffer
  import rse_lane_pkg::*;
#(
  parameter int SLOTS,
  parameter int BANK_PORTS = 2,
  parameter type lookup_t,
  localparam int RESULTS = BANKS * BANK_PORTS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int CONTEXTS = SLOTS + MISS_LINES
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [41:0]                           bitmap_base,

  // misses in the result registers
  input  logic [RESULTS-1:0]                    result_valid,
  input  logic [RESULTS-1:0]                    result_hit,
  input  lookup_t [RESULTS-1:0]                 result_lookup,
  output logic [RESULTS-1:0]                    result_done,
  output logic [RESULTS-1:0]                    result_bounce,

  // missed lookup joining a slot
  output logic                                  attach_valid,
  output logic [SLOT_BITS-1:0]                  attach_slot,
  output logic [1:0]                            attach_word,
  output logic [GRANULE_BITS-1:0]               attach_granule,
  output logic [FILL_BITS-1:0]                  attach_fill,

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

  // bank write, and the beat kept in the park macro
  output logic [BANKS-1:0]                      write_bank,
  output logic [SET_BITS-1:0]                   write_set,
  output logic [TAG_BITS-1:0]                   write_tag,
  output logic [255:0]                          write_data,
  output logic                                  keep_beat,
  output logic                                  view_request,
  output logic [FILL_BITS-1:0]                  view_slot,
  input  logic                                  view_valid,
  input  logic [FILL_BITS-1:0]                  view_fill,
  input  logic [255:0]                          view_data,

  // lines that may wait on fills
  input  logic [SLOTS-1:0]                      slot_valid,
  input  line_t [SLOTS-1:0]                     slot_line,
  input  logic                                  locked_valid,
  input  logic [SLOT_BITS-1:0]                  locked_slot,
  input  logic                                  locked_reserve,
  input  logic                                  locked_parked_valid,
  input  logic [MISS_BITS-1:0]                  locked_park,
  output logic                                  slot_free,
  input  logic [MISS_LINES-1:0]                 parked_valid,
  input  line_t [MISS_LINES-1:0]                parked_line,

  // answers
  output logic                                  answer_valid,
  output logic [CONTEXTS-1:0]                   answer_context,
  output logic [rse_pkg::CAPS-1:0]              answer_word,
  output logic [FILL_BITS-1:0]                  answer_fill,
  output logic                                  answer_revoke,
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

  // every capability, those of slots first
  localparam int CAP_COUNT = CONTEXTS * CAPS;

  logic [CAP_COUNT-1:0]                 cap_waiting;
  cap_t [CAP_COUNT-1:0]                 cap;

  always_comb
    for (int c = 0; c < CONTEXTS; c++)
      for (int w = 0; w < CAPS; w++)
        if (c < SLOTS) begin
          cap[c * CAPS + w] = slot_line[c].caps[w];
          cap_waiting[c * CAPS + w] = slot_valid[c] && slot_line[c].caps[w].state == CAP_WAIT;
        end else begin
          cap[c * CAPS + w] = parked_line[c - SLOTS].caps[w];
          cap_waiting[c * CAPS + w] = parked_valid[c - SLOTS] && parked_line[c - SLOTS].caps[w].state == CAP_WAIT;
        end

  // the locked line's context, in a slot or parked
  logic [CONTEXTS-1:0]  locked_context;
  logic [CAP_COUNT-1:0] locked_cap;

  always_comb begin
    locked_context = '0;
    if (locked_valid)
      locked_context[locked_slot] = 1'b1;
    if (locked_parked_valid)
      locked_context[SLOTS + int'(locked_park)] = 1'b1;
    for (int i = 0; i < CAP_COUNT; i++)
      locked_cap[i] = locked_context[i / CAPS];
  end

  // slots still waited on, and how many lines wait on each
  localparam int WAITER_BITS = $clog2(CONTEXTS + 1);

  logic [FILL_SLOTS-1:0][CONTEXTS-1:0]    context_waiting;
  logic [FILL_SLOTS-1:0]                  waiting;
  logic [FILL_SLOTS-1:0]                  locked_waiting;
  logic [FILL_SLOTS-1:0][WAITER_BITS-1:0] waiters;

  always_comb
    for (int f = 0; f < FILL_SLOTS; f++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_waiting[f][c] = 1'b0;
        for (int w = 0; w < CAPS; w++)
          if (cap_waiting[c * CAPS + w] && cap[c * CAPS + w].fill == FILL_BITS'(f))
            context_waiting[f][c] = 1'b1;
      end
      waiting[f] = context_waiting[f] != '0;
      locked_waiting[f] = (context_waiting[f] & locked_context) != '0;
      waiters[f] = '0;
      for (int c = 0; c < CONTEXTS; c++)
        waiters[f] = waiters[f] + WAITER_BITS'(context_waiting[f][c]);
    end

  // miss to take, the banks in turn
  logic                 miss_any;
  logic [RESULTS-1:0]   miss_first;
  logic [1:0]           miss_bank;
  lookup_t              miss_lookup;
  logic [1:0]           miss_turn;
  logic [RESULTS-1:0]   missing;
  logic [RESULTS-1:0]   locked;
  logic                 locked_any;

  // Misses of the locked line come first, so that it takes the next free slots. Otherwise the
  // misses of the bank in turn and above come first, then the others.
  always_comb begin
    logic [RESULTS-1:0] upper;

    for (int r = 0; r < RESULTS; r++) begin
      missing[r] = result_valid[r] && !result_hit[r];
      upper[r] = missing[r] && r / BANK_PORTS >= int'(miss_turn);
      locked[r] = missing[r] && locked_valid && result_lookup[r].slot == locked_slot;
    end
    if (locked != '0)
      upper = locked;
    else if (upper == '0)
      upper = missing;
    miss_first = upper & ~(upper - 1'b1);
    miss_any = missing != '0;
    locked_any = locked != '0;
    miss_bank = '0;
    miss_lookup = '0;
    for (int r = 0; r < RESULTS; r++)
      if (miss_first[r]) begin
        miss_bank = miss_bank | 2'(r / BANK_PORTS);
        miss_lookup = miss_lookup | result_lookup[r];
      end
  end

  always_ff @(posedge clk)
    if (!reset_n)
      miss_turn <= 2'd0;
    else if (miss_any)
      miss_turn <= miss_bank + 2'd1;

  // its open slot, else a free one
  // A slot whose beat failed stays open until each of its waiters has been failed, but a new
  // miss must not join it, so that its lookup fills again. While the locked line has lookups
  // to resolve, free slots are kept for its misses.
  logic [FILL_SLOTS-1:0] match;
  logic                  matched;
  logic [FILL_BITS-1:0]  matched_slot;
  logic                  free_any;
  logic [FILL_BITS-1:0]  free_slot;
  logic                  free_usable;
  logic                  open;

  always_comb begin
    matched_slot = '0;
    free_any = 1'b0;
    free_slot = '0;
    for (int f = FILL_SLOTS - 1; f >= 0; f--) begin
      match[f] = fill_state[f] != FILL_FREE && !(fill_state[f] == FILL_HERE && fill_error[f])
                 && fill_bank[f] == miss_bank
                 && fill_set[f] == miss_lookup.set && fill_tag[f] == miss_lookup.tag;
      if (match[f])
        matched_slot = FILL_BITS'(f);
      if (fill_state[f] == FILL_FREE) begin
        free_any = 1'b1;
        free_slot = FILL_BITS'(f);
      end
    end
    matched = |match;
  end

  assign free_usable = free_any && (!locked_reserve || locked_any);
  assign open = miss_any && !matched && free_usable;
  assign attach_valid = miss_any && (matched || free_usable);
  assign attach_fill = matched ? matched_slot : free_slot;
  assign attach_slot = miss_lookup.slot;
  assign attach_word = miss_lookup.word;
  assign attach_granule = miss_lookup.granule;

  assign slot_free = free_any;

  // bounce
  // The miss taken is bounced when it cannot attach. Any other miss is bounced when no slot
  // is free for it and no open slot has its bank and set; one that may join waits its turn,
  // which keeps the test to a set compare.
  // While the locked line has lookups to resolve, only its own misses wait for a turn, because
  // lines joining one fill would otherwise hold their bank, and the decoders with it, at one
  // miss a cycle while the locked line waits to be decoded. A miss of the locked line is not
  // bounced while some slot holds its beat. That slot frees once its waiters are answered and
  // the miss takes it then, where a bounce would cost another decode for each slot.
  logic               here_any;
  logic [RESULTS-1:0] may_join;
  logic [RESULTS-1:0] may_open;
  logic [RESULTS-1:0] hold;

  always_comb begin
    here_any = 1'b0;
    for (int f = 0; f < FILL_SLOTS; f++)
      if (fill_state[f] == FILL_HERE)
        here_any = 1'b1;
  end

  always_comb
    for (int r = 0; r < RESULTS; r++) begin
      may_join[r] = 1'b0;
      for (int f = 0; f < FILL_SLOTS; f++)
        if (fill_state[f] != FILL_FREE && !(fill_state[f] == FILL_HERE && fill_error[f])
            && fill_bank[f] == 2'(r / BANK_PORTS) && fill_set[f] == result_lookup[r].set)
          may_join[r] = !locked_reserve || locked[r];
      may_open[r] = free_any && (!locked_reserve || locked[r]);
      hold[r] = locked[r] && here_any;
      result_bounce[r] = missing[r] && !hold[r] && (miss_first[r] ? !attach_valid : !may_join[r] && !may_open[r]);
      result_done[r] = result_valid[r] && (result_hit[r] || (miss_first[r] && attach_valid) || result_bounce[r]);
    end

  // request, staged so that the ready input meets only a load select
  logic                 ask_any;
  logic [FILL_BITS-1:0] ask_slot;
  logic                 stage_valid;
  logic [FILL_BITS-1:0] stage_id;
  logic [33:0]          stage_line;
  logic                 stage_load;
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

  assign stage_load = !stage_valid && ask_any;

  // The ready input acts only as the load enable of the request register: a registered copy
  // would let the top take the same request twice.
  assign request_load = !fill_valid || fill_ready;

  always_ff @(posedge clk)
    if (!reset_n) begin
      stage_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid ? !request_load : ask_any;
      if (request_load)
        fill_valid <= stage_valid;
    end

  always_ff @(posedge clk)
    if (stage_load) begin
      stage_id <= ask_slot;
      stage_line <= {fill_tag[ask_slot], fill_set[ask_slot], fill_bank[ask_slot][1]};
    end

  always_ff @(posedge clk)
    if (request_load) begin
      fill_id <= stage_id;
      fill_addr <= bitmap_base + {8'd0, stage_line};
    end

  // beat
  logic       beat_take;
  logic [1:0] beat_bank;

  assign beat_take = beat_valid && fill_state[beat_id] == FILL_SENT;

  // The check waits until the registered reset has been seen low in two cycles in a row.
  // A random power-up state can trip it at the first edges, and a single low cycle of the
  // registered reset can come from the top's own random state before the top is in reset, so
  // that the lane's inputs are not yet clean. The flags have no reader in the logic, so
  // synthesis drops them along with the assertion.
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low)
      reset_seen <= 1'b1;
  end

  fill_beat_requested: assert property (@(posedge clk) disable iff (!reset_seen || !reset_n)
    beat_valid |-> fill_state[beat_id] == FILL_SENT)
    else $error("fill_beat_requested: fill beat for slot %0d, which has no request out", beat_id);

  assign beat_bank = fill_bank[beat_id];
  assign write_data = beat_bank[0] ? beat_data[511:256] : beat_data[255:0];
  assign write_set = fill_set[beat_id];
  assign write_tag = fill_tag[beat_id];

  always_comb
    for (int b = 0; b < BANKS; b++)
      write_bank[b] = beat_take && !beat_error && beat_bank == 2'(b);

  assign keep_beat = beat_take && !beat_error;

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
            if (stage_load && ask_slot == FILL_BITS'(f))
              fill_state[f] <= FILL_SENT;
          FILL_SENT:
            if (beat_take && beat_id == FILL_BITS'(f))
              fill_state[f] <= FILL_HERE;
          default:
            if (!waiting[f] && !(attach_valid && attach_fill == FILL_BITS'(f)))
              fill_state[f] <= FILL_FREE;
        endcase

  // The bank has a reset because it steers the macros' write pins even while no beat comes.
  always_ff @(posedge clk)
    for (int f = 0; f < FILL_SLOTS; f++)
      if (!reset_n)
        fill_bank[f] <= '0;
      else if (open && free_slot == FILL_BITS'(f))
        fill_bank[f] <= miss_bank;

  always_ff @(posedge clk)
    for (int f = 0; f < FILL_SLOTS; f++) begin
      if (open && free_slot == FILL_BITS'(f)) begin
        fill_set[f] <= miss_lookup.set;
        fill_tag[f] <= miss_lookup.tag;
      end
      if (beat_take && beat_id == FILL_BITS'(f))
        fill_error[f] <= beat_error;
    end

  // answer engine, slot
  // The engine serves one slot at a time and asks for its beat to be read from the park
  // macro whenever the macro's outputs show another row. It goes by a registered copy of
  // which slots are waited on, which may lag a cycle, since a stale choice costs only a cycle.
  // A slot that the locked line waits on is served first, and takes the engine from another
  // slot part way through its waiters, so that the stall of snp_ready does not grow with the
  // number of lines that wait on the same fills.
  // While the locked line has lookups to resolve, the engine serves the slot with the fewest
  // waiting lines first, moving off a fuller one, so that slots free for the locked line as
  // early as possible. A fill joined by many lines would otherwise keep the slots behind it.
  logic [FILL_SLOTS-1:0]                  waiting_seen;
  logic [FILL_SLOTS-1:0]                  locked_seen;
  logic [FILL_SLOTS-1:0][WAITER_BITS-1:0] waiters_seen;
  logic [FILL_SLOTS-1:0]                  serve;
  logic [FILL_SLOTS-1:0]                  serve_locked;
  logic                                   serve_any;
  logic [FILL_BITS-1:0]                   serve_lowest;
  logic [FILL_BITS-1:0]                   serve_fewest;
  logic [FILL_BITS-1:0]                   serve_next;
  logic                                   serve_shorter;
  logic                                   engine_busy;
  logic [FILL_BITS-1:0]                   engine_slot;
  logic                                   engine_move;
  logic                                   engine_view;

  always_comb begin
    serve_any = 1'b0;
    serve_lowest = '0;
    for (int f = FILL_SLOTS - 1; f >= 0; f--) begin
      serve[f] = fill_state[f] == FILL_HERE && waiting_seen[f];
      serve_locked[f] = serve[f] && locked_seen[f];
      if (serve[f]) begin
        serve_any = 1'b1;
        serve_lowest = FILL_BITS'(f);
      end
    end
    serve_fewest = serve_lowest;
    for (int f = 0; f < FILL_SLOTS; f++)
      if (serve[f] && waiters_seen[f] < waiters_seen[serve_fewest])
        serve_fewest = FILL_BITS'(f);
    serve_next = locked_reserve ? serve_fewest : serve_lowest;
    for (int f = FILL_SLOTS - 1; f >= 0; f--)
      if (serve_locked[f])
        serve_next = FILL_BITS'(f);
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      waiting_seen <= '0;
      locked_seen <= '0;
    end else begin
      waiting_seen <= waiting;
      locked_seen <= locked_waiting;
    end

  always_ff @(posedge clk)
    waiters_seen <= waiters;

  assign serve_shorter = locked_reserve && serve_locked == '0 && waiters_seen[serve_fewest] < waiters_seen[engine_slot];
  assign engine_move = !engine_busy || !serve[engine_slot] || (serve_locked != '0 && !serve_locked[engine_slot])
                       || serve_shorter;

  always_ff @(posedge clk)
    if (!reset_n)
      engine_busy <= 1'b0;
    else if (engine_move)
      engine_busy <= serve_any;

  always_ff @(posedge clk)
    if (engine_move)
      engine_slot <= serve_next;

  assign engine_view = view_valid && view_fill == engine_slot;
  assign view_request = engine_busy && serve[engine_slot] && !engine_view && !fill_error[engine_slot];
  assign view_slot = engine_slot;

  // answer engine, choice
  // The engine answers the capabilities that wait on the slot served, once its beat shows on
  // the macro's outputs, or at once and without data when the fill failed. The capability
  // answered now is left out, because its update shows only next cycle. The locked line's
  // capabilities go ahead of the others. They lie in one context, so their own choice is
  // local and joins the general one at a final select.
  logic                    engine_ready;
  logic [CAP_COUNT-1:0]    candidate;
  logic [CAP_COUNT-1:0]    locked_candidate;
  logic                    locked_first;
  logic [CAP_COUNT-1:0]    locked_chosen;
  logic [CAP_COUNT-1:0]    general_chosen;
  logic [CAP_COUNT-1:0]    chosen;
  logic                    choose_any;
  logic                    engine_valid;
  logic [CAP_COUNT-1:0]    engine_chosen;
  logic [CONTEXTS-1:0]     choose_context;
  logic [3:0]              choose_word;

  assign engine_ready = engine_busy && serve[engine_slot] && (engine_view || fill_error[engine_slot]);

  always_comb
    for (int i = 0; i < CAP_COUNT; i++)
      candidate[i] = engine_ready && cap_waiting[i] && cap[i].fill == engine_slot
                     && !(engine_valid && engine_chosen[i]);

  // lowest candidate, by a prefix OR of logarithmic depth
  always_comb begin
    logic [CAP_COUNT-1:0] below;

    below = candidate << 1;
    for (int distance = 1; distance < CAP_COUNT; distance = distance * 2)
      below = below | (below << distance);
    general_chosen = candidate & ~below;
    choose_any = candidate != '0;
  end

  // lowest candidate of the locked line
  always_comb begin
    locked_candidate = candidate & locked_cap;
    locked_first = locked_candidate != '0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int w = 0; w < CAPS; w++) begin
        logic lower;

        lower = 1'b0;
        for (int v = 0; v < w; v++)
          lower = lower | locked_candidate[c * CAPS + v];
        locked_chosen[c * CAPS + w] = locked_candidate[c * CAPS + w] && !lower;
      end
    chosen = locked_first ? locked_chosen : general_chosen;
  end

  always_comb begin
    choose_word = '0;
    for (int i = 0; i < CAP_COUNT; i++)
      if (chosen[i])
        choose_word[i % CAPS] = 1'b1;
    for (int c = 0; c < CONTEXTS; c++)
      choose_context[c] = chosen[c * CAPS +: CAPS] != '0;
  end

  // answer engine, bit select
  logic [CONTEXTS-1:0]     engine_context;
  logic [3:0]              engine_word;
  logic [FILL_BITS-1:0]    engine_fill;
  logic [GRANULE_BITS-1:0] engine_granule;

  always_ff @(posedge clk)
    if (!reset_n)
      engine_valid <= 1'b0;
    else
      engine_valid <= choose_any;

  always_ff @(posedge clk)
    if (choose_any) begin
      engine_chosen <= chosen;
      engine_context <= choose_context;
      engine_word <= choose_word;
      engine_fill <= engine_slot;
    end

  // The granule is picked after the register, to keep the choice within a cycle.
  always_comb begin
    engine_granule = '0;
    for (int i = 0; i < CAP_COUNT; i++)
      if (engine_chosen[i])
        engine_granule = engine_granule | cap[i].granule;
  end

  // The macro may have read another row since the choice; the answer then waits for a later
  // one. The line table and the miss queue apply an answer only to a capability that still
  // waits on this slot, since its line may have parked or left.
  assign answer_valid = engine_valid && (fill_error[engine_fill] || (view_valid && view_fill == engine_fill));
  assign answer_context = engine_context;
  assign answer_word = engine_word;
  assign answer_fill = engine_fill;
  assign answer_revoke = !fill_error[engine_fill] && view_data[engine_granule];
  assign answer_fail = fill_error[engine_fill];

  always_comb begin
    busy = 1'b0;
    for (int f = 0; f < FILL_SLOTS; f++)
      if (fill_state[f] != FILL_FREE)
        busy = 1'b1;
  end

endmodule
