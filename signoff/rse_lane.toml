# rse_lane: the lane partition, hardened once and placed four times
include = "signoff/rse_lane.limits.toml"
design = "designs/rse_lane.json"

[files]
synth = "build/rse_lane/synth/rse_lane.v"
def = "build/rse_lane/rse_lane.final.def"
gds = "build/rse_lane/rse_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Partition budgets: half the period on each side of the lane edge, in both orientations
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.468]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
