// Capability decoder: rebuilds the base of one 128-bit word and forms its heap offset.
// The first stage unpacks the exponent, masks the address above bit E+14, shifts the base
// field into place and picks the address's three bits above it. The second stage turns the
// carry correction into an addend at bit E+14, then adds the three parts and subtracts the
// heap base and limit in the same carry-save sums, so that the window test and the offset
// come out of one adder depth.
module rse_cap_decoder
  import rse_lane_pkg::*;
#(
  parameter int SLOTS,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   advance,

  input  logic                   word_valid,
  input  logic [SLOT_BITS-1:0]   word_slot,
  input  logic [1:0]             word_index,
  input  logic [WORD_BITS-1:0]   word,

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
  logic [2:0]  top_low;
  logic        internal_exponent;

  assign address = word[63:0];
  assign base_field = word[77:64];
  assign top_low = word[80:78];
  assign internal_exponent = word[81];

  // exponent and base bits
  logic [5:0]  exponent_field;
  logic [5:0]  exponent;
  logic [13:0] base_bits;

  assign exponent_field = {top_low, base_field[2:0]};

  always_comb begin
    exponent = 6'd0;
    if (internal_exponent)
      exponent = (exponent_field > 6'd52) ? 6'd52 : exponent_field;
  end

  assign base_bits = internal_exponent ? {base_field[13:3], 3'b000} : base_field;

  // the address's bits above the base field
  logic [66:0] address_wide;
  logic [2:0]  address_top;

  assign address_wide = {3'b000, address};
  assign address_top = address_wide[{1'b0, exponent} + 7'd11 +: 3];

  // address above bit E+14 and the shifted base field
  logic [6:0]  boundary;
  logic [63:14] upper_mask;
  logic [63:14] upper;
  logic [63:0]  shifted_base;

  assign boundary = {1'b0, exponent} + 7'd14;

  always_comb
    for (int i = 14; i < 64; i++)
      upper_mask[i] = 7'(i) >= boundary;

  assign upper = address[63:14] & upper_mask;
  assign shifted_base = {50'd0, base_bits} << exponent;

  // first stage register
  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic [1:0]           stage1_word;
  logic [5:0]           stage1_exponent;
  logic [2:0]           stage1_address_top;
  logic [2:0]           stage1_base_top;
  logic [63:14]         stage1_upper;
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
      stage1_exponent <= exponent;
      stage1_address_top <= address_top;
      stage1_base_top <= base_bits[13:11];
      stage1_upper <= upper;
      stage1_low <= shifted_base;
    end

  // carry correction as an addend at bit E+14
  logic [6:0]   stage1_boundary;
  logic [63:14] boundary_mask;
  logic [63:14] boundary_bit;
  logic [2:0]   region;
  logic         address_high;
  logic         base_high;
  logic [63:14] addend;

  assign stage1_boundary = {1'b0, stage1_exponent} + 7'd14;

  always_comb
    for (int i = 14; i < 64; i++) begin
      boundary_mask[i] = 7'(i) >= stage1_boundary;
      boundary_bit[i] = 7'(i) == stage1_boundary;
    end

  assign region = stage1_base_top - 3'd1;
  assign address_high = stage1_address_top < region;
  assign base_high = stage1_base_top < region;

  always_comb begin
    addend = '0;
    if (base_high && !address_high)
      addend = boundary_bit;
    else if (address_high && !base_high)
      addend = boundary_mask;
  end

  // base less heap base and heap limit
  logic [63:0] from_base;
  logic [63:0] from_limit;
  logic        in_window;

  // The three parts and the inverted bound are reduced in carry-save form, and the one of
  // the two's complement goes in at bit 0 of the carry, so each result takes one adder.
  function automatic logic [126:0] carry_save(logic [63:0] first, logic [63:0] second, logic [63:0] third);
    logic [62:0] majority;

    majority = (first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]);
    return {first ^ second ^ third, majority};
  endfunction

  logic [63:0] part_sum;
  logic [63:1] part_carry;
  logic [63:0] base_sum;
  logic [63:1] base_carry;
  logic [63:0] limit_sum;
  logic [63:1] limit_carry;

  assign {part_sum, part_carry} = carry_save({stage1_upper, 14'd0}, {addend, 14'd0}, stage1_low);
  assign {base_sum, base_carry} = carry_save(part_sum, {part_carry, 1'b0}, ~{16'd0, heap_base});
  assign {limit_sum, limit_carry} = carry_save(part_sum, {part_carry, 1'b0}, ~{16'd0, heap_limit});
  assign from_base = base_sum + {base_carry, 1'b1};
  assign from_limit = limit_sum + {limit_carry, 1'b1};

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
