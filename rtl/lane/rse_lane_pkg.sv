// Sizes and records shared by the lane's units
package rse_lane_pkg;

  // miss queue
  localparam int MISS_LINES = 16;
  localparam int MISS_BITS = 4;

  // bitmap cache
  localparam int BANKS = 4;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 27;
  localparam int GRANULE_BITS = 8;
  localparam int OFFSET_BITS = 47;

  // The base depends only on the address, the base field, the low three bits of the top
  // field and the exponent flag, so the decoders see these 82 bits of each 128-bit word.
  localparam int WORD_BITS = 82;

  // Memory holds the metadata half XORed with the null capability's encoding, so that NULL
  // is all zeroes there. Undoing it inverts the exponent flag, T[2:1] and B[2].
  localparam logic [63:0] NULL_METADATA = 64'h0000_1FFF_FC01_8004;

  function automatic logic [WORD_BITS-1:0] base_fields(logic [127:0] word);
    logic [127:0] plain;

    plain = word ^ {NULL_METADATA, 64'd0};
    return {plain[90], plain[80:78], plain[77:64], plain[63:0]};
  endfunction

  // fill buffer
  localparam int FILL_BITS = rse_pkg::FILL_ID_BITS;
  localparam int FILL_SLOTS = 2 ** FILL_BITS;

  // capability states
  localparam logic [1:0] CAP_DONE = 2'd0;
  localparam logic [1:0] CAP_LOOKUP = 2'd1;
  localparam logic [1:0] CAP_WAIT = 2'd2;
  localparam logic [1:0] CAP_FAIL = 2'd3;

  typedef struct packed {
    logic [1:0]              state;
    logic                    revoke;
    logic [FILL_BITS-1:0]    fill;
    logic [GRANULE_BITS-1:0] granule;
  } cap_t;

  typedef struct packed {
    logic [rse_pkg::ENTRY_BITS-1:0] entry;
    logic [rse_pkg::CAPS-1:0]       tags;
    logic                           error;
    cap_t [rse_pkg::CAPS-1:0]       caps;
  } line_t;

endpackage
