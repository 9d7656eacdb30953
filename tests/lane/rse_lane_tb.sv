// Directed smoke bench of one lane
`timescale 1ns/1ps
module rse_lane_tb;

  parameter int DECODERS = 2;

  localparam logic [47:0] HEAP_BASE = 48'h0000_1000_0000;
  localparam logic [47:0] HEAP_LIMIT = 48'h0000_1100_0000;
  localparam logic [41:0] BITMAP_BASE = 42'h000_0040_0000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         armed = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_fill = 1'b0;
  logic         in_error = 1'b0;
  logic [511:0] in_data = '0;
  logic [3:0]   in_tags = '0;
  logic [4:0]   in_entry = '0;
  logic [1:0]   in_fill_id = '0;
  logic         in_credit;
  logic         out_valid;
  logic         out_changed;
  logic         out_error;
  logic [511:0] out_data;
  logic [3:0]   out_tags;
  logic [4:0]   out_entry;
  logic         out_credit = 1'b0;
  logic         fill_valid;
  logic         fill_ready = 1'b0;
  logic [41:0]  fill_addr;
  logic [1:0]   fill_id;
  logic         cfg_flush = 1'b0;
  logic         in_locked = 1'b0;
  logic [2:0]   evt_revoked;
  logic [2:0]   evt_miss;
  logic         evt_fill;
  logic         evt_fill_error;
  logic         idle;
  logic [15:0]  scan_out;

  always #0.4685 clk = !clk;

  rse_lane #(
    .DECODERS (DECODERS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_fill         (in_fill),
    .in_error        (in_error),
    .in_locked        (in_locked),
    .in_data         (in_data),
    .in_tags         (in_tags),
    .in_entry        (in_entry),
    .in_fill_id      (in_fill_id),
    .in_credit       (in_credit),
    .out_valid       (out_valid),
    .out_changed     (out_changed),
    .out_error       (out_error),
    .out_data        (out_data),
    .out_tags        (out_tags),
    .out_entry       (out_entry),
    .out_credit      (out_credit),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_id         (fill_id),
    .cfg_heap_base   (HEAP_BASE),
    .cfg_heap_limit  (HEAP_LIMIT),
    .cfg_bitmap_base (BITMAP_BASE),
    .cfg_flush       (cfg_flush),
    .evt_revoked     (evt_revoked),
    .evt_miss        (evt_miss),
    .evt_fill        (evt_fill),
    .evt_fill_error  (evt_fill_error),
    .idle            (idle)
  );

  // Memory holds a capability's metadata XORed with the NULL capability's, as a conforming
  // processor stores it. The same XOR takes it back.
  localparam logic [63:0] NULL_METADATA = 64'h0000_1FFF_FC01_8004;

  function automatic logic [127:0] memory_form(logic [127:0] word);
    return word ^ {NULL_METADATA, 64'd0};
  endfunction

  // reference decode, written from the capability format
  function automatic logic [63:0] reference_base(logic [127:0] stored_word);
    logic [127:0] word;
    logic [63:0]  address;
    logic [63:0]  meta;
    int           exponent;
    logic [13:0]  base_bits;
    logic [2:0]   address_top;
    logic [2:0]   base_top;
    logic [2:0]   region;
    int           correction;
    logic [127:0] upper;
    logic [127:0] base;

    word = memory_form(stored_word);
    address = word[63:0];
    meta = word[127:64];
    if (meta[26]) begin
      exponent = int'({meta[16:14], meta[2:0]});
      if (exponent > 52)
        exponent = 52;
      base_bits = {meta[13:3], 3'b000};
    end else begin
      exponent = 0;
      base_bits = meta[13:0];
    end
    address_top = 3'((address >> (exponent + 11)) & 64'd7);
    base_top = base_bits[13:11];
    region = base_top - 3'd1;
    correction = int'(base_top < region) - int'(address_top < region);
    upper = {64'd0, address} >> (exponent + 14);
    base = ((upper + 128'(signed'(correction))) << (exponent + 14)) | ({114'd0, base_bits} << exponent);
    return base[63:0];
  endfunction

  // bitmap memory, filled on first use
  logic [511:0] bitmap [logic [41:0]];

  function automatic logic [511:0] bitmap_line(logic [41:0] line_address);
    if (!bitmap.exists(line_address))
      bitmap[line_address] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return bitmap[line_address];
  endfunction

  function automatic logic revoked(logic [127:0] word, logic tag);
    logic [63:0] base;
    logic [63:0] offset;
    logic [511:0] line;

    base = reference_base(word);
    if (!tag || base < {16'd0, HEAP_BASE} || base >= {16'd0, HEAP_LIMIT})
      return 1'b0;
    offset = base - {16'd0, HEAP_BASE};
    line = bitmap_line(BITMAP_BASE + 42'(offset >> 13));
    return line[offset[12:4]];
  endfunction

  // capability words
  int cluster_count = 4;
  logic [47:0] clusters [256];

  int line_cluster = -1;

  function automatic logic [127:0] make_word(int kind);
    logic [63:0] address;
    logic [63:0] meta;
    int          cluster;

    meta = {$urandom, $urandom};

    // exact base in a cluster, decoded without exponent or correction
    if (kind == 4) begin
      cluster = line_cluster >= 0 ? line_cluster : $urandom_range(cluster_count - 1);
      address = {16'd0, clusters[cluster]} + 64'($urandom_range(255) * 16);
      meta[26] = 1'b0;
      meta[13:0] = address[13:0];
      return memory_form({meta, address});
    end

    case (kind)
      0: address = {16'd0, clusters[$urandom_range(cluster_count - 1)]} + 64'($urandom_range(4095));
      1: address = {16'd0, HEAP_BASE} + 64'($urandom_range(32'h00FF_FFFF));
      2: address = {$urandom, $urandom};
      default: address = {16'd0, HEAP_BASE} - 64'($urandom_range(65535));
    endcase

    // Small exponents keep most bases close to their addresses.
    meta[26] = ($urandom_range(3) == 0);
    if (meta[26]) begin
      meta[16:14] = 3'd0;
      meta[2:0] = 3'($urandom_range(7));
      if ($urandom_range(15) == 0)
        meta[16:14] = 3'($urandom_range(7));
    end
    if (kind == 0 || kind == 1) begin
      meta[13:0] = address[13:0];
      if ($urandom_range(7) == 0)
        meta[13:11] = 3'($urandom_range(7));
    end
    return memory_form({meta, address});
  endfunction

  // expected results by table entry
  typedef struct {
    logic         busy;
    logic [511:0] data;
    logic [3:0]   tags;
    logic [3:0]   revoke;
    logic         error;
    logic         may_fail;
    int           sent_at;
  } pending_t;

  pending_t pending [32];
  int cycle = 0;
  int lane_credits = rse_pkg::lane_slots(DECODERS);
  int sent = 0;
  int returned = 0;
  int errors = 0;
  int revoked_total = 0;
  int revoked_events = 0;
  int misses = 0;
  int fills_accepted = 0;
  int fill_events = 0;
  int fill_error_events = 0;
  int credit_pulses = 0;
  int last_latency = 0;
  int fill_latency_min = 4;
  int fill_latency_max = 30;
  int fill_error_rate = 0;
  int wb_delay_min = 1;
  int wb_delay_max = 4;
  logic fill_hold = 1'b0;
  logic [41:0] watched_fill = '1;
  int watched_fills = 0;
  logic fail_region_active = 1'b0;
  logic [41:0] fail_region;

  always @(posedge clk) cycle <= cycle + 1;

  // fills: take requests at random and answer them after a delay
  typedef struct {
    logic        busy;
    logic [41:0] address;
    int          due;
  } fill_t;

  fill_t fills [4];
  logic  beat_now;
  logic  line_now;

  always @(posedge clk)
    if (rst_n && armed) begin
      if (fill_valid && fill_ready) begin
        if (fills[fill_id].busy) begin
          $error("fill id %0d requested again while outstanding", fill_id);
          errors++;
        end
        fills[fill_id].busy <= 1'b1;
        fills[fill_id].address <= fill_addr;
        fills[fill_id].due <= cycle + $urandom_range(fill_latency_max, fill_latency_min);
        fills_accepted++;
        if (fill_addr == watched_fill)
          watched_fills++;
      end
      fill_ready <= ($urandom_range(3) != 0);
    end

  // credits and results
  int wb_pending [$];

  always @(posedge clk)
    if (rst_n && armed) begin
      if (in_credit) begin
        lane_credits++;
        credit_pulses++;
      end
      if (evt_fill)
        fill_events++;
      if (evt_fill_error)
        fill_error_events++;
      misses += int'(evt_miss);
      if (int'(evt_miss) > DECODERS) begin
        $error("%0d misses shown in one cycle", evt_miss);
        errors++;
      end
      revoked_events += int'(evt_revoked);

      if (out_valid) begin
        pending_t expect_line;

        expect_line = pending[out_entry];
        last_latency = cycle - expect_line.sent_at;
        if (!expect_line.busy) begin
          $error("result for entry %0d that is not in the lane", out_entry);
          errors++;
        end else if (out_error) begin
          if (!expect_line.error && !expect_line.may_fail) begin
            $error("entry %0d released with an error", out_entry);
            errors++;
          end
          if (out_changed) begin
            $error("entry %0d has both error and write-back", out_entry);
            errors++;
          end
        end else begin
          logic [3:0] new_tags;

          new_tags = expect_line.tags & ~expect_line.revoke;
          if (expect_line.error) begin
            $error("entry %0d had a line error but was not released with one", out_entry);
            errors++;
          end
          if (out_changed != (new_tags != expect_line.tags)) begin
            $error("entry %0d changed %0d, expected %0d", out_entry, out_changed, new_tags != expect_line.tags);
            errors++;
          end
          if (out_changed && (out_tags != new_tags || out_data != expect_line.data)) begin
            $error("entry %0d write-back tags %b data match %0d, expected tags %b", out_entry, out_tags,
                   out_data == expect_line.data, new_tags);
            errors++;
          end
          if (out_changed) begin
            revoked_total += $countones(expect_line.tags & expect_line.revoke);
            wb_pending.push_back(cycle + $urandom_range(wb_delay_max, wb_delay_min));
          end
        end
        pending[out_entry].busy = 1'b0;
        returned++;
      end

      // a credit pushed with no delay goes back in the next cycle
      out_credit <= 1'b0;
      if (wb_pending.size() > 0 && wb_pending[0] <= cycle) begin
        void'(wb_pending.pop_front());
        out_credit <= 1'b1;
      end
    end

  // idle must mean that nothing is left in the lane
  int last_send = 0;

  always @(posedge clk)
    if (rst_n && armed && idle && cycle > last_send + 2) begin
      if (sent != returned) begin
        $error("idle with %0d lines still in the lane", sent - returned);
        errors++;
      end
      for (int f = 0; f < 4; f++)
        if (fills[f].busy) begin
          $error("idle with fill %0d outstanding", f);
          errors++;
        end
    end

  // drive one cycle of the input
  task automatic send_beat();
    in_valid <= 1'b0;
    in_fill <= 1'b0;
    in_error <= 1'b0;
    in_locked <= 1'b0;
    beat_now = 1'b0;
    for (int f = 0; f < 4; f++)
      if (!beat_now && !fill_hold && fills[f].busy && fills[f].due <= cycle) begin
        logic failing;

        failing = ($urandom_range(99) < fill_error_rate)
                  || (fail_region_active && fills[f].address == fail_region);
        in_valid <= 1'b1;
        in_fill <= 1'b1;
        in_fill_id <= 2'(f);
        in_error <= failing;
        in_data <= failing ? {16{$urandom}} : bitmap_line(fills[f].address);
        fills[f].busy = 1'b0;
        beat_now = 1'b1;
      end
  endtask

  function automatic int free_entry();
    for (int e = 0; e < 32; e++)
      if (!pending[e].busy)
        return e;
    return -1;
  endfunction

  logic         repeat_line = 1'b0;
  logic [511:0] last_data;
  logic [3:0]   last_tags;

  task automatic send_line(int kind_mix, logic line_error);
    int entry;
    logic [511:0] data;
    logic [3:0] tags;
    logic [3:0] revoke;
    logic may_fail;

    entry = free_entry();
    may_fail = 1'b0;
    line_cluster = kind_mix == 4 ? $urandom_range(cluster_count - 1) : -1;
    for (int w = 0; w < 4; w++) begin
      logic [127:0] word;
      int kind;

      kind = (kind_mix == 0) ? 0 : (kind_mix >= 3) ? 4 : $urandom_range(3);
      if (kind_mix == 1 && $urandom_range(1) == 0)
        kind = 0;
      word = repeat_line ? last_data[w * 128 +: 128] : make_word(kind);
      data[w * 128 +: 128] = word;
      tags[w] = repeat_line ? last_tags[w] : (kind_mix == 0 || kind_mix >= 3) ? 1'b1 : ($urandom_range(4) != 0);
      revoke[w] = revoked(word, tags[w]);
      if (fail_region_active && tags[w]) begin
        logic [63:0] base;

        base = reference_base(word);
        if (base >= {16'd0, HEAP_BASE} && base < {16'd0, HEAP_LIMIT}
            && BITMAP_BASE + 42'((base - {16'd0, HEAP_BASE}) >> 13) == fail_region)
          may_fail = 1'b1;
      end
    end
    last_data = data;
    last_tags = tags;
    pending[entry].busy = 1'b1;
    pending[entry].data = data;
    pending[entry].tags = tags;
    pending[entry].revoke = line_error ? 4'd0 : revoke;
    pending[entry].error = line_error;
    pending[entry].may_fail = may_fail || fill_error_rate != 0;
    pending[entry].sent_at = cycle;
    in_valid <= 1'b1;
    in_fill <= 1'b0;
    in_error <= line_error;
    in_data <= data;
    in_tags <= tags;
    in_entry <= 5'(entry);
    lane_credits--;
    sent++;
    last_send = cycle;
  endtask

  // one cycle: a fill beat if one is due, else a line if wanted and allowed
  task automatic step(logic want_line, int kind_mix, logic line_error);
    @(negedge clk);
    send_beat();
    line_now = !beat_now && want_line && lane_credits > 0 && free_entry() >= 0;
    if (line_now)
      send_line(kind_mix, line_error);
  endtask

  task automatic drain(int limit);
    int start;

    start = cycle;
    while ((sent != returned || !idle) && cycle - start < limit)
      step(1'b0, 0, 1'b0);
    if (sent != returned || !idle) begin
      $error("lane did not drain: sent %0d returned %0d idle %0d", sent, returned, idle);
      errors++;
    end
  endtask

  task automatic burst(int lines, int kind_mix, int gap_percent);
    int count;

    count = 0;
    while (count < lines) begin
      logic want;

      want = $urandom_range(99) >= gap_percent;
      step(want, kind_mix, 1'b0);
      if (line_now)
        count++;
    end
  endtask

  task automatic run_smoke();
    int start_cycle;
    int start_sent;
    int start_misses;
    int latency_worst;


    // cold then warm, clustered pointers
    burst(60, 0, 0);
    drain(3000);
    $display("cold: %0d lines, %0d misses, %0d fills", returned, misses, fills_accepted);

    start_cycle = cycle;
    start_sent = sent;
    burst(400, 0, 0);
    $display("warm: %0d lines in %0d cycles", sent - start_sent, cycle - start_cycle);
    drain(3000);

    // every lookup hitting, four regions in different banks
    for (int c = 0; c < 4; c++)
      clusters[c] = HEAP_BASE + 48'(c * 5 * 4096);
    burst(40, 3, 0);
    drain(3000);
    start_cycle = cycle;
    start_sent = sent;
    start_misses = misses;
    burst(400, 3, 0);
    $display("FIGURE lane_lines_per_cycle %0.3f", real'(sent - start_sent) / real'(cycle - start_cycle));
    drain(3000);
    if (misses != start_misses) begin
      $error("%0d misses with every lookup cached", misses - start_misses);
      errors++;
    end
    if (real'(sent - start_sent) / real'(cycle - start_cycle) < 0.45 * real'(DECODERS) / 2.0
        && DECODERS == 2) begin
      $error("all-hit rate below 0.45 lines per cycle");
      errors++;
    end

    // latency of a lone all-hit line
    cluster_count = 1;
    latency_worst = 0;
    for (int i = 0; i < 8; i++) begin
      step(1'b1, 3, 1'b0);
      drain(200);
      repeat_line = 1'b1;
      step(1'b1, 3, 1'b0);
      repeat_line = 1'b0;
      drain(200);
      if (last_latency > latency_worst)
        latency_worst = last_latency;
    end
    cluster_count = 4;
    $display("FIGURE lane_hit_latency_cycles %0d", latency_worst);
    if (latency_worst > 7) begin
      $error("all-hit latency %0d above 7 cycles", latency_worst);
      errors++;
    end

    // line errors
    repeat (4) step(1'b1, 1, 1'b1);
    drain(500);

    // a failing fill with lines waiting on it
    clusters[7] = HEAP_BASE + 48'h00F0_0000;
    fail_region = BITMAP_BASE + 42'((clusters[7] - HEAP_BASE) >> 13);
    fail_region_active = 1'b1;
    cluster_count = 8;
    burst(80, 0, 10);
    drain(3000);
    fail_region_active = 1'b0;
    cluster_count = 4;
    $display("fill errors seen: %0d", fill_error_events);
    if (fill_error_events == 0) begin
      $error("no fill error was exercised");
      errors++;
    end

    // flush, then the same regions miss again
    @(negedge clk);
    cfg_flush <= 1'b1;
    @(negedge clk);
    cfg_flush <= 1'b0;
    repeat (2) @(negedge clk);
    if (idle) begin
      $error("idle during the flush walk");
      errors++;
    end
    drain(200);
    start_sent = misses;
    burst(20, 0, 0);
    drain(3000);
    if (misses == start_sent) begin
      $error("no misses after the flush");
      errors++;
    end

    // slow fills after a flush, so that parked lines fill the miss queue
    @(negedge clk);
    cfg_flush <= 1'b1;
    @(negedge clk);
    cfg_flush <= 1'b0;
    drain(200);
    for (int c = 0; c < 4; c++)
      clusters[c] = HEAP_BASE + 48'h0040_0000 + 48'(c * 3 * 4096);
    fill_latency_min = 300;
    fill_latency_max = 400;
    burst(60, 3, 0);
    drain(5000);
    fill_latency_min = 4;

    // mixed traffic with random fill latency and errors
    fill_error_rate = 3;
    fill_latency_max = 60;
    cluster_count = 8;
    for (int c = 0; c < 8; c++)
      clusters[c] = HEAP_BASE + 48'($urandom_range(4095) * 4096);
    burst(1500, 2, 30);
    drain(5000);
    fill_error_rate = 0;

    if (credit_pulses != sent) begin
      $error("line credits returned %0d for %0d lines", credit_pulses, sent);
      errors++;
    end
    $display("lines %0d, misses %0d, fills %0d, fill errors %0d, revoked %0d", sent, misses, fills_accepted,
             fill_error_events, revoked_total);

    // reset in mid-traffic, then a line in the first cycle after it
    fill_latency_min = 10;
    fill_latency_max = 40;
    burst(30, 2, 0);
    // Take out_credit low with the reset, as the top's reset credit flops do, so that no pulse
    // reaches the lane across it.
    @(negedge clk);
    rst_n <= 1'b0;
    in_valid <= 1'b0;
    out_credit <= 1'b0;
    repeat (3) @(negedge clk);
    for (int e = 0; e < 32; e++)
      pending[e].busy = 1'b0;
    for (int f = 0; f < 4; f++)
      fills[f].busy = 1'b0;
    wb_pending.delete();
    lane_credits = rse_pkg::lane_slots(DECODERS);
    credit_pulses = 0;
    revoked_events = 0;
    revoked_total = 0;
    fill_events = 0;
    fills_accepted = 0;
    sent = 0;
    returned = 0;
    rst_n <= 1'b1;
    step(1'b1, 3, 1'b0);
    if (!line_now) begin
      $error("no line sent in the first cycle after reset");
      errors++;
    end
    drain(3000);

    // counters since the reset
    if (revoked_events != revoked_total) begin
      $error("revoke events %0d, revoked tags in write-backs %0d", revoked_events, revoked_total);
      errors++;
    end
    if (fill_events != fills_accepted) begin
      $error("fill events %0d, fills accepted %0d", fill_events, fills_accepted);
      errors++;
    end
    if (credit_pulses != sent) begin
      $error("line credits returned %0d for %0d lines", credit_pulses, sent);
      errors++;
    end
  endtask

  // Four clusters in different banks, each line's four words in one of them, warm, with
  // every credit answered as soon as the pins allow and a line sent whenever a credit is held.
  // A lane takes one line every 4/DECODERS cycles.
  task automatic run_rate();
    int  start_cycle;
    int  start_sent;
    real rate;

    for (int c = 0; c < 4; c++)
      clusters[c] = HEAP_BASE + 48'(c * 5 * 4096);
    cluster_count = 4;
    burst(40, 4, 0);
    drain(3000);
    wb_delay_min = 0;
    wb_delay_max = 0;
    burst(40, 4, 0);
    start_cycle = cycle;
    start_sent = sent;
    burst(400, 4, 0);
    rate = real'(sent - start_sent) / real'(cycle - start_cycle);
    $display("FIGURE lane_full_credit_lines_per_cycle %0.3f", rate);
    drain(3000);
    if (rate < 0.98 * real'(DECODERS) / 4.0) begin
      $error("%0.3f lines per cycle with every lookup hitting, below 0.98 of %0.2f", rate, real'(DECODERS) / 4.0);
      errors++;
    end
  endtask

  // The same load over the 256 regions of a 1 MiB window, which fill every set of every bank,
  // each line's four words in one region drawn at random for that line. The window's bitmap is
  // cleared, so no line changes and every lookup hits once the cache is warm.
  // The scattered form draws a region for each word instead, so a line needs up to four reads
  // in up to four banks, and at one line per cycle every bank reads in almost every cycle.
  task automatic run_rate_spread(logic scattered);
    int    start_cycle;
    int    start_sent;
    int    start_misses;
    int    kind_mix;
    string name;
    real   rate;

    kind_mix = scattered ? 3 : 4;
    name = scattered ? "scatter" : "spread";

    for (int b = 0; b < 128; b++)
      bitmap[BITMAP_BASE + 42'(b)] = '0;

    // warm-up, one line per region
    cluster_count = 1;
    for (int r = 0; r < 256; r++) begin
      clusters[0] = HEAP_BASE + 48'(r * 4096);
      burst(1, 4, 0);
    end
    drain(5000);
    $display("rate_%s case: warm-up of 256 regions took %0d fills", name, fills_accepted);

    // measurement
    for (int r = 0; r < 256; r++)
      clusters[r] = HEAP_BASE + 48'(r * 4096);
    cluster_count = 256;
    wb_delay_min = 0;
    wb_delay_max = 0;
    start_misses = misses;
    burst(40, kind_mix, 0);
    start_cycle = cycle;
    start_sent = sent;
    burst(2400, kind_mix, 0);
    rate = real'(sent - start_sent) / real'(cycle - start_cycle);
    $display("FIGURE lane_%s_lines_per_cycle %0.3f", name, rate);
    drain(3000);
    if (misses != start_misses) begin
      $error("%0d misses with all 256 regions cached", misses - start_misses);
      errors++;
    end
    if (rate < 0.98 * real'(DECODERS) / 4.0) begin
      $error("%0.3f lines per cycle over 256 cached regions, below 0.98 of %0.2f", rate,
             real'(DECODERS) / 4.0);
      errors++;
    end
  endtask

  // Lines that look up one region wait on its fill, whose beat comes back with an error. Lines
  // sent 4 and 11 cycles after that beat, while the waiting lines are still in the lane, must
  // miss, fill again and be swept.
  task automatic run_refill();
    int error_cycle;
    int waiting;
    int fill_slot;

    clusters[0] = HEAP_BASE + 48'h0020_0000;
    cluster_count = 1;
    watched_fill = BITMAP_BASE + 42'((clusters[0] - HEAP_BASE) >> 13);
    fail_region = watched_fill;
    fail_region_active = 1'b1;
    fill_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      step(1'b1, 4, 1'b0);
      step(1'b0, 0, 1'b0);
    end
    fill_slot = -1;
    for (int i = 0; i < 100 && fill_slot < 0; i++) begin
      step(1'b0, 0, 1'b0);
      for (int f = 0; f < 4; f++)
        if (fills[f].busy && fills[f].address == watched_fill)
          fill_slot = f;
    end
    repeat (10) step(1'b0, 0, 1'b0);
    waiting = sent - returned;
    if (fill_slot < 0 || waiting < 2) begin
      $error("refill case: fill slot %0d with %0d lines waiting", fill_slot, waiting);
      errors++;
      return;
    end

    @(negedge clk);
    in_valid <= 1'b1;
    in_fill <= 1'b1;
    in_fill_id <= 2'(fill_slot);
    in_error <= 1'b1;
    in_data <= {16{$urandom}};
    fills[fill_slot].busy = 1'b0;
    error_cycle = cycle;
    fail_region_active = 1'b0;
    fill_hold = 1'b0;
    while (cycle < error_cycle + 11) begin
      step(cycle == error_cycle + 3 || cycle == error_cycle + 10, 4, 1'b0);
      if (line_now)
        $display("refill case: line sent %0d cycles after the error beat, %0d lines in the lane", cycle - error_cycle,
                 sent - returned - 1);
    end
    drain(3000);
    $display("refill case: %0d fill requests for the failed bitmap line", watched_fills);
    if (watched_fills < 2) begin
      $error("no new fill request after the failed fill");
      errors++;
    end
  endtask

  // A line whose four words are given, sent as the locked beat or as an ordinary one
  task automatic send_words(logic [511:0] data, logic locked);
    int entry;
    logic [3:0] revoke;

    entry = free_entry();
    for (int w = 0; w < 4; w++)
      revoke[w] = revoked(data[w * 128 +: 128], 1'b1);
    pending[entry].busy = 1'b1;
    pending[entry].data = data;
    pending[entry].tags = 4'hF;
    pending[entry].revoke = revoke;
    pending[entry].error = 1'b0;
    pending[entry].may_fail = 1'b0;
    pending[entry].sent_at = cycle;
    in_valid <= 1'b1;
    in_fill <= 1'b0;
    in_error <= 1'b0;
    in_locked <= locked;
    in_data <= data;
    in_tags <= 4'hF;
    in_entry <= 5'(entry);
    lane_credits--;
    sent++;
    last_send = cycle;
  endtask

  // exact base at one 16-byte granule of a region
  function automatic logic [127:0] granule_word(logic [47:0] region, int granule);
    logic [63:0] address;
    logic [63:0] meta;

    address = {16'd0, region} + 64'(granule * 16);
    meta = {$urandom, $urandom};
    meta[26] = 1'b0;
    meta[13:0] = address[13:0];
    return memory_form({meta, address});
  endfunction

  int result_cycle [32];

  always @(posedge clk)
    if (rst_n && armed && out_valid)
      result_cycle[out_entry] <= cycle;

  // Unchanged lines fill the lane, every lookup a miss in one cold 4 KiB half of a bitmap
  // line, and the locked line comes last with the final credit and one revoked word. The one
  // fill is held until all of them wait on it. Once its beat is back, the locked line's result
  // must leave ahead of every other line's.
  task automatic run_locked_fill();
    logic [47:0]  region;
    logic [511:0] data;
    int others;
    int quiet;
    int request_cycle;
    int locked_entry;
    int locked_sent;
    int fill_slot;
    int beat_cycle;
    int locked_after;
    int first_other;
    int ahead;

    region = HEAP_BASE + 48'h0050_0000;
    watched_fill = BITMAP_BASE + 42'((region - HEAP_BASE) >> 13);
    bitmap[watched_fill] = '0;
    bitmap[watched_fill][255] = 1'b1;
    fill_hold = 1'b1;
    for (int e = 0; e < 32; e++)
      result_cycle[e] = -1;

    // unchanged lines while more than one credit is held
    others = 0;
    quiet = 0;
    request_cycle = -1;
    while (quiet < 40 && cycle < 3000) begin
      @(negedge clk);
      send_beat();
      if (request_cycle < 0 && watched_fills > 0)
        request_cycle = cycle;
      if (lane_credits > 1 && free_entry() >= 0) begin
        for (int w = 0; w < 4; w++)
          data[w * 128 +: 128] = granule_word(region, $urandom_range(254));
        send_words(data, 1'b0);
        others++;
        quiet = 0;
      end else begin
        quiet++;
      end
    end

    // the locked line with the last credit
    @(negedge clk);
    send_beat();
    locked_entry = free_entry();
    if (lane_credits != 1 || locked_entry < 0) begin
      $error("locked fill case: %0d credits and entry %0d left for the locked line", lane_credits, locked_entry);
      errors++;
      return;
    end
    data[127:0] = granule_word(region, 255);
    for (int w = 1; w < 4; w++)
      data[w * 128 +: 128] = granule_word(region, $urandom_range(254));
    send_words(data, 1'b1);
    locked_sent = cycle;

    // hold the beat at least 100 cycles from the request and 40 from the locked line
    while (cycle < locked_sent + 40 || request_cycle < 0 || cycle < request_cycle + 100) begin
      step(1'b0, 0, 1'b0);
      if (request_cycle < 0 && watched_fills > 0)
        request_cycle = cycle;
      if (cycle > locked_sent + 1000)
        break;
    end
    fill_slot = -1;
    for (int f = 0; f < 4; f++)
      if (fills[f].busy && fills[f].address == watched_fill)
        fill_slot = f;
    $display("locked fill case: %0d unchanged lines and the locked line wait, fill held %0d cycles",
             others, cycle - request_cycle);
    if (fill_slot < 0 || fills_accepted != 1 || returned != 0 || others <= 20) begin
      $error("locked fill case: fill slot %0d, %0d fills, %0d results before the beat, %0d unchanged lines",
             fill_slot, fills_accepted, returned, others);
      errors++;
      return;
    end

    // the fill beat
    @(negedge clk);
    in_valid <= 1'b1;
    in_fill <= 1'b1;
    in_fill_id <= 2'(fill_slot);
    in_error <= 1'b0;
    in_locked <= 1'b0;
    in_data <= bitmap_line(watched_fill);
    fills[fill_slot].busy = 1'b0;
    beat_cycle = cycle;
    fill_hold = 1'b0;
    drain(3000);

    // order of the results after the beat
    locked_after = result_cycle[locked_entry] - beat_cycle;
    first_other = -1;
    ahead = 0;
    for (int e = 0; e < 32; e++)
      if (e != locked_entry && result_cycle[e] >= 0) begin
        if (first_other < 0 || result_cycle[e] - beat_cycle < first_other)
          first_other = result_cycle[e] - beat_cycle;
        if (result_cycle[e] <= result_cycle[locked_entry])
          ahead++;
      end
    $display("FIGURE lane_locked_result_after_fill_cycles %0d", locked_after);
    $display("locked fill case: first other result %0d cycles after the beat, %0d of %0d lines ahead of the locked line",
             first_other, ahead, others);
    if (result_cycle[locked_entry] < 0) begin
      $error("locked line never left the lane");
      errors++;
    end else if (ahead != 0) begin
      $error("%0d lines left ahead of the locked line, which left %0d cycles after the fill beat", ahead,
             locked_after);
      errors++;
    end
  endtask

  // bad inputs, each of which must fail the run with its assertion's label
  task automatic run_unrequested_fill();
    int free_slot;

    free_slot = -1;
    for (int f = 3; f >= 0; f--)
      if (!fills[f].busy)
        free_slot = f;
    @(negedge clk);
    in_valid <= 1'b1;
    in_fill <= 1'b1;
    in_fill_id <= 2'(free_slot);
    in_error <= 1'b0;
    in_data <= {16{$urandom}};
    @(negedge clk);
    in_valid <= 1'b0;
    in_fill <= 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic run_slot_overrun();
    int quiet;

    clusters[0] = HEAP_BASE + 48'h0030_0000;
    cluster_count = 1;
    bitmap[BITMAP_BASE + 42'((clusters[0] - HEAP_BASE) >> 13)] = '1;
    wb_delay_min = 1000000;
    wb_delay_max = 1000000;
    quiet = 0;
    while (quiet < 40) begin
      step(1'b1, 4, 1'b0);
      quiet = (lane_credits == 0 && !line_now) ? quiet + 1 : 0;
    end
    $display("slot overrun case: %0d lines held in the lane, one more sent without a credit", sent - returned);
    @(negedge clk);
    send_line(4, 1'b0);
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // Before the first reset the lane's state is whatever power-up left, and the inputs are
  // driven at random. Nothing may fire until the reset has been seen.
  task automatic power_up();
    repeat (8) begin
      @(negedge clk);
      in_valid <= 1'($urandom);
      in_fill <= 1'($urandom);
      in_error <= 1'($urandom);
      in_fill_id <= 2'($urandom);
      in_entry <= 5'($urandom);
      in_tags <= 4'($urandom);
      in_data <= {16{$urandom}};
      out_credit <= 1'($urandom);
      fill_ready <= 1'($urandom);
    end
    @(negedge clk);
    rst_n = 1'b0;
    in_valid <= 1'b0;
    in_fill <= 1'b0;
    in_error <= 1'b0;
    out_credit <= 1'b0;
    fill_ready <= 1'b0;
  endtask

  initial begin
    string test;

    if (!$value$plusargs("case=%s", test))
      test = "smoke";
    rst_n = test == "powerup";
    for (int e = 0; e < 32; e++)
      pending[e].busy = 1'b0;
    for (int f = 0; f < 4; f++)
      fills[f].busy = 1'b0;
    for (int c = 0; c < 8; c++)
      clusters[c] = HEAP_BASE + 48'($urandom_range(4095) * 4096);
    if (test == "powerup")
      power_up();

    repeat (4) @(negedge clk);
    if ($isunknown({in_credit, out_valid, fill_valid, idle, evt_revoked, evt_miss, evt_fill, evt_fill_error})) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (2) @(negedge clk);
    if (idle) begin
      $error("idle during the tag walk");
      errors++;
    end
    drain(200);
    $display("case %s, %0d decoders, %0d line slots: walk done at cycle %0d", test, DECODERS,
             rse_pkg::lane_slots(DECODERS), cycle);

    case (test)
      "smoke": run_smoke();
      "powerup": begin
        burst(60, 0, 0);
        drain(3000);
        burst(300, 2, 20);
        drain(3000);
      end
      "rate": run_rate();
      "rate_spread": run_rate_spread(1'b0);
      "rate_scatter": run_rate_spread(1'b1);
      "refill": run_refill();
      "locked_fill": run_locked_fill();
      "unrequested_fill": run_unrequested_fill();
      "slot_overrun": run_slot_overrun();
      default: begin
        $error("unknown case %s", test);
        errors++;
      end
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
