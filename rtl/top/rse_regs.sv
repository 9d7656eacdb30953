// AXI4-Lite register block.
// The slave and the configuration registers run on lite_clk and are reset by lite_rst_n.
// Status, counters, first-failing addresses and irq run on clk and are reset by rst_n, and the
// configuration is copied into clk flops at START, so a reset of either domain leaves the other
// working. Both clocks come from clk, so the crossings need no synchronizer: a command written
// on lite_clk stays in its flop for one lite_clk cycle and is taken on clk only in the first
// cycle after the lite_clk edge, which the registered lite_clken marks.
module rse_regs (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         lite_clken,

  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [11:0]  lite_awaddr,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [11:0]  lite_araddr,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,

  output logic         sweep_start,
  output logic         cache_flush,
  output logic [47:12] cfg_page_base,
  output logic [31:0]  cfg_page_count,
  output logic [47:0]  cfg_heap_base,
  output logic [47:0]  cfg_heap_limit,
  output logic [47:6]  cfg_bitmap_base,
  input  logic         busy,
  input  logic         flushing,
  input  logic         done,
  input  logic         read_error,
  input  logic [47:6]  read_error_addr,
  input  logic         fill_error,
  input  logic [47:6]  fill_error_addr,
  input  logic         write_error,
  input  logic [47:6]  write_error_addr,
  input  logic [1:0]   lines_read_inc,
  input  logic [1:0]   lines_written_inc,
  input  logic [4:0]   revoked_inc,
  input  logic [4:0]   miss_inc,
  input  logic [2:0]   fill_inc,
  input  logic [1:0]   reread_inc,
  input  logic [1:0]   read_error_inc,
  input  logic [2:0]   fill_error_inc,
  input  logic [1:0]   write_error_inc,
  input  logic [5:0]   table_count,
  output logic         irq
);

  // register map
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_CMD             = 12'h008;
  localparam logic [11:0] ADDR_STATUS          = 12'h00C;
  localparam logic [11:0] ADDR_PAGE_BASE_LO    = 12'h010;
  localparam logic [11:0] ADDR_PAGE_BASE_HI    = 12'h014;
  localparam logic [11:0] ADDR_PAGE_COUNT      = 12'h018;
  localparam logic [11:0] ADDR_HEAP_BASE_LO    = 12'h020;
  localparam logic [11:0] ADDR_HEAP_BASE_HI    = 12'h024;
  localparam logic [11:0] ADDR_HEAP_LIMIT_LO   = 12'h028;
  localparam logic [11:0] ADDR_HEAP_LIMIT_HI   = 12'h02C;
  localparam logic [11:0] ADDR_BITMAP_BASE_LO  = 12'h030;
  localparam logic [11:0] ADDR_BITMAP_BASE_HI  = 12'h034;
  localparam logic [11:0] ADDR_LINES_READ      = 12'h040;
  localparam logic [11:0] ADDR_LINES_WRITTEN   = 12'h044;
  localparam logic [11:0] ADDR_CAPS_REVOKED    = 12'h048;
  localparam logic [11:0] ADDR_LOOKUP_MISSES   = 12'h04C;
  localparam logic [11:0] ADDR_FILLS           = 12'h050;
  localparam logic [11:0] ADDR_REREADS         = 12'h054;
  localparam logic [11:0] ADDR_READ_ERRORS     = 12'h058;
  localparam logic [11:0] ADDR_FILL_ERRORS     = 12'h05C;
  localparam logic [11:0] ADDR_WRITE_ERRORS    = 12'h060;
  localparam logic [11:0] ADDR_TABLE_PEAK      = 12'h064;
  localparam logic [11:0] ADDR_SWEEP_CYCLES    = 12'h068;
  localparam logic [11:0] ADDR_READ_ERR_LO     = 12'h070;
  localparam logic [11:0] ADDR_READ_ERR_HI     = 12'h074;
  localparam logic [11:0] ADDR_FILL_ERR_LO     = 12'h078;
  localparam logic [11:0] ADDR_FILL_ERR_HI     = 12'h07C;
  localparam logic [11:0] ADDR_WRITE_ERR_LO    = 12'h080;
  localparam logic [11:0] ADDR_WRITE_ERR_HI    = 12'h084;

  localparam logic [31:0] ENGINE_ID = 32'h5253_4501;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic register_mapped(input logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_STATUS,
      ADDR_PAGE_BASE_LO, ADDR_PAGE_BASE_HI, ADDR_PAGE_COUNT,
      ADDR_HEAP_BASE_LO, ADDR_HEAP_BASE_HI, ADDR_HEAP_LIMIT_LO, ADDR_HEAP_LIMIT_HI,
      ADDR_BITMAP_BASE_LO, ADDR_BITMAP_BASE_HI,
      ADDR_LINES_READ, ADDR_LINES_WRITTEN, ADDR_CAPS_REVOKED, ADDR_LOOKUP_MISSES,
      ADDR_FILLS, ADDR_REREADS, ADDR_READ_ERRORS, ADDR_FILL_ERRORS, ADDR_WRITE_ERRORS,
      ADDR_TABLE_PEAK, ADDR_SWEEP_CYCLES,
      ADDR_READ_ERR_LO, ADDR_READ_ERR_HI, ADDR_FILL_ERR_LO, ADDR_FILL_ERR_HI,
      ADDR_WRITE_ERR_LO, ADDR_WRITE_ERR_HI:
        register_mapped = 1'b1;
      default:
        register_mapped = 1'b0;
    endcase
  endfunction

  // lite_clk domain

  // reset
  logic lite_reset_n_q;

  always_ff @(posedge lite_clk)
    lite_reset_n_q <= lite_rst_n;

  // The port flops also see the raw pin, so no handshake completes on an edge at which
  // lite_rst_n is asserted, including the first one before the registered copy falls.
  logic port_reset;

  assign port_reset = !lite_rst_n || !lite_reset_n_q;

  // write address and data
  logic        aw_take;
  logic        w_take;
  logic        aw_full_q;
  logic        w_full_q;
  logic [11:0] write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_take = lite_awvalid && lite_awready;
  assign w_take = lite_wvalid && lite_wready;
  assign write_now = aw_full_q && w_full_q;
  assign aw_full_next = aw_take || (aw_full_q && !write_now);
  assign w_full_next = w_take || (w_full_q && !write_now);
  assign bvalid_next = write_now || (lite_bvalid && !lite_bready);

  always_ff @(posedge lite_clk)
    if (aw_take)
      write_addr_q <= lite_awaddr;

  always_ff @(posedge lite_clk)
    if (w_take) begin
      write_data_q <= lite_wdata;
      write_strb_q <= lite_wstrb;
    end

  always_ff @(posedge lite_clk)
    if (port_reset) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      lite_awready <= 1'b0;
      lite_wready <= 1'b0;
      lite_bvalid <= 1'b0;
      lite_bresp <= RESP_OKAY;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      lite_awready <= !aw_full_next && !bvalid_next;
      lite_wready <= !w_full_next && !bvalid_next;
      lite_bvalid <= bvalid_next;
      if (write_now)
        lite_bresp <= register_mapped(write_addr_q) ? RESP_OKAY : RESP_SLVERR;
    end

  // byte strobes
  logic [31:0] write_mask;

  assign write_mask = {{8{write_strb_q[3]}}, {8{write_strb_q[2]}}, {8{write_strb_q[1]}}, {8{write_strb_q[0]}}};

  // configuration registers
  logic        irq_enable_q;
  logic [31:12] page_base_lo_q;
  logic [15:0] page_base_hi_q;
  logic [31:0] page_count_q;
  logic [31:4] heap_base_lo_q;
  logic [15:0] heap_base_hi_q;
  logic [31:4] heap_limit_lo_q;
  logic [15:0] heap_limit_hi_q;
  logic [31:6] bitmap_base_lo_q;
  logic [15:0] bitmap_base_hi_q;

  always_ff @(posedge lite_clk)
    if (!lite_reset_n_q) begin
      irq_enable_q <= 1'b0;
      page_base_lo_q <= '0;
      page_base_hi_q <= '0;
      page_count_q <= '0;
      heap_base_lo_q <= '0;
      heap_base_hi_q <= '0;
      heap_limit_lo_q <= '0;
      heap_limit_hi_q <= '0;
      bitmap_base_lo_q <= '0;
      bitmap_base_hi_q <= '0;
    end else if (write_now) begin
      case (write_addr_q)
        ADDR_CTRL:
          if (write_strb_q[0])
            irq_enable_q <= write_data_q[0];
        ADDR_PAGE_BASE_LO:
          page_base_lo_q <= (page_base_lo_q & ~write_mask[31:12]) | (write_data_q[31:12] & write_mask[31:12]);
        ADDR_PAGE_BASE_HI:
          page_base_hi_q <= (page_base_hi_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        ADDR_PAGE_COUNT:
          page_count_q <= (page_count_q & ~write_mask) | (write_data_q & write_mask);
        ADDR_HEAP_BASE_LO:
          heap_base_lo_q <= (heap_base_lo_q & ~write_mask[31:4]) | (write_data_q[31:4] & write_mask[31:4]);
        ADDR_HEAP_BASE_HI:
          heap_base_hi_q <= (heap_base_hi_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        ADDR_HEAP_LIMIT_LO:
          heap_limit_lo_q <= (heap_limit_lo_q & ~write_mask[31:4]) | (write_data_q[31:4] & write_mask[31:4]);
        ADDR_HEAP_LIMIT_HI:
          heap_limit_hi_q <= (heap_limit_hi_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        ADDR_BITMAP_BASE_LO:
          bitmap_base_lo_q <= (bitmap_base_lo_q & ~write_mask[31:6]) | (write_data_q[31:6] & write_mask[31:6]);
        ADDR_BITMAP_BASE_HI:
          bitmap_base_hi_q <= (bitmap_base_hi_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        default:
          ;
      endcase
    end

  // Commands and status clears for clk. Each request stays set for exactly one lite_clk
  // cycle, and the clk side takes it only in the first clk cycle of that lite_clk cycle.
  logic       start_request_q;
  logic       flush_request_q;
  logic [4:1] clear_request_q;
  logic       command_write;
  logic       status_write;

  assign command_write = write_now && write_addr_q == ADDR_CMD && write_strb_q[0];
  assign status_write = write_now && write_addr_q == ADDR_STATUS && write_strb_q[0];

  always_ff @(posedge lite_clk)
    if (port_reset) begin
      start_request_q <= 1'b0;
      flush_request_q <= 1'b0;
      clear_request_q <= '0;
    end else begin
      start_request_q <= command_write && write_data_q[0];
      flush_request_q <= command_write && write_data_q[1];
      clear_request_q <= status_write ? write_data_q[4:1] : 4'b0;
    end

  // read address
  logic        ar_take;
  logic        ar_full_q;
  logic [11:0] read_addr_q;
  logic        rvalid_next;

  assign ar_take = lite_arvalid && lite_arready;
  assign rvalid_next = ar_full_q || (lite_rvalid && !lite_rready);

  always_ff @(posedge lite_clk)
    if (ar_take)
      read_addr_q <= lite_araddr;

  // read data
  logic [31:0] lite_value;
  logic [31:0] main_value;
  logic [31:0] read_value;

  always_ff @(posedge lite_clk)
    if (port_reset) begin
      ar_full_q <= 1'b0;
      lite_arready <= 1'b0;
      lite_rvalid <= 1'b0;
      lite_rresp <= RESP_OKAY;
    end else begin
      ar_full_q <= ar_take;
      lite_arready <= !ar_take && !rvalid_next;
      lite_rvalid <= rvalid_next;
      if (ar_full_q)
        lite_rresp <= register_mapped(read_addr_q) ? RESP_OKAY : RESP_SLVERR;
    end

  always_ff @(posedge lite_clk)
    if (ar_full_q)
      lite_rdata <= read_value;

  // clk domain

  // lite_clk phase
  logic lite_edge_q;

  always_ff @(posedge clk)
    if (!rst_n)
      lite_edge_q <= 1'b0;
    else
      lite_edge_q <= lite_clken;

  // Hold off commands for a few cycles after a start or flush pulse, until the spine's own
  // busy or flushing flag has had time to rise.
  logic [1:0] command_hold_q;
  logic       engine_free;
  logic       start_take;
  logic       flush_take;

  assign engine_free = !busy && !flushing && command_hold_q == 2'd0;
  assign flush_take = lite_edge_q && flush_request_q && engine_free;
  assign start_take = lite_edge_q && start_request_q && engine_free && !flush_request_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sweep_start <= 1'b0;
      cache_flush <= 1'b0;
      command_hold_q <= 2'd0;
    end else begin
      sweep_start <= start_take;
      cache_flush <= flush_take;
      if (start_take || flush_take)
        command_hold_q <= 2'd3;
      else if (command_hold_q != 2'd0)
        command_hold_q <= command_hold_q - 2'd1;
    end

  // configuration copy
  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_page_base <= '0;
      cfg_page_count <= '0;
      cfg_heap_base <= '0;
      cfg_heap_limit <= '0;
      cfg_bitmap_base <= '0;
    end else if (start_take) begin
      cfg_page_base <= {page_base_hi_q, page_base_lo_q};
      cfg_page_count <= page_count_q;
      cfg_heap_base <= {heap_base_hi_q, heap_base_lo_q, 4'b0};
      cfg_heap_limit <= {heap_limit_hi_q, heap_limit_lo_q, 4'b0};
      cfg_bitmap_base <= {bitmap_base_hi_q, bitmap_base_lo_q};
    end

  // status
  logic busy_q;
  logic done_q;
  logic read_error_q;
  logic fill_error_q;
  logic write_error_q;
  logic sweeping_q;
  logic [4:1] clear_take;

  assign clear_take = lite_edge_q ? clear_request_q : 4'b0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy_q <= 1'b0;
      sweeping_q <= 1'b0;
      done_q <= 1'b0;
      read_error_q <= 1'b0;
      fill_error_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      busy_q <= busy || flushing || command_hold_q != 2'd0;
      if (start_take)
        sweeping_q <= 1'b1;
      else if (done)
        sweeping_q <= 1'b0;
      if (start_take)
        done_q <= 1'b0;
      else if (done)
        done_q <= 1'b1;
      else if (clear_take[1])
        done_q <= 1'b0;
      if (start_take)
        read_error_q <= 1'b0;
      else if (read_error)
        read_error_q <= 1'b1;
      else if (clear_take[2])
        read_error_q <= 1'b0;
      if (start_take)
        fill_error_q <= 1'b0;
      else if (fill_error)
        fill_error_q <= 1'b1;
      else if (clear_take[3])
        fill_error_q <= 1'b0;
      if (start_take)
        write_error_q <= 1'b0;
      else if (write_error)
        write_error_q <= 1'b1;
      else if (clear_take[4])
        write_error_q <= 1'b0;
    end

  // first failing addresses
  logic [47:6] read_error_addr_q;
  logic [47:6] fill_error_addr_q;
  logic [47:6] write_error_addr_q;

  always_ff @(posedge clk)
    if (!rst_n || start_take) begin
      read_error_addr_q <= '0;
      fill_error_addr_q <= '0;
      write_error_addr_q <= '0;
    end else begin
      if (read_error && !read_error_q)
        read_error_addr_q <= read_error_addr;
      if (fill_error && !fill_error_q)
        fill_error_addr_q <= fill_error_addr;
      if (write_error && !write_error_q)
        write_error_addr_q <= write_error_addr;
    end

  // event counters
  logic [31:0] lines_read_q;
  logic [31:0] lines_written_q;
  logic [31:0] caps_revoked_q;
  logic [31:0] lookup_misses_q;
  logic [31:0] fills_q;
  logic [31:0] rereads_q;
  logic [31:0] read_errors_q;
  logic [31:0] fill_errors_q;
  logic [31:0] write_errors_q;
  logic [31:0] sweep_cycles_q;
  logic [5:0]  table_peak_q;

  always_ff @(posedge clk)
    if (!rst_n || start_take) begin
      lines_read_q <= '0;
      lines_written_q <= '0;
      caps_revoked_q <= '0;
      lookup_misses_q <= '0;
      fills_q <= '0;
      rereads_q <= '0;
      read_errors_q <= '0;
      fill_errors_q <= '0;
      write_errors_q <= '0;
      sweep_cycles_q <= '0;
      table_peak_q <= '0;
    end else begin
      lines_read_q <= lines_read_q + 32'(lines_read_inc);
      lines_written_q <= lines_written_q + 32'(lines_written_inc);
      caps_revoked_q <= caps_revoked_q + 32'(revoked_inc);
      lookup_misses_q <= lookup_misses_q + 32'(miss_inc);
      fills_q <= fills_q + 32'(fill_inc);
      rereads_q <= rereads_q + 32'(reread_inc);
      read_errors_q <= read_errors_q + 32'(read_error_inc);
      fill_errors_q <= fill_errors_q + 32'(fill_error_inc);
      write_errors_q <= write_errors_q + 32'(write_error_inc);
      sweep_cycles_q <= sweep_cycles_q + 32'(sweeping_q);
      if (table_count > table_peak_q)
        table_peak_q <= table_count;
    end

  // interrupt
  always_ff @(posedge clk)
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= irq_enable_q && (done_q || read_error_q || fill_error_q || write_error_q);

  // read multiplexer

  always_comb
    case (read_addr_q)
      ADDR_ID:             lite_value = ENGINE_ID;
      ADDR_CTRL:           lite_value = {31'b0, irq_enable_q};
      ADDR_PAGE_BASE_LO:   lite_value = {page_base_lo_q, 12'b0};
      ADDR_PAGE_BASE_HI:   lite_value = {16'b0, page_base_hi_q};
      ADDR_PAGE_COUNT:     lite_value = page_count_q;
      ADDR_HEAP_BASE_LO:   lite_value = {heap_base_lo_q, 4'b0};
      ADDR_HEAP_BASE_HI:   lite_value = {16'b0, heap_base_hi_q};
      ADDR_HEAP_LIMIT_LO:  lite_value = {heap_limit_lo_q, 4'b0};
      ADDR_HEAP_LIMIT_HI:  lite_value = {16'b0, heap_limit_hi_q};
      ADDR_BITMAP_BASE_LO: lite_value = {bitmap_base_lo_q, 6'b0};
      ADDR_BITMAP_BASE_HI: lite_value = {16'b0, bitmap_base_hi_q};
      default:             lite_value = '0;
    endcase

  always_comb
    case (read_addr_q)
      ADDR_STATUS:         main_value = {27'b0, write_error_q, fill_error_q, read_error_q, done_q, busy_q};
      ADDR_LINES_READ:     main_value = lines_read_q;
      ADDR_LINES_WRITTEN:  main_value = lines_written_q;
      ADDR_CAPS_REVOKED:   main_value = caps_revoked_q;
      ADDR_LOOKUP_MISSES:  main_value = lookup_misses_q;
      ADDR_FILLS:          main_value = fills_q;
      ADDR_REREADS:        main_value = rereads_q;
      ADDR_READ_ERRORS:    main_value = read_errors_q;
      ADDR_FILL_ERRORS:    main_value = fill_errors_q;
      ADDR_WRITE_ERRORS:   main_value = write_errors_q;
      ADDR_TABLE_PEAK:     main_value = {26'b0, table_peak_q};
      ADDR_SWEEP_CYCLES:   main_value = sweep_cycles_q;
      ADDR_READ_ERR_LO:    main_value = {read_error_addr_q[31:6], 6'b0};
      ADDR_READ_ERR_HI:    main_value = {16'b0, read_error_addr_q[47:32]};
      ADDR_FILL_ERR_LO:    main_value = {fill_error_addr_q[31:6], 6'b0};
      ADDR_FILL_ERR_HI:    main_value = {16'b0, fill_error_addr_q[47:32]};
      ADDR_WRITE_ERR_LO:   main_value = {write_error_addr_q[31:6], 6'b0};
      ADDR_WRITE_ERR_HI:   main_value = {16'b0, write_error_addr_q[47:32]};
      default:             main_value = '0;
    endcase

  // Every clk-domain field reads zero, its reset value, while rst_n is asserted, even on the
  // first edge before its flops have cleared.
  assign read_value = lite_value | (rst_n ? main_value : 32'b0);

endmodule
