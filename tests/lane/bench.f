-f tests/lane/lane.f
tests/lane/rse_lane_tb.sv
