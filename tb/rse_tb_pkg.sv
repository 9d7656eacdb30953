// Shared state of the top-level testbench
package rse_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [41:0] line_address_t;

  typedef struct packed {
    logic [3:0]   tags;
    logic [511:0] data;
  } line_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // time and reports
  longint cycle;
  int error_count;
  bit trace;

  // random numbers
  // The bench draws every random value from its own generator, so that the stimulus is the same
  // in every simulator and does not depend on $urandom or on the start state.
  longint unsigned random_state;

  // memory behind both fabric ports
  line_t memory [line_address_t];

  // sweep configuration as programmed
  logic [47:0]   page_base;
  int            page_count;
  logic [47:0]   heap_base;
  logic [47:0]   heap_limit;
  line_address_t bitmap_base;

  // error injection, by line address
  logic [1:0] read_error [line_address_t];
  logic [1:0] fill_error [line_address_t];
  logic [1:0] fill_error_once [line_address_t];
  longint     fill_failed_once [line_address_t];
  logic [1:0] write_error [line_address_t];

  // stores of the directory model
  typedef enum int {
    STORE_WAITING,
    STORE_OFFERED,
    STORE_ACCEPTED,
    STORE_HELD,
    STORE_RELEASED,
    STORE_PERFORMED
  } store_state_t;

  typedef struct {
    line_address_t line;
    line_t         value;
    store_state_t  state;
    longint        not_before;
    longint        accept_cycle;
    longint        accept_index;
    longint        response_cycle;
    longint        perform_at;
    bit            expect_hit;
    bit            expect_miss;
    bit            idle_at_accept;
    bit            hit;
    bit            wb;
    bit            overdue;
  } store_t;

  store_t stores [$];
  int     active_stores [$];
  longint snoops_accepted;
  longint open_store [line_address_t];
  bit     released_store [line_address_t];

  // write-backs seen at the fabric ports
  typedef struct {
    line_address_t line;
    int            port;
    int            id;
    longint        present_cycle;
    longint        perform_cycle;
    longint        b_due;
    longint        b_cycle;
    bit            performed;
    bit            b_seen;
    bit            done_seen;
    longint        done_cycle;
    bit            late;
    bit            done_overdue;
    logic [1:0]    bresp;
  } write_t;

  write_t writes [$];
  int     open_writes [$];

  // events for stores triggered by the fabric's traffic
  typedef enum int {
    EVENT_SERVE,
    EVENT_READ,
    EVENT_FILL,
    EVENT_WRITE
  } event_kind_t;

  typedef struct {
    event_kind_t   kind;
    line_address_t line;
    longint        cycle;
    bit            single;
  } fabric_event_t;

  fabric_event_t fabric_events [$];

  // fills at the pins in this cycle, with the lane from the ARID
  typedef struct {
    int            lane;
    line_address_t line;
  } fill_request_t;

  typedef struct {
    int     lane;
    longint latency;
  } fill_return_t;

  fill_request_t fill_requests [$];
  fill_return_t  fill_returns [$];

  // records of the running sweep
  bit            sweep_active;
  line_t         start_value [line_address_t];
  int            write_count [line_address_t];
  bit            stored [line_address_t];
  line_t         stored_value [line_address_t];
  longint        beat_cycle [line_address_t];
  line_t         beat_value [line_address_t];
  longint        first_beat_cycle [line_address_t];
  longint        reread_cycle [line_address_t];
  longint        page_read_cycle [longint];
  bit            lock_open;

  typedef struct {
    line_address_t line;
    longint        cycle;
    bit            locked;
  } reread_t;

  typedef struct {
    line_address_t line;
    longint        accept_cycle;
  } snoop_hit_t;

  reread_t       reread_log [$];
  snoop_hit_t    hit_log [$];
  int            beat_lane [line_address_t];
  int            snoop_drops [line_address_t];
  bit            read_error_lines [line_address_t];
  int            page_bursts [longint];

  typedef struct {
    int            page_reads;
    int            rereads;
    int            fills;
    int            sweep_beats;
    int            fill_beats;
    int            read_error_beats;
    int            fill_error_beats;
    int            writes;
    int            b_responses;
    int            b_errors;
    int            revoked;
    int            lookups;
    int            hit_responses;
    int            wb_responses;
    int            interleaved_beats;
    longint        first_beat;
    longint        last_beat;
    longint        last_activity;
    longint        first_error_cycle;
    bit            read_error_seen;
    bit            fill_error_seen;
    bit            write_error_seen;
    line_address_t first_read_error;
    line_address_t first_fill_error;
    line_address_t first_write_error;
  } observed_t;

  observed_t observed;
  int        port_beats [2];
  longint    port_first_beat [2];
  longint    port_last_beat [2];
  int        lane_turn [2];

  // latencies at the pins, by lane
  bit latency_lines [line_address_t];
  int wb_latency_max [4];
  int wb_latency_count [4];
  int snoop_latency_max [4];
  int snoop_latency_count [4];
  int snoop_latency_worst;

  class bench;

    static function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count == 40)
        $display("ERROR later errors are counted but not printed");
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    static function void trace_line(string message);
      if (trace)
        $display("cycle %0d: %s", cycle, message);
    endfunction

    static function void seed_random(int seed);
      random_state = 64'h1234_5678_9ABC_DEF1 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    static function longint unsigned random64();
      longint unsigned value;
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      value = random_state;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    static function int random_below(int limit);
      longint unsigned value;
      if (limit <= 0)
        return 0;
      value = random64() % 64'(limit);
      return int'(value);
    endfunction

    static function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [511:0] random_line_data();
      logic [511:0] value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = random64();
      return value;
    endfunction

    static function line_t memory_read(line_address_t line);
      if (!memory.exists(line)) begin
        fail($sformatf("read of line %h, which the bench does not hold", line));
        return '0;
      end
      return memory[line];
    endfunction

    static function bit line_in_sweep(line_address_t line);
      longint first;
      longint page;
      first = longint'(page_base[47:12]);
      page = longint'(line[41:6]);
      return page >= first && page < first + page_count;
    endfunction

    static function line_address_t sweep_line(int page, int line);
      return line_address_t'(page_base[47:12] + 36'(page)) * 64 + line_address_t'(line);
    endfunction

    static function bit engine_quiet();
      return !sweep_active && open_writes.size() == 0;
    endfunction

    static function void clear_latencies();
      latency_lines.delete();
      for (int lane = 0; lane < 4; lane++) begin
        wb_latency_max[lane] = 0;
        wb_latency_count[lane] = 0;
        snoop_latency_max[lane] = 0;
        snoop_latency_count[lane] = 0;
      end
      snoop_latency_worst = 0;
    endfunction

    static function void sweep_begin();
      observed = '{default: 0};
      observed.first_beat = -1;
      for (int port = 0; port < 2; port++) begin
        port_beats[port] = 0;
        port_first_beat[port] = -1;
        port_last_beat[port] = -1;
      end
      start_value.delete();
      write_count.delete();
      stored.delete();
      stored_value.delete();
      beat_cycle.delete();
      beat_value.delete();
      first_beat_cycle.delete();
      reread_cycle.delete();
      page_read_cycle.delete();
      reread_log.delete();
      hit_log.delete();
      read_error_lines.delete();
      beat_lane.delete();
      snoop_drops.delete();
      page_bursts.delete();
      for (int page = 0; page < page_count; page++)
        for (int line = 0; line < 64; line++)
          start_value[sweep_line(page, line)] = memory_read(sweep_line(page, line));
      sweep_active = 1;
    endfunction

    static function void clear_records();
      stores.delete();
      active_stores.delete();
      open_store.delete();
      released_store.delete();
      writes.delete();
      open_writes.delete();
      fabric_events.delete();
      fill_requests.delete();
      fill_returns.delete();
      read_error.delete();
      fill_error.delete();
      fill_error_once.delete();
      fill_failed_once.delete();
      write_error.delete();
      snoops_accepted = 0;
      sweep_active = 0;
      page_count = 0;
      page_base = '0;
      heap_base = '0;
      heap_limit = '0;
      bitmap_base = '0;
      for (int port = 0; port < 2; port++)
        lane_turn[port] = 0;
      clear_latencies();
    endfunction

  endclass

endpackage
