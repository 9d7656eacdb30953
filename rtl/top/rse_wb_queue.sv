// Write-back queue of one fabric port.
// Changed lines from the port's two lanes wait in slots that each lane holds by credit, and
// leave in arrival order. The oldest line is presented to the table one cycle before its
// grant, which loads it into the AW and W output register. A line whose write-back was
// dropped leaves without a write, and either way its slot's credit goes back. The locked line
// skips the arrival order and waits in a register of its own, ahead of every queued line.
module rse_wb_queue
  import rse_pkg::*;
#(
  parameter int DECODERS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // results of the north and south lane
  input  logic                  north_valid,
  input  logic                  north_changed,
  input  logic [LINE_BITS-1:0]  north_data,
  input  logic [CAPS-1:0]       north_tags,
  input  logic [ENTRY_BITS-1:0] north_entry,
  input  logic                  south_valid,
  input  logic                  south_changed,
  input  logic [LINE_BITS-1:0]  south_data,
  input  logic [CAPS-1:0]       south_tags,
  input  logic [ENTRY_BITS-1:0] south_entry,
  output logic                  north_credit,
  output logic                  south_credit,

  // commit request and grant
  output logic                  request_valid,
  output logic [ENTRY_BITS-1:0] request_entry,
  output logic                  output_free,
  input  logic                  grant,
  input  logic                  drop,
  input  logic [41:0]           grant_line,
  input  logic [3:0]            grant_slot,

  // locked line
  input  logic                  lock_hold,
  input  logic [ENTRY_BITS-1:0] lock_entry,

  // AW and W pins
  output logic                  awvalid,
  output logic [3:0]            awid,
  output logic [47:0]           awaddr,
  input  logic                  awready,
  output logic                  wvalid,
  output logic [LINE_BITS-1:0]  wdata,
  output logic [CAPS-1:0]       wuser,
  input  logic                  wready,

  output logic                  backlog,
  output logic                  empty
);

  localparam int LANE_WB_SLOTS = wb_slots(DECODERS);
  localparam int SLOTS = 2 * LANE_WB_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // slot choice
  logic [SLOTS-1:0] slot_free;
  logic [SLOT_BITS-1:0] north_slot;
  logic [SLOT_BITS-1:0] south_slot;
  logic north_push;
  logic south_push;

  assign north_push = north_valid && north_changed;
  assign south_push = south_valid && south_changed;

  logic north_locked;
  logic south_locked;
  logic north_ordered;
  logic south_ordered;

  assign north_locked = lock_hold && north_entry == lock_entry;
  assign south_locked = lock_hold && south_entry == lock_entry;
  assign north_ordered = north_push && !north_locked;
  assign south_ordered = south_push && !south_locked;

  // The north lane uses slots 0 to LANE_WB_SLOTS-1 and the south lane the rest.
  always_comb begin
    north_slot = '0;
    south_slot = SLOT_BITS'(LANE_WB_SLOTS);
    for (int slot = LANE_WB_SLOTS - 1; slot >= 0; slot--)
      if (slot_free[slot])
        north_slot = SLOT_BITS'(slot);
    for (int slot = SLOTS - 1; slot >= LANE_WB_SLOTS; slot--)
      if (slot_free[slot])
        south_slot = SLOT_BITS'(slot);
  end

  // slot storage
  logic [SLOTS-1:0][LINE_BITS-1:0]  slot_data;
  logic [SLOTS-1:0][CAPS-1:0]       slot_tags;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_entry;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  load;
    logic                  slot_clk;
    logic [LINE_BITS-1:0]  data_q;
    logic [CAPS-1:0]       tags_q;
    logic [ENTRY_BITS-1:0] entry_q;

    if (slot < LANE_WB_SLOTS) begin : g_north
      assign load = north_push && north_slot == SLOT_BITS'(slot);

      always_ff @(posedge slot_clk) begin
        data_q <= north_data;
        tags_q <= north_tags;
        entry_q <= north_entry;
      end
    end else begin : g_south
      assign load = south_push && south_slot == SLOT_BITS'(slot);

      always_ff @(posedge slot_clk) begin
        data_q <= south_data;
        tags_q <= south_tags;
        entry_q <= south_entry;
      end
    end

    rse_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    assign slot_data[slot] = data_q;
    assign slot_tags[slot] = tags_q;
    assign slot_entry[slot] = entry_q;
  end

  // Arrival order. The list is a ring of SLOTS places, and its pointers wrap at SLOTS, which
  // is not a power of two for any DECODERS from 2 to 4.
  function automatic logic [SLOT_BITS-1:0] advance(input logic [SLOT_BITS-1:0] place, input int step);
    int next;
    next = int'(place) + step;
    advance = SLOT_BITS'(next >= SLOTS ? next - SLOTS : next);
  endfunction

  logic [SLOTS-1:0][SLOT_BITS-1:0] order;
  logic [SLOT_BITS-1:0]            order_write;
  logic [SLOT_BITS-1:0]            order_read;
  logic [COUNT_BITS-1:0]           order_count;

  always_ff @(posedge clk)
    if (north_ordered && south_ordered) begin
      order[order_write] <= north_slot;
      order[advance(order_write, 1)] <= south_slot;
    end else if (north_ordered)
      order[order_write] <= north_slot;
    else if (south_ordered)
      order[order_write] <= south_slot;

  // locked line register
  logic                 locked_valid;
  logic [SLOT_BITS-1:0] locked_slot;

  // Queue head. The locked line goes first, so that it never waits for pending-write slots
  // behind lines that arrived before it. A line that finds the list empty is the head in its
  // arrival cycle, so that it can be granted in the next one. It is written into the list as
  // well and read past at once, unless it is the locked line.
  logic                  head_valid;
  logic                  head_ordered;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_valid = locked_valid || order_count != '0 || north_push || south_push;

  always_comb
    if (locked_valid) begin
      head_ordered = 1'b0;
      head_slot = locked_slot;
      head_entry = slot_entry[locked_slot];
    end else if (order_count != '0) begin
      head_ordered = 1'b1;
      head_slot = order[order_read];
      head_entry = slot_entry[order[order_read]];
    end else if (north_push) begin
      head_ordered = !north_locked;
      head_slot = north_slot;
      head_entry = north_entry;
    end else begin
      head_ordered = !south_locked;
      head_slot = south_slot;
      head_entry = south_entry;
    end

  // Request register. The grant follows the AW and W READY inputs, so it only decides whether
  // the head is taken, and every value that the head brings is formed beforehand.
  logic [SLOT_BITS-1:0]  request_slot;
  logic                  request_done;
  logic                  head_take;
  logic [COUNT_BITS-1:0] count_pushed;

  assign request_done = grant || drop;
  assign head_take = (!request_valid || request_done) && head_valid;
  assign count_pushed = order_count + COUNT_BITS'(north_ordered) + COUNT_BITS'(south_ordered);

  always_ff @(posedge clk)
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      request_valid <= 1'b0;
    end else begin
      order_write <= advance(order_write, int'(north_ordered) + int'(south_ordered));
      if (head_take && head_ordered)
        order_read <= advance(order_read, 1);
      order_count <= head_take && head_ordered ? count_pushed - COUNT_BITS'(1) : count_pushed;
      if (!request_valid || request_done)
        request_valid <= head_valid;
    end

  // A locked line that is not taken in its arrival cycle waits in the register.
  always_ff @(posedge clk)
    if (!rst_n)
      locked_valid <= 1'b0;
    else if (locked_valid)
      locked_valid <= !head_take;
    else
      locked_valid <= (north_push && north_locked && !(head_take && order_count == '0))
                      || (south_push && south_locked && !(head_take && order_count == '0 && !north_push));

  always_ff @(posedge clk)
    if (!locked_valid)
      locked_slot <= north_locked ? north_slot : south_slot;

  // The entry is registered with the slot, so that the grant starts from flops.
  always_ff @(posedge clk)
    if (head_take) begin
      request_slot <= head_slot;
      request_entry <= head_entry;
    end

  // Lines waiting for their grant, against which the port holds back new page bursts.
  assign backlog = COUNT_BITS'(order_count) + COUNT_BITS'(request_valid) + COUNT_BITS'(locked_valid)
                   >= COUNT_BITS'(SLOTS - 2);

  // slot release and credits
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_free <= '1;
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (request_done && request_slot == SLOT_BITS'(slot))
          slot_free[slot] <= 1'b1;
        else if ((north_push && north_slot == SLOT_BITS'(slot)) || (south_push && south_slot == SLOT_BITS'(slot)))
          slot_free[slot] <= 1'b0;
      north_credit <= request_done && request_slot < SLOT_BITS'(LANE_WB_SLOTS);
      south_credit <= request_done && request_slot >= SLOT_BITS'(LANE_WB_SLOTS);
    end

  // AW and W output register
  assign output_free = (!awvalid || awready) && (!wvalid || wready);

  always_ff @(posedge clk)
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
    end else if (grant) begin
      awvalid <= 1'b1;
      wvalid <= 1'b1;
    end else begin
      if (awready)
        awvalid <= 1'b0;
      if (wready)
        wvalid <= 1'b0;
    end

  logic data_clk;

  rse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  // The payload is held inverted, so that each flop's inverted output drives its pin directly.
  logic [3:0]           awid_n;
  logic [47:0]          awaddr_n;
  logic [CAPS-1:0]      wuser_n;
  logic [LINE_BITS-1:0] wdata_n;

  always_ff @(posedge data_clk) begin
    awid_n <= ~grant_slot;
    awaddr_n <= ~{grant_line, 6'b0};
    wuser_n <= ~slot_tags[request_slot];
    wdata_n <= ~slot_data[request_slot];
  end

  assign awid = ~awid_n;
  assign awaddr = ~awaddr_n;
  assign wuser = ~wuser_n;
  assign wdata = ~wdata_n;

  assign empty = slot_free == '1 && !awvalid && !wvalid;

endmodule
