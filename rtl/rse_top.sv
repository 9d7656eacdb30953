// Sweep engine top level.
// The spine streams pages in over two fabric ports, steers each line to a lane of the port's
// pair and writes changed lines back through the same port. The reservation table, the read
// trackers and the pending-write lists answer the directory's snoops, so that no write-back
// lands on a store made while the engine held the line. The south lanes sit one register
// station further away, down and up.
module rse_top
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lite_rst_n,
  input  logic                   lite_clken,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   irq,

  // fabric port 0
  output logic                   f0_arvalid,
  input  logic                   f0_arready,
  output logic [3:0]             f0_arid,
  output logic [47:0]            f0_araddr,
  output logic [7:0]             f0_arlen,
  input  logic                   f0_rvalid,
  output logic                   f0_rready,
  input  logic [3:0]             f0_rid,
  input  logic [511:0]           f0_rdata,
  input  logic [3:0]             f0_ruser,
  input  logic [1:0]             f0_rresp,
  input  logic                   f0_rlast,
  output logic                   f0_awvalid,
  input  logic                   f0_awready,
  output logic [3:0]             f0_awid,
  output logic [47:0]            f0_awaddr,
  output logic                   f0_wvalid,
  input  logic                   f0_wready,
  output logic [511:0]           f0_wdata,
  output logic [3:0]             f0_wuser,
  input  logic                   f0_bvalid,
  output logic                   f0_bready,
  input  logic [3:0]             f0_bid,
  input  logic [1:0]             f0_bresp,

  // fabric port 1
  output logic                   f1_arvalid,
  input  logic                   f1_arready,
  output logic [3:0]             f1_arid,
  output logic [47:0]            f1_araddr,
  output logic [7:0]             f1_arlen,
  input  logic                   f1_rvalid,
  output logic                   f1_rready,
  input  logic [3:0]             f1_rid,
  input  logic [511:0]           f1_rdata,
  input  logic [3:0]             f1_ruser,
  input  logic [1:0]             f1_rresp,
  input  logic                   f1_rlast,
  output logic                   f1_awvalid,
  input  logic                   f1_awready,
  output logic [3:0]             f1_awid,
  output logic [47:0]            f1_awaddr,
  output logic                   f1_wvalid,
  input  logic                   f1_wready,
  output logic [511:0]           f1_wdata,
  output logic [3:0]             f1_wuser,
  input  logic                   f1_bvalid,
  output logic                   f1_bready,
  input  logic [3:0]             f1_bid,
  input  logic [1:0]             f1_bresp,

  // snoop port
  input  logic                   snp_valid,
  output logic                   snp_ready,
  input  logic [41:0]            snp_addr,
  output logic                   snp_rsp_valid,
  output logic                   snp_rsp_hit,
  output logic                   snp_rsp_wb,
  output logic                   snp_done_valid,
  output logic [41:0]            snp_done_addr,

  // AXI4-Lite slave on lite_clk
  input  logic                   lite_awvalid,
  output logic                   lite_awready,
  input  logic [11:0]            lite_awaddr,
  input  logic                   lite_wvalid,
  output logic                   lite_wready,
  input  logic [31:0]            lite_wdata,
  input  logic [3:0]             lite_wstrb,
  output logic                   lite_bvalid,
  input  logic                   lite_bready,
  output logic [1:0]             lite_bresp,
  input  logic                   lite_arvalid,
  output logic                   lite_arready,
  input  logic [11:0]            lite_araddr,
  output logic                   lite_rvalid,
  input  logic                   lite_rready,
  output logic [31:0]            lite_rdata,
  output logic [1:0]             lite_rresp
);

  // registered reset
  logic reset_n_q;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // AXI4-Lite clock
  logic lite_clk;

  rse_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_clken),
    .test_enable (test_mode),
    .gated_clk   (lite_clk)
  );

  // RREADY and BREADY copy the registered reset, so they fall in the same cycle as the logic
  // behind them enters reset. They have flops of their own to keep the reset tree off the pins.
  always_ff @(posedge clk) begin
    f0_rready <= rst_n;
    f1_rready <= rst_n;
    f0_bready <= rst_n;
    f1_bready <= rst_n;
  end

  // RLAST is not needed, because a tracker counts its beats, and the low bit of a response
  // code only tells EXOKAY from OKAY and DECERR from SLVERR.
  logic unused_port_bits;

  assign unused_port_bits = ^{f0_rlast, f1_rlast, f0_rresp[0], f1_rresp[0], f0_bresp[0], f1_bresp[0]};

  // register block
  logic         sweep_start;
  logic         cache_flush;
  logic [47:12] cfg_page_base;
  logic [31:0]  cfg_page_count;
  logic [47:0]  cfg_heap_base;
  logic [47:0]  cfg_heap_limit;
  logic [47:6]  cfg_bitmap_base;
  logic         busy;
  logic         flushing;
  logic         sweep_done;
  logic         read_error_pulse;
  logic [47:6]  read_error_addr;
  logic         fill_error_pulse;
  logic [47:6]  fill_error_addr;
  logic         write_error_pulse;
  logic [47:6]  write_error_addr;
  logic [1:0]   lines_read_inc;
  logic [1:0]   lines_written_inc;
  logic [4:0]   revoked_inc;
  logic [4:0]   miss_inc;
  logic [2:0]   fill_inc;
  logic [1:0]   reread_inc;
  logic [1:0]   read_error_inc;
  logic [2:0]   fill_error_inc;
  logic [1:0]   write_error_inc;
  logic [5:0]   table_count;

  rse_regs u_regs (
    .clk               (clk),
    .lite_clk          (lite_clk),
    .rst_n             (reset_n_q),
    .lite_rst_n        (lite_rst_n),
    .lite_clken        (lite_clken),
    .lite_awvalid      (lite_awvalid),
    .lite_awready      (lite_awready),
    .lite_awaddr       (lite_awaddr),
    .lite_wvalid       (lite_wvalid),
    .lite_wready       (lite_wready),
    .lite_wdata        (lite_wdata),
    .lite_wstrb        (lite_wstrb),
    .lite_bvalid       (lite_bvalid),
    .lite_bready       (lite_bready),
    .lite_bresp        (lite_bresp),
    .lite_arvalid      (lite_arvalid),
    .lite_arready      (lite_arready),
    .lite_araddr       (lite_araddr),
    .lite_rvalid       (lite_rvalid),
    .lite_rready       (lite_rready),
    .lite_rdata        (lite_rdata),
    .lite_rresp        (lite_rresp),
    .sweep_start       (sweep_start),
    .cache_flush       (cache_flush),
    .cfg_page_base     (cfg_page_base),
    .cfg_page_count    (cfg_page_count),
    .cfg_heap_base     (cfg_heap_base),
    .cfg_heap_limit    (cfg_heap_limit),
    .cfg_bitmap_base   (cfg_bitmap_base),
    .busy              (busy),
    .flushing          (flushing),
    .done              (sweep_done),
    .read_error        (read_error_pulse),
    .read_error_addr   (read_error_addr),
    .fill_error        (fill_error_pulse),
    .fill_error_addr   (fill_error_addr),
    .write_error       (write_error_pulse),
    .write_error_addr  (write_error_addr),
    .lines_read_inc    (lines_read_inc),
    .lines_written_inc (lines_written_inc),
    .revoked_inc       (revoked_inc),
    .miss_inc          (miss_inc),
    .fill_inc          (fill_inc),
    .reread_inc        (reread_inc),
    .read_error_inc    (read_error_inc),
    .fill_error_inc    (fill_error_inc),
    .write_error_inc   (write_error_inc),
    .table_count       (table_count),
    .irq               (irq)
  );

  // fabric pins by port
  logic [1:0]                  port_arvalid;
  logic [1:0]                  port_arready;
  logic [1:0][3:0]             port_arid;
  logic [1:0][47:0]            port_araddr;
  logic [1:0][7:0]             port_arlen;
  logic [1:0]                  port_rvalid;
  logic [1:0][3:0]             port_rid;
  logic [1:0][LINE_BITS-1:0]   port_rdata;
  logic [1:0][CAPS-1:0]        port_ruser;
  logic [1:0]                  port_rerror;
  logic [1:0]                  port_awvalid;
  logic [1:0]                  port_awready;
  logic [1:0][3:0]             port_awid;
  logic [1:0][47:0]            port_awaddr;
  logic [1:0]                  port_wvalid;
  logic [1:0]                  port_wready;
  logic [1:0][LINE_BITS-1:0]   port_wdata;
  logic [1:0][CAPS-1:0]        port_wuser;
  logic [1:0]                  port_bvalid;
  logic [1:0][3:0]             port_bid;
  logic [1:0]                  port_berror;

  assign f0_arvalid = port_arvalid[0];
  assign f0_arid = port_arid[0];
  assign f0_araddr = port_araddr[0];
  assign f0_arlen = port_arlen[0];
  assign f0_awvalid = port_awvalid[0];
  assign f0_awid = port_awid[0];
  assign f0_awaddr = port_awaddr[0];
  assign f0_wvalid = port_wvalid[0];
  assign f0_wdata = port_wdata[0];
  assign f0_wuser = port_wuser[0];

  assign f1_arvalid = port_arvalid[1];
  assign f1_arid = port_arid[1];
  assign f1_araddr = port_araddr[1];
  assign f1_arlen = port_arlen[1];
  assign f1_awvalid = port_awvalid[1];
  assign f1_awid = port_awid[1];
  assign f1_awaddr = port_awaddr[1];
  assign f1_wvalid = port_wvalid[1];
  assign f1_wdata = port_wdata[1];
  assign f1_wuser = port_wuser[1];

  assign port_arready = {f1_arready, f0_arready};
  assign port_rvalid = {f1_rvalid, f0_rvalid};
  assign port_rid = {f1_rid, f0_rid};
  assign port_rdata = {f1_rdata, f0_rdata};
  assign port_ruser = {f1_ruser, f0_ruser};
  assign port_rerror = {f1_rresp[1], f0_rresp[1]};
  assign port_awready = {f1_awready, f0_awready};
  assign port_wready = {f1_wready, f0_wready};
  assign port_bvalid = {f1_bvalid, f0_bvalid};
  assign port_bid = {f1_bid, f0_bid};
  assign port_berror = {f1_bresp[1], f0_bresp[1]};

  // lane ports by lane, 0 and 2 north, 1 and 3 south
  logic [3:0]                         lane_in_valid;
  logic [3:0]                         lane_in_fill;
  logic [3:0]                         lane_in_error;
  logic [3:0]                         lane_in_locked;
  logic [3:0][LINE_BITS-1:0]          lane_in_data;
  logic [3:0][CAPS-1:0]               lane_in_tags;
  logic [3:0][ENTRY_BITS-1:0]         lane_in_entry;
  logic [3:0][FILL_ID_BITS-1:0]       lane_in_fill_id;
  logic [3:0]                         lane_in_credit;
  logic [3:0]                         lane_out_valid;
  logic [3:0]                         lane_out_changed;
  logic [3:0]                         lane_out_error;
  logic [3:0][LINE_BITS-1:0]          lane_out_data;
  logic [3:0][CAPS-1:0]               lane_out_tags;
  logic [3:0][ENTRY_BITS-1:0]         lane_out_entry;
  logic [3:0]                         lane_out_credit;
  logic [3:0]                         lane_fill_valid;
  logic [3:0]                         lane_fill_ready;
  logic [3:0][41:0]                   lane_fill_addr;
  logic [3:0][FILL_ID_BITS-1:0]       lane_fill_id;
  logic [3:0][2:0]                    lane_evt_revoked;
  logic [3:0][2:0]                    lane_evt_miss;
  logic [3:0]                         lane_evt_fill;
  logic [3:0]                         lane_evt_fill_error;
  logic [3:0]                         lane_idle;

  // the same signals as seen at the spine, after the south stations
  logic [3:0]                         spine_in_credit;
  logic [3:0]                         spine_out_valid;
  logic [3:0]                         spine_out_changed;
  logic [3:0]                         spine_out_error;
  logic [3:0][LINE_BITS-1:0]          spine_out_data;
  logic [3:0][CAPS-1:0]               spine_out_tags;
  logic [3:0][ENTRY_BITS-1:0]         spine_out_entry;
  logic [3:0]                         spine_fill_valid;
  logic [3:0]                         spine_fill_ready;
  logic [3:0][41:0]                   spine_fill_addr;
  logic [3:0][FILL_ID_BITS-1:0]       spine_fill_id;
  logic [3:0][2:0]                    spine_evt_revoked;
  logic [3:0][2:0]                    spine_evt_miss;
  logic [3:0]                         spine_evt_fill;
  logic [3:0]                         spine_evt_fill_error;
  logic [3:0]                         spine_idle;
  logic [3:0]                         spine_result_changed;

  // per-port spine signals
  logic [1:0]                         beat_valid;
  logic [1:0][3:0]                    beat_id;
  logic [1:0][LINE_BITS-1:0]          beat_data;
  logic [1:0][CAPS-1:0]               beat_user;
  logic [1:0]                         beat_error;
  logic [1:0]                         write_valid;
  logic [1:0][3:0]                    write_id;
  logic [1:0]                         write_failed;

  logic [1:0]                         north_valid;
  logic [1:0]                         south_valid;
  logic [1:0]                         line_fill;
  logic [1:0]                         line_error;
  logic [1:0]                         line_locked;
  logic [1:0][LINE_BITS-1:0]          line_data;
  logic [1:0][CAPS-1:0]               line_tags;
  logic [1:0][ENTRY_BITS-1:0]         line_entry;
  logic [1:0][FILL_ID_BITS-1:0]       line_fill_id;
  logic [1:0]                         north_out_credit;
  logic [1:0]                         south_out_credit;

  logic [1:0]                         sweep_beat;
  logic [1:0][2:0]                    sweep_tracker;
  logic [1:0]                         tracker_single;
  logic [1:0][41:0]                   beat_line;
  logic [1:0]                         page_marked;
  logic [1:0]                         page_retry;
  logic [1:0]                         reread_beat;
  logic [1:0][ENTRY_BITS-1:0]         reread_entry;
  logic [1:0]                         reread_snooped;
  logic [1:0]                         reread_locked;
  logic [1:0]                         reread_accept;
  logic [1:0]                         lock_reserve;
  logic [1:0]                         credit_held;
  logic [1:0]                         reread_free;
  logic [1:0]                         convert_valid;
  logic [1:0][41:0]                   convert_line;
  logic [1:0][1:0]                    convert_drops;
  logic [1:0]                         convert_take;
  logic [1:0]                         alloc_valid;
  logic [1:0]                         alloc_read;
  logic [1:0][41:0]                   alloc_line;
  logic [1:0][1:0]                    alloc_drops;
  logic [1:0]                         alloc_snooped;
  logic [1:0]                         alloc_ready;
  logic [1:0][ENTRY_BITS-1:0]         alloc_entry;

  logic [1:0][1:0]                    fill_head_valid;
  logic [1:0][1:0][41:0]              fill_head_line;
  logic [1:0][1:0][FILL_ID_BITS-1:0]  fill_head_id;
  logic [1:0][1:0]                    fill_take;
  logic [1:0]                         issue_valid;
  logic [1:0]                         issue_waiting;
  logic [1:0]                         page_hold;
  logic [ENTRY_BITS-1:0]              issue_entry;
  logic [41:0]                        issue_line;
  logic                               issue_locked;
  logic [1:0]                         reread_issue;
  logic [1:0]                         direct_valid;
  logic [1:0][41:0]                   direct_line;
  logic [1:0][2:0]                    direct_index;
  logic [1:0]                         direct_issue;
  logic [1:0]                         read_issue;
  logic [1:0]                         page_valid;
  logic [1:0][47:12]                  page_addr;
  logic [1:0]                         page_issue;
  logic                               pages_issued;
  logic [1:0]                         page_free;
  logic [1:0][2:0]                    page_index;
  logic [1:0]                         single_free;
  logic [1:0][2:0]                    single_index;
  logic [1:0]                         trackers_idle;
  logic [1:0][2:0]                    fill_error_slot;
  logic [1:0][41:0]                   fill_error_line;

  logic [1:0]                         request_valid;
  logic [1:0][ENTRY_BITS-1:0]         request_entry;
  logic [1:0]                         output_free;
  logic [1:0]                         grant;
  logic [1:0]                         drop;
  logic [1:0][41:0]                   grant_line;
  logic [1:0]                         slot_free;
  logic [1:0][3:0]                    slot_index;
  logic [1:0]                         queues_empty;
  logic [1:0]                         backlog;
  logic [1:0]                         pending_empty;

  logic                               compare_valid;
  logic [41:0]                        compare_line;
  logic                               snoop_drained;
  logic                               snoop_block;
  logic [1:0]                         tracker_hit;
  logic [1:0]                         pending_hit;
  logic                               table_hit;
  logic                               table_wb;
  logic [1:0]                         done_request;
  logic [1:0][41:0]                   done_line;
  logic [1:0]                         done_grant;
  logic                               table_empty;
  logic                               lock_drain;
  logic                               lock_waiting;
  logic                               lock_hold;
  logic [ENTRY_BITS-1:0]              lock_entry;
  logic [2**ENTRY_BITS-1:0]           entry_snooped;

  logic [1:0]                         line_sent;
  logic [1:0]                         read_error;
  logic [ENTRY_BITS-1:0]              error_entry;
  logic [41:0]                        error_line;
  logic [1:0]                         fill_error;
  logic [1:0]                         write_error;
  logic [1:0][41:0]                   write_error_line;

  // page streamer
  rse_page_streamer u_streamer (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .sweep_start    (sweep_start),
    .cfg_page_base  (cfg_page_base),
    .cfg_page_count (cfg_page_count),
    .page_take      (page_issue),
    .page_valid     (page_valid),
    .page_addr      (page_addr),
    .pages_issued   (pages_issued)
  );

  // port units
  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int NORTH = 2 * port;
    localparam int SOUTH = 2 * port + 1;

    rse_port_in u_port_in (
      .clk         (clk),
      .rst_n       (reset_n_q),
      .test_mode   (test_mode),
      .rvalid      (port_rvalid[port]),
      .rid         (port_rid[port]),
      .rdata       (port_rdata[port]),
      .ruser       (port_ruser[port]),
      .rerror      (port_rerror[port]),
      .bvalid      (port_bvalid[port]),
      .bid         (port_bid[port]),
      .berror      (port_berror[port]),
      .beat_valid  (beat_valid[port]),
      .beat_id     (beat_id[port]),
      .beat_data   (beat_data[port]),
      .beat_user   (beat_user[port]),
      .beat_error  (beat_error[port]),
      .write_valid (write_valid[port]),
      .write_id    (write_id[port]),
      .write_error (write_failed[port])
    );

    rse_read_trackers u_trackers (
      .clk            (clk),
      .rst_n          (reset_n_q),
      .test_mode      (test_mode),
      .page_issue     (page_issue[port]),
      .page_addr      (page_addr[port]),
      .page_free      (page_free[port]),
      .page_index     (page_index[port]),
      .reread_issue   (reread_issue[port]),
      .reread_entry   (issue_entry),
      .reread_locked  (issue_locked),
      .single_free    (single_free[port]),
      .single_index   (single_index[port]),
      .direct_valid   (direct_valid[port]),
      .direct_line    (direct_line[port]),
      .direct_index   (direct_index[port]),
      .direct_issue   (direct_issue[port]),
      .beat_valid     (sweep_beat[port]),
      .beat_tracker   (sweep_tracker[port]),
      .beat_single    (tracker_single[port]),
      .beat_entry     (reread_entry[port]),
      .beat_line      (beat_line[port]),
      .beat_marked    (page_marked[port]),
      .beat_snooped   (reread_snooped[port]),
      .beat_compared  (alloc_snooped[port]),
      .entry_snooped  (entry_snooped),
      .beat_retry     (page_retry[port]),
      .snoop_valid    (compare_valid),
      .snoop_line     (compare_line),
      .snoop_hit      (tracker_hit[port]),
      .convert_valid  (convert_valid[port]),
      .convert_line   (convert_line[port]),
      .convert_drops  (convert_drops[port]),
      .convert_take   (convert_take[port]),
      .idle           (trackers_idle[port])
    );

    rse_read_steering #(
      .DECODERS (DECODERS)
    ) u_steering (
      .clk             (clk),
      .rst_n           (reset_n_q),
      .test_mode       (test_mode),
      .beat_valid      (beat_valid[port]),
      .beat_id         (beat_id[port]),
      .beat_data       (beat_data[port]),
      .beat_user       (beat_user[port]),
      .beat_error      (beat_error[port]),
      .sweep_beat      (sweep_beat[port]),
      .sweep_tracker   (sweep_tracker[port]),
      .tracker_single  (tracker_single[port]),
      .beat_line       (beat_line[port]),
      .page_marked     (page_marked[port]),
      .page_retry      (page_retry[port]),
      .reread_beat     (reread_beat[port]),
      .reread_entry    (reread_entry[port]),
      .reread_snooped  (reread_snooped[port]),
      .reread_locked   (reread_locked[port]),
      .reread_accept   (reread_accept[port]),
      .lock_reserve    (lock_reserve[port]),
      .credit_held     (credit_held[port]),
      .convert_valid   (convert_valid[port]),
      .convert_line    (convert_line[port]),
      .convert_drops   (convert_drops[port]),
      .convert_take    (convert_take[port]),
      .alloc_valid     (alloc_valid[port]),
      .alloc_read      (alloc_read[port]),
      .alloc_line      (alloc_line[port]),
      .alloc_drops     (alloc_drops[port]),
      .alloc_ready     (alloc_ready[port]),
      .alloc_entry     (alloc_entry[port]),
      .credit_north    (spine_in_credit[NORTH]),
      .credit_south    (spine_in_credit[SOUTH]),
      .north_valid     (north_valid[port]),
      .south_valid     (south_valid[port]),
      .line_fill       (line_fill[port]),
      .line_error      (line_error[port]),
      .line_locked     (line_locked[port]),
      .line_data       (line_data[port]),
      .line_tags       (line_tags[port]),
      .line_entry      (line_entry[port]),
      .line_fill_id    (line_fill_id[port]),
      .line_sent       (line_sent[port]),
      .fill_error      (fill_error[port]),
      .fill_error_slot (fill_error_slot[port])
    );

    // fill requests wait at the spine in a holding register per lane
    for (genvar side = 0; side < 2; side++) begin : g_fill
      logic [41+FILL_ID_BITS:0] head;

      rse_hold_register #(
        .WIDTH (42 + FILL_ID_BITS)
      ) u_fill_slice (
        .clk         (clk),
        .rst_n       (reset_n_q),
        .test_mode   (test_mode),
        .in_valid    (spine_fill_valid[NORTH + side]),
        .in_ready    (spine_fill_ready[NORTH + side]),
        .in_payload  ({spine_fill_addr[NORTH + side], spine_fill_id[NORTH + side]}),
        .out_valid   (fill_head_valid[port][side]),
        .out_ready   (fill_take[port][side]),
        .out_payload (head)
      );

      assign fill_head_line[port][side] = head[41+FILL_ID_BITS:FILL_ID_BITS];
      assign fill_head_id[port][side] = head[FILL_ID_BITS-1:0];
    end

    // A port reads no new page while table entries wait for their re-reads or its write-backs
    // back up, so that a full table is drained and not refilled by page beats that would only
    // be discarded. No page leaves either while a lock drains the snoop pipeline. The page
    // trackers' own re-reads wait only for the backlog and for a lock's read, because the
    // locked read must be the first single-line read after snp_ready falls.
    assign page_hold[port] = lock_drain || issue_waiting[port] || backlog[port];
    assign read_issue[port] = reread_issue[port] || direct_issue[port];

    // The locked AR waits until the port holds a lane credit, which the reserve then keeps
    // for its beat, so that the beat is never discarded.
    assign reread_free[port] = single_free[port] && (credit_held[port] || !issue_locked);

    rse_fill_arbiter u_fill_arbiter (
      .clk              (clk),
      .rst_n            (reset_n_q),
      .test_mode        (test_mode),
      .north_fill_valid (fill_head_valid[port][0]),
      .north_fill_line  (fill_head_line[port][0]),
      .north_fill_id    (fill_head_id[port][0]),
      .north_fill_take  (fill_take[port][0]),
      .south_fill_valid (fill_head_valid[port][1]),
      .south_fill_line  (fill_head_line[port][1]),
      .south_fill_id    (fill_head_id[port][1]),
      .south_fill_take  (fill_take[port][1]),
      .reread_valid     (issue_valid[port]),
      .reread_line      (issue_line),
      .reread_issue     (reread_issue[port]),
      .direct_valid     (direct_valid[port] && !lock_waiting && !backlog[port]),
      .direct_line      (direct_line[port]),
      .direct_index     (direct_index[port]),
      .direct_issue     (direct_issue[port]),
      .page_valid       (page_valid[port] && !page_hold[port]),
      .page_addr        (page_addr[port]),
      .page_issue       (page_issue[port]),
      .page_free        (page_free[port]),
      .page_index       (page_index[port]),
      .single_free      (reread_free[port]),
      .single_index     (single_index[port]),
      .fill_slot        (fill_error_slot[port]),
      .fill_slot_line   (fill_error_line[port]),
      .arvalid          (port_arvalid[port]),
      .arid             (port_arid[port]),
      .araddr           (port_araddr[port]),
      .arlen            (port_arlen[port]),
      .arready          (port_arready[port])
    );

    rse_wb_queue #(
      .DECODERS (DECODERS)
    ) u_wb_queue (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .test_mode     (test_mode),
      .north_valid   (spine_out_valid[NORTH]),
      .north_changed (spine_result_changed[NORTH]),
      .north_data    (spine_out_data[NORTH]),
      .north_tags    (spine_out_tags[NORTH]),
      .north_entry   (spine_out_entry[NORTH]),
      .south_valid   (spine_out_valid[SOUTH]),
      .south_changed (spine_result_changed[SOUTH]),
      .south_data    (spine_out_data[SOUTH]),
      .south_tags    (spine_out_tags[SOUTH]),
      .south_entry   (spine_out_entry[SOUTH]),
      .north_credit  (north_out_credit[port]),
      .south_credit  (south_out_credit[port]),
      .request_valid (request_valid[port]),
      .request_entry (request_entry[port]),
      .output_free   (output_free[port]),
      .grant         (grant[port]),
      .drop          (drop[port]),
      .grant_line    (grant_line[port]),
      .grant_slot    (slot_index[port]),
      .lock_hold     (lock_hold),
      .lock_entry    (lock_entry),
      .awvalid       (port_awvalid[port]),
      .awid          (port_awid[port]),
      .awaddr        (port_awaddr[port]),
      .awready       (port_awready[port]),
      .wvalid        (port_wvalid[port]),
      .wdata         (port_wdata[port]),
      .wuser         (port_wuser[port]),
      .wready        (port_wready[port]),
      .backlog       (backlog[port]),
      .empty         (queues_empty[port])
    );

    rse_pending_writes u_pending (
      .clk              (clk),
      .rst_n            (reset_n_q),
      .test_mode        (test_mode),
      .grant            (grant[port]),
      .grant_line       (grant_line[port]),
      .slot_free        (slot_free[port]),
      .slot_index       (slot_index[port]),
      .write_valid      (write_valid[port]),
      .write_id         (write_id[port]),
      .write_failed     (write_failed[port]),
      .snoop_valid      (compare_valid),
      .snoop_line       (compare_line),
      .snoop_hit        (pending_hit[port]),
      .done_request     (done_request[port]),
      .done_line        (done_line[port]),
      .done_grant       (done_grant[port]),
      .write_error      (write_error[port]),
      .write_error_line (write_error_line[port]),
      .empty            (pending_empty[port])
    );

    // north lane, straight from the allocation register
    assign lane_in_valid[NORTH] = north_valid[port];
    assign lane_in_fill[NORTH] = line_fill[port];
    assign lane_in_error[NORTH] = line_error[port];
    assign lane_in_locked[NORTH] = line_locked[port];
    assign lane_in_data[NORTH] = line_data[port];
    assign lane_in_tags[NORTH] = line_tags[port];
    assign lane_in_entry[NORTH] = line_entry[port];
    assign lane_in_fill_id[NORTH] = line_fill_id[port];
    assign lane_out_credit[NORTH] = north_out_credit[port];

    assign spine_in_credit[NORTH] = lane_in_credit[NORTH];
    assign spine_out_valid[NORTH] = lane_out_valid[NORTH];
    assign spine_out_changed[NORTH] = lane_out_changed[NORTH];
    assign spine_out_error[NORTH] = lane_out_error[NORTH];
    assign spine_out_data[NORTH] = lane_out_data[NORTH];
    assign spine_out_tags[NORTH] = lane_out_tags[NORTH];
    assign spine_out_entry[NORTH] = lane_out_entry[NORTH];
    assign spine_fill_valid[NORTH] = lane_fill_valid[NORTH];
    assign lane_fill_ready[NORTH] = spine_fill_ready[NORTH];
    assign spine_fill_addr[NORTH] = lane_fill_addr[NORTH];
    assign spine_fill_id[NORTH] = lane_fill_id[NORTH];
    assign spine_evt_revoked[NORTH] = lane_evt_revoked[NORTH];
    assign spine_evt_miss[NORTH] = lane_evt_miss[NORTH];
    assign spine_evt_fill[NORTH] = lane_evt_fill[NORTH];
    assign spine_evt_fill_error[NORTH] = lane_evt_fill_error[NORTH];
    assign spine_idle[NORTH] = lane_idle[NORTH];

    // south lane, one station down and one up
    localparam int DOWN_WIDTH = 3 + LINE_BITS + CAPS + ENTRY_BITS + FILL_ID_BITS;
    localparam int UP_WIDTH = 2 + LINE_BITS + CAPS + ENTRY_BITS;
    localparam int EVENT_WIDTH = 3 + 3 + 1 + 1 + 1 + 1;

    rse_station #(
      .WIDTH (DOWN_WIDTH)
    ) u_down_station (
      .clk         (clk),
      .rst_n       (reset_n_q),
      .test_mode   (test_mode),
      .in_valid    (south_valid[port]),
      .in_payload  ({line_fill[port], line_error[port], line_locked[port], line_data[port],
                     line_tags[port], line_entry[port], line_fill_id[port]}),
      .out_valid   (lane_in_valid[SOUTH]),
      .out_payload ({lane_in_fill[SOUTH], lane_in_error[SOUTH], lane_in_locked[SOUTH],
                     lane_in_data[SOUTH], lane_in_tags[SOUTH], lane_in_entry[SOUTH],
                     lane_in_fill_id[SOUTH]})
    );

    // The write-back credit comes straight from the queue's flop, without a station, which
    // keeps the south lane's credit round trip at six cycles, so that three credits cover it.
    assign lane_out_credit[SOUTH] = south_out_credit[port];

    rse_station #(
      .WIDTH (UP_WIDTH)
    ) u_up_station (
      .clk         (clk),
      .rst_n       (reset_n_q),
      .test_mode   (test_mode),
      .in_valid    (lane_out_valid[SOUTH]),
      .in_payload  ({lane_out_changed[SOUTH], lane_out_error[SOUTH], lane_out_data[SOUTH],
                     lane_out_tags[SOUTH], lane_out_entry[SOUTH]}),
      .out_valid   (spine_out_valid[SOUTH]),
      .out_payload ({spine_out_changed[SOUTH], spine_out_error[SOUTH], spine_out_data[SOUTH],
                     spine_out_tags[SOUTH], spine_out_entry[SOUTH]})
    );

    // Credits, events and idle need no valid of their own, so they pass as a plain register.
    logic [EVENT_WIDTH-1:0] events_q;

    always_ff @(posedge clk)
      if (!reset_n_q)
        events_q <= '0;
      else
        events_q <= {lane_in_credit[SOUTH], lane_evt_revoked[SOUTH], lane_evt_miss[SOUTH],
                     lane_evt_fill[SOUTH], lane_evt_fill_error[SOUTH], lane_idle[SOUTH]};

    assign {spine_in_credit[SOUTH], spine_evt_revoked[SOUTH], spine_evt_miss[SOUTH],
            spine_evt_fill[SOUTH], spine_evt_fill_error[SOUTH], spine_idle[SOUTH]} = events_q;

    rse_hold_register #(
      .WIDTH (42 + FILL_ID_BITS)
    ) u_fill_station (
      .clk         (clk),
      .rst_n       (reset_n_q),
      .test_mode   (test_mode),
      .in_valid    (lane_fill_valid[SOUTH]),
      .in_ready    (lane_fill_ready[SOUTH]),
      .in_payload  ({lane_fill_addr[SOUTH], lane_fill_id[SOUTH]}),
      .out_valid   (spine_fill_valid[SOUTH]),
      .out_ready   (spine_fill_ready[SOUTH]),
      .out_payload ({spine_fill_addr[SOUTH], spine_fill_id[SOUTH]})
    );
  end

  // A sweep line sent with an error is found in the allocation register a cycle later, and its
  // address is read from the table by its entry. Only one lookup is made per cycle, and port 0
  // wins when both ports fail together, as it does for the first failing address.
  always_comb
    for (int port = 0; port < 2; port++)
      read_error[port] = (north_valid[port] || south_valid[port]) && !line_fill[port] && line_error[port];

  assign error_entry = read_error[0] ? line_entry[0] : line_entry[1];

  // An error release never writes back, whatever the changed flag says.
  assign spine_result_changed = spine_out_changed & ~spine_out_error;

  // reservation table
  rse_table u_table (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_mode      (test_mode),
    .alloc_valid    (alloc_valid),
    .alloc_read     (alloc_read),
    .alloc_line     (alloc_line),
    .alloc_drops    (alloc_drops),
    .alloc_snooped  (alloc_snooped),
    .alloc_ready    (alloc_ready),
    .alloc_entry    (alloc_entry),
    .reread_beat    (reread_beat),
    .reread_entry   (reread_entry),
    .reread_accept  (reread_accept),
    .entry_snooped  (entry_snooped),
    .reread_locked  (reread_locked),
    .issue_valid    (issue_valid),
    .issue_waiting  (issue_waiting),
    .issue_entry    (issue_entry),
    .issue_line     (issue_line),
    .issue_locked   (issue_locked),
    .issue_take     (reread_issue),
    .result_valid   (spine_out_valid),
    .result_changed (spine_result_changed),
    .result_entry   (spine_out_entry),
    .request_valid  (request_valid),
    .request_entry  (request_entry),
    .output_free    (output_free),
    .slot_free      (slot_free),
    .grant          (grant),
    .drop           (drop),
    .grant_line     (grant_line),
    .snoop_valid    (compare_valid),
    .snoop_line     (compare_line),
    .snoop_hit      (table_hit),
    .snoop_wb       (table_wb),
    .credit_held    (credit_held),
    .drained        (snoop_drained),
    .block          (snoop_block),
    .lock_drain     (lock_drain),
    .lock_reserve   (lock_reserve),
    .lock_waiting   (lock_waiting),
    .lock_hold      (lock_hold),
    .lock_entry     (lock_entry),
    .error_valid    (read_error != 2'b00),
    .error_entry    (error_entry),
    .error_line     (error_line),
    .count          (table_count),
    .empty          (table_empty)
  );

  // snoop port
  rse_snoop u_snoop (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_mode      (test_mode),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_hit    (snp_rsp_hit),
    .snp_rsp_wb     (snp_rsp_wb),
    .snp_done_valid (snp_done_valid),
    .snp_done_addr  (snp_done_addr),
    .block          (snoop_block),
    .compare_valid  (compare_valid),
    .compare_line   (compare_line),
    .drained        (snoop_drained),
    .compare_hit    (table_hit || tracker_hit != 2'b00 || pending_hit != 2'b00),
    .compare_wb     (table_wb || pending_hit != 2'b00),
    .done_request   (done_request),
    .done_line      (done_line),
    .done_grant     (done_grant)
  );

  // completion and counters
  rse_completion u_completion (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .test_mode         (test_mode),
    .sweep_start       (sweep_start),
    .cache_flush       (cache_flush),
    .busy              (busy),
    .flushing          (flushing),
    .done              (sweep_done),
    .pages_issued      (pages_issued),
    .trackers_idle     (trackers_idle),
    .table_empty       (table_empty),
    .queues_empty      (queues_empty),
    .pending_empty     (pending_empty),
    .lanes_idle        (spine_idle),
    .line_sent         (line_sent),
    .line_written      (grant),
    .reread_issued     (read_issue),
    .read_error        (read_error),
    .read_error_line   (error_line),
    .fill_error        (fill_error),
    .fill_error_line   (fill_error_line),
    .write_error       (write_error),
    .write_error_line  (write_error_line),
    .lane_revoked      (spine_evt_revoked),
    .lane_miss         (spine_evt_miss),
    .lane_fill         (spine_evt_fill),
    .lane_fill_error   (spine_evt_fill_error),
    .read_error_pulse  (read_error_pulse),
    .read_error_addr   (read_error_addr),
    .fill_error_pulse  (fill_error_pulse),
    .fill_error_addr   (fill_error_addr),
    .write_error_pulse (write_error_pulse),
    .write_error_addr  (write_error_addr),
    .lines_read_inc    (lines_read_inc),
    .lines_written_inc (lines_written_inc),
    .revoked_inc       (revoked_inc),
    .miss_inc          (miss_inc),
    .fill_inc          (fill_inc),
    .reread_inc        (reread_inc),
    .read_error_inc    (read_error_inc),
    .fill_error_inc    (fill_error_inc),
    .write_error_inc   (write_error_inc)
  );

  // lanes
  logic [4*LANE_CHAINS-1:0] lane_scan_out;

  rse_lane u_lane0 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid        (lane_in_valid[0]),
    .in_fill         (lane_in_fill[0]),
    .in_error        (lane_in_error[0]),
    .in_locked       (lane_in_locked[0]),
    .in_data         (lane_in_data[0]),
    .in_tags         (lane_in_tags[0]),
    .in_entry        (lane_in_entry[0]),
    .in_fill_id      (lane_in_fill_id[0]),
    .in_credit       (lane_in_credit[0]),
    .out_valid       (lane_out_valid[0]),
    .out_changed     (lane_out_changed[0]),
    .out_error       (lane_out_error[0]),
    .out_data        (lane_out_data[0]),
    .out_tags        (lane_out_tags[0]),
    .out_entry       (lane_out_entry[0]),
    .out_credit      (lane_out_credit[0]),
    .fill_valid      (lane_fill_valid[0]),
    .fill_ready      (lane_fill_ready[0]),
    .fill_addr       (lane_fill_addr[0]),
    .fill_id         (lane_fill_id[0]),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_bitmap_base (cfg_bitmap_base),
    .cfg_flush       (cache_flush),
    .evt_revoked     (lane_evt_revoked[0]),
    .evt_miss        (lane_evt_miss[0]),
    .evt_fill        (lane_evt_fill[0]),
    .evt_fill_error  (lane_evt_fill_error[0]),
    .idle            (lane_idle[0])
  );

  rse_lane u_lane1 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid        (lane_in_valid[1]),
    .in_fill         (lane_in_fill[1]),
    .in_error        (lane_in_error[1]),
    .in_locked       (lane_in_locked[1]),
    .in_data         (lane_in_data[1]),
    .in_tags         (lane_in_tags[1]),
    .in_entry        (lane_in_entry[1]),
    .in_fill_id      (lane_in_fill_id[1]),
    .in_credit       (lane_in_credit[1]),
    .out_valid       (lane_out_valid[1]),
    .out_changed     (lane_out_changed[1]),
    .out_error       (lane_out_error[1]),
    .out_data        (lane_out_data[1]),
    .out_tags        (lane_out_tags[1]),
    .out_entry       (lane_out_entry[1]),
    .out_credit      (lane_out_credit[1]),
    .fill_valid      (lane_fill_valid[1]),
    .fill_ready      (lane_fill_ready[1]),
    .fill_addr       (lane_fill_addr[1]),
    .fill_id         (lane_fill_id[1]),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_bitmap_base (cfg_bitmap_base),
    .cfg_flush       (cache_flush),
    .evt_revoked     (lane_evt_revoked[1]),
    .evt_miss        (lane_evt_miss[1]),
    .evt_fill        (lane_evt_fill[1]),
    .evt_fill_error  (lane_evt_fill_error[1]),
    .idle            (lane_idle[1])
  );

  rse_lane u_lane2 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid        (lane_in_valid[2]),
    .in_fill         (lane_in_fill[2]),
    .in_error        (lane_in_error[2]),
    .in_locked       (lane_in_locked[2]),
    .in_data         (lane_in_data[2]),
    .in_tags         (lane_in_tags[2]),
    .in_entry        (lane_in_entry[2]),
    .in_fill_id      (lane_in_fill_id[2]),
    .in_credit       (lane_in_credit[2]),
    .out_valid       (lane_out_valid[2]),
    .out_changed     (lane_out_changed[2]),
    .out_error       (lane_out_error[2]),
    .out_data        (lane_out_data[2]),
    .out_tags        (lane_out_tags[2]),
    .out_entry       (lane_out_entry[2]),
    .out_credit      (lane_out_credit[2]),
    .fill_valid      (lane_fill_valid[2]),
    .fill_ready      (lane_fill_ready[2]),
    .fill_addr       (lane_fill_addr[2]),
    .fill_id         (lane_fill_id[2]),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_bitmap_base (cfg_bitmap_base),
    .cfg_flush       (cache_flush),
    .evt_revoked     (lane_evt_revoked[2]),
    .evt_miss        (lane_evt_miss[2]),
    .evt_fill        (lane_evt_fill[2]),
    .evt_fill_error  (lane_evt_fill_error[2]),
    .idle            (lane_idle[2])
  );

  rse_lane u_lane3 (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid        (lane_in_valid[3]),
    .in_fill         (lane_in_fill[3]),
    .in_error        (lane_in_error[3]),
    .in_locked       (lane_in_locked[3]),
    .in_data         (lane_in_data[3]),
    .in_tags         (lane_in_tags[3]),
    .in_entry        (lane_in_entry[3]),
    .in_fill_id      (lane_in_fill_id[3]),
    .in_credit       (lane_in_credit[3]),
    .out_valid       (lane_out_valid[3]),
    .out_changed     (lane_out_changed[3]),
    .out_error       (lane_out_error[3]),
    .out_data        (lane_out_data[3]),
    .out_tags        (lane_out_tags[3]),
    .out_entry       (lane_out_entry[3]),
    .out_credit      (lane_out_credit[3]),
    .fill_valid      (lane_fill_valid[3]),
    .fill_ready      (lane_fill_ready[3]),
    .fill_addr       (lane_fill_addr[3]),
    .fill_id         (lane_fill_id[3]),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_bitmap_base (cfg_bitmap_base),
    .cfg_flush       (cache_flush),
    .evt_revoked     (lane_evt_revoked[3]),
    .evt_miss        (lane_evt_miss[3]),
    .evt_fill        (lane_evt_fill[3]),
    .evt_fill_error  (lane_evt_fill_error[3]),
    .idle            (lane_idle[3])
  );

  // Lane chains reach the scan pins through a gate on scan_en, which holds the pins low in
  // functional mode, so that no lane output path runs to a top port there. The spine's own
  // chains are stitched after synthesis.
  assign scan_out[4*LANE_CHAINS-1:0] = lane_scan_out & {4*LANE_CHAINS{scan_en}};
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS] = '0;

  logic unused_spine_scan;

  assign unused_spine_scan = ^scan_in[SCAN_CHAINS-1:4*LANE_CHAINS];

endmodule
