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
