// AXI4 slave model of the memory fabric behind each port, with the write-back checks
package rse_fabric_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_tb_pkg::*;
  import rse_model_pkg::*;

  typedef struct packed {
    logic         arvalid;
    logic [3:0]   arid;
    logic [47:0]  araddr;
    logic [7:0]   arlen;
    logic         rready;
    logic         awvalid;
    logic [3:0]   awid;
    logic [47:0]  awaddr;
    logic         wvalid;
    logic [511:0] wdata;
    logic [3:0]   wuser;
    logic         bready;
  } port_outputs_t;

  typedef struct packed {
    logic         arready;
    logic         rvalid;
    logic [3:0]   rid;
    logic [511:0] rdata;
    logic [3:0]   ruser;
    logic [1:0]   rresp;
    logic         rlast;
    logic         awready;
    logic         wready;
    logic         bvalid;
    logic [3:0]   bid;
    logic [1:0]   bresp;
  } port_inputs_t;

  // Order in which the home serves the beats of its reads: strictly in AR order, any ready read
  // at random (R beats of different IDs interleave), or ready fills first and then the oldest
  // ready read, which returns each page burst's beats back to back.
  localparam int IN_ORDER = 0;
  localparam int ANY_ORDER = 1;
  localparam int FILLS_FIRST = 2;

  // Single-line reads the home accepts on one sweep ARID. A further read on that ID waits with
  // ARREADY low until the oldest one has returned its beat.
  localparam int READS_PER_ID = 8;

  // Latencies count from the AR handshake to the beat at the pins and from the later of the AW
  // and W handshakes to the B at the pins. A served beat spends transit cycles on its way. A
  // re-read latency, where set, applies to single-line reads issued while no read is locked.
  typedef struct {
    int     read_latency;
    int     reread_latency;
    int     fill_latency;
    int     latency_jitter;
    int     transit;
    int     order;
    int     serve_percent;
    int     serve_every;
    int     arready_percent;
    int     awready_percent;
    int     wready_percent;
    longint hold_write_until;
    longint hold_b_until;
    int     b_latency;
    int     b_jitter;
    int     exokay_percent;
  } fabric_config_t;

  fabric_config_t fabric_config [2];

  typedef struct {
    logic [3:0]    id;
    line_address_t line;
    int            beats;
    int            next;
    longint        ready;
    longint        snoops_before;
    bit            fill;
  } read_t;

  typedef struct {
    longint        due;
    logic [3:0]    id;
    line_t         value;
    logic [1:0]    resp;
    bit            last;
    line_address_t line;
    bit            fill;
  } beat_t;

  typedef struct {
    logic [511:0] data;
    logic [3:0]   user;
  } write_data_t;

  read_t       reads [2][$];
  beat_t       beats [2][$];
  int          sweep_id_reads [2][8];
  bit          sweep_id_page [2][8];
  line_address_t id_lines [2][16][$];
  bit          fill_id_busy [2][8];
  longint      fill_ar_cycle [2][8];
  bit          write_id_busy [2][16];
  bit          ar_waiting [2];
  logic [59:0] ar_payload [2];
  int          presented_write [2];
  logic [51:0] aw_payload [2];
  bit          w_waiting [2];
  logic [515:0] w_payload [2];
  int          aw_accepted [2][$];
  write_data_t w_accepted [2][$];
  int          aw_presented_count [2];
  int          w_presented_count [2];
  int          aw_accepted_count [2];
  int          w_accepted_count [2];
  int          b_queue [2][$];
  int          b_presented [2];
  logic [3:0]  last_beat_id [2];
  bit          last_beat_open [2];
  bit          holdoff;

  class fabric;

    static function fabric_config_t default_fabric();
      fabric_config_t settings;
      settings.read_latency = 40;
      settings.reread_latency = 0;
      settings.fill_latency = 60;
      settings.latency_jitter = 0;
      settings.transit = 4;
      settings.order = FILLS_FIRST;
      settings.serve_percent = 100;
      settings.serve_every = 1;
      settings.arready_percent = 100;
      settings.awready_percent = 100;
      settings.wready_percent = 100;
      settings.hold_write_until = 0;
      settings.hold_b_until = 0;
      settings.b_latency = 30;
      settings.b_jitter = 0;
      settings.exokay_percent = 0;
      return settings;
    endfunction

    static function void fabric_reset();
      for (int port = 0; port < 2; port++) begin
        reads[port].delete();
        beats[port].delete();
        for (int id = 0; id < 8; id++) begin
          sweep_id_reads[port][id] = 0;
          sweep_id_page[port][id] = 0;
          fill_id_busy[port][id] = 0;
        end
        for (int id = 0; id < 16; id++) begin
          write_id_busy[port][id] = 0;
          id_lines[port][id].delete();
        end
        ar_waiting[port] = 0;
        ar_payload[port] = '0;
        presented_write[port] = -1;
        aw_payload[port] = '0;
        w_waiting[port] = 0;
        w_payload[port] = '0;
        aw_accepted[port].delete();
        w_accepted[port].delete();
        aw_presented_count[port] = 0;
        w_presented_count[port] = 0;
        aw_accepted_count[port] = 0;
        w_accepted_count[port] = 0;
        b_queue[port].delete();
        b_presented[port] = -1;
        last_beat_id[port] = '0;
        last_beat_open[port] = 0;
        lane_turn[port] = 0;
      end
      holdoff = 0;

      // The home completes or drops every engine write at the reset, so no B and no snp_done
      // follows for a write still open.
      open_writes.delete();
      fabric_events.delete();
      fill_requests.delete();
      fill_returns.delete();
      sweep_active = 0;
    endfunction

    static function bit read_blocked(line_address_t line, longint snoops_before);
      return open_store.exists(line) && open_store[line] <= snoops_before;
    endfunction

    // A read is served only once every older read of its ID has left, so beats of one ID keep
    // AR order whatever the latencies.
    static function bit serve_ready(int port, int index);
      read_t read;
      read = reads[port][index];
      for (int older = 0; older < index; older++)
        if (reads[port][older].id == read.id)
          return 0;
      return read.ready <= cycle && !read_blocked(read.line + line_address_t'(read.next), read.snoops_before);
    endfunction

    static function bit sweep_id_full(int port, port_outputs_t pins);
      return !pins.arid[3] && sweep_id_reads[port][pins.arid[2:0]] >= READS_PER_ID;
    endfunction

    static function void accept_read(int port, port_outputs_t pins, fabric_config_t settings);
      read_t         read;
      line_address_t line;
      int            latency;
      line = pins.araddr[47:6];
      if (pins.araddr[5:0] != 6'd0)
        bench::fail($sformatf("port %0d: ARADDR %h not 64-byte aligned", port, pins.araddr));
      read.id = pins.arid;
      read.line = line;
      read.beats = int'(pins.arlen) + 1;
      read.next = 0;
      read.snoops_before = snoops_accepted;
      read.fill = pins.arid[3];
      if (!pins.arid[3]) begin
        if (!sweep_active)
          bench::fail($sformatf("port %0d: sweep read of %h with no sweep running", port, line));
        if (sweep_id_page[port][pins.arid[2:0]])
          bench::fail($sformatf("port %0d: ARID %0d reused before the last beat of its page burst", port, pins.arid));
        else if (pins.arlen == 8'd63 && sweep_id_reads[port][pins.arid[2:0]] != 0)
          bench::fail($sformatf("port %0d: page burst on ARID %0d, which has %0d single-line reads outstanding", port,
                         pins.arid, sweep_id_reads[port][pins.arid[2:0]]));
        sweep_id_reads[port][pins.arid[2:0]]++;
        sweep_id_page[port][pins.arid[2:0]] = pins.arlen == 8'd63;
        if (!bench::line_in_sweep(line))
          bench::fail($sformatf("port %0d: sweep read of %h outside the range", port, line));
        else if (int'(line[6]) != port)
          bench::fail($sformatf("port %0d: page of line %h belongs to the other port", port, line));
        if (pins.arlen == 8'd63) begin
          if (line[5:0] != 6'd0)
            bench::fail($sformatf("port %0d: page burst at %h not 4 KiB aligned", port, pins.araddr));
          observed.page_reads++;
          page_read_cycle[longint'(line[41:6])] = cycle;
          if (page_bursts.exists(longint'(line[41:6])))
            bench::fail($sformatf("port %0d: page %h read twice in one sweep", port, line[41:6]));
          page_bursts[longint'(line[41:6])] = 1;
        end else if (pins.arlen == 8'd0) begin
          observed.rereads++;
          reread_cycle[line] = cycle;
          reread_log.push_back('{line: line, cycle: cycle, locked: lock_open});
        end else begin
          bench::fail($sformatf("port %0d: sweep read with ARLEN %0d", port, pins.arlen));
        end
        latency = settings.read_latency;
        if (pins.arlen == 8'd0 && !lock_open && settings.reread_latency != 0)
          latency = settings.reread_latency;
        fabric_events.push_back('{kind: EVENT_READ, line: line, cycle: cycle, single: pins.arlen == 8'd0});
      end else begin
        if (pins.arlen != 8'd0)
          bench::fail($sformatf("port %0d: fill with ARLEN %0d", port, pins.arlen));
        if (!model::bitmap_line_in_window(line))
          bench::fail($sformatf("port %0d: fill of %h outside the bitmap of the heap window", port, line));
        if (fill_id_busy[port][pins.arid[2:0]])
          bench::fail($sformatf("port %0d: fill ARID %h reused before its beat", port, pins.arid));
        fill_id_busy[port][pins.arid[2:0]] = 1;
        fill_ar_cycle[port][pins.arid[2:0]] = cycle;
        fill_requests.push_back('{lane: 2 * port + int'(pins.arid[2]), line: line});
        observed.fills++;
        latency = settings.fill_latency;
      end
      latency = latency + bench::random_below(settings.latency_jitter + 1) - settings.transit;
      if (latency < 0)
        latency = 0;
      read.ready = cycle + latency;
      for (int beat = 0; beat < read.beats; beat++)
        id_lines[port][pins.arid].push_back(line + line_address_t'(beat));
      bench::trace_line($sformatf("port %0d AR id %h line %h len %0d", port, pins.arid, line, pins.arlen));
      reads[port].push_back(read);
      observed.last_activity = cycle;
    endfunction

    // One beat per cycle leaves the home. Its data is taken from memory now, so a store performed
    // later does not reach a beat already on its way.
    static function void serve_read(int port, fabric_config_t settings);
      int            eligible [$];
      int            chosen;
      read_t         read;
      beat_t         beat;
      line_address_t line;
      if (settings.serve_every > 1 && cycle % settings.serve_every != 0)
        return;
      if (!bench::chance(settings.serve_percent))
        return;
      chosen = -1;
      case (settings.order)
        IN_ORDER:
          if (reads[port].size() != 0 && serve_ready(port, 0))
            chosen = 0;
        ANY_ORDER: begin
          for (int index = 0; index < reads[port].size(); index++)
            if (serve_ready(port, index))
              eligible.push_back(index);
          if (eligible.size() != 0)
            chosen = eligible[bench::random_below(eligible.size())];
        end
        default: begin
          for (int index = 0; index < reads[port].size(); index++)
            if (chosen < 0 && reads[port][index].fill && serve_ready(port, index))
              chosen = index;
          for (int index = 0; index < reads[port].size(); index++)
            if (chosen < 0 && serve_ready(port, index))
              chosen = index;
        end
      endcase
      if (chosen < 0)
        return;
      read = reads[port][chosen];
      line = read.line + line_address_t'(read.next);
      beat.value = bench::memory_read(line);
      beat.fill = read.fill;
      beat.id = read.id;
      beat.line = line;
      beat.last = read.next == read.beats - 1;
      beat.resp = OKAY;
      if (read.fill && fill_error.exists(line))
        beat.resp = fill_error[line];
      if (read.fill && fill_error_once.exists(line)) begin
        beat.resp = fill_error_once[line];
        fill_error_once.delete(line);
        fill_failed_once[line] = cycle + settings.transit;
      end
      if (!read.fill && read_error.exists(line))
        beat.resp = read_error[line];
      if (beat.resp == OKAY && bench::chance(settings.exokay_percent))
        beat.resp = EXOKAY;
      if (beat.resp[1]) begin
        beat.value.data = bench::random_line_data();
        beat.value.tags = 4'(bench::random64());
      end
      fabric_events.push_back('{kind: read.fill ? EVENT_FILL : EVENT_SERVE, line: line, cycle: cycle,
                                single: read.beats == 1});
      beat.due = cycle + settings.transit;
      beats[port].push_back(beat);
      reads[port][chosen].next++;
      if (reads[port][chosen].next == read.beats)
        reads[port].delete(chosen);
    endfunction

    static function void deliver_beat(int port, beat_t beat);
      observed.last_activity = cycle;
      bench::trace_line($sformatf("port %0d R id %h line %h resp %0d tags %b%s", port, beat.id, beat.line, beat.resp,
                                  beat.value.tags, beat.last ? " last" : ""));

      // beat against the reads of its ID, in AR order
      if (id_lines[port][beat.id].size() == 0)
        bench::fail($sformatf("port %0d: R beat of ID %h for line %h with no read outstanding", port, beat.id,
                       beat.line));
      else if (id_lines[port][beat.id][0] != beat.line)
        bench::fail($sformatf("port %0d: R beat of ID %h for line %h out of AR order, line %h is due first", port,
                       beat.id, beat.line, id_lines[port][beat.id][0]));
      else
        void'(id_lines[port][beat.id].pop_front());

      if (last_beat_open[port] && beat.id != last_beat_id[port])
        observed.interleaved_beats++;
      last_beat_id[port] = beat.id;
      last_beat_open[port] = !beat.last;
      if (beat.fill) begin
        observed.fill_beats++;
        fill_id_busy[port][beat.id[2:0]] = 0;
        fill_returns.push_back('{lane: 2 * port + int'(beat.id[2]), latency: cycle - fill_ar_cycle[port][beat.id[2:0]]});
        if (beat.resp[1]) begin
          observed.fill_error_beats++;
          if (!observed.fill_error_seen) begin
            observed.fill_error_seen = 1;
            observed.first_fill_error = beat.line;
          end
          if (observed.first_error_cycle == 0)
            observed.first_error_cycle = cycle;
        end
        return;
      end
      observed.sweep_beats++;
      if (observed.first_beat < 0)
        observed.first_beat = cycle;
      observed.last_beat = cycle;
      port_beats[port]++;
      if (port_first_beat[port] < 0)
        port_first_beat[port] = cycle;
      port_last_beat[port] = cycle;
      beat_cycle[beat.line] = cycle;
      beat_value[beat.line] = beat.value;
      if (!first_beat_cycle.exists(beat.line))
        first_beat_cycle[beat.line] = cycle;
      beat_lane[beat.line] = 2 * port + lane_turn[port];
      lane_turn[port] = 1 - lane_turn[port];
      if (beat.last && sweep_id_reads[port][beat.id[2:0]] != 0) begin
        sweep_id_reads[port][beat.id[2:0]]--;
        sweep_id_page[port][beat.id[2:0]] = 0;
      end
      if (beat.resp[1]) begin
        observed.read_error_beats++;
        read_error_lines[beat.line] = 1;
        if (!observed.read_error_seen) begin
          observed.read_error_seen = 1;
          observed.first_read_error = beat.line;
        end
      end else begin
        observed.lookups += model::lookup_count(beat.value);
      end
    endfunction

    static function int present_write(int port, port_outputs_t pins);
      write_t        write;
      line_address_t line;
      int            latency;
      line = pins.awaddr[47:6];
      if (pins.awaddr[5:0] != 6'd0)
        bench::fail($sformatf("port %0d: AWADDR %h not 64-byte aligned", port, pins.awaddr));
      if (!sweep_active)
        bench::fail($sformatf("port %0d: write-back of %h with no sweep running", port, line));
      if (!bench::line_in_sweep(line))
        bench::fail($sformatf("port %0d: write-back of %h outside the range", port, line));
      else if (int'(line[6]) != port)
        bench::fail($sformatf("port %0d: write-back of %h, which the other port reads", port, line));
      if (write_id_busy[port][pins.awid])
        bench::fail($sformatf("port %0d: AWID %0d in use until its B", port, pins.awid));
      write_id_busy[port][pins.awid] = 1;
      if (released_store.exists(line))
        bench::fail($sformatf("port %0d: write-back of %h after a snoop response released the store", port, line));
      if (w_accepted_count[port] != aw_presented_count[port])
        bench::fail($sformatf("port %0d: next AW presented before the previous W was accepted", port));
      aw_presented_count[port]++;
      bench::trace_line($sformatf("port %0d AW id %0d line %h", port, pins.awid, line));
      write.line = line;
      write.port = port;
      write.id = int'(pins.awid);
      write.present_cycle = cycle;
      write.perform_cycle = 0;
      write.b_due = 0;
      write.b_cycle = 0;
      write.performed = 0;
      write.b_seen = 0;
      write.done_seen = 0;
      write.done_cycle = 0;
      write.late = 0;
      write.done_overdue = 0;
      write.bresp = OKAY;
      writes.push_back(write);
      open_writes.push_back(writes.size() - 1);
      fabric_events.push_back('{kind: EVENT_WRITE, line: line, cycle: cycle, single: 1});
      observed.writes++;
      observed.last_activity = cycle;
      if (latency_lines.exists(line) && beat_cycle.exists(line)) begin
        latency = int'(cycle - beat_cycle[line]);
        wb_latency_count[beat_lane[line]]++;
        if (latency > wb_latency_max[beat_lane[line]])
          wb_latency_max[beat_lane[line]] = latency;
      end
      return writes.size() - 1;
    endfunction

    // The home performs the write when both its AW and its W have been accepted. Its data must be
    // exactly the memory's current line with the reference model's tags.
    static function void perform_write(int port, int index, write_data_t data, fabric_config_t settings);
      line_address_t line;
      line_t         current;
      line_t         expected;
      line = writes[index].line;
      current = bench::memory_read(line);
      expected = model::swept(current);
      if (write_count.exists(line) && write_count[line] != 0)
        bench::fail($sformatf("port %0d: line %h written back twice in one sweep", port, line));
      if (read_error.exists(line))
        bench::fail($sformatf("port %0d: write-back of %h, whose read failed", port, line));
      if (model::needs_failed_fill(current))
        bench::fail($sformatf("port %0d: write-back of %h, which needs a failed fill", port, line));
      if (released_store.exists(line))
        bench::fail($sformatf("port %0d: write-back of %h performed after its store was released", port, line));
      if (data.data != current.data)
        bench::fail($sformatf("port %0d: write-back of %h carries data that memory does not hold (stale or corrupt)",
                       port, line));
      else if (data.user != expected.tags)
        bench::fail($sformatf("port %0d: write-back of %h with tags %b, reference %b (read %b)", port, line,
                       data.user, expected.tags, current.tags));
      else if (expected.tags == current.tags)
        bench::fail($sformatf("port %0d: write-back of %h, which the sweep does not change", port, line));
      observed.revoked += $countones(current.tags & ~data.user);
      if (write_count.exists(line))
        write_count[line]++;
      else
        write_count[line] = 1;
      if (write_error.exists(line))
        writes[index].bresp = write_error[line];
      else if (bench::chance(settings.exokay_percent))
        writes[index].bresp = EXOKAY;
      else
        writes[index].bresp = OKAY;
      if (!writes[index].bresp[1])
        memory[line] = '{tags: data.user, data: data.data};
      writes[index].performed = 1;
      writes[index].perform_cycle = cycle;
      writes[index].b_due = cycle + settings.b_latency + bench::random_below(settings.b_jitter + 1);
      b_queue[port].push_back(index);
      observed.last_activity = cycle;
    endfunction

    static function void take_b(int port, int index);
      bench::trace_line($sformatf("port %0d B id %0d line %h", port, writes[index].id, writes[index].line));
      writes[index].b_seen = 1;
      writes[index].b_cycle = cycle;
      write_id_busy[port][writes[index].id] = 0;
      observed.b_responses++;
      observed.last_activity = cycle;
      if (writes[index].bresp[1]) begin
        observed.b_errors++;
        if (!observed.write_error_seen) begin
          observed.write_error_seen = 1;
          observed.first_write_error = writes[index].line;
        end
        if (observed.first_error_cycle == 0)
          observed.first_error_cycle = cycle;
      end
    endfunction

    // One cycle of a port: the pins of the engine as they are in this cycle, and the bench's own
    // pins for this cycle, which the engine samples at the next clock edge.
    static function void fabric_step(int port, port_outputs_t pins, inout port_inputs_t drive);
      fabric_config_t settings;
      beat_t          beat;
      int             best;
      settings = fabric_config[port];

      // read address
      drive.arready = bench::chance(settings.arready_percent);
      if (pins.arvalid && sweep_id_full(port, pins)) begin
        drive.arready = 1'b0;
        bench::trace_line($sformatf("port %0d AR id %h held, %0d reads of that ID outstanding", port, pins.arid,
                                    READS_PER_ID));
      end
      if (pins.arvalid) begin
        if (ar_waiting[port] && {pins.arid, pins.araddr, pins.arlen} != ar_payload[port])
          bench::fail($sformatf("port %0d: AR payload changed before ARREADY", port));
        ar_payload[port] = {pins.arid, pins.araddr, pins.arlen};
        if (drive.arready) begin
          accept_read(port, pins, settings);
          ar_waiting[port] = 0;
        end else begin
          ar_waiting[port] = 1;
          holdoff = 1;
        end
      end else begin
        if (ar_waiting[port])
          bench::fail($sformatf("port %0d: ARVALID fell before ARREADY", port));
        ar_waiting[port] = 0;
      end

      // read data
      serve_read(port, settings);
      if (beats[port].size() != 0 && beats[port][0].due <= cycle) begin
        beat = beats[port][0];
        drive.rvalid = 1'b1;
        drive.rid = beat.id;
        drive.rdata = beat.value.data;
        drive.ruser = beat.value.tags;
        drive.rresp = beat.resp;
        drive.rlast = beat.last;
        if (pins.rready) begin
          deliver_beat(port, beat);
          void'(beats[port].pop_front());
        end
      end else begin
        drive.rvalid = 1'b0;
        drive.rid = 4'(bench::random64());
        drive.rdata = bench::random_line_data();
        drive.ruser = 4'(bench::random64());
        drive.rresp = 2'(bench::random64());
        drive.rlast = 1'(bench::random64());
      end

      // write address and data
      drive.awready = cycle >= settings.hold_write_until && bench::chance(settings.awready_percent);
      drive.wready = cycle >= settings.hold_write_until && bench::chance(settings.wready_percent);
      if (pins.awvalid) begin
        if (presented_write[port] < 0)
          presented_write[port] = present_write(port, pins);
        else if ({pins.awid, pins.awaddr} != aw_payload[port])
          bench::fail($sformatf("port %0d: AW payload changed before AWREADY", port));
        aw_payload[port] = {pins.awid, pins.awaddr};
        if (drive.awready) begin
          aw_accepted[port].push_back(presented_write[port]);
          aw_accepted_count[port]++;
          presented_write[port] = -1;
        end else begin
          holdoff = 1;
        end
      end else if (presented_write[port] >= 0) begin
        bench::fail($sformatf("port %0d: AWVALID fell before AWREADY", port));
        presented_write[port] = -1;
      end
      if (pins.wvalid) begin
        if (w_waiting[port]) begin
          if ({pins.wuser, pins.wdata} != w_payload[port])
            bench::fail($sformatf("port %0d: W payload changed before WREADY", port));
        end else begin
          if (aw_accepted_count[port] + (presented_write[port] >= 0 ? 1 : 0) <= w_presented_count[port])
            bench::fail($sformatf("port %0d: W presented without its AW", port));
          w_presented_count[port]++;
        end
        w_payload[port] = {pins.wuser, pins.wdata};
        if (drive.wready) begin
          w_accepted[port].push_back('{data: pins.wdata, user: pins.wuser});
          w_accepted_count[port]++;
          w_waiting[port] = 0;
        end else begin
          w_waiting[port] = 1;
          holdoff = 1;
        end
      end else begin
        if (w_waiting[port])
          bench::fail($sformatf("port %0d: WVALID fell before WREADY", port));
        w_waiting[port] = 0;
      end
      while (aw_accepted[port].size() != 0 && w_accepted[port].size() != 0)
        perform_write(port, aw_accepted[port].pop_front(), w_accepted[port].pop_front(), settings);

      // write response, earliest due first, so that B can return out of order
      if (b_presented[port] < 0 && cycle >= settings.hold_b_until) begin
        best = -1;
        for (int index = 0; index < b_queue[port].size(); index++)
          if (writes[b_queue[port][index]].b_due <= cycle)
            if (best < 0 || writes[b_queue[port][index]].b_due < writes[b_queue[port][best]].b_due)
              best = index;
        if (best >= 0) begin
          b_presented[port] = b_queue[port][best];
          b_queue[port].delete(best);
        end
      end
      if (b_presented[port] >= 0) begin
        drive.bvalid = 1'b1;
        drive.bid = 4'(writes[b_presented[port]].id);
        drive.bresp = writes[b_presented[port]].bresp;
        if (pins.bready) begin
          take_b(port, b_presented[port]);
          b_presented[port] = -1;
        end
      end else begin
        drive.bvalid = 1'b0;
        drive.bid = 4'(bench::random64());
        drive.bresp = 2'(bench::random64());
      end
    endfunction

    static function bit fabric_idle();
      for (int port = 0; port < 2; port++)
        if (reads[port].size() != 0 || beats[port].size() != 0 || b_queue[port].size() != 0
            || b_presented[port] >= 0 || presented_write[port] >= 0)
          return 0;
      return 1;
    endfunction

  endclass

endpackage
