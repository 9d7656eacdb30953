// Result stage: sends finished lines to the top and moves lines between their slots and the
// park macro. A finished line in a slot leaves from the result register in the next cycle.
// A line that waits on fills parks through the same register, which the park macro then
// writes as two rows, and a finished parked line comes back the same way. The locked line
// goes first once it has finished, and otherwise finished lines in slots go first, so hits
// pass parked misses. A changed line needs a write-back credit.
// Rows 32 and up of the park macro hold the fill buffer's beats: a beat is written in the
// cycle it arrives, ahead of the park sequence, and the fill buffer reads a beat back in a
// cycle that the sequence leaves free.
module rse_result
  import rse_lane_pkg::*;
#(
  parameter int SLOTS,
  parameter int WB_SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     test_mode,

  // lines in slots
  input  line_t [SLOTS-1:0]                        slot_line,
  input  logic [SLOTS-1:0][rse_pkg::LINE_BITS-1:0] slot_data,
  input  logic [SLOTS-1:0]                         slot_finishing,
  input  line_t [SLOTS-1:0]                        slot_settled,
  input  logic [SLOTS-1:0]                         slot_parkable,
  input  logic                                     locked_slot_valid,
  input  logic [SLOT_BITS-1:0]                     locked_slot,
  input  logic                                     locked_parked_valid,
  input  logic [MISS_BITS-1:0]                     locked_park,
  output logic                                     release_valid,
  output logic [SLOT_BITS-1:0]                     release_slot,

  // parked lines
  input  line_t [MISS_LINES-1:0]                   parked_line,
  input  logic [MISS_LINES-1:0]                    parked_finished,
  input  logic                                     park_free,
  input  logic [MISS_BITS-1:0]                     park_free_index,
  output logic                                     park_valid,
  output logic [MISS_BITS-1:0]                     park_index,
  output line_t                                    park_line,
  output logic                                     retire_valid,
  output logic [MISS_BITS-1:0]                     retire_index,

  // write-back credits
  input  logic                                     credit_return,

  // fill beats kept in the park macro
  input  logic                                     beat_write,
  input  logic [FILL_BITS-1:0]                     beat_slot,
  input  logic [255:0]                             beat_data,
  input  logic                                     view_request,
  input  logic [FILL_BITS-1:0]                     view_slot,
  output logic                                     view_valid,
  output logic [FILL_BITS-1:0]                     view_fill,
  output logic [255:0]                             park_rdata,

  output logic                                     out_valid,
  output logic                                     out_changed,
  output logic                                     out_error,
  output logic [rse_pkg::LINE_BITS-1:0]            out_data,
  output logic [rse_pkg::CAPS-1:0]                 out_tags,
  output logic [rse_pkg::ENTRY_BITS-1:0]           out_entry,
  output logic [2:0]                               out_revoked,
  output logic                                     in_credit,
  output logic                                     busy
);

  localparam int CAPS = rse_pkg::CAPS;
  localparam int CREDIT_BITS = $clog2(WB_SLOTS + 1);

  typedef enum logic [2:0] {IDLE, PARK_LOW, PARK_HIGH, UNPARK_LOW, UNPARK_HIGH} phase_t;

  phase_t               phase;
  logic [CREDIT_BITS-1:0] credits;
  logic [MISS_BITS-1:0] row_pair;

  function automatic logic [2:0] revoked_count(logic [CAPS-1:0] revoked);
    revoked_count = 3'd0;
    for (int w = 0; w < CAPS; w++)
      revoked_count = revoked_count + 3'(revoked[w]);
  endfunction

  // outcome of each line: an error, and the tags that its lookups clear
  logic [SLOTS-1:0]                slot_errors;
  logic [SLOTS-1:0][CAPS-1:0]      slot_revoked;
  logic [MISS_LINES-1:0]           parked_errors;
  logic [MISS_LINES-1:0][CAPS-1:0] parked_revoked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_errors[s] = slot_settled[s].error;
      for (int w = 0; w < CAPS; w++) begin
        slot_errors[s] = slot_errors[s] | (slot_settled[s].caps[w].state == CAP_FAIL);
        slot_revoked[s][w] = slot_settled[s].tags[w] && slot_settled[s].caps[w].revoke;
      end
    end
    for (int m = 0; m < MISS_LINES; m++) begin
      parked_errors[m] = parked_line[m].error;
      for (int w = 0; w < CAPS; w++) begin
        parked_errors[m] = parked_errors[m] | (parked_line[m].caps[w].state == CAP_FAIL);
        parked_revoked[m][w] = parked_line[m].tags[w] && parked_line[m].caps[w].revoke;
      end
    end
  end

  // Write-back credit order. While the lane holds the locked line, only that line may take a
  // credit, so one is free by the time it finishes. Otherwise the slots take credits in
  // rotation, the parked lines likewise, and the two groups alternate whenever both wait.
  logic lock_present;
  logic credit_available;
  logic credit_turn;
  logic slot_wants;
  logic parked_wants;
  logic slot_credit;
  logic parked_credit;

  assign lock_present = locked_slot_valid || locked_parked_valid;
  assign credit_available = credits != '0;
  assign slot_credit = credit_available && !lock_present && (!parked_wants || !credit_turn);

  // slot line to send: unchanged lines lowest slot first, changed lines from the slot after
  // the last one that took a credit
  logic [SLOTS-1:0]     slot_changes;
  logic [SLOTS-1:0]     slot_free_send;
  logic [SLOTS-1:0]     slot_credit_send;
  logic [SLOTS-1:0]     slot_upper;
  logic [SLOT_BITS-1:0] slot_pointer;
  logic                 free_any;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 changed_any;
  logic [SLOT_BITS-1:0] changed_slot;
  logic                 send_any;
  logic [SLOT_BITS-1:0] send_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_changes[s] = !slot_errors[s] && slot_revoked[s] != '0;
      slot_free_send[s] = slot_finishing[s] && !slot_changes[s];
      slot_credit_send[s] = slot_finishing[s] && slot_changes[s]
                            && (slot_credit || (credit_available && locked_slot_valid && locked_slot == SLOT_BITS'(s)));
      slot_upper[s] = slot_credit_send[s] && SLOT_BITS'(s) >= slot_pointer;
    end
    if (slot_upper == '0)
      slot_upper = slot_credit_send;
    free_any = slot_free_send != '0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_free_send[s])
        free_slot = SLOT_BITS'(s);
    changed_any = slot_upper != '0;
    changed_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_upper[s])
        changed_slot = SLOT_BITS'(s);
    slot_wants = (slot_finishing & slot_changes) != '0;
  end

  // The locked line in a slot is seen finished a cycle late, from registers, and then goes
  // ahead of the others, so that its priority adds no depth to the choice among the slots. A
  // finished line stays finished and keeps its slot until it leaves.
  logic locked_finished;
  logic locked_changes;
  logic locked_send;

  always_ff @(posedge clk)
    if (!reset_n)
      locked_finished <= 1'b0;
    else
      locked_finished <= locked_slot_valid && slot_finishing[locked_slot];

  always_ff @(posedge clk)
    locked_changes <= slot_changes[locked_slot];

  assign locked_send = locked_finished && locked_slot_valid && (!locked_changes || credit_available);

  assign send_any = free_any || changed_any || locked_send;
  assign send_slot = locked_send ? locked_slot : free_any ? free_slot : changed_slot;

  // parked line to bring back
  // It is chosen a cycle ahead, since a finished parked line stays as it is, and the line held
  // now is left out of the next choice.
  logic [MISS_LINES-1:0] parked_changes;
  logic                  choice_any;
  logic [MISS_BITS-1:0]  choice_index;
  logic                  unpark_ready;
  logic [MISS_BITS-1:0]  unpark_index;
  logic                  unpark_changed;
  logic                  unpark_error;
  logic [CAPS-1:0]       unpark_revoked;
  logic [CAPS-1:0]       unpark_tags;
  logic [rse_pkg::ENTRY_BITS-1:0] unpark_entry;
  logic                  unpark_any;

  // The choice goes round the entries from the one after the last chosen, but the locked line
  // is taken as soon as it is ready, in place of a line already held. A changed line held
  // while the lane has the locked line gives way, since it can take no credit until then.
  logic [MISS_LINES-1:0] choice_ready;
  logic [MISS_LINES-1:0] choice_upper;
  logic [MISS_BITS-1:0]  choice_pointer;
  logic                  choice_load;
  logic                  choice_locked;
  logic                  held_locked;

  always_comb begin
    for (int m = 0; m < MISS_LINES; m++) begin
      parked_changes[m] = !parked_errors[m] && parked_revoked[m] != '0;
      choice_ready[m] = parked_finished[m] && !(unpark_ready && unpark_index == MISS_BITS'(m))
                        && (!parked_changes[m] || (credit_available && (!lock_present
                            || (locked_parked_valid && locked_park == MISS_BITS'(m)))));
      choice_upper[m] = choice_ready[m] && MISS_BITS'(m) >= choice_pointer;
    end
    if (choice_upper == '0)
      choice_upper = choice_ready;
    choice_any = choice_upper != '0;
    choice_index = '0;
    for (int m = MISS_LINES - 1; m >= 0; m--)
      if (choice_upper[m])
        choice_index = MISS_BITS'(m);
    choice_locked = locked_parked_valid && choice_ready[locked_park];
    if (choice_locked)
      choice_index = locked_park;
  end

  assign held_locked = locked_parked_valid && unpark_index == locked_park;
  assign choice_load = !unpark_ready || unpark || choice_locked || (unpark_changed && lock_present && !held_locked);

  always_ff @(posedge clk)
    if (!reset_n) begin
      unpark_ready <= 1'b0;
      choice_pointer <= '0;
    end else if (choice_load) begin
      unpark_ready <= choice_any;
      if (choice_any && !choice_locked)
        choice_pointer <= choice_index + 1'b1;
    end

  always_ff @(posedge clk)
    if (choice_load && choice_any) begin
      unpark_index <= choice_index;
      unpark_changed <= parked_changes[choice_index];
      unpark_error <= parked_errors[choice_index];
      unpark_revoked <= parked_revoked[choice_index];
      unpark_tags <= parked_line[choice_index].tags;
      unpark_entry <= parked_line[choice_index].entry;
    end

  assign parked_credit = credit_available && (lock_present ? held_locked : !slot_wants || credit_turn);
  assign unpark_any = unpark_ready && (parked_credit || !unpark_changed);
  assign parked_wants = unpark_ready && unpark_changed;

  // slot line to park
  logic                 stow_any;
  logic [SLOT_BITS-1:0] stow_slot;

  always_comb begin
    stow_any = 1'b0;
    stow_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_parkable[s]) begin
        stow_any = 1'b1;
        stow_slot = SLOT_BITS'(s);
      end
  end

  // choice
  // A held locked line goes ahead of the slots. The test uses registers only, so the choice
  // among the slots keeps its depth.
  logic send;
  logic unpark;
  logic stow;
  logic unpark_data;
  logic unpark_first;

  // A parked line whose data must be read waits while a beat or the fill buffer takes the
  // macro.
  logic unpark_pick;
  logic sequence_port;
  logic view_read;

  assign sequence_port = phase == PARK_LOW || phase == PARK_HIGH || phase == UNPARK_LOW;
  assign view_read = view_request && !beat_write && !sequence_port;

  assign unpark_first = held_locked && unpark_ready && (credit_available || !unpark_changed);
  assign send = phase == IDLE && send_any && !unpark_first;
  assign unpark_pick = phase == IDLE && (!send_any || unpark_first) && unpark_any;
  assign unpark = unpark_pick && !(unpark_data && (beat_write || view_read));
  assign stow = phase == IDLE && !send_any && !unpark_pick && stow_any && park_free;
  assign unpark_data = unpark_changed;

  assign release_valid = send || stow;
  assign release_slot = send ? send_slot : stow_slot;
  assign park_valid = stow;
  assign park_index = park_free_index;
  assign park_line = slot_line[stow_slot];
  assign retire_valid = unpark;
  assign retire_index = unpark_index;

  // park macro
  localparam logic [5:0] BEAT_ROWS = 6'd32;

  logic         park_enable;
  logic         park_write;
  logic [5:0]   park_row;
  logic [255:0] park_wdata;
  logic [5:0]   view_row;
  logic         view_held;

  always_comb begin
    park_enable = 1'b0;
    park_write = 1'b0;
    park_row = {1'b0, unpark_index, 1'b0};
    park_wdata = (phase == PARK_HIGH) ? out_data[511:256] : out_data[255:0];
    if (beat_write) begin
      park_enable = 1'b1;
      park_write = 1'b1;
      park_row = BEAT_ROWS + 6'(beat_slot);
      park_wdata = beat_data;
    end else if (view_read) begin
      park_enable = 1'b1;
      park_row = BEAT_ROWS + 6'(view_slot);
    end else
      case (phase)
      IDLE: park_enable = unpark && unpark_data;
      PARK_LOW: begin
        park_enable = 1'b1;
        park_write = 1'b1;
        park_row = {1'b0, row_pair, 1'b0};
      end
      PARK_HIGH: begin
        park_enable = 1'b1;
        park_write = 1'b1;
        park_row = {1'b0, row_pair, 1'b1};
      end
      UNPARK_LOW: begin
        park_enable = 1'b1;
        park_row = {1'b0, row_pair, 1'b1};
      end
      default: ;
      endcase
  end

  rse_sram_64x256 u_park (
    .clk   (clk),
    .ce    (park_enable),
    .we    (park_write),
    .addr  (park_row),
    .wdata (park_wdata),
    .rdata (park_rdata)
  );

  // row on the macro's outputs, which hold until the next read
  always_ff @(posedge clk)
    if (!reset_n)
      view_held <= 1'b0;
    else if (park_enable && !park_write)
      view_held <= 1'b1;
    else if (park_enable && park_row == view_row)
      view_held <= 1'b0;

  always_ff @(posedge clk)
    if (park_enable && !park_write)
      view_row <= park_row;

  assign view_valid = view_held && view_row[5:FILL_BITS] == BEAT_ROWS[5:FILL_BITS];
  assign view_fill = view_row[FILL_BITS-1:0];

  // sequence
  always_ff @(posedge clk)
    if (!reset_n)
      phase <= IDLE;
    else
      case (phase)
        IDLE:
          if (stow)
            phase <= PARK_LOW;
          else if (unpark && unpark_data)
            phase <= UNPARK_LOW;
        PARK_LOW:
          if (!beat_write)
            phase <= PARK_HIGH;
        PARK_HIGH:
          if (!beat_write)
            phase <= IDLE;
        UNPARK_LOW:
          if (!beat_write)
            phase <= UNPARK_HIGH;
        default: phase <= IDLE;
      endcase

  always_ff @(posedge clk)
    if (stow)
      row_pair <= park_free_index;
    else if (unpark)
      row_pair <= unpark_index;

  // credits
  logic credit_take;

  assign credit_take = (send && slot_changes[send_slot]) || (unpark && unpark_data);

  always_ff @(posedge clk)
    if (!reset_n)
      credits <= CREDIT_BITS'(WB_SLOTS);
    else
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(credit_take);

  always_ff @(posedge clk)
    if (!reset_n) begin
      credit_turn <= 1'b0;
      slot_pointer <= '0;
    end else if (send && slot_changes[send_slot]) begin
      credit_turn <= 1'b1;
      slot_pointer <= send_slot == SLOT_BITS'(SLOTS - 1) ? '0 : send_slot + 1'b1;
    end else if (unpark && unpark_data)
      credit_turn <= 1'b0;

  // result register
  logic [CAPS-1:0] leaving_tags;
  logic [rse_pkg::ENTRY_BITS-1:0] leaving_entry;
  logic            leaving_error;
  logic            leaving_change;
  logic [CAPS-1:0] leaving_revoked;

  assign leaving_tags = send ? slot_settled[send_slot].tags : unpark_tags;
  assign leaving_entry = send ? slot_settled[send_slot].entry : unpark_entry;
  assign leaving_error = send ? slot_errors[send_slot] : unpark_error;
  assign leaving_change = send ? slot_changes[send_slot] : unpark_changed;
  assign leaving_revoked = !leaving_change ? '0 : send ? slot_revoked[send_slot] : unpark_revoked;

  always_ff @(posedge clk)
    if (!reset_n) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= send || (unpark && !unpark_data) || phase == UNPARK_HIGH;
      in_credit <= release_valid;
    end

  always_ff @(posedge clk)
    if (send || unpark) begin
      out_changed <= leaving_change;
      out_error <= leaving_error;
      out_tags <= leaving_tags & ~leaving_revoked;
      out_entry <= leaving_entry;
    end

  // revoke count, shown only with its line
  logic [2:0] parked_count;

  always_ff @(posedge clk)
    if (unpark)
      parked_count <= revoked_count(leaving_revoked);

  always_ff @(posedge clk)
    if (!reset_n)
      out_revoked <= 3'd0;
    else if (send || (unpark && !unpark_data))
      out_revoked <= revoked_count(leaving_revoked);
    else if (phase == UNPARK_HIGH)
      out_revoked <= parked_count;
    else
      out_revoked <= 3'd0;

  // line data, one clock gate for each half
  logic [1:0] data_clock;

  rse_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (send || stow || phase == UNPARK_LOW),
    .test_enable (test_mode),
    .gated_clk   (data_clock[0])
  );

  rse_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (send || stow || phase == UNPARK_HIGH),
    .test_enable (test_mode),
    .gated_clk   (data_clock[1])
  );

  logic [255:0] data_low;
  logic [255:0] data_high;

  always_ff @(posedge data_clock[0])
    data_low <= (phase == UNPARK_LOW) ? park_rdata : slot_data[release_slot][255:0];

  always_ff @(posedge data_clock[1])
    data_high <= (phase == UNPARK_HIGH) ? park_rdata : slot_data[release_slot][511:256];

  assign out_data = {data_high, data_low};

  assign busy = phase != IDLE;

endmodule
