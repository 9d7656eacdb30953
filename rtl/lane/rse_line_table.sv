// Line slots: the data, tags and table entry of each line from arrival until it leaves or
// parks, and the state of each of its four capabilities. A capability waits for its decode
// and lookup, then is done (with its revoke bit), waits on a fill slot, or has failed. A word
// whose miss was bounced is marked to be decoded again. The hits and skipped words of the
// current cycle are folded into a settled view, so the result stage can send a line in the
// cycle in which its last lookup resolves.
module rse_line_table
  import rse_lane_pkg::*;
#(
  parameter int DECODERS = 2,
  parameter int SLOTS,
  parameter type lookup_t,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int RESULTS = BANKS * DECODERS
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     test_mode,

  // arrival
  input  logic                                     arrive,
  input  logic                                     arrive_error,
  input  logic [rse_pkg::CAPS-1:0]                 arrive_tags,
  input  logic [rse_pkg::ENTRY_BITS-1:0]           arrive_entry,
  input  logic [rse_pkg::LINE_BITS-1:0]            arrive_data,
  output logic [SLOT_BITS-1:0]                     arrive_slot,

  // words handed to the decoders
  input  logic [DECODERS-1:0]                      take_valid,
  input  logic [DECODERS-1:0][SLOT_BITS-1:0]       take_slot,
  input  logic [DECODERS-1:0][1:0]                 take_word,

  // words outside the heap window
  input  logic [DECODERS-1:0]                      skip_valid,
  input  logic [DECODERS-1:0][SLOT_BITS-1:0]       skip_slot,
  input  logic [DECODERS-1:0][1:0]                 skip_word,

  // hits and bounced misses leaving the banks
  input  logic [RESULTS-1:0]                       hit_valid,
  input  logic [RESULTS-1:0]                       hit_revoke,
  input  logic [RESULTS-1:0]                       bounce_valid,
  input  lookup_t [RESULTS-1:0]                    result_lookup,

  // miss joining a fill slot
  input  logic                                     attach_valid,
  input  logic [SLOT_BITS-1:0]                     attach_slot,
  input  logic [1:0]                               attach_word,
  input  logic [GRANULE_BITS-1:0]                  attach_granule,
  input  logic [FILL_BITS-1:0]                     attach_fill,

  // answer from fill data
  input  logic                                     answer_valid,
  input  logic [SLOTS-1:0]                         answer_slot,
  input  logic [rse_pkg::CAPS-1:0]                 answer_word,
  input  logic [FILL_BITS-1:0]                     answer_fill,
  input  logic                                     answer_revoke,
  input  logic                                     answer_fail,

  // line leaving its slot
  input  logic                                     release_valid,
  input  logic [SLOT_BITS-1:0]                     release_slot,

  output logic [SLOTS-1:0]                         line_valid,
  output line_t [SLOTS-1:0]                        line,
  output logic [SLOTS-1:0][rse_pkg::CAPS-1:0]      line_feed,
  output logic [SLOTS-1:0][rse_pkg::LINE_BITS-1:0] line_data,
  output logic [SLOTS-1:0]                         finishing,
  output line_t [SLOTS-1:0]                        line_settled,
  output logic [SLOTS-1:0]                         parkable
);

  localparam int CAPS = rse_pkg::CAPS;

  // free slot
  always_comb begin
    arrive_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!line_valid[s])
        arrive_slot = SLOT_BITS'(s);
  end

  // settled capability states
  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      line_settled[s] = line[s];
      for (int w = 0; w < CAPS; w++) begin
        logic done;
        logic revoke;

        done = 1'b0;
        revoke = 1'b0;
        for (int r = 0; r < RESULTS; r++)
          if (hit_valid[r] && result_lookup[r].slot == SLOT_BITS'(s) && result_lookup[r].word == 2'(w)) begin
            done = 1'b1;
            revoke = revoke | hit_revoke[r];
          end
        for (int k = 0; k < DECODERS; k++)
          if (skip_valid[k] && skip_slot[k] == SLOT_BITS'(s) && skip_word[k] == 2'(w))
            done = 1'b1;
        if (done) begin
          line_settled[s].caps[w].state = CAP_DONE;
          line_settled[s].caps[w].revoke = revoke;
        end
      end
    end

  // next capability states
  line_t [SLOTS-1:0] line_next;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      line_next[s] = line_settled[s];
      for (int w = 0; w < CAPS; w++)
        if (attach_valid && attach_slot == SLOT_BITS'(s) && attach_word == 2'(w)) begin
          line_next[s].caps[w].state = CAP_WAIT;
          line_next[s].caps[w].fill = attach_fill;
          line_next[s].caps[w].granule = attach_granule;
        end else if (answer_valid && answer_slot[s] && answer_word[w] && line[s].caps[w].state == CAP_WAIT
                     && line[s].caps[w].fill == answer_fill) begin
          line_next[s].caps[w].state = answer_fail ? CAP_FAIL : CAP_DONE;
          line_next[s].caps[w].revoke = answer_revoke;
        end
    end

  // finished lines and lines ready to park
  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      logic all_resolved;
      logic none_pending;
      logic any_waiting;

      all_resolved = 1'b1;
      none_pending = 1'b1;
      any_waiting = 1'b0;
      for (int w = 0; w < CAPS; w++) begin
        if (line_settled[s].caps[w].state == CAP_LOOKUP || line_settled[s].caps[w].state == CAP_WAIT)
          all_resolved = 1'b0;
        if (line[s].caps[w].state == CAP_LOOKUP)
          none_pending = 1'b0;
        if (line[s].caps[w].state == CAP_WAIT)
          any_waiting = 1'b1;
      end
      finishing[s] = line_valid[s] && all_resolved;
      parkable[s] = line_valid[s] && none_pending && any_waiting;
    end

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

  line_slot_free: assert property (@(posedge clk) disable iff (!reset_seen || !reset_n)
    arrive |-> line_valid != '1)
    else $error("line_slot_free: line arrived while every slot was full");

  // slot state
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (!reset_n)
        line_valid[s] <= 1'b0;
      else if (release_valid && release_slot == SLOT_BITS'(s))
        line_valid[s] <= 1'b0;
      else if (arrive && arrive_slot == SLOT_BITS'(s))
        line_valid[s] <= 1'b1;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (arrive && arrive_slot == SLOT_BITS'(s)) begin
        line[s].entry <= arrive_entry;
        line[s].tags <= arrive_tags;
        line[s].error <= arrive_error;
        for (int w = 0; w < CAPS; w++) begin
          line[s].caps[w].state <= (arrive_tags[w] && !arrive_error) ? CAP_LOOKUP : CAP_DONE;
          line[s].caps[w].revoke <= 1'b0;
        end
      end else
        line[s] <= line_next[s];

  // words still to be decoded
  logic [SLOTS-1:0][CAPS-1:0] taken;
  logic [SLOTS-1:0][CAPS-1:0] bounced;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      for (int w = 0; w < CAPS; w++) begin
        taken[s][w] = 1'b0;
        bounced[s][w] = 1'b0;
        for (int k = 0; k < DECODERS; k++)
          if (take_valid[k] && take_slot[k] == SLOT_BITS'(s) && take_word[k] == 2'(w))
            taken[s][w] = 1'b1;
        for (int r = 0; r < RESULTS; r++)
          if (bounce_valid[r] && result_lookup[r].slot == SLOT_BITS'(s) && result_lookup[r].word == 2'(w))
            bounced[s][w] = 1'b1;
      end

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (!reset_n)
        line_feed[s] <= '0;
      else if (arrive && arrive_slot == SLOT_BITS'(s))
        line_feed[s] <= arrive_error ? '0 : arrive_tags & ~taken[s];
      else
        line_feed[s] <= (line_feed[s] & ~taken[s]) | bounced[s];

  // slot data
  logic [SLOTS-1:0] data_clock;

  for (genvar s = 0; s < SLOTS; s++) begin : g_data
    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && arrive_slot == SLOT_BITS'(s)),
      .test_enable (test_mode),
      .gated_clk   (data_clock[s])
    );

    logic [rse_pkg::LINE_BITS-1:0] data;

    always_ff @(posedge data_clock[s])
      data <= arrive_data;

    assign line_data[s] = data;
  end

endmodule
