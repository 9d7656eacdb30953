tb/rse_tb_pkg.sv
tb/rse_model_pkg.sv
tb/rse_fabric_pkg.sv
tests/fabric/rse_fabric_tb.sv
