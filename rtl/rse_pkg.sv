// Shared sizes of the sweep engine
package rse_pkg;

  localparam int LINE_BITS = 512;
  localparam int CAPS = 4;

  // reservation table and fill buffer
  localparam int ENTRY_BITS = 5;
  localparam int FILL_ID_BITS = 2;

  // credit pools
  localparam int LANE_SLOTS = 6;
  localparam int WB_SLOTS = 3;

  // scan chains
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + TOP_CHAINS;

endpackage
