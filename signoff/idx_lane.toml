include = "signoff/idx_lane.limits.toml"
design = "designs/idx_lane.json"

[files]
synth = "build/idx_lane/synth.v"
def = "build/idx_lane/final.def"
gds = "build/idx_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idx_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/idx_lane.scan_shift.sdc"]

# The lane's share of the period: 0.55 ns outside the lane, both ways
[[timing.port]]
name = "*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
