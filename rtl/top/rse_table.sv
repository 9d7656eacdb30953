// Reservation table of the sweep engine.
// An entry holds one line from its allocation until its lane releases it or its write-back is
// granted the AW and W register, and the entry number travels with the line, so only the
// snoop compare searches the table. A line that has to be read again keeps its entry, which
// covers the single-line re-read from its AR to its beat. After three drops a line is read
// under a lock, with snp_ready low from before its AR until the line is granted or released.
module rse_table
  import rse_pkg::*;
#(
  localparam int ENTRIES = 2 ** ENTRY_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // allocation
  input  logic [1:0]                  alloc_valid,
  input  logic [1:0]                  alloc_read,
  input  logic [1:0][41:0]            alloc_line,
  input  logic [1:0][1:0]             alloc_drops,
  input  logic [1:0]                  alloc_snooped,
  output logic [1:0]                  alloc_ready,
  output logic [1:0][ENTRY_BITS-1:0]  alloc_entry,

  // re-read beats in the port input registers
  input  logic [1:0]                  reread_beat,
  input  logic [1:0][ENTRY_BITS-1:0]  reread_entry,
  input  logic [1:0]                  reread_accept,
  output logic [ENTRIES-1:0]          entry_snooped,
  output logic [1:0]                  reread_locked,

  // re-read AR, offered to one port at a time
  output logic [1:0]                  issue_valid,
  output logic [1:0]                  issue_waiting,
  output logic [ENTRY_BITS-1:0]       issue_entry,
  output logic [41:0]                 issue_line,
  output logic                        issue_locked,
  input  logic [1:0]                  issue_take,

  // lane results
  input  logic [3:0]                  result_valid,
  input  logic [3:0]                  result_changed,
  input  logic [3:0][ENTRY_BITS-1:0]  result_entry,

  // commit
  input  logic [1:0]                  request_valid,
  input  logic [1:0][ENTRY_BITS-1:0]  request_entry,
  input  logic [1:0]                  output_free,
  input  logic [1:0]                  slot_free,
  output logic [1:0]                  grant,
  output logic [1:0]                  drop,
  output logic [1:0][41:0]            grant_line,

  // snoop compare
  input  logic                        snoop_valid,
  input  logic [41:0]                 snoop_line,
  output logic                        snoop_hit,
  output logic                        snoop_wb,

  // locked read
  input  logic [1:0]                  credit_held,
  input  logic                        drained,
  output logic                        block,
  output logic                        lock_drain,
  output logic [1:0]                  lock_reserve,
  output logic                        lock_waiting,
  output logic                        lock_hold,
  output logic [ENTRY_BITS-1:0]       lock_entry,

  // line of a sweep line sent with an error
  input  logic                        error_valid,
  input  logic [ENTRY_BITS-1:0]       error_entry,
  output logic [41:0]                 error_line,

  output logic [5:0]                  count,
  output logic                        empty
);

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    READ,
    LANE,
    QUEUED,
    DROPPED
  } state_t;

  typedef enum logic [1:0] {
    LOCK_IDLE,
    LOCK_CREDIT,
    LOCK_DRAIN,
    LOCK_HOLD
  } lock_t;

  state_t [ENTRIES-1:0]       state;
  logic [ENTRIES-1:0][41:0]   line;
  logic [ENTRIES-1:0][1:0]    drops;
  logic [ENTRIES-1:0]         snooped;
  lock_t                      lock_state;
  logic                       credit_seen;

  assign entry_snooped = snooped;

  // Each port holds one free entry ready for its next allocation, so that the allocation
  // stage reads a register and not a search of the table. Port 0 refills from the bottom and
  // port 1 from the top, and a port whose entry was taken refills in the same cycle.
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    spare;
  logic [ENTRY_BITS-1:0] spare_low;
  logic [ENTRY_BITS-1:0] spare_high;
  logic [1:0]            refill;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      free[index] = state[index] == FREE;
      spare[index] = free[index]
                     && !(alloc_ready[0] && alloc_entry[0] == ENTRY_BITS'(index))
                     && !(alloc_ready[1] && alloc_entry[1] == ENTRY_BITS'(index));
    end
    spare_low = '0;
    for (int index = ENTRIES - 1; index >= 0; index--)
      if (spare[index])
        spare_low = ENTRY_BITS'(index);
    spare_high = '0;
    for (int index = 0; index < ENTRIES; index++)
      if (spare[index])
        spare_high = ENTRY_BITS'(index);
  end

  assign refill[0] = alloc_valid[0] || !alloc_ready[0];
  assign refill[1] = alloc_valid[1] || !alloc_ready[1];

  always_ff @(posedge clk)
    if (!rst_n)
      alloc_ready <= 2'b00;
    else begin
      if (refill[0])
        alloc_ready[0] <= spare != '0;
      if (refill[1])
        alloc_ready[1] <= spare != '0 && !(refill[0] && spare_low == spare_high);
    end

  always_ff @(posedge clk) begin
    if (refill[0])
      alloc_entry[0] <= spare_low;
    if (refill[1])
      alloc_entry[1] <= spare_high;
  end

  // snoop compare
  logic [ENTRIES-1:0] match;

  always_comb
    for (int index = 0; index < ENTRIES; index++)
      match[index] = snoop_valid && line[index] == snoop_line;

  // Grants and re-read takes depend on the fabric's READY inputs, so their effect on the
  // entries is registered. A granted entry stays QUEUED, or DROPPED if a snoop matched it in
  // the grant cycle, for one more cycle and answers wb.
  logic [1:0]                 granted;
  logic [1:0][ENTRY_BITS-1:0] granted_entry;
  logic [1:0]                 taken;

  always_ff @(posedge clk)
    if (!rst_n) begin
      granted <= 2'b00;
      taken <= 2'b00;
    end else begin
      granted <= grant;
      taken <= issue_take;
    end

  always_ff @(posedge clk)
    granted_entry <= request_entry;

  // commit
  for (genvar port = 0; port < 2; port++) begin : g_commit
    state_t request_state;

    assign request_state = state[request_entry[port]];
    assign grant[port] = request_valid[port] && request_state == QUEUED && output_free[port] && slot_free[port];
    assign drop[port] = request_valid[port] && request_state == DROPPED;
    assign grant_line[port] = line[request_entry[port]];
  end

  logic [1:0] grant_match;

  assign grant_match[0] = (grant[0] && match[request_entry[0]]) || (granted[0] && match[granted_entry[0]]);
  assign grant_match[1] = (grant[1] && match[request_entry[1]]) || (granted[1] && match[granted_entry[1]]);

  // An entry whose re-read AR left in the previous cycle is still WAIT, and counts as READ.
  logic [ENTRIES-1:0] issued;

  always_comb
    for (int index = 0; index < ENTRIES; index++)
      issued[index] = taken != 2'b00 && issue_entry == ENTRY_BITS'(index);

  always_comb begin
    snoop_hit = 1'b0;
    for (int index = 0; index < ENTRIES; index++)
      if (match[index] && state[index] != FREE && (state[index] != WAIT || issued[index]))
        snoop_hit = 1'b1;
  end

  assign snoop_wb = grant_match != 2'b00;

  // re-read beats
  assign reread_locked[0] = lock_state == LOCK_HOLD && reread_entry[0] == lock_entry;
  assign reread_locked[1] = lock_state == LOCK_HOLD && reread_entry[1] == lock_entry;

  // Re-read issue: lines at three drops wait for the lock, nothing issues while it drains, and
  // the locked line then goes ahead of the others. The pick and the offer are registered one
  // after the other, and the next pick is made while the offer waits, from the entries that
  // are neither picked, offered nor taken in the last cycle. The offer shares its line
  // read-out with the address of a failed re-read beat.
  logic [1:0][ENTRIES-1:0]    issue_ready;
  logic [1:0][ENTRY_BITS-1:0] issue_pick;
  logic                       issue_turn;
  logic                       pick_port;
  logic                       pick_load;
  logic                       pick_valid;
  logic                       picked_port;
  logic [ENTRY_BITS-1:0]      picked_entry;
  logic                       offer_load;
  logic                       offer_valid;
  logic                       offer_port;

  // Registered, and already set while the lock drains, so that the pick starts from flops.
  logic lock_first;

  always_ff @(posedge clk)
    if (!rst_n)
      lock_first <= 1'b0;
    else
      lock_first <= lock_state != LOCK_IDLE && state[lock_entry] == WAIT;

  assign lock_waiting = lock_first;

  logic [ENTRIES-1:0] in_flight;

  always_comb
    for (int index = 0; index < ENTRIES; index++)
      in_flight[index] = (pick_valid && picked_entry == ENTRY_BITS'(index))
                         || ((offer_valid || taken != 2'b00) && issue_entry == ENTRY_BITS'(index));

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      issue_pick[port] = '0;
      for (int index = 0; index < ENTRIES; index++)
        issue_ready[port][index] = state[index] == WAIT && !in_flight[index] && line[index][6] == port[0]
                                   && ((lock_state == LOCK_HOLD && lock_entry == ENTRY_BITS'(index))
                                       || (drops[index] != 2'd3 && !lock_first));
      for (int index = ENTRIES - 1; index >= 0; index--)
        if (issue_ready[port][index])
          issue_pick[port] = ENTRY_BITS'(index);
    end
    pick_port = issue_ready[issue_turn] != '0 ? issue_turn : !issue_turn;
  end

  assign offer_load = pick_valid && !offer_valid && !error_valid;
  assign pick_load = !pick_valid || offer_load;

  logic [ENTRY_BITS-1:0] read_out_entry;
  logic [41:0]           read_out_line;

  assign read_out_entry = error_valid ? error_entry : picked_entry;
  assign read_out_line = line[read_out_entry];
  assign error_line = read_out_line;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pick_valid <= 1'b0;
      offer_valid <= 1'b0;
      issue_turn <= 1'b0;
    end else begin
      if (lock_state == LOCK_DRAIN) begin
        pick_valid <= 1'b0;
        offer_valid <= 1'b0;
      end else begin
        if (pick_load)
          pick_valid <= issue_ready != '0;
        if (offer_valid)
          offer_valid <= issue_take == 2'b00;
        else
          offer_valid <= offer_load;
      end
      issue_turn <= !issue_turn;
    end

  always_ff @(posedge clk)
    if (pick_load) begin
      picked_port <= pick_port;
      picked_entry <= issue_pick[pick_port];
    end

  logic offer_clk;

  rse_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (test_mode),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_port <= picked_port;
    issue_entry <= picked_entry;
    issue_line <= read_out_line;
  end

  assign issue_waiting[0] = issue_ready[0] != '0 || (pick_valid && !picked_port) || (offer_valid && !offer_port);
  assign issue_waiting[1] = issue_ready[1] != '0 || (pick_valid && picked_port) || (offer_valid && offer_port);
  assign issue_locked = lock_state == LOCK_HOLD && issue_entry == lock_entry;
  assign issue_valid[0] = offer_valid && !offer_port && lock_state != LOCK_DRAIN;
  assign issue_valid[1] = offer_valid && offer_port && lock_state != LOCK_DRAIN;

  // entry state
  function automatic logic [1:0] one_more(input logic [1:0] value);
    one_more = value == 2'd3 ? 2'd3 : value + 2'd1;
  endfunction

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [1:0]  allocate;
    logic [1:0]  issue;
    logic [1:0]  beat;
    logic [3:0]  result;
    logic [1:0]  request;
    logic        commit;
    logic        port;
    logic        changed;
    logic        accepted;
    state_t      state_next;
    logic        line_clk;
    logic [41:0] line_q;

    always_comb
      for (int side = 0; side < 2; side++) begin
        allocate[side] = alloc_valid[side] && alloc_entry[side] == ENTRY_BITS'(index);
        issue[side] = taken[side] && issue_entry == ENTRY_BITS'(index);
        beat[side] = reread_beat[side] && reread_entry[side] == ENTRY_BITS'(index);
        request[side] = request_valid[side] && request_entry[side] == ENTRY_BITS'(index);
      end

    // A snoop that matches a queued entry moves it to DROPPED even in its grant cycle, where
    // the compare answers wb. The commit a cycle later then frees it from either state, which
    // keeps the fabric's READY inputs off the entries.
    assign commit = (granted[0] && granted_entry[0] == ENTRY_BITS'(index))
                    || (granted[1] && granted_entry[1] == ENTRY_BITS'(index));

    always_comb
      for (int lane = 0; lane < 4; lane++)
        result[lane] = result_valid[lane] && result_entry[lane] == ENTRY_BITS'(index);

    assign port = allocate[1];
    assign changed = (result & result_changed) != '0;
    assign accepted = (beat & reread_accept) != '0;

    always_comb begin
      state_next = state[index];
      case (state[index])
        FREE:
          if (allocate != '0)
            state_next = alloc_read[port] ? WAIT : LANE;
        WAIT:
          if (issue != '0)
            state_next = READ;
        READ:
          if (beat != '0)
            state_next = accepted ? LANE : WAIT;
        LANE:
          if (result != '0)
            state_next = !changed ? FREE : (snooped[index] || match[index]) ? DROPPED : QUEUED;
        QUEUED:
          if (commit)
            state_next = FREE;
          else if (match[index])
            state_next = DROPPED;
        DROPPED:
          if (commit)
            state_next = FREE;
          else if ((drop & request) != '0)
            state_next = WAIT;
        default:
          state_next = FREE;
      endcase
    end

    always_ff @(posedge clk)
      if (!rst_n)
        state[index] <= FREE;
      else
        state[index] <= state_next;

    // drop count and snooped flag
    always_ff @(posedge clk)
      if (state[index] == FREE && allocate != '0) begin
        drops[index] <= alloc_drops[port];
        snooped[index] <= !alloc_read[port] && alloc_snooped[port];
      end else if (state[index] == READ && beat != '0 && !accepted) begin
        if (snooped[index] || match[index])
          drops[index] <= one_more(drops[index]);
        snooped[index] <= 1'b0;
      end else if (state[index] == LANE && result != '0 && changed && (snooped[index] || match[index])) begin
        drops[index] <= one_more(drops[index]);
        snooped[index] <= 1'b0;
      end else if (state[index] == QUEUED && state_next == DROPPED)
        drops[index] <= one_more(drops[index]);
      else if ((state[index] == READ || state[index] == LANE || (state[index] == WAIT && issued[index]))
               && match[index])
        snooped[index] <= 1'b1;

    // line address
    rse_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (state[index] == FREE && allocate != '0),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk)
      line_q <= alloc_line[port];

    assign line[index] = line_q;
  end

  // lock
  logic                  lock_done;
  logic [ENTRIES-1:0]    lock_ready;
  logic [ENTRY_BITS-1:0] lock_pick;
  lock_t                 lock_next;
  logic                  lock_port;

  always_comb begin
    lock_pick = '0;
    for (int index = 0; index < ENTRIES; index++)
      lock_ready[index] = state[index] == WAIT && drops[index] == 2'd3;
    for (int index = ENTRIES - 1; index >= 0; index--)
      if (lock_ready[index])
        lock_pick = ENTRY_BITS'(index);
  end

  // No snoop reaches the locked line, so it ends by a grant or by a release from its lane.
  always_comb begin
    lock_done = 1'b0;
    for (int port = 0; port < 2; port++)
      if (grant[port] && request_entry[port] == lock_entry)
        lock_done = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (result_valid[lane] && !result_changed[lane] && result_entry[lane] == lock_entry
          && state[lock_entry] == LANE)
        lock_done = 1'b1;
  end

  always_comb begin
    lock_next = lock_state;
    case (lock_state)
      LOCK_IDLE:
        if (lock_ready != '0)
          lock_next = LOCK_CREDIT;
      LOCK_CREDIT:
        if (credit_seen)
          lock_next = LOCK_DRAIN;
      LOCK_DRAIN:
        if (drained)
          lock_next = LOCK_HOLD;
      LOCK_HOLD:
        if (lock_done)
          lock_next = LOCK_IDLE;
      default:
        lock_next = LOCK_IDLE;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n)
      lock_state <= LOCK_IDLE;
    else
      lock_state <= lock_next;

  // A credit seen while the reserve is on stays held for the locked beat.
  always_ff @(posedge clk)
    if (!rst_n)
      credit_seen <= 1'b0;
    else
      credit_seen <= lock_state == LOCK_CREDIT && lock_reserve[lock_port] && credit_held[lock_port];

  always_ff @(posedge clk)
    if (lock_state == LOCK_IDLE)
      lock_entry <= lock_pick;

  // The reserve holds the port's last line credit from the start of the lock, and snoops are
  // held off only once a credit is held, so the wait for a credit never counts in the stall.
  assign block = lock_next == LOCK_DRAIN || lock_next == LOCK_HOLD;
  assign lock_drain = lock_state == LOCK_DRAIN;
  assign lock_hold = lock_state == LOCK_HOLD;
  assign lock_port = line[lock_entry][6];

  // One line credit of the locked line's port stays free until its beat is taken. The reserve
  // is registered, so it starts a cycle into the drain, long before the locked AR can leave,
  // and ends a cycle after the beat.
  always_ff @(posedge clk)
    if (!rst_n)
      lock_reserve <= 2'b00;
    else
      for (int port = 0; port < 2; port++)
        lock_reserve[port] <= lock_state != LOCK_IDLE && lock_port == port[0]
                              && (state[lock_entry] == WAIT || state[lock_entry] == READ);

  // occupancy
  logic [5:0] used;

  always_comb begin
    used = '0;
    for (int index = 0; index < ENTRIES; index++)
      used = used + 6'(!free[index]);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else
      count <= used;

  assign empty = free == '1;

endmodule
