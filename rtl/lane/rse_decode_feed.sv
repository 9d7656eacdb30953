// Decode feed: hands the words of waiting lines to the decoders in arrival order.
// A queue holds the slots of lines still to be decoded and a pointer marks the next word of
// the oldest one. Decoder k takes the word k places after the pointer, which with three
// decoders may belong to the next line. A line in the input register is read from there in
// its first cycle, so its first words are decoded while its slot is being written. A line
// with bounced misses joins the queue again once a fill slot is free for it, and only its
// marked words are decoded.
module rse_decode_feed
  import rse_lane_pkg::*;
#(
  parameter int DECODERS = 2,
  parameter int SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     advance,

  input  logic                                     incoming_valid,
  input  logic [SLOT_BITS-1:0]                     incoming_slot,
  input  logic [rse_pkg::LINE_BITS-1:0]            incoming_data,
  input  logic [rse_pkg::CAPS-1:0]                 incoming_tags,

  input  logic [SLOTS-1:0][rse_pkg::LINE_BITS-1:0] slot_data,
  input  logic [SLOTS-1:0][rse_pkg::CAPS-1:0]      slot_feed,

  // lines to decode again
  input  logic [SLOTS-1:0]                         retry_open,
  input  logic                                     lead_valid,
  input  logic [SLOT_BITS-1:0]                     lead_slot,

  output logic                                     busy,
  output logic [DECODERS-1:0]                      word_valid,
  output logic [DECODERS-1:0][SLOT_BITS-1:0]       word_slot,
  output logic [DECODERS-1:0][1:0]                 word_index,
  output logic [DECODERS-1:0][WORD_BITS-1:0]       word
);

  // With two or four decoders a line starts at word 0 in every cycle, so the pointer keeps
  // only the bits that can be set and the unused word paths drop out.
  localparam logic [1:0] POINTER_MASK = (DECODERS == 3) ? 2'b11 : (DECODERS == 2) ? 2'b10 : 2'b00;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][SLOT_BITS-1:0] queue_slot;
  logic [COUNT_BITS-1:0]           queue_count;
  logic [1:0]                      pointer;

  // Each decoder's source and word are kept as one-hot selects, registered from the next
  // queue state, because decoding them from the queue would take a third of the cycle before
  // the decode. Source SLOTS is the input register. Words that a decoder can never take
  // under the pointer mask get no select.
  function automatic logic reachable(int k, int w);
    reachable = 1'b0;
    for (int p = 0; p < 4; p++)
      if (((p & int'(POINTER_MASK)) + k) % 4 == w)
        reachable = 1'b1;
  endfunction

  logic [SLOTS:0]                    select [DECODERS][4];
  logic [DECODERS-1:0][3:0][SLOTS:0] select_next;
  logic [DECODERS-1:0]               select_incoming;

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      select_incoming[k] = 1'b0;
      for (int w = 0; w < 4; w++)
        select_incoming[k] = select_incoming[k] | select[k][w][SLOTS];
    end
  logic [1:0]                        word_pointer;

  assign word_pointer = pointer & POINTER_MASK;

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      logic [2:0] position;

      position = {1'b0, word_pointer} + 3'(k);
      word_index[k] = position[1:0];
      word_slot[k] = select_incoming[k] ? incoming_slot : queue_slot[position[2]];
    end

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      word[k] = '0;
      word_valid[k] = 1'b0;
      for (int w = 0; w < 4; w++)
        if (reachable(k, w)) begin
          if (select[k][w][SLOTS]) begin
            word[k] = word[k] | base_fields(incoming_data[w * 128 +: 128]);
            word_valid[k] = word_valid[k] | (incoming_valid && incoming_tags[w]);
          end
          for (int s = 0; s < SLOTS; s++)
            if (select[k][w][s]) begin
              word[k] = word[k] | base_fields(slot_data[s][w * 128 +: 128]);
              word_valid[k] = word_valid[k] | slot_feed[s][w];
            end
        end
    end

  // words taken
  logic [DECODERS-1:0] active;
  logic [2:0]          taken;
  logic [2:0]          next_position;
  logic                consumed;

  always_comb begin
    taken = 3'd0;
    for (int k = 0; k < DECODERS; k++) begin
      active[k] = select_incoming[k] && incoming_valid;
      for (int w = 0; w < 4; w++)
        for (int s = 0; s < SLOTS; s++)
          active[k] = active[k] | select[k][w][s];
      if (advance)
        taken = taken + 3'(active[k]);
    end
  end

  assign next_position = {1'b0, word_pointer} + taken;
  assign consumed = next_position[2];

  // lines to decode again
  // A line waits while it is queued and until a fill slot is free for it, which arms it. The
  // choice is registered, the lead line first and the others in turn, and joins the queue
  // behind the incoming line of its cycle.
  logic [SLOTS-1:0]     queued;
  logic [SLOTS-1:0]     armed;
  logic [SLOTS-1:0]     again_waiting;
  logic [SLOTS-1:0]     again_ready;
  logic [SLOTS-1:0]     again_join;
  logic [SLOTS-1:0]     again_upper;
  logic                 again_any;
  logic [SLOT_BITS-1:0] again_pick;
  logic [SLOT_BITS-1:0] again_pointer;
  logic                 again_valid;
  logic [SLOT_BITS-1:0] again_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      again_join[s] = again_valid && again_slot == SLOT_BITS'(s);
      again_waiting[s] = slot_feed[s] != '0 && !queued[s] && !again_join[s];
      again_ready[s] = again_waiting[s] && (armed[s] || retry_open[s]);
      again_upper[s] = again_ready[s] && SLOT_BITS'(s) >= again_pointer;
    end
    if (again_upper == '0)
      again_upper = again_ready;
    again_any = again_ready != '0;
    again_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (again_upper[s])
        again_pick = SLOT_BITS'(s);
    if (lead_valid && again_ready[lead_slot])
      again_pick = lead_slot;
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      armed <= '0;
      again_valid <= 1'b0;
      again_pointer <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        armed[s] <= again_ready[s] && !(again_any && again_pick == SLOT_BITS'(s));
      again_valid <= again_any;
      if (again_any)
        again_pointer <= again_pick == SLOT_BITS'(SLOTS - 1) ? '0 : again_pick + 1'b1;
    end

  always_ff @(posedge clk)
    if (again_any)
      again_slot <= again_pick;

  // next queue state
  logic [SLOTS:0][SLOT_BITS-1:0]   joined;

  logic [SLOTS-1:0][SLOT_BITS-1:0] next_slot;
  logic [COUNT_BITS-1:0]           next_count;
  logic [1:0]                      next_pointer;

  always_comb begin
    joined = '0;
    for (int i = 0; i < SLOTS; i++)
      joined[i] = queue_slot[i];
    joined[queue_count] = incoming_slot;
    if (again_valid)
      joined[queue_count + COUNT_BITS'(incoming_valid)] = again_slot;
    for (int i = 0; i < SLOTS; i++)
      next_slot[i] = consumed ? joined[i + 1] : joined[i];
    next_count = queue_count + COUNT_BITS'(incoming_valid) + COUNT_BITS'(again_valid) - COUNT_BITS'(consumed);
    next_pointer = next_position[1:0] & POINTER_MASK;
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      queue_count <= '0;
      pointer <= 2'd0;
    end else begin
      queue_count <= next_count;
      pointer <= next_pointer;
    end

  always_ff @(posedge clk)
    queue_slot <= next_slot;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (!reset_n)
        queued[s] <= 1'b0;
      else if (consumed && joined[0] == SLOT_BITS'(s))
        queued[s] <= 1'b0;
      else if ((incoming_valid && incoming_slot == SLOT_BITS'(s)) || again_join[s])
        queued[s] <= 1'b1;

  // sources for the next cycle
  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      logic [2:0] position;
      logic       line;

      position = {1'b0, next_pointer} + 3'(k);
      line = position[2];
      select_next[k] = '0;
      for (int w = 0; w < 4; w++)
        if (reachable(k, w) && position[1:0] == 2'(w)) begin
          for (int s = 0; s < SLOTS; s++)
            select_next[k][w][s] = COUNT_BITS'(line) < next_count && next_slot[line] == SLOT_BITS'(s);
          select_next[k][w][SLOTS] = COUNT_BITS'(line) == next_count;
        end
    end

  for (genvar k = 0; k < DECODERS; k++) begin : g_select
    for (genvar w = 0; w < 4; w++) begin : g_word
      if (reachable(k, w)) begin : g_reach
        logic [SLOTS:0] word_select;

        always_ff @(posedge clk)
          if (!reset_n)
            word_select <= (k == w) ? (SLOTS + 1)'(1) << SLOTS : '0;
          else
            word_select <= select_next[k][w];

        assign select[k][w] = word_select;
      end else begin : g_never
        assign select[k][w] = '0;
      end
    end
  end

  assign busy = queue_count != '0;

endmodule
