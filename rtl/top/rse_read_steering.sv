// Read steering and table allocation for one fabric port.
// A beat in the port input register is a bitmap fill, a page beat or a single-line re-read.
// A sweep beat goes to the lane of the pair that holds a line credit, alternating when both
// do, and a page beat also takes a table entry. A beat whose line was snooped, or that finds
// no entry or credit, is dropped and its line marked for a re-read, while fill beats go to
// the lane named in their ID and need neither.
module rse_read_steering
  import rse_pkg::*;
#(
  parameter int DECODERS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // port input register
  input  logic                    beat_valid,
  input  logic [3:0]              beat_id,
  input  logic [LINE_BITS-1:0]    beat_data,
  input  logic [CAPS-1:0]         beat_user,
  input  logic                    beat_error,

  // read tracker of the beat
  output logic                    sweep_beat,
  output logic [2:0]              sweep_tracker,
  input  logic                    tracker_single,
  input  logic [41:0]             beat_line,
  input  logic                    page_marked,
  output logic                    page_retry,

  // single-line re-read, with its table entry
  output logic                    reread_beat,
  input  logic [ENTRY_BITS-1:0]   reread_entry,
  input  logic                    reread_snooped,
  input  logic                    reread_locked,
  output logic                    reread_accept,

  // one credit kept for a locked read, which leaves only once the credit is held
  input  logic                    lock_reserve,
  output logic                    credit_held,

  // tracker lines waiting for an entry
  input  logic                    convert_valid,
  input  logic [41:0]             convert_line,
  input  logic [1:0]              convert_drops,
  output logic                    convert_take,

  // reservation table
  output logic                    alloc_valid,
  output logic                    alloc_read,
  output logic [41:0]             alloc_line,
  output logic [1:0]              alloc_drops,
  input  logic                    alloc_ready,
  input  logic [ENTRY_BITS-1:0]   alloc_entry,

  // line credits returned by the lanes
  input  logic                    credit_north,
  input  logic                    credit_south,

  // allocation register, towards the lanes
  output logic                    north_valid,
  output logic                    south_valid,
  output logic                    line_fill,
  output logic                    line_error,
  output logic                    line_locked,
  output logic [LINE_BITS-1:0]    line_data,
  output logic [CAPS-1:0]         line_tags,
  output logic [ENTRY_BITS-1:0]   line_entry,
  output logic [FILL_ID_BITS-1:0] line_fill_id,

  // events
  output logic                    line_sent,
  output logic                    fill_error,
  output logic [2:0]              fill_error_slot
);

  localparam int LANE_CREDITS = lane_slots(DECODERS);
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  // beat kinds
  logic is_fill;
  logic is_sweep;
  logic is_reread;
  logic is_page;

  assign is_fill = beat_valid && beat_id[3];
  assign is_sweep = beat_valid && !beat_id[3];
  assign is_reread = is_sweep && tracker_single;
  assign is_page = is_sweep && !tracker_single;

  assign sweep_beat = is_sweep;
  assign sweep_tracker = beat_id[2:0];

  // lane choice
  // A credit taken in one cycle leaves the count in the next, so that the send decision
  // reads only registers.
  logic [CREDIT_BITS-1:0] credits_north;
  logic [CREDIT_BITS-1:0] credits_south;
  logic                   took_north;
  logic                   took_south;
  logic                   prefer_south;
  logic                   has_north;
  logic                   has_south;
  logic                   has_two;
  logic                   to_south;

  assign has_north = credits_north > CREDIT_BITS'(took_north);
  assign has_south = credits_south > CREDIT_BITS'(took_south);
  assign has_two = (has_north && has_south) || credits_north > CREDIT_BITS'(took_north) + CREDIT_BITS'(1)
                   || credits_south > CREDIT_BITS'(took_south) + CREDIT_BITS'(1);
  assign to_south = has_south && (!has_north || prefer_south);
  assign credit_held = has_north || has_south;

  // send or drop
  logic credit_ok;
  logic page_send;
  logic reread_send;
  logic sweep_send;

  // While a locked read is outstanding, only its own beat may take the last credit.
  assign credit_ok = (lock_reserve && !(is_reread && reread_locked)) ? has_two : (has_north || has_south);
  assign page_send = is_page && !page_marked && alloc_ready && credit_ok;
  assign reread_send = is_reread && !reread_snooped && credit_ok;
  assign sweep_send = page_send || reread_send;

  assign page_retry = is_page && !page_send;
  assign reread_beat = is_reread;
  assign reread_accept = reread_send;

  // Tracker conversions take the allocator only in cycles without a page beat.
  assign convert_take = convert_valid && !is_page && alloc_ready;
  assign alloc_valid = page_send || convert_take;
  assign alloc_read = !is_page;
  assign alloc_line = is_page ? beat_line : convert_line;
  assign alloc_drops = is_page ? 2'd0 : convert_drops;

  // credits
  logic take_north;
  logic take_south;

  assign take_north = sweep_send && !to_south;
  assign take_south = sweep_send && to_south;

  always_ff @(posedge clk)
    if (!rst_n) begin
      credits_north <= CREDIT_BITS'(LANE_CREDITS);
      credits_south <= CREDIT_BITS'(LANE_CREDITS);
      took_north <= 1'b0;
      took_south <= 1'b0;
      prefer_south <= 1'b0;
    end else begin
      credits_north <= credits_north - CREDIT_BITS'(took_north) + CREDIT_BITS'(credit_north);
      credits_south <= credits_south - CREDIT_BITS'(took_south) + CREDIT_BITS'(credit_south);
      took_north <= take_north;
      took_south <= take_south;
      if (sweep_send)
        prefer_south <= !to_south;
    end

  // allocation register
  logic north_next;
  logic south_next;

  assign north_next = take_north || (is_fill && !beat_id[2]);
  assign south_next = take_south || (is_fill && beat_id[2]);

  always_ff @(posedge clk)
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= north_next;
      south_valid <= south_next;
    end

  // The data register loads every beat, a discarded one too, because the send decision comes
  // too late in the cycle for the clock gate's enable. Only the valid flops above say whether
  // the register holds a line, and every reader takes it in the next cycle.
  logic data_clk;

  rse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    line_fill <= is_fill;
    line_error <= beat_error;
    line_locked <= is_reread && reread_locked;
    line_tags <= beat_user;
    line_entry <= is_page ? alloc_entry : reread_entry;
    line_fill_id <= beat_id[FILL_ID_BITS-1:0];
  end

  // The kit's flops have only an inverted output, so the line is held inverted, which lets
  // the port register's output feed it and its own output drive the lanes without inverters.
  logic [LINE_BITS-1:0] line_data_n;

  always_ff @(posedge data_clk)
    line_data_n <= ~beat_data;

  assign line_data = ~line_data_n;

  // events
  assign line_sent = sweep_send;
  assign fill_error = is_fill && beat_error;
  assign fill_error_slot = beat_id[2:0];

endmodule
