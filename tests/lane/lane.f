models/ICGx1_ASAP7_75t_R.v
models/fakeram7_64x256.v
models/fakeram7_64x28.v
rtl/rse_pkg.sv
rtl/lane/rse_lane_pkg.sv
rtl/common/rse_clock_gate.sv
rtl/common/rse_sram_64x256.sv
rtl/common/rse_sram_64x28.sv
rtl/lane/rse_cap_decoder.sv
rtl/lane/rse_decode_feed.sv
rtl/lane/rse_line_table.sv
rtl/lane/rse_bank.sv
rtl/lane/rse_fill_buffer.sv
rtl/lane/rse_miss_queue.sv
rtl/lane/rse_result.sv
rtl/rse_lane.sv
