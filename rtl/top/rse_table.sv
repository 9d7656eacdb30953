// Reservation table of the sweep engine.
// An entry holds one line from its allocation until its lane releases it or its write-back is
// granted the AW and W register. The entry number travels with the line, so only the snoop
// compare searches the table, and it answers from the state in the compare cycle, including a
// grant in that cycle. A line that has to be read again keeps its entry, which then covers
// the single-line re-read from its AR until its beat. After three drops a line is read under
// a lock: snp_ready falls, the snoops already accepted are compared, and only then does its
// AR leave. The lock ends when the line is granted or released.
module rse_table
  import rse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // allocation, port 0 from the bottom and port 1 from the top
  input  logic [1:0]                  alloc_want,
  input  logic [1:0]                  alloc_valid,
  input  logic [1:0]                  alloc_read,
  input  logic [1:0][41:0]            alloc_line,
  input  logic [1:0][1:0]             alloc_drops,
  output logic [1:0]                  alloc_ready,
  output logic [1:0][ENTRY_BITS-1:0]  alloc_entry,

  // re-read beats in the port input registers
  input  logic [1:0]                  reread_beat,
  input  logic [1:0][ENTRY_BITS-1:0]  reread_entry,
  input  logic [1:0]                  reread_accept,
  output logic [1:0]                  reread_snooped,
  output logic [1:0]                  reread_locked,
  output logic [1:0][41:0]            reread_line,

  // re-read ARs
  output logic [1:0]                  issue_valid,
  output logic [1:0][ENTRY_BITS-1:0]  issue_entry,
  output logic [1:0][41:0]            issue_line,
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
  input  logic                        drained,
  output logic                        block,
  output logic                        lock_drain,
  output logic [1:0]                  lock_reserve,

  output logic [5:0]                  count,
  output logic                        empty
);

  localparam int ENTRIES = 2 ** ENTRY_BITS;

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
    LOCK_DRAIN,
    LOCK_HOLD
  } lock_t;

  state_t [ENTRIES-1:0]       state;
  logic [ENTRIES-1:0][41:0]   line;
  logic [ENTRIES-1:0][1:0]    drops;
  logic [ENTRIES-1:0]         snooped;
  lock_t                      lock_state;
  logic [ENTRY_BITS-1:0]      lock_entry;

  // free entries
  logic [ENTRIES-1:0]    free;
  logic [ENTRY_BITS-1:0] free_low;
  logic [ENTRY_BITS-1:0] free_high;

  always_comb begin
    free_low = '0;
    free_high = '0;
    for (int index = 0; index < ENTRIES; index++)
      free[index] = state[index] == FREE;
    for (int index = ENTRIES - 1; index >= 0; index--)
      if (free[index])
        free_low = ENTRY_BITS'(index);
    for (int index = 0; index < ENTRIES; index++)
      if (free[index])
        free_high = ENTRY_BITS'(index);
  end

  // Port 1 yields when a single entry is left and port 0 wants it.
  logic unused_want;

  assign unused_want = alloc_want[1];
  assign alloc_ready[0] = free != '0;
  assign alloc_ready[1] = free != '0 && (!alloc_want[0] || free_low != free_high);
  assign alloc_entry[0] = free_low;
  assign alloc_entry[1] = free_high;

  // snoop compare
  logic [ENTRIES-1:0] match;

  always_comb
    for (int index = 0; index < ENTRIES; index++)
      match[index] = snoop_valid && line[index] == snoop_line;

  // A page line allocated in the compare cycle starts out snooped.
  logic [1:0] alloc_snooped;

  assign alloc_snooped[0] = snoop_valid && snoop_line == alloc_line[0];
  assign alloc_snooped[1] = snoop_valid && snoop_line == alloc_line[1];

  // commit
  for (genvar port = 0; port < 2; port++) begin : g_commit
    state_t request_state;

    assign request_state = state[request_entry[port]];
    assign grant[port] = request_valid[port] && request_state == QUEUED && output_free[port] && slot_free[port];
    assign drop[port] = request_valid[port] && request_state == DROPPED;
    assign grant_line[port] = line[request_entry[port]];
  end

  logic [1:0] grant_match;

  assign grant_match[0] = grant[0] && match[request_entry[0]];
  assign grant_match[1] = grant[1] && match[request_entry[1]];

  always_comb begin
    snoop_hit = 1'b0;
    for (int index = 0; index < ENTRIES; index++)
      if (match[index] && state[index] != FREE && state[index] != WAIT)
        snoop_hit = 1'b1;
  end

  assign snoop_wb = grant_match != 2'b00;

  // re-read beats
  for (genvar port = 0; port < 2; port++) begin : g_reread
    assign reread_snooped[port] = snooped[reread_entry[port]];
    assign reread_locked[port] = lock_state == LOCK_HOLD && reread_entry[port] == lock_entry;
    assign reread_line[port] = line[reread_entry[port]];
  end

  // re-read issue: lines at three drops wait for the lock, and nothing issues while it drains
  logic [1:0][ENTRIES-1:0] issue_ready;

  always_comb
    for (int port = 0; port < 2; port++) begin
      issue_entry[port] = '0;
      for (int index = 0; index < ENTRIES; index++)
        issue_ready[port][index] = state[index] == WAIT && line[index][6] == port[0]
                                   && (drops[index] != 2'd3
                                       || (lock_state == LOCK_HOLD && lock_entry == ENTRY_BITS'(index)));
      for (int index = ENTRIES - 1; index >= 0; index--)
        if (issue_ready[port][index])
          issue_entry[port] = ENTRY_BITS'(index);
      issue_valid[port] = issue_ready[port] != '0 && lock_state != LOCK_DRAIN;
      issue_line[port] = line[issue_entry[port]];
    end

  // entry state
  state_t [ENTRIES-1:0] state_next;

  function automatic logic [1:0] one_more(input logic [1:0] value);
    one_more = value == 2'd3 ? 2'd3 : value + 2'd1;
  endfunction

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [1:0] allocate;
    logic [1:0] issue;
    logic [1:0] beat;
    logic [3:0] result;
    logic [1:0] request;
    logic       port;
    logic       changed;
    logic       accepted;
    logic       line_clk;
    logic [41:0] line_q;

    always_comb
      for (int side = 0; side < 2; side++) begin
        allocate[side] = alloc_valid[side] && alloc_entry[side] == ENTRY_BITS'(index);
        issue[side] = issue_take[side] && issue_entry[side] == ENTRY_BITS'(index);
        beat[side] = reread_beat[side] && reread_entry[side] == ENTRY_BITS'(index);
        request[side] = request_valid[side] && request_entry[side] == ENTRY_BITS'(index);
      end

    always_comb
      for (int lane = 0; lane < 4; lane++)
        result[lane] = result_valid[lane] && result_entry[lane] == ENTRY_BITS'(index);

    assign port = allocate[1];
    assign changed = (result & result_changed) != '0;
    assign accepted = (beat & reread_accept) != '0;

    always_comb begin
      state_next[index] = state[index];
      case (state[index])
        FREE:
          if (allocate != '0)
            state_next[index] = alloc_read[port] ? WAIT : LANE;
        WAIT:
          if (issue != '0)
            state_next[index] = READ;
        READ:
          if (beat != '0)
            state_next[index] = accepted ? LANE : WAIT;
        LANE:
          if (result != '0)
            state_next[index] = !changed ? FREE : (snooped[index] || match[index]) ? DROPPED : QUEUED;
        QUEUED:
          if ((grant & request) != '0)
            state_next[index] = FREE;
          else if (match[index])
            state_next[index] = DROPPED;
        DROPPED:
          if ((drop & request) != '0)
            state_next[index] = WAIT;
        default:
          state_next[index] = FREE;
      endcase
    end

    always_ff @(posedge clk)
      if (!rst_n)
        state[index] <= FREE;
      else
        state[index] <= state_next[index];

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
      end else if (state[index] == QUEUED && state_next[index] == DROPPED)
        drops[index] <= one_more(drops[index]);
      else if ((state[index] == READ || state[index] == LANE) && match[index])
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

  always_comb begin
    lock_next = lock_state;
    case (lock_state)
      LOCK_IDLE:
        if (lock_ready != '0)
          lock_next = LOCK_DRAIN;
      LOCK_DRAIN:
        if (drained)
          lock_next = LOCK_HOLD;
      LOCK_HOLD:
        if (state_next[lock_entry] == FREE)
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

  always_ff @(posedge clk)
    if (lock_state == LOCK_IDLE)
      lock_entry <= lock_pick;

  assign block = lock_next != LOCK_IDLE;
  assign lock_drain = lock_state == LOCK_DRAIN;
  assign lock_port = line[lock_entry][6];

  // One line credit of the locked line's port stays free until its beat is taken.
  always_comb
    for (int port = 0; port < 2; port++)
      lock_reserve[port] = lock_state != LOCK_IDLE && lock_port == port[0]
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
