// Shared sizes of the sweep engine
package rse_pkg;

  localparam int LINE_BITS = 512;
  localparam int CAPS = 4;

  // reservation table and fill buffer
  localparam int ENTRY_BITS = 5;
  localparam int FILL_ID_BITS = 2;

  // Decoders per lane. The lanes are hardened with this value and the top sizes its credit
  // pools from it, so the two always agree. Benches of other allowed sizes (2 to 4) define
  // RSE_DECODERS.
`ifdef RSE_DECODERS
  localparam int DECODERS = `RSE_DECODERS;
`else
  localparam int DECODERS = 2;
`endif

  // Credit pools. Each pool holds the lines of its credit round trip of about 12 cycles at
  // the lane's rate of DECODERS/4 lines per cycle.
  function automatic int lane_slots(int decoders);
    return 3 * decoders;
  endfunction

  function automatic int wb_slots(int decoders);
    return (3 * decoders + 1) / 2;
  endfunction

  // scan chains
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + TOP_CHAINS;

endpackage
