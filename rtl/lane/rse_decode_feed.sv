// Decode feed: hands the words of waiting lines to the decoders in arrival order.
// A queue holds the slots of lines still to be decoded and a pointer marks the next word of
// the oldest one. Decoder k takes the word k places after the pointer, which with three
// decoders may belong to the next line. A line in the input register is read from there in
// its first cycle, so its first words are decoded while its slot is being written.
module rse_decode_feed
  import rse_lane_pkg::*;
#(
  parameter int DECODERS = 2
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 advance,

  input  logic                                 incoming_valid,
  input  logic [SLOT_BITS-1:0]                 incoming_slot,
  input  logic [rse_pkg::LINE_BITS-1:0]        incoming_data,
  input  logic [rse_pkg::CAPS-1:0]             incoming_tags,

  input  logic [SLOTS-1:0][rse_pkg::LINE_BITS-1:0] slot_data,
  input  line_t [SLOTS-1:0]                    slot_line,

  output logic                                 busy,
  output logic [DECODERS-1:0]                  word_valid,
  output logic [DECODERS-1:0][SLOT_BITS-1:0]   word_slot,
  output logic [DECODERS-1:0][1:0]             word_index,
  output logic [DECODERS-1:0][127:0]           word
);

  // With two or four decoders a line starts at word 0 in every cycle, so the pointer keeps
  // only the bits that can be set and the unused word paths drop out.
  localparam logic [1:0] POINTER_MASK = (DECODERS == 3) ? 2'b11 : (DECODERS == 2) ? 2'b10 : 2'b00;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][SLOT_BITS-1:0] queue_slot;
  logic [COUNT_BITS-1:0]           queue_count;
  logic [1:0]                      pointer;
  logic [1:0]                      word_pointer;

  assign word_pointer = pointer & POINTER_MASK;

  // oldest two lines
  logic [1:0]                 line_valid;
  logic [1:0]                 line_incoming;
  logic [1:0][SLOT_BITS-1:0]  line_slot;

  always_comb
    for (int j = 0; j < 2; j++) begin
      line_incoming[j] = COUNT_BITS'(j) >= queue_count;
      line_valid[j] = !line_incoming[j] || (COUNT_BITS'(j) == queue_count && incoming_valid);
      line_slot[j] = line_incoming[j] ? incoming_slot : queue_slot[j];
    end

  // word selection
  logic [DECODERS-1:0]       active;
  logic [DECODERS-1:0]       from_line;
  logic [DECODERS-1:0][2:0]  position;

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      position[k] = {1'b0, word_pointer} + 3'(k);
      from_line[k] = position[k][2];
      active[k] = line_valid[from_line[k]];
      word_slot[k] = line_slot[from_line[k]];
      word_index[k] = position[k][1:0];
    end

  always_comb
    for (int k = 0; k < DECODERS; k++) begin
      word[k] = '0;
      word_valid[k] = 1'b0;
      if (line_incoming[from_line[k]]) begin
        word[k] = incoming_data[word_index[k] * 128 +: 128];
        word_valid[k] = active[k] && incoming_tags[word_index[k]];
      end else
        for (int s = 0; s < SLOTS; s++)
          if (word_slot[k] == SLOT_BITS'(s)) begin
            word[k] = slot_data[s][word_index[k] * 128 +: 128];
            word_valid[k] = active[k] && slot_line[s].tags[word_index[k]];
          end
    end

  // words taken
  logic [2:0] taken;
  logic [2:0] next_position;
  logic       consumed;

  always_comb begin
    taken = 3'd0;
    if (advance)
      for (int k = 0; k < DECODERS; k++)
        taken = taken + 3'(active[k]);
  end

  assign next_position = {1'b0, word_pointer} + taken;
  assign consumed = next_position[2];

  // queue update
  logic [SLOTS:0][SLOT_BITS-1:0] joined;
  logic [COUNT_BITS:0]           joined_count;

  always_comb begin
    joined = '0;
    for (int i = 0; i < SLOTS; i++)
      joined[i] = queue_slot[i];
    joined[queue_count] = incoming_slot;
    joined_count = {1'b0, queue_count} + (COUNT_BITS + 1)'(incoming_valid) - (COUNT_BITS + 1)'(consumed);
  end

  always_ff @(posedge clk)
    if (!reset_n) begin
      queue_count <= '0;
      pointer <= 2'd0;
    end else begin
      queue_count <= joined_count[COUNT_BITS-1:0];
      pointer <= next_position[1:0] & POINTER_MASK;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < SLOTS; i++)
      queue_slot[i] <= consumed ? joined[i + 1] : joined[i];

  assign busy = queue_count != '0;

endmodule
