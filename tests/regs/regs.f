models/ICGx1_ASAP7_75t_R.v
rtl/common/rse_clock_gate.sv
rtl/top/rse_regs.sv
tests/regs/rse_regs_tb.sv
