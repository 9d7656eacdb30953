models/ICGx1_ASAP7_75t_R.v
models/fakeram7_64x256.v
models/fakeram7_64x28.v
rtl/common/rse_clock_gate.sv
rtl/common/rse_sram_64x256.sv
rtl/common/rse_sram_64x28.sv
tests/regs/rse_models_tb.sv
