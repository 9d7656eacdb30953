// Sweep completion, flush walk, event counts and first failing addresses towards the registers
module rse_completion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            sweep_start,
  input  logic            cache_flush,
  output logic            busy,
  output logic            flushing,
  output logic            done,

  // engine state
  input  logic            pages_issued,
  input  logic [1:0]      trackers_idle,
  input  logic            table_empty,
  input  logic [1:0]      queues_empty,
  input  logic [1:0]      pending_empty,
  input  logic [3:0]      lanes_idle,

  // events of the ports
  input  logic [1:0]      line_sent,
  input  logic [1:0]      line_written,
  input  logic [1:0]      reread_issued,
  input  logic [1:0]      read_error,
  input  logic [41:0]     read_error_line,
  input  logic [1:0]      fill_error,
  input  logic [1:0][41:0] fill_error_line,
  input  logic [1:0]      write_error,
  input  logic [1:0][41:0] write_error_line,

  // events of the lanes
  input  logic [3:0][2:0] lane_revoked,
  input  logic [3:0][2:0] lane_miss,
  input  logic [3:0]      lane_fill,
  input  logic [3:0]      lane_fill_error,

  // towards the registers
  output logic            read_error_pulse,
  output logic [47:6]     read_error_addr,
  output logic            fill_error_pulse,
  output logic [47:6]     fill_error_addr,
  output logic            write_error_pulse,
  output logic [47:6]     write_error_addr,
  output logic [1:0]      lines_read_inc,
  output logic [1:0]      lines_written_inc,
  output logic [4:0]      revoked_inc,
  output logic [4:0]      miss_inc,
  output logic [2:0]      fill_inc,
  output logic [1:0]      reread_inc,
  output logic [1:0]      read_error_inc,
  output logic [2:0]      fill_error_inc,
  output logic [1:0]      write_error_inc
);

  // The flush walk takes 64 cycles in a lane, after up to two stations and the lane's own
  // input register.
  localparam int FLUSH_CYCLES = 72;

  // completion
  logic quiet;
  logic quiet_q;

  assign quiet = pages_issued && trackers_idle == 2'b11 && table_empty && queues_empty == 2'b11
                 && pending_empty == 2'b11 && lanes_idle == 4'b1111;

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet && busy && !sweep_start;
      done <= busy && quiet && quiet_q;
      if (sweep_start)
        busy <= 1'b1;
      else if (quiet && quiet_q)
        busy <= 1'b0;
    end

  // flush walk
  logic [6:0] flush_count;

  always_ff @(posedge clk)
    if (!rst_n)
      flush_count <= '0;
    else if (cache_flush)
      flush_count <= 7'(FLUSH_CYCLES);
    else if (flush_count != '0)
      flush_count <= flush_count - 7'd1;

  assign flushing = flush_count != '0;

  // event counts
  function automatic logic [1:0] count2(input logic [1:0] bits);
    count2 = {1'b0, bits[0]} + {1'b0, bits[1]};
  endfunction

  always_ff @(posedge clk)
    if (!rst_n) begin
      lines_read_inc <= '0;
      lines_written_inc <= '0;
      revoked_inc <= '0;
      miss_inc <= '0;
      fill_inc <= '0;
      reread_inc <= '0;
      read_error_inc <= '0;
      fill_error_inc <= '0;
      write_error_inc <= '0;
    end else begin
      lines_read_inc <= count2(line_sent);
      lines_written_inc <= count2(line_written);
      reread_inc <= count2(reread_issued);
      read_error_inc <= count2(read_error);
      write_error_inc <= count2(write_error);
      revoked_inc <= 5'(lane_revoked[0]) + 5'(lane_revoked[1]) + 5'(lane_revoked[2]) + 5'(lane_revoked[3]);
      miss_inc <= 5'(lane_miss[0]) + 5'(lane_miss[1]) + 5'(lane_miss[2]) + 5'(lane_miss[3]);
      fill_inc <= 3'(lane_fill[0]) + 3'(lane_fill[1]) + 3'(lane_fill[2]) + 3'(lane_fill[3]);
      fill_error_inc <= 3'(lane_fill_error[0]) + 3'(lane_fill_error[1]) + 3'(lane_fill_error[2])
                        + 3'(lane_fill_error[3]);
    end

  // first failing addresses, port 0 first when both fail together
  always_ff @(posedge clk)
    if (!rst_n) begin
      read_error_pulse <= 1'b0;
      fill_error_pulse <= 1'b0;
      write_error_pulse <= 1'b0;
    end else begin
      read_error_pulse <= read_error != 2'b00;
      fill_error_pulse <= fill_error != 2'b00;
      write_error_pulse <= write_error != 2'b00;
    end

  // The line of a read error comes from the table, already chosen between the ports.
  logic read_error_clk;
  logic fill_error_clk;
  logic write_error_clk;

  rse_clock_gate u_read_error_gate (
    .clk         (clk),
    .enable      (read_error != 2'b00),
    .test_enable (test_mode),
    .gated_clk   (read_error_clk)
  );

  rse_clock_gate u_fill_error_gate (
    .clk         (clk),
    .enable      (fill_error != 2'b00),
    .test_enable (test_mode),
    .gated_clk   (fill_error_clk)
  );

  rse_clock_gate u_write_error_gate (
    .clk         (clk),
    .enable      (write_error != 2'b00),
    .test_enable (test_mode),
    .gated_clk   (write_error_clk)
  );

  always_ff @(posedge read_error_clk)
    read_error_addr <= read_error_line;

  always_ff @(posedge fill_error_clk)
    fill_error_addr <= fill_error[0] ? fill_error_line[0] : fill_error_line[1];

  always_ff @(posedge write_error_clk)
    write_error_addr <= write_error[0] ? write_error_line[0] : write_error_line[1];

endmodule
