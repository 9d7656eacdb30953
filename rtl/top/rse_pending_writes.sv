// Pending-write list of one fabric port.
// A committed write-back holds a slot, whose number is its AWID, from its grant until its B
// response has arrived and its snp_done message has left, and every busy slot answers a snoop
// with hit and wb. Messages leave in the order of their B responses. A B that cannot leave in
// its own cycle queues its slot number behind the others that wait.
module rse_pending_writes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // commit
  input  logic        grant,
  input  logic [41:0] grant_line,
  output logic        slot_free,
  output logic [3:0]  slot_index,

  // B channel, from the port input register
  input  logic        write_valid,
  input  logic [3:0]  write_id,
  input  logic        write_failed,

  // snoop compare
  input  logic        snoop_valid,
  input  logic [41:0] snoop_line,
  output logic        snoop_hit,

  // snp_done
  output logic        done_request,
  output logic [41:0] done_line,
  input  logic        done_grant,

  output logic        write_error,
  output logic [41:0] write_error_line,
  output logic        empty
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0][41:0] lines;

  // A grant fills its slot a cycle later, which keeps the AW and W READY inputs off the list.
  // The table still answers snoops for the line in that cycle.
  logic        granted;
  logic [3:0]  granted_slot;
  logic [41:0] granted_line;

  always_ff @(posedge clk)
    if (!rst_n)
      granted <= 1'b0;
    else
      granted <= grant;

  always_ff @(posedge clk) begin
    granted_slot <= slot_index;
    granted_line <= grant_line;
  end

  // free slot, lowest first
  logic [SLOTS-1:0] held;

  always_comb begin
    held = busy;
    if (granted)
      held[granted_slot] = 1'b1;
    slot_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (!held[slot])
        slot_index = 4'(slot);
  end

  assign slot_free = held != '1;

  // slot lines
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [41:0] line_q;

    rse_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (granted && granted_slot == 4'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      line_q <= granted_line;

    assign lines[slot] = line_q;
  end

  // Waiting messages, in B order. Every queued slot is busy and a slot queues at most once, so
  // the ring of 16 places never overflows.
  logic [SLOTS-1:0][3:0] order;
  logic [3:0]            order_write;
  logic [3:0]            order_read;
  logic [4:0]            order_count;
  logic                  any_waiting;
  logic [3:0]            waiting_index;
  logic [3:0]            done_index;
  logic                  push;
  logic                  pop;
  logic [SLOTS-1:0]      failed;

  assign any_waiting = order_count != '0;
  assign waiting_index = order[order_read];

  // done message: the oldest waiting slot first, else the B of this cycle
  assign done_index = any_waiting ? waiting_index : write_id;
  assign done_request = any_waiting || write_valid;
  assign done_line = lines[done_index];

  assign push = write_valid && (any_waiting || !done_grant);
  assign pop = done_grant && any_waiting;

  always_ff @(posedge clk)
    if (push)
      order[order_write] <= write_id;

  always_ff @(posedge clk)
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (push)
        order_write <= order_write + 4'd1;
      if (pop)
        order_read <= order_read + 4'd1;
      order_count <= order_count + 5'(push) - 5'(pop);
    end

  // A B error is reported with the slot's snp_done, so that one lookup serves both.
  assign write_error = done_grant && (any_waiting ? failed[waiting_index] : write_failed);
  assign write_error_line = done_line;

  always_ff @(posedge clk)
    if (write_valid)
      failed[write_id] <= write_failed;

  // slot state
  always_ff @(posedge clk)
    if (!rst_n)
      busy <= '0;
    else
      for (int slot = 0; slot < SLOTS; slot++)
        if (granted && granted_slot == 4'(slot))
          busy[slot] <= 1'b1;
        else if (write_valid && write_id == 4'(slot) && !push)
          busy[slot] <= 1'b0;
        else if (pop && waiting_index == 4'(slot))
          busy[slot] <= 1'b0;

  // snoop compare over every busy slot
  logic [SLOTS-1:0] match;

  always_comb
    for (int slot = 0; slot < SLOTS; slot++)
      match[slot] = busy[slot] && lines[slot] == snoop_line;

  assign snoop_hit = snoop_valid && match != '0;

  assign empty = held == '0;

endmodule
