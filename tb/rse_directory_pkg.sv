// Directory and home model behind the snoop port. Every store is snooped and held until its
// response, a store answered with wb waits for its line's snp_done, and a store whose snoop is
// not yet accepted blocks nothing. The fabric model keeps the fourth rule, that a read reaching
// the home after a snoop of its line was accepted waits for that store.
package rse_directory_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_tb_pkg::*;
  import rse_model_pkg::*;
  import rse_fabric_pkg::*;

  typedef struct packed {
    logic        ready;
    logic        response_valid;
    logic        response_hit;
    logic        response_wb;
    logic        done_valid;
    logic [41:0] done_address;
  } snoop_outputs_t;

  typedef struct packed {
    logic        valid;
    logic [41:0] address;
  } snoop_inputs_t;

  // Stores started by the fabric's traffic: a beat of the watched line leaving the home, an AR
  // of it, a fill beat of it leaving the home, or its write-back presented. A trigger with a
  // null target stores to the bitmap line of the watched line's first heap pointer, with the
  // value that line already holds.
  typedef struct {
    event_kind_t   kind;
    line_address_t watch;
    line_address_t target;
    bit            bitmap_target;
    int            delay;
    int            interval;
    int            remaining;
    bit            expect_hit;
  } trigger_t;

  typedef struct {
    int     write;
    longint response_cycle;
  } watch_t;

  trigger_t triggers [$];
  bit       snoop_on_write [line_address_t];
  line_t    store_value [line_address_t];
  watch_t   wb_watch [$];
  int       response_queue [$];
  int       offered;
  int       perform_delay;
  int       background_per_mille;
  line_address_t periodic_line;
  int       periodic_interval;
  longint   periodic_next;

  // snp_ready low outside reset is a locked read
  typedef struct {
    longint        since;
    longint        last_accept;
    longint        read_cycle;
    longint        beat_cycle;
    line_address_t line;
    bit            read_seen;
    int            holdoff_cycles;
    longint        fill_latency [4];
    int            fill_beats_at_open;
    bit            fill_with_store_waiting;
  } lock_t;

  // Lines a lane can park in its miss queue. The gate-level benches compile without the lane's
  // package, so the count is repeated here.
  localparam int PARKED_LINES = 16;

  lock_t  lock;
  fill_request_t lock_fills [$];
  fill_request_t lock_own_fills [$];
  int     lock_count;
  longint lock_longest;
  longint lock_longest_bound;
  longint lock_least_room;
  longint lock_least_room_stall;
  longint lock_least_room_bound;
  longint last_accept_cycle;
  longint ready_since_reset;
  int     b_latency_bound;

  // snp_done order and bound, checked where done_bound is set
  int     done_bound;
  int     done_messages;
  int     done_out_of_order;
  int     done_overdue;
  longint done_wait_longest;
  longint held_store_limit;
  int     held_overdue;

  // coverage of the directory cases
  int missed_then_read;
  int suspect_misses [$];
  int read_after_snoop [$];
  int wb_then_done;
  int fills_past_held_store;

  class directory;

    static function void directory_reset();
      int index;
      foreach (active_stores[position]) begin
        index = active_stores[position];
        case (stores[index].state)
          STORE_OFFERED:
            stores[index].state = STORE_WAITING;
          STORE_ACCEPTED, STORE_HELD, STORE_RELEASED:
            perform_store(index);
          default: ;
        endcase
      end
      compact_stores();
      offered = -1;
      response_queue.delete();
      wb_watch.delete();
      lock_open = 0;
      ready_since_reset = 0;
    endfunction

    static function void directory_clear();
      triggers.delete();
      snoop_on_write.delete();
      store_value.delete();
      wb_watch.delete();
      response_queue.delete();
      offered = -1;
      perform_delay = 0;
      done_bound = 0;
      done_messages = 0;
      done_out_of_order = 0;
      done_overdue = 0;
      done_wait_longest = 0;
      held_store_limit = 20000;
      held_overdue = 0;
      background_per_mille = 0;
      periodic_interval = 0;
      periodic_next = 0;
      periodic_line = '0;
      lock_open = 0;
      lock_count = 0;
      lock_longest = 0;
      lock_longest_bound = 0;
      lock_least_room = 64'h7FFF_FFFF_FFFF_FFFF;
      lock_least_room_stall = 0;
      lock_least_room_bound = 0;
      last_accept_cycle = -100;
      ready_since_reset = 0;
      b_latency_bound = 0;
      missed_then_read = 0;
      read_after_snoop.delete();
      suspect_misses.delete();
      wb_then_done = 0;
      fills_past_held_store = 0;
    endfunction

    static function int new_store(line_address_t line, longint not_before, bit expect_hit);
      store_t store;
      store.line = line;
      // An if rather than a conditional operator: one simulator gave an all-zero value for the
      // function call as the operator's third operand.
      if (store_value.exists(line))
        store.value = store_value[line];
      else
        store.value = model::make_store_value();
      store.state = STORE_WAITING;
      store.not_before = not_before;
      store.accept_cycle = 0;
      store.accept_index = 0;
      store.response_cycle = 0;
      store.perform_at = 0;
      store.expect_hit = expect_hit;
      store.expect_miss = 0;
      store.idle_at_accept = 0;
      store.hit = 0;
      store.wb = 0;
      store.overdue = 0;
      stores.push_back(store);
      active_stores.push_back(stores.size() - 1);
      return stores.size() - 1;
    endfunction

    static function void perform_store(int index);
      line_address_t line;
      line = stores[index].line;
      memory[line] = stores[index].value;
      stored[line] = 1;
      stored_value[line] = stores[index].value;
      stores[index].state = STORE_PERFORMED;
      if (open_store.exists(line) && open_store[line] == stores[index].accept_index)
        open_store.delete(line);
      released_store.delete(line);
    endfunction

    static function void compact_stores();
      int kept [$];
      foreach (active_stores[position])
        if (stores[active_stores[position]].state != STORE_PERFORMED)
          kept.push_back(active_stores[position]);
      active_stores = kept;
    endfunction

    static function void release_store(int index);
      stores[index].state = STORE_RELEASED;
      stores[index].perform_at = cycle + perform_delay;
      released_store[stores[index].line] = 1;
    endfunction

    static function int open_write_of(line_address_t line, longint presented_by);
      foreach (open_writes[position])
        if (writes[open_writes[position]].line == line && writes[open_writes[position]].present_cycle <= presented_by)
          return open_writes[position];
      return -1;
    endfunction

    // A line that the sweep leaves unchanged needs no write-back credit, so once its beat and
    // its bitmap have arrived it leaves its lane even while the write channel is held. Only a
    // read of the line since the cut-off may still hold it.
    static function bit read_lately(line_address_t line, longint cutoff);
      if (beat_cycle.exists(line) && beat_cycle[line] >= cutoff)
        return 1;
      return reread_cycle.exists(line) && (!beat_cycle.exists(line) || reread_cycle[line] > beat_cycle[line]);
    endfunction

    static function void take_response(bit hit, bit wb);
      int            index;
      int            latency;
      line_address_t line;
      if (response_queue.size() == 0) begin
        bench::fail("snoop response with no snoop outstanding");
        return;
      end
      index = response_queue.pop_front();
      line = stores[index].line;
      latency = int'(cycle - stores[index].accept_cycle);
      if (latency > snoop_latency_worst)
        snoop_latency_worst = latency;
      if (beat_lane.exists(line)) begin
        snoop_latency_count[beat_lane[line]]++;
        if (latency > snoop_latency_max[beat_lane[line]])
          snoop_latency_max[beat_lane[line]] = latency;
      end
      bench::trace_line($sformatf("snoop response line %h hit %0d wb %0d", line, hit, wb));
      stores[index].hit = hit;
      stores[index].wb = wb;
      stores[index].response_cycle = cycle;
      if (wb && !hit)
        bench::fail($sformatf("snoop of %h answered wb = 1 with hit = 0", line));
      if (hit && stores[index].idle_at_accept)
        bench::fail($sformatf("snoop of %h accepted while the engine was idle answered hit = 1", line));
      if (hit && !bench::line_in_sweep(line) && open_write_of(line, cycle) < 0)
        bench::fail($sformatf("snoop of %h, outside the sweep, answered hit = 1", line));
      if (stores[index].expect_hit && stores[index].accept_cycle == stores[index].not_before && !hit)
        suspect_misses.push_back(index);
      if (stores[index].expect_miss && hit && !read_lately(line, stores[index].accept_cycle - 100))
        bench::fail($sformatf("snoop of %h, an unchanged line whose bitmap had arrived, answered hit = 1 while the write channel was held",
                              line));
      if (wb) begin
        if (open_write_of(line, cycle) < 0)
          bench::fail($sformatf("snoop of %h answered wb = 1 with no write-back of the line committed", line));
        observed.wb_responses++;
        stores[index].state = STORE_HELD;
        return;
      end

      // A write-back is granted in the cycle before its AWVALID, and the response leaves two
      // registers after its compare. A write presented by the cycle before the response was
      // therefore committed by the compare, so the response must carry wb unless that write's
      // snp_done leaves no later than the response.
      foreach (open_writes[position])
        if (writes[open_writes[position]].line == line && writes[open_writes[position]].present_cycle <= cycle - 1)
          wb_watch.push_back('{write: open_writes[position], response_cycle: cycle});
      if (hit) begin
        hit_log.push_back('{line: line, accept_cycle: stores[index].accept_cycle});
        observed.hit_responses++;
        if (snoop_drops.exists(line))
          snoop_drops[line]++;
        else
          snoop_drops[line] = 1;
      end
      release_store(index);
    endfunction

    static function void take_done(line_address_t line);
      int found;
      int index;
      bench::trace_line($sformatf("snp_done line %h", line));
      found = -1;
      foreach (open_writes[position]) begin
        index = open_writes[position];
        if (found < 0 && writes[index].line == line && writes[index].b_seen && writes[index].b_cycle < cycle)
          found = position;
      end
      if (found < 0) begin
        bench::fail($sformatf("snp_done for %h with no completed write-back of the line", line));
        return;
      end
      index = open_writes[found];
      if (done_bound > 0)
        check_done_order(index);
      writes[index].done_seen = 1;
      writes[index].done_cycle = cycle;
      open_writes.delete(found);
      for (int position = wb_watch.size() - 1; position >= 0; position--)
        if (wb_watch[position].write == index) begin
          if (cycle > wb_watch[position].response_cycle)
            bench::fail($sformatf("snoop of %h answered wb = 0 while its committed write-back was pending", line));
          wb_watch.delete(position);
        end
      foreach (active_stores[position]) begin
        index = active_stores[position];
        if (stores[index].line == line && stores[index].state == STORE_HELD && stores[index].response_cycle <= cycle) begin
          wb_then_done++;
          release_store(index);
        end
      end
    endfunction

    // Each port's messages leave in the order of its B handshakes, each within done_bound
    // cycles of its B.
    static function void check_done_order(int index);
      int     earlier;
      longint waited;
      done_messages++;
      waited = cycle - writes[index].b_cycle;
      if (waited > done_wait_longest)
        done_wait_longest = waited;
      if (waited > done_bound && !writes[index].done_overdue) begin
        bench::fail($sformatf("snp_done of %h, port %0d, %0d cycles after its B, above the bound of %0d",
                              writes[index].line, writes[index].port, waited, done_bound));
        done_overdue++;
      end
      earlier = -1;
      foreach (open_writes[position])
        if (earlier < 0 && writes[open_writes[position]].port == writes[index].port && writes[open_writes[position]].b_seen
            && writes[open_writes[position]].b_cycle < writes[index].b_cycle)
          earlier = open_writes[position];
      if (earlier >= 0) begin
        bench::fail($sformatf("snp_done of %h, port %0d, B at %0d, ahead of %h, whose B came at %0d",
                              writes[index].line, writes[index].port, writes[index].b_cycle, writes[earlier].line,
                              writes[earlier].b_cycle));
        done_out_of_order++;
      end
    endfunction

    static function void check_done_overdue();
      foreach (open_writes[position])
        if (writes[open_writes[position]].b_seen && !writes[open_writes[position]].done_overdue
            && cycle - writes[open_writes[position]].b_cycle > done_bound) begin
          bench::fail($sformatf("no snp_done for %h, port %0d, %0d cycles after its B", writes[open_writes[position]].line,
                                writes[open_writes[position]].port, done_bound + 1));
          writes[open_writes[position]].done_overdue = 1;
          done_overdue++;
        end
    endfunction

    static function void check_held_stores();
      foreach (active_stores[position])
        if (stores[active_stores[position]].state == STORE_HELD && !stores[active_stores[position]].overdue
            && cycle - stores[active_stores[position]].response_cycle > held_store_limit) begin
          bench::fail($sformatf("watchdog: store to %h held for %0d cycles since its wb response with no snp_done",
                                stores[active_stores[position]].line, held_store_limit + 1));
          stores[active_stores[position]].overdue = 1;
          held_overdue++;
        end
    endfunction

    // snp_done leaves through as many registers as a response and one message leaves per cycle,
    // so the messages may wait for each other but never while none leaves.
    static function void check_done_flow(bit done_valid);
      foreach (open_writes[position])
        if (!done_valid && writes[open_writes[position]].b_seen && !writes[open_writes[position]].late
            && cycle - writes[open_writes[position]].b_cycle > 5) begin
          bench::fail($sformatf("no snp_done in a cycle while the B of %h waits since %0d cycles for one",
                                writes[open_writes[position]].line, cycle - writes[open_writes[position]].b_cycle));
          writes[open_writes[position]].late = 1;
        end
    endfunction

    static function void fire(int trigger_index, longint event_cycle);
      line_address_t target;
      line_t         value;
      logic [46:0]   offset;
      int            store;
      target = triggers[trigger_index].target;
      if (triggers[trigger_index].bitmap_target) begin
        value = bench::memory_read(triggers[trigger_index].watch);
        target = '0;
        for (int word = 3; word >= 0; word--)
          if (model::lookup_offset(value.data[128*word +: 128], value.tags[word], offset))
            target = model::fill_line(offset);
        if (target == '0)
          return;
        store = new_store(target, event_cycle + triggers[trigger_index].delay, 0);
        stores[store].value = bench::memory_read(target);
        triggers[trigger_index].remaining--;
        return;
      end
      void'(new_store(target, event_cycle + triggers[trigger_index].delay, triggers[trigger_index].expect_hit));
      triggers[trigger_index].remaining--;

      // a trigger with an interval starts all its stores at once, one every interval cycles
      for (int later = 1; triggers[trigger_index].interval > 0 && triggers[trigger_index].remaining > 0; later++) begin
        void'(new_store(target, event_cycle + triggers[trigger_index].delay + longint'(triggers[trigger_index].interval * later),
                        triggers[trigger_index].expect_hit));
        triggers[trigger_index].remaining--;
      end
    endfunction

    static function void create_stores();
      int            page;
      int            line;
      fabric_event_t fabric_event;
      foreach (fabric_events[event_index]) begin
        fabric_event = fabric_events[event_index];
        if (fabric_event.kind == EVENT_READ && fabric_event.single) begin
          if (lock_open && !lock.read_seen) begin
            lock.read_seen = 1;
            lock.read_cycle = fabric_event.cycle;
            lock.line = fabric_event.line;
          end
          foreach (stores[index])
            if (stores[index].line == fabric_event.line && stores[index].state != STORE_WAITING
                && stores[index].state != STORE_OFFERED && fabric_event.cycle > stores[index].accept_cycle
                && fabric_event.cycle <= stores[index].accept_cycle + 10)
              read_after_snoop.push_back(index);
        end
        if (fabric_event.kind == EVENT_WRITE && snoop_on_write.exists(fabric_event.line)) begin
          void'(new_store(fabric_event.line, fabric_event.cycle, 1));
          snoop_on_write.delete(fabric_event.line);
        end
        foreach (triggers[trigger_index])
          if (triggers[trigger_index].kind == fabric_event.kind && triggers[trigger_index].remaining > 0
              && triggers[trigger_index].watch == fabric_event.line)
            fire(trigger_index, fabric_event.cycle);
      end
      fabric_events.delete();
      if (background_per_mille > 0 && sweep_active && page_count > 0 && bench::random_below(1000) < background_per_mille) begin
        page = bench::random_below(page_count);
        line = bench::random_below(64);
        void'(new_store(bench::sweep_line(page, line), cycle, 0));
      end
      if (periodic_interval > 0 && cycle >= periodic_next) begin
        void'(new_store(periodic_line, cycle, 0));
        periodic_next = cycle + periodic_interval;
      end
    endfunction

    static function bit needs_bitmap_line(line_t value, line_address_t bitmap_line);
      logic [46:0] offset;
      for (int word = 0; word < 4; word++)
        if (model::lookup_offset(value.data[128*word +: 128], value.tags[word], offset)
            && model::fill_line(offset) == bitmap_line)
          return 1;
      return 0;
    endfunction

    // The locked read must leave after every snoop accepted before snp_ready fell has passed its
    // compare. The stall is bounded by Lr + 2 Lf + Lb + 54 + K cycles, plus one for every cycle
    // that the fabric holds AR, AW or W off. Lr is the locked read's own latency at the pins and
    // Lf the longest AR-to-R latency at the pins of the fills of the locked line's lane that
    // returned while snp_ready was low, or 0 if none did.
    //
    // K covers the locked line's lookups missing while all four fill slots of its lane are busy.
    // A slot frees only once every capability waiting on it has been answered, one a cycle, and
    // every other line of the lane can wait there, in a line slot or parked, so K starts from
    // 4 (3 DECODERS + 15) answers. 66 cycles follow: ten changes of slot in the answer engine
    // (40), the locked line's own answers (4), misses that join while its bounced misses come
    // back (6) and two fill round trips behind the port's other lane (16). At three and four
    // decoders the line slots ahead of the locked line take 11 cycles to decode against the 10
    // of the stall table, which adds one. K is 150, 163 and 175 at two, three and four decoders.
    //
    // Sweep beats go to a lane by credit, so the bench's turn model can name the wrong lane. A
    // bitmap line of the locked line that one lane fetches after the beat, and no other lane
    // fetches while snp_ready is low, names the lane instead. Where no line or lines of both
    // lanes name one, the lower Lf of the pair is used, so that the bound is never wider than the
    // one for the true lane.
    static function void close_lock();
      longint length;
      longint bound;
      longint read_latency;
      longint fill_latency;
      int     port;
      int     lane;
      longint added;
      int     slots;
      int     decode;
      string  lane_name;
      bit     named [4];
      bit     single;
      line_t  value;
      length = cycle - lock.since;
      lock_count++;
      if (lock.fill_with_store_waiting)
        fills_past_held_store++;
      if (length > lock_longest)
        lock_longest = length;
      if (!lock.read_seen) begin
        bench::fail($sformatf("snp_ready low for %0d cycles outside reset with no locked read", length));
        return;
      end
      if (!snoop_drops.exists(lock.line) || snoop_drops[lock.line] < 3)
        bench::fail($sformatf("locked read of %h after %0d snoop hits, fewer than three drops", lock.line,
                       snoop_drops.exists(lock.line) ? snoop_drops[lock.line] : 0));
      if (lock.read_cycle < lock.last_accept + 3)
        bench::fail($sformatf("locked read of %h issued %0d cycles after the last snoop accepted, before its compare",
                       lock.line, lock.read_cycle - lock.last_accept));
      if (!beat_cycle.exists(lock.line) || beat_cycle[lock.line] < lock.read_cycle) begin
        bench::fail($sformatf("lock of %h ended before its read's beat", lock.line));
        return;
      end
      value = bench::memory_read(lock.line);
      if (model::swept(value) != value && open_write_of(lock.line, cycle) < 0)
        bench::fail($sformatf("snp_ready rose before the locked line %h, which the sweep changes, was granted", lock.line));
      named = '{default: 0};
      foreach (lock_own_fills[index]) begin
        single = 1;
        foreach (lock_fills[other])
          if (lock_fills[other].line == lock_own_fills[index].line && lock_fills[other].lane != lock_own_fills[index].lane)
            single = 0;
        if (single)
          named[lock_own_fills[index].lane] = 1;
      end
      port = int'(lock.line[6]);
      if (named[2 * port] != named[2 * port + 1]) begin
        lane = 2 * port + int'(named[2 * port + 1]);
        fill_latency = lock.fill_latency[lane];
        lane_name = $sformatf("lane %0d", lane);
      end else begin
        fill_latency = lock.fill_latency[2 * port] < lock.fill_latency[2 * port + 1]
                       ? lock.fill_latency[2 * port] : lock.fill_latency[2 * port + 1];
        lane_name = $sformatf("lane %0d or %0d", 2 * port, 2 * port + 1);
      end
      // added term K
      slots = rse_pkg::lane_slots(rse_pkg::DECODERS);
      decode = (rse_pkg::CAPS * (slots - 1) + rse_pkg::DECODERS - 1) / rse_pkg::DECODERS;

      // answers of the lane's other lines, in line slots or parked
      added = rse_pkg::CAPS * (slots - 1 + PARKED_LINES);

      // ten changes of slot in the answer engine
      added += 10 * 4;

      // the locked line's own answers
      added += rse_pkg::CAPS;

      // misses joining while the bounced ones come back
      added += 6;

      // two fill round trips behind the port's other lane
      added += 16;

      // decode of the line slots ahead, past the 10 of the stall table
      if (decode > 10)
        added += decode - 10;

      read_latency = beat_cycle[lock.line] - lock.read_cycle;
      bound = read_latency + 2 * fill_latency + b_latency_bound + 54 + added + lock.holdoff_cycles;
      bench::note($sformatf("locked read of %h in %s: snp_ready low for %0d cycles, bound %0d (Lr %0d, Lf %0d, Lb %0d, K %0d, hold-off %0d)",
                            lock.line, lane_name, length, bound, read_latency, fill_latency, b_latency_bound,
                            added, lock.holdoff_cycles));
      if (length == lock_longest)
        lock_longest_bound = bound;
      if (bound - length < lock_least_room) begin
        lock_least_room = bound - length;
        lock_least_room_stall = length;
        lock_least_room_bound = bound;
      end
      if (length > bound)
        bench::fail($sformatf("snp_ready low for %0d cycles, above the bound of %0d", length, bound));
    endfunction

    static function void watch_ready(bit ready);
      fill_request_t requested [$];
      fill_return_t  returned [$];
      requested = fill_requests;
      returned = fill_returns;
      fill_requests.delete();
      fill_returns.delete();
      ready_since_reset++;
      if (ready_since_reset <= 2)
        return;
      if (!ready) begin
        if (!lock_open) begin
          lock_open = 1;
          lock.since = cycle;
          lock.last_accept = last_accept_cycle;
          lock.read_seen = 0;
          lock.read_cycle = 0;
          lock.beat_cycle = 0;
          lock.line = '0;
          lock.holdoff_cycles = 0;
          lock.fill_latency = '{default: 0};
          lock_fills.delete();
          lock_own_fills.delete();
          lock.fill_beats_at_open = observed.fill_beats;
          lock.fill_with_store_waiting = 0;
        end
        if (holdoff)
          lock.holdoff_cycles++;
        foreach (returned[index])
          if (returned[index].latency > lock.fill_latency[returned[index].lane])
            lock.fill_latency[returned[index].lane] = returned[index].latency;
        foreach (requested[index])
          lock_fills.push_back(requested[index]);
        if (lock.read_seen && beat_cycle.exists(lock.line) && beat_cycle[lock.line] >= lock.read_cycle)
          foreach (requested[index])
            if (needs_bitmap_line(beat_value[lock.line], requested[index].line))
              lock_own_fills.push_back(requested[index]);
        if (offered >= 0 && observed.fill_beats > lock.fill_beats_at_open)
          lock.fill_with_store_waiting = 1;
      end else if (lock_open) begin
        lock_open = 0;
        close_lock();
      end
    endfunction

    static function void directory_step(snoop_outputs_t pins, inout snoop_inputs_t drive);
      int            index;
      line_address_t line;

      // rst_n is high from this cycle's end on, and snp_ready must rise within two cycles after
      if (ready_since_reset == 2 && !pins.ready)
        bench::fail("snp_ready still low two cycles after rst_n was released");

      if (pins.response_valid)
        take_response(pins.response_hit, pins.response_wb);
      if (pins.done_valid)
        take_done(pins.done_address);
      check_done_flow(pins.done_valid);
      if (done_bound > 0)
        check_done_overdue();
      check_held_stores();

      // released stores are performed after the home's delay
      foreach (active_stores[position]) begin
        index = active_stores[position];
        if (stores[index].state == STORE_RELEASED && stores[index].perform_at <= cycle)
          perform_store(index);
      end
      compact_stores();

      create_stores();

      // offer the oldest store whose line has no earlier store in progress
      if (offered < 0) begin
        bit busy [line_address_t];
        foreach (active_stores[position]) begin
          index = active_stores[position];
          line = stores[index].line;
          if (offered < 0 && !busy.exists(line) && stores[index].state == STORE_WAITING
              && stores[index].not_before <= cycle)
            offered = index;
          busy[line] = 1;
        end
      end
      if (offered >= 0) begin
        stores[offered].state = STORE_OFFERED;
        drive.valid = 1'b1;
        drive.address = stores[offered].line;
        if (pins.ready) begin
          bench::trace_line($sformatf("snoop accepted line %h", stores[offered].line));
          stores[offered].state = STORE_ACCEPTED;
          stores[offered].accept_cycle = cycle;
          snoops_accepted++;
          stores[offered].accept_index = snoops_accepted;
          stores[offered].idle_at_accept = bench::engine_quiet();
          open_store[stores[offered].line] = snoops_accepted;
          response_queue.push_back(offered);
          last_accept_cycle = cycle;
          offered = -1;
        end
      end else begin
        drive.valid = 1'b0;
        drive.address = 42'(bench::random64());
      end
      watch_ready(pins.ready);
    endfunction

    // A snoop of a line whose beat has just arrived may miss only if the beat was discarded for
    // want of an entry or a credit, and such a line is read again later.
    static function void check_suspect_misses();
      line_address_t line;
      foreach (suspect_misses[position]) begin
        line = stores[suspect_misses[position]].line;
        if (!reread_cycle.exists(line) || reread_cycle[line] < stores[suspect_misses[position]].accept_cycle)
          bench::fail($sformatf("snoop of %h, whose line is in the engine, answered hit = 0", line));
      end
      suspect_misses.delete();
    endfunction

    // A re-read follows a drop when a snoop hit the copy of the line's previous read, and the
    // re-read after the third drop must go out under a lock. No line is dropped a fourth time.
    // A snoop accepted in the cycle before an AR is compared as that AR leaves, so it marks the
    // new read's copy and counts only for the re-read after it.
    static function void check_drops();
      int     drops [line_address_t];
      longint previous;
      bit     dropped;
      foreach (reread_log[position]) begin
        previous = page_read_cycle.exists(longint'(reread_log[position].line[41:6]))
                   ? page_read_cycle[longint'(reread_log[position].line[41:6])] : 0;
        for (int earlier = 0; earlier < position; earlier++)
          if (reread_log[earlier].line == reread_log[position].line)
            previous = reread_log[earlier].cycle;
        dropped = 0;
        foreach (hit_log[hit])
          if (hit_log[hit].line == reread_log[position].line && hit_log[hit].accept_cycle >= previous - 1
              && hit_log[hit].accept_cycle < reread_log[position].cycle - 1)
            dropped = 1;
        if (!dropped)
          continue;
        if (drops.exists(reread_log[position].line))
          drops[reread_log[position].line]++;
        else
          drops[reread_log[position].line] = 1;
        if (drops[reread_log[position].line] == 3 && !reread_log[position].locked)
          bench::fail($sformatf("re-read of %h after its third drop not locked", reread_log[position].line));
        if (drops[reread_log[position].line] > 3)
          bench::fail($sformatf("line %h dropped a fourth time", reread_log[position].line));
      end
    endfunction

    static function int count_missed_then_read();
      missed_then_read = 0;
      foreach (read_after_snoop[position])
        if (stores[read_after_snoop[position]].response_cycle != 0 && !stores[read_after_snoop[position]].hit)
          missed_then_read++;
      return missed_then_read;
    endfunction

    static function bit directory_idle();
      return active_stores.size() == 0 && response_queue.size() == 0;
    endfunction

  endclass

endpackage
