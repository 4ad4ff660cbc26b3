include = "signoff/gcr_lane.limits.toml"
design = "designs/gcr_lane.json"

[files]
synth = "build/lane/synth/gcr_lane.v"
def = "build/lane/results/asap7/gcr_lane/base/6_final.def"
gds = "build/lane/results/asap7/gcr_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement"

# Ring and scan pins: half their clock's period, as at the top's west edge
[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core ports on the south edge: the specification's 300 ps, derived from the top's wiring
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
