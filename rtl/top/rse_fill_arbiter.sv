// AR channel of one fabric port.
// Bitmap fills from the port's two lanes go first, then the table's single-line re-reads,
// then a page tracker's re-reads of its own lines, then page bursts. Every sweep read carries
// its read tracker's number as its ARID.
module rse_fill_arbiter
  import rse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // fill requests of the north and south lane
  input  logic                    north_fill_valid,
  input  logic [41:0]             north_fill_line,
  input  logic [FILL_ID_BITS-1:0] north_fill_id,
  output logic                    north_fill_take,
  input  logic                    south_fill_valid,
  input  logic [41:0]             south_fill_line,
  input  logic [FILL_ID_BITS-1:0] south_fill_id,
  output logic                    south_fill_take,

  // re-read chosen by the table
  input  logic                    reread_valid,
  input  logic [41:0]             reread_line,
  output logic                    reread_issue,

  // re-read offered by a page tracker, on that tracker's ID
  input  logic                    direct_valid,
  input  logic [41:0]             direct_line,
  input  logic [2:0]              direct_index,
  output logic                    direct_issue,

  // next page
  input  logic                    page_valid,
  input  logic [47:12]            page_addr,
  output logic                    page_issue,

  // free read trackers
  input  logic                    page_free,
  input  logic [2:0]              page_index,
  input  logic                    single_free,
  input  logic [2:0]              single_index,

  // line of a fill, for the first failing address
  input  logic [2:0]              fill_slot,
  output logic [41:0]             fill_slot_line,

  // AR pins
  output logic                    arvalid,
  output logic [3:0]              arid,
  output logic [47:0]             araddr,
  output logic [7:0]              arlen,
  input  logic                    arready
);

  // priority
  logic ar_free;
  logic fill_any;
  logic fill_south;
  logic fill_prefer_south;
  logic reread_go;
  logic direct_go;
  logic page_go;

  assign ar_free = !arvalid || arready;
  assign fill_any = north_fill_valid || south_fill_valid;
  assign fill_south = south_fill_valid && (!north_fill_valid || fill_prefer_south);
  assign reread_go = !fill_any && reread_valid && single_free;
  assign direct_go = !fill_any && !reread_go && direct_valid;
  assign page_go = !fill_any && !reread_go && !direct_go && page_valid && page_free;

  assign north_fill_take = ar_free && fill_any && !fill_south;
  assign south_fill_take = ar_free && fill_south;
  assign reread_issue = ar_free && reread_go;
  assign direct_issue = ar_free && direct_go;
  assign page_issue = ar_free && page_go;

  always_ff @(posedge clk)
    if (!rst_n)
      fill_prefer_south <= 1'b0;
    else if (ar_free && fill_any)
      fill_prefer_south <= !fill_south;

  // AR register
  always_ff @(posedge clk)
    if (!rst_n)
      arvalid <= 1'b0;
    else if (ar_free)
      arvalid <= fill_any || reread_go || direct_go || page_go;

  // The payload is clocked through a gate, so that ARREADY drives one enable and not the
  // payload's sixty.
  logic payload_clk;

  rse_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (ar_free && (fill_any || reread_go || direct_go || page_go)),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  // The payload is held inverted, so that each flop's inverted output drives its pin directly.
  logic [3:0]  arid_n;
  logic [47:0] araddr_n;
  logic [7:0]  arlen_n;

  always_ff @(posedge payload_clk)
    if (fill_any) begin
      arid_n <= ~{1'b1, fill_south, fill_south ? south_fill_id : north_fill_id};
      araddr_n <= ~{fill_south ? south_fill_line : north_fill_line, 6'b0};
      arlen_n <= ~8'd0;
    end else if (reread_go) begin
      arid_n <= ~{1'b0, single_index};
      araddr_n <= ~{reread_line, 6'b0};
      arlen_n <= ~8'd0;
    end else if (direct_go) begin
      arid_n <= ~{1'b0, direct_index};
      araddr_n <= ~{direct_line, 6'b0};
      arlen_n <= ~8'd0;
    end else begin
      arid_n <= ~{1'b0, page_index};
      araddr_n <= ~{page_addr, 12'b0};
      arlen_n <= ~8'd63;
    end

  assign arid = ~arid_n;
  assign araddr = ~araddr_n;
  assign arlen = ~arlen_n;

  // Fill lines by lane and fill slot, the north lane's slots first. A lane keeps a fill slot
  // from its request until the beat, so the record may be written for as long as the request
  // waits here.
  localparam int LANE_FILLS = 2 ** FILL_ID_BITS;

  logic [2*LANE_FILLS-1:0][41:0] fill_lines;

  for (genvar slot = 0; slot < 2 * LANE_FILLS; slot++) begin : g_fill_line
    logic        write;
    logic        line_clk;
    logic [41:0] line_q;

    if (slot < LANE_FILLS) begin : g_north
      assign write = north_fill_valid && north_fill_id == FILL_ID_BITS'(slot);

      always_ff @(posedge line_clk)
        line_q <= north_fill_line;
    end else begin : g_south
      assign write = south_fill_valid && south_fill_id == FILL_ID_BITS'(slot - LANE_FILLS);

      always_ff @(posedge line_clk)
        line_q <= south_fill_line;
    end

    rse_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    assign fill_lines[slot] = line_q;
  end

  assign fill_slot_line = fill_lines[fill_slot];

endmodule
