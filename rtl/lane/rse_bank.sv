// One bank of the bitmap cache: a short lookup queue, a data and a tag macro, and the
// compare and result registers. Each cycle the bank takes the oldest lookup's set and issues
// up to BANK_PORTS leading lookups to that set together. The macros' outputs hold the last
// row read, so a lookup to that row needs no new read. A fill beat writes the bank in the
// cycle it arrives and blocks a read in that cycle. A result register that holds a miss
// keeps the bank from issuing until the fill buffer has taken or bounced the miss, which it
// does without waiting for a fill.
module rse_bank
  import rse_lane_pkg::*;
#(
  parameter int DECODERS = 2,
  parameter int BANK_PORTS = DECODERS,
  parameter int DEPTH = DECODERS + rse_pkg::CAPS,
  parameter type lookup_t
) (
  input  logic                             clk,
  input  logic                             reset_n,

  // tag walk, next state
  input  logic                             walk_next,
  input  logic [SET_BITS-1:0]              walk_row_next,

  // lookups from the decoders
  input  logic [DECODERS-1:0]              lookup_valid,
  input  lookup_t [DECODERS-1:0]           lookup,
  output logic [$clog2(DEPTH+1)-1:0]  queue_count,

  // fill write
  input  logic                             fill_write,
  input  logic [SET_BITS-1:0]              fill_set,
  input  logic [TAG_BITS-1:0]              fill_tag,
  input  logic [255:0]                     fill_data,

  // result registers
  input  logic [BANK_PORTS-1:0]            result_done,
  output logic [BANK_PORTS-1:0]            result_valid,
  output logic [BANK_PORTS-1:0]            result_hit,
  output logic [BANK_PORTS-1:0]            result_revoke,
  output lookup_t [BANK_PORTS-1:0]         result_lookup,

  output logic                             busy
);

  localparam int LIST = DEPTH + DECODERS;

  // tag walk
  logic                walk;
  logic [SET_BITS-1:0] walk_row;

  always_ff @(posedge clk)
    if (!reset_n) begin
      walk <= 1'b1;
      walk_row <= '0;
    end else begin
      walk <= walk_next;
      walk_row <= walk_row_next;
    end

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LIST_BITS = $clog2(LIST + 1);

  // queue followed by this cycle's lookups
  lookup_t [DEPTH-1:0] queue;
  lookup_t [LIST-1:0]       list;
  logic [LIST_BITS-1:0]     list_count;

  always_comb begin
    list = '0;
    for (int i = 0; i < DEPTH; i++)
      list[i] = queue[i];
    list_count = LIST_BITS'(queue_count);
    for (int k = 0; k < DECODERS; k++)
      if (lookup_valid[k]) begin
        list[list_count] = lookup[k];
        list_count = list_count + 1'b1;
      end
  end

  // issue
  logic                          held_valid;
  logic [SET_BITS-1:0]           held_set;
  logic [SET_BITS-1:0]           head_set;
  logic [BANK_PORTS-1:0]         same_row;
  logic                          miss_pending;
  logic                          need_read;
  logic                          issue;
  logic                          read;
  logic [$clog2(BANK_PORTS+1)-1:0] issue_count;

  assign head_set = list[0].set;
  assign miss_pending = |(result_valid & ~result_hit);
  // A fill written to the held row this cycle goes first, so the lookup waits and reads the
  // filled line.
  assign need_read = !held_valid || held_set != head_set || (fill_write && fill_set == held_set);
  assign issue = list_count != '0 && !walk && !miss_pending && !(need_read && fill_write);
  assign read = issue && need_read;

  always_comb begin
    issue_count = '0;
    for (int p = 0; p < BANK_PORTS; p++) begin
      same_row[p] = LIST_BITS'(p) < list_count && list[p].set == head_set;
      if (p > 0)
        same_row[p] = same_row[p] && same_row[p - 1];
      issue_count = issue_count + $bits(issue_count)'(same_row[p]);
    end
  end

  // queue update
  logic [LIST_BITS-1:0] removed;

  assign removed = issue ? LIST_BITS'(issue_count) : '0;

  always_ff @(posedge clk)
    if (!reset_n)
      queue_count <= '0;
    else
      queue_count <= COUNT_BITS'(list_count - removed);

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      queue[i] <= list[LIST_BITS'(i) + removed];

  // held row
  always_ff @(posedge clk)
    if (!reset_n)
      held_valid <= 1'b0;
    else if (walk)
      held_valid <= 1'b0;
    else if (read)
      held_valid <= 1'b1;
    else if (fill_write && fill_set == held_set)
      held_valid <= 1'b0;

  always_ff @(posedge clk)
    if (read)
      held_set <= head_set;

  // macros
  logic [27:0]  tag_word;
  logic [255:0] bitmap_line;

  rse_sram_64x28 u_tag (
    .clk   (clk),
    .ce    (walk || fill_write || read),
    .we    (walk || fill_write),
    .addr  (walk ? walk_row : fill_write ? fill_set : head_set),
    .wdata (walk ? 28'd0 : {1'b1, fill_tag}),
    .rdata (tag_word)
  );

  rse_sram_64x256 u_data (
    .clk   (clk),
    .ce    ((fill_write && !walk) || read),
    .we    (fill_write && !walk),
    .addr  (fill_write ? fill_set : head_set),
    .wdata (fill_data),
    .rdata (bitmap_line)
  );

  // compare registers
  logic [BANK_PORTS-1:0]    compare_valid;
  lookup_t [BANK_PORTS-1:0] compare_lookup;
  logic                     result_accept;

  assign result_accept = &(~result_valid | result_done);

  always_ff @(posedge clk)
    if (!reset_n)
      compare_valid <= '0;
    else if (result_accept)
      compare_valid <= issue ? same_row : '0;

  always_ff @(posedge clk)
    if (result_accept && issue)
      for (int p = 0; p < BANK_PORTS; p++)
        compare_lookup[p] <= list[p];

  // tag compare and bit select
  logic [BANK_PORTS-1:0] hit;
  logic [BANK_PORTS-1:0] revoke;

  always_comb
    for (int p = 0; p < BANK_PORTS; p++) begin
      hit[p] = tag_word[27] && tag_word[26:0] == compare_lookup[p].tag;
      revoke[p] = bitmap_line[compare_lookup[p].granule];
    end

  // result registers
  always_ff @(posedge clk)
    if (!reset_n)
      result_valid <= '0;
    else if (result_accept)
      result_valid <= compare_valid;
    else
      result_valid <= result_valid & ~result_done;

  always_ff @(posedge clk)
    if (result_accept) begin
      result_hit <= hit;
      result_revoke <= revoke;
      result_lookup <= compare_lookup;
    end

  assign busy = queue_count != '0 || compare_valid != '0 || result_valid != '0;

endmodule
