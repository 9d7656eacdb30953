// Reference model of the sweep: capability decode, revocation, expected memory, and the
// generators of line contents that the runs use. It knows nothing of the engine's timing.
package rse_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_tb_pkg::*;

  // generators
  int warm_regions [$];
  int cold_regions [$];
  int cold_next;
  int serial;

  typedef struct {
    int pointers;
    int outside;
    int garbage;
    int changed;
    int clustered;
    int cold_per_mille;
    int revoke_each;
  } mix_t;

  // A store writes three heap pointers, one of them revoked, and a serial number in plain data,
  // so that every store's value differs from every other and from the swept lines.
  int store_regions [$];
  int store_next;

  // A conforming processor stores a capability with its metadata half XORed with the NULL
  // capability's encoding, so that NULL is all zeroes in memory. Every word that the bench puts
  // in memory is in that form, and the decode takes it back first.
  localparam logic [63:0] NULL_METADATA = 64'h0000_1FFF_FC01_8004;

  class model;

    static function logic [127:0] memory_form(logic [127:0] word);
      return word ^ {NULL_METADATA, 64'd0};
    endfunction

    // capability decode, of a word as memory holds it
    static function logic [63:0] capability_base(logic [127:0] stored_word);
      logic [127:0] word;
      logic [63:0] address;
      logic [63:0] metadata;
      logic [13:0] b_field;
      logic [11:0] t_field;
      logic [13:0] mantissa;
      logic [2:0]  a3;
      logic [2:0]  b3;
      logic [2:0]  r3;
      logic [63:0] upper;
      int          exponent;
      int          correction;
      word = memory_form(stored_word);
      address = word[63:0];
      metadata = word[127:64];
      b_field = metadata[13:0];
      t_field = metadata[25:14];
      if (metadata[26]) begin
        exponent = int'({t_field[2:0], b_field[2:0]});
        if (exponent > 52)
          exponent = 52;
        mantissa = {b_field[13:3], 3'b000};
      end else begin
        exponent = 0;
        mantissa = b_field;
      end
      a3 = 3'(address >> (exponent + 11));
      b3 = mantissa[13:11];
      r3 = b3 - 3'd1;
      correction = int'(b3 < r3) - int'(a3 < r3);
      upper = (address >> (exponent + 14)) + 64'(correction);
      return (upper << (exponent + 14)) | (64'(mantissa) << exponent);
    endfunction

    static function bit lookup_offset(logic [127:0] word, logic tag, output logic [46:0] offset);
      logic [63:0] base;
      offset = '0;
      if (!tag)
        return 0;
      base = capability_base(word);
      if (base[63:48] != 16'd0)
        return 0;
      if (base[47:0] < heap_base || base[47:0] >= heap_limit)
        return 0;
      offset = 47'(base[47:0] - heap_base);
      return 1;
    endfunction

    static function line_address_t fill_line(logic [46:0] offset);
      return bitmap_base + 42'(offset[46:13]);
    endfunction

    static function bit bitmap_bit(logic [46:0] offset);
      line_t bitmap;
      bitmap = bench::memory_read(fill_line(offset));
      return bitmap.data[{offset[12], offset[11:4]}];
    endfunction

    static function bit bitmap_line_in_window(line_address_t line);
      logic [46:0] last;
      if (heap_limit <= heap_base)
        return 0;
      last = 47'(heap_limit - heap_base - 48'd1);
      return line >= bitmap_base && line <= fill_line(last);
    endfunction

    // revocation of one line
    static function logic [3:0] revoked_mask(line_t value);
      logic [3:0]  mask;
      logic [46:0] offset;
      mask = '0;
      for (int word = 0; word < 4; word++)
        if (lookup_offset(value.data[128*word +: 128], value.tags[word], offset))
          mask[word] = bitmap_bit(offset);
      return mask;
    endfunction

    static function line_t swept(line_t value);
      value.tags = value.tags & ~revoked_mask(value);
      return value;
    endfunction

    static function int lookup_count(line_t value);
      logic [46:0] offset;
      int          count;
      count = 0;
      for (int word = 0; word < 4; word++)
        if (lookup_offset(value.data[128*word +: 128], value.tags[word], offset))
          count++;
      return count;
    endfunction

    // A fill error is injected on every fill of its bitmap line, so a capability that needs that
    // line is never resolved, provided the line was not cached before the errors began.
    static function bit needs_failed_fill(line_t value);
      logic [46:0] offset;
      for (int word = 0; word < 4; word++)
        if (lookup_offset(value.data[128*word +: 128], value.tags[word], offset))
          if (fill_error.exists(fill_line(offset)))
            return 1;
      return 0;
    endfunction

    // A fill error injected once lets a line that waited on that fill end either way.
    static function bit needs_once_failed_fill(line_t value);
      logic [46:0] offset;
      for (int word = 0; word < 4; word++)
        if (lookup_offset(value.data[128*word +: 128], value.tags[word], offset))
          if (fill_failed_once.exists(fill_line(offset)))
            return 1;
      return 0;
    endfunction

    // Final memory of every line of the sweep. A line that no store reached holds its swept
    // start value, or its start value where an error stopped it. A line that a store reached holds
    // the last store's value, either as written or swept.
    static function int check_sweep_memory();
      line_t now;
      line_t start;
      line_t expected;
      int    changed;
      changed = 0;
      foreach (start_value[line]) begin
        now = bench::memory_read(line);
        start = start_value[line];
        if (stored.exists(line)) begin
          if (read_error.exists(line)) begin
            if (now != stored_value[line])
              bench::fail($sformatf("line %h: a line with a read error differs from its last store", line));
          end else if (now != stored_value[line] && now != swept(stored_value[line])) begin
            bench::fail($sformatf("line %h: final value is neither the last store nor the last store swept", line));
          end
        end else begin
          if (read_error.exists(line) || needs_failed_fill(start))
            expected = start;
          else
            expected = swept(start);
          if (expected != start && write_error.exists(line))
            expected = start;
          if (needs_once_failed_fill(start) && now == start)
            expected = start;
          if (now != expected)
            bench::fail($sformatf("line %h: final tags %b, expected %b (start %b), data %s", line, now.tags,
                           expected.tags, start.tags, now.data == start.data ? "unchanged" : "changed"));
          if (swept(start) != start && !read_error.exists(line) && !needs_failed_fill(start) && now != start) begin
            changed++;
            if (!write_count.exists(line) || write_count[line] != 1)
              bench::fail($sformatf("line %h: changed line written back %0d times", line,
                             write_count.exists(line) ? write_count[line] : 0));
          end
        end
      end
      return changed;
    endfunction

    static function void fill_bitmap();
      logic [46:0] last;
      line_t       bitmap;
      last = 47'(heap_limit - heap_base - 48'd1);
      for (line_address_t line = bitmap_base; line <= fill_line(last); line++) begin
        bitmap.tags = '0;
        bitmap.data = bench::random_line_data();
        memory[line] = bitmap;
      end
    endfunction

    // Bit i of this bitmap line is the parity of i's low eight bits, so that a lookup that
    // takes any one granule bit wrongly gets the other answer.
    static function void parity_bitmap(int region);
      line_t bitmap;
      bitmap.tags = '0;
      for (int index = 0; index < 512; index++)
        bitmap.data[index] = ^8'(index);
      memory[fill_line(47'(region) * 47'd4096)] = bitmap;
    endfunction

    static function int trailing_zeros(logic [63:0] value);
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (value[bit_index])
          return bit_index;
      return 64;
    endfunction

    // Any encoding that decodes to the wanted base will do. The address is put in the base's own
    // block, in the next block (carry correction -1) or in the block below (+1), the last two
    // only where the base's top three mantissa bits allow it. A failed attempt falls back to
    // IE = 0 with the address at the base, which always decodes exactly.
    static function logic [127:0] make_capability(logic [63:0] base);
      return memory_form(encode_capability(base));
    endfunction

    static function logic [127:0] encode_capability(logic [63:0] base);
      logic [63:0]  metadata;
      logic [63:0]  address;
      logic [63:0]  block;
      logic [127:0] word;
      logic [2:0]   top;
      int           exponent;
      int           largest;
      for (int attempt = 0; attempt < 6; attempt++) begin
        metadata = bench::random64();
        largest = trailing_zeros(base) - 3;
        if (largest > 49)
          largest = 49;
        if (largest >= 1 && bench::chance(60)) begin
          exponent = 1 + bench::random_below(largest);
          metadata[26] = 1'b1;
          metadata[13:0] = {base[exponent+3 +: 11], 3'(exponent)};
          metadata[16:14] = 3'(exponent >> 3);
        end else begin
          exponent = 0;
          metadata[26] = 1'b0;
          metadata[13:0] = base[13:0];
        end
        top = 3'(base >> (exponent + 11));
        block = base >> (exponent + 14);
        address = base + (bench::random64() % (64'd1 << (exponent + 11)));
        case (bench::random_below(3))
          1: if (top >= 3'd2)
            address = ((block + 64'd1) << (exponent + 14)) | (bench::random64() % (64'(top - 3'd1) << (exponent + 11)));
          2: if (top == 3'd0)
            address = ((block - 64'd1) << (exponent + 14)) | (64'd7 << (exponent + 11))
                      | (bench::random64() % (64'd1 << (exponent + 11)));
          default: ;
        endcase
        word = {metadata, address};
        if (capability_base(memory_form(word)) == base)
          return word;
      end
      metadata = bench::random64();
      metadata[26] = 1'b0;
      metadata[13:0] = base[13:0];
      return {metadata, base};
    endfunction

    // An encoding with a given exponent field and carry correction (-1, 0 or +1), for a base
    // that allows it. A field above 52 decodes as 52. The result is checked against the decode,
    // with the plain encoding as fallback.
    static function logic [127:0] capability_with(logic [63:0] base, int exponent, int correction);
      return memory_form(encode_with(base, exponent, correction));
    endfunction

    static function logic [127:0] encode_with(logic [63:0] base, int exponent, int correction);
      logic [63:0]  metadata;
      logic [63:0]  address;
      logic [63:0]  block;
      logic [2:0]   top;
      logic [127:0] word;
      int           shift;
      shift = exponent > 52 ? 52 : exponent;
      metadata = bench::random64();
      metadata[26] = exponent != 0;
      if (exponent != 0) begin
        metadata[13:0] = {base[shift+3 +: 11], 3'(exponent)};
        metadata[16:14] = 3'(exponent >> 3);
      end else begin
        metadata[13:0] = base[13:0];
      end
      top = 3'(base >> (shift + 11));
      block = base >> (shift + 14);
      address = base + (bench::random64() % (64'd1 << (shift + 11)));
      if (correction < 0 && top >= 3'd2)
        address = ((block + 64'd1) << (shift + 14)) | (bench::random64() % (64'(top - 3'd1) << (shift + 11)));
      if (correction > 0 && top == 3'd0)
        address = ((block - 64'd1) << (shift + 14)) | (64'd7 << (shift + 11))
                  | (bench::random64() % (64'd1 << (shift + 11)));
      word = {metadata, address};
      if (capability_base(memory_form(word)) == base)
        return word;
      return encode_capability(base);
    endfunction

    static function logic [63:0] granule_base(int region, int granule);
      return 64'(heap_base) + 64'(region) * 64'd4096 + 64'(granule) * 64'd16;
    endfunction

    // A third of the picks try a granule at an aligned offset first, whose base allows a large
    // exponent.
    static function int pick_granule(int region, bit freed);
      logic [46:0] offset;
      int          start;
      int          granule;
      if (bench::chance(33))
        for (int step = 256; step >= 1; step = step / 2) begin
          granule = (step == 256) ? 0 : step;
          offset = 47'(region) * 47'd4096 + 47'(granule) * 47'd16;
          if (bitmap_bit(offset) == freed)
            return granule;
        end
      start = bench::random_below(256);
      for (int step = 0; step < 256; step++) begin
        granule = (start + step) % 256;
        offset = 47'(region) * 47'd4096 + 47'(granule) * 47'd16;
        if (bitmap_bit(offset) == freed)
          return granule;
      end
      return -1;
    endfunction

    static function logic [127:0] pointer_into(int region, bit freed);
      int granule;
      granule = pick_granule(region, freed);
      if (granule < 0) begin
        bench::fail($sformatf("bench: region %0d has no granule with bitmap bit %0d", region, freed));
        granule = 0;
      end
      return make_capability(granule_base(region, granule));
    endfunction

    static function logic [127:0] pointer_outside();
      logic [63:0] base;
      case (bench::random_below(3))
        0: base = 64'(heap_limit) + 64'(bench::random_below(4096)) * 64'd16;
        1: base = heap_base >= 48'h10_0000 ? 64'(heap_base) - 64'(1 + bench::random_below(4096)) * 64'd16
                                           : 64'(heap_limit) + 64'd16;
        default: begin
          base = {16'(1 + bench::random_below(65535)), 48'(heap_base)};
          base[47:4] = base[47:4] + 44'(bench::random_below(4096));
          base[3:0] = 4'h0;
        end
      endcase
      return make_capability(base);
    endfunction

    static function int pick_region(mix_t mix);
      int region;
      if (cold_regions.size() != 0 && bench::random_below(1000) < mix.cold_per_mille) begin
        region = cold_regions[cold_next % cold_regions.size()];
        cold_next++;
        return region;
      end
      return warm_regions[bench::random_below(warm_regions.size())];
    endfunction

    // Word kinds: heap pointer, pointer outside the window, tagged random bits, plain data. A
    // changed line gets exactly one heap pointer into a freed granule, the others point at live
    // ones, unless the mix revokes every pointer by chance.
    static function line_t make_line(mix_t mix);
      line_t value;
      int    kind [4];
      int    pointers;
      int    revoked_word;
      int    shared_region;
      int    region;
      int    draw;
      bit    clustered;
      bit    changed;
      bit    freed;
      value.data = bench::random_line_data();
      value.tags = '0;
      pointers = 0;
      for (int word = 0; word < 4; word++) begin
        draw = bench::random_below(100);
        if (draw < mix.pointers)
          kind[word] = 1;
        else if (draw < mix.pointers + mix.outside)
          kind[word] = 2;
        else if (draw < mix.pointers + mix.outside + mix.garbage)
          kind[word] = 3;
        else
          kind[word] = 0;
        if (kind[word] == 1)
          pointers++;
      end
      changed = bench::chance(mix.changed);
      if (changed && pointers == 0) begin
        kind[bench::random_below(4)] = 1;
        pointers = 1;
      end
      revoked_word = -1;
      if (changed) begin
        draw = bench::random_below(pointers);
        for (int word = 0; word < 4; word++)
          if (kind[word] == 1) begin
            if (draw == 0)
              revoked_word = word;
            draw--;
          end
      end
      clustered = bench::chance(mix.clustered);
      shared_region = pick_region(mix);
      for (int word = 0; word < 4; word++) begin
        case (kind[word])
          1: begin
            region = clustered ? shared_region : pick_region(mix);
            freed = bench::chance(mix.revoke_each);
            value.data[128*word +: 128] = pointer_into(region, freed || word == revoked_word);
            value.tags[word] = 1'b1;
          end
          2: begin
            value.data[128*word +: 128] = pointer_outside();
            value.tags[word] = 1'b1;
          end
          3: value.tags[word] = 1'b1;
          default: value.tags[word] = 1'b0;
        endcase
      end
      return value;
    endfunction

    static function line_t make_store_value();
      line_t value;
      int    region;
      value.data = bench::random_line_data();
      value.tags = 4'b0111;
      for (int word = 0; word < 3; word++) begin
        if (store_regions.size() != 0) begin
          region = store_regions[store_next % store_regions.size()];
          store_next++;
        end else begin
          region = warm_regions[bench::random_below(warm_regions.size())];
        end
        value.data[128*word +: 128] = pointer_into(region, word == 0);
      end
      serial++;
      value.data[511:384] = {64'h5354_4F52_455F_5345, 64'(serial)};
      return value;
    endfunction

  endclass

endpackage
