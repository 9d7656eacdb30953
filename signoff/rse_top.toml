# rse_top: the spine and the assembly of the four lanes
include = ["signoff/rse_top.limits.toml", "signoff/rse_top.bumps.toml"]
design = "designs/rse_top.json"
patience = 3

[files]
synth = "build/rse_top/synth/rse_top.v"
def = "build/rse_top/rse_top.final.def"
gds = "build/rse_top/rse_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "rse_lane"
lef = "build/rse_lane/rse_lane.lef"
gds = "build/rse_lane/rse_lane.gds"
lib = { slow = "build/rse_lane/rse_lane_slow.lib", typical = "build/rse_lane/rse_lane_typical.lib", fast = "build/rse_lane/rse_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["f0_rresp[0]", "f1_rresp[0]", "f0_bresp[0]", "f1_bresp[0]", "f0_rlast", "f1_rlast"]
reason = "EXOKAY is taken as OKAY, so bit 1 alone of RRESP and BRESP marks an error; each read tracker counts its own beats, so RLAST adds nothing"
