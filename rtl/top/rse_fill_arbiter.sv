// AR channel of one fabric port.
// Bitmap fills from the port's two lanes go first, then single-line re-reads, then page
// bursts, and every sweep read takes a free read tracker whose number is its ARID.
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
  logic page_go;

  assign ar_free = !arvalid || arready;
  assign fill_any = north_fill_valid || south_fill_valid;
  assign fill_south = south_fill_valid && (!north_fill_valid || fill_prefer_south);
  assign reread_go = !fill_any && reread_valid && single_free;
  assign page_go = !fill_any && !reread_go && page_valid && page_free;

  assign north_fill_take = ar_free && fill_any && !fill_south;
  assign south_fill_take = ar_free && fill_south;
  assign reread_issue = ar_free && reread_go;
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
      arvalid <= fill_any || reread_go || page_go;

  // The payload is clocked through a gate, so that ARREADY drives one enable and not the
  // payload's sixty.
  logic payload_clk;

  rse_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (ar_free && (fill_any || reread_go || page_go)),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk)
    if (fill_any) begin
      arid <= {1'b1, fill_south, fill_south ? south_fill_id : north_fill_id};
      araddr <= {fill_south ? south_fill_line : north_fill_line, 6'b0};
      arlen <= 8'd0;
    end else if (reread_go) begin
      arid <= {1'b0, single_index};
      araddr <= {reread_line, 6'b0};
      arlen <= 8'd0;
    end else if (page_go) begin
      arid <= {1'b0, page_index};
      araddr <= {page_addr, 12'b0};
      arlen <= 8'd63;
    end

  // Fill lines by lane and fill slot. A lane keeps a fill slot from its request until the
  // beat, so the record may be written for as long as the request waits here.
  logic [7:0][41:0] fill_lines;

  always_ff @(posedge clk)
    for (int slot = 0; slot < 8; slot++) begin
      if (north_fill_valid && {1'b0, north_fill_id} == slot[2:0])
        fill_lines[slot] <= north_fill_line;
      if (south_fill_valid && {1'b1, south_fill_id} == slot[2:0])
        fill_lines[slot] <= south_fill_line;
    end

  assign fill_slot_line = fill_lines[fill_slot];

endmodule
