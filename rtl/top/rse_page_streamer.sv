// Page streamer: splits the programmed range into even pages for port 0 and odd pages for port 1
module rse_page_streamer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep_start,
  input  logic [47:12]       cfg_page_base,
  input  logic [31:0]        cfg_page_count,
  input  logic [1:0]         page_take,
  output logic [1:0]         page_valid,
  output logic [1:0][47:12]  page_addr,
  output logic               pages_issued
);

  logic [1:0][31:0] pages_left;
  logic [1:0][31:0] share;
  logic [1:0][47:12] first_page;
  logic             starting;
  logic [1:0]       taken;

  // A take moves the pointer a cycle later, which keeps ARREADY off the adders. The port sees
  // no page in that cycle, so a page burst leaves at most every other cycle.
  always_ff @(posedge clk)
    if (!rst_n)
      taken <= 2'b00;
    else
      taken <= page_take;

  // Each port's share and first page are registered from the configuration, which the
  // registers copy at START, and are loaded in the cycle after the start pulse. The port that
  // owns the base page gets the odd page of an odd count.
  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++)
      if (cfg_page_base[12] == port[0]) begin
        share[port] <= 32'((33'(cfg_page_count) + 33'd1) >> 1);
        first_page[port] <= cfg_page_base;
      end else begin
        share[port] <= cfg_page_count >> 1;
        first_page[port] <= cfg_page_base + 36'd1;
      end

  always_ff @(posedge clk)
    if (!rst_n)
      starting <= 1'b0;
    else
      starting <= sweep_start;

  always_ff @(posedge clk)
    if (!rst_n)
      pages_left <= '0;
    else
      for (int port = 0; port < 2; port++)
        if (starting)
          pages_left[port] <= share[port];
        else if (taken[port])
          pages_left[port] <= pages_left[port] - 32'd1;

  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++)
      if (starting)
        page_addr[port] <= first_page[port];
      else if (taken[port])
        page_addr[port] <= page_addr[port] + 36'd2;

  always_comb
    for (int port = 0; port < 2; port++)
      page_valid[port] = pages_left[port] != 32'd0 && !taken[port] && !starting;

  assign pages_issued = pages_left == '0 && !starting && !sweep_start;

endmodule
