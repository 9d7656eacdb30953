// Fabric model on its own, driven from its pin structures, without the engine
`timescale 1ns/1ps
module rse_fabric_tb;

  import rse_tb_pkg::*;
  import rse_fabric_pkg::*;

  localparam logic [47:0] PAGE_BASE = 48'h0000_2000_0000;

  typedef struct {
    logic [3:0]    id;
    line_address_t line;
    logic [7:0]    length;
    int            latency;
  } request_t;

  typedef struct {
    logic [3:0]    id;
    line_address_t line;
  } arrival_t;

  string         test;
  port_outputs_t pins;
  port_inputs_t  drive;
  request_t      requests [$];
  arrival_t      arrivals [$];
  line_address_t data_line [logic [511:0]];
  longint        held_cycles;

  function automatic line_address_t line_of(int index);
    return line_address_t'(PAGE_BASE[47:6]) + line_address_t'(index);
  endfunction

  function automatic void queue_read(logic [3:0] id, int index, logic [7:0] length, int latency);
    requests.push_back('{id: id, line: line_of(index), length: length, latency: latency});
  endfunction

  // One cycle of port 0: the next queued AR is presented and held until ARREADY, and every R
  // beat is taken at once.
  function automatic void step();
    pins = '0;
    pins.rready = 1'b1;
    pins.bready = 1'b1;
    if (requests.size() != 0) begin
      fabric_config[0].read_latency = requests[0].latency;
      pins.arvalid = 1'b1;
      pins.arid = requests[0].id;
      pins.araddr = {requests[0].line, 6'd0};
      pins.arlen = requests[0].length;
    end
    fabric::fabric_step(0, pins, drive);
    if (pins.arvalid && drive.arready)
      void'(requests.pop_front());
    else if (pins.arvalid)
      held_cycles++;
    if (drive.rvalid)
      arrivals.push_back('{id: drive.rid, line: data_line[drive.rdata]});
    cycle++;
  endfunction

  function automatic void run_until_idle();
    for (int count = 0; count < 2000 && !(requests.size() == 0 && fabric::fabric_idle()); count++)
      step();
    if (requests.size() != 0 || !fabric::fabric_idle())
      bench::fail("the model did not drain within 2000 cycles");
  endfunction

  // Lines of one ID in the order that their beats arrived
  function automatic string arrived_lines(logic [3:0] id);
    string text;
    text = "";
    foreach (arrivals[index])
      if (arrivals[index].id == id)
        text = {text, $sformatf(" %0d", int'(arrivals[index].line - line_of(0)))};
    return text;
  endfunction

  function automatic void expect_lines(logic [3:0] id, string expected);
    if (arrived_lines(id) != expected)
      bench::fail($sformatf("ID %h returned lines%s, expected%s", id, arrived_lines(id), expected));
  endfunction

  // Three reads on ID 2 whose latencies fall, so each later one is ready first, and two on ID 3
  // that are ready before any of them. ID 2 must keep AR order and ID 3 must pass it.
  task automatic run_orders();
    fabric_config[0].order = ANY_ORDER;
    queue_read(4'h2, 10, 8'd0, 60);
    queue_read(4'h2, 11, 8'd0, 30);
    queue_read(4'h2, 12, 8'd0, 8);
    queue_read(4'h3, 20, 8'd0, 8);
    queue_read(4'h3, 21, 8'd0, 8);
    queue_read(4'h0, 0, 8'd63, 40);
    run_until_idle();
    expect_lines(4'h2, " 10 11 12");
    expect_lines(4'h3, " 20 21");
    if (arrivals.size() != 69)
      bench::fail($sformatf("%0d beats arrived, 69 expected", arrivals.size()));
    if (arrivals[0].id != 4'h3)
      bench::fail("the reads of ID 3 did not pass those of ID 2");
    if (observed.interleaved_beats == 0)
      bench::fail("no beat of another ID came between the page burst's beats");
    $display("ID 2:%s  ID 3:%s  interleaved beats %0d", arrived_lines(4'h2), arrived_lines(4'h3),
             observed.interleaved_beats);
  endtask

  // Ten single-line reads on one ID: the ninth waits until the first beat has arrived.
  task automatic run_depth();
    string expected;
    expected = "";
    for (int index = 0; index < 10; index++) begin
      queue_read(4'h5, 30 + index, 8'd0, 40);
      expected = {expected, $sformatf(" %0d", 30 + index)};
    end
    run_until_idle();
    expect_lines(4'h5, expected);
    if (held_cycles < 30)
      bench::fail($sformatf("the ninth read on ID 5 waited %0d cycles, not its first read's latency", held_cycles));
    $display("ID 5:%s  AR held %0d cycles", arrived_lines(4'h5), held_cycles);
  endtask

  // Two reads on ID 2, then the second one's beat handed to the engine first
  task automatic run_beat_order();
    queue_read(4'h2, 10, 8'd0, 40);
    queue_read(4'h2, 11, 8'd0, 40);
    step();
    step();
    fabric::deliver_beat(0, '{due: cycle, id: 4'h2, value: memory[line_of(11)], resp: OKAY, last: 1'b1,
                              line: line_of(11), fill: 1'b0});
  endtask

  task automatic run_stray_beat();
    fabric::deliver_beat(0, '{due: cycle, id: 4'h4, value: memory[line_of(10)], resp: OKAY, last: 1'b1,
                              line: line_of(10), fill: 1'b0});
  endtask

  task automatic run_page_reuse();
    queue_read(4'h1, 0, 8'd63, 40);
    queue_read(4'h1, 128, 8'd63, 40);
    run_until_idle();
  endtask

  task automatic run_single_on_page();
    queue_read(4'h1, 0, 8'd63, 40);
    queue_read(4'h1, 10, 8'd0, 40);
    run_until_idle();
  endtask

  task automatic run_page_on_single();
    queue_read(4'h1, 10, 8'd0, 40);
    queue_read(4'h1, 0, 8'd63, 40);
    run_until_idle();
  endtask

  initial begin
    cycle = 0;
    error_count = 0;
    trace = $test$plusargs("trace");
    bench::seed_random(1);
    bench::clear_records();
    fabric::fabric_reset();
    fabric_config[0] = fabric::default_fabric();
    fabric_config[1] = fabric::default_fabric();
    held_cycles = 0;

    // three pages of distinct lines, of which pages 0 and 2 belong to port 0
    page_base = PAGE_BASE;
    page_count = 3;
    memory.delete();
    for (int index = 0; index < 192; index++) begin
      memory[line_of(index)] = '{tags: 4'(index), data: bench::random_line_data()};
      data_line[memory[line_of(index)].data] = line_of(index);
    end
    sweep_active = 1;

    if (!$value$plusargs("case=%s", test))
      test = "orders";
    case (test)
      "orders": run_orders();
      "depth": run_depth();
      "beat_order": run_beat_order();
      "stray_beat": run_stray_beat();
      "page_reuse": run_page_reuse();
      "single_on_page": run_single_on_page();
      "page_on_single": run_page_on_single();
      default: bench::fail($sformatf("unknown case %s", test));
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
