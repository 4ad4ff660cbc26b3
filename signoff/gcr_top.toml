include = "signoff/gcr_top.limits.toml"
design = "designs/gcr_top.json"

[files]
synth = "build/top/synth/gcr_top.v"
def = "build/top/results/asap7/gcr_top/base/6_final.def"
gds = "build/top/results/asap7/gcr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gcr_lane"
lef = "build/lane/results/asap7/gcr_lane/base/gcr_lane.lef"
gds = "build/lane/results/asap7/gcr_lane/base/6_final.gds"
lib = { slow = "build/lane/results/asap7/gcr_lane/base/gcr_lane_WC.lib", fast = "build/lane/results/asap7/gcr_lane/base/gcr_lane_BC.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement"
