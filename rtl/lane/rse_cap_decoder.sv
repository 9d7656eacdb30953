// Capability decoder: rebuilds the base of one 128-bit word and forms its heap offset.
// The first stage unpacks the exponent, picks the address's three bits above the base field
// and turns the carry correction into an addend aligned to bit E+14. The second stage adds
// the address's upper bits, the addend and the shifted base field, and subtracts the heap
// base and limit in the same carry-save sum, so that the window test and the offset come out
// of one adder depth.
module rse_cap_decoder
  import rse_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   advance,

  input  logic                   word_valid,
  input  logic [SLOT_BITS-1:0]   word_slot,
  input  logic [1:0]             word_index,
  input  logic [127:0]           word,

  input  logic [47:0]            heap_base,
  input  logic [47:0]            heap_limit,

  output logic                   busy,
  output logic                   result_valid,
  output logic                   result_lookup,
  output logic [SLOT_BITS-1:0]   result_slot,
  output logic [1:0]             result_word,
  output logic [OFFSET_BITS-1:0] result_offset
);

  // fields
  logic [63:0] address;
  logic [13:0] base_field;
  logic [11:0] top_field;
  logic        internal_exponent;

  assign address = word[63:0];
  assign base_field = word[77:64];
  assign top_field = word[89:78];
  assign internal_exponent = word[90];

  // exponent and base bits
  logic [5:0]  exponent_field;
  logic [5:0]  exponent;
  logic [13:0] base_bits;

  assign exponent_field = {top_field[2:0], base_field[2:0]};

  always_comb begin
    exponent = 6'd0;
    if (internal_exponent)
      exponent = (exponent_field > 6'd52) ? 6'd52 : exponent_field;
  end

  assign base_bits = internal_exponent ? {base_field[13:3], 3'b000} : base_field;

  // carry correction
  logic [66:0] address_wide;
  logic [2:0]  address_top;
  logic [2:0]  base_top;
  logic [2:0]  region;
  logic        address_high;
  logic        base_high;

  assign address_wide = {3'b000, address};
  assign address_top = address_wide[{1'b0, exponent} + 7'd11 +: 3];
  assign base_top = base_bits[13:11];
  assign region = base_top - 3'd1;
  assign address_high = address_top < region;
  assign base_high = base_top < region;

  // alignment masks at bit E+14
  logic [6:0]  boundary;
  logic [63:0] upper_mask;
  logic [63:0] boundary_bit;

  assign boundary = {1'b0, exponent} + 7'd14;

  always_comb
    for (int i = 0; i < 64; i++) begin
      upper_mask[i] = 7'(i) >= boundary;
      boundary_bit[i] = 7'(i) == boundary;
    end

  // operands of the base sum
  logic [63:0] upper;
  logic [63:0] addend;
  logic [79:0] shifted_base;

  assign upper = address & upper_mask;
  assign shifted_base = {66'd0, base_bits} << exponent;

  always_comb begin
    addend = 64'd0;
    if (base_high && !address_high)
      addend = boundary_bit;
    else if (address_high && !base_high)
      addend = upper_mask;
  end

  // first stage register
  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic [1:0]           stage1_word;
  logic [63:14]         stage1_upper;
  logic [63:14]         stage1_addend;
  logic [63:0]          stage1_low;

  always_ff @(posedge clk)
    if (!reset_n)
      stage1_valid <= 1'b0;
    else if (advance)
      stage1_valid <= word_valid;

  always_ff @(posedge clk)
    if (advance) begin
      stage1_slot <= word_slot;
      stage1_word <= word_index;
      stage1_upper <= upper[63:14];
      stage1_addend <= addend[63:14];
      stage1_low <= shifted_base[63:0];
    end

  // base less heap base and heap limit
  logic [63:0] from_base;
  logic [63:0] from_limit;
  logic        in_window;

  assign from_base = {stage1_upper, 14'd0} + {stage1_addend, 14'd0} + stage1_low - {16'd0, heap_base};
  assign from_limit = {stage1_upper, 14'd0} + {stage1_addend, 14'd0} + stage1_low - {16'd0, heap_limit};

  // The base lies in the window when it is less than 2**48 above the heap base and below the
  // limit. With the first test passed, the second difference is small, so its sign decides.
  assign in_window = (from_base[63:48] == 16'd0) && from_limit[63];

  // second stage register
  always_ff @(posedge clk)
    if (!reset_n)
      result_valid <= 1'b0;
    else if (advance)
      result_valid <= stage1_valid;

  always_ff @(posedge clk)
    if (advance) begin
      result_lookup <= in_window;
      result_slot <= stage1_slot;
      result_word <= stage1_word;
      result_offset <= from_base[OFFSET_BITS-1:0];
    end

  assign busy = stage1_valid || result_valid;

endmodule
