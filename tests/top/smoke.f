rtl/rse_pkg.sv
rtl/lane/rse_lane_pkg.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeram7_64x256.v
models/fakeram7_64x28.v
rtl/common/rse_clock_gate.sv
rtl/common/rse_sram_64x256.sv
rtl/common/rse_sram_64x28.sv
rtl/top/rse_station.sv
rtl/top/rse_hold_register.sv
rtl/top/rse_port_in.sv
rtl/top/rse_page_streamer.sv
rtl/top/rse_read_trackers.sv
rtl/top/rse_read_steering.sv
rtl/top/rse_fill_arbiter.sv
rtl/top/rse_table.sv
rtl/top/rse_wb_queue.sv
rtl/top/rse_pending_writes.sv
rtl/top/rse_snoop.sv
rtl/top/rse_completion.sv
rtl/top/rse_regs.sv
rtl/lane/rse_cap_decoder.sv
rtl/lane/rse_decode_feed.sv
rtl/lane/rse_line_table.sv
rtl/lane/rse_bank.sv
rtl/lane/rse_fill_buffer.sv
rtl/lane/rse_miss_queue.sv
rtl/lane/rse_result.sv
rtl/rse_lane.sv
rtl/rse_top.sv
tests/top/rse_top_smoke_tb.sv
